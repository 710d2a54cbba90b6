#!/usr/bin/env python3
# Abstract obstruction opened at the pins

import argparse

# Spacing to wide metal on each pin layer, in nm
# The cut around a pin is this much wider than the pin, so that a wire landing on the pin keeps its spacing to
# the obstruction. M9 takes the spacing of a 1.6 um strap over a long run.
MARGIN_NM = {"M4": 72, "M5": 72, "M9": 1000}


def to_nm(text):
    return round(float(text) * 1000)


def to_um(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def read_abstract(lines):
    size = None
    pins = []
    obstruction = None
    pin = None
    layer = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue

        # Gather the obstruction by layer
        if obstruction is not None and "last" not in obstruction:
            if words[0] == "LAYER":
                layer = words[1]
                if layer not in obstruction["layers"]:
                    obstruction["layers"][layer] = []
                    obstruction["order"].append(layer)
            elif words[0] == "RECT":
                obstruction["layers"][layer].append(tuple(to_nm(word) for word in words[1:5]))
            elif words[0] == "END":
                obstruction["last"] = number
            continue

        # Gather the outline and the pins
        if words[0] == "SIZE":
            size = (to_nm(words[1]), to_nm(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
        elif pin is not None:
            if words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                pin["shapes"].append((layer, tuple(to_nm(word) for word in words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                pins.append(pin)
                pin = None
        elif words[0] == "OBS":
            obstruction = {"first": number, "layers": {}, "order": []}
    if size is None or obstruction is None or "last" not in obstruction:
        raise SystemExit("shape_abstract: no SIZE or no complete OBS section")
    return size, pins, obstruction


def pin_cut(pin, layer, box, size):
    width, height = size
    margin = MARGIN_NM.get(layer)
    if margin is None:
        raise SystemExit(f"shape_abstract: no margin for layer {layer} of pin {pin['name']}")
    x0, y0, x1, y1 = box

    # Open a supply strap along its whole length, out to both edges
    if pin["use"] in ("POWER", "GROUND"):
        if y1 - y0 >= x1 - x0:
            return (x0 - margin, 0, x1 + margin, height)
        return (0, y0 - margin, width, y1 + margin)

    # Open a signal pin from the edge that it touches to just past its inner end
    if x0 == 0:
        return (0, y0 - margin, x1 + margin, y1 + margin)
    if x1 == width:
        return (x0 - margin, y0 - margin, width, y1 + margin)
    if y0 == 0:
        return (x0 - margin, 0, x1 + margin, y1 + margin)
    if y1 == height:
        return (x0 - margin, y0 - margin, x1 + margin, height)
    raise SystemExit(f"shape_abstract: pin {pin['name']} does not touch the outline")


def subtract(box, cuts):
    x0, y0, x1, y1 = box
    cuts = [c for c in cuts if c[0] < x1 and c[2] > x0 and c[1] < y1 and c[3] > y0]
    if not cuts:
        return [box]

    # Split the box into bands at every cut edge, and keep what no cut covers in each band
    edges = sorted({y0, y1} | {c[1] for c in cuts if y0 < c[1] < y1} | {c[3] for c in cuts if y0 < c[3] < y1})
    bands = []
    for low, high in zip(edges, edges[1:]):
        covering = sorted((max(c[0], x0), min(c[2], x1)) for c in cuts if c[1] <= low and c[3] >= high)
        spans = []
        left = x0
        for start, end in covering:
            if start > left:
                spans.append((left, start))
            left = max(left, end)
        if left < x1:
            spans.append((left, x1))
        bands.append([low, high, spans])

    # Join neighbouring bands with the same spans
    joined = []
    for band in bands:
        if joined and joined[-1][1] == band[0] and joined[-1][2] == band[2]:
            joined[-1][1] = band[1]
        else:
            joined.append(band)
    return [(start, low, end, high) for low, high, spans in joined for start, end in spans]


def main():
    parser = argparse.ArgumentParser(description="Open the abstract's obstruction at its pins")
    parser.add_argument("lef", help="abstract written by write_abstract_lef, shaped in place")
    args = parser.parse_args()

    with open(args.lef) as stream:
        lines = stream.read().splitlines()
    size, pins, obstruction = read_abstract(lines)

    # Collect the cuts on each layer
    cuts = {}
    for pin in pins:
        for layer, box in pin["shapes"]:
            cuts.setdefault(layer, []).append(pin_cut(pin, layer, box, size))
    for layer in cuts:
        if layer not in obstruction["layers"]:
            print(f"shape_abstract: layer {layer} has pins but no obstruction")

    # Cut each obstructed layer
    section = ["  OBS"]
    for layer in obstruction["order"]:
        boxes = []
        for box in obstruction["layers"][layer]:
            boxes.extend(subtract(box, cuts.get(layer, [])))
        section.append(f"    LAYER {layer} ;")
        for box in boxes:
            section.append("     RECT  " + " ".join(to_um(value) for value in box) + " ;")
        if layer in cuts:
            print(f"shape_abstract: {layer} opened at {len(cuts[layer])} pin shapes, {len(boxes)} rectangles left")
    section.append("  END")

    # Write the abstract back with the new obstruction
    shaped = lines[:obstruction["first"]] + section + lines[obstruction["last"] + 1:]
    with open(args.lef, "w") as stream:
        stream.write("\n".join(shaped) + "\n")
    print(f"shape_abstract: wrote {args.lef}")


if __name__ == "__main__":
    main()
