#!/usr/bin/env python3
# Nearest free spare cells

import argparse
import sys

from spare_layout import LayoutError
from spare_map import read_spares


def parse_arguments():
    parser = argparse.ArgumentParser(description="List the nearest free spares of each kind to an instance or a point")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    where = parser.add_mutually_exclusive_group(required=True)
    where.add_argument("--instance", help="instance to search around")
    where.add_argument("--at", help="point to search around, as X,Y in um")
    parser.add_argument("--kind", action="append", help="spare kind, such as nand2 or flop (default: every kind)")
    parser.add_argument("--count", type=int, default=3, help="spares to list of each kind")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    try:
        layout, _, spares = read_spares(arguments.def_file)
    except LayoutError as error:
        print(f"find_spares: FAIL, {error}")
        return 1

    # Find the place to search around
    if arguments.instance is not None:
        cell = layout["cells"].get(arguments.instance)
        if cell is None or cell["origin"] is None:
            print(f"find_spares: FAIL, no placed instance {arguments.instance} in {arguments.def_file}")
            return 1
        point = cell["origin"]
    else:
        try:
            point = tuple(float(value) for value in arguments.at.split(","))
        except ValueError:
            point = ()
        if len(point) != 2:
            print(f"find_spares: FAIL, --at takes X,Y in um, not {arguments.at}")
            return 1

    # List the nearest free spares of each kind, by distance along the rows and columns
    kinds = sorted({spare["kind"] for spare in spares})
    wanted = arguments.kind or kinds
    unknown = [kind for kind in wanted if kind not in kinds]
    if unknown or arguments.count < 1:
        print(f"find_spares: FAIL, unknown kinds {unknown} (the layout has {', '.join(kinds)})" if unknown
              else "find_spares: FAIL, --count must be at least 1")
        return 1
    print(f"find_spares: free spares nearest to ({point[0]:.3f}, {point[1]:.3f}) um in {arguments.def_file}")
    print(f"{'kind':8} {'instance':24} {'master':22} {'x_um':>9} {'y_um':>9} {'distance_um':>12}  unit")
    missing = []
    for kind in wanted:
        free = [spare for spare in spares if spare["kind"] == kind and spare["free"]]
        free.sort(key=lambda spare: (abs(spare["x"] - point[0]) + abs(spare["y"] - point[1]), spare["name"]))
        if not free:
            missing.append(kind)
        for spare in free[:arguments.count]:
            distance = abs(spare["x"] - point[0]) + abs(spare["y"] - point[1])
            print(f"{kind:8} {spare['name']:24} {spare['master']:22} {spare['x']:9.3f} {spare['y']:9.3f} "
                  f"{distance:12.1f}  {spare['unit']}")
    if missing:
        print(f"find_spares: FAIL, no free spare left of {', '.join(missing)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
