#!/usr/bin/env python3
# Clock arrival comparison of two layouts

import argparse
import sys


def read(path):
    arrivals = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"compare_arrivals: FAIL, {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 3:
            sys.exit(f"compare_arrivals: FAIL, {path} line {number} is not 'clock arrival pin'")
        try:
            arrivals[(words[0], words[2])] = float(words[1])
        except ValueError:
            sys.exit(f"compare_arrivals: FAIL, {path} line {number} has no arrival")
    if not arrivals:
        sys.exit(f"compare_arrivals: FAIL, {path} holds no arrival")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description="Compare the clock arrivals of a start layout and a changed one")
    parser.add_argument("--start", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--limit", type=float, default=None,
                        help="largest change allowed at a start pin, in ps")
    arguments = parser.parse_args()
    start = read(arguments.start)
    changed = read(arguments.changed)
    lost = sorted(set(start) - set(changed))
    if lost:
        sys.exit(f"compare_arrivals: FAIL, {len(lost)} start clock pins are gone, first {lost[0][1]}")
    failed = False
    for clock in sorted({key[0] for key in changed}):
        kept = [(changed[key] - start[key], key[1]) for key in start if key[0] == clock]
        new = [changed[key] for key in changed if key[0] == clock and key not in start]
        worst = max(kept, key=lambda item: abs(item[0]))
        print(f"compare_arrivals: {clock}: {len(kept)} start pins, largest change {worst[0]:+.2f} ps at {worst[1]}")
        late = sorted(changed[key] for key in changed if key[0] == clock)
        print(f"compare_arrivals: {clock}: all pins from {late[0]:.1f} to {late[-1]:.1f} ps, skew {late[-1] - late[0]:.1f} ps")
        if new:
            print(f"compare_arrivals: {clock}: {len(new)} new pins from {min(new):.1f} to {max(new):.1f} ps")
        if arguments.limit is not None and abs(worst[0]) > arguments.limit:
            print(f"compare_arrivals: FAIL, {clock} changed by {worst[0]:+.2f} ps at a start pin, over {arguments.limit} ps")
            failed = True
    if failed:
        sys.exit(1)
    print("compare_arrivals: PASS")


if __name__ == "__main__":
    main()
