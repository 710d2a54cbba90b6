#!/usr/bin/env python3
# Label packer codings for the comparison

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# The commit before the packer and the window's label read were rewritten with constant slices
OLD_CODING = "890d152^"
VARIABLE_WRITE = "      label_packed[16*label_beat_index[2:0] +: 16] <= label_beat_data;\n"
VARIABLE_READ = "  assign label_beat       = label_macro_data[16*label_macro_read_slot+:16];\n"

# The mutant flow's simulation of the variable write
# Yosys writes the shift as an indexed part-select with a negative base, which Verilator reads as base 0.
# Every beat then lands in bits 15:0 of the shifted data, so slot 0 takes its beat and slots 1 to 7 take zeros.
READ_AS_BASE_ZERO = ("      label_packed[16*label_beat_index[2:0] +: 16] <= label_beat_index[2:0] == 3'd0 ? "
                     "label_beat_data : 16'd0;\n")


def old_source(name):
    done = subprocess.run(["git", "-C", str(ROOT), "show", f"{OLD_CODING}:rtl/{name}"], capture_output=True, text=True)
    if done.returncode:
        sys.exit(f"make_codings: FAIL, the old coding of {name} is not in this checkout: {done.stderr.strip()}")
    return done.stdout


def rename(text, module):
    header = f"module {module} "
    if text.count(header) != 1:
        sys.exit(f"make_codings: FAIL, no single header of {module}")
    return text.replace(header, f"module {module}_candidate ")


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        sys.exit(f"make_codings: FAIL, {what} is not found once")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser(description="Write the old codings of the capture writer and the window, "
                                                 "and the old capture writer as the mutant flow simulated it.")
    parser.add_argument("out")
    arguments = parser.parse_args()
    out = Path(arguments.out)

    # Take the old codings and check that they hold the variable slices
    capture = rename(old_source("tsa_capture.sv"), "tsa_capture")
    window = rename(old_source("tsa_window.sv"), "tsa_window")
    replace_once(capture, VARIABLE_WRITE, VARIABLE_WRITE, "the variable-offset label write")
    replace_once(window, VARIABLE_READ, VARIABLE_READ, "the variable-offset label read")

    # Write the old codings
    (out / "old").mkdir(parents=True, exist_ok=True)
    (out / "old" / "tsa_capture_candidate.sv").write_text(capture)
    (out / "old" / "tsa_window_candidate.sv").write_text(window)
    print(f"make_codings: the codings of {OLD_CODING} are in {out / 'old'}")

    # Write the old capture writer as the mutant flow simulated it, beside the old window
    (out / "reading").mkdir(parents=True, exist_ok=True)
    (out / "reading" / "tsa_capture_candidate.sv").write_text(
        replace_once(capture, VARIABLE_WRITE, READ_AS_BASE_ZERO, "the variable-offset label write"))
    (out / "reading" / "tsa_window_candidate.sv").write_text(window)
    print(f"make_codings: the mutant flow's reading of the old capture writer is in {out / 'reading'}")


if __name__ == "__main__":
    main()
