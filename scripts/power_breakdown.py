#!/usr/bin/env python3
"""Power of a signed-off level by unit, by group and by register bank, from sign-off's own outputs.

Reads a sign-off run's folder (signoff 1.6d, e.g. build/signoff/vsm_partition):
  power/instances.tsv  each instance's internal, switching, leakage and total power in W (the columns as they are)
  power/clocks.log     sign-off's groups: GROUP sequential (all_registers) and GROUP clock (cells whose output pin
                       carries a clock, i.e. drives a clock net); macros by their cell; the rest combinational
  report.json          power_mw and the group figures, to check the sums against
  activity/activity.tcl  every pin's transition density and duty in the window (for the register banks)
  layout/final.def     nets, to share each clock-tree cell's power among the registers that it clocks
--tsv and --activity take another window's files in place of the run's. A folder of scripts/power_phases/run
(instances.tsv with the place-and-route tool's group of each instance) is read the same way.
Hardened blocks (the partitions in the top) have no power in instances.tsv: sign-off adds each with its own run's
power_mw (power.macro_mw or the block's report), which --block NAME=MW gives here.

Tables: (a) by unit, (b) by group, (c) unit x group, (d) register banks with their clock power and activity.
--rst prints the tables of the power analysis record instead, for one or more levels and the --phase windows.
Units are the first level of the instance name (a generate block with its instance: g_tap[3].u_tap); cells of the
level's own module get rows of their own: clock tree (CTS buffers and inverters), fill/decap/tap/antenna, ties,
spare cells, the flow's buffers (repair, hold, fanout, port buffers), the level's own registers by name, and its
own logic.
"""
import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

GROUPS = ("sequential", "clock", "combinational", "sram", "other")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antennanp)|_tap|filler", re.I)
TIE = re.compile(r"sg13g2_tie(hi|lo)")
FLOW_BUFFER = re.compile(r"^(rebuffer|hold|fanout|input|output|load_slew|max_cap|wire|split|port_|clone|place|repair)")


def split_name(name):
    """Components of a flattened name, split at . and / outside brackets."""
    parts, depth, current = [], 0, ""
    for char in name:
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        if char in "./" and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts


def register_base(name):
    """A register's bank name: its name without bit indices, the synthesis suffix and copy numbers."""
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"_\d+$", "", name)
    return re.sub(r"\[\d+\]", "", name)


