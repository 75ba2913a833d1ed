#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# readout_latency.py
# Uncontended readout latency of a netlist
# -----------------------------------------------------------------------------

import os
import re
import sys

from four_state_sim import ROOT, fail, inputs, options, simulate

BENCH    = os.path.join(ROOT, "tb/latency/trac_latency_tb.sv")
EXPECTED = 5
BOUND    = 6


def main():
    parser = options("Readout latency at the ports of a netlist", "build/checks/latency")
    parser.add_argument("--expected", type=int, default=EXPECTED, help="uncontended latency in cycles")
    parser.add_argument("--bound", type=int, default=BOUND, help="compositor's bound in cycles")
    args, netlist, label = inputs(parser)

    log, compile_time, run_time = simulate(BENCH, "trac_latency_tb", netlist, args.build, [], args.timeout)

    # =========================================================================
    # Results
    # =========================================================================

    print(f"netlist              {label}")
    requests = re.findall(r"^request (\d+) plane (\d) index (\d+) accepted at edge (\d+) taken at edge (\d+) "
                          r"latency (\d+)$", log, re.M)
    failures = []
    for number, plane, index, accepted, taken, latency in requests:
        latency = int(latency)
        print(f"{'request ' + number:<21}plane {plane} index {int(index):4d}, accepted at edge {accepted}, "
              f"taken at edge {taken}, latency {latency} cycles")
        if latency > args.bound:
            failures.append(f"request {number} took {latency} cycles, over the bound of {args.bound}")
        elif latency != args.expected:
            failures.append(f"request {number} took {latency} cycles, {args.expected} specified")
    for line in log.splitlines():
        if re.match(r"request \d+ .*(not accepted|no beat|unknown data|more than one)", line):
            failures.append(line)
    print(f"run time             compile {compile_time:.0f} s, simulation {run_time:.0f} s")

    if not requests:
        failures.append(f"no request was measured (log {args.build}/run.log)")
    elif not re.search(r"^PASS trac_latency_tb$", log, re.M) and not failures:
        failures.append("the bench did not pass")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS  {len(requests)} uncontended requests, each {args.expected} cycles from acceptance to the "
          f"beat taken, bound {args.bound}")


if __name__ == "__main__":
    main()
