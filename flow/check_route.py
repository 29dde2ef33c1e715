import re
import sys
from pathlib import Path

# exit 0 when routing is clean and slack is met, 1 on a miss, 2 when a figure can't be read; with a second
# folder, the slack and any rerouting are those of that later stage, the ECO
level, stage = sys.argv[1], Path(sys.argv[2])
final = Path(sys.argv[3]) if len(sys.argv) > 3 else stage


def unreadable(text):
    print(f"MISS {level} route unreadable: {text}")
    sys.exit(2)


report = stage / "reports" / "drc.rpt"
summary = final / "reports" / "summary.txt"
if not report.is_file():
    unreadable(f"no router report {report}")
if not summary.is_file():
    unreadable(f"no summary {summary}")

violations = len(re.findall(r"^\s*violation type:", report.read_text(), re.M))

figures = {}
for line in summary.read_text().splitlines():
    words = line.split()
    if len(words) != 2:
        unreadable(f"line '{line}' in {summary}")
    try:
        figures[words[0]] = float(words[1])
    except ValueError:
        unreadable(f"line '{line}' in {summary}")

slacks = {}
for kind in ("setup", "hold"):
    corners = {name.split("_")[2]: value for name, value in figures.items() if re.fullmatch(rf"{kind}_wns_[a-z]+_ns", name)}
    if not corners:
        unreadable(f"no {kind} slack in {summary}")
    corner = min(corners, key=corners.get)
    slacks[kind] = (corners[corner], corner)

if final == stage and "router_violations" in figures and figures["router_violations"] != violations:
    unreadable(f"{violations} violations in {report}, {figures['router_violations']:.0f} in {summary}")

misses = 0
lines = [(violations == 0, f"{level} router violations {violations}")]
if final != stage and "router_violations" in figures:
    rerouted = int(figures["router_violations"])
    lines.append((rerouted == 0, f"{level} router violations after the ECO stage {rerouted}"))
for kind, (value, corner) in slacks.items():
    where = "" if final == stage else " after the ECO stage"
    lines.append((value >= 0, f"{level} {kind} slack{where} {value:.3f} ns at the {corner} corner"))
for good, text in lines:
    print(("pass " if good else "MISS ") + text)
    misses += not good
print(f"check_route {level}: {misses} misses")
sys.exit(1 if misses else 0)
