#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_def.py
# Nets whose routing differs between two DEF files
# -----------------------------------------------------------------------------

import argparse
import sys


def read_nets(path):
    """Each entry of the NETS section as its text, by net name."""
    nets = {}
    inside = False
    name = None
    lines = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not inside:
                inside = len(words) == 3 and words[0] == "NETS"
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if name is None:
                if words[:1] != ["-"] or len(words) < 2:
                    sys.exit(f"eco_def: {path}: no net entry at '{line.strip()}'")
                name = words[1]
                lines = []
            lines.append(" ".join(words))
            if line.rstrip().endswith(";"):
                if name in nets:
                    sys.exit(f"eco_def: {path}: net {name} is listed twice")
                nets[name] = "\n".join(lines)
                name = None
    if not inside or name is not None:
        sys.exit(f"eco_def: {path} has no complete NETS section")
    return nets


def main():
    parser = argparse.ArgumentParser(description="Nets whose routing differs between two DEF files")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()

    before = read_nets(args.before)
    after = read_nets(args.after)

    # Nets held as special nets are absent from the second NETS section
    added = sorted(set(after) - set(before))
    if added:
        sys.exit(f"eco_def: {len(added)} nets are not in {args.before}: {' '.join(added[:4])}")
    for name in sorted(after):
        if after[name] != before[name]:
            print(name)


if __name__ == "__main__":
    main()
