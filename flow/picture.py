#!/usr/bin/env python3
# Placed layout picture

import argparse
import collections
import os
import re
import struct
import sys
import zlib

import numpy as np

WIDTH = 1200
MARGIN = 12
SRAM = "fakeram_256x128"
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]

# Colour the units by instance name
LANE_COLOURS = [(0, 120, 60), (60, 190, 60), (160, 230, 50), (0, 190, 160), (130, 255, 190), (170, 170, 60)]
UNITS = [("CAPTURE", r"u_capture\.", (255, 130, 20)),
         ("WINDOW", r"u_window\.", (235, 50, 200))]
UNITS += [(f"LANE {lane}", rf"u_lanes\.g_lane\\\[{lane}\\\]\.", colour) for lane, colour in enumerate(LANE_COLOURS)]
UNITS += [("LANE SUMS", r"u_lanes\.", (0, 255, 255)),
          ("PHASE", r"u_phase\.", (60, 130, 255)),
          ("POWER", r"u_power\.", (240, 230, 30)),
          ("REGS", r"u_regs\.", (255, 40, 40)),
          ("SEQUENCER", r"u_sequencer\.", (160, 80, 255)),
          ("RESET SYNC", r"u_(core|fabric)_reset_|core_reset_delayed", (255, 160, 160)),
          ("TAPS, BUFFERS, OTHER", r"", (110, 110, 110))]
OTHER = len(UNITS) - 1
ANONYMOUS = re.compile(r"_\d+_$")
SRAM_FILL = (45, 55, 80)
SRAM_EDGE = (150, 160, 190)
PIN_EDGE = (255, 255, 255)
BLOCKAGE = (110, 50, 50)
IO_PIN = (255, 255, 160)
MARK = (255, 0, 0)
DIE_EDGE = (200, 200, 200)
CORE_EDGE = (90, 90, 90)
NOTE = "GATES WITHOUT A UNIT IN THEIR NAME TAKE THE UNIT OF THEIR NEIGHBOURS ON SHARED NETS"

# Count quarter turns (counterclockwise) after an optional mirror about the y axis
TURNS = {"N": 0, "W": 1, "S": 2, "E": 3, "FN": 0, "FE": 1, "FS": 2, "FW": 3}
EDGES = "wsen"

# Draw text in a 5x7 font, one hex byte per column, low bit at the top
FONT = {" ": "0000000000", "(": "001C224100", ")": "0041221C00", ",": "0050300000", "-": "0808080808",
        ".": "0060600000", "/": "2010080402", ":": "0036360000", "_": "4040404040",
        "0": "3E5149453E", "1": "00427F4000", "2": "4261514946", "3": "2141454B31", "4": "1814127F10",
        "5": "2745454539", "6": "3C4A494930", "7": "0171090503", "8": "3649494936", "9": "064949291E",
        "A": "7E1111117E", "B": "7F49494936", "C": "3E41414122", "D": "7F4141221C", "E": "7F49494941",
        "F": "7F09090901", "G": "3E4149497A", "H": "7F0808087F", "I": "00417F4100", "J": "2040413F01",
        "K": "7F08142241", "L": "7F40404040", "M": "7F020C027F", "N": "7F0408107F", "O": "3E4141413E",
        "P": "7F09090906", "Q": "3E4151215E", "R": "7F09192946", "S": "4649494931", "T": "01017F0101",
        "U": "3F4040403F", "V": "1F2040201F", "W": "3F4038403F", "X": "6314081463", "Y": "0708700807",
        "Z": "6151494543"}


def fail(message):
    print(f"picture: {message}", file=sys.stderr)
    sys.exit(1)


def placed_edge(edge, orientation):
    if orientation.startswith("F"):
        edge = {"w": "e", "e": "w"}.get(edge, edge)
    return EDGES[(EDGES.index(edge) + TURNS[orientation]) % 4]


def read_sizes(path):
    sizes = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_pin_edge(path, width, height):
    touches = collections.Counter()
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["OBS"] or words[:2] in (["USE", "POWER"], ["USE", "GROUND"]):
                pin = None
            elif words[:1] == ["RECT"] and pin:
                left, bottom, right, top = map(float, words[1:5])
                touches.update(edge for edge, touching in
                               zip(EDGES, (left < 0.001, bottom < 0.001, right > width - 0.001, top > height - 0.001))
                               if touching)
    if not touches:
        fail(f"no signal pins on the edges of {path}")
    return touches.most_common(1)[0][0]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1).split(";") if match else []


