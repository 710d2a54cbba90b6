#!/usr/bin/env python3
# Layout comparison of two revisions

import argparse
import json
import re
import sys
from collections import Counter

ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
STATUSES = ("PLACED", "FIXED", "COVER")
LAYER_OPTIONS = ("MASK", "SPACING", "DESIGNRULEWIDTH")
SHOWN = 20

# Take every component whose master is not an ASAP7 standard cell as a macro. Those masters end in
# _ASAP7_75t_ and a threshold letter, so the DEF alone is enough and no LEF is read.
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")


class Unreadable(Exception):
    pass


def clean(name):
    return name.replace("\\", "")


def point(words, index, where):
    if words[index:index + 1] != ["("] or words[index + 3:index + 4] != [")"]:
        raise Unreadable(f"{where}: expected ( x y ) at '{' '.join(words[index:index + 4])}'")
    try:
        return int(words[index + 1]), int(words[index + 2])
    except ValueError:
        raise Unreadable(f"{where}: coordinates '{' '.join(words[index:index + 4])}' are not integers")


def placement(group, where):
    if len(group) != 6 or group[5] not in ORIENTATIONS:
        raise Unreadable(f"{where}: cannot read the placement '+ {' '.join(group)}'")
    return group[0], point(group, 1, where), group[5]


def split_groups(words, where):
    if len(words) < 2 or words[0] != "-":
        raise Unreadable(f"{where}: expected '- name', found '{' '.join(words[:3])}'")
    groups = [[]]
    for word in words[1:]:
        if word == "+":
            groups.append([])
        else:
            groups[-1].append(word)
    if any(not group for group in groups):
        raise Unreadable(f"{where}: empty '+' group")
    return groups


def read_def(path):
    # Collect the header and the statements of the pin and component sections
    layout = {"path": path}
    statements = {}
    declared = {}
    section = None
    words = []
    start = 0
    with open(path) as design:
        for number, line in enumerate(design, 1):
            if section is None:
                fields = line.split()
                if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout["units"] = " ".join(fields[3:]).rstrip(" ;")
                elif fields[:1] == ["DIEAREA"]:
                    corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(corners) < 2:
                        raise Unreadable(f"{path}:{number}: cannot read the die area")
                    layout["die"] = tuple((int(x), int(y)) for x, y in corners)
                elif len(fields) == 3 and fields[0] in ("PINS", "COMPONENTS") and fields[2] == ";":
                    section = fields[0]
                    declared[section] = int(fields[1])
                    statements[section] = []
                continue
            if line.split() == ["END", section]:
                if words:
                    raise Unreadable(f"{path}:{start}: statement not ended before END {section}")
                section = None
                if len(statements) == 2:
                    break
                continue
            for word in line.replace(";", " ; ").split():
                if not words:
                    start = number
                if word == ";":
                    statements[section].append((f"{path}:{start}", words))
                    words = []
                else:
                    words.append(word)
    if section is not None:
        raise Unreadable(f"{path}: the {section} section has no END")
    for name in ("units", "die"):
        if name not in layout:
            raise Unreadable(f"{path}: no {'UNITS DISTANCE MICRONS' if name == 'units' else 'DIEAREA'} line")
    for name in ("PINS", "COMPONENTS"):
        if name not in statements:
            raise Unreadable(f"{path}: no {name} section")
        if len(statements[name]) != declared[name]:
            raise Unreadable(f"{path}: {name} declares {declared[name]} entries but holds {len(statements[name])}")

    layout["pins"] = {}
    for where, words in statements["PINS"]:
        name, pin = read_pin(where, words)
        if name in layout["pins"]:
            raise Unreadable(f"{where}: pin {name} is defined twice")
        layout["pins"][name] = pin
    layout["macros"] = {}
    for where, words in statements["COMPONENTS"]:
        name, macro = read_component(where, words)
        if name in layout["macros"]:
            raise Unreadable(f"{where}: macro {name} is defined twice")
        if macro is not None:
            layout["macros"][name] = macro
    return layout


