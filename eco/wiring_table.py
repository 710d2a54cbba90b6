#!/usr/bin/env python3
# Wire and via table of two routed DEFs

import argparse
import collections
import re
import sys


def read_wiring(path):
    # Sum each layer's path length and count each via, net by net
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"wiring_table: {path} has no NETS section")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    lengths = collections.Counter()
    vias = collections.Counter()
    entries = {}
    for chunk in re.split(r"\n    - ", text[start:end])[1:]:
        entries[chunk.split(None, 1)[0]] = chunk
        for layer, body in re.findall(r"(?:ROUTED|NEW) (\w+)(.*?)(?=\n\s+NEW|\s*;\s*$|$)", chunk, re.S):
            points = []
            for match in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)|\b(VIA\w+)", body):
                if match.group(3):
                    vias[match.group(3)] += 1
                    continue
                x = points[-1][0] if match.group(1) == "*" else int(match.group(1))
                y = points[-1][1] if match.group(2) == "*" else int(match.group(2))
                points.append((x, y))
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                lengths[layer] += (abs(x1 - x2) + abs(y1 - y2)) / units
    return lengths, vias, entries


def main():
    parser = argparse.ArgumentParser(description="Compare the signal wiring of two routed DEFs by layer")
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    before_lengths, before_vias, before_entries = read_wiring(args.before)
    after_lengths, after_vias, after_entries = read_wiring(args.after)
    print(f"# Signal wiring of {args.before} and {args.after}, written by eco/wiring_table.py")
    print("layer,before,after,change")
    for layer in sorted(set(before_lengths) | set(after_lengths)):
        print(f"{layer},{before_lengths[layer]:.3f},{after_lengths[layer]:.3f},"
              f"{after_lengths[layer] - before_lengths[layer]:+.3f}")
    for via in sorted(set(before_vias) | set(after_vias)):
        print(f"{via},{before_vias[via]},{after_vias[via]},{after_vias[via] - before_vias[via]:+d}")
    changed = sorted(name for name in after_entries if before_entries.get(name) != after_entries[name])
    removed = sorted(set(before_entries) - set(after_entries))
    print(f"# {len(changed)} nets new or changed, {len(removed)} removed: {' '.join(changed)}")


if __name__ == "__main__":
    main()
