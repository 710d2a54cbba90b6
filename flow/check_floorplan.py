#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import glob
import json
import os
import re
import sys

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_LAYERS = ["M8", "M9"]
ASPECT = 1.6
CHAINS = 8
RESET_SYNCHRONIZER = "tsa_reset_sync"
SRAM_LEFS = ("fakeram_256x128.lef", "fakeram7_256x256.lef")
CELL_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef")
TECHNOLOGY_LEF = "asap7_tech_1x_201209.lef"

# Give each port its edge, by name
PIN_EDGES = [
    (re.compile(r"^cap_"), "west"),
    (re.compile(r"^lbl_"), "north"),
    (re.compile(r"^(h\w+|irq_done|core_clk|core_rst_n|fabric_clk|fabric_rst_n)(\[\d+\])?$"), "south"),
    (re.compile(r"^(test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$"), "east"),
]

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")
SPARE_PREFIX = "spare_"


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = []
        self.unmet = []
        self.passed = []

    def result(self, name, good, figures):
        print(f"{'PASS' if good else 'FAIL'} {name}: {figures}", flush=True)
        (self.passed if good else self.failed).append(name)

    def open_item(self, name, figures):
        print(f"UNMET {name}: {figures}", flush=True)
        self.unmet.append(name)


def tokens_of(text):
    return re.findall(r"[^\s;]+|;", text)


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def clean(name):
    return name.replace("\\", "")


def read_lef(paths):
    layers = []
    masters = {}
    for path in paths:
        master = None
        pin = None
        layer = None
        definitions = False
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                keyword = words[0]
                if keyword in ("PROPERTYDEFINITIONS", "END") and words[-1] == "PROPERTYDEFINITIONS":
                    definitions = keyword != "END"
                elif definitions:
                    continue
                elif keyword == "LAYER" and master is None and len(words) == 2:
                    layer = words[1]
                elif keyword == "TYPE" and layer and master is None and words[1] == "ROUTING":
                    layers.append(layer)
                elif keyword in ("MACRO", "SITE") and master is None and len(words) == 2:
                    master = {"name": words[1], "kind": keyword, "size": None, "class": "", "pins": {}}
                    masters[words[1]] = master
                    layer = None
                elif master is None:
                    continue
                elif keyword == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:])
                elif keyword == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif keyword == "PIN":
                    pin = {"direction": "", "use": "SIGNAL", "rects": []}
                    master["pins"][words[1]] = pin
                elif pin is not None and keyword == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and keyword == "USE":
                    pin["use"] = words[1]
                elif pin is not None and keyword == "RECT":
                    pin["rects"].append(tuple(float(value) for value in words[-4:]))
                elif keyword == "END" and len(words) == 2:
                    if pin is not None and words[1] in master["pins"]:
                        pin = None
                    elif words[1] == master["name"]:
                        master = None
    for name, master in masters.items():
        if master["size"] is None:
            raise Unreadable(f"LEF gives no size for {name}")
    sites = {name: master for name, master in masters.items() if master["kind"] == "SITE"}
    return layers, sites, {name: master for name, master in masters.items() if name not in sites}


def section(text, name):
    match = re.search(r"^" + name + r"\s+\d+\s*;(.*?)^END " + name + r"\b", text, re.S | re.M)
    return match.group(1) if match else None


