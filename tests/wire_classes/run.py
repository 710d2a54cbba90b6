#!/usr/bin/env python3
# Wire split by class on a routed layout and broken copies

import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "flow/wire_classes.py")


def run(scratch, script, def_path, floorplan, routing_map):
    command = [sys.executable, script, "measure", "--def", def_path, "--floorplan", floorplan,
               "--routing-map", routing_map, "--csv", os.path.join(scratch, "table.csv"),
               "--text", os.path.join(scratch, "table.txt")]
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
        raise SystemExit(f"wire_classes test: no line of {source} could be changed")


def mangle_wire(line):
    words = line.split()
    if words[:2] == ["NEW", "M3"] and words[-1] == ")" and "*" in words:
        return line.replace("*", "*x", 1)
    return None


def drop_end_design(line):
    return "" if line.startswith("END DESIGN") else None


def shift_m4(line):
    if line.startswith("die,M4,"):
        fields = line.rstrip("\n").split(",")
        fields[7] = f"{float(fields[7]) + 1.0:.1f}"
        return ",".join(fields) + "\n"
    return None


def drop_class(line):
    if "by_class = sum(" in line and "for name in CLASSES)" in line:
        return line.replace("for name in CLASSES)", "for name in CLASSES[:-1])")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--def", dest="def_path", default=os.path.join(ROOT, "build/lp/build/flow/6_final.def"))
    parser.add_argument("--floorplan", default=os.path.join(ROOT, "flow/floorplan.json"))
    parser.add_argument("--routing-map", required=True, help="routing map table of the same DEF")
    arguments = parser.parse_args()
    os.makedirs(arguments.scratch, exist_ok=True)
    scratch = arguments.scratch
    for path in (arguments.def_path, arguments.floorplan, arguments.routing_map):
        if not os.path.isfile(path):
            print(f"wire_classes test: FAIL, missing {path}")
            return 1

    # Build the broken inputs
    mangled = os.path.join(scratch, "mangled.def")
    truncated = os.path.join(scratch, "truncated.def")
    shifted = os.path.join(scratch, "shifted.csv")
    mutant = os.path.join(scratch, "wire_classes_mutant.py")
    broken_copy(arguments.def_path, mangled, mangle_wire)
    broken_copy(arguments.def_path, truncated, drop_end_design)
    broken_copy(arguments.routing_map, shifted, shift_m4)
    broken_copy(SCRIPT, mutant, drop_class)

    # Run the good layout, then each broken input
    cases = [
        ("routed layout", SCRIPT, arguments.def_path, arguments.floorplan, arguments.routing_map, 0,
         "classes and regions add up"),
        ("mangled wire line", SCRIPT, mangled, arguments.floorplan, arguments.routing_map, 1, "FAIL"),
        ("no END DESIGN", SCRIPT, truncated, arguments.floorplan, arguments.routing_map, 1, "FAIL"),
        ("missing DEF", SCRIPT, os.path.join(scratch, "none.def"), arguments.floorplan, arguments.routing_map, 1,
         "missing file"),
        ("missing floorplan", SCRIPT, arguments.def_path, os.path.join(scratch, "none.json"),
         arguments.routing_map, 1, "missing file"),
        ("routing map 1 um off on M4", SCRIPT, arguments.def_path, arguments.floorplan, shifted, 1,
         "M4 holds"),
        ("script that leaves a class out of the sum", mutant, arguments.def_path, arguments.floorplan,
         arguments.routing_map, 1, "differ"),
    ]
    failures = 0
    for name, script, def_path, floorplan, routing_map, expected, message in cases:
        code, output = run(scratch, script, def_path, floorplan, routing_map)
        good = (code != 0) == (expected != 0) and message in output
        failures += not good
        last = [line for line in output.splitlines() if "FAIL" in line or "add up" in line][-1:]
        print(f"wire_classes test: {'pass' if good else 'FAIL'} {name}: exit {code}, {last[0] if last else ''}",
              flush=True)

    for path in (mangled, truncated):
        os.remove(path)
    print(f"wire_classes test: {len(cases) - failures} of {len(cases)} cases pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
