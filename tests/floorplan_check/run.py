#!/usr/bin/env python3
# Floorplan check on broken layouts

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SRAM = "fakeram_256x128"
OPTIONS = []


def move_pin_across(text):
    # Move cap_valid from the west edge to the same place on the east edge
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+-?\d+\s*\)\s*\(\s*(-?\d+)\s+-?\d+\s*\)", text, re.M)
    left, right = int(die.group(1)), int(die.group(2))
    pattern = re.compile(r"(- cap_valid \+ NET cap_valid .*?\+ (?:FIXED|PLACED) \(\s*)(-?\d+)(\s)", re.S)
    return pattern.sub(lambda match: match.group(1) + str(right - (int(match.group(2)) - left)) + match.group(3),
                       text, count=1)


def flip_macro(text):
    # Turn the first north bank upside down
    pattern = re.compile(r"(- g_sample_bank\\\[0\\\]\.u_bank\.u_macro " + re.escape(SRAM) + r" .*?\)\s+)F?N(\s)")
    return pattern.sub(lambda match: match.group(1) + "FS" + match.group(2), text, count=1)


def turn_macro(text):
    # Mirror the first north bank, so that its pins face the other way
    pattern = re.compile(r"(- g_sample_bank\\\[0\\\]\.u_bank\.u_macro " + re.escape(SRAM) + r" .*?\)\s+)(F?N)(\s)")
    return pattern.sub(lambda match: match.group(1) + ("N" if match.group(2) == "FN" else "FN") + match.group(3), text,
                       count=1)


def unscan_flop(text):
    # Put a plain flop in place of the first scan flop that is no spare, and take its scan pins off their nets
    match = re.search(r"^\s+- ((?!spare_)\S+) SDFH(x\d)(_ASAP7_75t_\w+) ", text, re.M)
    name = match.group(1)
    text = text.replace(match.group(0), match.group(0).replace(f"SDFH{match.group(2)}", f"DFFHQN{match.group(2)}"), 1)
    for pin in ("SE", "SI"):
        text = text.replace(f" ( {name} {pin} )", "")
    return text


def untie_spare(text):
    # Take the first spare flop's data input off its tie
    match = re.search(r"\( (spare_\w+_flop_\d+) D \)", text)
    return text.replace(match.group(0), "", 1) if match else text


def unblock_escape(text):
    # Take away the first placement blockage
    return re.sub(r"^\s+- PLACEMENT [^\n]*;\n", "", text, count=1, flags=re.M)


def raise_pin(text):
    # Put cap_data[0] on a supply layer
    pattern = re.compile(r"(- cap_data\[0\] \+ NET .*?\+ LAYER )M\d( )", re.S)
    return pattern.sub(lambda match: match.group(1) + "M8" + match.group(2), text, count=1)


def widen_die(text):
    # Make the die a twentieth wider
    die = re.search(r"^(DIEAREA\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*)(-?\d+)", text, re.M)
    return text[:die.start(2)] + str(int(die.group(2)) * 21 // 20) + text[die.end(2):]


def truncate(text):
    return text[: len(text) // 2]


CASES = [
    ("pin moved to the wrong edge", move_pin_across, ["FAIL pin edges", "FAIL pin places"]),
    ("north bank flipped", flip_macro, ["FAIL macro places", "FAIL macro rows"]),
    ("north bank mirrored", turn_macro, ["FAIL macro places", "FAIL keep-outs"]),
    ("pin escape unblocked", unblock_escape, ["FAIL keep-outs"]),
    ("signal pin on a supply layer", raise_pin, ["FAIL routing layers"]),
    ("flop left without scan", unscan_flop, ["FAIL scan flops"]),
    ("spare flop input left open", untie_spare, ["FAIL spare flops"]),
    ("die widened", widen_die, ["FAIL outline"]),
    ("layout cut short", truncate, ["FAIL input"]),
]


def check(path):
    run = subprocess.run([sys.executable, os.path.join(ROOT, "flow/check_floorplan.py"), "--def", path, *OPTIONS],
                         capture_output=True, text=True)
    return run.returncode, run.stdout.splitlines(), run.stderr


def main():
    parser = argparse.ArgumentParser(description="Show that the floorplan check fails on broken layouts.")
    parser.add_argument("layout", nargs="?", default=os.path.join(ROOT, "build/flow/3_place.def"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build/floorplan_check"))
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--floorplan", default=os.path.join(ROOT, "flow/floorplan.json"))
    parser.add_argument("--sram", default="fakeram_256x128", help="the SRAM macro of the layout")
    arguments = parser.parse_args()
    global SRAM, OPTIONS
    SRAM = arguments.sram
    OPTIONS = ["--design", arguments.design, "--floorplan", arguments.floorplan]

    if not os.path.isfile(arguments.layout):
        print(f"floorplan_check: FAIL, there is no layout {arguments.layout}")
        sys.exit(1)
    with open(arguments.layout) as source:
        text = source.read()
    os.makedirs(arguments.out, exist_ok=True)

    # Check the unbroken layout first
    # A case proves something only if the checks that it breaks pass on the unbroken layout.
    print(f"floorplan_check: checking the unbroken {arguments.layout}", flush=True)
    passed = set(line.split(":")[0].replace("PASS", "FAIL", 1) for line in check(arguments.layout)[1]
                 if line.startswith("PASS"))
    missed = 0
    for number, (case, damage, expected) in enumerate(CASES):
        # Write the broken copy
        broken = damage(text)
        if broken == text:
            print(f"floorplan_check: FAIL, case '{case}' changed nothing in {arguments.layout}")
            missed += 1
            continue
        path = os.path.join(arguments.out, f"broken_{number}.def")
        with open(path, "w") as target:
            target.write(broken)

        # Run the check on it
        print(f"floorplan_check: case '{case}', checking {path}", flush=True)
        status, lines, errors = check(path)
        absent = [line for line in expected if not any(output.startswith(line + ":") for output in lines)]
        unproved = [line for line in expected if line != "FAIL input" and line not in passed]
        if unproved:
            print(f"floorplan_check: FAIL, case '{case}' proves nothing, since the unbroken layout does not pass "
                  + ", ".join(line[5:] for line in unproved))
            missed += 1
        elif status != 1 or absent:
            print(f"floorplan_check: FAIL, case '{case}' gave exit {status}, missing {absent}")
            print("\n".join(lines) + errors)
            missed += 1
        else:
            print(f"floorplan_check: case '{case}' failed as it should: "
                  + "; ".join(output for output in lines if output.startswith("FAIL"))[:300])

    if missed:
        print(f"floorplan_check: FAIL, {missed} of {len(CASES)} cases did not show the check failing on its break")
        sys.exit(1)
    print(f"floorplan_check: PASS, the check failed on all {len(CASES)} broken layouts")


if __name__ == "__main__":
    main()
