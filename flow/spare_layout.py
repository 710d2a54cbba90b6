# Layout reader for the spare cell scripts

import collections
import re

# The SRAMs of the revisions, with their orientation-free sizes in um
SRAM_SIZES = {"fakeram_256x128": (16.72, 84.0), "fakeram7_256x256": (33.25, 84.0)}
SPARE_PREFIX = "spare_"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BIN_UM = 5.0


class LayoutError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_def(path, nets=False):
    # Read the components, and optionally the nets' connections, of a DEF
    try:
        handle = open(path)
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error}")
    scale = None
    cells = {}
    macros = []
    connections = {}
    section = None
    statement = ""
    net = None
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                scale = float(words[3])
                continue
            if words[0] == "COMPONENTS":
                section = "components"
                continue
            if words[0] == "NETS":
                section = "nets"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue

            # Gather a component statement up to its semicolon
            if section == "components":
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                parts = statement.split()
                statement = ""
                if len(parts) < 3 or parts[0] != "-":
                    raise LayoutError(f"{path}: unreadable component line: {line.strip()}")
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(parts))
                name = unescape(parts[1])
                master = parts[2]
                if match is None:
                    cells[name] = {"master": master, "origin": None, "status": "UNPLACED"}
                    continue
                if scale is None:
                    raise LayoutError(f"{path}: no UNITS line before COMPONENTS")
                x = int(match.group(2)) / scale
                y = int(match.group(3)) / scale
                cells[name] = {"master": master, "origin": (x, y), "status": match.group(1),
                               "orientation": match.group(4)}
                if master in SRAM_SIZES:
                    macros.append(((x, y), name))
                continue

            # Gather each net's connections, which stand ahead of its first option
            if section == "nets" and nets:
                if words[0] == "-":
                    net = unescape(words[1])
                    connections[net] = []
                    text = line.split(None, 2)[2] if len(words) > 2 else ""
                elif net is not None:
                    text = line
                else:
                    continue
                head = text.split("+")[0].split(";")[0]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    connections[net].append((unescape(instance), pin))
                if "+" in text or ";" in text:
                    net = None
    if scale is None or not cells:
        raise LayoutError(f"{path}: no UNITS or no COMPONENTS section")
    if nets and not connections:
        raise LayoutError(f"{path}: no NETS section")

    # Take each SRAM's box from its orientation-free size
    boxes = []
    for (x, y), name in macros:
        master = cells[name]["master"]
        width, height = SRAM_SIZES[master]
        if cells[name]["orientation"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append(((x, y, x + width, y + height), master))
    return {"scale": scale, "cells": cells, "macros": boxes, "nets": connections}


def is_logic(name, master):
    return master not in SRAM_SIZES and not PHYSICAL.match(master) and not name.startswith(SPARE_PREFIX)


UNITS = {
    "u_lanes": "lanes",
    "u_window": "window",
    "g_sample_bank": "window",
    "g_label_bank": "window",
    "u_phase": "phase",
    "u_power": "power",
    "u_regs": "registers",
    "u_sequencer": "sequencer",
    "u_core_reset_sync": "sequencer",
    "u_fabric_reset_sync": "registers",
    "u_core_reset_to_fabric": "registers",
    "u_fabric_reset_to_core": "sequencer",
    "u_capture": "capture",
}


def unit_bins(layout, units=UNITS):
    # Vote each 5 um bin to the unit with most named cells in it
    votes = collections.defaultdict(collections.Counter)
    logic = {}
    for name, cell in layout["cells"].items():
        if cell["origin"] is None or not is_logic(name, cell["master"]):
            continue
        logic[name] = cell["origin"]
        unit = units.get(name.split(".")[0])
        if unit is not None:
            where = (int(cell["origin"][0] // BIN_UM), int(cell["origin"][1] // BIN_UM))
            votes[where][unit] += 1
    if not votes:
        raise LayoutError("no cell carries a unit's name")
    owner = {where: counter.most_common(1)[0][0] for where, counter in votes.items()}

    # Spread the votes outwards to the bins without a named cell
    queue = collections.deque(sorted(owner))
    while queue:
        x, y = queue.popleft()
        for step in ((1, 0), (-1, 0), (0, 1), (0, -1)):
            where = (x + step[0], y + step[1])
            if where not in owner and -1 <= where[0] <= 200 and -1 <= where[1] <= 200:
                owner[where] = owner[(x, y)]
                queue.append(where)

    return logic, owner


def unit_at(owner, point):
    # Give the unit of the bin that holds a point, or of the nearest bin with one
    where = (int(point[0] // BIN_UM), int(point[1] // BIN_UM))
    if where in owner:
        return owner[where]
    return owner[min(owner, key=lambda bin: abs(bin[0] - where[0]) + abs(bin[1] - where[1]))]


def unit_of_cells(layout, units=UNITS):
    # Give every cell its own unit, or its bin's
    logic, owner = unit_bins(layout, units)
    result = {}
    for name, origin in logic.items():
        unit = units.get(name.split(".")[0])
        result[name] = unit if unit is not None else unit_at(owner, origin)
    return result