class Level:
    def __init__(self, args, folder):
        self.report = json.loads((folder / "report.json").read_text()) if (folder / "report.json").is_file() else {}
        self.figures = self.report.get("figures", {})
        window = (folder / "instances.tsv").is_file()
        tsv = args.tsv or (folder / "instances.tsv" if window else folder / "power" / "instances.tsv")
        lines = tsv.read_text().splitlines()
        header = lines[0].split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise SystemExit(f"{tsv}: unexpected columns {header}")
        column = {name: index for index, name in enumerate(header)}
        self.instances = {}
        for line in lines[1:]:
            row = line.split("\t")
            self.instances[row[0]] = {"cell": row[1], **{key: float(row[column[key]]) for key in
                                                           ("internal_w", "switching_w", "leakage_w", "total_w")}}
        self.signoff_group = {}
        if "group" in column:
            for line in lines[1:]:
                row = line.split("\t")
                self.signoff_group[row[0]] = row[column["group"]]
        log_file = folder / "power" / "clocks.log"
        log = log_file.read_text() if log_file.is_file() else ""
        for group, name in re.findall(r"^GROUP (\w+) (\S+)$", log, re.M):
            self.signoff_group[name] = group  # a later line wins, as in sign-off
        self.clock_count = {source: (float(period), int(count)) for source, period, count in
                            re.findall(r"^CLOCK (\S+) (\S+) (\d+)$", log, re.M)}
        self.blocks = dict(args.block or {})
        for name, cell in ((n, i["cell"]) for n, i in self.instances.items()):
            if cell in self.blocks:
                self.instances[name]["total_w"] += self.blocks[cell] / 1e3
                self.instances[name]["block"] = True
        self.classify()
        self.activity = self.read_activity(args.activity or folder / "activity" / "activity.tcl")
        self.def_file = args.def_file or folder / "layout" / "final.def"

    def classify(self):
        self.unit, self.group = {}, {}
        for name, entry in self.instances.items():
            cell, parts = entry["cell"], split_name(name)
            signoff = self.signoff_group.get(name)
            spare = name.startswith("spare_")
            if entry.get("block") or cell.startswith("RM_IHPSG13"):
                group = "sram" if cell.startswith("RM_IHPSG13") else "block"
            elif PHYSICAL.search(cell) or TIE.search(cell) or spare or name.startswith("antenna_"):
                group = "other"
            elif signoff == "clock":
                group = "clock"
            elif signoff == "sequential":
                group = "sequential"
            else:
                group = "combinational"
            if len(parts) > 1:
                unit = ".".join(parts[:2]) if parts[0].startswith("g_") and len(parts) > 2 else parts[0]
            elif PHYSICAL.search(cell) or name.startswith("antenna_"):
                unit = "(fill, decap, tap, antenna)"
            elif spare:
                unit = "(spare cells)"
            elif TIE.search(cell):
                unit = "(ties)"
            elif group == "clock" or name.startswith("clkbuf") or name.startswith("clkinv") or name.startswith("clkload"):
                unit = "(clock tree)"
            elif group == "sequential":
                unit = f"(own) {register_base(name)}"
            elif FLOW_BUFFER.match(name):
                unit = "(flow buffers)"
            elif group in ("sram", "block"):
                unit = name
            else:
                unit = "(own logic)"
            self.unit[name], self.group[name] = unit, group

    @staticmethod
    def read_activity(path):
        rates = {}
        if not path.is_file():
            return rates
        pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
        for line in path.open():
            match = pattern.match(line)
            if match:
                rates[re.sub(r"\\(.)", r"\1", match[1])] = (float(match[2]), float(match[3]))
        return rates

    def total_mw(self):
        return sum(entry["total_w"] for entry in self.instances.values()) * 1e3


def table(title, header, rows, widths):
    print(f"\n{title}")
    line = "".join(f"{text:>{width}}" if index else f"{text:<{width}}" for index, (text, width) in enumerate(zip(header, widths)))
    print(line)
    print("-" * len(line))
    for row in rows:
        print("".join((f"{value:>{width}.3f}" if isinstance(value, float) else
                       (f"{value:>{width}}" if index else f"{value:<{width}}"))
                      for index, (value, width) in enumerate(zip(row, widths))))


def by_unit(level):
    sums = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    for name, entry in level.instances.items():
        unit, group = level.unit[name], level.group[name]
        counts[unit] += 1
        for key in ("internal_w", "switching_w", "leakage_w", "total_w"):
            sums[unit][key] += entry[key]
        sums[unit][group] += entry["total_w"]
    return sums, counts


