#!/usr/bin/env python3
# Routing use map on a small layout and broken copies

import argparse
import csv
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "flow/routing_map.py")

# Lay out a 54 x 108 um die with one SRAM, a power stripe, a rail and five wires of known length
HEADER = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54000 108000 ) ;
VIAS 1 ;
    - via5_6_test + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 1 ;
    - u_macro fakeram_256x128 + FIXED ( 27000 12000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 5000 0 ) ( 5000 108000 )
      NEW M5 0 + SHAPE STRIPE ( 5000 40000 ) via5_6_test
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 10000 ) ( 54000 10000 ) ;
END SPECIALNETS
"""
NETS = """NETS 3 ;
    - a ( u_macro addr_in[0] ) + USE SIGNAL
      + ROUTED M4 ( 1000 50040 ) ( 20000 * )
      NEW M5 ( 20000 50040 ) ( * 70000 )
      NEW M4 TAPER ( 1000 60000 ) ( 3000 * ) ( * 62000 )
      NEW M4 ( 20000 70000 ) VIA45 ;
    - b ( u_macro addr_in[1] ) + USE SIGNAL
      + ROUTED M3 ( 50004 1000 ) ( * 100000 )
      NEW M2 ( 45000 100000 ) ( 50004 * )
      NEW M2 ( 45000 100000 ) RECT ( -10 -9 10 9 ) ;
    - c ( u_macro addr_in[2] ) + USE CLOCK
      + ROUTED M6 ( 0 30000 ) ( 54000 * )
      NEW M7 ( 10000 0 ) ( * 108000 ) ;