def read_def(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not die or not units:
        fail(f"{path} has no DIEAREA or UNITS")
    scale = int(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "rows": [], "cells": [], "pins": [],
              "blockages": [], "nets": []}

    # Collect rows, placed components and pins
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count, _, step, _ = row.groups()
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(count) * int(step) / scale))
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        for status in ("PLACED", "FIXED"):
            if status in words:
                at = words.index(status)
                design["cells"].append((words[1], words[2], int(words[at + 2]) / scale, int(words[at + 3]) / scale,
                                        words[at + 5]))
    for statement in section(text, "PINS"):
        point = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if point and "+ SPECIAL" not in statement:
            design["pins"].append((int(point.group(1)) / scale, int(point.group(2)) / scale))
    for statement in section(text, "BLOCKAGES"):
        if "PLACEMENT" in statement:
            for rectangle in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                design["blockages"].append([int(value) / scale for value in rectangle])
    for statement in section(text, "NETS"):
        design["nets"].append(re.findall(r"\( (\S+) \S+ \)", statement.split(" + ")[0]))
    if not design["cells"] or not design["rows"]:
        fail(f"{path} has no rows or no placed components")
    return design


def unit_of(name):
    return next(index for index, (_, pattern, _) in enumerate(UNITS) if re.match(pattern, name))


# Give each anonymous gate the most common unit among its neighbours, round by round
# Flow buffers and taps do not vote.
# Clock, reset and scan enable nets reach thousands of cells and would join every unit, so wide nets are skipped.
def infer_units(units, nets):
    neighbours = collections.defaultdict(list)
    for members in nets:
        if len(members) <= 32:
            for member in members:
                neighbours[member].extend(members)
    pending = [name for name, unit in units.items() if unit is None]
    for _ in range(50):
        votes = {}
        for name in pending:
            known = collections.Counter(units[other] for other in neighbours[name]
                                        if units.get(other) not in (None, OTHER))
            if known:
                votes[name] = known.most_common(1)[0][0]
        if not votes:
            break
        units.update(votes)
        pending = [name for name in pending if name not in votes]
    return len(pending)


def span(low, high):
    first = int(np.floor(low))
    edges = np.arange(first, int(np.ceil(high)) + 1)
    return first, np.clip(np.minimum(edges[1:], high) - np.maximum(edges[:-1], low), 0, None)


