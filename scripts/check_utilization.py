#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_utilization.py
# Core utilization of the placed design
# -----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT        = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS     = os.path.join(ROOT, "build/flow/results/sky130hd/trac/base")
SRAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAMS       = 10
TARGET      = 45.0
TOLERANCE   = 1.0

# One line for the core and one for each master in use, sizes in database units
MASTERS = """read_db {odb}
set block [ord::get_db_block]
set core  [$block getCoreArea]
puts "core [$block getDbUnitsPerMicron] [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
set counts {{}}
foreach inst [$block getInsts] {{
  dict incr counts [[$inst getMaster] getName]
}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    set name [$master getName]
    if {{[dict exists $counts $name]}} {{
      puts "master $name [$master getType] [$master getWidth] [$master getHeight] [dict get $counts $name]"
    }}
  }}
}}
puts "end"
"""


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def kind(name, master_type):
    if name == SRAM_MASTER:
        return "sram"
    if master_type == "CORE_SPACER" or re.search(r"__(fill|decap|lpflow_decapkapwr)_", name):
        return "fill"
    if master_type == "CORE_WELLTAP":
        return "tap"
    if master_type.startswith("CORE"):
        return "cell"
    return "other"


def measure(odb, build, stem):
    if not os.path.isfile(odb):
        fail(f"{odb} is missing")
    script = os.path.join(build, f"{stem}.tcl")
    with open(script, "w") as out:
        out.write(MASTERS.format(odb=os.path.abspath(odb)))
    result = subprocess.run(["openroad", "-no_splash", "-exit", script], capture_output=True, text=True,
                            timeout=900)
    with open(os.path.join(build, f"{stem}.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0 or not re.search(r"^end$", result.stdout, re.M):
        fail(f"openroad could not list the masters of {odb} (log {build}/{stem}.log)")

    core = re.search(r"^core (\d+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$", result.stdout, re.M)
    if not core:
        fail(f"no core area in {odb}")
    dbu, x_min, y_min, x_max, y_max = map(int, core.groups())
    square = float(dbu * dbu)
    core_area = (x_max - x_min) * (y_max - y_min) / square
    if core_area <= 0:
        fail(f"{odb} has an empty core area")

    areas = {"sram": 0.0, "cell": 0.0, "tap": 0.0, "fill": 0.0, "other": 0.0}
    counts = dict.fromkeys(areas, 0)
    others = []
    for name, master_type, width, height, count in re.findall(
            r"^master (\S+) (\S+) (\d+) (\d+) (\d+)$", result.stdout, re.M):
        group = kind(name, master_type)
        areas[group] += int(width) * int(height) * int(count) / square
        counts[group] += int(count)
        if group == "other":
            others.append(f"{name} ({master_type})")
    used = areas["sram"] + areas["cell"] + areas["tap"]
    return 100.0 * used / core_area, (core_area, (x_min, y_min, x_max, y_max), dbu), areas, counts, others


def main():
    parser = argparse.ArgumentParser(description="Core utilization of the placed design")
    parser.add_argument("--odb", default=os.path.join(RESULTS, "3_place.odb"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build/checks/utilization"))
    parser.add_argument("--final", default=None, help="final database, whose figure is reported beside")
    parser.add_argument("--target", type=float, default=TARGET, help="percent")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE, help="points either side")
    args = parser.parse_args()

    if shutil.which("openroad") is None:
        fail("openroad is not installed")
    os.makedirs(args.build, exist_ok=True)
    utilization, core_area, areas, counts, others = measure(args.odb, args.build, "placed")
    (x_min, y_min, x_max, y_max), dbu = core_area[1], core_area[2]
    core_area = core_area[0]

    mm2 = 1e-6
    print(f"database             {args.odb}")
    print(f"core                 {(x_max - x_min) / dbu:.2f} x {(y_max - y_min) / dbu:.2f} um, "
          f"{core_area * mm2:.4f} mm2")
    print(f"SRAMs                {counts['sram']}, {areas['sram'] * mm2:.4f} mm2")
    print(f"standard cells       {counts['cell']}, {areas['cell'] * mm2:.4f} mm2")
    print(f"taps                 {counts['tap']}, {areas['tap'] * mm2:.4f} mm2")
    print(f"fill and decap       {counts['fill']}, {areas['fill'] * mm2:.4f} mm2, not counted")
    print(f"utilization          {utilization:.2f}% (cells, taps and SRAMs over the core)")
    if args.final:
        final = measure(args.final, args.build, "final")[0]
        print(f"final                {final:.2f}% on {args.final}, reported only")
    print(f"target               {args.target:.0f}% plus or minus {args.tolerance:.0f} points")

    failures = []
    if counts["sram"] != SRAMS:
        failures.append(f"{counts['sram']} SRAMs in the design, {SRAMS} expected")
    if others:
        failures.append(f"instances of masters that are neither cells nor SRAMs: {', '.join(others)}")
    if not counts["cell"]:
        failures.append("no standard cells in the design")
    if abs(utilization - args.target) > args.tolerance:
        failures.append(f"utilization {utilization:.2f}% outside {args.target - args.tolerance:.0f}% to "
                        f"{args.target + args.tolerance:.0f}%")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS  utilization {utilization:.2f}% within {args.tolerance:.0f} points of {args.target:.0f}%")


if __name__ == "__main__":
    main()
