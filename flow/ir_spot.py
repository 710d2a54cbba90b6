#!/usr/bin/env python3
# Worst static IR spot against the supply straps

import argparse
import collections
import os
import re
import sys
import time

START = time.time()
STRAP_LAYERS = ["M5", "M6", "M7", "M8", "M9"]
RAIL_TOLERANCE = 0.005


def fail(message):
    print(f"ir_spot: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def say(message):
    print(f"ir_spot: [{time.time() - START:5.1f} s] {message}", flush=True)


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot open {path}: {error.strerror}")


# Read the figures that the IR run printed
def read_log(path):
    figures = {}
    patterns = {"supply": r"^Supply voltage\s*:\s*(\S+) V", "worst": r"^Worstcase IR drop\s*:\s*(\S+) V",
                "average": r"^Average IR drop\s*:\s*(\S+) V", "percent": r"^Percentage drop\s*:\s*(\S+) %"}
    with open_text(path) as stream:
        for line in stream:
            for key, pattern in patterns.items():
                match = re.match(pattern, line.strip())
                if match:
                    figures[key] = float(match.group(1))
    missing = sorted(set(patterns) - set(figures))
    if missing:
        fail(f"{path} gives no {', '.join(missing)}")
    return figures


# Read the voltage at every instance terminal of the net
def read_map(path, net, supply):
    points = []
    with open_text(path) as stream:
        header = stream.readline().strip().split(",")
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path} has an unknown header: {','.join(header)[:120]}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 6 or fields[1] != net:
                    raise ValueError
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                fail(f"{path} line {number} cannot be read: {line.strip()[:120]}")
            drop = supply - volts if net != "VSS" else volts
            points.append((drop, fields[0].replace("\\", ""), x, y))
    if not points:
        fail(f"{path} holds no point")
    return points


# Read each instance's power from the power check
def read_power(path):
    power = {}
    with open_text(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"{path} has an unknown header")
        column = header.index("total_w")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[0]] = (fields[1], float(fields[column]))
            except (IndexError, ValueError):
                fail(f"{path} line {number} cannot be read: {line.strip()[:120]}")
    return power


# Collect the net's straps on M5 to M9 from the routed DEF
def read_straps(path, net):
    straps = collections.defaultdict(list)
    units, inside, current, found = None, False, None, False
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    current = start.group(1)
                    found = found or current == net
                if current != net or "+ SHAPE STRIPE" not in line:
                    continue
                stripe = re.search(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)",
                                   line)
                if stripe is None:
                    if re.search(r"\+ SHAPE STRIPE \( \d+ \d+ \) \S+$", line.strip()):
                        continue
                    fail(f"{path} line {number} cannot be read: {line.strip()[:120]}")
                layer, width, x0, y0, x1, y1 = stripe.groups()
                if layer not in STRAP_LAYERS:
                    continue
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                straps[layer].append(tuple(int(value) for value in (width, x0, y0, x1, y1)))
    if units is None:
        fail(f"{path} has no UNITS line")
    if not found:
        fail(f"{path} has no special net {net}")
    for layer in ("M8", "M9"):
        if not straps[layer]:
            fail(f"{path} has no {net} strap on {layer}")

    # Turn each layer into lines with a direction, a width and a span
    layers = {}
    for layer, shapes in straps.items():
        vertical = shapes[0][1] == shapes[0][3]
        lines = sorted({((x0 if vertical else y0) / units, (min(y0, y1) if vertical else min(x0, x1)) / units,
                         (max(y0, y1) if vertical else max(x0, x1)) / units, width / units)
                        for width, x0, y0, x1, y1 in shapes})
        layers[layer] = {"vertical": vertical, "lines": lines}
    return layers


def describe(layer, found):
    centres = sorted({line[0] for line in found["lines"]})
    steps = collections.Counter(round(b - a, 3) for a, b in zip(centres, centres[1:]))
    pitch = steps.most_common(1)[0][0] if steps else 0.0
    widths = sorted({line[3] for line in found["lines"]})
    direction = "vertical" if found["vertical"] else "horizontal"
    return (f"{layer}: {len(centres)} {direction} lines, width {'/'.join(f'{w:g}' for w in widths)} um, "
            f"most common pitch {pitch:g} um, pitches {min(steps) if steps else 0:g} to {max(steps) if steps else 0:g}")


# Distance from a point to the nearest lines of a layer that pass it
def nearest(found, x, y):
    across, along = (x, y) if found["vertical"] else (y, x)
    passing = sorted({line[0] for line in found["lines"] if line[1] <= along <= line[2]})
    if not passing:
        return []
    return sorted(passing, key=lambda centre: abs(centre - across))[:2]