def read_pin(where, words):
    groups = split_groups(words, where)
    if len(groups[0]) != 1:
        raise Unreadable(f"{where}: expected '- name +', found '- {' '.join(groups[0])}'")
    name = clean(groups[0][0])
    pin = {"direction": "unset", "use": "unset", "shapes": []}
    ports = [{"shapes": [], "placement": None}]

    # Read each port with its shapes and placement
    for group in groups[1:]:
        keyword = group[0]
        if keyword in ("NET", "DIRECTION", "USE") and len(group) == 2:
            pin[keyword.lower()] = group[1]
        elif keyword == "SPECIAL" and len(group) == 1:
            continue
        elif keyword == "PORT" and len(group) == 1:
            if ports[-1]["shapes"] or ports[-1]["placement"]:
                ports.append({"shapes": [], "placement": None})
        elif keyword == "LAYER" and (len(group) == 10 or len(group) == 12 and group[2] in LAYER_OPTIONS):
            lower, upper = point(group, len(group) - 8, where), point(group, len(group) - 4, where)
            ports[-1]["shapes"].append((" ".join(group[1:]), lower + upper))
        elif keyword in STATUSES:
            if ports[-1]["placement"]:
                raise Unreadable(f"{where}: pin {name} is placed twice in one port")
            ports[-1]["placement"] = placement(group, where)
        else:
            raise Unreadable(f"{where}: pin {name} has an unknown part '+ {' '.join(group)}'")

    # Give each shape its port's placement
    for port in ports:
        if not port["shapes"] or not port["placement"]:
            raise Unreadable(f"{where}: pin {name} has a port without {'shapes' if port['placement'] else 'placement'}")
        status, (x, y), orientation = port["placement"]
        for shape, rectangle in port["shapes"]:
            pin["shapes"].append(f"{shape} {status} ( {x} {y} ) {orientation}")
            pin["box"] = extend(pin.get("box"), placed_box(rectangle, (x, y), orientation))
    pin["shapes"].sort()
    return name, pin


def read_component(where, words):
    groups = split_groups(words, where)
    if len(groups[0]) != 2:
        raise Unreadable(f"{where}: expected '- name master', found '- {' '.join(groups[0])}'")
    name, master = clean(groups[0][0]), groups[0][1]
    placements = [placement(group, where) for group in groups[1:] if group[0] in STATUSES]
    if STANDARD_CELL.search(master):
        return name, None
    if len(placements) != 1:
        raise Unreadable(f"{where}: macro {name} has {len(placements)} placements")
    status, (x, y), orientation = placements[0]
    return name, {"master": master, "placement": f"{status} ( {x} {y} ) {orientation}"}


def placed_box(rectangle, origin, orientation):
    # Turn a pin rectangle about its placement point
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orientation]
    corners = [turn(*rectangle[0:2]), turn(*rectangle[2:4])]
    xs = [origin[0] + x for x, _ in corners]
    ys = [origin[1] + y for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


def extend(box, other):
    if box is None:
        return other
    return min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3])


