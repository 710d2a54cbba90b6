#!/usr/bin/env python3
# Layout comparison on broken copies

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "flow/compare_layouts.py")
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
MIRROR = {"N": "FN", "FN": "N", "S": "FS", "FS": "S", "E": "FE", "FE": "E", "W": "FW", "FW": "W"}


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n.*?^END {name}\n", text, re.S | re.M)
    if not match:
        raise SystemExit(f"compare_layouts test: FAIL, the layout has no {name} section")
    return match.start(), match.end()


def signal_pins(text):
    start, end = section(text, "PINS")
    pattern = re.compile(r"^\s*- (\S+) \+ NET [^;]*?\+ USE SIGNAL[^;]*?\+ LAYER (\w+) [^;]*?"
                         r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) \w+ ;", re.M)
    return list(pattern.finditer(text, start, end))


def macros(text):
    start, end = section(text, "COMPONENTS")
    pattern = re.compile(r"^\s*- (\S+) (\S+) [^;\n]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", re.M)
    return [match for match in pattern.finditer(text, start, end) if not STANDARD_CELL.search(match.group(2))]


def clean(name):
    return name.replace("\\", "")


def replace(text, match, group, value):
    return text[:match.start(group)] + value + text[match.end(group):]


def move_pin(text):
    # Move the first signal pin by one routing track along its edge
    pin = signal_pins(text)[0]
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    left, bottom, right, top = (int(value) for value in die.groups())
    x, y = int(pin.group(3)), int(pin.group(4))
    across = min(x - left, right - x) < min(y - bottom, top - y)
    axis = "Y" if across else "X"
    step = re.search(rf"^TRACKS {axis} -?\d+ DO \d+ STEP (\d+) LAYER {pin.group(2)} ;", text, re.M)
    if across:
        return replace(text, pin, 4, str(y + int(step.group(1)))), pin.group(1)
    return replace(text, pin, 3, str(x + int(step.group(1)))), pin.group(1)


def relayer_pin(text):
    # Put the last signal pin two layers higher
    pin = signal_pins(text)[-1]
    layer = int(pin.group(2)[1:])
    return replace(text, pin, 2, f"M{layer + 2 if layer < 6 else layer - 2}"), pin.group(1)


def flip_macro(text):
    # Mirror the first macro about its vertical axis
    macro = macros(text)[0]
    return replace(text, macro, 5, MIRROR[macro.group(5)]), clean(macro.group(1))


def move_macro(text):
    # Move the last macro right by one micron
    macro = macros(text)[-1]
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    return replace(text, macro, 3, str(int(macro.group(3)) + units)), clean(macro.group(1))


def swap_pins(text):
    # Swap the places of the first two signal pins
    first, second = signal_pins(text)[:2]
    at = [(pin.group(3), pin.group(4)) for pin in (first, second)]
    text = text[:second.start(3)] + at[0][0] + " " + at[0][1] + text[second.end(4):]
    return text[:first.start(3)] + at[1][0] + " " + at[1][1] + text[first.end(4):], clean(first.group(1))


def stretch_die(text):
    # Make the die a twentieth wider
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    return replace(text, die, 3, str(int(die.group(3)) * 21 // 20)), "die area"


def cut_pins(text):
    # End the file in the middle of the pins
    start, end = section(text, "PINS")
    return text[:(start + end) // 2], "PINS"


def double_units(text):
    # Write the coordinates in other units
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    return text.replace(f"UNITS DISTANCE MICRONS {units} ;", f"UNITS DISTANCE MICRONS {2 * units} ;", 1), "UNITS"


CASES = [
    ("pin moved by one track", move_pin),
    ("macro flipped", flip_macro),
    ("pin on another layer", relayer_pin),
    ("macro moved", move_macro),
    ("two pins swapped", swap_pins),
    ("die stretched", stretch_die),
    ("pin section cut short", cut_pins),
    ("other units", double_units),
]


def compare(base, revision, options):
    run = subprocess.run([sys.executable, SCRIPT, "--base", base, "--revision", revision] + options,
                         capture_output=True, text=True, timeout=600)
    return run.returncode, run.stdout + run.stderr


def main():
    parser = argparse.ArgumentParser(description="Show that the layout comparison fails on broken copies of a layout.")
    parser.add_argument("layout", help="a routed DEF of the base revision, or of a revision with --plan")
    parser.add_argument("--base", default=None, help="base DEF that a revision with a floorplan of its own keeps "
                        "the pins of")
    parser.add_argument("--plan", default=None, help="that revision's floorplan description")
    parser.add_argument("--aspect", default=None, help="that revision's width over height")
    parser.add_argument("--scratch", default=os.path.join(ROOT, "build/compare_layouts"),
                        help="folder for the copies")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.layout):
        print(f"compare_layouts test: FAIL, there is no layout {arguments.layout}")
        sys.exit(1)
    with open(arguments.layout) as source:
        text = source.read()
    os.makedirs(arguments.scratch, exist_ok=True)
    failures = 0
    base = arguments.base or arguments.layout
    options = []
    if arguments.plan:
        options = ["--macros", arguments.plan, "--plan", arguments.plan]
    if arguments.aspect:
        options += ["--aspect", arguments.aspect]

    # Compare the layout with its unchanged copy
    copy = os.path.join(arguments.scratch, "unchanged.def")
    with open(copy, "w") as target:
        target.write(text)
    print(f"compare_layouts test: comparing {arguments.layout} with its copy {copy}", flush=True)
    status, output = compare(base, copy, options)
    if status != 0 or " macros equal" not in output:
        print(f"compare_layouts test: FAIL, the unchanged copy gave exit {status}\n{output}")
        failures += 1
    else:
        print(f"compare_layouts test: unchanged copy passed: {output.splitlines()[-1]}")

    # Compare it with each broken copy
    for number, (case, damage) in enumerate(CASES, 1):
        broken, changed = damage(text)
        if broken == text:
            print(f"compare_layouts test: FAIL, case '{case}' changed nothing")
            failures += 1
            continue
        path = os.path.join(arguments.scratch, f"broken_{number}.def")
        with open(path, "w") as target:
            target.write(broken)
        print(f"compare_layouts test: case '{case}' ({changed}), comparing with {path}", flush=True)
        status, output = compare(base, path, options)
        named = [line for line in output.splitlines() if changed in line and ("DIFF" in line or "FAIL" in line)]
        if status == 0 or not named:
            print(f"compare_layouts test: FAIL, case '{case}' gave exit {status} without naming {changed}\n{output}")
            failures += 1
        else:
            print("compare_layouts test: failed as it should: " + " | ".join(named))

    # Name a revision that does not exist
    absent = os.path.join(arguments.scratch, "absent.def")
    print(f"compare_layouts test: case 'missing file', comparing with {absent}", flush=True)
    status, output = compare(base, absent, options)
    if status == 0 or absent not in output.splitlines()[-1]:
        print(f"compare_layouts test: FAIL, the missing file gave exit {status}\n{output}")
        failures += 1
    else:
        print(f"compare_layouts test: failed as it should: {output.splitlines()[-1]}")

    total = len(CASES) + 2
    if failures:
        print(f"compare_layouts test: FAIL, {failures} of {total} cases went wrong")
        sys.exit(1)
    print(f"compare_layouts test: PASS, the unchanged copy passed and all {total - 1} broken inputs failed")


if __name__ == "__main__":
    main()