def print_tables(level, name, csv_folder=None):
    total = level.total_mw()
    sums, counts = by_unit(level)
    rows = []
    for unit in sorted(sums, key=lambda u: -sums[u]["total_w"]):
        s = sums[unit]
        rows.append((unit, counts[unit], s["internal_w"] * 1e3, s["switching_w"] * 1e3, s["leakage_w"] * 1e3,
                     s["total_w"] * 1e3, f"{100 * s['total_w'] * 1e3 / total:.1f}%"))
    rows.append(("total", sum(counts.values()), sum(r[2] for r in rows), sum(r[3] for r in rows),
                 sum(r[4] for r in rows), total, "100.0%"))
    table(f"(a) {name}: power by unit, mW", ("unit", "cells", "internal", "switching", "leakage", "total", "share"),
          rows, (34, 8, 10, 10, 10, 10, 8))

    groups = defaultdict(float)
    cells = defaultdict(int)
    for instance, entry in level.instances.items():
        groups[level.group[instance]] += entry["total_w"] * 1e3
        cells[level.group[instance]] += 1
    order = [g for g in ("sequential", "clock", "combinational", "sram", "block", "other") if g in groups]
    table(f"(b) {name}: power by group, mW", ("group", "cells", "total", "share"),
          [(g, cells[g], groups[g], f"{100 * groups[g] / total:.1f}%") for g in order] + [("total", len(level.instances), total, "100.0%")],
          (16, 8, 10, 8))

    # sign-off's own grouping, for the check against report.json
    signoff = defaultdict(float)
    for instance, entry in level.instances.items():
        cell = entry["cell"]
        group = "macro" if entry.get("block") or cell.startswith("RM_IHPSG13") else level.signoff_group.get(instance, "combinational")
        signoff[group] += entry["total_w"] * 1e3
    print(f"\ncheck against report.json ({level.report.get('name', '?')}, verdict {level.report.get('verdict', '?')}):")
    reported = level.figures.get("power_mw")
    print(f"  sum of instances.tsv{' with blocks' if level.blocks else ''}: {total:.4f} mW; report power_mw: "
          + (f"{reported:.4f} mW, difference {total - reported:+.4f} mW" if reported is not None else "none"))
    for group in ("sequential", "clock", "combinational", "macro"):
        figure = level.figures.get(f"{group}_power_mw")
        print(f"  {group:14} sign-off grouping {signoff[group]:9.4f} mW; report {group}_power_mw "
              + (f"{figure:9.4f}" if figure is not None else "     none"))
    for part in ("internal", "switching", "leakage"):
        mine = sum(e[f"{part}_w"] for e in level.instances.values()) * 1e3
        figure = level.figures.get(f"{part}_power_mw")
        print(f"  {part:14} {mine:9.4f} mW; report {figure if figure is None else f'{figure:.4f}'}")

    rows = []
    for unit in sorted(sums, key=lambda u: -sums[u]["total_w"]):
        rows.append((unit, *(sums[unit][g] * 1e3 for g in order), sums[unit]["total_w"] * 1e3))
    rows.append(("total", *(groups[g] for g in order), total))
    table(f"(c) {name}: unit x group, mW", ("unit", *order, "total"), rows, (34, *([12] * len(order)), 10))
    if csv_folder:
        csv_folder.mkdir(parents=True, exist_ok=True)
        with open(csv_folder / "units.tsv", "w") as out:
            out.write("unit\tcells\t" + "\t".join(f"{g}_mw" for g in order) + "\ttotal_mw\n")
            for unit in sums:
                out.write(f"{unit}\t{counts[unit]}\t" + "\t".join(f"{sums[unit][g] * 1e3:.5f}" for g in order)
                          + f"\t{sums[unit]['total_w'] * 1e3:.5f}\n")


