#!/usr/bin/env python3
# Spare map and finder on good and broken layouts

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def run(script, *options):
    command = [sys.executable, os.path.join(ROOT, "flow", script), *options]
    done = subprocess.run(command, capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr


def take_spare(text):
    # Move the first spare NAND2's input A from its tie onto scan_en, as a change that uses it would
    tie = "( spare_00_nand2_0 A )"
    if tie not in text or "( PIN scan_en )" not in text:
        return text
    return text.replace(tie, "", 1).replace("( PIN scan_en )", "( PIN scan_en ) " + tie, 1)


def main():
    parser = argparse.ArgumentParser(description="Show the spare map and finder working, and failing on bad input.")
    parser.add_argument("layout", help="DEF with spares")
    parser.add_argument("--bare", required=True, help="DEF of the same design without spares")
    parser.add_argument("--out", required=True, help="scratch folder")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    with open(arguments.layout) as source:
        text = source.read()
    misses = []

    # Map the good layout and find spares around an instance and a point
    status, output = run("spare_map.py", "--def", arguments.layout, "--revision", "test",
                         "--output", os.path.join(arguments.out, "map.csv"))
    print(output, end="")
    if status != 0 or " 0 used" not in output:
        misses.append("the map of the good layout failed or counted a used spare")
    first = re.search(r"^\s+- (u_power\.\S+) ", text, re.M).group(1).replace("\\", "")
    for where in (["--instance", first], ["--at", "150,100"]):
        status, output = run("find_spares.py", "--def", arguments.layout, *where, "--count", "1")
        print(output, end="")
        if status != 0 or "nand2 " not in output or "flop " not in output:
            misses.append(f"the finder failed at {where}")

    # Take one spare into use and see the map and the finder leave it out
    taken = take_spare(text)
    path = os.path.join(arguments.out, "taken.def")
    with open(path, "w") as target:
        target.write(taken)
    status, output = run("spare_map.py", "--def", path, "--revision", "test",
                         "--output", os.path.join(arguments.out, "taken.csv"))
    with open(os.path.join(arguments.out, "taken.csv")) as result:
        state = [line for line in result if line.startswith("spare_00_nand2_0,")]
    print(f"spares test: taken spare in the map: {state}")
    if status != 0 or not state or not state[0].strip().endswith(",used"):
        misses.append("the map did not mark a taken spare as used")
    status, output = run("find_spares.py", "--def", path, "--at", "0,0", "--kind", "nand2", "--count", "200")
    if "spare_00_nand2_0 " in output:
        misses.append("the finder offered a taken spare")

    # See each tool fail on a bad input
    cuts = os.path.join(arguments.out, "cut.def")
    with open(cuts, "w") as target:
        target.write(text[: len(text) // 3])
    bad = [
        ("spare_map.py", ["--def", arguments.bare, "--revision", "test", "--output",
                          os.path.join(arguments.out, "bare.csv")], "a layout without spares"),
        ("spare_map.py", ["--def", cuts, "--revision", "test", "--output", os.path.join(arguments.out, "cut.csv")],
         "a layout cut short"),
        ("spare_map.py", ["--def", os.path.join(arguments.out, "missing.def"), "--revision", "test", "--output",
                          os.path.join(arguments.out, "missing.csv")], "a missing layout"),
        ("find_spares.py", ["--def", arguments.layout, "--instance", "no_such_instance"], "an unknown instance"),
        ("find_spares.py", ["--def", arguments.layout, "--at", "150"], "a point without y"),
        ("find_spares.py", ["--def", arguments.layout, "--at", "0,0", "--kind", "mux4"], "an unknown kind"),
    ]
    for script, options, case in bad:
        status, output = run(script, *options)
        if status == 0:
            misses.append(f"{script} passed on {case}")
        else:
            print(f"spares test: {script} failed as it should on {case}: {output.strip().splitlines()[-1]}")

    if misses:
        print("spares test: FAIL, " + "; ".join(misses))
        return 1
    print(f"spares test: PASS, map and finder work on {arguments.layout} and fail on {len(bad)} bad inputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
