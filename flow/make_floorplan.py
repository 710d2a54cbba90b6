#!/usr/bin/env python3
# Hessian-TSA floorplan generator

import argparse
import json
import math
import os
import re
import sys

DESIGN = "hessian_tsa"
SRAM = "fakeram_256x128"

UTILIZATION = 0.51
ASPECT = 1.6

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

CHANNEL_WIDTH = 14.0
PIN_ESCAPE = 2.0
HALO = 2.0

# Scan twins of the flops, and the synchronizer flops that keep their plain cell
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}
SYNCHRONIZER = re.compile(r"(^|\.)u_(core|fabric)_reset_(sync|to_core|to_fabric)\.stage_(meta|sync)\b")


def snap_up(value, pitch, offset=0.0):
    steps = math.ceil((value - offset) / pitch - 1e-9)
    return round(offset + steps * pitch, 4)


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_netlist(path, sizes):
    instances = []
    ports = []
    with open(path) as netlist:
        text = netlist.read()
    body = re.search(r"\bmodule\s+" + DESIGN + r"\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        sys.exit(f"make_floorplan: {path} has no module {DESIGN}")
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;", body.group(1), re.M):
        _, _, high, low, name = match.groups()
        if high is None:
            ports.append(name)
            continue
        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
            ports.append(f"{name}[{bit}]")
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(", body.group(1), re.M):
        master, name = match.groups()
        if master not in sizes:
            sys.exit(f"make_floorplan: no LEF size for {master} of {name}")
        instances.append((master, name.lstrip("\\")))
    return instances, ports


def cell_areas(instances, sizes):
    standard = 0.0
    macro = 0.0
    swapped = 0
    sram_count = 0
    for master, name in instances:
        if master == SRAM:
            width, height = sizes[master]
            macro += width * height
            sram_count += 1
            continue
        kind = master.split("_ASAP7")[0]
        if kind in SCAN_TWIN and not SYNCHRONIZER.search(name):
            master = master.replace(kind, SCAN_TWIN[kind])
            swapped += 1
        width, height = sizes[master]
        standard += width * height
    return standard, macro, swapped, sram_count


def snap_down(value, pitch, offset=0.0):
    steps = math.floor((value - offset) / pitch + 1e-9)
    return round(offset + steps * pitch, 4)


def size_core(area):
    rows = round(math.sqrt(area / ASPECT) / ROW_HEIGHT)
    sites = round(rows * ROW_HEIGHT * ASPECT / SITE_WIDTH)
    return round(sites * SITE_WIDTH, 3), round(rows * ROW_HEIGHT, 3)


def place_row(core_x, y, orientations, names, sram_width):
    # Stand pairs back to back, with a channel between the pin edges of two banks
    placed = []
    cursor = core_x
    for position, (name, orientation) in enumerate(zip(names, orientations)):
        faces_east = orientation in ("FN", "S")
        if faces_east:
            x = snap_up(cursor + sram_width, 0.144, 0.024) - sram_width
        else:
            x = snap_up(cursor, 0.144)
        x = round(x, 3)
        placed.append({"bank": name[0], "index": name[1], "x": x, "y": round(y, 3), "orientation": orientation})
        cursor = x + sram_width
        if faces_east and position + 1 < len(names):
            cursor += CHANNEL_WIDTH
    return placed, cursor


def spread(ports, start, pitch):
    return {"ports": ports, "start": round(start, 3), "pitch": pitch}


def main():
    parser = argparse.ArgumentParser(description="Size the core from the base netlist and write the floorplan.")
    parser.add_argument("--netlist", default=f"build/synth/{DESIGN}.v")
    parser.add_argument("--output", default="flow/floorplan.json")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lef_files = [os.path.join(platform, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", f"{SRAM}.lef")]
    sizes = read_sizes(lef_files)
    sram_width, sram_height = sizes[SRAM]

    # Measure the netlist with its flops swapped to scan flops
    instances, names = read_netlist(arguments.netlist, sizes)
    standard, macro, swapped, sram_count = cell_areas(instances, sizes)
    if sram_count != 18:
        sys.exit(f"make_floorplan: expected 18 SRAMs, found {sram_count}")
    print(f"make_floorplan: {len(instances)} cells, {swapped} scan flops, "
          f"standard cells {standard:.1f} um2, SRAMs {macro:.1f} um2")

    # Size the core
    # Four rows of margin put the south row's pins on the M4 tracks, as a snap of under 0.048 um does the north row's.
    core_width, core_height = size_core((standard + macro) / UTILIZATION)
    margin_y = 4 * ROW_HEIGHT
    margin_x = round(ASPECT * margin_y, 3)
    core = [margin_x, margin_y, round(margin_x + core_width, 3), round(margin_y + core_height, 3)]
    die = [0.0, 0.0, round(core[2] + margin_x, 3), round(core[3] + margin_y, 3)]
    utilization = (standard + macro) / (core_width * core_height)
    print(f"make_floorplan: core {core_width:.3f} x {core_height:.3f} um, utilization {100 * utilization:.2f}%")

    # Place the north row in N and FN and the south row in FS and S
    north_names = [("sample", 0), ("sample", 1), ("sample", 2), ("sample", 3), ("sample", 4),
                   ("sample", 5), ("sample", 6), ("sample", 7), ("label", 0)]
    south_names = [("sample", 8), ("sample", 9), ("sample", 10), ("sample", 11), ("sample", 12),
                   ("sample", 13), ("sample", 14), ("sample", 15), ("label", 1)]
    north = ["FN", "N"] * 4 + ["FN"]
    south = ["S", "FS"] * 4 + ["S"]
    north_row, row_end = place_row(core[0], snap_down(core[3] - sram_height, 0.048), north, north_names, sram_width)
    south_row, _ = place_row(core[0], core[1], south, south_names, sram_width)
    band = [core[1] + sram_height, north_row[0]["y"]]
    east = [row_end + PIN_ESCAPE, core[2]]
    if band[1] - band[0] < 10 or east[1] - east[0] < 40:
        sys.exit(f"make_floorplan: band {band} or east region {east} too small")

    # Find the channels between the pairs
    channels = []
    for macro_left, macro_right in zip(south_row[0::2], south_row[1::2]):
        channels.append([round(macro_left["x"] + sram_width, 3), macro_right["x"]])

    # Capture pins on the west edge, across the band
    capture = ["cap_valid", "cap_ready"] + [name for name in names if name.startswith("cap_data[")]
    pitch = 0.192 if len(capture) * 0.192 < band[1] - band[0] - 2 else 0.144
    start = snap_up((band[0] + band[1] - (len(capture) - 1) * pitch) / 2, 0.048, 0.012)

    pins = [dict(edge="west", layer="M4", **spread(capture, start, pitch))]

    # Label pins on the north edge, over the label writer in the east region
    label = ["lbl_valid", "lbl_ready"] + [name for name in names if name.startswith("lbl_data[")]
    pitch = 0.576
    start = snap_up((east[0] + east[1] - (len(label) - 1) * pitch) / 2, 0.048, 0.012)
    pins.append(dict(edge="north", layer="M5", **spread(label, start, pitch)))

    # Core clock and reset in the channel nearest the middle of the south edge
    middle = (die[0] + die[2]) / 2
    channel = min(channels, key=lambda span: abs((span[0] + span[1]) / 2 - middle))
    start = snap_up((channel[0] + channel[1]) / 2 - 0.288, 0.048, 0.012)
    pins.append(dict(edge="south", layer="M5", **spread(["core_clk", "core_rst_n"], start, 0.576)))

    # AHB-Lite, fabric clock and interrupt on the south edge under the east region
    bus_in = ["hsel", "hwrite", "hready"] + [name for name in names if re.match(r"h(trans|size|addr)\[", name)]
    write_data = [name for name in names if name.startswith("hwdata[")]
    read_data = [name for name in names if name.startswith("hrdata[")]
    half = len(write_data) // 2
    bus = (bus_in + write_data[:half] + ["fabric_clk", "fabric_rst_n"] + write_data[half:]
           + read_data + ["hreadyout", "hresp", "irq_done"])
    pitch = 0.576
    start = snap_up((east[0] + east[1] - (len(bus) - 1) * pitch) / 2, 0.048, 0.012)
    pins.append(dict(edge="south", layer="M5", **spread(bus, start, pitch)))

    # Test pins on the east edge
    test = (["test_mode", "scan_en"] + [name for name in names if name.startswith("scan_in[")]
            + [name for name in names if name.startswith("scan_out[")])
    start = snap_up((core[1] + core[3] - (len(test) - 1) * pitch) / 2, 0.048, 0.012)
    pins.append(dict(edge="east", layer="M4", **spread(test, start, pitch)))

    # Check that every port has exactly one place
    placed = [name for group in pins for name in group["ports"]]
    missing = sorted(set(names) - set(placed))
    doubled = sorted({name for name in placed if placed.count(name) > 1})
    if missing or doubled or len(placed) != len(names):
        sys.exit(f"make_floorplan: ports without a place {missing}, placed twice {doubled}")

    floorplan = {
        "design": DESIGN,
        "sized_from": {
            "netlist": arguments.netlist,
            "standard_cell_area_um2": round(standard, 3),
            "scan_flops": swapped,
            "sram_area_um2": round(macro, 3),
            "utilization": round(utilization, 4),
            "aspect": ASPECT,
        },
        "die": die,
        "core": core,
        "site": "asap7sc7p5t",
        "halo_um": HALO,
        "pin_escape_um": PIN_ESCAPE,
        "sram": SRAM,
        "macros": north_row + south_row,
        "pins": pins,
    }
    with open(arguments.output, "w") as output:
        json.dump(floorplan, output, indent=1)
        output.write("\n")
    print(f"make_floorplan: wrote {arguments.output}")


if __name__ == "__main__":
    main()
