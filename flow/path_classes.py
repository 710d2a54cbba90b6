#!/usr/bin/env python3
"""Failing endpoints of a path report, by unit and path class"""

import argparse
import re
import sys
from collections import defaultdict

ROW = re.compile(r"^(-?\d+\.\d)\s+(\d+)\s+(\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+(\S+)\s+(\S+) -> (\S+)$")


def register_group(pin):
    """Name a register by its bus, with indices, pins and mapping suffixes taken off."""
    name = re.sub(r"/[A-Z]+N?$", "", pin)
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return name


def read_report(path):
    """Read every path row, failing on any other row between the header and the summary."""
    rows = []
    in_table = False
    summary = None
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            if line.startswith("slack_ps "):
                in_table = True
                continue
            if line.startswith("path_report: "):
                summary = line
                in_table = False
                continue
            if not in_table or line.startswith("[") or not line.strip():
                continue
            match = ROW.match(line)
            if not match:
                sys.exit(f"path_classes: FAIL, unparsed row in {path}: {line}")
            rows.append(match.groups())
    if summary is None:
        sys.exit(f"path_classes: FAIL, {path} has no summary line")
    if not rows:
        sys.exit(f"path_classes: FAIL, {path} has no paths")
    return rows, summary


def worst_by_class(rows):
    """Worst slack of each class of start and end registers."""
    worst = {}
    for row in rows:
        key = f"{register_group(row[8])} -> {register_group(row[9])}"
        worst[key] = min(worst.get(key, float(row[0])), float(row[0]))
    return worst


def compare(against, rows, limit):
    """Give each class that fails in the other report its worst slack there and here."""
    before_rows, before_summary = read_report(against)
    before = worst_by_class(before_rows)
    after = worst_by_class(rows)
    floor = max(float(row[0]) for row in rows)
    failing = sorted((slack, key) for key, slack in before.items() if slack < limit)
    print(f"path_classes: {len(failing)} classes below {limit:.1f} ps in {against} ({before_summary[13:]})")
    print(f"{'before':>8} {'after':>8} class (start -> end)")
    for slack, key in failing:
        now = f"{after[key]:8.1f}" if key in after else f"{'>' + format(floor, '.1f'):>8}"
        print(f"{slack:8.1f} {now} {key}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="output of flow/path_report.tcl")
    parser.add_argument("--limit", type=float, default=0.0, help="count endpoints below this slack, in ps")
    parser.add_argument("--against", help="an earlier report, whose failing classes are compared with this one")
    arguments = parser.parse_args()

    rows, summary = read_report(arguments.report)
    failing = [row for row in rows if float(row[0]) < arguments.limit]
    if failing and len(failing) == len(rows):
        sys.exit(f"path_classes: FAIL, all {len(rows)} paths of the report fail, so it may not reach the last one")
    if arguments.against:
        compare(arguments.against, rows, arguments.limit)
        return

    # Group by end unit, then by class of start and end registers
    units = defaultdict(list)
    classes = defaultdict(list)
    for row in failing:
        slack, depth, start_unit, end_unit, start, end = float(row[0]), int(row[2]), row[6], row[7], row[8], row[9]
        units[end_unit].append((slack, depth))
        classes[(end_unit, register_group(start), register_group(end))].append((slack, depth))

    def line(name, entries):
        slacks = [slack for slack, _ in entries]
        depths = [depth for _, depth in entries]
        return f"{len(entries):6d} {min(slacks):8.1f} {sum(slacks):10.1f} {min(depths):3d}-{max(depths):<3d} {name}"

    print(f"path_classes: {len(failing)} of {len(rows)} endpoints below {arguments.limit:.1f} ps ({summary[13:]})")
    print(f"{'ends':>6} {'worst':>8} {'total':>10} {'depth':7} end unit")
    for unit, entries in sorted(units.items(), key=lambda item: min(s for s, _ in item[1])):
        print(line(unit, entries))
    print(f"{'ends':>6} {'worst':>8} {'total':>10} {'depth':7} class (start -> end)")
    for (unit, start, end), entries in sorted(classes.items(), key=lambda item: min(s for s, _ in item[1])):
        print(line(f"{start} -> {end}", entries))


if __name__ == "__main__":
    main()
