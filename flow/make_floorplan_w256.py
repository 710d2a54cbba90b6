#!/usr/bin/env python3
# Floorplan of the 256x256 derivative

import argparse
import json
import math
import os
import sys

SRAM = "fakeram7_256x256"
CHANNEL_MIN = 14.0

# Back-to-back macros stand at least as far apart as the base's pairs, since each macro's M4 obstruction covers
# its whole outline and 0.052 um between two of them breaks the M4 spacing rule
BACK_TO_BACK_GAP = 0.136
EAST_MIN = 60.0


def snap_up(value, pitch, offset=0.0):
    steps = math.ceil((value - offset) / pitch - 1e-9)
    return round(offset + steps * pitch, 4)


def read_size(path, macro):
    current = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                current = words[1]
            elif current == macro and len(words) >= 4 and words[0] == "SIZE":
                return float(words[1]), float(words[3])
    sys.exit(f"make_floorplan_w256: no SIZE of {macro} in {path}")


def main():
    parser = argparse.ArgumentParser(description="Place the nine 256x256 banks in the frozen floorplan.")
    parser.add_argument("--base", default="flow/floorplan.json")
    parser.add_argument("--output", default="flow/floorplan_w256.json")
    arguments = parser.parse_args()

    with open(arguments.base) as base_file:
        base = json.load(base_file)
    lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", f"{SRAM}.lef")
    width, height = read_size(lef, SRAM)
    print(f"make_floorplan_w256: {SRAM} is {width} x {height} um")

    # Put each sample bank where a back-to-back pair stood, facing west into the pair's channel
    # The base's west-facing banks of each pair give the places: N in the north row and FS in the south row.
    base_places = {(macro["bank"], macro["index"]): macro for macro in base["macros"]}
    macros = []
    for bank, pair_bank in zip(range(8), (1, 3, 5, 7, 9, 11, 13, 15)):
        spot = base_places[("sample", pair_bank)]
        if spot["orientation"] not in ("N", "FS"):
            sys.exit(f"make_floorplan_w256: base bank {pair_bank} faces east, not into its channel")
        macros.append({"bank": "sample", "index": bank, "x": spot["x"], "y": spot["y"],
                       "orientation": spot["orientation"]})

    # Stand the label bank back to back with sample bank 3, facing east into the east region
    last = macros[3]
    x = round(snap_up(last["x"] + width + BACK_TO_BACK_GAP + width, 0.144, 0.024) - width, 3)
    macros.append({"bank": "label", "index": 0, "x": x, "y": last["y"], "orientation": "FN"})

    # Check the macros against the core, each other and the channels
    core = base["core"]
    halo = base["halo_um"]
    escape = base["pin_escape_um"]
    boxes = [(macro["x"], macro["y"], round(macro["x"] + width, 3), round(macro["y"] + height, 3)) for macro in macros]
    for box in boxes:
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            sys.exit(f"make_floorplan_w256: macro {box} leaves the core {core}")
    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                sys.exit(f"make_floorplan_w256: macros {a} and {b} overlap")
    channels = []
    for row in (boxes[0:4], boxes[4:8]):
        for west, east in zip(row, row[1:]):
            channels.append((west[2], east[0]))
        channels.append((core[0], row[0][0]))
    narrow = [span for span in channels if span[1] - span[0] < CHANNEL_MIN]
    if narrow:
        sys.exit(f"make_floorplan_w256: channels {narrow} under {CHANNEL_MIN} um")
    east = [round(boxes[8][2] + halo + escape, 3), core[2]]
    if east[1] - east[0] < EAST_MIN:
        sys.exit(f"make_floorplan_w256: east region {east} under {EAST_MIN} um")

    # Check that the core clock pin still enters a channel of the south row
    clock = [group for group in base["pins"] if "core_clk" in group["ports"]][0]
    clock_x = clock["start"] + clock["pitch"] * clock["ports"].index("core_clk")
    south_channels = channels[4:]
    if not any(span[0] + halo < clock_x < span[1] - halo - escape for span in south_channels):
        sys.exit(f"make_floorplan_w256: core_clk at {clock_x} um enters no south channel {south_channels}")

    # Keep the base's sizing, which set the outline, and name the generator of the macro places
    floorplan = dict(base)
    floorplan["generated_by"] = f"flow/make_floorplan_w256.py from {arguments.base}"
    floorplan["sram"] = SRAM
    floorplan["macros"] = macros
    with open(arguments.output, "w") as output:
        output.write(json.dumps(floorplan, indent=1) + "\n")
    for macro in macros:
        print(f"make_floorplan_w256: {macro['bank']} {macro['index']} at {macro['x']:.3f} {macro['y']:.3f} "
              f"{macro['orientation']}")
    print(f"make_floorplan_w256: channels {[(round(a, 3), round(b, 3)) for a, b in channels]}, east region {east}")
    print(f"make_floorplan_w256: wrote {arguments.output}")


if __name__ == "__main__":
    main()
