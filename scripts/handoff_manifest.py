#!/usr/bin/env python3
# usage: scripts/handoff_manifest.py --handoff DIR FILE:SOURCE:PARTITION_RUN:TOP_RUN[:RELEASE] ...

import argparse
import hashlib
import os
import subprocess
import sys

COLUMNS = ("file", "bytes", "sha256", "source", "partition_run", "top_run", "release", "commit", "tree")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    here = os.path.dirname(os.path.abspath(__file__))
    result = subprocess.run(["git", *arguments], capture_output=True, text=True, cwd=here)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(arguments)} ended with status {result.returncode}: {result.stderr.strip()}")
    return result.stdout


parser = argparse.ArgumentParser(description="manifest of the hand-off views, with their checks")
parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
parser.add_argument("--out", help="manifest file; MANIFEST.tsv in the hand-off folder if not given")
parser.add_argument("views", nargs="+",
                    help="FILE:SOURCE:PARTITION_RUN:TOP_RUN[:RELEASE], FILE under the hand-off folder, - for no run")
arguments = parser.parse_args()
out = arguments.out or os.path.join(arguments.handoff, "MANIFEST.tsv")

# an old manifest must not outlive a failed check
if os.path.exists(out):
    os.remove(out)

faults = []
views = []
for entry in arguments.views:
    fields = entry.split(":")
    if len(fields) not in (4, 5) or not all(fields):
        faults.append(f"view {entry!r} is not FILE:SOURCE:PARTITION_RUN:TOP_RUN[:RELEASE]")
        continue
    name, source, partition_run, top_run = fields[:4]
    release = fields[4] if len(fields) == 5 else "-"
    for run in (partition_run, top_run):
        if run != "-" and not run.isdigit():
            faults.append(f"{name}: layout run {run!r} is neither a number nor -")
    if any(name == view[0] for view in views):
        faults.append(f"{name} is listed twice")
    views.append((name, source, partition_run, top_run, release))

# each view present and not empty, each source present
rows = []
for name, source, partition_run, top_run, release in views:
    path = os.path.join(arguments.handoff, name)
    if not os.path.exists(source):
        faults.append(f"{name}: its source {source} is missing")
    if not os.path.isfile(path):
        faults.append(f"{name} is missing")
        continue
    size = os.path.getsize(path)
    if size == 0:
        faults.append(f"{name} is empty")
        continue
    rows.append({"file": name, "bytes": size, "sha256": sha256(path), "source": source,
                 "partition_run": partition_run, "top_run": top_run, "release": release})

# a file that no view names would reach the integrator without a line of its own
listed = {os.path.normpath(view[0]) for view in views}
for folder, _, files in os.walk(arguments.handoff):
    for file in files:
        path = os.path.join(folder, file)
        name = os.path.normpath(os.path.relpath(path, arguments.handoff))
        if os.path.abspath(path) != os.path.abspath(out) and name not in listed:
            faults.append(f"{name} is in the hand-off but not among its views")

try:
    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
except (OSError, RuntimeError) as error:
    faults.append(f"no commit: {error}")

if faults:
    for fault in faults:
        print(f"handoff: {fault}")
    count = f"{len(faults)} fault" if len(faults) == 1 else f"{len(faults)} faults"
    print(f"HANDOFF FAIL: {count} in {len(views)} views, no manifest written")
    sys.exit(1)

tree = "clean"
if changed:
    tree = f"dirty, {len(changed)} path changed" if len(changed) == 1 else f"dirty, {len(changed)} paths changed"
with open(out + ".new", "w") as stream:
    stream.write("\t".join(COLUMNS) + "\n")
    for row in rows:
        row.update(commit=commit, tree=tree)
        stream.write("\t".join(str(row[column]) for column in COLUMNS) + "\n")
os.replace(out + ".new", out)

total = sum(row["bytes"] for row in rows)
print(f"HANDOFF PASS: {len(rows)} files, {total / 1e6:.1f} MB, commit {commit[:12]} ({tree}), manifest {out}")
