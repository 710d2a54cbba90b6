#!/usr/bin/env python3
# Routing use map of a routed layout

import argparse
import array
import csv
import math
import os
import re
import sys
import time

import numpy as np

from picture import draw_text, write_png

REPORTED = ["M2", "M3", "M4", "M5", "M6", "M7"]
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
LOW_CAPACITY = 0.1
TECH_LEF = "asap7_tech_1x_201209.lef"
START = time.time()


class Unreadable(Exception):
    pass


def fail(message):
    print(f"routing_map: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def say(message):
    print(f"routing_map: [{time.time() - START:5.1f} s] {message}", flush=True)


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot open {path}: {error.strerror}")


# Read layer rules and fixed vias from the technology LEF
def read_tech(path):
    layers, vias = {}, {}
    block, name, rules = None, None, {}
    with open_text(path) as lef:
        for line in lef:
            words = line.split("#")[0].split()
            if not words:
                continue
            if block is None:
                if words[0] == "LAYER" and len(words) == 2:
                    block, name, rules = "layer", words[1], {}
                elif words[0] == "VIA" and len(words) >= 2:
                    block, name, rules = "via", words[1], {"layer": None, "rects": []}
                elif words[0] in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE", "UNITS", "PROPERTYDEFINITIONS"):
                    block, name = "skip", words[1] if words[0] in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") \
                        else words[0]
                continue
            if words[:2] == ["END", name]:
                if block == "layer" and rules.get("type") == "ROUTING":
                    layers[name] = rules
                elif block == "via":
                    vias[name] = rules["rects"]
                block = None
            elif block == "layer":
                text = " ".join(words)
                if words[:2] == ["TYPE", "ROUTING"]:
                    rules["type"] = "ROUTING"
                elif words[0] == "DIRECTION":
                    rules["direction"] = words[1]
                elif words[0] == "PITCH" and "pitch" not in rules:
                    rules["pitch"] = [float(value) for value in text.split(";")[0].split()[1:3]
                                      if re.match(r"^[\d.]+$", value)]
                elif re.match(r"^SPACING [\d.]+ ;$", text) and "spacing" not in rules:
                    rules["spacing"] = float(words[1])
            elif block == "via":
                if words[0] == "LAYER":
                    rules["layer"] = words[1]
                elif words[0] == "RECT":
                    rules["rects"].append((rules["layer"], *map(float, words[1:5])))
    return layers, vias


def layer_rules(layers, units):
    rules = {}
    for name, found in layers.items():
        if "direction" not in found or not found.get("pitch"):
            continue

        # A PITCH with two values gives x then y, so a horizontal layer takes its y pitch
        pitches = found["pitch"]
        pitch = pitches[1] if len(pitches) == 2 and found["direction"] == "HORIZONTAL" else pitches[0]
        rules[name] = {"horizontal": found["direction"] == "HORIZONTAL", "pitch": round(pitch * units),
                       "spacing": round(found["spacing"] * units) if "spacing" in found else None}
    missing = [name for name in REPORTED if name not in rules or rules[name]["spacing"] is None]
    if missing:
        fail(f"the technology LEF has no direction, pitch or spacing for {', '.join(missing)}")
    return rules


# Read a macro's size and obstructed layers
def read_macro(path, master):
    size, layers, inside = None, [], False
    with open_text(path) as lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", master]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif inside and words[:1] == ["OBS"]:
                inside = "obs"
            elif inside == "obs" and words[:1] == ["LAYER"]:
                layers.append(words[1])
            elif inside == "obs" and words[:1] == ["END"]:
                break
    if not size or not layers:
        fail(f"{path} gives no SIZE or no OBS layers for {master}")
    return size, layers


def points_of(words, position):
    close = words.index(")", position)
    values = words[position + 1:close]
    if len(values) not in (2, 3):
        raise Unreadable(f"bad point '{' '.join(words[position:close + 1])}'")
    return values[:2], close + 1


# Split one wiring element into layer, width, points, via and patch
def parse_wire(words, special):
    layer, position, width = words[0], 1, 0
    if special:
        width, position = int(words[1]), 2
    points, via, steps = [], None, None
    while position < len(words):
        word = words[position]
        if word == "(":
            point, position = points_of(words, position)
            if via is not None:
                raise Unreadable("a path continues after its via")
            previous = points[-1] if points else None
            if previous is None and "*" in point:
                raise Unreadable("the first point of a path has a '*'")
            points.append(tuple(previous[axis] if value == "*" else int(value) for axis, value in enumerate(point)))
        elif word == "RECT" and not special:
            position = words.index(")", position) + 1
        elif word == "TAPER":
            position += 1
        elif word in ("TAPERRULE", "MASK", "STYLE"):
            position += 2
        elif word == "+" and special and words[position + 1] in ("SHAPE", "STYLE", "MASK"):
            position += 3
        elif word == "DO" and special and via is not None:
            steps = [int(value) for value in (words[position + 1], words[position + 3], words[position + 5],
                                              words[position + 6])]
            position += 7
        elif word == ";":
            position += 1
        elif re.match(r"^[A-Za-z_][\w\[\]\.]*$", word) and via is None and word not in ("VIRTUAL", "RECT", "+"):
            via, position = word, position + 1
        else:
            raise Unreadable(f"unexpected '{word}'")
    return layer, width, points, via, steps


def via_shapes(text):
    words = text.replace(";", " ").split()
    if "RECT" in words:
        shapes = []
        for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", " ".join(words)):
            shapes.append((match.group(1), *map(int, match.groups()[1:])))
        return shapes

    # Build a generated via from its rule figures
    fields = {}
    for group in " ".join(words).split(" + ")[1:]:
        parts = group.split()
        fields[parts[0]] = parts[1:]
    try:
        cut_x, cut_y = map(int, fields["CUTSIZE"])
        bottom, _, top = fields["LAYERS"]
        space_x, space_y = map(int, fields["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = map(int, fields["ENCLOSURE"])
        rows, columns = map(int, fields.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = map(int, fields.get("ORIGIN", ["0", "0"]))
        offsets = list(map(int, fields.get("OFFSET", ["0", "0", "0", "0"])))
    except (KeyError, ValueError):
        raise Unreadable(f"cannot read the via '{' '.join(words[:2])}'")
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    shapes = []
    for layer, enclosure_x, enclosure_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, *offsets[:2]),
                                                              (top, top_x, top_y, *offsets[2:])):
        middle_x, middle_y = origin_x + shift_x, origin_y + shift_y
        shapes.append((layer, middle_x - half_x - enclosure_x, middle_y - half_y - enclosure_y,
                       middle_x + half_x + enclosure_x, middle_y + half_y + enclosure_y))
    return shapes


# Stream the DEF once and keep wires, power shapes, macros and blockages
def read_def(path, rules, tech_vias, lef_directory):
    design = {"units": None, "die": None, "macros": [], "wrong_way": {}, "counts": {}}
    segments = {name: (array.array("q"), array.array("q"), array.array("q")) for name in REPORTED}
    blocking = {name: [] for name in REPORTED}
    vias = {}
    section, statement, declared, nets, ended = None, [], {}, 0, set()
    macro_masters = {}

    def block(layer, left, bottom, right, top):
        if layer in blocking:
            blocking[layer].append((min(left, right), min(bottom, top), max(left, right), max(bottom, top)))

    def add_wire(words):
        layer, _, points, _, _ = parse_wire(words, False)
        if layer not in rules:
            raise Unreadable(f"layer {layer} is not a routing layer of the technology LEF")
        if layer not in segments:
            return
        horizontal = rules[layer]["horizontal"]
        cross_list, start_list, end_list = segments[layer]
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if x0 != x1 and y0 != y1:
                raise Unreadable("a diagonal segment")
            cross, start, end = (y0, x0, x1) if horizontal else (x0, y0, y1)
            if start == end:
                design["wrong_way"][layer] = design["wrong_way"].get(layer, 0) + abs(x1 - x0) + abs(y1 - y0)
                continue
            cross_list.append(cross)
            start_list.append(min(start, end))
            end_list.append(max(start, end))

    def add_special(words):
        layer, width, points, via, steps = parse_wire(words, True)
        if via is not None:
            if via not in vias:
                raise Unreadable(f"via {via} is defined in neither the DEF nor the technology LEF")
            repeats = [(0, 0)]
            if steps:
                repeats = [(column * steps[2], row * steps[3]) for column in range(steps[0]) for row in range(steps[1])]
            x, y = points[-1]
            for shift_x, shift_y in repeats:
                for shape_layer, left, bottom, right, top in vias[via]:
                    block(shape_layer, x + shift_x + left, y + shift_y + bottom, x + shift_x + right,
                          y + shift_y + top)
        if layer not in rules:
            raise Unreadable(f"layer {layer} is not a routing layer of the technology LEF")
        half = width / 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if x0 != x1 and y0 != y1:
                raise Unreadable("a diagonal power segment")
            if y0 == y1:
                block(layer, min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                block(layer, x0 - half, min(y0, y1), x0 + half, max(y0, y1))

    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            try:
                # Section boundaries
                if section is None:
                    if words[0] == "UNITS":
                        design["units"] = int(words[3])
                        units = design["units"]
                        for name, shapes in tech_vias.items():
                            vias[name] = [(layer, round(left * units), round(bottom * units), round(right * units),
                                           round(top * units)) for layer, left, bottom, right, top in shapes]
                    elif words[0] == "DIEAREA":
                        design["die"] = [int(words[index]) for index in (2, 3, 6, 7)]
                    elif words[0] in ("VIAS", "COMPONENTS", "BLOCKAGES", "FILLS", "SPECIALNETS", "NETS"):
                        section, declared[words[0]], statement = words[0], int(words[1]), []
                    elif words[0] in ("PINS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS"):
                        section = "skip " + words[0]
                    elif words[:2] == ["END", "DESIGN"]:
                        ended.add("DESIGN")
                    continue
                if words[0] == "END" and len(words) == 2 and section.endswith(words[1]):
                    if statement and section != "NETS":
                        raise Unreadable(f"{section} ends inside a statement")
                    ended.add(words[1])
                    section = None
                    continue
                if section.startswith("skip"):
                    continue

                # Net wiring, one element a line
                if section == "NETS":
                    if words[0] == "-":
                        nets += 1
                        wiring = next((index for index in range(1, len(words) - 1)
                                       if words[index] == "+" and words[index + 1] in WIRING), None)
                        if wiring is not None:
                            add_wire(words[wiring + 2:])
                    elif words[0] == "NEW":
                        add_wire(words[1:])
                    elif words[0] == "+" and len(words) > 2 and words[1] in WIRING:
                        add_wire(words[2:])
                    elif words[0] == "+" and len(words) > 1 and words[1] not in WIRING:
                        pass
                    elif words[0] == "(" or words == [";"]:
                        pass
                    else:
                        raise Unreadable("not a net, connection, attribute or wiring line")
                    continue

                # Power wiring, one element a line
                if section == "SPECIALNETS":
                    wiring = next((index for index in range(1, len(words) - 1)
                                   if words[index] == "+" and words[index + 1] in WIRING), None)
                    if words[0] == "-" and wiring is not None:
                        add_special(words[wiring + 2:])
                    elif words[0] == "NEW":
                        add_special(words[1:])
                    elif words[0] == "+" and len(words) > 2 and words[1] in WIRING:
                        add_special(words[2:])
                    elif words[:2] == ["+", "RECT"]:
                        _, _, layer, _, left, bottom, _, _, right, top, *_ = words
                        block(layer, int(left), int(bottom), int(right), int(top))
                    elif words[:2] == ["+", "POLYGON"]:
                        raise Unreadable("power polygons are not read")
                    elif words[0] in ("-", "(", "+", ";"):
                        pass
                    else:
                        raise Unreadable("not a power net, attribute or wiring line")
                    continue

                # Statements of the other sections
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                text = " ".join(statement)
                statement = []
                if section == "VIAS":
                    vias[text.split()[1]] = via_shapes(text)
                elif section == "COMPONENTS":
                    name, master = text.split()[1:3]
                    if master.startswith("fakeram"):
                        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                        if not placed:
                            raise Unreadable(f"macro {name} is not placed")
                        design["macros"].append((name, master, int(placed.group(1)), int(placed.group(2)),
                                                 placed.group(3)))
                        macro_masters[master] = None
                    design["counts"]["components"] = design["counts"].get("components", 0) + 1
                elif section in ("BLOCKAGES", "FILLS") and text.startswith("- LAYER"):
                    layer = text.split()[2]
                    if "POLYGON" in text:
                        raise Unreadable("routing blockage polygons are not read")
                    for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                        block(layer, *map(int, box))
            except (Unreadable, ValueError, IndexError) as error:
                fail(f"{path} line {number}: {error}: {line.strip()[:160]}")

    # Check that the file was complete
    if design["units"] is None or design["die"] is None:
        fail(f"{path} has no UNITS or DIEAREA line")
    if section is not None:
        fail(f"{path} ends inside its {section.split()[-1]} section")
    for name in ("SPECIALNETS", "NETS", "COMPONENTS"):
        if name not in declared:
            fail(f"{path} has no {name} section")
    if "DESIGN" not in ended:
        fail(f"{path} has no END DESIGN line")
    if nets != declared["NETS"]:
        fail(f"{path} declares {declared['NETS']} nets but holds {nets}")
    if not design["macros"]:
        fail(f"{path} places no fakeram macro")

    # Block each macro outline on its obstructed layers
    units = design["units"]
    for master in macro_masters:
        macro_masters[master] = read_macro(os.path.join(lef_directory, master + ".lef"), master)
    for name, master, x, y, orientation in design["macros"]:
        (width, height), layers = macro_masters[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        outline = (x, y, x + round(width * units), y + round(height * units))
        design.setdefault("outlines", []).append(outline)
        for layer in layers:
            block(layer, *outline)

    design["segments"] = {name: tuple(np.frombuffer(values, np.int64) for values in lists)
                          for name, lists in segments.items()}
    design["blocking"] = blocking
    design["nets"] = nets
    design["masters"] = {master: found[0] for master, found in macro_masters.items()}
    return design


# Tile an interval into bins, folding a last piece under half a bin into its neighbour
def tile(low, high, size):
    count = max(1, math.floor((high - low) / size))
    if high - (low + count * size) >= size / 2:
        count += 1
    edges = [low + index * size for index in range(count)] + [high]
    return np.array(edges, dtype=np.float64)


# Sum wire length per bin, clipping each segment to the bins it crosses
def wire_length(cross, start, end, cross_edges, along_edges):
    inside = (cross >= cross_edges[0]) & (cross <= cross_edges[-1])
    start = np.clip(start[inside], along_edges[0], along_edges[-1])
    end = np.clip(end[inside], along_edges[0], along_edges[-1])
    row = np.minimum(np.searchsorted(cross_edges, cross[inside], "right") - 1, len(cross_edges) - 2)
    keep = end > start
    start, end, row = start[keep], end[keep], row[keep]
    first = np.searchsorted(along_edges, start, "right") - 1
    last = np.maximum(np.searchsorted(along_edges, end, "left") - 1, first)
    spans = last - first + 1
    piece = np.repeat(np.arange(len(first)), spans)
    column = first[piece] + np.arange(len(piece)) - np.repeat(np.cumsum(spans) - spans, spans)
    length = np.minimum(end[piece], along_edges[column + 1]) - np.maximum(start[piece], along_edges[column])
    columns = len(along_edges) - 1
    total = np.bincount(row[piece] * columns + column, weights=length, minlength=(len(cross_edges) - 1) * columns)
    return total.astype(np.float64).reshape(len(cross_edges) - 1, columns)


# Paint the blocked tracks of one layer and count them per bin of every grid
# A shape takes its own width plus one spacing out of the routing room, so a minimum-width wire on a track
# blocks exactly that track. The raster keeps overlapping shapes (a stripe and its vias) from counting twice.
def blocked_length(shapes, rule, die, grids):
    pitch, spacing, horizontal = rule["pitch"], rule["spacing"], rule["horizontal"]
    cross_step, along_step = pitch / 2, pitch * 3
    cross_low, along_low, cross_high, along_high = (die[1], die[0], die[3], die[2]) if horizontal else die
    rows = math.ceil((cross_high - cross_low) / cross_step)
    columns = math.ceil((along_high - along_low) / along_step)
    raster = np.zeros((rows, columns), np.uint8)

    def index(value, low, step, count):
        return int(min(max(math.ceil((value - low) / step - 0.5), 0), count))

    for left, bottom, right, top in shapes:
        if horizontal:
            cross_0, cross_1, along_0, along_1 = bottom, top, left, right
        else:
            cross_0, cross_1, along_0, along_1 = left, right, bottom, top
        row_0 = index(cross_0 - spacing / 2, cross_low, cross_step, rows)
        row_1 = index(cross_1 + spacing / 2, cross_low, cross_step, rows)
        column_0 = index(along_0, along_low, along_step, columns)
        column_1 = max(index(along_1, along_low, along_step, columns), column_0 + 1)
        raster[row_0:row_1, column_0:min(column_1, columns)] = 1

    # Reduce to the union of all bin edges, then read each grid from its prefix sums
    cell_length = cross_step * along_step / pitch
    edges = []
    for x_edges, y_edges in grids:
        cross_edges, along_edges = (y_edges, x_edges) if horizontal else (x_edges, y_edges)
        edges.append(([index(value, cross_low, cross_step, rows) for value in cross_edges],
                      [index(value, along_low, along_step, columns) for value in along_edges]))
    row_cuts = np.unique([0] + [value for cross, _ in edges for value in cross if value < rows])
    column_cuts = np.unique([0] + [value for _, along in edges for value in along if value < columns])
    reduced = np.add.reduceat(np.add.reduceat(raster, row_cuts, axis=0, dtype=np.int64), column_cuts, axis=1)
    prefix = np.zeros((len(row_cuts) + 1, len(column_cuts) + 1))
    prefix[1:, 1:] = reduced.cumsum(0).cumsum(1)
    row_position = {value: position for position, value in enumerate(row_cuts)} | {rows: len(row_cuts)}
    column_position = {value: position for position, value in enumerate(column_cuts)} | {columns: len(column_cuts)}
    results = []
    for cross, along in edges:
        r = np.array([row_position[value] for value in cross])
        c = np.array([column_position[value] for value in along])
        counts = prefix[np.ix_(r[1:], c[1:])] - prefix[np.ix_(r[:-1], c[1:])] - prefix[np.ix_(r[1:], c[:-1])] \
            + prefix[np.ix_(r[:-1], c[:-1])]
        results.append(counts * cell_length if horizontal else (counts * cell_length).T)
    return results


# Leave bins with under a tenth of their tracks free out of the mean and maximum, because a pin wire over a
# macro outline would give such a bin a use far above 1
def statistics(length, capacity, nominal):
    usable = capacity >= LOW_CAPACITY * nominal
    use = np.divide(length, capacity, out=np.zeros_like(length), where=usable)
    values = use[usable]
    return {"bins": int(usable.size), "usable": int(values.size),
            "mean": float(values.mean()) if values.size else float("nan"),
            "max": float(values.max()) if values.size else float("nan"),
            "length": float(length.sum()), "capacity": float(capacity.sum()),
            "overall": float(length.sum() / capacity.sum()) if capacity.sum() > 0 else float("nan"),
            "use": np.where(usable, use, np.nan)}


# Map use to colour: blue, cyan, green, yellow, red, then magenta above 1
RAMP = np.array([(20, 30, 120), (0, 150, 220), (40, 190, 80), (240, 220, 40), (230, 40, 30)], np.float64)
OVER = (230, 60, 230)
EMPTY = (70, 70, 70)
MACRO_EDGE = (200, 200, 200)
REGION_EDGE = (255, 150, 0)


def colour(use):
    if np.isnan(use):
        return EMPTY
    if use > 1:
        return OVER
    position = use * (len(RAMP) - 1)
    low = min(int(position), len(RAMP) - 2)
    return tuple(RAMP[low] + (RAMP[low + 1] - RAMP[low]) * (position - low))


def draw_map(use, x_edges, y_edges, die, outlines, regions, title, scale):
    margin, legend = 16, 90
    die_left, die_bottom, die_right, die_top = die
    width = round((die_right - die_left) * scale) + 2 * margin
    height = round((die_top - die_bottom) * scale) + 2 * margin + 30 + legend
    image = np.zeros((height, width, 3), np.float32)

    def box(left, bottom, right, top):
        return (round(margin + (left - die_left) * scale), round(margin + 30 + (die_top - top) * scale),
                round(margin + (right - die_left) * scale), round(margin + 30 + (die_top - bottom) * scale))

    def outline(left, top, right, bottom, shade, thickness=1):
        image[top:top + thickness, left:right] = shade
        image[bottom - thickness:bottom, left:right] = shade
        image[top:bottom, left:left + thickness] = shade
        image[top:bottom, right - thickness:right] = shade

    draw_text(image, margin, 8, title, (230, 230, 230))

    # Fill the bins
    for row in range(len(y_edges) - 1):
        for column in range(len(x_edges) - 1):
            left, top, right, bottom = box(x_edges[column], y_edges[row], x_edges[column + 1], y_edges[row + 1])
            image[top:bottom, left:right] = colour(use[row, column])

    # Outline the macros and the die
    for left, bottom, right, top in outlines:
        outline(*box(left, bottom, right, top), MACRO_EDGE)
    outline(*box(*die), (180, 180, 180))

    # Dash the region outlines so that they stand apart from macro edges
    rows, columns = np.indices(image.shape[:2])
    dash = ((rows + columns) // 6) % 2 == 0
    for name, (left, bottom, right, top) in regions:
        corners = box(left, bottom, right, top)
        ring = np.zeros(image.shape[:2], bool)
        ring[corners[1]:corners[3], corners[0]:corners[2]] = True
        ring[corners[1] + 2:corners[3] - 2, corners[0] + 2:corners[2] - 2] = False
        image[ring & dash] = REGION_EDGE
        image[ring & ~dash] = (0, 0, 0)
        image[corners[1] + 3:corners[1] + 14, corners[0] + 3:corners[0] + 6 + 6 * len(name)] = (0, 0, 0)
        draw_text(image, corners[0] + 5, corners[1] + 5, name, REGION_EDGE, 1)

    # Draw the colour scale with its numbers
    top = height - legend + 10
    left, right = margin, width - margin - 130
    for x in range(left, right):
        image[top:top + 18, x] = colour((x - left) / (right - left))
    for value in (0, 0.25, 0.5, 0.75, 1.0):
        x = left + round(value * (right - left - 1))
        image[top + 18:top + 24, x] = (230, 230, 230)
        draw_text(image, max(margin, x - 12), top + 28, f"{value:.2f}", (230, 230, 230))
    image[top:top + 18, right + 10:right + 28] = OVER
    draw_text(image, right + 32, top + 3, "ABOVE 1", (230, 230, 230))
    x = left
    for shade, label in ((EMPTY, "UNDER 10 PERCENT OF TRACKS FREE"), (MACRO_EDGE, "MACRO"), (REGION_EDGE, "REGION")):
        image[top + 50:top + 64, x:x + 18] = shade
        x = draw_text(image, x + 24, top + 50, label, (230, 230, 230)) + 30
    return image


def main():
    parser = argparse.ArgumentParser(description="Measure and map the routing use of a routed DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--bin", type=float, default=5.4, help="bin size in um")
    parser.add_argument("--region", nargs=5, action="append", default=[], metavar=("NAME", "X0", "Y0", "X1", "Y1"),
                        help="region in um, may repeat")
    parser.add_argument("--output", required=True, help="PNG of both maps, or of the horizontal one")
    parser.add_argument("--output-vertical", help="separate PNG of the vertical layers")
    parser.add_argument("--table", required=True, help="CSV by region and layer")
    arguments = parser.parse_args()
    if arguments.bin <= 0:
        fail(f"bin size {arguments.bin} is not positive")

    # Read the layer rules
    tech_path = os.path.join(arguments.lef_dir, TECH_LEF)
    if not os.path.isfile(tech_path):
        fail(f"missing technology LEF {tech_path}")
    layers, tech_vias = read_tech(tech_path)
    if not os.path.isfile(arguments.def_path):
        fail(f"missing DEF {arguments.def_path}")
    say(f"read {len(layers)} routing layers and {len(tech_vias)} vias from {tech_path}")

    # Find the units before converting the rules
    units = None
    with open_text(arguments.def_path) as stream:
        for number, line in enumerate(stream):
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                break
            if number > 200:
                break
    if not units:
        fail(f"{arguments.def_path} has no UNITS line in its header")
    rules = layer_rules(layers, units)
    say("pitches " + ", ".join(f"{name} {'H' if rules[name]['horizontal'] else 'V'} {rules[name]['pitch'] / units:g}"
                               for name in REPORTED))

    # Read the layout
    design = read_def(arguments.def_path, rules, tech_vias, arguments.lef_dir)
    die = design["die"]
    say(f"read {design['nets']} nets, {design['counts'].get('components', 0)} components and "
        f"{len(design['macros'])} macros ({', '.join(f'{m} {w:g} x {h:g} um' for m, (w, h) in design['masters'].items())})"
        f" from {arguments.def_path}")
    say("signal segments " + ", ".join(f"{name} {len(design['segments'][name][0])}" for name in REPORTED)
        + "; blocking shapes " + ", ".join(f"{name} {len(design['blocking'][name])}" for name in REPORTED))
    wrong = {name: value / units for name, value in design["wrong_way"].items() if name in REPORTED}
    if wrong:
        say("wrong-way length left out of use (um) " + ", ".join(f"{name} {value:.1f}" for name, value in
                                                                  sorted(wrong.items())))

    # Build the die grid and one grid per region
    die_um = [value / units for value in die]
    grids = [("die", die_um, tile(die_um[0], die_um[2], arguments.bin), tile(die_um[1], die_um[3], arguments.bin))]
    for name, *corners in arguments.region:
        try:
            left, bottom, right, top = map(float, corners)
        except ValueError:
            fail(f"region {name} has a corner that is not a number: {' '.join(corners)}")
        if right <= left or top <= bottom:
            fail(f"region {name} ({left} {bottom} {right} {top}) is empty")
        if left < die_um[0] or bottom < die_um[1] or right > die_um[2] or top > die_um[3]:
            fail(f"region {name} ({left} {bottom} {right} {top}) is not inside the die {die_um}")
        if name in [grid[0] for grid in grids]:
            fail(f"region name {name} is used twice")
        grids.append((name, (left, bottom, right, top), tile(left, right, arguments.bin),
                      tile(bottom, top, arguments.bin)))

    # Measure wire length and capacity per layer and grid
    measured = {}
    for layer in REPORTED:
        rule = rules[layer]
        horizontal = rule["horizontal"]
        cross, start, end = (values / units for values in design["segments"][layer])
        blocked = blocked_length(design["blocking"][layer], rule, die,
                                 [(x_edges * units, y_edges * units) for _, _, x_edges, y_edges in grids])
        for (name, _, x_edges, y_edges), blocked_grid in zip(grids, blocked):
            if horizontal:
                length = wire_length(cross, start, end, y_edges, x_edges)
            else:
                length = wire_length(cross, start, end, x_edges, y_edges).T
            nominal = np.outer(np.diff(y_edges), np.diff(x_edges)) / (rule["pitch"] / units)
            capacity = np.maximum(nominal - blocked_grid / units, 0)
            measured[name, layer] = (length, capacity, nominal)
        say(f"measured {layer}: {measured['die', layer][0].sum() / 1e3:.1f} mm of signal wire, "
            f"{1 - measured['die', layer][1].sum() / measured['die', layer][2].sum():.1%} of tracks blocked")

    # Combine the horizontal and the vertical layers
    for name, *_ in grids:
        for group, members in (("M2+M4+M6", ["M2", "M4", "M6"]), ("M3+M5+M7", ["M3", "M5", "M7"])):
            measured[name, group] = tuple(sum(measured[name, layer][part] for layer in members) for part in range(3))

    # Report and write the table
    results = {}
    with open(arguments.table, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["region", "layer", "bins", "bins_used", "mean_use", "max_use", "overall_use",
                         "wire_length_um", "capacity_um"])
        for name, corners, x_edges, y_edges in grids:
            print(f"routing_map: region {name} ({' '.join(f'{value:g}' for value in corners)} um, "
                  f"{len(x_edges) - 1} x {len(y_edges) - 1} bins)")
            print(f"routing_map:   {'layer':9s} {'mean':>6s} {'max':>6s} {'overall':>7s} {'wire um':>10s} "
                  f"{'capacity um':>12s}")
            for layer in REPORTED + ["M2+M4+M6", "M3+M5+M7"]:
                found = statistics(*measured[name, layer])
                results[name, layer] = found
                if found["usable"] == 0:
                    print(f"routing_map:   WARNING, {layer} has no bin with free tracks in region {name}")
                if name != "die" and found["length"] == 0 and layer in ("M2+M4+M6", "M3+M5+M7"):
                    fail(f"region {name} holds no signal wire on {layer}")
                print(f"routing_map:   {layer:9s} {found['mean']:6.3f} {found['max']:6.3f} {found['overall']:7.3f} "
                      f"{found['length']:10.1f} {found['capacity']:12.1f}")
                writer.writerow([name, layer, found["bins"], found["usable"], f"{found['mean']:.4f}",
                                 f"{found['max']:.4f}", f"{found['overall']:.4f}", f"{found['length']:.1f}",
                                 f"{found['capacity']:.1f}"])
    say(f"wrote {arguments.table}")

    # Draw the maps
    _, _, x_edges, y_edges = grids[0]
    outlines = [[value / units for value in outline] for outline in design["outlines"]]
    regions = [(name, corners) for name, corners, _, _ in grids[1:]]
    scale = 3.0
    label = os.path.basename(arguments.def_path)
    images = [draw_map(results["die", group]["use"], x_edges, y_edges, die_um, outlines, regions,
                       f"{label}  {group} USE  BIN {arguments.bin:g} UM", scale)
              for group in ("M2+M4+M6", "M3+M5+M7")]
    if arguments.output_vertical:
        write_png(arguments.output, np.clip(images[0], 0, 255).astype(np.uint8))
        write_png(arguments.output_vertical, np.clip(images[1], 0, 255).astype(np.uint8))
        say(f"wrote {arguments.output} and {arguments.output_vertical}")
    else:
        gap = np.full((images[0].shape[0], 8, 3), 40, np.float32)
        write_png(arguments.output, np.clip(np.concatenate([images[0], gap, images[1]], axis=1), 0, 255)
                  .astype(np.uint8))
        say(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
