#!/usr/bin/env python3
# Netlist copy with two chain links swapped

import argparse
import re
import sys


def flop_at(chains, chain, position):
    # Find the flop that a link of the chain description reaches
    with open(chains) as description:
        for line in description:
            fields = line.split()
            if fields[:1] == ["link"] and int(fields[1]) == chain and int(fields[2]) == position:
                return fields[4].replace("\\", "")
    sys.exit(f"swap_links: {chains} has no link {position} on chain {chain}")


def scan_input(text, name):
    # Find the span of the net on the flop's SI pin
    instance = re.search(r"\s\\?" + re.escape(name) + r"\s+\((.*?)\);", text, re.S)
    if not instance:
        sys.exit(f"swap_links: the netlist has no instance {name}")
    pin = re.search(r"\.SI\(([^()]*)\)", instance.group(1))
    if not pin:
        sys.exit(f"swap_links: {name} has no SI pin")
    start = instance.start(1) + pin.start(1)
    return start, start + len(pin.group(1))


def main():
    parser = argparse.ArgumentParser(description="Swap the scan inputs of two flops of one chain.")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--first", type=int, default=10)
    parser.add_argument("--second", type=int, default=20)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    first = flop_at(arguments.chains, arguments.chain, arguments.first)
    second = flop_at(arguments.chains, arguments.chain, arguments.second)
    first_span = scan_input(text, first)
    second_span = scan_input(text, second)
    first_net = text[first_span[0]:first_span[1]]
    second_net = text[second_span[0]:second_span[1]]

    # Swap the later span first, so that the earlier one keeps its place
    for (start, end), net in sorted([(first_span, second_net), (second_span, first_net)], reverse=True):
        text = text[:start] + net + text[end:]
    with open(arguments.output, "w") as copy:
        copy.write(text)
    print(f"swap_links: chain {arguments.chain}, {first} now takes {second_net} and {second} takes {first_net}")


if __name__ == "__main__":
    main()