END NETS
END DESIGN
"""

# Expected wire length (um) by region and layer, and the use of a full M6 bin on the M6 wire
LENGTHS = {("die", "M2"): 5.004, ("die", "M3"): 99.0, ("die", "M4"): 21.0, ("die", "M5"): 19.96,
           ("die", "M6"): 54.0, ("die", "M7"): 108.0,
           ("west", "M4"): 21.0, ("west", "M6"): 27.0, ("west", "M7"): 108.0, ("west", "M3"): 0.0}
M6_BIN_USE = 5.4 / (5.4 * 5.4 / 0.064)


def capacities():
    # Free tracks (um) on the die: the stripe takes 3 M5 tracks, the rail one M2 track, the macro M2 to M4
    nominal = {layer: 54 * 108 / pitch for layer, pitch in
               (("M2", 0.036), ("M3", 0.036), ("M4", 0.048), ("M5", 0.048), ("M6", 0.064), ("M7", 0.064))}
    macro = {"M2": 16.72 * 84.018 / 0.036, "M3": 16.738 * 84 / 0.036, "M4": 16.72 * 84.024 / 0.048}
    return {"M2": nominal["M2"] - 54 - macro["M2"], "M3": nominal["M3"] - macro["M3"],
            "M4": nominal["M4"] - macro["M4"], "M5": nominal["M5"] - 3 * 108, "M6": nominal["M6"] - 5 * 0.082,
            "M7": nominal["M7"]}


# Tolerance (um) of each capacity
# The script rasters blockages in steps of three pitches along a layer, so the macro edges and the 0.082 um via
# pad can move by up to one step. About 0.3% of the macro's blocked length is allowed on M2 to M4.
TOLERANCE = {"M2": 120.0, "M3": 120.0, "M4": 120.0, "M5": 0.01, "M6": 1.0, "M7": 0.01}


def run(scratch, def_path, *options):
    command = [sys.executable, SCRIPT, "--def", def_path, "--output", os.path.join(scratch, "map.png"),
               "--table", os.path.join(scratch, "table.csv"), *options]
    done = subprocess.run(command, capture_output=True, text=True, timeout=300)
    return done.returncode, done.stdout + done.stderr


def write(scratch, name, text):
    path = os.path.join(scratch, name)
    with open(path, "w") as target:
        target.write(text)
    return path


def check_good(scratch, good):
    status, output = run(scratch, good, "--region", "west", "0", "0", "27", "108")
    if status != 0:
        return [f"the small layout gave exit {status}\n{output}"]
    with open(os.path.join(scratch, "table.csv")) as table:
        rows = {(row["region"], row["layer"]): row for row in csv.DictReader(table)}
    problems = []
    for key, expected in LENGTHS.items():
        found = float(rows[key]["wire_length_um"])
        if abs(found - expected) > 0.05:
            problems.append(f"{key} wire length {found} um, expected {expected}")
    for layer, expected in capacities().items():
        found = float(rows["die", layer]["capacity_um"])
        if abs(found - expected) > TOLERANCE[layer]:
            problems.append(f"die {layer} capacity {found} um, expected {expected:.1f}")
    if abs(float(rows["die", "M6"]["max_use"]) - M6_BIN_USE) > 1e-3:
        problems.append(f"die M6 max use {rows['die', 'M6']['max_use']}, expected {M6_BIN_USE:.4f}")
    if not os.path.getsize(os.path.join(scratch, "map.png")):
        problems.append("the map is empty")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Show the routing use map measuring a small layout and failing on "
                                                 "broken ones.")
    parser.add_argument("--scratch", default=os.path.join(ROOT, "build/routing_map_test"), help="folder for the copies")
    arguments = parser.parse_args()
    scratch = arguments.scratch
    os.makedirs(scratch, exist_ok=True)
    failures = 0

    # Measure the small layout
    good = write(scratch, "small.def", HEADER + NETS)
    print(f"routing_map test: measuring {good}", flush=True)
    problems = check_good(scratch, good)
    if problems:
        print("routing_map test: FAIL, " + "; ".join(problems))
        failures += 1
    else:
        print("routing_map test: the small layout measured as expected")

    # Break it in several ways
    cut = NETS.index("    - c ")
    cases = [
        ("NETS section cut short", HEADER + NETS[:cut], [], "ends inside its NETS section"),
        ("net missing", HEADER + NETS[:cut] + "END NETS\nEND DESIGN\n", [], "declares 3 nets but holds 2"),
        ("unknown layer", HEADER + NETS.replace("NEW M7", "NEW M12"), [], "layer M12 is not a routing layer"),
        ("unreadable wire", HEADER + NETS.replace("( * 70000 )", "( 70000 )"), [], "bad point"),
        ("region outside the die", HEADER + NETS, ["--region", "far", "40", "0", "80", "10"], "not inside the die"),
        ("empty region", HEADER + NETS, ["--region", "flat", "10", "10", "10", "20"], "is empty"),
        ("region without wire", HEADER + NETS, ["--region", "corner", "30", "101", "40", "108"], "holds no signal wire"),
        ("missing LEF folder", HEADER + NETS, ["--lef-dir", os.path.join(scratch, "absent")], "missing technology LEF"),
        ("missing macro LEF", HEADER.replace("fakeram_256x128", "fakeram_1x1") + NETS, [], "fakeram_1x1.lef"),
    ]
    for number, (case, text, options, expected) in enumerate(cases, 1):
        path = write(scratch, f"broken_{number}.def", text)
        print(f"routing_map test: case '{case}' on {path}", flush=True)
        status, output = run(scratch, path, *options)
        if status == 0 or expected not in output:
            print(f"routing_map test: FAIL, case '{case}' gave exit {status} without '{expected}'\n{output}")
            failures += 1
        else:
            print("routing_map test: failed as it should: " + output.strip().splitlines()[-1])

    total = len(cases) + 1
    if failures:
        print(f"routing_map test: FAIL, {failures} of {total} cases went wrong")
        sys.exit(1)
    print(f"routing_map test: PASS, the small layout measured as expected and all {len(cases)} broken inputs failed")


if __name__ == "__main__":
    main()