def draw_text(image, x, y, text, colour, size=2):
    for character in text.upper():
        columns = bytes.fromhex(FONT.get(character, FONT[" "]))
        for column, bits in enumerate(columns):
            for row in range(7):
                if bits >> row & 1:
                    image[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = colour
        x += 6 * size
    return x


def write_png(path, image):
    height, width, _ = image.shape
    raw = np.concatenate([np.zeros((height, 1), np.uint8), image.reshape(height, -1)], axis=1).tobytes()

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the placed layout of a DEF into a PNG")
    parser.add_argument("--def", dest="def_path", default="build/flow/3_place.def")
    parser.add_argument("--output", default="build/flow/3_place.png")
    parser.add_argument("--names-only", action="store_true", help="leave gates without a unit name grey")
    parser.add_argument("--mark", default=None, help="ring the cells whose names match this expression")
    parser.add_argument("--sram", default=SRAM, help="the SRAM macro of the layout")
    arguments = parser.parse_args()

    # Read the cell and SRAM sizes
    sram = arguments.sram
    lef_directory = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    sizes = {}
    for name in CELL_LEFS + [sram + ".lef"]:
        path = os.path.join(lef_directory, name)
        if not os.path.isfile(path):
            fail(f"missing LEF {path}")
        sizes.update(read_sizes(path))
    if sram not in sizes:
        fail(f"no size for {sram}")
    pin_edge = read_pin_edge(os.path.join(lef_directory, sram + ".lef"), *sizes[sram])
    print(f"picture: read {len(sizes)} sizes, {sram} is {sizes[sram][0]} x {sizes[sram][1]} um with pins "
          f"on its {dict(zip(EDGES, ('west', 'south', 'east', 'north')))[pin_edge]} edge", flush=True)

    # Read the placed design
    design = read_def(arguments.def_path)
    cells = design["cells"]
    missing = sorted({master for _, master, *_ in cells if master not in sizes})
    if missing:
        fail(f"no LEF size for {', '.join(missing[:5])}")
    print(f"picture: read {len(cells)} components, {len(design['pins'])} pins and {len(design['blockages'])} "
          f"placement blockages from {arguments.def_path}", flush=True)

    # Sort the cells into units
    units = {}
    for name, *_ in cells:
        unit = unit_of(name)
        units[name] = None if unit == OTHER and ANONYMOUS.match(name) and not arguments.names_only else unit
    anonymous = sum(unit is None for unit in units.values())
    if anonymous:
        left = infer_units(units, design["nets"])
        print(f"picture: gave {anonymous - left} of {anonymous} anonymous gates the unit of their neighbours",
              flush=True)
    units = {name: OTHER if unit is None else unit for name, unit in units.items()}

    # Size the image to the die, with the legend below
    die_left, die_bottom, die_right, die_top = design["die"]
    scale = (WIDTH - 2 * MARGIN) / (die_right - die_left)
    die_height = round((die_top - die_bottom) * scale)
    legend_top = die_height + 2 * MARGIN
    image = np.zeros((legend_top + 110, WIDTH, 3), np.float32)

    def box(left, bottom, right, top):
        return (MARGIN + (left - die_left) * scale, MARGIN + (die_top - top) * scale,
                MARGIN + (right - die_left) * scale, MARGIN + (die_top - bottom) * scale)

    def fill(left, top, right, bottom, colour):
        image[round(top):max(round(bottom), round(top) + 1), round(left):max(round(right), round(left) + 1)] = colour

    def outline(left, top, right, bottom, colour):
        fill(left, top, right, top + 1, colour)
        fill(left, bottom - 1, right, bottom, colour)
        fill(left, top, left + 1, bottom, colour)
        fill(right - 1, top, right, bottom, colour)

    # Hatch the placement blockages
    rows, columns = np.indices(image.shape[:2])
    hatch = (rows + columns) % 6 == 0
    for rectangle in design["blockages"]:
        left, top, right, bottom = (round(value) for value in box(*rectangle))
        region = (slice(top, bottom), slice(left, right))
        image[region][hatch[region]] = BLOCKAGE

    # Add every standard cell's colour by the share of each pixel it covers
    sram_cells = []
    for name, master, x, y, orientation in cells:
        width, height = sizes[master]
        if TURNS[orientation] % 2:
            width, height = height, width
        if master == sram:
            sram_cells.append((x, y, width, height, orientation))
            continue

        # Skip filler and decap cells, which would grey out the whole core after routing
        if master.startswith(("FILLER", "DECAP")):
            continue
        left, top, right, bottom = box(x, y, x + width, y + height)
        column, across = span(left, right)
        row, down = span(top, bottom)
        image[row:row + len(down), column:column + len(across)] += (np.outer(down, across)[:, :, None]
                                                                    * UNITS[units[name]][2])
    print(f"picture: drew {len(cells) - len(sram_cells)} standard cells", flush=True)

    # Draw the SRAMs with their pin edge
    for x, y, width, height, orientation in sram_cells:
        left, top, right, bottom = box(x, y, x + width, y + height)
        fill(left, top, right, bottom, SRAM_FILL)
        outline(left, top, right, bottom, SRAM_EDGE)
        edge = placed_edge(pin_edge, orientation)
        fill(*{"w": (left + 1, top, left + 3, bottom), "e": (right - 3, top, right - 1, bottom),
               "s": (left, bottom - 3, right, bottom - 1), "n": (left, top + 1, right, top + 3)}[edge], PIN_EDGE)
    print(f"picture: drew {len(sram_cells)} {sram} macros", flush=True)

    # Outline the die and the core
    outline(*box(*design["die"]), DIE_EDGE)
    rows_left = min(x for _, x, _, _ in design["rows"])
    rows_right = max(x + length for _, x, _, length in design["rows"])
    rows_bottom = min(y for _, _, y, _ in design["rows"])
    rows_top = max(y + sizes[site][1] for site, _, y, _ in design["rows"])
    outline(*box(rows_left, rows_bottom, rows_right, rows_top), CORE_EDGE)

    # Mark the I/O pins across the die edge
    for x, y in design["pins"]:
        left, top, _, _ = box(x, y, x, y)
        distances = {"w": x - die_left, "e": die_right - x, "s": y - die_bottom, "n": die_top - y}
        edge = min(distances, key=distances.get)
        if edge in "we":
            fill(left - 5, top, left + 5, top + 1, IO_PIN)
        else:
            fill(left, top - 5, left + 1, top + 5, IO_PIN)

    # Ring the marked cells
    marks = []
    if arguments.mark:
        pattern = re.compile(arguments.mark)
        for name, master, x, y, orientation in cells:
            if pattern.search(name.replace("\\", "")):
                left, top, right, bottom = box(x, y, x + sizes[master][0], y + sizes[master][1])
                middle_x, middle_y = (left + right) / 2, (top + bottom) / 2
                outline(middle_x - 6, middle_y - 6, middle_x + 6, middle_y + 6, MARK)
                outline(middle_x - 5, middle_y - 5, middle_x + 5, middle_y + 5, MARK)
                marks.append(name)
        if not marks:
            fail(f"no cell matches {arguments.mark}")
        print(f"picture: ringed {len(marks)} cells matching {arguments.mark}", flush=True)

    # Draw the legend
    x, y = MARGIN, legend_top
    legend = [("SRAM", "", SRAM_FILL), ("SRAM PINS", "", PIN_EDGE), ("BLOCKAGE", "", BLOCKAGE), ("I/O PIN", "", IO_PIN)]
    if marks:
        legend.append(("MARKED", "", MARK))
    for label, _, colour in UNITS + legend:
        if x + 14 + 12 * len(label) > WIDTH - MARGIN:
            x, y = MARGIN, y + 24
        fill(x, y, x + 14, y + 14, colour)
        x = draw_text(image, x + 20, y, label, (220, 220, 220)) + 24
    if not arguments.names_only:
        draw_text(image, MARGIN, y + 30, NOTE, (160, 160, 160))

    write_png(arguments.output, np.clip(image, 0, 255).astype(np.uint8))
    print(f"picture: wrote {arguments.output} ({image.shape[1]} x {image.shape[0]} px)", flush=True)


if __name__ == "__main__":
    main()
