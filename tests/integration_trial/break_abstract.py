#!/usr/bin/env python3
# Broken copies of the abstract for the integration trial

import argparse
import os
import re


def move_pin(text):
    # Move the first signal pin on the west edge 2.016 um into the block, under the obstruction
    pattern = re.compile(r"(  PIN (\S+)\n(?:(?!  END).*\n)*?\s*USE SIGNAL ;\n(?:(?!  END).*\n)*?\s*RECT  )"
                         r"0 (\S+) (\S+) (\S+) ;")
    match = pattern.search(text)
    if not match:
        raise SystemExit("break_abstract: no signal pin on the west edge")
    left = 2.016
    right = left + float(match.group(4))
    moved = f"{match.group(1)}{left:.3f} {match.group(3)} {right:.3f} {match.group(5)} ;"
    print(f"break_abstract: moved_pin moves {match.group(2)} to x = {left} um")
    return text[:match.start()] + moved + text[match.end():]


def cover_straps(text):
    # Block M9 over the whole outline again, supply straps included
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    obstruction = re.search(r"^    LAYER M9 ;\n(?:\s+RECT .*\n)+", text, re.M)
    if not size or not obstruction:
        raise SystemExit("break_abstract: no SIZE or no M9 obstruction")
    whole = f"    LAYER M9 ;\n     RECT  0 0 {size.group(1)} {size.group(2)} ;\n"
    print("break_abstract: covered_straps blocks M9 over the whole outline")
    return text[:obstruction.start()] + whole + text[obstruction.end():]


def main():
    parser = argparse.ArgumentParser(description="Write broken copies of an abstract")
    parser.add_argument("lef", help="abstract that passes the trial")
    parser.add_argument("folder", help="folder for the copies")
    args = parser.parse_args()

    with open(args.lef) as stream:
        text = stream.read()
    os.makedirs(args.folder, exist_ok=True)

    # Write each copy
    for name, change in (("moved_pin", move_pin), ("covered_straps", cover_straps)):
        broken = change(text)
        if broken == text:
            raise SystemExit(f"break_abstract: {name} changed nothing")
        with open(os.path.join(args.folder, f"{name}.lef"), "w") as stream:
            stream.write(broken)


if __name__ == "__main__":
    main()
