#!/usr/bin/env python3
# Cell area by region on a routed layout and broken copies

import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "flow/region_area.py")


def run(scratch, def_path, floorplan):
    command = [sys.executable, SCRIPT, "--def", def_path, "--floorplan", floorplan,
               "--csv", os.path.join(scratch, "table.csv"), "--text", os.path.join(scratch, "table.txt")]
    environment = dict(os.environ, PYTHONPATH=os.path.join(ROOT, "flow"))
    done = subprocess.run(command, capture_output=True, text=True, timeout=600, env=environment)
    return done.returncode, done.stdout + done.stderr


# Copy a file, changing the first line that a test picks
def broken_copy(source, target, change):
    changed = False
    with open(source) as reading, open(target, "w") as writing:
        for line in reading:
            if not changed:
                replaced = change(line)
                if replaced is not None:
                    line, changed = replaced, True
            writing.write(line)
    if not changed:
        raise SystemExit(f"region_area test: no line of {source} could be changed")


def is_cell(line):
    return line.startswith("    - ") and "+ PLACED (" in line and "_ASAP7_75t_" in line


def mangle_component(line):
    return line.replace("+ PLACED (", "+ PLACED", 1) if is_cell(line) else None


def unknown_master(line):
    if is_cell(line):
        words = line.split(" ")
        index = words.index("-") + 2
        words[index] = "NOSUCH" + words[index]
        return " ".join(words)
    return None


def drop_component(line):
    return "" if is_cell(line) else None


def write_floorplan(source, target, change):
    with open(source) as stream:
        floorplan = json.load(stream)
    change(floorplan)
    with open(target, "w") as stream:
        json.dump(floorplan, stream, indent=1)


def narrow_die(floorplan):
    floorplan["die"][2] -= 20.0


def move_macro(floorplan):
    floorplan["macros"][0]["x"] += 0.216


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--def", dest="def_path", default=os.path.join(ROOT, "build/compact/build/flow/6_final.def"))
    parser.add_argument("--floorplan", default=os.path.join(ROOT, "flow/floorplan_compact.json"))
    arguments = parser.parse_args()
    os.makedirs(arguments.scratch, exist_ok=True)
    scratch = arguments.scratch
    for path in (arguments.def_path, arguments.floorplan):
        if not os.path.isfile(path):
            print(f"region_area test: FAIL, missing {path}")
            return 1

    # Build the broken inputs
    mangled = os.path.join(scratch, "mangled.def")
    unknown = os.path.join(scratch, "unknown.def")
    short = os.path.join(scratch, "short.def")
    narrow = os.path.join(scratch, "narrow.json")
    moved = os.path.join(scratch, "moved.json")
    broken_copy(arguments.def_path, mangled, mangle_component)
    broken_copy(arguments.def_path, unknown, unknown_master)
    broken_copy(arguments.def_path, short, drop_component)
    write_floorplan(arguments.floorplan, narrow, narrow_die)
    write_floorplan(arguments.floorplan, moved, move_macro)
    print(f"region_area test: broken copies written to {scratch}", flush=True)

    # Run the good layout, then each broken input
    cases = [
        ("routed layout", arguments.def_path, arguments.floorplan, 0, "regions add up"),
        ("component line without its place", mangled, arguments.floorplan, 1, "is not a placed component"),
        ("component of an unknown master", unknown, arguments.floorplan, 1, "no LEF in"),
        ("one component fewer than declared", short, arguments.floorplan, 1, "components but holds"),
        ("regions 20 um short of the core's east edge", arguments.def_path, narrow, 1, "does not cover the core"),
        ("macro 0.216 um off its place in the description", arguments.def_path, moved, 1, "places none"),
        ("missing DEF", os.path.join(scratch, "none.def"), arguments.floorplan, 1, "missing file"),
        ("missing floorplan", arguments.def_path, os.path.join(scratch, "none.json"), 1, "missing file"),
    ]
    failures = 0
    for name, def_path, floorplan, expected, message in cases:
        code, output = run(scratch, def_path, floorplan)
        good = (code != 0) == (expected != 0) and message in output
        failures += not good
        last = [line for line in output.splitlines() if "FAIL" in line or "add up" in line][-1:]
        print(f"region_area test: {'pass' if good else 'FAIL'} {name}: exit {code}, {last[0] if last else ''}",
              flush=True)

    for path in (mangled, unknown, short):
        os.remove(path)
    print(f"region_area test: {len(cases) - failures} of {len(cases)} cases pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
