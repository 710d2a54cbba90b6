#!/usr/bin/env python3
# Close-up of a functional ECO's new cells and nets over the placement

import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import picture  # noqa: E402
from eco1_picture import read_routes  # noqa: E402

WIDTH = 1400
MARGIN = 12
LAYER_COLOURS = {"M1": (150, 150, 150), "M2": (70, 140, 255), "M3": (60, 220, 90), "M4": (255, 70, 70),
                 "M5": (230, 200, 40), "M6": (200, 90, 230), "M7": (60, 220, 220)}
VIA_COLOUR = (255, 255, 255)
CELL_EDGE = (70, 70, 70)
NEW_CELL = (255, 150, 30)
NEW_CLOCK = (255, 60, 160)
SPACER = ("FILLER", "DECAP", "TAPCELL")


def components(path):
    placed = {}
    for name, master, x, y, orientation in picture.read_def(path)["cells"]:
        placed[name] = (master, x, y, orientation)
    return placed


def main():
    parser = argparse.ArgumentParser(description="Draw a functional ECO's new cells and their nets")
    parser.add_argument("--start", required=True, help="routed DEF before the ECO")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF after the ECO")
    parser.add_argument("--window", required=True, nargs=4, type=float, metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"),
                        help="window in um")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Read the cell sizes, both placements and the new nets' routes
    lef_directory = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    sizes = {}
    for name in picture.CELL_LEFS:
        path = os.path.join(lef_directory, name)
        if not os.path.isfile(path):
            picture.fail(f"missing LEF {path}")
        sizes.update(picture.read_sizes(path))
    start = components(arguments.start)
    after = components(arguments.def_path)
    new = {name for name, (master, *_) in after.items()
           if name not in start and not master.startswith(SPACER)}
    if not new:
        picture.fail("the ECO added no cell")
    text = open(arguments.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets_start = text.find("\nNETS ")
    net_names = set(re.findall(r"\n    - (peak_\S+)", text[nets_start:text.find("\nEND NETS", nets_start)]))
    routes = read_routes(text, net_names)
    if not routes:
        picture.fail("the DEF has no new net")
    print(f"peak_picture: {len(new)} new cells, {len(routes)} new nets", flush=True)

    left, bottom, right, top = arguments.window
    scale = (WIDTH - 2 * MARGIN) / (right - left)
    height = round((top - bottom) * scale) + 2 * MARGIN
    image = np.zeros((height + 90, WIDTH, 3), np.float32)

    def fill(x1, y1, x2, y2, colour):
        column1 = round(MARGIN + (x1 - left) * scale)
        column2 = round(MARGIN + (x2 - left) * scale)
        row1 = round(MARGIN + (top - y2) * scale)
        row2 = round(MARGIN + (top - y1) * scale)
        row1, row2 = max(row1, 0), min(max(row2, row1 + 1), height)
        column1, column2 = max(column1, 0), min(max(column2, column1 + 1), WIDTH)
        if row1 < row2 and column1 < column2:
            image[row1:row2, column1:column2] = colour

    # Draw the new nets' wires, lower layers first, and their vias
    for layer in LAYER_COLOURS:
        for route in routes.values():
            for segment in route["segments"]:
                if segment[0] != layer:
                    continue
                x1, y1, x2, y2 = (value / units for value in segment[1:])
                fill(x1 - 0.012, y1 - 0.012, x2 + 0.012, y2 + 0.012, LAYER_COLOURS[layer])
    for route in routes.values():
        for x, y in route["vias"]:
            fill(x / units - 0.02, y / units - 0.02, x / units + 0.02, y / units + 0.02, VIA_COLOUR)
    # Draw every cell's outline, and the new cells filled over the wires
    inside = 0
    for name, (master, x, y, orientation) in after.items():
        if master.startswith(SPACER):
            continue
        width, depth = sizes.get(master, (0, 0))
        if picture.TURNS[orientation] % 2:
            width, depth = depth, width
        if x > right or y > top or x + width < left or y + depth < bottom:
            continue
        if name in new:
            inside += 1
            fill(x, y, x + width, y + depth, NEW_CLOCK if name.startswith("peak_clock") else NEW_CELL)
        fill(x, y, x + width, y + 0.01, CELL_EDGE)
        fill(x, y + depth - 0.01, x + width, y + depth, CELL_EDGE)
        fill(x, y, x + 0.01, y + depth, CELL_EDGE)
        fill(x + width - 0.01, y, x + width, y + depth, CELL_EDGE)

    layers = {segment[0] for route in routes.values() for segment in route["segments"]}
    if layers - set(LAYER_COLOURS):
        picture.fail(f"new wires on {', '.join(sorted(layers - set(LAYER_COLOURS)))}")

    # Write the legend
    legend = [(layer, colour) for layer, colour in LAYER_COLOURS.items()]
    legend += [("NEW CELLS", NEW_CELL), ("NEW CLOCK BUFFERS", NEW_CLOCK)]
    column = MARGIN
    for label, colour in legend:
        image[height + 20:height + 36, column:column + 16] = colour
        picture.draw_text(image, column + 22, height + 22, label, (230, 230, 230))
        column += 34 + 13 * len(label)
    picture.draw_text(image, MARGIN, height + 56,
                      f"{inside} OF {len(new)} NEW CELLS AND THE NEW NETS, X {left:.0f} TO {right:.0f} UM, "
                      f"Y {bottom:.0f} TO {top:.0f} UM", (230, 230, 230))
    picture.write_png(arguments.output, np.clip(image, 0, 255).astype(np.uint8))
    print(f"peak_picture: wrote {arguments.output}, {inside} of {len(new)} new cells in the window", flush=True)


if __name__ == "__main__":
    main()
