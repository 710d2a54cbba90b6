#!/usr/bin/env python3
# Signal wire by net class and region

import argparse
import csv
import json
import os
import re
import sys
import time

import numpy as np

from routing_map import REPORTED, TECH_LEF, WIRING, Unreadable, layer_rules, parse_wire, read_tech

START = time.time()

CLASSES = ["read bus", "write data and merge", "sram control", "window to lanes", "coefficient and tap update",
           "clock", "scan", "rest"]
REGIONS = ["over macros", "channels", "west strips", "band", "east north", "east south"]

# Register groups, matched on the instance name without its index and synthesis suffix
# Each sample bank's cycle-2 register is half_data (a bank pair, low-power revision) or quarter_data (a bank,
# derivative); label is the register after the label banks. The clock gates of a group belong to it.
REGISTER_GROUPS = [
    ("read", r"^u_window\.(g_pair|g_bank)\.(half_data|quarter_data|u_gate)"),
    ("read", r"^u_window\.label$"),
    ("select", r"^u_window\.(mux_data|u_mux_gate)"),
    ("write", r"^u_window\.(sample|label)_bank_write_data$"),
    ("merge", r"^u_window\.(sample|label)_bank_merge$"),
    ("control", r"^u_window\.(sample|label)_bank_(address|enable|write)$"),
    ("control", r"^g_(sample|label)_bank\."),
    ("window", r"^u_window\.(window|lane_sample|u_window_gate|u_operand_gate)"),
    ("coefficient", r"^u_lanes\.g_lane\.u_lane\.g_entry\.(value|u_gate)"),
    ("update", r"^u_lanes\.g_lane\.u_lane\.write_value$"),
    ("lane", r"^u_lanes\."),
]
SCAN_PINS = ("SI", "SE")
SCAN_PORTS = ("scan_en", "scan_in", "scan_out", "test_mode")
CONTROL_PINS = ("addr_in", "we_in", "ce_in")


class Failure(Exception):
    pass


