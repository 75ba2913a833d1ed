#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_reset_crossings.py
# Structural check of reset-domain crossings in one clock domain of the RTL
# -----------------------------------------------------------------------------
#
# A reset that is asserted asynchronously changes the registers that it
# clears between clock edges. A register of the same clock that such a
# register feeds through logic, and that the same reset does not clear, can
# then capture a value that changed inside its capture window. The check
# elaborates the RTL with Yosys (read_slang, proc, flatten), finds for every
# register bit its clock port and the reset ports that clear it (through the
# reset synchronizers' registers, with scan_mode at 0), and fails where a
# register bit of the checked clock feeds the data or enable of a register bit
# of the same clock whose resets do not include all of its own. Registers of
# other clocks are left out: those paths are clock-domain crossings, which the
# sign-off command's crossing check judges. Names given with --allow are the
# intended exceptions (a reset's assertion synchronizer), each with a reason.
#
# Exit status 0 with "PASS" when nothing is found, 1 with each finding
# otherwise, 2 when the elaboration or its netlist cannot be read.

import argparse
import json
import os
import subprocess
import sys

FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce",
              "$dffsr", "$dffsre", "$aldff", "$aldffe"}
ASYNC_PORTS = {"$adff": ["ARST"], "$adffe": ["ARST"], "$dffsr": ["SET", "CLR"],
               "$dffsre": ["SET", "CLR"], "$aldff": ["AD", "ALOAD"], "$aldffe": ["AD", "ALOAD"]}
DATA_PORTS = ["D", "EN", "SRST"]
LATCH_TYPES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(2)


# The SRAM macro's ports as rtl/trac_sram.sv uses them, read as a black box:
# its outputs start no register path that the check follows
SRAM_STUB = """(* blackbox *)
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input clk0, input csb0, input web0, input [3:0] wmask0, input [8:0] addr0,
  input [31:0] din0, output [31:0] dout0,
  input clk1, input csb1, input [8:0] addr1, output [31:0] dout1);
endmodule
"""