def read_def_nets(path):
    """{net: [(instance, pin)]} of a DEF's NETS section, names without escapes."""
    text = path.read_text()
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", text[start:end], re.M | re.S):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match[2].split("+ ROUTED")[0])
        nets[match[1].replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    return nets


def clock_shares(level):
    """Each register's share of the clock tree's power, in W: every clock cell's power is shared out over the
    registers below it, equally."""
    if not level.def_file.is_file():
        return {}, 0.0
    nets = read_def_nets(level.def_file)
    drives = defaultdict(list)  # clock cell: the instances on its output net
    for net, pins in nets.items():
        driver = [inst for inst, _ in pins if level.group.get(inst) == "clock"]
        for inst, pin in pins:
            if driver and inst != driver[0]:
                drives[driver[0]].append(inst)
    below = {}

    def registers(cell, seen=()):
        if cell in below:
            return below[cell]
        found = []
        for inst in drives.get(cell, []):
            if level.group.get(inst) == "clock" and inst not in seen:
                found += registers(inst, seen + (cell,))
            elif level.group.get(inst) in ("sequential", "sram", "block") or level.signoff_group.get(inst) == "sequential":
                found.append(inst)
        below[cell] = found
        return found

    share = defaultdict(float)
    unshared = 0.0
    for cell in [c for c, g in level.group.items() if g == "clock"]:
        regs = registers(cell)
        watts = level.instances[cell]["total_w"]
        if not regs:
            unshared += watts
            continue
        for reg in regs:
            share[reg] += watts / len(regs)
    return share, unshared


def banks(level, name, limit, split, csv_folder=None, quiet=False):
    period = min((p for p, _ in level.clock_count.values()), default=6.451e-9)
    frequency = 1.0 / period
    share, unshared = clock_shares(level)
    static_clock = defaultdict(list)  # cell: power of registers whose D and Q never change (their clock-pin power)
    bank = defaultdict(lambda: {"flops": 0, "reg_w": 0.0, "tree_w": 0.0, "q": [], "d": [], "clk": [], "cells": defaultdict(int)})
    for inst, group in level.group.items():
        if group != "sequential" and level.signoff_group.get(inst) != "sequential":
            continue
        if group in ("sram", "block"):
            continue
        entry = level.instances[inst]
        parts = split_name(inst)
        unit = level.unit[inst]
        base = register_base(".".join(parts[1:]) if len(parts) > 1 else inst)
        if unit.startswith("g_") and len(parts) > 2:
            base = register_base(".".join(parts[2:]))
        for bank_name, width in split.items():
            index = re.search(r"\[(\d+)\]", parts[-1])
            if base == bank_name and index:
                base = f"{base}[{int(index[1]) // width}]"
        if unit == "(spare cells)":
            base = "spare flops"
        key = (unit, base)
        b = bank[key]
        q = level.activity.get(f"{'.'.join(parts)}.Q", (math.nan, 0))[0]
        d = level.activity.get(f"{'.'.join(parts)}.D", (math.nan, 0))[0]
        clk = level.activity.get(f"{'.'.join(parts)}.CLK", (math.nan, 0))[0]
        b["flops"] += 1
        b["reg_w"] += entry["total_w"]
        b["tree_w"] += share.get(inst, 0.0)
        b["q"].append(q / frequency)
        b["d"].append(d / frequency)
        b["clk"].append(clk / frequency)
        b["cells"][entry["cell"]] += 1
        if q == 0 and clk > 0:
            static_clock[entry["cell"]].append(entry["total_w"])
    per_flop = {cell: sorted(values)[len(values) // 2] for cell, values in static_clock.items() if values}
    rows = []
    for (unit, base), b in bank.items():
        clocked = [c for c in b["clk"] if c == c and c > 0]
        # rising edges a cycle at the registers' clock pins (1 = every cycle); the density counts both edges
        running = (sum(clocked) / len(clocked)) / 2 if clocked else 0.0
        pin = sum(per_flop.get(cell, 0.0) * count for cell, count in b["cells"].items()) * running
        q_mean = sum(v for v in b["q"] if v == v) / max(1, len(b["q"]))
        q_max = max((v for v in b["q"] if v == v), default=0.0)
        d_mean = sum(v for v in b["d"] if v == v) / max(1, len(b["d"]))
        clock_w = pin + b["tree_w"]
        # the fraction of cycles in which the bank must load: at least its busiest bit's toggle rate; a loaded bit of
        # random data changes in half the loads, so twice that, at most every cycle
        load = min(1.0, 2 * q_max)
        wasted = clock_w * (1.0 - load)
        rows.append((unit, base, b["flops"], b["reg_w"] * 1e3, pin * 1e3, b["tree_w"] * 1e3, clock_w * 1e3,
                     running, q_mean, q_max, d_mean, wasted * 1e3))
    rows.sort(key=lambda r: -r[-1])
    if quiet:
        return rows
    print(f"\n(d) {name}: register banks, clock {frequency / 1e6:.1f} MHz")
    print("  clock-pin power of a register, from the registers whose Q never changes in the window (median, uW): "
          + ", ".join(f"{cell} {watts * 1e6:.2f} ({len(static_clock[cell])} registers)" for cell, watts in per_flop.items()))
    print(f"  clock-tree cells' power shared out over the registers below them; {unshared * 1e3:.3f} mW of clock cells "
          "reach no register")
    print(f"{'unit':26}{'bank':36}{'flops':>6}{'regs mW':>9}{'pin mW':>8}{'tree mW':>8}{'clock mW':>9}"
          f"{'clk/cyc':>8}{'Q/cyc':>9}{'Qmax/cyc':>9}{'D/cyc':>9}{'wasted mW':>10}")
    for row in rows[:limit]:
        unit, base, flops, reg, pin, tree, clock, running, q_mean, q_max, d_mean, wasted = row
        print(f"{unit[:25]:26}{base[:35]:36}{flops:6d}{reg:9.3f}{pin:8.3f}{tree:8.3f}{clock:9.3f}{running:8.3f}"
              f"{q_mean:9.5f}{q_max:9.5f}{d_mean:9.5f}{wasted:10.3f}")
    whole = sum(r[-1] for r in rows)
    print(f"  {len(rows)} banks, {sum(r[2] for r in rows)} registers; clock power of all banks "
          f"{sum(r[6] for r in rows):.3f} mW; wasted {whole:.3f} mW, of which banks that never change "
          f"{sum(r[-1] for r in rows if r[9] == 0):.3f} mW")
    if csv_folder:
        csv_folder.mkdir(parents=True, exist_ok=True)
        with open(csv_folder / "banks.tsv", "w") as out:
            out.write("unit\tbank\tflops\tregs_mw\tpin_mw\ttree_mw\tclock_mw\tclk_per_cycle\tq_per_cycle\tqmax_per_cycle"
                      "\td_per_cycle\twasted_mw\n")
            for row in rows:
                out.write("\t".join(f"{v:.6g}" if isinstance(v, float) else str(v) for v in row) + "\n")
    return rows


def unit_rollup(rows, name):
    units = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0, 0.0])
    for unit, base, flops, reg, pin, tree, clock, running, q_mean, q_max, d_mean, wasted in rows:
        u = units[unit]
        u[0] += flops
        u[1] += reg
        u[2] += clock
        u[3] += wasted
        if q_max == 0:
            u[4] += flops
            u[5] += clock
    print(f"\n(e) {name}: registers by unit, with the clock power that their banks waste, mW")
    print(f"{'unit':34}{'flops':>7}{'regs':>9}{'clock':>9}{'wasted':>9}{'static flops':>14}{'their clock':>13}")
    for unit, u in sorted(units.items(), key=lambda item: -item[1][3]):
        print(f"{unit[:33]:34}{u[0]:7d}{u[1]:9.3f}{u[2]:9.3f}{u[3]:9.3f}{u[4]:14d}{u[5]:13.3f}")
    print(f"{'total':34}{sum(u[0] for u in units.values()):7d}{sum(u[1] for u in units.values()):9.3f}"
          f"{sum(u[2] for u in units.values()):9.3f}{sum(u[3] for u in units.values()):9.3f}"
          f"{sum(u[4] for u in units.values()):14d}{sum(u[5] for u in units.values()):13.3f}")


def rollup_unit(partition, unit, blocks):
    if partition:
        if unit.startswith("g_tap"):
            return "g_tap[0] to g_tap[7].u_tap (8)"
        if re.match(r"u_epoch\d", unit):
            return "u_epoch0 to u_epoch3 (4 SRAMs)"
        if re.match(r"u_map\d", unit):
            return "u_map0, u_map1 (2 SRAMs)"
        if unit.startswith("(own) sample"):
            return "(own) sample_* pin registers"
        if unit in ("(own logic)", "(ties)", "u_root_gate", "u_rst_sync"):
            return "u_root_gate, u_rst_sync, ties, own logic"
        return unit
    if re.match(r"u_part\d", unit):
        return "u_part0 to u_part3 (4 x " + ", ".join(f"{mw:.3f}" for mw in blocks.values()) + ")"
    if re.match(r"u_port\d", unit):
        return "u_port0 to u_port3 (4)"
    if unit in ("(own logic)", "(ties)", "u_core_reset"):
        return "u_core_reset, ties, own logic"
    return unit


CONFIGURATION = {"step_q", "timeout_q", "shift_q", "excl_delay_q", "excl_doppler_q", "continuous_q", "accumulate_q",
                 "fault_q", "hold_q"}
ARMING = {"doppler_step", "timeout_count", "excl_delay", "excl_doppler", "power_shift", "accumulate_map", "last_prn",
          "fresh"}
INTERFACE = {"wdata_q", "addr_q", "reg_rdata", "req_q", "we_q", "access_q", "reg_ack"}
WAKE = {"state_q", "gate_enable", "counting", "idle", "armed", "capturing", "arm_q"}


def rollup_bank(partition, unit, bank):
    if partition:
        if unit.startswith("g_tap"):
            if bank.startswith("snapshot"):
                return "g_tap[0..7] snapshot_i/q (pass-end snapshots)"
            return "g_tap[0..7] accumulators, wipe-off, code"
        if bank.startswith("epoch_data"):
            return "epoch_data[0..3] (SRAM read words, vsm_partition)"
        if bank.startswith("map_data"):
            return "map_data[0..1] (map read words, vsm_partition)"
        if unit == "u_ctrl":
            for names, label in ((CONFIGURATION, "configuration registers"), (ARMING, "arming copies"),
                                 (INTERFACE, "register interface (ungated)"), ({"cycle_count"}, "cycle counter"),
                                 (WAKE, "state and gate (ungated wake stage)")):
                if bank in names:
                    return f"u_ctrl {label}"
            return "u_ctrl status and strobes"
        if unit == "u_replay":
            if re.match(r"(freq\d|bin_freq)", bank):
                return "u_replay Doppler increments (freq1..7, bin_freq)"
            return "u_replay other (phase, sectors, addresses)"
        if unit.startswith("(own) sample"):
            return "sample_* pin registers (ungated)"
        if unit in ("u_read_a", "u_read_b"):
            return "u_read_a, u_read_b read words"
        return unit
    if re.match(r"u_port\d", unit):
        for prefix, label in (("rpt_stage", "rpt_stage_* (report stages)"), ("buffer", "report buffer"),
                              ("res_", "res_* residual stages")):
            if bank.startswith(prefix):
                return f"u_port0..3 {label}"
        return "u_port0..3 register path (rdata_q, wdata, answer) and other"
    if unit == "u_res_pipe":
        if re.search(r"frequency|prn|target|match", bank):
            return "u_res_pipe frequency/prn/target/match registers"
        return "u_res_pipe other"
    if unit == "u_scu":
        if re.search(r"frequency|amplitude|prn|enable", bank):
            return "u_scu channel frequency/amplitude/prn/enable"
        if re.search(r"g1|g2|phase|subchip", bank):
            return "u_scu channel code and phase (g1, g2, phase, subchip)"
        return "u_scu other"
    return unit


def list_table(header, rows):
    print(".. list-table::\n   :header-rows: 1\n")
    for row in [header] + rows:
        print("\n".join(("   * - " if index == 0 else "     - ") + text for index, text in enumerate(row))
              .replace(" \n", "\n").rstrip(" "))
    print()


def number(value, digits=3):
    return f"{value:,.{digits}f}" if isinstance(value, float) else f"{value:,}"


def group_sums(level):
    power = defaultdict(float)
    cells = defaultdict(int)
    for instance, entry in level.instances.items():
        power[level.group[instance]] += entry["total_w"] * 1e3
        cells[level.group[instance]] += 1
    return power, cells


GROUP_NAMES = {"sequential": "sequential", "clock": "clock", "combinational": "combinational",
               "sram": "SRAM macros", "block": "partitions", "other": "other (fill, decap, tap, antenna, ties, spare cells)"}


SHORT_NAMES = {"sequential": "Sequential", "clock": "Clock", "combinational": "Comb.", "sram": "SRAM",
               "block": "Partitions", "other": "Other"}


def record_tables(args, levels):
    print("Level totals\n")
    rows = []
    for name, level in levels:
        own = [entry for entry in level.instances.values() if not entry.get("block")]
        power, _ = group_sums(level)
        rows.append([name, number(level.total_mw()),
                     *(number(sum(entry[f"{part}_w"] for entry in own) * 1e3) for part in
                       ("internal", "switching", "leakage")),
                     number(power["sram"] + power["block"])])
    list_table(["Level", "Total (mW)", "Internal (mW)", "Switching (mW)", "Leakage (mW)",
                "SRAMs or partitions (mW)"], rows)

    print("By group\n")
    sums = [group_sums(level) for _, level in levels]
    rows = []
    for group in ("sequential", "clock", "combinational", "sram", "block", "other"):
        if not any(group in power for power, _ in sums):
            continue
        row = [GROUP_NAMES[group]]
        for power, cells in sums:
            own = sum(mw for key, mw in power.items() if key != "block")
            share = f"{100 * power[group] / own:.1f}%" if group != "block" and group in power else ""
            row += [number(cells[group]), number(power[group]), share]
        rows.append(row)
    row = ["total"]
    for (power, cells), (_, level) in zip(sums, levels):
        row += [number(sum(cells.values())), number(sum(power.values())), ""]
    rows.append(row)
    list_table(["Group", *(f"{name} {column}" for name, _ in levels for column in ("cells", "(mW)", "share of own cells"))],
               rows)

    for name, level in levels:
        partition = not any(entry.get("block") for entry in level.instances.values())
        print(f"By unit, {name}\n")
        sums, counts = by_unit(level)
        merged = defaultdict(lambda: defaultdict(float))
        for unit in sums:
            label = rollup_unit(partition, unit, level.blocks)
            merged[label]["cells"] += counts[unit]
            for key, value in sums[unit].items():
                merged[label][key] += value * 1e3
        groups = [g for g in ("sequential", "clock", "combinational", "sram", "block", "other")
                  if any(g in m for m in merged.values())]
        total = level.total_mw()
        rows = [[label, number(int(m["cells"])), *(number(m[g]) for g in groups), number(m["total_w"]),
                 f"{100 * m['total_w'] / total:.1f}%"]
                for label, m in sorted(merged.items(), key=lambda item: -item[1]["total_w"])]
        rows.append(["total", number(len(level.instances)), *(number(sum(m[g] for m in merged.values()))
                     for g in groups), number(total), "100%"])
        list_table(["Unit", "Cells", *(f"{SHORT_NAMES[g]} (mW)" for g in groups),
                    "Total (mW)", "Share"], rows)

    for name, level in levels:
        partition = not any(entry.get("block") for entry in level.instances.values())
        rows = banks(level, name, 0, dict(args.split or []) if partition else {}, None, quiet=True)
        merged = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        for unit, base, flops, reg, pin, tree, clock, running, q_mean, q_max, d_mean, wasted in rows:
            entry = merged[rollup_bank(partition, unit, base)]
            entry[0] += flops
            entry[1] += reg
            entry[2] += clock
            entry[3] += q_mean * flops
            entry[4] += wasted
        static = sum(r[-1] for r in rows if r[9] == 0)
        print(f"Banks, {name}: clock power of all registers {sum(r[6] for r in rows):.3f} mW, of it wasted "
              f"{sum(r[-1] for r in rows):.3f} mW, of which {static:.3f} mW in banks that never change\n")
        table_rows = [[str(rank), label, number(entry[0]), number(entry[1]), number(entry[2]),
                       f"{entry[3] / entry[0]:.5f}", number(entry[4])]
                      for rank, (label, entry) in enumerate(sorted(merged.items(), key=lambda item: -item[1][4]), 1)]
        table_rows.append(["", "total", number(sum(e[0] for e in merged.values())),
                           number(sum(e[1] for e in merged.values())), number(sum(e[2] for e in merged.values())), "",
                           number(sum(e[4] for e in merged.values()))])
        list_table(["Rank", "Bank", "Flops", "Register power (mW)", "Clock power, pins and tree (mW)",
                    "Q changes a cycle (mean)", "Wasted (mW)"], table_rows)

    if args.phase:
        phase_tables(args, levels[0][1])


def phase_tables(args, signoff):
    """group and unit tables of the windows of scripts/power_phases/run, with sign-off's sweep for scale"""
    states = dict(args.state or [])
    windows = []
    for name, folder in args.phase:
        window = Level(argparse.Namespace(**{**vars(args), "tsv": None, "activity": None, "def_file": None}), folder)
        header = (folder / "activity.txt").read_text().split("\n", 1)[0].split()
        windows.append((name, window, float(header[1])))

    print("By phase\n")
    rows = []
    for name, window, duration in windows:
        power, _ = group_sums(window)
        total = window.total_mw()
        row = [name, number(duration, 0), number(total), *(number(power[g]) for g in GROUPS)]
        if name in states:
            start, end = states[name]
            row += [number(end - start, 0), number(total * (end - start) / 1e3, 0)]
        else:
            row += ["", ""]
        rows.append(row)
    power, _ = group_sums(signoff)
    rows.append([f"sign-off, {args.signoff_window}", "", number(signoff.total_mw()), *(number(power[g]) for g in GROUPS),
                 "", ""])
    list_table(["Window", "Measured (ns)", "Total (mW)", "Sequential (mW)", "Clock (mW)", "Comb. (mW)", "SRAM (mW)",
                "Other (mW)", "Time in phase (ns)", "Energy (nJ)"], rows)

    print("By unit in each phase\n")
    units = defaultdict(lambda: defaultdict(float))
    for name, window, _ in windows:
        for instance, entry in window.instances.items():
            units[rollup_unit(True, window.unit[instance], {})][name] += entry["total_w"] * 1e3
    names = [name for name, _, _ in windows]
    rows = [[unit, *(number(units[unit][n]) for n in names)]
            for unit in sorted(units, key=lambda u: -max(units[u].values()))]
    rows.append(["total", *(number(sum(units[u][n] for u in units)) for n in names)])
    list_table(["Unit (mW)", *names], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("signoff", type=Path, nargs="+", help="sign-off output folder of a level")
    parser.add_argument("--name", help="name for the tables (default: the report's)")
    parser.add_argument("--tsv", type=Path, help="instances.tsv of another window")
    parser.add_argument("--activity", type=Path, help="activity.tcl of that window")
    parser.add_argument("--def", dest="def_file", type=Path, help="DEF for the clock nets (default: layout/final.def)")
    parser.add_argument("--block", action="append", type=lambda s: (s.split("=")[0], float(s.split("=")[1])),
                        help="CELL=MW: a hardened block's power, as sign-off adds it (e.g. vsm_partition=54.697)")
    parser.add_argument("--banks", type=int, default=40, help="register banks to list (0: none)")
    parser.add_argument("--split", action="append", type=lambda s: (s.split("=")[0], int(s.split("=")[1])),
                        help="BANK=WIDTH: list a flattened array's words as banks of their own (e.g. epoch_data=64)")
    parser.add_argument("--phase", action="append", type=lambda s: (s.split("=")[0], Path(s.split("=")[1])),
                        help="NAME=FOLDER: a window's folder of scripts/power_phases/run, for --rst")
    parser.add_argument("--state", action="append",
                        type=lambda s: (s.split("=")[0], tuple(int(v) for v in s.split("=")[1].split(":"))),
                        help="NAME=FROM_NS:TO_NS: the partition's time in the phase of that window, for its energy")
    parser.add_argument("--signoff-window", default="sweep", help="name of the sign-off run's window, for --rst")
    parser.add_argument("--rst", action="store_true", help="the record's tables, in reStructuredText")
    parser.add_argument("--out", type=Path, help="folder for units.tsv and banks.tsv")
    parser.add_argument("--summary", action="store_true", help="one line: total and groups in mW")
    args = parser.parse_args()
    levels = []
    for folder in args.signoff:
        level = Level(args, folder)
        levels.append((args.name or level.report.get("name", folder.name), level))
    if args.summary:
        power, _ = group_sums(levels[0][1])
        print(" ".join(f"{value:9.3f}" for value in (levels[0][1].total_mw(), *(power[group] for group in GROUPS))))
        return 0
    if args.rst:
        record_tables(args, levels)
        return 0
    for name, level in levels:
        print_tables(level, name, args.out)
        if args.banks:
            rows = banks(level, name, args.banks, dict(args.split or []), args.out)
            unit_rollup(rows, name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