def transform(point, orientation):
    x, y = point
    return {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def placed_rect(rect, size, orientation, origin):
    # Turn a rectangle of a master into the placed one, whose lower left corner is the origin
    corners = [transform(point, orientation) for point in
               ((0, 0), (size[0], size[1]), (rect[0], rect[1]), (rect[2], rect[3]))]
    shift_x = origin[0] - min(corners[0][0], corners[1][0])
    shift_y = origin[1] - min(corners[0][1], corners[1][1])
    xs = (corners[2][0] + shift_x, corners[3][0] + shift_x)
    ys = (corners[2][1] + shift_y, corners[3][1] + shift_y)
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path, sites):
    with open(path) as design:
        text = design.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path} has no units or die area")
    scale = float(units.group(1))
    layout = {"die": tuple(int(value) / scale for value in die.groups())}

    # Read the rows
    rows = []
    pattern = r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)"
    for match in re.finditer(pattern, text, re.M):
        if match.group(1) not in sites:
            raise Unreadable(f"no LEF for the site {match.group(1)}")
        width, height = sites[match.group(1)]["size"]
        x, y, across, up, step_x, step_y = (int(value) for value in match.groups()[1:])
        rows.append((x / scale, y / scale, x / scale + (across - 1) * step_x / scale + width,
                     y / scale + (up - 1) * step_y / scale + height))
    layout["rows"] = rows

    # Read the components
    components = {}
    body = section(text, "COMPONENTS")
    if body is None:
        raise Unreadable(f"{path} has no components")
    for words in statements(tokens_of(body)):
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"unreadable component {' '.join(words[:4])}")
        component = {"master": words[2], "status": "UNPLACED", "origin": None, "orientation": "N", "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words) and words[index + 1] == "(":
                component["status"] = word
                component["origin"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                component["orientation"] = words[index + 5]
            elif word == "HALO":
                offset = 2 if words[index + 1] == "SOFT" else 1
                component["halo"] = tuple(int(value) / scale for value in words[index + offset:index + offset + 4])
        components[clean(words[1])] = component
    layout["components"] = components

    # Read the pins
    pins = {}
    body = section(text, "PINS")
    if body is None:
        raise Unreadable(f"{path} has no pins")
    for words in statements(tokens_of(body)):
        pin = {"net": None, "direction": "", "use": "SIGNAL", "shapes": [], "origin": None, "orientation": "N"}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = clean(words[index + 1])
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                values = [int(words[index + offset]) / scale for offset in (3, 4, 7, 8)]
                pin["shapes"].append((words[index + 1], values))
            elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                pin["origin"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                pin["orientation"] = words[index + 5]
        if pin["origin"] is None or not pin["shapes"]:
            raise Unreadable(f"pin {words[1]} is not placed")
        pins[clean(words[1])] = pin
    layout["pins"] = pins

    # Read the placement blockages
    blockages = []
    body = section(text, "BLOCKAGES") or ""
    for words in statements(tokens_of(body)):
        if words[:2] == ["-", "PLACEMENT"] and "RECT" in words:
            index = words.index("RECT")
            values = [int(words[index + offset]) / scale for offset in (2, 3, 6, 7)]
            blockages.append(tuple(values))
    layout["blockages"] = blockages

    # Read the layers of the supply nets and of the signal wires
    layout["special_layers"] = wired_layers(section(text, "SPECIALNETS") or "")
    nets = {}
    wires = {}
    body = section(text, "NETS")
    if body is None:
        raise Unreadable(f"{path} has no nets")
    for words in statements(tokens_of(body)):
        name = clean(words[1])
        connections = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            connections.append((clean(words[index + 1]), clean(words[index + 2])))
            index += 4
        nets[name] = connections
        wires[name] = layers_after(words)
    layout["nets"] = nets
    layout["wire_layers"] = wires
    return layout


def layers_after(words):
    found = set()
    for index, word in enumerate(words[:-1]):
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW", "RECT", "POLYGON", "SHIELD"):
            following = words[index + 1]
            if word == "SHIELD":
                following = words[index + 2] if index + 2 < len(words) else ""
            if re.match(r"^[A-Za-z]\w*$", following) and following not in ("SHAPE", "MASK"):
                found.add(following)
    return found


def wired_layers(body):
    layers = {}
    for words in statements(tokens_of(body)):
        layers.setdefault(clean(words[1]), set()).update(layers_after(words))
    return layers


class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        self.sinks = {}
        for net, connections in layout["nets"].items():
            for instance, pin in connections:
                if instance == "PIN":
                    port = layout["pins"].get(pin)
                    if port is None:
                        raise Unreadable(f"net {net} names the unknown port {pin}")
                    if port["direction"] == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.sinks.setdefault(net, []).append(("PIN", pin))
                    continue
                self.net_of[(instance, pin)] = net
                direction = self.pin(instance, pin)["direction"]
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.sinks.setdefault(net, []).append((instance, pin))

    def master(self, instance):
        return self.masters[self.layout["components"][instance]["master"]]

    def pin(self, instance, pin):
        pins = self.master(instance)["pins"]
        if pin not in pins:
            raise Unreadable(f"{instance} has no pin {pin}")
        return pins[pin]

    def signal_pins(self, instance, direction):
        return [name for name, pin in self.master(instance)["pins"].items()
                if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]

    def passes_through(self, instance):
        # Give the input of a buffer, inverter or clock gate that a value or a clock passes through
        master = self.master(instance)
        if SEQUENTIAL.match(master["name"]):
            return None
        inputs = self.signal_pins(instance, "INPUT")
        outputs = self.signal_pins(instance, "OUTPUT")
        if len(outputs) != 1:
            return None
        if len(inputs) == 1:
            return inputs[0]
        clocks = [name for name in inputs if master["pins"][name]["use"] == "CLOCK"]
        return clocks[0] if len(clocks) == 1 else None

    def source(self, net):
        # Follow a net back through buffers and clock gates to a port
        for _ in range(200):
            driver = self.driver.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "PIN":
                return pin
            through = self.passes_through(instance)
            if through is None:
                return None
            net = self.net_of.get((instance, through))
        return None

    def origin(self, net):
        # Follow a net back through buffers, delay cells and inverters to the output that drives it, counting
        # inversions
        inversions = 0
        for _ in range(200):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN":
                return driver, inversions % 2
            instance, pin = driver
            master = self.master(instance)["name"]
            inputs = self.signal_pins(instance, "INPUT")
            if SEQUENTIAL.match(master) or len(inputs) != 1 or not master.startswith(("BUF", "HB", "INV")):
                return driver, inversions % 2
            inversions += master.startswith("INV")
            net = self.net_of.get((instance, inputs[0]))
        return None, 0

    def loads(self, net):
        # Find the pins that a net reaches through buffers
        found = []
        waiting = [net]
        while waiting:
            for instance, pin in self.sinks.get(waiting.pop(), []):
                master = "" if instance == "PIN" else self.master(instance)["name"]
                if master.startswith("BUF") and len(self.signal_pins(instance, "INPUT")) == 1:
                    output = self.signal_pins(instance, "OUTPUT")[0]
                    if (instance, output) in self.net_of:
                        waiting.append(self.net_of[(instance, output)])
                else:
                    found.append((instance, pin))
        return sorted(found)

    def reached(self, net):
        # Find the scan inputs and scan outputs that a net reaches through buffers
        flops = []
        ports = []
        waiting = [net]
        seen = set()
        while waiting:
            current = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.sinks.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out["):
                        ports.append(pin)
                elif pin == "SI" and SCAN_FLOP.match(self.master(instance)["name"]):
                    flops.append(instance)
                elif self.passes_through(instance) == pin and len(self.signal_pins(instance, "INPUT")) == 1:
                    output = self.signal_pins(instance, "OUTPUT")[0]
                    if (instance, output) in self.net_of:
                        waiting.append(self.net_of[(instance, output)])
        return flops, ports


def reset_synchronizers(root, design):
    # Find every instance path of the reset synchronizer from the top down
    sources = {}
    for name in design["files"]:
        with open(os.path.join(root, name)) as source:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", source.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            sources[match.group(1)] = match.group(2)
    if design["top"] not in sources:
        raise Unreadable(f"the RTL has no module {design['top']}")
    instance = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", re.M)
    found = []
    waiting = [(design["top"], "")]
    while waiting:
        module, path = waiting.pop()
        for match in instance.finditer(sources[module]):
            child, name = match.groups()
            if child == RESET_SYNCHRONIZER:
                found.append(path + name)
            elif child in sources:
                waiting.append((child, path + name + "."))
    return found


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


def area_of(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def close(first, second, tolerance=0.0015):
    return abs(first - second) <= tolerance


def check_outline(report, layout, floorplan):
    die = layout["die"]
    core = floorplan["core"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    same_die = all(close(value, expected) for value, expected in zip(die, floorplan["die"]))
    rows = layout["rows"]
    row_box = (min(row[0] for row in rows), min(row[1] for row in rows),
               max(row[2] for row in rows), max(row[3] for row in rows)) if rows else None
    rows_in_core = row_box is not None and all(close(value, expected, 0.06) for value, expected in zip(row_box, core))
    core_aspect = (core[2] - core[0]) / (core[3] - core[1])
    good = same_die and rows_in_core and abs(width / height - ASPECT) <= 0.01 * ASPECT
    report.result("outline", good,
                  f"die {width:.3f} x {height:.3f} um, aspect {width / height:.3f} (target {ASPECT}), "
                  f"core aspect {core_aspect:.3f}, die {'as' if same_die else 'NOT as'} described, "
                  f"rows {'span' if rows_in_core else 'do NOT span'} the described core")


def check_utilization(report, layout, masters, floorplan, target, tolerance):
    core = floorplan["core"]
    core_area = area_of(core)
    standard = 0.0
    macro = 0.0
    unplaced = 0
    filled = 0
    for component in layout["components"].values():
        size = masters[component["master"]]["size"]
        # Leave out the fill and decap cells that a routed layout holds
        if component["master"].startswith(("FILLER", "DECAP")):
            filled += 1
            continue
        if component["status"] == "UNPLACED":
            unplaced += 1
        if masters[component["master"]]["class"].startswith("BLOCK"):
            macro += size[0] * size[1]
        else:
            standard += size[0] * size[1]
    utilization = 100 * (standard + macro) / core_area
    rows_only = 100 * standard / (core_area - macro)
    sized = 100 * floorplan["sized_from"]["utilization"]
    good = abs(utilization - target) <= tolerance and abs(sized - target) <= 0.5 and unplaced == 0
    report.result("utilization", good,
                  f"cells and SRAMs over the core {utilization:.2f}% (target {target:g}% +- {tolerance:g} "
                  f"points), standard cells over the core less SRAMs {rows_only:.2f}%, sized at {sized:.2f}%, "
                  f"core {core_area:.1f} um2, standard cells {standard:.1f} um2, SRAMs {macro:.1f} um2, "
                  f"{unplaced} cells unplaced" + (f", {filled} fill and decap cells left out" if filled else ""))


def pin_side(master, orientation, origin):
    # Find the edge of a placed macro that holds its signal pins
    rects = [rect for pin in master["pins"].values() if pin["use"] not in ("POWER", "GROUND")
             for rect in pin["rects"]]
    placed = [placed_rect(rect, master["size"], orientation, origin) for rect in rects]
    body = placed_rect((0, 0) + master["size"], master["size"], orientation, origin)
    left = min(rect[0] for rect in placed)
    right = max(rect[2] for rect in placed)
    if close(left, body[0], 0.05) and right - body[0] < 0.2 * (body[2] - body[0]):
        return "west", body
    if close(right, body[2], 0.05) and body[2] - left < 0.2 * (body[2] - body[0]):
        return "east", body
    return None, body


def pin_middle_y(master, names, orientation, origin):
    rects = [placed_rect(rect, master["size"], orientation, origin)
             for name, pin in master["pins"].items() if re.match(names, name) for rect in pin["rects"]]
    return sum((rect[1] + rect[3]) / 2 for rect in rects) / len(rects)


def check_macros(report, layout, masters, floorplan):
    sram = floorplan["sram"]
    described = {(macro["bank"], macro["index"]): macro for macro in floorplan["macros"]}
    placed = {}
    faults = []
    for name, component in layout["components"].items():
        if component["master"] != sram:
            continue
        match = re.search(r"g_(sample|label)_bank\[(\d+)\]", name)
        if not match:
            faults.append(f"{name} belongs to no bank")
            continue
        placed[(match.group(1), int(match.group(2)))] = (name, component)
    if set(placed) != set(described):
        faults.append(f"{len(placed)} SRAMs placed, {len(described)} described")

    # Compare each SRAM with its description
    for key, (name, component) in sorted(placed.items()):
        spot = described.get(key)
        if spot is None:
            continue
        origin = component["origin"]
        if origin is None or not (close(origin[0], spot["x"]) and close(origin[1], spot["y"])):
            faults.append(f"{key[0]} bank {key[1]} at {origin}, described at ({spot['x']}, {spot['y']})")
        if component["orientation"] != spot["orientation"]:
            faults.append(f"{key[0]} bank {key[1]} in {component['orientation']}, described in {spot['orientation']}")
        if component["status"] != "FIXED":
            faults.append(f"{key[0]} bank {key[1]} is {component['status']}, not FIXED")
    report.result("macro places", not faults and len(placed) == len(described) > 0,
                  f"{len(placed)} SRAMs at their described places and orientations" if not faults
                  else "; ".join(faults[:6]))

    # Check the two rows, their orientations and the label banks at the east ends
    faults = []
    core = floorplan["core"]
    middle = (core[1] + core[3]) / 2
    master = masters[sram]
    rows = {"north": [], "south": []}
    for key, (name, component) in placed.items():
        if component["origin"] is None:
            continue
        row = "north" if component["origin"][1] > middle else "south"
        rows[row].append((key, component))
        allowed = ("N", "FN") if row == "north" else ("FS", "S")
        if component["orientation"] not in allowed:
            faults.append(f"{key[0]} bank {key[1]} in the {row} row is {component['orientation']}")
        read = pin_middle_y(master, r"rd_out\[", component["orientation"], component["origin"])
        clock = pin_middle_y(master, r"clk$", component["orientation"], component["origin"])
        toward_band = read < clock if row == "north" else read > clock
        if not toward_band:
            faults.append(f"{key[0]} bank {key[1]} has its read data away from the band")
    # Each row holds the described banks in line, and a row's label bank stands at its east end
    for row, members in rows.items():
        expected = sum(1 for macro in floorplan["macros"] if (macro["y"] > middle) == (row == "north"))
        if len(members) != expected or len({round(component["origin"][1], 3) for _, component in members}) != 1:
            faults.append(f"the {row} row holds {len(members)} SRAMs, not {expected} in line")
            continue
        eastmost = max(members, key=lambda member: member[1]["origin"][0])[0]
        labels = [key for key, _ in members if key[0] == "label"]
        if labels and eastmost[0] != "label":
            faults.append(f"the {row} row ends in {eastmost[0]} bank {eastmost[1]}, not its label bank")
    report.result("macro rows", not faults,
                  "north row N and FN, south row FS and S, read data toward the band, each label bank at its "
                  "row's east end" if not faults else "; ".join(faults[:6]))
    return placed


def check_blockages(report, layout, masters, floorplan, placed):
    # Look for the halo of every SRAM and a placement blockage in its pin escape, beyond the halo
    halo = floorplan["halo_um"]
    escape = floorplan["pin_escape_um"]
    master = masters[floorplan["sram"]]
    covered = 0
    faults = []
    edges = {}
    for key, (name, component) in sorted(placed.items()):
        if component["halo"] is None or not all(close(value, halo) for value in component["halo"]):
            faults.append(f"{key[0]} bank {key[1]} has the halo {component['halo']}, not {halo} um")
        side, body = pin_side(master, component["orientation"], component["origin"])
        if side is None:
            faults.append(f"{key[0]} bank {key[1]} has no pin edge")
            continue
        if side == "west":
            region = (body[0] - halo - escape, body[1], body[0] - halo, body[3])
        else:
            region = (body[2] + halo, body[1], body[2] + halo + escape, body[3])
        edges[key] = (side, body)
        share = sum(overlap(region, blockage) for blockage in layout["blockages"]) / area_of(region)
        if share >= 0.9:
            covered += 1
        else:
            faults.append(f"{key[0]} bank {key[1]} pin escape {100 * share:.0f}% blocked")

    # Measure the channels that pin edges face, against those of the description
    channels = measure_channels(edges)
    described = {}
    for macro in floorplan["macros"]:
        origin = (macro["x"], macro["y"])
        described[(macro["bank"], macro["index"])] = pin_side(master, macro["orientation"], origin)
    expected = measure_channels(described)
    if len(expected) == 0:
        faults.append("the description has no channel")
    widths = sorted({round(width, 3) for width in channels})
    report.result("keep-outs", not faults and covered == len(placed) and len(channels) == len(expected),
                  f"{len(placed)} SRAMs with {halo} um halos, {covered} of {len(placed)} pin escapes blocked, "
                  f"{len(layout['blockages'])} placement blockages, "
                  f"{len(channels)} channels {widths} um wide"
                  + ("" if not faults else "; " + "; ".join(faults[:6])))


def measure_channels(edges):
    # Take the gap between each pin edge and the next macro that it faces in its row, once for each gap
    gaps = set()
    for key, (side, body) in edges.items():
        row = [other_body for other, (_, other_body) in edges.items() if other != key and close(other_body[1], body[1])]
        if side == "west":
            facing = [other for other in row if other[2] <= body[0] + 0.001]
            if facing:
                gaps.add((round(body[1], 3), round(max(other[2] for other in facing), 3), round(body[0], 3)))
        elif side == "east":
            facing = [other for other in row if other[0] >= body[2] - 0.001]
            if facing:
                gaps.add((round(body[1], 3), round(body[2], 3), round(min(other[0] for other in facing), 3)))
    return [east - west for _, west, east in sorted(gaps)]


def pin_box(pin):
    boxes = [placed_rect(shape, (0, 0), pin["orientation"], (0, 0)) for _, shape in pin["shapes"]]
    x, y = pin["origin"]
    return (min(box[0] for box in boxes) + x, min(box[1] for box in boxes) + y,
            max(box[2] for box in boxes) + x, max(box[3] for box in boxes) + y)


def edge_of(box, die):
    sides = [("west", box[0] <= die[0] + 0.001), ("east", box[2] >= die[2] - 0.001),
             ("south", box[1] <= die[1] + 0.001), ("north", box[3] >= die[3] - 0.001)]
    touching = [side for side, touches in sides if touches]
    return touching[0] if len(touching) == 1 else None


def check_pins(report, layout, floorplan):
    die = layout["die"]
    faults = []
    counts = {}
    where = {}
    for name, pin in sorted(layout["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        expected = next((edge for pattern, edge in PIN_EDGES if pattern.match(name)), None)
        box = pin_box(pin)
        actual = edge_of(box, die)
        where[name] = box
        if expected is None:
            faults.append(f"{name} has no edge in the specification")
        elif actual != expected:
            faults.append(f"{name} on the {actual or 'inside'} edge, not {expected}")
        counts[expected] = counts.get(expected, 0) + 1
    summary = ", ".join(f"{counts.get(edge, 0)} {edge}" for edge in ("west", "north", "south", "east"))
    report.result("pin edges", not faults, f"{len(where)} pins, {summary}"
                  + ("" if not faults else "; " + "; ".join(faults[:6]) + f" ({len(faults)} in all)"))

    # Compare each pin with its place in the description
    faults = []
    described = 0
    for group in floorplan["pins"]:
        for position, port in enumerate(group["ports"]):
            described += 1
            along = group["start"] + position * group["pitch"]
            box = where.get(port)
            if box is None:
                faults.append(f"{port} is missing")
                continue
            middle = (box[1] + box[3]) / 2 if group["edge"] in ("west", "east") else (box[0] + box[2]) / 2
            if edge_of(box, die) != group["edge"] or not close(middle, along, 0.002):
                faults.append(f"{port} at {middle:.3f} on the {edge_of(box, die)} edge, "
                              f"described at {along:.3f} on the {group['edge']} edge")
    extra = sorted(set(where) - {port for group in floorplan["pins"] for port in group["ports"]})
    report.result("pin places", not faults and not extra and described == len(where),
                  f"{described} described pins in place" if not faults and not extra
                  else "; ".join((faults + [f"{port} is not described" for port in extra])[:6]))

    # Check the clock pins' places on the south edge
    faults = []
    middle = (die[0] + die[2]) / 2
    for port in ("core_clk", "core_rst_n"):
        box = where.get(port)
        offset = abs((box[0] + box[2]) / 2 - middle) if box else None
        if offset is None or offset > 0.1 * (die[2] - die[0]):
            faults.append(f"{port} is {offset if offset is None else round(offset, 3)} um from the middle")
    bus = [(box[0] + box[2]) / 2 for name, box in where.items()
           if re.match(r"^h\w+", name) and edge_of(box, die) == "south"]
    for port in ("fabric_clk", "fabric_rst_n"):
        box = where.get(port)
        if not bus or box is None or not min(bus) < (box[0] + box[2]) / 2 < max(bus):
            faults.append(f"{port} is not among the AHB pins")
    core_box = where.get("core_clk")
    offset = abs((core_box[0] + core_box[2]) / 2 - middle) if core_box else 0.0
    report.result("clock pins", not faults,
                  f"core_clk {offset:.3f} um from the middle of the south edge, fabric clock and reset among the "
                  f"AHB pins" if not faults else "; ".join(faults))


def check_scan(report, layout, netlist, clocks, synchronizers, chains_stitched, taken):
    flops = {}
    for name, component in layout["components"].items():
        if SEQUENTIAL.match(component["master"]):
            flops[name] = component["master"]
    # A spare flop that a metal fix has taken counts as a scan flop of the design
    missing_taken = sorted(set(taken) - set(flops))
    if missing_taken:
        raise Unreadable(f"no spare flop {', '.join(missing_taken)} to count as taken")
    spares = sorted(name for name in flops if name.startswith(SPARE_PREFIX) and name not in taken)
    for name in spares:
        del flops[name]
    kept = {name for name in flops if any(name.startswith(path + ".") for path in synchronizers)}
    missing = [path for path in synchronizers if not any(name.startswith(path + ".") for name in kept)]
    plain = sorted(name for name, master in flops.items() if not SCAN_FLOP.match(master) and name not in kept)
    scan = sorted(name for name, master in flops.items() if SCAN_FLOP.match(master))

    # Find each scan flop's clock and scan enable
    domains = {}
    unclocked = []
    unenabled = []
    for name in scan:
        clock = netlist.source(netlist.net_of.get((name, "CLK")))
        if clock not in clocks:
            unclocked.append(name)
        domains[name] = clock
        if netlist.source(netlist.net_of.get((name, "SE"))) != "scan_en":
            unenabled.append(name)
    by_clock = ", ".join(f"{sum(1 for clock in domains.values() if clock == name)} on {name}" for name in clocks)
    faults = [f"{name} ({flops[name]}) is no scan flop" for name in plain[:4]]
    faults += [f"no flop of the reset synchronizer {path}" for path in missing]
    faults += [f"{name} has no clock from a clock port" for name in unclocked[:2]]
    faults += [f"{name} takes no scan enable from scan_en" for name in unenabled[:2]]
    report.result("scan flops", not plain and not missing and not unclocked and not unenabled and scan,
                  f"{len(scan)} scan flops ({by_clock}), {len(kept)} reset synchronizer flops kept plain, "
                  f"{len(plain)} other plain flops"
                  + ("" if not faults else "; " + "; ".join(faults)))

    # Hold each spare flop off the chains, its data, scan input and enable tied low and its output open
    faults = []
    for name in spares:
        if netlist.source(netlist.net_of.get((name, "CLK"))) not in clocks:
            faults.append(f"{name} has no clock from a clock port")
        for pin in ("D", "SI", "SE"):
            driver = netlist.driver.get(netlist.net_of.get((name, pin)))
            if not driver or driver[0] == "PIN" or not netlist.master(driver[0])["name"].startswith("TIELO"):
                faults.append(f"{name} {pin} is not tied low")
        if netlist.sinks.get(netlist.net_of.get((name, "QN"))):
            faults.append(f"{name} drives a load")
    report.result("spare flops", not faults,
                  f"{len(spares)} spare flops off the chains, clocked, inputs tied low, outputs open"
                  if not faults else "; ".join(faults[:4]))

    # Decide whether the chains are stitched
    tied = 0
    for name in scan:
        driver = netlist.driver.get(netlist.net_of.get((name, "SI")))
        if driver and driver[0] != "PIN" and netlist.master(driver[0])["name"].startswith("TIE"):
            tied += 1
    if scan and tied == len(scan):
        if chains_stitched:
            report.result("scan chains", False, f"not stitched, all {tied} scan inputs are tied")
        else:
            report.open_item("scan chains", f"chains not stitched yet, all {tied} scan inputs are tied; "
                             "not checked (give --chains-stitched once the flow stitches them)")
        return

    # Follow each chain from its scan input to its scan output
    faults = []
    on_chain = {}
    lengths = []
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        net = layout["pins"].get(port, {}).get("net")
        chain_clocks = set()
        length = 0
        while net is not None:
            reached, ports = netlist.reached(net)
            if len(reached) + len(ports) != 1:
                faults.append(f"chain {index} forks or ends after {length} flops "
                              f"({len(reached)} scan inputs, ports {ports})")
                break
            if ports:
                if ports[0] != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends at {ports[0]}")
                break
            flop = reached[0]
            if flop in on_chain:
                faults.append(f"{flop} is on chains {on_chain[flop]} and {index}")
                break
            on_chain[flop] = index
            chain_clocks.add(domains.get(flop))
            length += 1
            outputs = netlist.signal_pins(flop, "OUTPUT")
            net = next((netlist.net_of[(flop, pin)] for pin in outputs if (flop, pin) in netlist.net_of), None)
        lengths.append(length)
        if len(chain_clocks) > 1:
            faults.append(f"chain {index} mixes {sorted(str(clock) for clock in chain_clocks)}")
    off_chain = len(scan) - len(on_chain)
    if off_chain:
        faults.append(f"{off_chain} scan flops are on no chain")
    report.result("scan chains", not faults,
                  f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {len(on_chain)} flops, "
                  f"one clock each" if not faults else "; ".join(faults[:6]))


def check_sram_gates(report, layout, netlist, cell):
    # Hold each SRAM clock pin behind its own gate, enabled by the bank's enable register and opened by test_mode
    faults = []
    macros = sorted(name for name, component in layout["components"].items()
                    if component["master"].startswith("fakeram"))
    for macro in macros:
        # The tree builder may put clock buffers between the gate and the pin
        driver = netlist.origin(netlist.net_of.get((macro, "clk")))
        gate = macro[:-len("u_macro")] + "u_gate.u_icg" if macro.endswith(".u_macro") else None
        if driver != ((gate, "GCLK"), 0):
            faults.append(f"{macro} clk is driven by {driver[0]}, not by {gate}")
            continue
        if netlist.master(gate)["name"] != cell:
            faults.append(f"{gate} is a {netlist.master(gate)['name']}, not a {cell}")
        if netlist.loads(netlist.net_of.get((gate, "GCLK"))) != [(macro, "clk")]:
            faults.append(f"{gate} drives more than {macro} clk")
        if netlist.source(netlist.net_of.get((gate, "CLK"))) != "core_clk":
            faults.append(f"{gate} CLK does not come from core_clk")
        if netlist.source(netlist.net_of.get((gate, "SE"))) != "test_mode":
            faults.append(f"{gate} SE does not come from test_mode")
        enable = netlist.origin(netlist.net_of.get((gate, "ENA")))
        if enable[0] is None or enable != netlist.origin(netlist.net_of.get((macro, "ce_in"))):
            faults.append(f"{gate} ENA and {macro} ce_in come from different drivers")
        elif enable[0][0] == "PIN" or not SEQUENTIAL.match(netlist.master(enable[0][0])["name"]):
            faults.append(f"{gate} ENA comes from {enable[0][0]}, no register")
    report.result("sram gates", macros and not faults,
                  f"{len(macros)} SRAM clock pins, each behind its own {cell} with the bank's enable register and "
                  f"test_mode" + ("" if not faults else "; " + "; ".join(faults[:4])))


def check_layers(report, layout, layers, flow_folder):
    # Read the routing layers that the flow sets
    faults = []
    settings = []
    for path in sorted(glob.glob(os.path.join(flow_folder, "*.tcl"))):
        with open(path) as script:
            text = script.read()
        for match in re.finditer(r"^\s*set_routing_layers\b([^\n]*)", text, re.M):
            for kind, bottom, top in re.findall(r"-(signal|clock)\s+(\w+)-(\w+)", match.group(1)):
                settings.append(f"{kind} {bottom}-{top} ({os.path.basename(path)})")
                if bottom not in SIGNAL_LAYERS or top not in SIGNAL_LAYERS:
                    faults.append(f"the flow routes {kind} nets on {bottom}-{top}")
        for option, layer in re.findall(r"-(top_routing_layer|max_routing_layer|max_layer)\s+(\w+)", text):
            settings.append(f"{option} {layer} ({os.path.basename(path)})")
            if layer not in SIGNAL_LAYERS:
                faults.append(f"{os.path.basename(path)} sets {option} {layer}")
    if not settings:
        faults.append("the flow sets no routing layers")
    for layer in SIGNAL_LAYERS + POWER_LAYERS:
        if layer not in layers:
            faults.append(f"the technology has no routing layer {layer}")

    # Check the layers of the signal pins and wires in the layout
    pin_layers = set()
    for name, pin in layout["pins"].items():
        for layer, _ in pin["shapes"]:
            if pin["use"] in ("POWER", "GROUND"):
                if layer not in POWER_LAYERS:
                    faults.append(f"supply pin {name} on {layer}")
            else:
                pin_layers.add(layer)
                if layer not in SIGNAL_LAYERS:
                    faults.append(f"pin {name} on {layer}")
    wire_layers = set()
    for net, found in layout["wire_layers"].items():
        wire_layers |= found
        for layer in found - set(SIGNAL_LAYERS):
            faults.append(f"net {net} is routed on {layer}")

    # Check that the supply meshes use the two top layers and nothing else does
    supplies = {name for name, pin in layout["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for net, found in layout["special_layers"].items():
        if net not in supplies and found & set(POWER_LAYERS):
            faults.append(f"special net {net} on {sorted(found & set(POWER_LAYERS))}")
    for net in sorted(supplies):
        found = layout["special_layers"].get(net, set())
        if not set(POWER_LAYERS) <= found:
            faults.append(f"supply {net} has no mesh on {' and '.join(POWER_LAYERS)}")
    report.result("routing layers", not faults,
                  f"flow settings {', '.join(settings) or 'none'}; signal pins on {', '.join(sorted(pin_layers))}; "
                  f"signal wires on {', '.join(sorted(wire_layers)) or 'none yet'}; "
                  f"{' and '.join(sorted(supplies))} meshes on {' and '.join(POWER_LAYERS)}"
                  + ("" if not faults else "; " + "; ".join(faults[:6])))


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets.")
    parser.add_argument("--def", dest="layout", default=os.path.join(root, "build/flow/3_place.def"),
                        help="the placed layout")
    parser.add_argument("--floorplan", default=os.path.join(root, "flow/floorplan.json"),
                        help="the floorplan description")
    parser.add_argument("--design", default=os.path.join(root, "design.json"),
                        help="the design description, for the RTL files and clocks")
    parser.add_argument("--flow", default=os.path.join(root, "flow"), help="folder of the flow's Tcl scripts")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"),
                        help="folder of the technology, cell and SRAM LEF")
    parser.add_argument("--utilization", type=float, default=51.0,
                        help="target of cells and SRAMs over the core, in percent")
    parser.add_argument("--tolerance", type=float, default=3.0,
                        help="points by which the layout may differ from the target, since placement adds "
                             "taps and buffers to the netlist on which the core was sized")
    parser.add_argument("--chains-stitched", action="store_true",
                        help="fail unless the scan chains are stitched")
    parser.add_argument("--sram-gates", default="",
                        help="the clock gate cell that must drive each SRAM clock pin alone")
    parser.add_argument("--taken-spares", default="",
                        help="spare flops that a metal fix has taken, as names parted by commas")
    arguments = parser.parse_args()

    report = Report()
    try:
        # Read the inputs
        print(f"check_floorplan: reading {arguments.layout}", flush=True)
        layers, sites, masters = read_lef([os.path.join(arguments.lef, name)
                                    for name in (TECHNOLOGY_LEF,) + CELL_LEFS + SRAM_LEFS])
        layout = read_def(arguments.layout, sites)
        with open(arguments.floorplan) as description:
            floorplan = json.load(description)
        with open(arguments.design) as description:
            design = json.load(description)
        unknown = sorted({component["master"] for component in layout["components"].values()} - set(masters))
        if unknown:
            raise Unreadable(f"no LEF for {', '.join(unknown[:5])}")
        netlist = Netlist(layout, masters)
        synchronizers = reset_synchronizers(root, design)
        print(f"check_floorplan: {len(layout['components'])} cells, {len(layout['pins'])} pins, "
              f"{len(layout['nets'])} nets, reset synchronizers {', '.join(synchronizers)}", flush=True)

        # Hold the layout to each target
        check_outline(report, layout, floorplan)
        check_utilization(report, layout, masters, floorplan, arguments.utilization, arguments.tolerance)
        placed = check_macros(report, layout, masters, floorplan)
        check_blockages(report, layout, masters, floorplan, placed)
        check_pins(report, layout, floorplan)
        clocks = [clock["port"] for clock in design["clocks"]]
        check_scan(report, layout, netlist, clocks, synchronizers, arguments.chains_stitched,
                   [name for name in arguments.taken_spares.split(",") if name])
        if arguments.sram_gates:
            check_sram_gates(report, layout, netlist, arguments.sram_gates)
        check_layers(report, layout, layers, arguments.flow)
    except (OSError, ValueError, KeyError, IndexError, TypeError, Unreadable) as error:
        print(f"FAIL input: cannot read the inputs: {type(error).__name__}: {error}", flush=True)
        sys.exit(1)

    print(f"check_floorplan: {len(report.passed)} passed, {len(report.failed)} failed, {len(report.unmet)} unmet"
          + (f" ({', '.join(report.unmet)})" if report.unmet else ""))
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
