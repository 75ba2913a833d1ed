#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# four_state_sim.py
# Unknown outputs of a netlist after reset
# -----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT        = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS     = os.path.join(ROOT, "build/flow/results/sky130hd/trac/base")
SRAM_MODEL  = os.path.join(ROOT, "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv")
BENCH       = os.path.join(ROOT, "tb/four_state/trac_four_state_tb.sv")
CELL_MODELS = ("sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v",
               "sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v")

# The kit applies UNIT_DELAY to its sequential primitives only. Registers then
# change one nanosecond after the edge while clock buffers and gates switch in
# zero time, so a built clock tree causes no race in the simulation.
DEFINES = ["-DFUNCTIONAL", "-DUNIT_DELAY=#1"]

# Cells without a function (fill, decap, taps, diodes) are left out
WRITE_NETLIST = """read_db {odb}
set removed {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    if {{[regexp {{__(fill|decap|tapvpwrvgnd|diode|lpflow_decapkapwr)_}} [$master getName]]}} {{
      lappend removed [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $removed {netlist}
"""


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{os.path.basename(command[0])} ran over {timeout} s (log {log_path})")
    if result.returncode != 0:
        with open(log_path) as log:
            print("".join(log.readlines()[-20:]), end="")
        fail(f"{os.path.basename(command[0])} exited with {result.returncode} (log {log_path})")


def cell_models():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    return [os.path.join(pdk_root, path) for path in CELL_MODELS]


def final_netlist(odb, build):
    """Netlist written by OpenROAD from a database."""
    if shutil.which("openroad") is None:
        fail("openroad is not installed")
    netlist = os.path.join(build, "trac_final.v")
    script = os.path.join(build, "write_netlist.tcl")
    with open(script, "w") as out:
        out.write(WRITE_NETLIST.format(odb=os.path.abspath(odb), netlist=os.path.abspath(netlist)))
    if os.path.exists(netlist):
        os.remove(netlist)
    run(["openroad", "-no_splash", "-exit", script], os.path.join(build, "write_netlist.log"), 900)
    if not os.path.isfile(netlist):
        fail(f"openroad wrote no netlist to {netlist}")
    return netlist


def simulate(bench, top, netlist, build, plusargs, timeout):
    """Compile the bench with the kit's models and return the run log and times."""
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    sources = cell_models() + [SRAM_MODEL, netlist, bench]
    for path in sources:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    start = time.time()
    image = os.path.join(build, f"{top}.vvp")
    if os.path.exists(image):
        os.remove(image)
    run(["iverilog", "-g2012", *DEFINES, "-s", top, "-o", image, *sources],
        os.path.join(build, "compile.log"), timeout)
    compiled = time.time()

    run_log = os.path.join(build, "run.log")
    run(["vvp", "-n", image, *plusargs], run_log, timeout)
    finished = time.time()
    return open(run_log).read(), compiled - start, finished - compiled


def inputs(parser):
    """Netlist and build folder from the common options."""
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    if args.odb:
        if not os.path.isfile(args.odb):
            fail(f"{args.odb} is missing")
        return args, final_netlist(args.odb, args.build), f"written from {args.odb}"
    if not os.path.isfile(args.netlist):
        fail(f"{args.netlist} is missing")
    return args, args.netlist, args.netlist


def options(description, build):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--netlist", default=os.path.join(RESULTS, "1_2_yosys.v"), help="gate-level netlist")
    parser.add_argument("--odb", nargs="?", const=os.path.join(RESULTS, "6_final.odb"),
                        help="database to write the netlist from, in place of --netlist (alone: the final one)")
    parser.add_argument("--build", default=os.path.join(ROOT, build))
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool")
    return parser


def main():
    parser = options("Four-state simulation of a netlist after reset", "build/checks/four_state")
    parser.add_argument("--cycles", type=int, default=700, help="core cycles checked after the reset")
    args, netlist, label = inputs(parser)

    log, compile_time, run_time = simulate(BENCH, "trac_four_state_tb", netlist, args.build,
                                           [f"+cycles={args.cycles}"], args.timeout)

    # =========================================================================
    # Results
    # =========================================================================

    print("".join(line + "\n" for line in log.splitlines() if line.startswith("unknown ") and " at " in line),
          end="")
    reset = re.search(r"^reset (\d+) ns, checked from (\d+) edges after the release$", log, re.M)
    window = re.search(r"^checked from (\S+) ns core, (\S+) ns ctl, (\d+) core cycles, (\d+) ctl cycles$",
                       log, re.M)
    control = re.search(r"^unknown rd_req_ready (\d+) rd_valid (\d+) scan_out (\d+) ctl_ack (\d+)$", log, re.M)
    data = re.search(r"^unknown rd_data (\d+) of (\d+) beats, ctl_rdata (\d+) of (\d+) acknowledged cycles$",
                     log, re.M)
    if not (reset and window and control and data):
        fail(f"the bench printed no summary (log {args.build}/run.log)")
    unknown = dict(zip(("rd_req_ready", "rd_valid", "scan_out", "ctl_ack"), map(int, control.groups())))
    data_unknown, beats, rdata_unknown, acks = map(int, data.groups())

    print(f"netlist              {label}")
    print(f"reset                {reset.group(1)} ns, both resets, both clocks running")
    print(f"checked from         {float(window.group(1)):.2f} ns in core_clk, {float(window.group(2)):.2f} ns in "
          f"ctl_clk, {reset.group(2)} edges after the reset pins rise")
    print(f"cycles checked       {window.group(3)} core_clk, {window.group(4)} ctl_clk")
    for name, count in unknown.items():
        print(f"unknown {name:<13}{count}")
    for chain, until in re.findall(r"^scan_out\[(\d+)\] unknown until (\S+) ns$", log, re.M):
        print(f"{'scan_out[' + chain + ']':<21}unknown until {float(until):.2f} ns")
    print(f"unknown rd_data      {data_unknown} of {beats} cycles with rd_valid high")
    print(f"unknown ctl_rdata    {rdata_unknown} of {acks} cycles with ctl_ack high")
    print(f"run time             compile {compile_time:.0f} s, simulation {run_time:.0f} s")

    failures = [f"{name} unknown in {count} cycles" for name, count in unknown.items() if count]
    if data_unknown:
        failures.append(f"rd_data unknown in {data_unknown} cycles with rd_valid high")
    if rdata_unknown:
        failures.append(f"ctl_rdata unknown in {rdata_unknown} cycles with ctl_ack high")
    if not beats:
        failures.append("no readout beat returned, so rd_data went unchecked")
    if not acks:
        failures.append("no register access acknowledged, so ctl_rdata went unchecked")
    if not re.search(r"^PASS trac_four_state_tb$", log, re.M) and not failures:
        failures.append("the bench did not pass")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        sys.exit(1)
    print("PASS  no control output unknown after reset, no data output unknown while valid")


if __name__ == "__main__":
    main()