def edges(layout):
    # Sort the pins that touch the die boundary along each edge
    xs = [x for x, _ in layout["die"]]
    ys = [y for _, y in layout["die"]]
    left, bottom, right, top = min(xs), min(ys), max(xs), max(ys)
    found = {"west": [], "east": [], "south": [], "north": []}
    for name, pin in layout["pins"].items():
        x0, y0, x1, y1 = pin["box"]
        if x0 <= left:
            found["west"].append(((y0 + y1) / 2, name))
        elif x1 >= right:
            found["east"].append(((y0 + y1) / 2, name))
        elif y0 <= bottom:
            found["south"].append(((x0 + x1) / 2, name))
        elif y1 >= top:
            found["north"].append(((x0 + x1) / 2, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in found.items()}


def describe(layout, side):
    if not layout["pins"]:
        raise Unreadable(f"{layout['path']}: the {side} has no pins")
    if not layout["macros"]:
        raise Unreadable(f"{layout['path']}: the {side} has no macros")
    masters = Counter(macro["master"] for macro in layout["macros"].values())
    on_edges = edges(layout)
    inside = len(layout["pins"]) - sum(len(names) for names in on_edges.values())
    print(f"compare_layouts: {side} {layout['path']}: {len(layout['pins']):,} pins "
          f"({', '.join(f'{edge} {len(names)}' for edge, names in on_edges.items())}, inside {inside}), "
          f"{len(layout['macros'])} macros ({', '.join(f'{count} {name}' for name, count in sorted(masters.items()))})",
          flush=True)
    return on_edges


def corners(points):
    return " ".join(f"( {x} {y} )" for x, y in points)


def compare(base, revision):
    differences = []
    if base["die"] != revision["die"]:
        differences.append(f"die area {corners(base['die'])} in the base, {corners(revision['die'])} in the revision")

    # Compare the pins
    for name in sorted(set(base["pins"]) | set(revision["pins"])):
        if name not in revision["pins"]:
            differences.append(f"pin {name} only in the base")
            continue
        if name not in base["pins"]:
            differences.append(f"pin {name} only in the revision")
            continue
        old, new = base["pins"][name], revision["pins"][name]
        for field in ("direction", "use"):
            if old[field] != new[field]:
                differences.append(f"pin {name}: {field} {old[field]} in the base, {new[field]} in the revision")
        if old["shapes"] != new["shapes"]:
            removed = Counter(old["shapes"]) - Counter(new["shapes"])
            added = Counter(new["shapes"]) - Counter(old["shapes"])
            differences.append(f"pin {name}: {'; '.join(removed.elements()) or 'nothing more'} in the base, "
                               f"{'; '.join(added.elements()) or 'nothing more'} in the revision")

    # Compare the order along each edge
    for edge, old in base["edges"].items():
        new = revision["edges"][edge]
        if len(old) != len(new):
            differences.append(f"{edge} edge: {len(old)} pins in the base, {len(new)} in the revision")
        elif old != new:
            place = next(index for index, (first, second) in enumerate(zip(old, new)) if first != second)
            differences.append(f"{edge} edge: pin {place + 1} is {old[place]} in the base, "
                               f"{new[place]} in the revision")

    # Compare the macros
    for name in sorted(set(base["macros"]) | set(revision["macros"])):
        if name not in revision["macros"]:
            differences.append(f"macro {name} only in the base")
        elif name not in base["macros"]:
            differences.append(f"macro {name} only in the revision")
        else:
            for field in ("master", "placement"):
                old, new = base["macros"][name][field], revision["macros"][name][field]
                if old != new:
                    differences.append(f"macro {name}: {field} {old} in the base, {new} in the revision")
    return differences


def described_macros(path, units):
    # Take the macros of a floorplan description as the DEF would place them, FIXED at whole database units
    with open(path) as description:
        floorplan = json.load(description)
    macros = {}
    for macro in floorplan["macros"]:
        name = f"g_{macro['bank']}_bank[{macro['index']}].u_bank.u_macro"
        x, y = round(macro["x"] * units), round(macro["y"] * units)
        macros[name] = {"master": floorplan["sram"], "placement": f"FIXED ( {x} {y} ) {macro['orientation']}"}
    if not macros:
        raise Unreadable(f"{path}: no macros")
    return macros


def planned_layout(path, base, units):
    # Move the base's pins to a floorplan description's places, keeping their edges, shapes and order
    with open(path) as description:
        floorplan = json.load(description)
    die = [round(value * units) for value in floorplan["die"]]
    old = [coordinate for corner in base["die"] for coordinate in corner]
    old_left, old_bottom, old_right, old_top = min(old[0::2]), min(old[1::2]), max(old[0::2]), max(old[1::2])
    places = {}
    for group in floorplan["pins"]:
        for index, port in enumerate(group["ports"]):
            places[port] = (group["edge"], round((group["start"] + index * group["pitch"]) * units))
    for edge, names in base["edges"].items():
        for name in names:
            if name not in places:
                raise Unreadable(f"{path}: no place for pin {name}")
            planned_edge, along = places[name]
            if planned_edge != edge:
                raise Unreadable(f"{path}: pin {name} on the {planned_edge} edge, the base has it on the {edge}")
            pin = base["pins"][name]
            shapes = []
            for shape in pin["shapes"]:
                match = re.fullmatch(r"(.*) (\S+) \( (-?\d+) (-?\d+) \) (\S+)", shape)
                if not match:
                    raise Unreadable(f"{path}: cannot move the base's shape '{shape}' of pin {name}")
                x, y = int(match.group(3)), int(match.group(4))
                if edge == "west":
                    x, y = die[0] + x - old_left, along
                elif edge == "east":
                    x, y = die[2] + x - old_right, along
                elif edge == "south":
                    x, y = along, die[1] + y - old_bottom
                else:
                    x, y = along, die[3] + y - old_top
                shapes.append(f"{match.group(1)} {match.group(2)} ( {x} {y} ) {match.group(5)}")
            pin["shapes"] = sorted(shapes)
    base["die"] = ((die[0], die[1]), (die[2], die[3]))


def strap_shapes(layout):
    # Reduce the supply pins to their straps' layers and widths, since the strap count follows the outline
    for name, pin in layout["pins"].items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        straps = []
        for shape in pin["shapes"]:
            match = re.match(r"(\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", shape)
            if not match:
                raise Unreadable(f"{layout['path']}: cannot read the shape '{shape}' of pin {name}")
            x0, y0, x1, y1 = (int(match.group(index)) for index in range(2, 6))
            straps.append(f"{match.group(1)} strap {min(x1 - x0, y1 - y0)} wide")
        pin["shapes"] = sorted(set(straps))


def check_aspect(layout, aspect, tolerance):
    # Hold the revision's outline to its width over height
    xs = [x for x, _ in layout["die"]]
    ys = [y for _, y in layout["die"]]
    ratio = (max(xs) - min(xs)) / (max(ys) - min(ys))
    print(f"compare_layouts: outline {(max(xs) - min(xs))} x {(max(ys) - min(ys))} units, {ratio:.4f}:1", flush=True)
    if abs(ratio - aspect) > tolerance:
        return [f"outline {ratio:.4f}:1, outside {aspect} within {tolerance}"]
    return []


def main():
    parser = argparse.ArgumentParser(description="Compare the outline, pins and macros of two layouts exactly.")
    parser.add_argument("--base", required=True, help="DEF of the base revision")
    parser.add_argument("--revision", required=True, help="DEF of the revision that must match it")
    parser.add_argument("--macros", default=None,
                        help="floorplan description whose macro places the revision must match, in place of the "
                             "base's macros")
    parser.add_argument("--plan", default=None,
                        help="floorplan description whose outline and pin places the revision must match, the pins "
                             "keeping the base's edges, order and shapes")
    parser.add_argument("--aspect", type=float, default=None, help="width over height that the revision must have")
    parser.add_argument("--aspect-tolerance", type=float, default=0.01)
    arguments = parser.parse_args()

    try:
        layouts = {}
        for side in ("base", "revision"):
            path = getattr(arguments, side)
            print(f"compare_layouts: reading the {side} {path}", flush=True)
            layouts[side] = read_def(path)
            layouts[side]["edges"] = describe(layouts[side], side)
        base, revision = layouts["base"], layouts["revision"]
        if base["units"] != revision["units"]:
            raise Unreadable(f"UNITS DISTANCE MICRONS is {base['units']} in the base, "
                             f"{revision['units']} in the revision")
        if arguments.macros:
            print(f"compare_layouts: taking the macros from {arguments.macros}", flush=True)
            base["macros"] = described_macros(arguments.macros, int(base["units"]))
        if arguments.plan:
            print(f"compare_layouts: taking the outline and pin places from {arguments.plan}", flush=True)
            planned_layout(arguments.plan, base, int(base["units"]))
            strap_shapes(base)
            strap_shapes(revision)
    except (OSError, ValueError, KeyError, Unreadable) as error:
        print(f"compare_layouts: FAIL, {error}", flush=True)
        sys.exit(2)

    differences = []
    if arguments.aspect is not None:
        differences += check_aspect(revision, arguments.aspect, arguments.aspect_tolerance)
    differences += compare(base, revision)
    if not differences:
        print(f"compare_layouts: {len(base['pins']):,} pins and {len(base['macros'])} macros equal")
        sys.exit(0)
    for line in differences[:SHOWN]:
        print(f"compare_layouts: DIFF {line}")
    print(f"compare_layouts: FAIL, {len(differences)} differences"
          + (f", {len(differences) - SHOWN} not shown" if len(differences) > SHOWN else ""))
    sys.exit(1)


if __name__ == "__main__":
    main()
