#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift_sim.py
# Shift simulation of the stitched scan chains
# -----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

CHAINS       = 8
SRAM_MODEL   = "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"
BENCH        = "tb/scan/trac_scan_tb.sv"
CELL_LIBRARY = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"

# The kit's Verilog models are not used: Verilator updates a sequential UDP's
# output at once and ignores its unit delay, so a register shifts its input
# straight through to the next one. Models made by Yosys from the Liberty
# functions update registers with nonblocking assignments. They leave out
# the clock gates, which are modelled here.
CLOCK_GATE = """module sky130_fd_sc_hd__{name} (GCLK, CLK, GATE{test});
  output GCLK;
  input  CLK;
  input  GATE;{test_port}
  reg    enable;
  always @(CLK or GATE{test})
    if (!CLK)
      enable = GATE{test_term};
  assign GCLK = CLK & enable;
endmodule

"""

# Cells without an output (taps, fill, decap, diodes) are left out of the
# netlist, which keeps the model small after filling. Spare diodes are held
# by dont_touch, which the destroy refuses, so the hold is cleared first.
WRITE_NETLIST = """read_db {odb}
foreach inst [[ord::get_db_block] getInsts] {{
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {{
    if {{[$mterm getIoType] eq "OUTPUT"}} {{
      incr outputs
    }}
  }}
  if {{!$outputs}} {{
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }}
}}
write_verilog {netlist}
"""


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran over {timeout} s (log {log_path})")
    if result.returncode != 0:
        with open(log_path) as log:
            print("".join(log.readlines()[-20:]), end="")
        fail(f"{command[0]} exited with {result.returncode} (log {log_path})")


def read_report(path):
    """Chain table and order from the stitching report."""
    table, orders = {}, {}
    section = "table"
    for line in open(path):
        if line.startswith("Synchronizer"):
            section = "synchronizers"
        elif line.startswith("Order"):
            section = "order"
        elif section == "table":
            match = re.match(r"(\d+)\s+(core_clk|ctl_clk)\s+(\d+)\s", line)
            if match:
                table[int(match.group(1))] = (match.group(2), int(match.group(3)))
        elif section == "order" and line.strip():
            chain, position, name = line.split()
            names = orders.setdefault(int(chain), [])
            if int(position) != len(names):
                fail(f"{path}: chain {chain} position {position} out of sequence")
            names.append(name)
    if sorted(table) != list(range(CHAINS)):
        fail(f"{path}: chains {sorted(table)} listed, 0 to {CHAINS - 1} expected")
    for chain, (clock, length) in table.items():
        if len(orders.get(chain, [])) != length:
            fail(f"{path}: chain {chain} has length {length} but {len(orders.get(chain, []))} registers in order")
    return table, orders


def verilog_name(name):
    """Escaped Verilog identifier of a database instance name."""
    return "\\" + re.sub(r"\\(.)", r"\1", name) + " "


