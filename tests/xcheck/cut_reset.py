#!/usr/bin/env python3
# Netlist copy with a reset cut

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Leave the data input of a reset synchronizer's first flop open.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--synchronizer", default="u_core_reset_sync")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    # Open the D pin of the synchronizer's first stage
    name = f"{arguments.synchronizer}.stage_meta"
    instance = re.search(r"\s\\?" + re.escape(name) + r"\S*\s+\((.*?)\);", text, re.S)
    if not instance:
        sys.exit(f"cut_reset: the netlist has no flop {name}")
    pin = re.search(r"\.D\(([^()]*)\)", instance.group(1))
    if not pin:
        sys.exit(f"cut_reset: {name} has no D pin")
    start = instance.start(1) + pin.start(1)
    text = text[:start] + text[start + len(pin.group(1)):]
    with open(arguments.output, "w") as copy:
        copy.write(text)
    print(f"cut_reset: {name} has its D pin open, where it took {pin.group(1)}")


if __name__ == "__main__":
    main()
