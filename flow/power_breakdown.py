#!/usr/bin/env python3
"""Break a sign-off power run down by group, unit, macro pin and clock gate.

Reads what sign-off's power check left in its output folder: report.json (the figures), power/instances.tsv
(each instance's internal, switching and leakage power), power/clocks.log (the groups and clock roots),
power/macro0.lib (the SRAM's view) and activity/activity.tcl with activity/run.log (the workload's toggle
counts and its length). Prints plain tables. Fails on a missing file or section, or a line it cannot read.
"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path


def fail(message):
    print(f"power_breakdown: FAIL {message}")
    sys.exit(1)


def read(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


def unit_of(name):
    """The top-level unit of an instance, or 'unnamed' for cells that the flow added without a hierarchy."""
    if name.startswith(("g_sample_bank", "g_label_bank")):
        return "sram " + ("sample" if name.startswith("g_sample") else "label")
    match = re.match(r"(u_[a-z_]+?)[.\[]", name)
    if match:
        return match.group(1)
    if name.startswith("spare_"):
        return "spares"
    return "unnamed"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="sign-off output folder of a run with the power check")
    parser.add_argument("--top", type=int, default=12, help="largest instances to list")
    args = parser.parse_args()
    folder = args.folder

    report = json.loads(read(folder / "report.json"))
    figures = report.get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"):
        if key not in figures:
            fail(f"report.json has no figure {key}")

    # Groups as sign-off forms them
    sequential, clock = set(), set()
    roots = {}
    for line in read(folder / "power" / "clocks.log").splitlines():
        if line.startswith("GROUP sequential "):
            sequential.add(line.split(" ", 2)[2])
        elif line.startswith("GROUP clock "):
            clock.add(line.split(" ", 2)[2])
        elif line.startswith("CLOCK "):
            _, port, period, registers = line.split()
            roots[port] = (float(period), int(registers))
    if "core_clk" not in roots or not sequential:
        fail("clocks.log has no core clock or no sequential group")

    # The SRAM's clock pin energy per edge
    lib = read(folder / "power" / "macro0.lib")
    match = re.search(r"pin\(clk\)\s*\{.*?rise_power\([^)]*\)\s*\{[^}]*values\s*\(\"([\d.]+),.*?"
                      r"fall_power\([^)]*\)\s*\{[^}]*values\s*\(\"([\d.]+),", lib, re.S)
    if not match:
        fail("macro0.lib has no clock pin energy")
    edge_pj = (float(match.group(1)) + float(match.group(2))) / 2

    # Activity: toggles per second and share of time high, per pin
    activity = {}
    for line in read(folder / "activity" / "activity.tcl").splitlines():
        if not line.startswith("set "):
            continue
        found = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line)
        if not found:
            fail(f"unread activity line: {line[:80]}")
        activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    core_rate = activity.get("core_clk", (0, 0))[0]
    if core_rate <= 0:
        fail("activity has no core clock")
    run_log = read(folder / "activity" / "run.log")
    cycles = re.search(r"SIGNOFF clock core_clk \S+ (\d+)", run_log)
    if not cycles:
        fail("activity/run.log has no core clock cycle count")
    core_cycles = int(cycles.group(1))

    # Instances
    rows = []
    lines = read(folder / "power" / "instances.tsv").splitlines()
    if not lines or not lines[0].startswith("instance\tcell\tinternal_w"):
        fail("instances.tsv has no header")
    for line in lines[1:]:
        parts = line.split("\t")
        if len(parts) != 6:
            fail(f"unread instance line: {line[:80]}")
        rows.append((parts[0], parts[1], *map(float, parts[2:])))

    mw = 1e3
    print(f"power_breakdown: {folder}")
    print(f"workload {figures['workload_ns']:.1f} ns, {core_cycles} core cycles")
    print()
    print("Figures (mW)")
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        print(f"  {key:26s} {figures[key]:9.3f}")
    instance_total = sum(row[5] for row in rows) * mw
    print(f"  {'instances (sum)':26s} {instance_total:9.3f}")
    print(f"  {'fixed per macro (rest)':26s} {figures['power_mw'] - instance_total:9.3f}")

    # Macros: clock pin against the rest
    print()
    print(f"SRAMs (clock pin {edge_pj} pJ an edge)")
    print(f"  {'instance':36s} {'ce duty':>8s} {'enabled':>8s} {'writes':>7s} {'clk mW':>7s} {'other mW':>8s}"
          f" {'leak mW':>7s}")
    macro_clock = macro_other = macro_leak = 0.0
    enabled_total = 0.0
    macros = 0
    for name, cell, internal, switching, leakage, total in sorted(rows):
        if not cell.startswith("fakeram"):
            continue
        clk = activity.get(f"{name}.clk")
        ce = activity.get(f"{name}.ce_in")
        we = activity.get(f"{name}.we_in")
        if clk is None or ce is None or we is None:
            fail(f"no activity on {name}")
        clock_mw = clk[0] * edge_pj * 1e-12 * mw
        other = internal * mw - clock_mw + switching * mw
        macro_clock += clock_mw
        macro_other += other
        macro_leak += leakage * mw
        enabled = ce[1] * core_cycles
        enabled_total += enabled
        macros += 1
        print(f"  {name:36s} {ce[1]:8.4f} {enabled:8.0f} {we[1] * core_cycles:7.0f} {clock_mw:7.3f} {other:8.4f}"
              f" {leakage * mw:7.3f}")
    print(f"  {'all':36s} {'':8s} {enabled_total:8.0f} {'':7s} {macro_clock:7.3f} {macro_other:8.4f}"
          f" {macro_leak:7.3f}")
    print(f"  enabled bank-cycles per core cycle: {enabled_total / core_cycles:.4f} of {macros}")

    # Units by group
    print()
    print("Units (mW): sequential, clock, combinational, macro, total; leakage")
    units = defaultdict(lambda: defaultdict(float))
    for name, cell, internal, switching, leakage, total in rows:
        if cell.startswith("fakeram"):
            group = "macro"
        elif name in sequential:
            group = "sequential"
        elif name in clock:
            group = "clock"
        else:
            group = "combinational"
        unit = unit_of(name)
        units[unit][group] += total * mw
        units[unit]["total"] += total * mw
        units[unit]["leakage"] += leakage * mw
        units[unit]["cells"] += 1
    for unit, values in sorted(units.items(), key=lambda item: -item[1]["total"]):
        print(f"  {unit:18s} {values['sequential']:7.3f} {values['clock']:7.3f} {values['combinational']:7.3f}"
              f" {values['macro']:7.3f} {values['total']:8.3f}; {values['leakage']:.4f} ({values['cells']:.0f} cells)")

    # Flops behind a clock gate, by their clock pin's toggle rate
    print()
    fabric_rate = activity.get("fabric_clk", (0, 0))[0]
    counts = defaultdict(int)
    by_unit = defaultdict(lambda: defaultdict(float))
    power = {row[0]: row[5] * mw for row in rows}
    for name in sequential:
        pin = activity.get(f"{name}.CLK")
        if pin is None:
            continue
        if abs(pin[0] - core_rate) < 0.001 * core_rate:
            kind = "core, free"
        elif abs(pin[0] - fabric_rate) < 0.001 * fabric_rate:
            kind = "fabric, free"
        else:
            kind = "gated"
        counts[kind] += 1
        by_unit[unit_of(name)][kind] += 1
        by_unit[unit_of(name)][kind + " mW"] += power.get(name, 0.0)
    counted = sum(counts.values())
    print(f"Flops by clock pin activity ({counted} of {len(sequential)} sequential cells with a CLK pin)")
    for key in ("core, free", "fabric, free", "gated"):
        print(f"  {key:14s} {counts[key]:6d} {100.0 * counts[key] / max(counted, 1):6.1f}%")
    print("  by unit: core free (mW), fabric free (mW), gated (mW)")
    for unit, values in sorted(by_unit.items()):
        print(f"  {unit:24s} {values['core, free']:5.0f} ({values['core, free mW']:6.3f})"
              f" {values['fabric, free']:5.0f} ({values['fabric, free mW']:6.3f})"
              f" {values['gated']:5.0f} ({values['gated mW']:6.3f})")

    print()
    print(f"Largest {args.top} instances (mW)")
    for name, cell, internal, switching, leakage, total in sorted(rows, key=lambda row: -row[5])[:args.top]:
        print(f"  {name:48s} {cell:24s} {total * mw:7.3f}")


if __name__ == "__main__":
    main()
