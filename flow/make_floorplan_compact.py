#!/usr/bin/env python3
# Floorplan of the compact derivative

import argparse
import json
import math
import os
import sys

SRAM = "fakeram7_256x256"
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TRACK = 0.048
TRACK_OFFSET = 0.012
AREA_GOAL = (56150.0, 56250.0)
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
CHANNEL_MIN = 14.0
EAST_MIN = 60.0
BAND_MIN = 16.0
CAPTURE_PITCH = 0.144

# Standard cell area of run w256-2's routed layout without taps and fill, from which the utilization is expected
CELL_AREA = 9440.0


def snap(value, pitch, offset=0.0, direction=round):
    return round(offset + direction((value - offset) / pitch - (1e-9 if direction is math.ceil else 0)) * pitch, 4)


def read_size(path, macro):
    current = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                current = words[1]
            elif current == macro and len(words) >= 4 and words[0] == "SIZE":
                return float(words[1]), float(words[3])
    sys.exit(f"make_floorplan_compact: no SIZE of {macro} in {path}")


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description="Draw the compact derivative's outline, macros and pins.")
    parser.add_argument("--base", default="flow/floorplan.json")
    parser.add_argument("--derivative", default="flow/floorplan_w256.json")
    parser.add_argument("--output", default="flow/floorplan_compact.json")
    arguments = parser.parse_args()

    with open(arguments.base) as base_file:
        base = json.load(base_file)
    with open(arguments.derivative) as derivative_file:
        derivative = json.load(derivative_file)
    lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", f"{SRAM}.lef")
    width, height = read_size(lef, SRAM)
    print(f"make_floorplan_compact: {SRAM} is {width} x {height} um")

    # Size the die at the area goal's middle and 1.6:1, on whole sites and rows
    area = sum(AREA_GOAL) / 2
    die_height = snap(math.sqrt(area / ASPECT), ROW_HEIGHT)
    die_width = snap(die_height * ASPECT, SITE_WIDTH)
    die_area = die_width * die_height
    ratio = die_width / die_height
    if not AREA_GOAL[0] <= die_area <= AREA_GOAL[1] or abs(ratio - ASPECT) > ASPECT_TOLERANCE:
        sys.exit(f"make_floorplan_compact: die {die_width} x {die_height} um misses the goal")
    print(f"make_floorplan_compact: die {die_width} x {die_height} um, {die_area:.1f} um2, {ratio:.4f}:1")

    # Keep the base's margins between die and core
    base_die, base_core = base["die"], base["core"]
    margin = (base_core[0] - base_die[0], base_core[1] - base_die[1], base_die[2] - base_core[2],
              base_die[3] - base_core[3])
    die = [0.0, 0.0, die_width, die_height]
    core = [margin[0], margin[1], round(die_width - margin[2], 4), round(die_height - margin[3], 4)]

    # Move the derivative's columns west until sample bank 0's channel lies against the core edge
    # Its channels, the back-to-back label bank and the rows' pin sides stay as they were.
    columns = derivative["macros"]
    first_x = min(macro["x"] for macro in columns)
    channel = round(columns[1]["x"] - columns[0]["x"] - width, 4)
    shift = snap(first_x - core[0] - channel, 0.144, 0.0, math.floor)
    north_y = snap(core[3] - height, TRACK, 0.0, math.floor)
    south_y = core[1]
    macros = []
    for macro in columns:
        north = macro["orientation"] in ("N", "FN")
        macros.append({"bank": macro["bank"], "index": macro["index"], "x": round(macro["x"] - shift, 3),
                       "y": north_y if north else south_y, "orientation": macro["orientation"]})
    print(f"make_floorplan_compact: columns {shift} um west of the derivative's, rows at {south_y} and {north_y} um")

    # Check the macros against the core and each other
    halo, escape = base["halo_um"], base["pin_escape_um"]
    boxes = [(m["x"], m["y"], round(m["x"] + width, 3), round(m["y"] + height, 3)) for m in macros]
    for box in boxes:
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            sys.exit(f"make_floorplan_compact: macro {box} leaves the core {core}")
    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            if overlap(boxes[first], boxes[second]):
                sys.exit(f"make_floorplan_compact: macros {boxes[first]} and {boxes[second]} overlap")

    # Measure the channels, the band and the east region
    north_row = sorted((box for box, m in zip(boxes, macros) if m["y"] == north_y), key=lambda box: box[0])
    south_row = sorted((box for box, m in zip(boxes, macros) if m["y"] == south_y), key=lambda box: box[0])
    row_channels = []
    for row in (north_row, south_row):
        spans = [(core[0], row[0][0])]
        for west, east in zip(row, row[1:]):
            if east[0] - west[2] > 1.0:
                spans.append((west[2], east[0]))
        row_channels.append(spans)
    channels = row_channels[0] + row_channels[1]
    narrow = [span for span in channels if span[1] - span[0] < CHANNEL_MIN]
    if narrow:
        sys.exit(f"make_floorplan_compact: channels {narrow} under {CHANNEL_MIN} um")
    band = (south_row[0][3], north_row[0][1])
    if band[1] - band[0] < BAND_MIN:
        sys.exit(f"make_floorplan_compact: band {band} under {BAND_MIN} um")
    east_north = (round(north_row[-1][2] + halo + escape, 3), core[2])
    east_south = (round(south_row[-1][2] + halo, 3), core[2])
    if east_north[1] - east_north[0] < EAST_MIN:
        sys.exit(f"make_floorplan_compact: east region {east_north} under {EAST_MIN} um")

    # Keep cells out of the band just west of sample bank 2's channel
    # The eight read buses converge there on the 8:1 select, and with cells in it the band's gcells overflowed by
    # a track (runs compact-0 and compact-1a).
    mouth = north_row[1][2]
    convergence = [round(mouth - 11.2, 1), round(band[0] + halo, 3), round(mouth + 0.8, 1), round(band[1] - halo, 3)]
    print(f"make_floorplan_compact: soft blockage {convergence} where the read buses converge")

    # Place the pins on the base's edges in the base's order
    # North and south groups keep their distance to the macro columns, so the clock pin still enters the channel
    # west of sample bank 7. West and east groups are centred on the band, the capture bus at three M4 tracks a pin.
    band_middle = (band[0] + band[1]) / 2
    pins = []
    for group in base["pins"]:
        group = dict(group)
        if group["edge"] in ("north", "south"):
            group["start"] = round(group["start"] - shift, 4)
        else:
            if group["edge"] == "west":
                group["pitch"] = CAPTURE_PITCH
            span = (len(group["ports"]) - 1) * group["pitch"]
            group["start"] = snap(band_middle - span / 2, TRACK, TRACK_OFFSET)
        end = group["start"] + (len(group["ports"]) - 1) * group["pitch"]
        low, high = (core[0], core[2]) if group["edge"] in ("north", "south") else (core[1], core[3])
        if group["start"] < low or end > high:
            sys.exit(f"make_floorplan_compact: {group['edge']} pins {group['start']} to {end} leave the core")
        pins.append(group)
        print(f"make_floorplan_compact: {len(group['ports'])} {group['edge']} pins on {group['layer']} from "
              f"{group['start']} to {round(end, 3)} um at {group['pitch']} um")

    # Check that the core clock pin enters a channel of the south row
    clock = [group for group in pins if "core_clk" in group["ports"]][0]
    clock_x = clock["start"] + clock["pitch"] * clock["ports"].index("core_clk")
    south_channels = row_channels[1]
    if not any(span[0] + halo < clock_x < span[1] - halo - escape for span in south_channels):
        sys.exit(f"make_floorplan_compact: core_clk at {clock_x} um enters no south channel {south_channels}")

    # Write the description, sized as the base was and generated from both floorplans
    floorplan = dict(base)
    floorplan["generated_by"] = f"flow/make_floorplan_compact.py from {arguments.base} and {arguments.derivative}"
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    expected = (CELL_AREA + len(macros) * width * height) / core_area
    floorplan["sized_from"] = {"area_goal_um2": list(AREA_GOAL), "aspect": ASPECT,
                               "standard_cell_area_um2": CELL_AREA, "sram_area_um2": round(len(macros) * width * height, 2),
                               "utilization": round(expected, 4)}
    print(f"make_floorplan_compact: core {core_area:.1f} um2, expected utilization {100 * expected:.2f}%")
    floorplan["die"] = die
    floorplan["core"] = core
    floorplan["sram"] = SRAM
    floorplan["macros"] = macros
    floorplan["soft_blockages"] = [convergence]
    floorplan["pins"] = pins
    with open(arguments.output, "w") as output:
        output.write(json.dumps(floorplan, indent=1) + "\n")
    for macro in macros:
        print(f"make_floorplan_compact: {macro['bank']} {macro['index']} at {macro['x']:.3f} {macro['y']:.3f} "
              f"{macro['orientation']}")
    print(f"make_floorplan_compact: channels {[(round(a, 3), round(b, 3)) for a, b in channels]}")
    print(f"make_floorplan_compact: band {band[0]} to {band[1]} um, east region from {east_north[0]} um (north) "
          f"and {east_south[0]} um (south)")
    print(f"make_floorplan_compact: wrote {arguments.output}")


if __name__ == "__main__":
    main()
