#!/usr/bin/env python3
# Abstract and timing model comparison of two revisions

import argparse
import difflib
import math
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
ARC_KEYS = ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when")
STRUCTURE = ("direction", "clock", "bus_type")
GROUPS = ("capture", "label", "ahb", "clock", "reset", "test", "supply", "other", "library")
LIMITED = ("capture", "label")
PIN_CAPACITANCE = ("capacitance", "rise_capacitance", "fall_capacitance", "rise_capacitance_range",
                   "fall_capacitance_range")
SAME = 1e-9
SHOWN = 20

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"[^"\n]*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)
PUNCTUATION = set("(){}:;,")


class Unreadable(Exception):
    pass


class Incomparable(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.simple = {}
        self.complex = []
        self.groups = []


class Table:
    def __init__(self, variables, indices, values):
        self.variables = variables
        self.indices = indices
        self.values = values

    def at(self, point):
        # Interpolate linearly on each axis
        if not self.indices:
            return self.values
        if len(self.indices) == 1:
            return along(self.indices[0], self.values, point[0])
        rows = [along(self.indices[1], row, point[1]) for row in self.values]
        return along(self.indices[0], rows, point[0])


def along(index, values, x):
    if len(index) == 1:
        return values[0]
    low = 0
    while low < len(index) - 2 and x > index[low + 1]:
        low += 1
    x0, x1 = index[low], index[low + 1]
    return values[low] + (values[low + 1] - values[low]) * (x - x0) / (x1 - x0)


# Liberty reading

def tokens(text, path):
    found = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        word = match.group()
        if word[0].isspace() or word.startswith("/*") or word == "\\\n":
            continue
        found.append((word, match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise Unreadable(f"{path}:{line}: cannot read '{text[position:position + 20].splitlines()[0]}'")
    return found


def parse_liberty(path):
    with open(path) as stream:
        text = stream.read()
    words = tokens(text, path)
    count = len(words)

    def where(index):
        offset = words[index][1] if index < count else len(text)
        return f"{path}:{text.count(chr(10), 0, offset) + 1}"

    def word(index):
        if index >= count:
            raise Unreadable(f"{path}: the file ends inside a group")
        return words[index][0]

    def value(index):
        item = word(index)
        if item in PUNCTUATION:
            raise Unreadable(f"{where(index)}: expected a value, found '{item}'")
        return item[1:-1] if item.startswith('"') else item

    def body(index, group):
        while True:
            item = word(index)
            if item == "}":
                return index + 1
            name = value(index)
            mark = word(index + 1)
            if mark == ":":
                if name in group.simple:
                    raise Unreadable(f"{where(index)}: '{name}' is set twice in {group.kind}")
                group.simple[name] = value(index + 2)
                if word(index + 3) != ";":
                    raise Unreadable(f"{where(index + 3)}: expected ';' after '{name}'")
                index += 4
                continue
            if mark != "(":
                raise Unreadable(f"{where(index + 1)}: expected ':' or '(' after '{name}', found '{mark}'")
            args = []
            index += 2
            while word(index) != ")":
                args.append(value(index))
                index += 1
                if word(index) == ",":
                    index += 1
                elif word(index) != ")":
                    raise Unreadable(f"{where(index)}: expected ',' or ')' in {name}(), found '{word(index)}'")
            index += 1
            if word(index) == ";":
                group.complex.append((name, args, where(index)))
                index += 1
            elif word(index) == "{":
                child = Group(name, args, where(index))
                group.groups.append(child)
                index = body(index + 1, child)
            else:
                raise Unreadable(f"{where(index)}: expected ';' or '{{' after {name}(), found '{word(index)}'")

    top = Group("file", [], f"{path}:1")
    words.append(("}", len(text)))
    count += 1
    end = body(0, top)
    if end != count:
        raise Unreadable(f"{where(end - 1)}: a '}}' closes nothing")
    if len(top.groups) != 1 or top.groups[0].kind != "library" or top.simple or top.complex:
        raise Unreadable(f"{path}: expected exactly one library group")
    return top.groups[0]


def numbers(text, where):
    try:
        result = [float(item) for item in text.split(",")]
    except ValueError:
        raise Unreadable(f"{where}: '{text[:40]}' is not a list of numbers")
    if not all(math.isfinite(item) for item in result):
        raise Unreadable(f"{where}: '{text[:40]}' holds a value that is not finite")
    return result


def read_template(group):
    if len(group.args) != 1:
        raise Unreadable(f"{group.line}: a template takes one name")
    variables = []
    for position in (1, 2, 3):
        if f"variable_{position}" in group.simple:
            variables.append(group.simple[f"variable_{position}"])
    extra = set(group.simple) - {f"variable_{position}" for position in (1, 2, 3)}
    if extra or group.groups:
        raise Unreadable(f"{group.line}: template {group.args[0]} has more than variables and indices")
    indices = {}
    for name, args, where in group.complex:
        if name not in ("index_1", "index_2", "index_3") or len(args) != 1 or name in indices:
            raise Unreadable(f"{where}: cannot read '{name}' in template {group.args[0]}")
        indices[name] = numbers(args[0], where)
    return variables, indices


def read_table(group, templates, where_arc):
    if len(group.args) != 1:
        raise Unreadable(f"{group.line}: {group.kind} of {where_arc} takes one template name")
    template = group.args[0]
    if group.simple or group.groups:
        raise Unreadable(f"{group.line}: {group.kind} of {where_arc} has more than indices and values")
    if template == "scalar":
        variables, indices = [], {}
    elif template in templates:
        variables, indices = templates[template]
        indices = dict(indices)
    else:
        raise Unreadable(f"{group.line}: {group.kind} of {where_arc} names the unknown template {template}")
    rows = None
    for name, args, where in group.complex:
        label = f"{where}: {name} of {group.kind} of {where_arc}"
        if name in ("index_1", "index_2", "index_3") and len(args) == 1:
            indices[name] = numbers(args[0], label)
        elif name == "values" and rows is None:
            rows = [numbers(arg, label) for arg in args]
        else:
            raise Unreadable(f"{where}: cannot read '{name}' in {group.kind} of {where_arc}")
    if rows is None:
        raise Unreadable(f"{group.line}: {group.kind} of {where_arc} has no values")
    axes = [indices.get(f"index_{position}") for position in range(1, len(variables) + 1)]
    if None in axes or len(indices) != len(variables):
        raise Unreadable(f"{group.line}: {group.kind} of {where_arc} has indices that do not match its variables")
    for axis in axes:
        if any(later <= earlier for earlier, later in zip(axis, axis[1:])):
            raise Unreadable(f"{group.line}: {group.kind} of {where_arc} has an index that does not rise")
    shape = " by ".join(str(len(axis)) for axis in axes) or "1"
    bad = Unreadable(f"{group.line}: {group.kind} of {where_arc} does not hold {shape} values")
    if not axes:
        if len(rows) != 1 or len(rows[0]) != 1:
            raise bad
        return Table((), (), rows[0][0])
    if len(axes) == 1:
        if len(rows) != 1 or len(rows[0]) != len(axes[0]):
            raise bad
        return Table(tuple(variables), tuple(axes), rows[0])
    if len(axes) == 2:
        if len(rows) != len(axes[0]) or any(len(row) != len(axes[1]) for row in rows):
            raise bad
        return Table(tuple(variables), tuple(axes), rows)
    raise Unreadable(f"{group.line}: {group.kind} of {where_arc} has three variables, which are not read here")


def arc_name(key):
    related, kind, sense, condition, when = key
    parts = [related or "(no related pin)", kind]
    if sense:
        parts.append(sense)
    if condition:
        parts.append(f"sdf_cond {condition}")
    if when:
        parts.append(f"when {when}")
    return " ".join(parts)


def read_port(group, templates, types, ports):
    if len(group.args) != 1:
        raise Unreadable(f"{group.line}: {group.kind} takes one name")
    name = group.args[0]
    if name in ports:
        raise Unreadable(f"{group.line}: pin {name} appears twice")
    attributes = dict(group.simple)
    if "bus_type" in attributes:
        width = types.get(attributes["bus_type"])
        if width is None:
            raise Unreadable(f"{group.line}: bus {name} names the unknown type {attributes['bus_type']}")
        attributes["bus_type"] = width
    for attribute, args, where in group.complex:
        if attribute in attributes:
            raise Unreadable(f"{where}: '{attribute}' is set twice in pin {name}")
        attributes[attribute] = ",".join(args)
    arcs = {}
    ports[name] = {"kind": group.kind, "attributes": attributes, "arcs": arcs}
    for child in group.groups:
        if group.kind == "bus" and child.kind == "pin":
            read_port(child, templates, types, ports)
            continue
        if child.kind != "timing" or group.kind == "pg_pin":
            raise Unreadable(f"{child.line}: {child.kind}() in pin {name} is not read here")
        if child.args or child.complex:
            raise Unreadable(f"{child.line}: timing() of pin {name} has arguments or complex attributes")
        extra = set(child.simple) - set(ARC_KEYS)
        if extra:
            raise Unreadable(f"{child.line}: timing() of pin {name} sets {', '.join(sorted(extra))}, "
                             "which is not read here")
        key = tuple(child.simple.get(item, "") for item in ARC_KEYS)
        if key in arcs:
            raise Unreadable(f"{child.line}: pin {name} has two arcs {arc_name(key)}")
        tables = {}
        for table in child.groups:
            if table.kind not in TABLES:
                raise Unreadable(f"{table.line}: {table.kind}() in an arc of pin {name} is not read here")
            if table.kind in tables:
                raise Unreadable(f"{table.line}: {table.kind} appears twice in arc {arc_name(key)} of pin {name}")
            tables[table.kind] = read_table(table, templates, f"{name} {arc_name(key)}")
        if not tables:
            raise Unreadable(f"{child.line}: arc {arc_name(key)} of pin {name} has no table")
        arcs[key] = tables


def read_model(path):
    library = parse_liberty(path)
    templates = {}
    types = {}
    cells = []
    for group in library.groups:
        if group.kind == "lu_table_template":
            templates[group.args[0] if group.args else ""] = read_template(group)
        elif group.kind == "type":
            if len(group.args) != 1 or group.groups:
                raise Unreadable(f"{group.line}: cannot read type()")
            bits = group.simple
            if "bit_from" not in bits or "bit_to" not in bits:
                raise Unreadable(f"{group.line}: type {group.args[0]} has no bit_from or bit_to")
            types[group.args[0]] = f"[{bits['bit_from']}:{bits['bit_to']}]"
        elif group.kind == "cell":
            cells.append(group)
        else:
            raise Unreadable(f"{group.line}: {group.kind}() in the library is not read here")
    if len(cells) != 1:
        raise Unreadable(f"{path}: expected one cell, found {len(cells)}")
    cell = cells[0]
    ports = {}
    for group in cell.groups:
        if group.kind not in ("pin", "bus", "pg_pin"):
            raise Unreadable(f"{group.line}: {group.kind}() in the cell is not read here")
        read_port(group, templates, types, ports)
    if cell.complex:
        raise Unreadable(f"{cell.line}: the cell has complex attributes, which are not read here")
    header = dict(library.simple)
    for name, args, where in library.complex:
        header[name] = "; ".join(filter(None, (header.get(name), ",".join(args))))
    if header.get("time_unit") != "1ps" or header.get("capacitive_load_unit") != "1,fF":
        raise Unreadable(f"{path}: the units are {header.get('time_unit')} and {header.get('capacitive_load_unit')}, "
                         "where 1ps and 1,fF are read")
    return {"header": header, "cell": cell.args[0] if cell.args else "", "cell_attributes": dict(cell.simple),
            "ports": ports}


# Pin groups

def pin_group(name, port):
    if port["kind"] == "pg_pin":
        return "supply"
    if name.startswith("cap_"):
        return "capture"
    if name.startswith("lbl_"):
        return "label"
    if port["attributes"].get("clock") == "true" or name.endswith("_clk"):
        return "clock"
    if name.startswith("h") or name == "irq_done":
        return "ahb"
    if name.endswith("_rst_n"):
        return "reset"
    if name.startswith("scan_") or name == "test_mode":
        return "test"
    return "other"


def as_number(text):
    try:
        return float(text)
    except ValueError:
        return None


# Model comparison

class Summary:
    def __init__(self):
        self.pins = 0
        self.arcs = 0
        self.values = 0
        self.time = (0.0, "")
        self.capacitance = (0.0, "")
        self.changes = 0
        self.failures = 0


def compare_tables(old, new):
    # Compare on every point of both grids, so that a moved index is seen from either side
    if old.variables != new.variables:
        raise Incomparable(f"has the variables {', '.join(old.variables)} in the base and "
                           f"{', '.join(new.variables)} in the revision")
    if not old.indices:
        return abs(new.values - old.values), (), old.values, new.values, 1
    if old.indices == new.indices:
        largest = (-1.0, None, None, None)
        rows = zip(old.values, new.values) if len(old.indices) == 2 else [(old.values, new.values)]
        for row, (before_row, after_row) in enumerate(rows):
            for column, (before, after) in enumerate(zip(before_row, after_row)):
                if abs(after - before) > largest[0]:
                    largest = (abs(after - before), (row, column), before, after)
        position = largest[1]
        point = (old.indices[0][position[0]], old.indices[1][position[1]]) if len(old.indices) == 2 \
            else (old.indices[0][position[1]],)
        count = len(old.indices[0]) * (len(old.indices[1]) if len(old.indices) == 2 else 1)
        return largest[0], point, largest[2], largest[3], count
    # Leave out the points outside either table, where one model would only be extrapolated
    axes = []
    for a, b in zip(old.indices, new.indices):
        low, high = max(a[0], b[0]), min(a[-1], b[-1])
        axis = sorted(x for x in set(a) | set(b) if low <= x <= high)
        if not axis:
            raise Incomparable(f"has indices {a[0]:g} to {a[-1]:g} in the base and {b[0]:g} to {b[-1]:g} in "
                               "the revision, which do not overlap")
        axes.append(axis)
    points = [(x,) for x in axes[0]] if len(axes) == 1 else [(x, y) for x in axes[0] for y in axes[1]]
    largest = (-1.0, None, None, None)
    for point in points:
        before, after = old.at(point), new.at(point)
        difference = abs(after - before)
        if difference > largest[0]:
            largest = (difference, point, before, after)
    return largest[0], largest[1], largest[2], largest[3], len(points)


def point_name(table, point):
    if not point:
        return ""
    short = {"input_net_transition": "slew", "related_pin_transition": "clock slew",
             "constrained_pin_transition": "data slew", "total_output_net_capacitance": "load"}
    return " at " + ", ".join(f"{short.get(variable, variable)} {value:g}"
                              for variable, value in zip(table.variables, point))


def compare_models(old, new, mode, corner, limit, summaries, failures, changes):
    label = f"{mode} {corner}"

    # Check the units and conditions that every value is read in
    for name in sorted(set(old["header"]) | set(new["header"])):
        before, after = old["header"].get(name), new["header"].get(name)
        if before != after:
            summary = summaries.setdefault(("library", mode, corner), Summary())
            summary.failures += 1
            summary.time = (0.0, "library attributes differ")
            failures.append(f"{label}: library {name} is {before} in the base and {after} in the revision")
    if old["cell"] != new["cell"]:
        changes.append(f"{label}: cell name {old['cell']} -> {new['cell']}")
    for name in sorted(set(old["cell_attributes"]) | set(new["cell_attributes"])):
        before, after = old["cell_attributes"].get(name), new["cell_attributes"].get(name)
        if before != after:
            changes.append(f"{label}: cell {name} {before} -> {after}")

    for name in sorted(set(old["ports"]) | set(new["ports"])):
        if name not in new["ports"] or name not in old["ports"]:
            side = "base" if name in old["ports"] else "revision"
            port = old["ports"].get(name) or new["ports"][name]
            group = pin_group(name, port)
            summary = summaries.setdefault((group, mode, corner), Summary())
            summary.failures += 1
            failures.append(f"{label}: pin {name} ({group}) is only in the {side}'s model")
            continue
        before, after = old["ports"][name], new["ports"][name]
        group = pin_group(name, before)
        summary = summaries.setdefault((group, mode, corner), Summary())
        summary.pins += 1
        limited = group in LIMITED

        # Compare the pin's own attributes
        if before["kind"] != after["kind"]:
            summary.failures += 1
            failures.append(f"{label}: {name} is a {before['kind']} in the base and a {after['kind']} in the revision")
        for attribute in sorted(set(before["attributes"]) | set(after["attributes"])):
            was, now = before["attributes"].get(attribute), after["attributes"].get(attribute)
            if was == now:
                continue
            text = f"{label}: pin {name} {attribute} {was} -> {now}"
            if attribute in STRUCTURE:
                summary.failures += 1
                failures.append(text)
                continue
            was_values = [as_number(item) for item in (was or "-").split(",")]
            now_values = [as_number(item) for item in (now or "-").split(",")]
            if None in was_values or None in now_values or len(was_values) != len(now_values):
                summary.changes += 1
                changes.append(text)
                continue
            difference = max(abs(a - b) for a, b in zip(was_values, now_values))
            if difference <= SAME:
                continue
            summary.changes += 1
            changes.append(text)
            if attribute in PIN_CAPACITANCE and difference > summary.capacitance[0]:
                summary.capacitance = (difference, f"{name} {attribute}")

        # Compare the arcs table by table
        for key in sorted(set(before["arcs"]) | set(after["arcs"])):
            arc = arc_name(key)
            if key not in after["arcs"] or key not in before["arcs"]:
                side = "base" if key in before["arcs"] else "revision"
                summary.failures += 1
                failures.append(f"{label}: arc {arc} of pin {name} is only in the {side}'s model")
                continue
            summary.arcs += 1
            old_tables, new_tables = before["arcs"][key], after["arcs"][key]
            for kind in TABLES:
                if kind not in old_tables and kind not in new_tables:
                    continue
                if kind not in old_tables or kind not in new_tables:
                    side = "base" if kind in old_tables else "revision"
                    summary.failures += 1
                    failures.append(f"{label}: {kind} of {name} {arc} is only in the {side}'s model")
                    continue
                try:
                    difference, point, was, now, count = compare_tables(old_tables[kind], new_tables[kind])
                except Incomparable as reason:
                    summary.failures += 1
                    failures.append(f"{label}: {kind} of {name} {arc} {reason}")
                    continue
                summary.values += count
                where = f"{name} {arc} {kind}{point_name(old_tables[kind], point)}"
                if difference > summary.time[0]:
                    summary.time = (difference, where)
                moved = any(a != b for a, b in zip(old_tables[kind].indices, new_tables[kind].indices))
                if difference <= SAME and not moved:
                    continue
                text = f"{label}: {where}: {was:.2f} -> {now:.2f} ps"
                if moved:
                    text += " (indices moved)"
                if limited and difference > limit:
                    summary.failures += 1
                    failures.append(text + f", {difference:.2f} ps over the {limit:g} ps limit")
                else:
                    summary.changes += 1
                    changes.append(text)


# Abstract comparison

def macro_name(lines, path):
    names = [line.split()[1] for line in lines if line.split()[:1] == ["MACRO"] and len(line.split()) > 1]
    if len(names) != 1:
        raise Unreadable(f"{path}: expected one MACRO, found {len(names)}")
    return names[0]


def compare_abstracts(old_path, new_path, failures, report):
    with open(old_path) as stream:
        old_lines = stream.read().splitlines()
    with open(new_path) as stream:
        new_lines = stream.read().splitlines()
    old_name = macro_name(old_lines, old_path)
    new_name = macro_name(new_lines, new_path)

    # Give the revision's macro the base's name in its MACRO, FOREIGN and END statements only
    renamed = []
    for line in new_lines:
        words = line.split()
        if len(words) >= 2 and words[0] in ("MACRO", "FOREIGN", "END") and words[1] == new_name:
            line = line.replace(new_name, old_name, 1)
        renamed.append(line)
    report.append(f"Abstract: macro {new_name} compared as {old_name}")

    if renamed == old_lines:
        report.append(f"Abstract: {len(old_lines)} lines equal")
        return True
    differing = sum(1 for a, b in zip(old_lines, renamed) if a != b) + abs(len(old_lines) - len(renamed))
    shown = []
    for line in difflib.unified_diff(old_lines, renamed, "base", "revision", n=0, lineterm=""):
        shown.append("  " + line)
        if len(shown) >= SHOWN:
            break
    failures.append(f"abstract differs from the base's in about {differing} line{'s' if differing > 1 else ''}; "
                    "first differences:\n"
                    + "\n".join(shown))
    return False


# Report

def table_lines(summaries, abstract_result):
    header = ("group", "mode", "corner", "pins", "arcs", "values", "max |dt| ps", "max |dc| fF", "result",
              "largest time change at")
    rows = [header]
    for group in GROUPS:
        for mode in MODES:
            for corner in CORNERS:
                summary = summaries.get((group, mode, corner))
                if summary is None:
                    continue
                if summary.failures:
                    result = "FAIL"
                elif summary.changes:
                    result = "changed" if group not in LIMITED else "pass"
                else:
                    result = "same"
                rows.append((group, mode, corner, str(summary.pins), str(summary.arcs), str(summary.values),
                             f"{summary.time[0]:.2f}", f"{summary.capacitance[0]:.4f}", result,
                             summary.time[1] or "-"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(header) - 1)]
    lines = [f"abstract: {abstract_result}", ""]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[-1])
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compare a revision's LEF abstract and Liberty models with a "
                                     "base revision's.")
    parser.add_argument("--base", required=True, help="folder of the base revision's views, named as the revision")
    parser.add_argument("--revision", required=True, help="folder of the new revision's views, named as it")
    parser.add_argument("--limit", type=float, default=5.0, help="largest change in ps of a capture or label arc")
    parser.add_argument("--output", help="file for the table and the full list of changes")
    arguments = parser.parse_args()
    limit = arguments.limit

    base_name = os.path.basename(os.path.normpath(arguments.base))
    revision_name = os.path.basename(os.path.normpath(arguments.revision))
    print(f"compare_views: {revision_name} against {base_name}, capture and label arcs within {limit:g} ps")
    failures = []
    changes = []
    notes = []
    summaries = {}

    # Compare the abstracts
    old_lef = os.path.join(arguments.base, f"{base_name}.lef")
    new_lef = os.path.join(arguments.revision, f"{revision_name}.lef")
    abstract_result = "FAIL"
    missing = [path for path in (old_lef, new_lef) if not os.path.isfile(path)]
    if missing:
        failures.extend(f"there is no abstract {path}" for path in missing)
    else:
        try:
            if compare_abstracts(old_lef, new_lef, failures, notes):
                abstract_result = "equal apart from the macro name"
        except Unreadable as error:
            failures.append(str(error))
    print(f"compare_views: abstract {abstract_result}")

    # Compare the six models of each revision
    for mode in MODES:
        for corner in CORNERS:
            paths = [os.path.join(arguments.base, f"{base_name}_{mode}_{corner}.lib"),
                     os.path.join(arguments.revision, f"{revision_name}_{mode}_{corner}.lib")]
            models = []
            for path in paths:
                if not os.path.isfile(path):
                    failures.append(f"{mode} {corner}: there is no model {path}")
                    continue
                try:
                    models.append(read_model(path))
                except Unreadable as error:
                    failures.append(f"{mode} {corner}: {error}")
            if len(models) != 2:
                print(f"compare_views: {mode} {corner} not compared")
                summary = summaries.setdefault(("library", mode, corner), Summary())
                summary.failures += 1
                summary.time = (0.0, "models not compared")
                continue
            compare_models(models[0], models[1], mode, corner, limit, summaries, failures, changes)
            print(f"compare_views: {mode} {corner} compared, {len(failures)} failures and {len(changes)} changes "
                  "so far")

    lines = table_lines(summaries, abstract_result)
    lines += [""] + notes
    lines.append(f"{len(failures)} failures, {len(changes)} changes reported")
    if failures:
        lines += ["", "Failures:"] + [f"  {item}" for item in failures]
    if changes:
        lines += ["", "Changes:"] + [f"  {item}" for item in changes]
    if arguments.output:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
        with open(arguments.output, "w") as stream:
            stream.write("\n".join(lines) + "\n")

    # Print the table, the failures and the first changes
    shown = table_lines(summaries, abstract_result) + [""] + notes
    for title, items in (("Failures", failures), ("Changes", changes)):
        if items:
            shown.append(f"{title} ({len(items)}):")
            shown += [f"  {item}" for item in items[:SHOWN]]
            if len(items) > SHOWN:
                shown.append(f"  ... {len(items) - SHOWN} more" + (f" in {arguments.output}" if arguments.output
                                                                    else ""))
    print("\n".join(shown))
    if failures:
        print(f"compare_views: FAIL, {len(failures)} failures")
        sys.exit(1)
    print(f"compare_views: PASS, {len(changes)} changes reported")

if __name__ == "__main__":
    main()
