#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds_layers.py
# Masks of two GDS files compared layer by layer
# -----------------------------------------------------------------------------

import argparse
import collections
import os
import sys

import klayout.db as kdb

# Library cells (standard cells and SRAMs) are compared as placed instances.
# Everything else under the top cell, routing and the router's via cells, is
# flattened and merged layer by layer.
LIBRARY = ("sky130_fd_sc_", "sky130_sram_")

# sky130 layers by number, with the pin (datatype 16) and label (5) layers
# of each conductor
CONDUCTORS = {66: "poly", 67: "li1", 68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}
CUTS = {67: "mcon", 68: "via", 69: "via2", 70: "via3", 71: "via4"}
NAMES = {(235, 4): "prBoundary"}
for number, name in CONDUCTORS.items():
    NAMES.update({(number, 20): name, (number, 16): f"{name}.pin", (number, 5): f"{name}.label"})
for number, name in CUTS.items():
    NAMES[(number, 44)] = name


def read(path):
    if not os.path.isfile(path):
        print(f"FAIL  {path} is missing")
        sys.exit(2)
    layout = kdb.Layout()
    layout.read(path)
    return layout


def library_cells(layout):
    return [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(LIBRARY)]


def placements(layout):
    top = layout.top_cell()
    found = collections.Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith(LIBRARY):
            found[(name, str(instance.trans))] += instance.size()
    return found


def region(layout, layer):
    shapes = kdb.RecursiveShapeIterator(layout, layout.top_cell(), layer)
    shapes.unselect_cells(library_cells(layout))
    merged = kdb.Region(shapes)
    merged.merge()
    return merged


def wires(layout, layer):
    merged = kdb.Region(layout.top_cell().shapes(layer))
    merged.merge()
    return merged


def mask(layout, layer, area):
    """Everything drawn on a layer over an area, the library cells' shapes too."""
    return kdb.Region(kdb.RecursiveShapeIterator(layout, layout.top_cell(), layer, area, True)) & area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the GDS that the patch started from")
    parser.add_argument("--gds", required=True, help="the patched GDS")
    parser.add_argument("--allow", nargs="*", help="masks that may differ; any other difference fails")
    parser.add_argument("--pads", nargs="*", default=[],
                        help="masks that may differ only through the router's via cells, their wires kept")
    args = parser.parse_args()

    base, patched = read(args.base), read(args.gds)
    was, now = placements(base), placements(patched)
    moved = sum((was - now).values()) + sum((now - was).values())
    print(f"{'ok  ' if not moved else 'DIFF'}  {sum(was.values())} library cell placements, {moved} differ")

    layers = {}
    for layout in (base, patched):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), {})[id(layout)] = index

    # A via that lands on a cell's pin adds routing shapes where the cell
    # already draws, which leaves the mask as it was. Where the routing
    # differs, the whole mask is compared, cells included.
    changed = []
    rewired = []
    print(f"\n  {'layer':<12} {'name':<12} {'base um2':>14} {'patched um2':>14} {'routing um2':>12} "
          f"{'wires um2':>10} {'mask um2':>10} {'parts':>7}")
    for key in sorted(layers):
        number = f"{key[0]}/{key[1]}"
        name = NAMES.get(key, "")
        sides = []
        for layout in (base, patched):
            index = layers[key].get(id(layout))
            sides.append(region(layout, index) if index is not None else kdb.Region())
        if sides[0].is_empty() and sides[1].is_empty():
            continue
        difference = sides[0] ^ sides[1]
        masked = kdb.Region()
        own = kdb.Region()
        if not difference.is_empty():
            indexes = [layers[key].get(id(layout)) for layout in (base, patched)]
            if None in indexes:
                masked = own = difference
            else:
                masked = mask(base, indexes[0], difference) ^ mask(patched, indexes[1], difference)
                own = wires(base, indexes[0]) ^ wires(patched, indexes[1])
        scale = base.dbu * base.dbu
        if not masked.is_empty():
            changed.append(name or number)
            if not own.is_empty():
                rewired.append(name or number)
        print(f"  {number:<12} {name:<12} {sides[0].area() * scale:>14.1f} {sides[1].area() * scale:>14.1f} "
              f"{difference.area() * scale:>12.3f} {own.area() * scale:>10.3f} {masked.area() * scale:>10.3f} "
              f"{masked.count():>7}")

    print(f"\nMasks that differ: {', '.join(changed) if changed else 'none'}")
    print(f"Library cell placements that differ: {moved}")
    print(f"Masks whose own wires differ: {', '.join(rewired) if rewired else 'none'}")
    if args.allow is not None:
        barred = [name for name in changed if name not in args.allow and (name not in args.pads or name in rewired)]
        print(f"{'FAIL' if barred or moved else 'ok  '}  masks outside {', '.join(args.allow)}"
              f"{' (via pads on ' + ', '.join(args.pads) + ')' if args.pads else ''}: "
              f"{', '.join(barred) if barred else 'none'}, placements: {moved}")
        sys.exit(1 if barred or moved else 0)


if __name__ == "__main__":
    main()
