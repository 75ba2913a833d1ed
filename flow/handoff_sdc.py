#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_sdc.py
# SDC with its sourced files written inline
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

# The ECO's SDC reads the base's by a path relative to itself, which a copy
# in the hand-off folder would lose
SOURCE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\]((?:\s+[\w.\-]+)+)\]\s*$")


def flatten(path):
    path = os.path.abspath(path)
    lines = []
    for line in open(path).read().splitlines():
        match = SOURCE.match(line)
        if match:
            lines.append(flatten(os.path.join(os.path.dirname(path), *match.group(1).split())))
        elif re.match(r"^\s*source\s+/\S+\s*$", line):
            lines.append(line)
        elif re.match(r"^\s*source\s", line):
            sys.exit(f"handoff_sdc: {path}: can't follow '{line.strip()}'")
        else:
            lines.append(line)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    open(args.out, "w").write(flatten(args.sdc) + "\n")


if __name__ == "__main__":
    main()
