#!/usr/bin/env python3
# Splice of an ECO's routes into the patched DEF

import argparse
import re
import sys


def net_entries(text, path):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"splice_routes: {path} has no NETS section")
    entries = {}
    for match in re.finditer(r"\n    - (\S+) (.*?;)(?=\n)", text[start:end], re.S):
        entries[match.group(1)] = (start + match.start() + 1, start + match.end(), match.group(0)[1:])
    return entries


def connections(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser(description="Put the routes of the changed nets into the patched DEF")
    parser.add_argument("--patched", required=True, help="DEF with the changed nets unrouted")
    parser.add_argument("--routes", required=True, help="DEF in which the changed nets were routed")
    parser.add_argument("--nets", required=True, help="file naming the changed nets, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    if not names:
        sys.exit(f"splice_routes: {args.nets} names no net")
    patched = open(args.patched).read()
    routed = open(args.routes).read()
    patched_entries = net_entries(patched, args.patched)
    routed_entries = net_entries(routed, args.routes)

    # Check each changed net's pins and state in both files
    faults = []
    for name in names:
        if name not in patched_entries or name not in routed_entries:
            faults.append(f"{name} is missing from {'the patched' if name not in patched_entries else 'the routed'} DEF")
            continue
        old = patched_entries[name][2]
        new = routed_entries[name][2]
        if "ROUTED" in old:
            faults.append(f"{name} is still routed in the patched DEF")
        if connections(old) != connections(new):
            faults.append(f"{name} has other pins in the routed DEF")
        if len(connections(new)) > 1 and "ROUTED" not in new:
            faults.append(f"{name} has no routes in the routed DEF")
    if faults:
        for fault in faults:
            print(f"splice_routes: {fault}")
        sys.exit(f"splice_routes: FAIL, {len(faults)} faults")

    # Replace the changed nets' entries, from the end of the file back
    spans = sorted((patched_entries[name][0], patched_entries[name][1], name) for name in names)
    text = patched
    for start, end, name in reversed(spans):
        text = text[:start] + routed_entries[name][2] + text[end:]
    with open(args.output, "w") as output:
        output.write(text)
    print(f"splice_routes: wrote {args.output} with the routes of {len(names)} nets")


if __name__ == "__main__":
    main()
