#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_metal_only.py
# Every cell kept in master, place and status
# -----------------------------------------------------------------------------

import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from check_frozen_layout import read_block  # noqa: E402


def cells(block):
    return {inst.getName(): (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient(),
                             inst.getPlacementStatus())
            for inst in block.getInsts()}


def text(cell, units):
    if cell is None:
        return "none"
    master, x, y, orient, status = cell
    return f"{master} at {x / units:g} {y / units:g} {orient} {status}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the database that the patch started from")
    parser.add_argument("--odb", required=True, help="the patched database")
    args, _ = parser.parse_known_args()

    base = read_block(args.base)
    units = base.getDbUnitsPerMicron()
    before = cells(base)
    after = cells(read_block(args.odb))

    added = sorted(after.keys() - before.keys())
    removed = sorted(before.keys() - after.keys())
    kept = before.keys() & after.keys()
    resized = sorted(name for name in kept if before[name][0] != after[name][0])
    moved = sorted(name for name in kept if before[name][1:] != after[name][1:])

    failures = 0
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        print(f"{'FAIL' if names else 'ok  '}  {len(names)} cells {label}")
        for name in names[:5]:
            print(f"        {name}: {text(before.get(name), units)}, now {text(after.get(name), units)}")
        failures += len(names)

    if not before:
        print("FAIL  the base holds no cells")
        failures += 1
    print(f"\n{len(before)} cells in the base, {len(after)} in the patched database: "
          + ("metal-only" if not failures else "not metal-only"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
