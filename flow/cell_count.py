#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cell_count.py
# Cells of the synthesized netlist by unit
# -----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

PREFIX = "sky130_fd_sc_hd__"
KINDS = [
    ("flops",  r"^s?e?df"),
    ("gates",  r"^s?dlclkp"),
    ("buffers", r"^(buf|clkbuf|inv|clkinv)_"),
    ("ties",   r"^conb_"),
]


def read_modules(path):
    """{module: [(cell type, instance name)]} of a structural Verilog netlist."""
    modules = {}
    current = None
    text = re.sub(r"\(\*.*?\*\)|/\*.*?\*/", "", open(path).read(), flags=re.S)
    statement = ""
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        statement += " " + line
        if not line.endswith(";") and not line.startswith("endmodule"):
            continue
        words = statement.split()
        statement = ""
        if words[0] == "module":
            current = words[1].split("(")[0].lstrip("\\")
            modules[current] = []
        elif words[0] == "endmodule":
            current = None
        elif current and words[0] not in ("input", "output", "inout", "wire", "reg", "assign"):
            modules[current].append((words[0].lstrip("\\"), words[1].lstrip("\\")))
    return modules


def liberty_areas(path):
    areas = {}
    name = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            name = match.group(1)
        match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if match and name:
            areas[name] = float(match.group(1))
            name = None
    return areas


def kind_of(cell):
    if not cell.startswith(PREFIX):
        return "macros"
    base = cell[len(PREFIX):]
    for kind, pattern in KINDS:
        if re.match(pattern, base):
            return kind
    return "logic"


def tally(module, modules, areas, cache):
    if module in cache:
        return cache[module]
    counts = collections.Counter()
    for cell, _ in modules[module]:
        if cell in modules:
            counts.update(tally(cell, modules, areas, cache))
        else:
            counts[kind_of(cell)] += 1
            counts["cells"] += 1
            counts["area"] += areas.get(cell, 0.0)
    cache[module] = counts
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="trac")
    parser.add_argument("--liberty", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"),
        "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"))
    args = parser.parse_args()

    if not os.path.exists(args.netlist):
        sys.exit(f"cell_count: {args.netlist} is missing")
    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"cell_count: no module {args.top} in {args.netlist}")
    areas = liberty_areas(args.liberty)
    cache = {}

    # Units are the top's instances, banks and wrappers folded by module name
    rows = collections.OrderedDict()
    for cell, name in modules[args.top]:
        if cell in modules:
            unit = re.sub(r"\$.*", "", cell)
            counts = tally(cell, modules, areas, cache)
        else:
            unit = "(top)"
            counts = collections.Counter({kind_of(cell): 1, "cells": 1, "area": areas.get(cell, 0.0)})
        row = rows.setdefault(unit, collections.Counter())
        row.update(counts)
        row["instances"] += 1

    columns = ["instances", "cells", "flops", "gates", "buffers", "ties", "logic", "macros"]
    print(f"{'unit':<18}" + "".join(f"{column:>10}" for column in columns) + f"{'area_um2':>12}")
    total = collections.Counter()
    for unit, row in rows.items():
        total.update(row)
        print(f"{unit:<18}" + "".join(f"{row[column]:>10}" for column in columns) + f"{row['area']:>12.0f}")
    print(f"{'total':<18}" + "".join(f"{total[column]:>10}" for column in columns) + f"{total['area']:>12.0f}")
    print(f"cells without buffers and ties: {total['cells'] - total['buffers'] - total['ties']}")


if __name__ == "__main__":
    main()
