#!/usr/bin/env python3
# Scan chain description with a flop inserted by a metal fix

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Insert a flop after another in a scan chain description")
    parser.add_argument("--chains", required=True, help="description of the chains before the fix")
    parser.add_argument("--after", required=True, help="flop whose QN now drives the new flop's SI")
    parser.add_argument("--flop", required=True, help="inserted flop, whose QN drives the old successor's SI")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    header = []
    summaries = []
    links = []
    for line in open(args.chains):
        words = line.split()
        if line.startswith("#"):
            header.append(line.rstrip("\n"))
        elif words and words[0] == "summary":
            summaries.append(words[1:])
        elif words and words[0] == "link":
            links.append(words[1:])
        elif words:
            sys.exit(f"insert_chain_flop: unread line in {args.chains}: {line.strip()}")

    # Find the link that leaves the flop named by --after
    # The description escapes brackets in names, as the netlist does.
    matches = [index for index, link in enumerate(links) if link[2].replace("\\", "") == args.after]
    if len(matches) != 1:
        sys.exit(f"insert_chain_flop: {args.after} leaves {len(matches)} links in {args.chains}, not 1")
    index = matches[0]
    chain, position, source, sink, inverts = links[index]
    if any(link[3].replace("\\", "") == args.flop or link[2].replace("\\", "") == args.flop for link in links):
        sys.exit(f"insert_chain_flop: {args.flop} is already on a chain")

    # Split the link in two and renumber the rest of its chain
    # The new flop passes on its complement through QN, as every scan flop of the kit does.
    new_links = links[:index]
    new_links.append([chain, position, source, args.flop, inverts])
    new_links.append([chain, str(int(position) + 1), args.flop, sink, "yes"])
    for link in links[index + 1:]:
        if link[0] == chain:
            link = [link[0], str(int(link[1]) + 1)] + link[2:]
        new_links.append(link)

    # Count the chain one flop longer and one inversion more
    for summary in summaries:
        if summary[0] == chain:
            summary[2] = str(int(summary[2]) + 1)
            summary[3] = "no" if summary[3] == "yes" else "yes"

    with open(args.output, "w") as output:
        output.write(f"# Scan chains with {args.flop} inserted after {args.after}, written by "
                     f"eco/insert_chain_flop.py from {args.chains}\n")
        for line in header[1:]:
            output.write(line + "\n")
        for summary in summaries:
            output.write("summary " + " ".join(summary) + "\n")
        for link in new_links:
            output.write("link " + " ".join(link) + "\n")
    print(f"insert_chain_flop: {args.flop} is link {int(position) + 1} of chain {chain}, written to {args.output}")


if __name__ == "__main__":
    main()