def fail(message):
    print(f"wire_classes: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def say(message):
    print(f"wire_classes: [{time.time() - START:5.1f} s] {message}", flush=True)


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot open {path}: {error.strerror}")


# Read pin directions and clock pins of every cell and macro
def read_library(directory, masters):
    library = {}
    paths = sorted(os.path.join(directory, name) for name in os.listdir(directory)
                   if name.endswith(".lef") and name != TECH_LEF)
    for path in paths:
        master, pin = None, None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    master = words[1] if words[1] in masters else None
                    if master:
                        library[master] = {"outputs": set(), "clocks": set(), "pins": set()}
                elif master and words[0] == "PIN":
                    pin = words[1]
                    library[master]["pins"].add(pin)
                elif master and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    library[master]["outputs"].add(pin)
                elif master and pin and words[:2] == ["USE", "CLOCK"]:
                    library[master]["clocks"].add(pin)
                elif master and words[:2] == ["END", pin]:
                    pin = None
                elif master and words[:2] == ["END", master]:
                    master = None
    missing = sorted(masters - set(library))
    if missing:
        fail(f"no LEF in {directory} defines {', '.join(missing[:5])}")

    # Take the macro clock pin by name, because the SRAM LEFs mark it as a signal
    for found in library.values():
        found["clocks"] |= {pin for pin in found["pins"] if pin in ("clk", "CLK")}
    return library


def unescape(name):
    return name.replace("\\", "")


# Stream the DEF once for components, connections, wires and vias
def read_def(path, layer_names):
    design = {"units": None, "die": None, "components": {}, "nets": [], "pins": {}}
    segments, vias = [], []
    layer_index = {name: index for index, name in enumerate(layer_names)}
    section, declared, net = None, {}, None

    def add_wire(words):
        layer, _, points, via, _ = parse_wire(words, False)
        if layer not in layer_index:
            raise Unreadable(f"layer {layer} is not a routing layer of the technology LEF")
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if x0 != x1 and y0 != y1:
                raise Unreadable("a diagonal segment")
            if (x0, y0) != (x1, y1):
                segments.append((len(design["nets"]) - 1, layer_index[layer], min(x0, x1), min(y0, y1),
                                 max(x0, x1), max(y0, y1)))
        if via is not None:
            if not points:
                raise Unreadable("a via without a point")
            vias.append((len(design["nets"]) - 1, *points[-1]))

    def add_connections(words):
        for match in re.finditer(r"\( (\S+) (\S+) \)", " ".join(words)):
            net["pins"].append((unescape(match.group(1)), unescape(match.group(2))))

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
                    elif words[0] == "DIEAREA":
                        design["die"] = [int(words[index]) for index in (2, 3, 6, 7)]
                    elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                        section, declared[words[0]] = words[0], int(words[1])
                    elif words[:2] == ["END", "DESIGN"]:
                        declared["END DESIGN"] = number
                    continue
                if words[0] == "END" and len(words) == 2 and words[1] == section:
                    section = None
                    continue

                # Component masters
                if section == "COMPONENTS":
                    if words[0] == "-":
                        design["components"][unescape(words[1])] = words[2]
                    continue

                # Port directions
                if section == "PINS":
                    if words[0] == "-":
                        port = unescape(words[1])
                        direction = re.search(r"\+ DIRECTION (\w+)", line)
                        design["pins"][port] = direction.group(1) if direction else None
                    continue

                # Net connections and wiring, one element a line
                wiring = next((index for index in range(len(words) - 1)
                               if words[index] == "+" and words[index + 1] in WIRING), None)
                if words[0] == "-":
                    net = {"name": unescape(words[1]), "pins": [], "use": None}
                    design["nets"].append(net)
                    add_connections(words[2:wiring])
                elif words[0] == "(":
                    add_connections(words[:wiring])
                elif words[0] == "NEW":
                    add_wire(words[1:])
                    continue
                elif words[0] == "+" or words == [";"]:
                    pass
                else:
                    raise Unreadable("not a net, connection, attribute or wiring line")
                if net is None:
                    raise Unreadable("a net line before the first net")
                use = re.search(r"\+ USE (\w+)", line)
                if use:
                    net["use"] = use.group(1)
                if wiring is not None:
                    add_wire(words[wiring + 2:])
            except (Unreadable, ValueError, IndexError) as error:
                fail(f"{path} line {number}: {error}: {line.strip()[:160]}")

    # Check that the file was complete
    if design["units"] is None or design["die"] is None:
        fail(f"{path} has no UNITS or DIEAREA line")
    if section is not None:
        fail(f"{path} ends inside its {section} section")
    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            fail(f"{path} has no {name} section")
    if "END DESIGN" not in declared:
        fail(f"{path} has no END DESIGN line")
    if len(design["nets"]) != declared["NETS"]:
        fail(f"{path} declares {declared['NETS']} nets but holds {len(design['nets'])}")
    if len(design["components"]) != declared["COMPONENTS"]:
        fail(f"{path} declares {declared['COMPONENTS']} components but holds {len(design['components'])}")
    design["segments"] = np.array(segments, np.int64).reshape(-1, 6)
    design["vias"] = np.array(vias, np.int64).reshape(-1, 3)
    return design


def unit_of(instance):
    if instance == "PIN":
        return "ports"
    if instance.startswith("g_"):
        return "srams"
    return instance.split(".")[0] if instance.startswith("u_") else "other cells"


def register_group(instance):
    base = re.sub(r"\[\d+\]", "", instance.split("$")[0])
    for group, pattern in REGISTER_GROUPS:
        if re.search(pattern, base):
            return group
    return "register"


# Tag each net with the register groups that start and end its combinational stage
# Sequential cells and macros cut the stage, so a net between a repair buffer and a register carries the tags of
# the register or macro pin on the far side of the buffer.
def tag_nets(design, library):
    components = design["components"]
    drivers, loads = [], []
    inputs, outputs = {}, {}
    for index, net in enumerate(design["nets"]):
        driven, loaded = [], []
        for instance, pin in net["pins"]:
            if instance == "PIN":
                direction = design["pins"].get(pin)
                (driven if direction == "INPUT" else loaded).append((instance, pin))
                continue
            master = components.get(instance)
            if master is None:
                fail(f"net {net['name']} connects to {instance}, which is not a component")
            if pin in library[master]["outputs"]:
                driven.append((instance, pin))
                outputs.setdefault(instance, []).append(index)
            else:
                loaded.append((instance, pin))
                inputs.setdefault(instance, []).append(index)
        drivers.append(driven)
        loads.append(loaded)

    def sequential(instance):
        master = library[components[instance]]
        return bool(master["clocks"]) or components[instance].startswith("fake")

    def own_start(instance, pin):
        if instance == "PIN":
            return "scan" if pin.split("[")[0] in SCAN_PORTS else ("clock" if "clk" in pin else "port")
        if components[instance].startswith("fake"):
            return "sram read" if pin.startswith("rd_out") else "sram"
        if pin == "GCLK":
            return "clock"
        return register_group(instance)

    def own_end(instance, pin):
        if instance == "PIN":
            return "scan" if pin.split("[")[0] in SCAN_PORTS else "port"
        master = library[components[instance]]
        if pin in master["clocks"]:
            return "clock"
        if components[instance].startswith("fake"):
            if pin.startswith("wd_in"):
                return "sram write"
            if pin.split("[")[0] in CONTROL_PINS:
                return "sram control"
            return "sram"
        if pin in SCAN_PINS:
            return "scan"
        return register_group(instance)

    # Propagate forward and backward through combinational cells, depth first without recursion
    def propagate(first_of, next_nets):
        result = [None] * len(design["nets"])
        for root in range(len(design["nets"])):
            if result[root] is not None:
                continue
            result[root] = frozenset()
            stack = [(root, iter(next_nets(root)))]
            while stack:
                index, remaining = stack[-1]
                other = next((other for other in remaining if result[other] is None), None)
                if other is not None:
                    result[other] = frozenset()
                    stack.append((other, iter(next_nets(other))))
                    continue
                stack.pop()
                tags = set(first_of(index))
                for other in next_nets(index):
                    tags |= result[other]
                result[index] = frozenset(tags)
        return result

    def backward_nets(index):
        found = []
        for instance, _ in drivers[index]:
            if instance != "PIN" and not sequential(instance):
                found.extend(inputs.get(instance, []))
        return found

    def forward_nets(index):
        found = []
        for instance, _ in loads[index]:
            if instance != "PIN" and not sequential(instance):
                found.extend(outputs.get(instance, []))
        return found

    starts = propagate(lambda index: {own_start(*pin) for pin in drivers[index]
                                      if pin[0] == "PIN" or sequential(pin[0])}, backward_nets)
    ends = propagate(lambda index: {own_end(*pin) for pin in loads[index]
                                    if pin[0] == "PIN" or sequential(pin[0])}, forward_nets)
    units = propagate(lambda index: {unit_of(pin[0]) for pin in drivers[index]
                                     if pin[0] == "PIN" or sequential(pin[0])}, backward_nets)
    direct = [{own_end(*pin) for pin in loads[index] if pin[0] != "PIN" and
               pin[1] in library[components[pin[0]]]["clocks"]} for index in range(len(design["nets"]))]
    touches_read = [any(instance != "PIN" and components[instance].startswith("fake") and pin.startswith("rd_out")
                        for instance, pin in net["pins"]) for net in design["nets"]]
    return starts, ends, direct, touches_read, units


# Class one net from its use, its pins and its stage's tags
# A stage runs from the registers, macro pins and ports that drive it (start) to those it feeds (end). Most nets
# carry repair names, so only these tags count, never the net's own name. The first rule that holds wins:
#   clock: USE CLOCK, a clock pin among its loads, or a clock port or gate output upstream
#   scan: it feeds nothing but SI and SE pins and the scan ports
#   read bus: it touches an SRAM rd_out pin, or carries rd_out to a cycle-2 or label register
#   write data and merge: it reaches a wd_in pin, leaves a write data or merge flag register, or feeds only
#     those registers (the trunk from capture)
#   read bus: the rest of the stages after rd_out and after the cycle-2 registers up to the 8:1 select
#   sram control: it reaches addr_in, we_in or ce_in, leaves their registers or the bank clock gates' enables,
#     or feeds only those registers
#   coefficient and tap update: it leaves the coefficient file or the write value register, or it writes the
#     file, its clock gates or the write value
#   window to lanes: it leaves the window, the lane operand or the select register and meets no lane register
#     on the way, or feeds only window registers
# A net that touches an rd_out pin stays a read bus net where the derivative's merge selects also take it to a
# wd_in pin. The lanes' multipliers mix window and lane registers, so they fall in the rest.
def class_of(net, start, end, clock_load, touches_read):
    functional = end - {"scan"}
    if net["use"] == "CLOCK" or clock_load or "clock" in start:
        return "clock"
    if end and not functional:
        return "scan"
    if touches_read or ("sram read" in start and "read" in functional):
        return "read bus"
    if "sram write" in functional or start & {"write", "merge"} or (functional and functional <= {"write", "merge"}):
        return "write data and merge"
    if start & {"sram read", "read"} or (functional and functional <= {"read", "select"}):
        return "read bus"
    if "sram control" in functional or "control" in start or (functional and functional <= {"control"}):
        return "sram control"
    if start & {"coefficient", "update"} or "coefficient" in functional or \
            (functional and functional <= {"coefficient", "update"}):
        return "coefficient and tap update"
    if (start & {"window", "select"} and "lane" not in start) or (functional and functional <= {"window"}):
        return "window to lanes"
    return "rest"


def macro_size(directory, master):
    size = None
    with open_text(os.path.join(directory, master + ".lef")) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
                break
    if size is None:
        fail(f"{master}.lef gives no SIZE")
    return size


# Cut the die into a grid of cells, each in one region
# The macros of one row share their bottom and top edges. A row holds the macros, the channels that a pin edge
# faces, the back-to-back gaps (counted with the macros) and a west strip from the die edge to its first macro.
# The band lies between the rows, and the east region starts at the east edge of each row's last macro; the band
# is split at its middle to give the east region's north and south halves.
def build_regions(floorplan, lef_directory, units):
    width, height = macro_size(lef_directory, floorplan["sram"])
    die = floorplan["die"]
    rows = {}
    for macro in floorplan["macros"]:
        if macro["orientation"] not in ("N", "FN", "S", "FS"):
            fail(f"macro {macro['bank']} {macro['index']} has orientation {macro['orientation']}")
        west_pins = macro["orientation"] in ("N", "FS")
        rows.setdefault(macro["y"], []).append((macro["x"], macro["x"] + width, west_pins))
    if len(rows) != 2:
        fail(f"the floorplan has {len(rows)} macro rows, not two")
    south_y, north_y = sorted(rows)
    south_top, north_bottom = south_y + height, north_y
    if south_top >= north_bottom:
        fail("the macro rows overlap")
    middle = (south_top + north_bottom) / 2

    boxes = []
    for row_y, bottom, top in ((south_y, die[1], south_top), (north_y, north_bottom, die[3])):
        macros = sorted(rows[row_y])
        east = macros[-1][1]
        boxes.append(("west strips", die[0], bottom, macros[0][0], top))
        for left, right, _ in macros:
            boxes.append(("over macros", left, bottom, right, top))
        for (_, gap_left, west_faces_east), (gap_right, _, east_faces_west) in zip(macros, macros[1:]):
            facing = (not west_faces_east) or east_faces_west
            boxes.append(("channels" if facing else "over macros", gap_left, bottom, gap_right, top))
        half = ("east north", east, middle, die[2], die[3]) if row_y == north_y else \
            ("east south", east, die[1], die[2], middle)
        boxes.append(half)
        band_bottom, band_top = (middle, north_bottom) if row_y == north_y else (south_top, middle)
        boxes.append(("band", die[0], band_bottom, east, band_top))
        say(f"row at y {row_y:g} um: {len(macros)} macros, east region from x {east:g} um")

    # Build the grid from every box edge and name each cell
    boxes = [(name, *(round(value * units) for value in corners)) for name, *corners in boxes]
    x_edges = np.unique([value for box in boxes for value in (box[1], box[3])])
    y_edges = np.unique([value for box in boxes for value in (box[2], box[4])])
    names = np.full((len(y_edges) - 1, len(x_edges) - 1), -1, np.int64)
    for name, left, bottom, right, top in boxes:
        if right <= left:
            continue
        columns = slice(np.searchsorted(x_edges, left), np.searchsorted(x_edges, right))
        rows_slice = slice(np.searchsorted(y_edges, bottom), np.searchsorted(y_edges, top))
        if (names[rows_slice, columns] >= 0).any():
            fail(f"region box {name} overlaps another")
        names[rows_slice, columns] = REGIONS.index(name)
    if (names < 0).any():
        fail("the regions leave part of the die uncovered")
    return x_edges, y_edges, names


# Split segments at the grid lines and sum their length per cell
def split_segments(x0, y0, x1, y1, x_edges, y_edges):
    horizontal = y0 == y1
    cross = np.where(horizontal, y0, x0)
    start = np.where(horizontal, x0, y0)
    end = np.where(horizontal, x1, y1)
    pieces = []
    for flat, mask, cross_edges, along_edges in ((True, horizontal, y_edges, x_edges),
                                                 (False, ~horizontal, x_edges, y_edges)):
        c = np.clip(cross[mask], cross_edges[0], cross_edges[-1])
        s = np.clip(start[mask], along_edges[0], along_edges[-1])
        e = np.clip(end[mask], along_edges[0], along_edges[-1])
        if (s != start[mask]).any() or (e != end[mask]).any() or (c != cross[mask]).any():
            raise Failure("a segment leaves the die")
        line = np.minimum(np.searchsorted(cross_edges, c, "right") - 1, len(cross_edges) - 2)
        first = np.searchsorted(along_edges, s, "right") - 1
        last = np.maximum(np.searchsorted(along_edges, e, "left") - 1, first)
        spans = last - first + 1
        owner = np.repeat(np.flatnonzero(mask), spans)
        piece = np.repeat(np.arange(len(first)), spans)
        step = first[piece] + np.arange(len(piece)) - np.repeat(np.cumsum(spans) - spans, spans)
        length = np.minimum(e[piece], along_edges[step + 1]) - np.maximum(s[piece], along_edges[step])
        row, column = (line[piece], step) if flat else (step, line[piece])
        pieces.append((owner, row, column, length))
    return [np.concatenate(part) for part in zip(*pieces)]


def write_outputs(path_csv, path_text, label, layers, table, counts, units, rest):
    with open(path_csv, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["layout", "class", "region", "nets", "wire_um", "vias"] + [f"{layer}_um" for layer in layers])
        for net_class in CLASSES + ["all"]:
            for region in REGIONS + ["all"]:
                length, vias = table[net_class, region]
                writer.writerow([label, net_class, region, counts[net_class] if region == "all" else "",
                                 f"{length.sum() / units:.3f}", vias] + [f"{value / units:.3f}" for value in length])

    total = table["all", "all"][0].sum()
    lines = [f"Signal wire of {label} by class", "",
             f"{'class':28s} {'nets':>7s} {'wire um':>11s} {'share':>7s} {'vias':>9s}"]
    for net_class in CLASSES + ["all"]:
        length, vias = table[net_class, "all"]
        lines.append(f"{net_class:28s} {counts[net_class]:7d} {length.sum() / units:11.1f} "
                     f"{length.sum() / total:7.1%} {vias:9d}")
    lines += ["", f"Signal wire of {label} by region", "", f"{'region':28s} {'wire um':>11s} {'share':>7s} {'vias':>9s}"]
    for region in REGIONS + ["all"]:
        length, vias = table["all", region]
        lines.append(f"{region:28s} {length.sum() / units:11.1f} {length.sum() / total:7.1%} {vias:9d}")
    lines += ["", f"The rest of {label} by the unit that starts each net's stage", "",
              f"{'unit':28s} {'nets':>7s} {'wire um':>11s} {'share':>7s}"]
    for name, (nets, length) in sorted(rest.items(), key=lambda item: -item[1][1]):
        lines.append(f"{name:28s} {nets:7d} {length:11.1f} {length * units / total:7.1%}")
    with open(path_text, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


# Check the totals against the routing map's table, which counts only preferred-direction wire on M2 to M7
def check_routing_map(path, preferred, units):
    found = {}
    with open_text(path) as stream:
        for row in csv.DictReader(stream):
            if row.get("region") == "die" and row.get("layer") in REPORTED:
                found[row["layer"]] = float(row["wire_length_um"])
    missing = [layer for layer in REPORTED if layer not in found]
    if missing:
        fail(f"{path} has no die row for {', '.join(missing)}")
    worst = 0.0
    for layer in REPORTED:
        measured = preferred[layer] / units
        worst = max(worst, abs(measured - found[layer]))
        say(f"{layer}: {measured:.1f} um in preferred direction, routing map {found[layer]:.1f} um")
        if abs(measured - found[layer]) > 0.051:
            fail(f"{layer} holds {measured:.3f} um of preferred-direction wire but {path} gives {found[layer]:.1f} um")
    say(f"wire totals match the routing map on M2 to M7 within {worst:.3f} um")


def measure(arguments):
    for path in (arguments.def_path, arguments.floorplan, arguments.routing_map):
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    tech_path = os.path.join(arguments.lef_dir, TECH_LEF)
    if not os.path.isfile(tech_path):
        fail(f"missing technology LEF {tech_path}")

    # Read the layer rules, the layout and the cells it uses
    layers, _ = read_tech(tech_path)
    layer_names = sorted(layers, key=lambda name: (len(name), name))
    design = read_def(arguments.def_path, layer_names)
    units = design["units"]
    rules = layer_rules(layers, units)
    say(f"read {len(design['nets'])} nets, {len(design['components'])} components, {len(design['segments'])} "
        f"segments and {len(design['vias'])} vias from {arguments.def_path}")
    library = read_library(arguments.lef_dir, set(design["components"].values()))

    # Class the nets
    starts, ends, clock_loads, touches_read, units_upstream = tag_nets(design, library)
    classes = np.array([CLASSES.index(class_of(net, start, end, clock, read)) for net, start, end, clock, read
                        in zip(design["nets"], starts, ends, clock_loads, touches_read)], np.int64)
    counts = {name: int((classes == index).sum()) for index, name in enumerate(CLASSES)}
    counts["all"] = len(classes)
    say("nets by class: " + ", ".join(f"{name} {counts[name]}" for name in CLASSES))

    # Size the rest by the unit of the registers that start each net's stage
    net_length = np.bincount(design["segments"][:, 0], weights=(design["segments"][:, 4] - design["segments"][:, 2])
                             + (design["segments"][:, 5] - design["segments"][:, 3]), minlength=len(classes))
    rest = {}
    for index in np.flatnonzero(classes == CLASSES.index("rest")):
        found = sorted(units_upstream[index] - {"other cells"})
        name = found[0] if len(found) == 1 else ("several units" if found else "no register or port")
        nets, length = rest.get(name, (0, 0.0))
        rest[name] = (nets + 1, length + net_length[index] / units)

    # Name the region of each grid cell
    with open_text(arguments.floorplan) as stream:
        floorplan = json.load(stream)
    x_edges, y_edges, names = build_regions(floorplan, arguments.lef_dir, units)
    die = design["die"]
    if [x_edges[0], y_edges[0], x_edges[-1], y_edges[-1]] != die:
        fail(f"the floorplan's die {floorplan['die']} differs from the DEF's {die}")

    # Split the wire and the vias by class, region and layer
    segments, vias = design["segments"], design["vias"]
    try:
        owner, row, column, length = split_segments(*segments[:, 2:6].T, x_edges, y_edges)
    except Failure as error:
        fail(str(error))
    segment_class = classes[segments[owner, 0]]
    segment_region = names[row, column]
    segment_layer = segments[owner, 1]
    via_row = np.minimum(np.searchsorted(y_edges, vias[:, 2], "right") - 1, len(y_edges) - 2)
    via_column = np.minimum(np.searchsorted(x_edges, vias[:, 1], "right") - 1, len(x_edges) - 2)
    via_region = names[via_row, via_column]
    via_class = classes[vias[:, 0]]
    used = sorted(set(segment_layer.tolist()))
    shown = [layer_names[index] for index in used]
    grid = np.zeros((len(CLASSES), len(REGIONS), len(layer_names)), np.int64)
    np.add.at(grid, (segment_class, segment_region, segment_layer), length)
    via_grid = np.zeros((len(CLASSES), len(REGIONS)), np.int64)
    np.add.at(via_grid, (via_class, via_region), 1)

    table = {}
    for c, net_class in enumerate(CLASSES):
        for r, region in enumerate(REGIONS):
            table[net_class, region] = (grid[c, r, used], int(via_grid[c, r]))
        table[net_class, "all"] = (grid[c][:, used].sum(0), int(via_grid[c].sum()))
    for r, region in enumerate(REGIONS):
        table["all", region] = (grid[:, r][:, used].sum(0), int(via_grid[:, r].sum()))
    table["all", "all"] = (grid[:, :, used].sum((0, 1)), int(via_grid.sum()))

    # Check that classes and regions add up to the layout total, in database units
    layout_total = int((segments[:, 4] - segments[:, 2]).sum() + (segments[:, 5] - segments[:, 3]).sum())
    by_class = sum(int(table[name, "all"][0].sum()) for name in CLASSES)
    by_region = sum(int(table["all", name][0].sum()) for name in REGIONS)
    if not by_class == by_region == layout_total == int(length.sum()):
        fail(f"class total {by_class}, region total {by_region} and layout total {layout_total} differ")
    if not sum(table[name, "all"][1] for name in CLASSES) == sum(table["all", name][1] for name in REGIONS) \
            == len(vias):
        fail("the via counts by class and by region do not add up to the layout's")
    if sum(counts[name] for name in CLASSES) != len(design["nets"]):
        fail("the net counts by class do not add up to the layout's")
    say(f"classes and regions add up to {layout_total / units:.1f} um and {len(vias)} vias")

    # Compare the preferred-direction wire on M2 to M7 with the routing map
    preferred = {}
    for layer in REPORTED:
        mask = segments[:, 1] == layer_names.index(layer)
        along = (2, 4) if rules[layer]["horizontal"] else (3, 5)
        preferred[layer] = int((segments[mask, along[1]] - segments[mask, along[0]]).sum())
    check_routing_map(arguments.routing_map, preferred, units)
    other = layout_total - sum(preferred.values())
    say(f"wire outside the routing map (M1 and wrong-way pieces): {other / units:.1f} um")

    label = arguments.label or os.path.basename(arguments.def_path)
    write_outputs(arguments.csv, arguments.text, label, shown, table, counts, units, rest)
    say(f"wrote {arguments.csv} and {arguments.text}")


def read_table(path):
    rows = {}
    with open_text(path) as stream:
        for row in csv.DictReader(stream):
            rows[row["class"], row["region"]] = (float(row["wire_um"]), int(row["vias"]), row["layout"])
    if ("all", "all") not in rows:
        fail(f"{path} has no total row")
    return rows


def compare(arguments):
    base, other = read_table(arguments.base), read_table(arguments.other)
    base_label, other_label = base["all", "all"][2], other["all", "all"][2]
    lines = []
    for title, keys in (("class", [(name, "all") for name in CLASSES + ["all"]]),
                        ("region", [("all", name) for name in REGIONS + ["all"]])):
        lines += ["", f"Signal wire by {title}, {base_label} against {other_label}", "",
                  f"{title:28s} {'base um':>10s} {'other um':>10s} {'diff um':>10s} {'diff':>8s} "
                  f"{'base vias':>10s} {'other vias':>10s} {'diff':>8s}"]
        for key in keys:
            if key not in base or key not in other:
                fail(f"row {key} is missing from one table")
            (length_a, vias_a, _), (length_b, vias_b, _) = base[key], other[key]
            name = key[0] if title == "class" else key[1]
            # Leave out the change of a row under 1% of the base total, where a percentage means little
            small = length_a < 0.01 * base["all", "all"][0]
            share = f"{'':>8s}" if small else f"{(length_b - length_a) / length_a:+8.1%}"
            via_share = f"{'':>8s}" if small or not vias_a else f"{(vias_b - vias_a) / vias_a:+8.1%}"
            lines.append(f"{name:28s} {length_a:10.1f} {length_b:10.1f} {length_b - length_a:+10.1f} {share} "
                         f"{vias_a:10d} {vias_b:10d} {via_share}")
    with open(arguments.text, "w") as stream:
        stream.write("\n".join(lines[1:]) + "\n")
    print("\n".join(lines[1:]))
    say(f"wrote {arguments.text}")


def main():
    parser = argparse.ArgumentParser(description="Split a routed layout's signal wire by net class and region")
    commands = parser.add_subparsers(dest="command", required=True)
    measuring = commands.add_parser("measure")
    measuring.add_argument("--def", dest="def_path", required=True)
    measuring.add_argument("--floorplan", required=True, help="floorplan description (JSON)")
    measuring.add_argument("--routing-map", required=True, help="routing map table of the same DEF")
    measuring.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                             "platforms/asap7/lef"))
    measuring.add_argument("--label")
    measuring.add_argument("--csv", required=True)
    measuring.add_argument("--text", required=True)
    comparing = commands.add_parser("compare")
    comparing.add_argument("--base", required=True)
    comparing.add_argument("--other", required=True)
    comparing.add_argument("--text", required=True)
    arguments = parser.parse_args()
    if arguments.command == "measure":
        measure(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
