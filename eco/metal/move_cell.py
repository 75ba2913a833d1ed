#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# move_cell.py
# Copy of a database with one cell moved a site
# -----------------------------------------------------------------------------

import argparse

import odb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell", help="the cell to move (default: the first logic cell by name)")
    args, _ = parser.parse_known_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    if args.cell:
        inst = block.findInst(args.cell)
    else:
        logic = [inst for inst in block.getInsts()
                 if inst.getMaster().getType() == "CORE" and inst.getITerms() and not inst.getMaster().isFiller()]
        inst = min(logic, key=lambda inst: inst.getName())
    x, y = inst.getLocation()
    site = block.getRows()[0].getSite().getWidth()
    inst.setLocation(x + site, y)
    print(f"{inst.getName()} moved from {x} {y} to {x + site} {y}")
    odb.write_db(database, args.out)


if __name__ == "__main__":
    main()