def measure(arguments):
    log_path = os.path.join(arguments.signoff, "ir", f"{arguments.net}.log")
    map_path = os.path.join(arguments.signoff, "ir", f"{arguments.net}.voltage.csv")
    power_path = os.path.join(arguments.signoff, "power", "instances.tsv")
    for path in (log_path, map_path, power_path, arguments.def_path):
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    lines = []

    def report(text=""):
        lines.append(text)
        print(text, flush=True)

    # Read the run
    figures = read_log(log_path)
    points = read_map(map_path, arguments.net, figures["supply"])
    say(f"read {len(points)} points of {arguments.net} from {map_path}")
    power = read_power(power_path)
    say(f"read the power of {len(power)} instances from {power_path}")
    layers = read_straps(arguments.def_path, arguments.net)
    say(f"read the {arguments.net} straps of {arguments.def_path}")

    report(f"Worst static IR spot of {arguments.label}, {arguments.net}")
    report()
    report(f"IR log: worst {1000 * figures['worst']:.2f} mV ({figures['percent']:.2f}%), "
           f"average {1000 * figures['average']:.2f} mV at {figures['supply']:g} V")
    mean = sum(point[0] for point in points) / len(points)
    report(f"map: {len(points)} instance terminals, mean {1000 * mean:.3f} mV")
    report()
    report("Straps")
    for layer in STRAP_LAYERS:
        if layer in layers:
            report("  " + describe(layer, layers[layer]))

    # Place the worst spot against the straps
    drop, name, x, y = max(points)
    if name not in power:
        fail(f"the power check gives no power for {name}")
    report()
    report(f"Worst point: {name} ({power[name][0]}) at x {x:.3f}, y {y:.3f} um, {1000 * drop:.3f} mV")
    for layer in STRAP_LAYERS:
        if layer not in layers:
            continue
        centres = nearest(layers[layer], x, y)
        across = x if layers[layer]["vertical"] else y
        axis = "x" if layers[layer]["vertical"] else "y"
        shown = ", ".join(f"{axis} {centre:g} ({abs(centre - across):.2f} um)" for centre in centres) or "none"
        report(f"  nearest {layer}: {shown}")

    # Walk the spot's rail between the lowest vertical straps on either side
    lowest = next(layer for layer in STRAP_LAYERS if layer in layers and layers[layer]["vertical"])
    passing = sorted({line[0] for line in layers[lowest]["lines"] if line[1] <= y <= line[2]})
    west = max((centre for centre in passing if centre <= x), default=None)
    east = min((centre for centre in passing if centre >= x), default=None)
    if west is None or east is None:
        fail(f"no {lowest} strap on one side of the worst point")
    rail = sorted((point for point in points if abs(point[3] - y) < RAIL_TOLERANCE), key=lambda point: point[2])
    report()
    report(f"Rail at y {y:.3f} um between the {lowest} straps at x {west:g} and {east:g} um")
    for centre in (west, east):
        closest = min(rail, key=lambda point: abs(point[2] - centre))
        report(f"  nearest point to the {lowest} strap at x {centre:g}: {1000 * closest[0]:.3f} mV, {closest[1]} at "
               f"x {closest[2]:.3f} ({abs(closest[2] - centre):.2f} um off)")
    between = [point for point in rail if west <= point[2] <= east]
    missing = [point[1] for point in between if point[1] not in power]
    if missing:
        fail(f"the power check gives no power for {missing[0]}")
    total = sum(power[point[1]][1] for point in between)
    report(f"  {len(between)} instances on the rail between them draw {1e6 * total:.1f} uW")
    for point in sorted(between, key=lambda point: -power[point[1]][1])[:arguments.top]:
        report(f"    {point[1]:48s} {power[point[1]][0]:24s} x {point[2]:8.3f} {1e6 * power[point[1]][1]:7.2f} uW "
               f"{1000 * point[0]:6.3f} mV")

    # List the worst points elsewhere
    report()
    report("Worst points")
    for point in sorted(points, reverse=True)[:arguments.top]:
        shown = f"{power[point[1]][0]:24s} {1e6 * power[point[1]][1]:7.2f} uW" if point[1] in power else "no power"
        report(f"  {point[1]:48s} x {point[2]:8.3f} y {point[3]:8.3f} {1000 * point[0]:6.3f} mV {shown}")

    if arguments.text:
        with open(arguments.text, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        say(f"wrote {arguments.text}")


def main():
    parser = argparse.ArgumentParser(description="Place the worst static IR spot of a sign-off run against the straps")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of a run with the IR check")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF that the run judged")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--label", default="layout")
    parser.add_argument("--top", type=int, default=8)
    parser.add_argument("--text")
    measure(parser.parse_args())


if __name__ == "__main__":
    main()
