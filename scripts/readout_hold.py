#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# readout_hold.py
# Hold and setup from the readout inputs by corner
# -----------------------------------------------------------------------------

import argparse
import math
import os
import re
import time

from openroad_sessions import fail, finish, run_sessions
from openroad_sessions import pdk_root as openroad_pdk_root

ROOT      = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS   = os.path.join(ROOT, "build/flow/results/sky130hd/trac/base")
SPEF_DIR  = os.path.join(ROOT, "build/signoff/trac/parasitics")
SDC       = os.path.join(ROOT, "flow/trac_func.sdc")
CELL_LIBS = "sky130A/libs.ref/sky130_fd_sc_hd/lib"
SRAM_LIB  = "sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
PORTS     = "rd_*"
CORNERS = {
    "ss_100C_1v60": "sky130_fd_sc_hd__ss_100C_1v60.lib",
    "tt_025C_1v80": "sky130_fd_sc_hd__tt_025C_1v80.lib",
    "ff_n40C_1v95": "sky130_fd_sc_hd__ff_n40C_1v95.lib",
}

# The input budgets count from the register nearest the mean clock arrival,
# which the SDC picks from the arrivals it sees, so the SPEF is read before
# the SDC. It is read again after it, because the timer keeps the reduced
# net models of that first search and the SDC's loads would not reach them.
MEASURE = """define_corners {corner}
read_liberty -corner {corner} {cell_lib}
read_liberty -corner {corner} {sram_lib}
read_db {odb}
read_spef {spef}
set ::clock_tree_built 1
read_sdc {sdc}
read_spef {spef}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

puts "design min [sta::time_sta_ui [sta::worst_slack_cmd min]]"
puts "design max [sta::time_sta_ui [sta::worst_slack_cmd max]]"

# Worst path from each port, whatever the endpoint's own worst path is
foreach port [get_ports -quiet -filter "direction == input" {{{ports}}}] {{
  set name [get_full_name $port]
  puts "port $name"
  foreach delay {{min max}} {{
    foreach path [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {{
      puts "path $delay $name [get_property $path slack] [get_full_name [get_property $path endpoint]]"
    }}
  }}
}}

report_checks -from [get_ports -filter "direction == input" {{{ports}}}] -path_delay min \\
  -format full_clock_expanded -digits 4
puts "end"
"""


def finite(text):
    """The number in text, or None when it is none or not finite."""
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) else None


def read_corner(log, corner):
    """Worst hold and setup path of each port, and the design's worst slacks."""
    if not re.search(r"^end$", log, re.M):
        fail(f"the {corner} session stopped before the end of its report")
    design = {}
    for delay, slack in re.findall(r"^design (min|max) (\S+)$", log, re.M):
        design[delay] = finite(slack)
        if design[delay] is None:
            fail(f"{corner}: can't read the design's worst {delay} slack '{slack}'")
    if len(design) != 2:
        fail(f"{corner}: the design's worst slacks are missing")
    ports = {name: {} for name in re.findall(r"^port (\S+)$", log, re.M)}
    if not ports:
        fail(f"{corner}: no input port matches {PORTS}")
    for delay, name, slack, endpoint in re.findall(r"^path (min|max) (\S+) (\S+) (\S+)$", log, re.M):
        value = finite(slack)
        if value is None:
            fail(f"{corner}: can't read the {delay} slack '{slack}' from {name}")
        if name not in ports:
            fail(f"{corner}: a path starts at {name}, which is not a readout input")
        if delay not in ports[name] or value < ports[name][delay][0]:
            ports[name][delay] = (value, endpoint)
    for name, paths in ports.items():
        for delay, check in (("min", "hold"), ("max", "setup")):
            if delay not in paths:
                fail(f"{corner}: no {check} path from {name}")
    return design, ports


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def main():
    parser = argparse.ArgumentParser(description="Hold and setup from the readout inputs by corner")
    parser.add_argument("--odb", default=os.path.join(RESULTS, "6_final.odb"), help="the revision's final database")
    parser.add_argument("--spef-dir", default=SPEF_DIR, help="sign-off parasitics, one CORNER.spef for each corner")
    parser.add_argument("--sdc", default=SDC, help="functional mode constraints of the revision")
    parser.add_argument("--corners", nargs="+", default=["ss_100C_1v60", "ff_n40C_1v95"], choices=sorted(CORNERS))
    parser.add_argument("--report", help="file for the tables")
    parser.add_argument("--build", default=os.path.join(ROOT, "build/checks/readout_hold"))
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    start = time.time()
    pdk_root = openroad_pdk_root()
    spefs = {corner: os.path.join(args.spef_dir, f"{corner}.spef") for corner in args.corners}
    needed = [args.odb, args.sdc, os.path.join(pdk_root, SRAM_LIB)] + list(spefs.values())
    needed += [os.path.join(pdk_root, CELL_LIBS, CORNERS[corner]) for corner in args.corners]
    for path in needed:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(args.build, exist_ok=True)

    # =========================================================================
    # One session for each corner
    # =========================================================================

    scripts = {}
    for corner in args.corners:
        script = os.path.join(args.build, f"{corner}.tcl")
        with open(script, "w") as out:
            out.write(MEASURE.format(corner=corner, cell_lib=os.path.join(pdk_root, CELL_LIBS, CORNERS[corner]),
                                     sram_lib=os.path.join(pdk_root, SRAM_LIB), odb=os.path.abspath(args.odb),
                                     spef=os.path.abspath(spefs[corner]), sdc=os.path.abspath(args.sdc),
                                     ports=PORTS))
        scripts[corner] = script

    # Scan is held off as in sign-off, so the flow's switch that frees it is
    # kept out of the sessions
    env = {name: value for name, value in os.environ.items() if name != "TRAC_SCAN_FREE"}
    logs = run_sessions(scripts, args.build, args.timeout, threads=1, env=env)

    # =========================================================================
    # Tables
    # =========================================================================

    rows = [["Group", "Ports", "Corner", "Hold (ns)", "Worst hold path", "Setup (ns)", "Worst setup path"]]
    design_rows = [["Corner", "Hold (ns)", "Setup (ns)"]]
    count = 0
    for corner in args.corners:
        design, ports = read_corner(logs[corner], corner)
        count = len(ports)
        design_rows.append([corner, f"{design['min']:+.3f}", f"{design['max']:+.3f}"])
        groups = {}
        for name in sorted(ports):
            groups.setdefault(group_of(name), []).append(name)
        for group, names in groups.items():
            hold = min(names, key=lambda name: ports[name]["min"][0])
            setup = min(names, key=lambda name: ports[name]["max"][0])
            rows.append([group, str(len(names)), corner,
                         f"{ports[hold]['min'][0]:+.3f}", f"{hold} to {ports[hold]['min'][1]}",
                         f"{ports[setup]['max'][0]:+.3f}", f"{setup} to {ports[setup]['max'][1]}"])

    lines = [f"Readout inputs of {args.odb}",
             f"Constraints {args.sdc}, parasitics {args.spef_dir}",
             "",
             "The worst hold and setup path from each group of readout inputs is listed for each corner.",
             ""]
    lines += table(rows)
    lines += ["", "The worst slacks of the whole design are given for comparison with sign-off's tables.", ""]
    lines += table(design_rows)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as out:
            out.write(text)

    finish(start, [], f"hold and setup from {count} readout inputs at {', '.join(args.corners)}")


if __name__ == "__main__":
    main()
