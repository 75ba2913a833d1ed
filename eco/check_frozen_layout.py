#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_frozen_layout.py
# SRAM places and power grid against the base
# -----------------------------------------------------------------------------

import argparse
import collections
import os
import sys

import odb


def check(failures, condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_block(path):
    if not os.path.isfile(path):
        print(f"FAIL  {path} is missing")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def macros(block):
    places = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            places[inst.getName()] = (inst.getMaster().getName(), box.xMin(), box.yMin(), inst.getOrient(),
                                      inst.getPlacementStatus())
    return places


def special_shapes(block):
    """Shapes of every special net, with the supply pins."""
    nets = {}
    for net in block.getNets():
        if not net.isSpecial():
            continue
        shapes = collections.Counter()
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layer = via.getName()
                else:
                    layer = box.getTechLayer().getName()
                shapes[(layer, box.xMin(), box.yMin(), box.xMax(), box.yMax(), box.getWireShapeType())] += 1
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    shapes[("pin", box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(),
                            box.yMax())] += 1
        nets[net.getName()] = shapes
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the base's final database")
    parser.add_argument("--odb", required=True, help="the revision's final database")
    args, _ = parser.parse_known_args()

    base = read_block(args.base)
    block = read_block(args.odb)
    failures = []

    # =========================================================================
    # SRAMs
    # =========================================================================

    base_macros = macros(base)
    places = macros(block)
    moved = sorted(name for name in base_macros if places.get(name) != base_macros[name])
    check(failures, base_macros and not moved and set(places) == set(base_macros),
          f"{len(base_macros)} SRAMs keep master, place, orientation and status"
          + (f" ({', '.join(moved[:4])} differ)" if moved else ""))

    # =========================================================================
    # Power grid
    # =========================================================================

    base_grid = special_shapes(base)
    grid = special_shapes(block)
    shapes = sum(sum(counter.values()) for counter in base_grid.values())
    check(failures, shapes > 0 and set(grid) == set(base_grid),
          f"special nets {', '.join(sorted(base_grid))} with {shapes} shapes, and no other"
          + (f" (revision: {', '.join(sorted(grid))})" if set(grid) != set(base_grid) else ""))
    for name in sorted(set(base_grid) & set(grid)):
        lost = sum((base_grid[name] - grid[name]).values())
        new = sum((grid[name] - base_grid[name]).values())
        check(failures, lost == 0 and new == 0,
              f"{name} keeps its {sum(base_grid[name].values())} grid shapes and pins ({lost} gone, {new} new)")

    print(f"\n{len(failures)} failures" if failures else "\nSRAM places and power grid unchanged")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