def elaborate(files, top, build):
    os.makedirs(build, exist_ok=True)
    netlist = os.path.join(build, f"{top}_rtl.json")
    stub = os.path.join(build, "sram_stub.v")
    with open(stub, "w") as handle:
        handle.write(SRAM_STUB)
    script = (f"read_verilog {stub}; read_slang {' '.join(files)} --top {top}; hierarchy -top {top}; proc; "
              f"flatten; opt_clean; write_json {netlist}")
    log = os.path.join(build, f"{top}_yosys.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(netlist):
        fail(f"yosys failed on {top} (log {log})")
    with open(netlist) as handle:
        design = json.load(handle)
    if top not in design.get("modules", {}):
        fail(f"module {top} missing from {netlist}")
    return design["modules"][top]


class Netlist:
    def __init__(self, module, static_zero):
        self.drivers = {}
        self.cells = module["cells"]
        self.ports = module["ports"]
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.drivers[bit] = ("port", name)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                fail(f"cell {name} ({cell['type']}) has no port directions")
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for index, bit in enumerate(bits):
                        self.drivers[bit] = ("cell", name, port, index)
        self.static_zero = set()
        for port in static_zero:
            if port not in self.ports:
                fail(f"port {port} given as static is not a port of the design")
            self.static_zero.update(self.ports[port]["bits"])
        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and (bit not in self.names or net.get("hide_name", 0) == 0):
                    if bit not in self.names or self.names[bit].startswith("$"):
                        self.names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"

    def inputs_of(self, name, port_filter=None):
        cell = self.cells[name]
        directions = cell["port_directions"]
        bits = []
        for port, connection in cell["connections"].items():
            if directions.get(port) != "input":
                continue
            if port_filter is not None and port not in port_filter:
                continue
            if cell["type"] in ("$mux", "$_MUX_") and port in ("A", "B"):
                select = cell["connections"]["S"]
                if all(bit in self.static_zero for bit in select):
                    if port == "B":
                        continue
            if cell["type"] in ("$mux", "$_MUX_") and port == "S":
                if all(bit in self.static_zero for bit in connection):
                    continue
            bits.extend(connection)
        return bits


def flop_bits(netlist):
    bits = {}
    for name, cell in netlist.cells.items():
        if cell["type"] in FLOP_TYPES:
            width = len(cell["connections"]["Q"])
            for index in range(width):
                label = cell_label(netlist, name, index, width)
                bits[(name, index)] = label
    return bits


def cell_label(netlist, name, index, width):
    q = netlist.cells[name]["connections"]["Q"][index]
    if isinstance(q, int) and q in netlist.names and not netlist.names[q].startswith("$"):
        return netlist.names[q]
    return name if width == 1 else f"{name}[{index}]"


def cone(netlist, start_bits):
    """Sources (ports and register bits) reached backward through logic."""
    sources = set()
    seen = set()
    stack = [bit for bit in start_bits if isinstance(bit, int)]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        driver = netlist.drivers.get(bit)
        if driver is None:
            continue
        if driver[0] == "port":
            sources.add(("port", driver[1]))
            continue
        _, name, port, index = driver
        kind = netlist.cells[name]["type"]
        if kind in FLOP_TYPES:
            sources.add(("flop", name, index))
            continue
        stack.extend(bit for bit in netlist.inputs_of(name) if isinstance(bit, int))
    return sources


def bus_name(label):
    return label.split("[")[0] if label.endswith("]") else label


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="design description with the RTL files")
    parser.add_argument("--top", help="module to check (default: the design's top)")
    parser.add_argument("--replace", nargs=2, action="append", default=[], metavar=("FILE", "BY"),
                        help="elaborate BY in place of FILE (a test case)")
    parser.add_argument("--clock", required=True, help="clock port whose registers are checked")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "ctl_clk"], help="clock ports")
    parser.add_argument("--resets", nargs="+", required=True, help="reset ports (the roots)")
    parser.add_argument("--static", nargs="*", default=["scan_mode"], help="ports held at 0")
    parser.add_argument("--allow", nargs=2, action="append", default=[], metavar=("REGISTER", "REASON"),
                        help="a register bit that may take a cleared register's output")
    parser.add_argument("--models", nargs="*", default=["tb/models/sky130_fd_sc_hd__sdlclkp_4.sv"],
                        help="behavioural models of cells that the RTL instantiates (the clock gate)")
    parser.add_argument("--build", required=True, help="folder for the elaborated netlist")
    args = parser.parse_args()

    with open(args.design) as handle:
        description = json.load(handle)
    files = list(description["files"]) + list(args.models)
    for original, replacement in args.replace:
        if original not in files:
            fail(f"{original} is not a file of the design")
        files[files.index(original)] = replacement
    for path in files:
        if not os.path.exists(path):
            fail(f"missing file {path}")
    top = args.top or description["top"]
    module = elaborate(files, top, args.build)
    netlist = Netlist(module, [port for port in args.static if port in module["ports"]])
    for port in [args.clock] + args.resets:
        if port not in netlist.ports:
            fail(f"port {port} is not a port of {top}")

    flops = flop_bits(netlist)
    if not flops:
        fail(f"no registers found in {top}")

    clock_of = {}
    for (name, index) in flops:
        sources = cone(netlist, netlist.cells[name]["connections"]["CLK"])
        clocks = {source[1] for source in sources if source[0] == "port" and source[1] in args.clocks}
        clock_of[(name, index)] = clocks

    resets_memo = {}

    def resets_of(key, depth=0):
        if key in resets_memo:
            return resets_memo[key]
        if depth > 64:
            fail(f"reset path of {flops[key]} does not end")
        name, _ = key
        cell = netlist.cells[name]
        found = set()
        for port in ASYNC_PORTS.get(cell["type"], []):
            for source in cone(netlist, cell["connections"][port]):
                if source[0] == "port":
                    if source[1] in args.resets:
                        found.add(source[1])
                else:
                    found |= resets_of((source[1], source[2]), depth + 1)
        resets_memo[key] = found
        return found

    allowed = {register: reason for register, reason in args.allow}
    used_allow = set()
    checked = [key for key in flops if clock_of[key] == {args.clock}]
    if not checked:
        fail(f"no register of {args.clock} found in {top}")
    cleared = [key for key in checked if resets_of(key)]
    findings = []
    for key in checked:
        name, index = key
        cell = netlist.cells[name]
        data = []
        for port in DATA_PORTS:
            if port in cell["connections"]:
                connection = cell["connections"][port]
                data.append(connection[index] if port == "D" else connection[0] if len(connection) == 1 else connection[index])
        own = resets_of(key)
        for source in cone(netlist, data):
            if source[0] != "flop":
                continue
            source_key = (source[1], source[2])
            if clock_of.get(source_key) != {args.clock}:
                continue
            theirs = resets_of(source_key)
            if theirs and not theirs <= own:
                label = flops[key]
                if label in allowed:
                    used_allow.add(label)
                    continue
                findings.append((f"{flops[source_key]} (cleared by {', '.join(sorted(theirs))})",
                                 (label, ', '.join(sorted(own)) or 'no reset')))

    print(f"{top}: {len(checked)} register bits of {args.clock}, {len(cleared)} cleared by a reset")
    for label in sorted(used_allow):
        print(f"allowed: {label}: {allowed[label]}")
    for label in sorted(set(allowed) - used_allow):
        findings.append((f"allowed register {label}", ("a stale entry: it takes no cleared register's output", "-")))
    grouped = {}
    for source, target in sorted(set(findings)):
        grouped.setdefault((source, bus_name(target[0]), target[1]), []).append(target[0])
    for (source, target, resets), bits in sorted(grouped.items()):
        shown = bits[0] if len(bits) == 1 else f"{target} ({len(bits)} bits)"
        print(f"FINDING: {source} feeds {shown}, cleared by {resets}")
    if findings:
        print(f"FAIL: {len(set(findings))} findings")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