def write_state(path, orders):
    with open(path, "w") as out:
        for chain, names in sorted(orders.items()):
            bits = ",\n    ".join(f"dut.{verilog_name(name)}.Q" for name in reversed(names))
            out.write(f"wire [{len(names) - 1}:0] chain_state_{chain} = {{\n    {bits}\n}};\n\n")
        out.write("function automatic logic chain_state(input int chain, input int position);\n")
        out.write("  case (chain)\n")
        for chain in sorted(orders):
            out.write(f"    {chain}: return chain_state_{chain}[position];\n")
        out.write("    default: return 1'bx;\n  endcase\nendfunction\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", help="stitched database; the netlist is written from it")
    parser.add_argument("--netlist", help="stitched netlist, in place of --odb")
    parser.add_argument("--report", required=True, help="stitching report")
    parser.add_argument("--build", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra", type=int, default=64, help="shift cycles beyond twice the chain length")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    start = time.time()
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    library = os.path.join(pdk_root, CELL_LIBRARY)
    if bool(args.odb) == bool(args.netlist):
        fail("give exactly one of --odb and --netlist")
    for path in [args.report, SRAM_MODEL, BENCH, library, args.odb or args.netlist]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    tools = ["yosys", "verilator"] + (["openroad"] if args.odb else [])
    for tool in tools:
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    os.makedirs(args.build, exist_ok=True)

    # =========================================================================
    # Netlist and register state
    # =========================================================================

    table, orders = read_report(args.report)
    netlist = args.netlist
    if args.odb:
        netlist = os.path.join(args.build, "trac_scan.v")
        script = os.path.join(args.build, "write_netlist.tcl")
        with open(script, "w") as out:
            out.write(WRITE_NETLIST.format(odb=os.path.abspath(args.odb), netlist=os.path.abspath(netlist)))
        if os.path.exists(netlist):
            os.remove(netlist)
        run(["openroad", "-no_splash", "-exit", script], os.path.join(args.build, "write_netlist.log"), 600)
        if not os.path.isfile(netlist):
            fail(f"openroad wrote no netlist to {netlist}")
    write_state(os.path.join(args.build, "trac_scan_state.svh"), orders)
    written = time.time()

    # =========================================================================
    # Cell models
    # =========================================================================

    cells = os.path.join(args.build, "cells.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {library}; write_verilog -noattr {cells}"],
        os.path.join(args.build, "cells.log"), 300)
    gates = os.path.join(args.build, "clock_gates.v")
    with open(gates, "w") as out:
        for size in (1, 2, 4):
            out.write(CLOCK_GATE.format(name=f"dlclkp_{size}", test="", test_port="", test_term=""))
            out.write(CLOCK_GATE.format(name=f"sdlclkp_{size}", test=", SCE", test_port="\n  input  SCE;",
                                        test_term=" | SCE"))

    # =========================================================================
    # Build and run
    # =========================================================================

    model_dir = os.path.join(args.build, "obj")
    shutil.rmtree(model_dir, ignore_errors=True)
    run(["verilator", "--binary", "--timing", "-j", str(args.jobs), "--timescale", "1ns/1ps",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-CFLAGS", "-O1",
         "--top-module", "trac_scan_tb", "--Mdir", model_dir, "-o", "trac_scan_tb",
         f"-I{args.build}", cells, gates, SRAM_MODEL, netlist, BENCH],
        os.path.join(args.build, "build.log"), 1800)
    built = time.time()

    ctl_mask = sum(1 << chain for chain, (clock, _) in table.items() if clock == "ctl_clk")
    run_log = os.path.join(args.build, "run.log")
    run([os.path.join(model_dir, "trac_scan_tb"), f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2",
         f"+extra={args.extra}", f"+ctl_chains={ctl_mask:02x}",
         *[f"+length{chain}={length}" for chain, (_, length) in sorted(table.items())]],
        run_log, 600)
    finished = time.time()

    # =========================================================================
    # Results
    # =========================================================================

    log = open(run_log).read()
    print(log, end="")
    results = {int(match.group(1)): match.groups()[1:] for match in re.finditer(
        r"^chain (\d+) clock (\S+) length (\d+) measured (-?\d+) errors (\d+) misplaced (\d+)$", log, re.M)}
    failures = []
    for chain, (clock, length) in sorted(table.items()):
        if chain not in results:
            failures.append(f"chain {chain} has no result")
            continue
        seen_clock, seen_length, measured, errors, misplaced = results[chain]
        if seen_clock != clock or int(seen_length) != length or int(measured) != length:
            failures.append(f"chain {chain}: {measured} cycles from scan_in to scan_out, {length} stitched")
        if int(errors) or int(misplaced):
            failures.append(f"chain {chain}: {errors} bits wrong at scan_out, {misplaced} registers out of order")
    for match in re.finditer(r"^chain (\d+) position (\d+) out of place$", log, re.M):
        chain, position = int(match.group(1)), int(match.group(2))
        failures.append(f"chain {chain} position {position} ({orders[chain][position]}) holds other bits than stitched")
    if not re.search(r"^PASS trac_scan_tb$", log, re.M):
        failures.append("the testbench did not pass")

    print(f"netlist {written - start:.0f} s, build {built - written:.0f} s, run {finished - built:.0f} s")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        sys.exit(1)
    total = sum(length for _, length in table.values())
    print(f"PASS  {CHAINS} chains, {total} registers, shifted and read back in order")


if __name__ == "__main__":
    main()
