#!/usr/bin/env python3
# Close-up of a metal fix's changed nets over the placement

import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import picture  # noqa: E402

WIDTH = 1200
MARGIN = 12
LAYER_COLOURS = {"M1": (150, 150, 150), "M2": (70, 140, 255), "M3": (60, 220, 90), "M4": (255, 70, 70)}
VIA_COLOUR = (255, 255, 255)
CELL_EDGE = (80, 80, 80)
TAKEN = (255, 150, 30)
FREE_SPARE = (40, 60, 120)
TAPPED = (200, 200, 200)


def read_routes(text, names):
    # Collect the segments, patches and vias of the named nets
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        picture.fail("the DEF has no NETS section")
    routes = {}
    for chunk in re.split(r"\n    - ", text[start:end])[1:]:
        name = chunk.split(None, 1)[0]
        if name not in names:
            continue
        segments = []
        vias = []
        pins = re.findall(r"\( (\S+) (\S+) \)", chunk.split("+", 1)[0])
        for statement in re.findall(r"(?:ROUTED|NEW) (\w+)(.*?)(?=\n\s+NEW|\s*;\s*$|$)", chunk, re.S):
            layer, body = statement
            body = body.replace("TAPER", "")
            points = []
            for match in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)(?: RECT \( (\S+) (\S+) (\S+) (\S+) \))?|(\bVIA\w+)",
                                     body):
                if match.group(7):
                    vias.append(points[-1])
                    continue
                x = points[-1][0] if match.group(1) == "*" else int(match.group(1))
                y = points[-1][1] if match.group(2) == "*" else int(match.group(2))
                if match.group(3):
                    x1, y1, x2, y2 = (int(match.group(index)) for index in range(3, 7))
                    segments.append((layer, x + x1, y + y1, x + x2, y + y2))
                points.append((x, y))
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                segments.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        routes[name] = {"segments": segments, "vias": vias, "pins": pins}
    missing = sorted(set(names) - set(routes))
    if missing:
        picture.fail(f"no routes for {', '.join(missing[:5])}")
    return routes


def main():
    parser = argparse.ArgumentParser(description="Draw a metal fix's changed nets over the placement")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the fix")
    parser.add_argument("--nets", required=True, help="file naming the changed nets, one a line")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Read the cell sizes, the placement and the changed nets' routes
    lef_directory = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    sizes = {}
    for name in picture.CELL_LEFS + [picture.SRAM + ".lef"]:
        path = os.path.join(lef_directory, name)
        if not os.path.isfile(path):
            picture.fail(f"missing LEF {path}")
        sizes.update(picture.read_sizes(path))
    names = [line.strip() for line in open(arguments.nets) if line.strip()]
    text = open(arguments.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = picture.read_def(arguments.def_path)
    routes = read_routes(text, set(names))
    print(f"eco1_picture: read {len(design['cells'])} components and the routes of {len(routes)} nets", flush=True)

    # Frame the changed nets with 2 um around them
    boxes = [segment[1:] for route in routes.values() for segment in route["segments"]]
    left = min(box[0] for box in boxes) / units - 2
    bottom = min(box[1] for box in boxes) / units - 2
    right = max(box[2] for box in boxes) / units + 2
    top = max(box[3] for box in boxes) / units + 2
    scale = (WIDTH - 2 * MARGIN) / (right - left)
    height = round((top - bottom) * scale) + 2 * MARGIN
    image = np.zeros((height + 90, WIDTH, 3), np.float32)

    def frame(x1, y1, x2, y2):
        return (MARGIN + (x1 - left) * scale, MARGIN + (top - y2) * scale,
                MARGIN + (x2 - left) * scale, MARGIN + (top - y1) * scale)

    def fill(x1, y1, x2, y2, colour):
        column1, row1, column2, row2 = (round(value) for value in frame(x1, y1, x2, y2))
        row1, row2 = max(row1, 0), min(max(row2, row1 + 1), height)
        column1, column2 = max(column1, 0), min(max(column2, column1 + 1), WIDTH)
        if row1 < row2 and column1 < column2:
            image[row1:row2, column1:column2] = colour

    # Draw the cells, the taken spares filled and the other spares shaded
    # A spare counts as taken when a net other than a spare tie reaches it
    signal_pins = {pin[0] for name, route in routes.items() if not re.match(r"spare_\d+_tie_", name)
                   for pin in route["pins"]}
    taken = {name for name in signal_pins if name.startswith("spare_")}
    tapped = signal_pins - taken
    for name, master, x, y, orientation in design["cells"]:
        width, depth = sizes.get(master, (0, 0))
        if picture.TURNS[orientation] % 2:
            width, depth = depth, width
        if x > right or y > top or x + width < left or y + depth < bottom:
            continue
        if name in taken:
            fill(x, y, x + width, y + depth, TAKEN)
        elif name.startswith("spare_"):
            fill(x, y, x + width, y + depth, FREE_SPARE)
        colour = TAPPED if name in tapped else CELL_EDGE
        fill(x, y, x + width, y + 0.01, colour)
        fill(x, y + depth - 0.01, x + width, y + depth, colour)
        fill(x, y, x + 0.01, y + depth, colour)
        fill(x + width - 0.01, y, x + width, y + depth, colour)

    # Draw the changed nets' wires, lower layers first, and their vias
    for layer in ("M1", "M2", "M3", "M4"):
        for route in routes.values():
            for segment in route["segments"]:
                if segment[0] != layer:
                    continue
                x1, y1, x2, y2 = (value / units for value in segment[1:])
                fill(x1 - 0.012, y1 - 0.012, x2 + 0.012, y2 + 0.012, LAYER_COLOURS[layer])
    for route in routes.values():
        for x, y in route["vias"]:
            fill(x / units - 0.02, y / units - 0.02, x / units + 0.02, y / units + 0.02, VIA_COLOUR)
    layers = sorted({segment[0] for route in routes.values() for segment in route["segments"]})
    if set(layers) - set(LAYER_COLOURS):
        picture.fail(f"wires on {', '.join(sorted(set(layers) - set(LAYER_COLOURS)))}, above the fix's layers")

    # Write the legend
    legend = [("M1", LAYER_COLOURS["M1"]), ("M2", LAYER_COLOURS["M2"]), ("M3", LAYER_COLOURS["M3"]),
              ("M4", LAYER_COLOURS["M4"]), ("TAKEN SPARES", TAKEN), ("FREE SPARES", FREE_SPARE),
              ("TAPPED CELLS", TAPPED)]
    column = MARGIN
    for label, colour in legend:
        image[height + 20:height + 36, column:column + 16] = colour
        picture.draw_text(image, column + 22, height + 22, label, (230, 230, 230))
        column += 34 + 13 * len(label)
    picture.draw_text(image, MARGIN, height + 56,
                      f"{len(routes)} CHANGED NETS, X {left:.1f} TO {right:.1f} UM, Y {bottom:.1f} TO {top:.1f} UM",
                      (230, 230, 230))
    picture.write_png(arguments.output, np.clip(image, 0, 255).astype(np.uint8))
    print(f"eco1_picture: wrote {arguments.output}, {WIDTH} x {image.shape[0]} pixels, x {left:.1f} to "
          f"{right:.1f} um, y {bottom:.1f} to {top:.1f} um", flush=True)


if __name__ == "__main__":
    main()
