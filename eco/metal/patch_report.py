#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# patch_report.py
# Spares used and patch nets of a metal patch
# -----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from check_frozen_layout import read_block  # noqa: E402

SPARE = re.compile(r"^spare_[0-9]+_")
TIE = re.compile(r"^spare_[0-9]+_(low|high)$")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def span(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def length(net):
    wire = net.getWire() if net else None
    return wire.getLength() if wire else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the database that the patch started from")
    parser.add_argument("--odb", required=True, help="the patched database")
    parser.add_argument("--state", required=True, help="the patch session's record of what it changed")
    args, _ = parser.parse_known_args()

    state = collections.defaultdict(list)
    for line in open(args.state):
        words = line.rstrip("\n").split("\t")
        state[words[0]].append(words[1:])
    base = read_block(args.base)
    block = read_block(args.odb)
    units = block.getDbUnitsPerMicron()
    um = lambda value: f"{value / units:.1f}"

    # Kinds
    used = collections.Counter(kind for _, kind, _ in state["taken"])
    free = {kind: int(count) for kind, count in state["free"]}
    print("Spare cells used by kind\n")
    print(f"  {'kind':<12} {'used':>6} {'free':>6}")
    for kind in sorted(used):
        print(f"  {kind:<12} {used[kind]:>6} {free.get(kind, 0):>6}")
    print(f"  {'total':<12} {sum(used.values()):>6}\n")

    # Spares and the base logic they join: the driver of a net that a spare
    # input joins, or the loads of a net that a spare drives
    joins = collections.defaultdict(set)
    for inst_name, pin, net_name in state["connected"]:
        net = block.findNet(net_name)
        if block.findInst(inst_name).findITerm(pin).isOutputSignal():
            cells = [iterm.getInst() for iterm in net.getITerms()]
        else:
            cells = [driver(net)]
        joins[inst_name] |= {inst for inst in cells if inst and not SPARE.match(inst.getName())}
    print("Spare cells and the nearest base cell each joins\n")
    print(f"  {'spare':<22} {'cluster':>7} {'um':>8}  base cell")
    distances = []
    for name, _, cluster in sorted(state["taken"]):
        here = centre(block.findInst(name))
        nearest = min(((span(here, centre(inst)), inst.getName()) for inst in joins[name]), default=None)
        if nearest:
            distances.append(nearest[0])
            print(f"  {name:<22} {cluster:>7} {um(nearest[0]):>8}  {nearest[1]}")
        else:
            print(f"  {name:<22} {cluster:>7} {'':>8}  (spares only)")
    print()

    # Nets
    created = {name for name, in state["created"]}
    touched = sorted(name for name, in state["touched"])
    print("Patch nets (the clusters' tie nets left out)\n")
    print(f"  {'net':<48} {'kind':<9} {'pins':>5} {'before um':>10} {'routed um':>10} {'reach um':>9}")
    total = added = ties = 0
    for name in touched:
        if TIE.match(name):
            ties += 1
            continue
        net = block.findNet(name)
        source = driver(net)
        reach = max((span(centre(source), centre(iterm.getInst())) for iterm in net.getITerms()),
                    default=0) if source else 0
        before = length(base.findNet(name)) if name not in created else 0
        after = length(net)
        total += after
        added += after - before
        print(f"  {name:<48} {'new' if name in created else 'extended':<9} {len(net.getITerms()):>5} "
              f"{um(before):>10} {um(after):>10} {um(reach):>9}")
    print(f"\n  {len(touched) - ties} patch nets with {um(total)} um of wire ({um(added)} um more than before), "
          f"{ties} tie nets rerouted")
    if distances:
        print(f"  spares joining base cells: {len(distances)}, distance {um(min(distances))} to "
              f"{um(max(distances))} um")


if __name__ == "__main__":
    main()
