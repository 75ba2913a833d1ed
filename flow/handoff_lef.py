#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_lef.py
# Obstructions of the LEF abstract, clear of pins
# -----------------------------------------------------------------------------

import argparse
import re
import sys

OBSTRUCTED   = ["li1", "met1", "met2", "met3", "met4"]
SUPPLY_LAYER = "met5"
UNITS        = 1000


def fail(message):
    sys.exit(f"handoff_lef: {message}")


def to_units(text):
    return round(float(text) * UNITS)


def to_microns(value):
    return f"{value / UNITS:.3f}".rstrip("0").rstrip(".")


def read_pins(lines):
    """Use and shapes of each pin, shapes as (layer, rectangle)."""
    pins = {}
    name = None
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            name = words[1]
            pins[name] = {"use": "SIGNAL", "shapes": []}
        elif name and words[0] == "END" and words[1:2] == [name]:
            name = None
        elif name and words[0] == "USE":
            pins[name]["use"] = words[1]
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] in ("POLYGON", "VIA"):
            fail(f"pin {name} has a {words[0]} shape, which this script does not cut out")
        elif name and words[0] == "RECT":
            pins[name]["shapes"].append((layer, tuple(to_units(word) for word in words[1:5])))
    return pins


def read_obstructions(lines):
    """Rectangles of each layer in the OBS section."""
    layers = {}
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            layers.setdefault(layer, [])
        elif words[:1] == ["RECT"]:
            layers[layer].append(tuple(to_units(word) for word in words[1:5]))
        elif words[:1] == ["POLYGON"]:
            fail(f"the OBS section has a polygon on {layer}")
    return layers


def subtract(box, holes):
    """box less the holes, as rectangles in horizontal slabs merged upward."""
    x0, y0, x1, y1 = box
    holes = [(max(x0, a), max(y0, b), min(x1, c), min(y1, d)) for a, b, c, d in holes]
    holes = [hole for hole in holes if hole[0] < hole[2] and hole[1] < hole[3]]
    edges = sorted({y0, y1} | {hole[1] for hole in holes} | {hole[3] for hole in holes})
    pieces = []
    for bottom, top in zip(edges, edges[1:]):
        spans = sorted((hole[0], hole[2]) for hole in holes if hole[1] <= bottom and hole[3] >= top)
        left = x0
        for start, end in spans:
            if start > left:
                pieces.append([left, bottom, start, top])
            left = max(left, end)
        if left < x1:
            pieces.append([left, bottom, x1, top])

    merged = []
    open_pieces = {}
    for piece in pieces:
        key = (piece[0], piece[2])
        above = open_pieces.get(key)
        if above is not None and above[3] == piece[1]:
            above[3] = piece[3]
        else:
            merged.append(piece)
            open_pieces[key] = piece
    return merged


def main():
    parser = argparse.ArgumentParser(description="Obstructions of the LEF abstract, clear of pins")
    parser.add_argument("--lef", required=True, help="abstract from write_abstract_lef -bloat_occupied_layers")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.lef).read().splitlines()
    try:
        start = next(index for index, line in enumerate(lines) if line.strip() == "OBS")
        end = next(index for index in range(start, len(lines)) if lines[index].strip() == "END")
    except StopIteration:
        fail(f"{args.lef} has no OBS section")
    pins = read_pins(lines[:start])
    obstructions = read_obstructions(lines[start + 1:end])

    # =========================================================================
    # Supply pins
    # =========================================================================

    for use in ("POWER", "GROUND"):
        supplies = [name for name, pin in pins.items() if pin["use"] == use]
        if not supplies:
            fail(f"no pin with USE {use}")
        for name in supplies:
            layers = {layer for layer, _ in pins[name]["shapes"]}
            if layers != {SUPPLY_LAYER}:
                fail(f"supply pin {name} is on {sorted(layers)}, not on {SUPPLY_LAYER} alone")
            print(f"handoff_lef: {name} USE {use}, {len(pins[name]['shapes'])} shapes on {SUPPLY_LAYER}")

    # =========================================================================
    # Obstructions
    # =========================================================================

    # The bloated abstract covers every layer of the block whole, its pins
    # among them. Only the signal layers are kept, each less its pin shapes,
    # so that a router at the top reaches the pins and the met5 supply pins.
    body = []
    for layer in OBSTRUCTED:
        if not obstructions.get(layer):
            fail(f"the abstract has no obstruction on {layer}")
        holes = [shape for pin in pins.values() if pin["use"] == "SIGNAL"
                 for shape_layer, shape in pin["shapes"] if shape_layer == layer]
        pieces = []
        for box in obstructions[layer]:
            pieces.extend(subtract(box, holes))
        body.append(f"    LAYER {layer} ;")
        body.extend(f"     RECT  {' '.join(to_microns(value) for value in piece)} ;" for piece in pieces)
        print(f"handoff_lef: {layer} obstruction in {len(pieces)} rectangles around {len(holes)} pin shapes")
    dropped = sorted(set(obstructions) - set(OBSTRUCTED))
    print(f"handoff_lef: obstructions left out on {', '.join(dropped)}")

    header = ["# Generated by OpenROAD write_abstract_lef -bloat_occupied_layers and flow/handoff_lef.py"]
    with open(args.out, "w") as out:
        out.write("\n".join(header + lines[:start + 1] + body + lines[end:]) + "\n")


if __name__ == "__main__":
    main()
