#!/usr/bin/env python3
# Spare cell cluster plan

import argparse
import sys

import numpy

from spare_layout import read_def, unit_of_cells

FABRIC_UNITS = {"registers"}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Plan the spare cell clusters of a placed layout")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--clusters", type=int, default=32, help="number of clusters")
    parser.add_argument("--keepout", type=float, default=8.0,
                        help="distance in um from an SRAM's edge that no cluster centre may come within")
    parser.add_argument("--srams", type=int, default=18, help="number of SRAMs that the layout must hold")
    parser.add_argument("--output", required=True, help="Tcl file of cluster centres")
    return parser.parse_args()


def share_clusters(counts, total):
    # Give every unit two clusters, then the rest by largest remainder of its cell share
    # The small units spread over two or three places (the capture writer beside the sample pins and the label
    # writer beside the label pins, for example), which one cluster would serve from their midpoint.
    units = sorted(counts)
    shares = {unit: 2 for unit in units}
    cells = sum(counts.values())
    spare = total - 2 * len(units)
    if spare < 0:
        raise SystemExit(f"spare_plan: {total} clusters are fewer than two for each of the {len(units)} units")
    exact = {unit: spare * counts[unit] / cells for unit in units}
    for unit in units:
        shares[unit] += int(exact[unit])
    left = total - sum(shares.values())
    for unit in sorted(units, key=lambda name: (-(exact[name] - int(exact[name])), name))[:left]:
        shares[unit] += 1
    return shares


def cluster_centres(points, count):
    # Split the unit's cells by k-means from a fixed start, so that each run gives the same centres
    order = numpy.lexsort((points[:, 1], points[:, 0]))
    centres = points[order[(numpy.arange(count) * len(points)) // count + len(points) // (2 * count)]].copy()
    for _ in range(50):
        distance = ((points[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2)
        nearest = distance.argmin(axis=1)
        moved = centres.copy()
        for index in range(count):
            members = points[nearest == index]
            if len(members):
                moved[index] = members.mean(axis=0)
        if numpy.allclose(moved, centres):
            break
        centres = moved
    return centres


def main():
    arguments = parse_arguments()
    layout = read_def(arguments.def_file)
    srams = [box for box, master in layout["macros"]]
    if len(srams) != arguments.srams:
        raise SystemExit(f"spare_plan: found {len(srams)} SRAMs in {arguments.def_file}, not {arguments.srams}")

    # Give every standard cell the unit of its own name or of the named cells around it
    units = unit_of_cells(layout)
    points = {}
    for name, unit in units.items():
        points.setdefault(unit, []).append(layout["cells"][name]["origin"])
    counts = {unit: len(cells) for unit, cells in points.items()}
    print("spare_plan: cells by unit: " + ", ".join(f"{unit} {counts[unit]}" for unit in sorted(counts)))

    # Keep every centre clear of the SRAMs and their halos
    keepout = arguments.keepout

    def clear(point):
        return all(not (box[0] - keepout < point[0] < box[2] + keepout and box[1] - keepout < point[1] < box[3] + keepout)
                   for box in srams)

    # Place each unit's share of clusters at the centres of its cells clear of the SRAMs
    # The channels between SRAMs carry their pin escapes, so a centre that still falls there moves onto the
    # nearest clear cell of its unit.
    shares = share_clusters(counts, arguments.clusters)
    lines = ["# Spare cell clusters, written by flow/spare_plan.py from " + arguments.def_file,
             "set spare_clusters {"]
    index = 0
    for unit in sorted(shares):
        cells = numpy.array(points[unit])
        usable = numpy.array([point for point in cells if clear(point)])
        if not len(usable):
            raise SystemExit(f"spare_plan: every cell of {unit} lies within {keepout} um of an SRAM")
        for centre in cluster_centres(usable, shares[unit]):
            if not clear(centre):
                centre = usable[((usable - centre) ** 2).sum(axis=1).argmin()]
            clock = "fabric_clk" if unit in FABRIC_UNITS else "core_clk"
            lines.append(f"    {{{index} {unit} {clock} {centre[0]:.3f} {centre[1]:.3f}}}")
            print(f"spare_plan: cluster {index} for {unit} at ({centre[0]:.1f}, {centre[1]:.1f}) um on {clock}")
            index += 1
    lines.append("}")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"spare_plan: wrote {index} clusters to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
