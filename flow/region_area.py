#!/usr/bin/env python3
# Cell area by floorplan region

import argparse
import csv
import json
import os
import re
import sys
import time

import numpy as np

import wire_classes
from routing_map import TECH_LEF

START = time.time()
KINDS = ["cells", "fill", "decap", "taps", "macros"]
WEST_PINS = ("N", "FS")
EAST_PINS = ("FN", "S")


def fail(message):
    print(f"region_area: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def say(message):
    print(f"region_area: [{time.time() - START:5.1f} s] {message}", flush=True)


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot open {path}: {error.strerror}")


# Read rows and placed components, failing on any line of those sections that does not parse
def read_def(path):
    design = {"units": None, "die": None, "rows": [], "components": []}
    declared, section, ended = None, None, False
    component = re.compile(r"^- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)"
                           r"(?: \+ HALO \d+ \d+ \d+ \d+)? ;$")
    row = re.compile(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$")
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if section == "COMPONENTS":
                if text == "END COMPONENTS":
                    section = None
                    continue
                found = component.match(text)
                if found is None:
                    fail(f"{path} line {number} is not a placed component: {text[:160]}")
                name, master, _, x, y, orientation = found.groups()
                design["components"].append((name.replace("\\", ""), master, int(x), int(y), orientation))
                continue
            if text.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                values = re.findall(r"-?\d+", text)
                if len(values) != 4:
                    fail(f"{path} line {number} is not a rectangular die: {text[:160]}")
                design["die"] = [int(value) for value in values]
            elif text.startswith("ROW "):
                found = row.match(text)
                if found is None:
                    fail(f"{path} line {number} is not a row: {text[:160]}")
                site, x, y, _, across, down, step_x, step_y = found.groups()
                if int(down) != 1:
                    fail(f"{path} line {number} is a row of {down} lines, which is not handled")
                design["rows"].append((site, int(x), int(y), int(across), int(step_x)))
            elif text.startswith("COMPONENTS "):
                declared, section = int(text.split()[1]), "COMPONENTS"
            elif text == "END DESIGN":
                ended = True

    # Check that the file was complete
    if design["units"] is None or design["die"] is None:
        fail(f"{path} has no UNITS or DIEAREA line")
    if declared is None or section is not None:
        fail(f"{path} has no complete COMPONENTS section")
    if not ended:
        fail(f"{path} has no END DESIGN line")
    if len(design["components"]) != declared:
        fail(f"{path} declares {declared} components but holds {len(design['components'])}")
    if not design["rows"]:
        fail(f"{path} has no rows")
    return design


# Read the size and class of every master the layout uses, and the size of each site
def read_library(directory, masters, sites):
    library, site_sizes = {}, {}
    paths = sorted(os.path.join(directory, name) for name in os.listdir(directory) if name.endswith(".lef"))
    for path in paths:
        block, name = None, None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    block, name = words[0], words[1]
                    entry = {"class": None, "size": None}
                elif block and words[0] == "CLASS" and entry["class"] is None:
                    entry["class"] = " ".join(word for word in words[1:] if word != ";")
                elif block and words[0] == "SIZE" and len(words) >= 4 and entry["size"] is None:
                    entry["size"] = (float(words[1]), float(words[3]))
                elif block and words == ["END", name]:
                    if block == "MACRO" and name in masters and name not in library:
                        library[name] = entry
                    if block == "SITE" and name in sites and name not in site_sizes:
                        site_sizes[name] = entry["size"]
                    block = None
    missing = sorted(masters - set(library))
    if missing:
        fail(f"no LEF in {directory} defines {', '.join(missing[:5])}")
    missing = sorted(sites - set(site_sizes))
    if missing:
        fail(f"no LEF in {directory} defines the site {', '.join(missing)}")
    for master, entry in library.items():
        if entry["size"] is None or entry["class"] is None:
            fail(f"the LEF of {master} gives no SIZE or CLASS")
    return library, site_sizes


def kind_of(master, entry):
    if entry["class"] == "BLOCK":
        return "macros"
    if entry["class"] == "CORE WELLTAP":
        return "taps"
    if entry["class"] == "CORE SPACER":
        return "decap" if master.startswith("DECAP") else "fill"
    if entry["class"] in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
        return "cells"
    fail(f"{master} has the class {entry['class']}, which is not counted")


# Name the part of each grid cell: the bank that a channel serves, the band's west part or its east end
# A channel belongs to the bank whose pin edge faces it. The band's west part ends where the south row of macros
# ends, which is where the east region's south half begins.
def name_parts(floorplan, lef_directory, units, x_edges, y_edges, names):
    width, height = wire_classes.macro_size(lef_directory, floorplan["sram"])
    rows = {}
    for macro in floorplan["macros"]:
        bank = f"{macro['bank'][0].upper()}{macro['index']}"
        rows.setdefault(macro["y"], []).append((macro["x"], macro["x"] + width, macro["orientation"], bank))
    south_y, north_y = sorted(rows)
    south_end = max(right for _, right, _, _ in rows[south_y])
    die = floorplan["die"]

    parts = np.full(names.shape, "", dtype=object)
    for row_index in range(len(y_edges) - 1):
        y = (y_edges[row_index] + y_edges[row_index + 1]) / 2 / units
        row_y = south_y if y < south_y + height else (north_y if y > north_y else None)
        for column in range(len(x_edges) - 1):
            x = (x_edges[column] + x_edges[column + 1]) / 2 / units
            region = wire_classes.REGIONS[names[row_index, column]]
            if region == "band":
                parts[row_index, column] = "west" if x < south_end else "east end"
            elif region in ("channels", "west strips") and row_y is not None:
                macros = sorted(rows[row_y])
                edges = [die[0]] + [value for left, right, _, _ in macros for value in (left, right)] + [die[2]]
                for gap in range(len(macros)):
                    if edges[2 * gap] <= x < edges[2 * gap + 1]:
                        east = macros[gap]
                        west = macros[gap - 1] if gap else None
                        if east[2] in WEST_PINS:
                            parts[row_index, column] = east[3]
                        elif west and west[2] in EAST_PINS:
                            parts[row_index, column] = west[3]
            elif region == "over macros" and row_y is not None:
                inside = [bank for left, right, _, bank in rows[row_y] if left <= x < right]
                parts[row_index, column] = inside[0] if inside else "gap"
    return parts


def locate(x_edges, y_edges, xs, ys):
    columns = np.searchsorted(x_edges, xs, "right") - 1
    rows = np.searchsorted(y_edges, ys, "right") - 1
    outside = (columns < 0) | (columns >= len(x_edges) - 1) | (rows < 0) | (rows >= len(y_edges) - 1)
    return rows, columns, outside


def measure(arguments):
    for path in (arguments.def_path, arguments.floorplan):
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    if not os.path.isfile(os.path.join(arguments.lef_dir, TECH_LEF)):
        fail(f"missing technology LEF in {arguments.lef_dir}")

    # Read the layout and the masters it uses
    design = read_def(arguments.def_path)
    units = design["units"]
    say(f"read {len(design['components'])} components and {len(design['rows'])} rows from {arguments.def_path}")
    masters = {component[1] for component in design["components"]}
    library, site_sizes = read_library(arguments.lef_dir, masters, {row[0] for row in design["rows"]})
    say(f"read {len(masters)} masters from {arguments.lef_dir}")

    # Build the regions from the floorplan description and check that they cover the core
    with open_text(arguments.floorplan) as stream:
        try:
            floorplan = json.load(stream)
        except json.JSONDecodeError as error:
            fail(f"{arguments.floorplan} is not JSON: {error}")
    for key in ("die", "sram", "macros"):
        if key not in floorplan:
            fail(f"{arguments.floorplan} has no {key}")
    x_edges, y_edges, names = wire_classes.build_regions(floorplan, arguments.lef_dir, units)
    core = [min(row[1] for row in design["rows"]), min(row[2] for row in design["rows"]),
            max(row[1] + row[3] * row[4] for row in design["rows"]),
            max(row[2] + round(site_sizes[row[0]][1] * units) for row in design["rows"])]
    if core[0] < x_edges[0] or core[1] < y_edges[0] or core[2] > x_edges[-1] or core[3] > y_edges[-1]:
        fail(f"the regions of {arguments.floorplan} span x {x_edges[0] / units:g} to {x_edges[-1] / units:g} and "
             f"y {y_edges[0] / units:g} to {y_edges[-1] / units:g} um, which does not cover the core, x "
             f"{core[0] / units:g} to {core[2] / units:g} and y {core[1] / units:g} to {core[3] / units:g} um")
    parts = name_parts(floorplan, arguments.lef_dir, units, x_edges, y_edges, names)

    # Check that every macro stands where the description puts it
    width, height = wire_classes.macro_size(arguments.lef_dir, floorplan["sram"])
    places = {(round(macro["x"] * units), round(macro["y"] * units), macro["orientation"])
              for macro in floorplan["macros"]}
    for name, master, x, y, orientation in design["components"]:
        if kind_of(master, library[master]) == "macros" and (x, y, orientation) not in places:
            fail(f"macro {name} stands at x {x / units:g}, y {y / units:g} um, {orientation}, where "
                 f"{arguments.floorplan} places none")

    # Give each component its region by its centre
    count = len(design["components"])
    xs, ys = np.zeros(count), np.zeros(count)
    areas = np.zeros(count)
    kinds = np.zeros(count, np.int64)
    for index, (name, master, x, y, orientation) in enumerate(design["components"]):
        size_x, size_y = library[master]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        xs[index] = x + size_x * units / 2
        ys[index] = y + size_y * units / 2
        areas[index] = size_x * size_y
        kinds[index] = KINDS.index(kind_of(master, library[master]))
    rows, columns, outside = locate(x_edges, y_edges, xs, ys)
    if outside.any():
        name = design["components"][int(np.flatnonzero(outside)[0])][0]
        fail(f"{int(outside.sum())} components lie outside the regions, the first {name}")

    # Give each site of every row its region by its centre
    site_area = {}
    for site, x, y, across, step in design["rows"]:
        site_x, site_y = site_sizes[site]
        centres = x + step * (np.arange(across) + 0.5)
        row_rows, row_columns, row_outside = locate(x_edges, y_edges, centres,
                                                    np.full(across, y + site_y * units / 2))
        if row_outside.any():
            fail(f"a row at y {y / units:g} um leaves the regions")
        keys, counts = np.unique(row_rows * len(x_edges) + row_columns, return_counts=True)
        for key, number in zip(keys.tolist(), counts.tolist()):
            site_area[key] = site_area.get(key, 0.0) + number * site_x * site_y

    # Sum by region and part
    table = {}

    def entry(region, part):
        return table.setdefault((region, part), {"count": [0] * len(KINDS), "area": [0.0] * len(KINDS), "rows": 0.0})

    for index in range(count):
        region = wire_classes.REGIONS[names[rows[index], columns[index]]]
        for part in (parts[rows[index], columns[index]], "all"):
            found = entry(region, part)
            found["count"][kinds[index]] += 1
            found["area"][kinds[index]] += areas[index]
    for key, area in site_area.items():
        row_index, column = divmod(key, len(x_edges))
        region = wire_classes.REGIONS[names[row_index, column]]
        for part in (parts[row_index, column], "all"):
            entry(region, part)["rows"] += area

    # Check that the regions add up to the layout
    total_area = [float(areas[kinds == index].sum()) for index in range(len(KINDS))]
    total_rows = sum(site_area.values())
    summed_area = [sum(table[region, "all"]["area"][index] for region in wire_classes.REGIONS
                       if (region, "all") in table) for index in range(len(KINDS))]
    summed_rows = sum(table[region, "all"]["rows"] for region in wire_classes.REGIONS if (region, "all") in table)
    if any(abs(a - b) > 1e-6 for a, b in zip(total_area, summed_area)) or abs(total_rows - summed_rows) > 1e-6:
        fail("the regions do not add up to the layout's area")
    say(f"regions add up to {total_area[0]:.2f} um2 of cells in {total_rows:.2f} um2 of rows")
    write_outputs(arguments, table, total_area, total_rows, [int((kinds == index).sum()) for index in range(len(KINDS))])


def write_outputs(arguments, table, total_area, total_rows, total_count):
    label = arguments.label or os.path.basename(arguments.def_path)
    # Show a region's parts only where it has named parts that hold rows or cells
    order = []
    for region in wire_classes.REGIONS:
        named = sorted(part for name, part in table if name == region and part not in ("all", "")
                       and (table[name, part]["rows"] or sum(table[name, part]["count"][:4])))
        order += [(region, part) for part in named + ["all"] if (region, part) in table]
    order.append(("all", "all"))
    table["all", "all"] = {"count": total_count, "area": total_area, "rows": total_rows}

    with open(arguments.csv, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["layout", "region", "part"] + [f"{kind}_{field}" for kind in KINDS
                                                        for field in ("count", "um2")] + ["rows_um2"])
        for region, part in order:
            found = table[region, part]
            writer.writerow([label, region, part or "-"] +
                            [value for index in range(len(KINDS))
                             for value in (found["count"][index], f"{found['area'][index]:.3f}")] +
                            [f"{found['rows']:.3f}"])

    lines = [f"Cell area of {label} by region (um2; cells without taps, fill, decap and macros)", "",
             f"{'region':13s} {'part':9s} {'cells':>7s} {'cell um2':>10s} {'rows um2':>10s} {'of rows':>8s} "
             f"{'fill um2':>9s} {'decap um2':>10s} {'tap um2':>8s} {'macros':>6s}"]
    for region, part in order:
        found = table[region, part]
        share = f"{found['area'][0] / found['rows']:8.1%}" if found["rows"] else f"{'':>8s}"
        lines.append(f"{region:13s} {part or '-':9s} {found['count'][0]:7d} {found['area'][0]:10.2f} "
                     f"{found['rows']:10.2f} {share} {found['area'][1]:9.2f} {found['area'][2]:10.2f} "
                     f"{found['area'][3]:8.2f} {found['count'][4]:6d}")
    with open(arguments.text, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    say(f"wrote {arguments.csv} and {arguments.text}")


def main():
    parser = argparse.ArgumentParser(description="Sum a routed layout's cell area by floorplan region")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan description (JSON) that gives the regions")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--label")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--text", required=True)
    measure(parser.parse_args())


if __name__ == "__main__":
    main()
