..
   -----------------------------------------------------------------------------
   run19.rst
   Stepping A0: spare cells in both revisions, first run
   -----------------------------------------------------------------------------

######################################################################
Run run19: stepping A0, spare cells in both revisions
######################################################################

Run run19 is one ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of ``f7af371`` with an
empty build folder, on 8 threads. Commit ``f7af371`` adds the spare cells of stepping A0
(``flow/spare_cells.tcl``, run after global placement), makes the clock-tree check count the spare
flip-flops, and folds the region grouping of ``flow/clock_tree.tcl`` into one procedure, which on
run15's placement wrote a tree-stage database identical byte for byte to the one before. The RTL,
constraints, outline, SRAM places, pins, grid and scan ports are release 1.1's.

Both revisions gave SIGNOFF PASS, but the base's register skew at ss is 0.451 ns against its
0.40 ns, so run19 is not released as release 1.2. The ECO revision's sign-off was stopped by the
kernel's out-of-memory killer while the base's release bars and a metal trial ran beside it, and
it was run again on the same build folder (section `ECO revision`_).

Spare cells
===========

The rule placed 143 clusters of 2,008 cells after global placement: 143 of each gate, 286 inverters
and 286 diodes, 143 tie cells, and 292 scan flip-flops (143 ``sdfrtp_2`` and 143 ``sdfxtp_2`` on
``core_clk``, three pairs on ``ctl_clk`` in the control port's squares). Detailed placement kept every
cluster within 44 um, and the final base holds all 2,008. The chains grew from 8,463 to 8,755
registers, and the scan shift simulation shifted and read back all eight in order. Sign-off's
structure, equivalence and crossing checks, run on the spare placement before this run, found
nothing on the spares, and an ``[[allow]]`` entry for them failed as matching no finding.

Each cluster's nearest neighbour stands 149 to 154 um away. Of the final base's 77,558 logic and
tree cells, the median distance to the nearest cluster is 74 um and 99% are within 161 um; the 849
over 150 um are repeaters on long wires (541), port and hold buffers, tree cells, and 83 cells of
the router and sweep unit in the gaps between bank pairs. The clusters' places are in
``run19/spares.png``.

.. code-block:: text

   spare_cells: 143 clusters, 2008 cells, 292 flops, pitch 150.0 um
   scan_stitch: chain 7 (ctl_clk) 66 registers, 1938 um
   standard cells       74931, 0.6392 mm2
   utilization          45.46% (cells, taps and SRAMs over the core)
   PASS  utilization 45.46% within 1 points of 45%

Tree stage
==========

The spare flip-flops add 286 sinks to the ungated leaves, 44 leaves in all (1,371 against 1,327),
and two taps serve more nodes (the one at 3,679 um is new, with 2 nodes, and the one at 2,631 um
has 10 against 3). On placement estimates at ss the mean insertion rose from 4.952 to 5.022 ns and
the skew from 0.214 to 0.225 ns; the balancing target, set by the input FIFO's gated registers at
the west end, rose from 5.279 to 5.361 ns, since a local driver of the west tap now shares its node
with four others.

Routing
=======

Global routing left no overflow on any layer (5,940,099 um). Detailed routing ended with no
violation, and the repair round's third pass needed four antenna passes (160, 13, 1 and 0 nets,
against run18's two), which took it 39 minutes against 28.

Base revision
=============

The base's sign-off and own checks:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2649 s
   SIGNOFF PASS trac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   func ss_100C_1v60    spare flops 286 on core_clk leaves, 6 on other clocks, 143 clusters
   func ss_100C_1v60    registers insertion 4.641 min, 4.864 mean, 5.092 max ns, skew 0.451 ns
   func ss_100C_1v60    readout inputs: 109 registers, earliest -0.017 ns from the register mean at u_sweep/rd_data[18]$_DFFE_PP_/CLK, floor -0.089 ns
   func ss_100C_1v60    SRAM offset +0.165 ns from the register mean at bank[2].u_bank/u_sram/u_macro/clk1, limit 0.500 ns (4.1% of 12.12 ns)
   func ss_100C_1v60    clock slew 0.209 ns largest at clock_tree_leaf_436/A, 0 of 16922 pins over the SDC's clock-path limit of 0.220 ns
   clock power          30.21 mW of 153.74 mW at tt in the workload, limit 36.0 mW (sign-off's power report build/signoff/trac/report.json)
   FAIL  func_ss_100C_1v60: register skew 0.451 ns, over 0.400 ns
   FAIL  openroad exited with 1 (log build/scan/final/write_netlist.log)

The scan shift simulation failed in its netlist writer, which removes cells without an output and
was refused on the spare diodes (ODB-0362, a ``dont_touch`` instance). The writer now clears the
hold first (``scripts/scan_shift_sim.py``), and the simulation, run again on run19's final base,
passed: ``PASS  8 chains, 8755 registers, shifted and read back in order``.

The figures of the final base are listed below against release 1.1. The readout rows are from
``scripts/readout_hold.py`` on sign-off's parasitics.

+------------------------------------------+-------------------------+-------------------------+
| Base, final database                     | Release 1.1 (run18)     | Stepping A0 (run19)     |
+==========================================+=========================+=========================+
| Setup at ss / hold at ss, tt, ff (ns)    | +0.441 / +0.278,        | +0.555 / +0.282,        |
|                                          | +0.116, +0.056          | +0.122, +0.052          |
+------------------------------------------+-------------------------+-------------------------+
| Mean register insertion, ss / tt / ff    | 4.79 / 2.72 / 1.81 ns   | 4.86 / 2.75 / 1.83 ns   |
+------------------------------------------+-------------------------+-------------------------+
| Register skew, ss / tt / ff              | 0.357 / 0.204 / 0.135   | 0.451 / 0.264 / 0.151   |
+------------------------------------------+-------------------------+-------------------------+
| SRAM clock pins from the register mean   | -0.155 ns               | +0.165 ns               |
+------------------------------------------+-------------------------+-------------------------+
| Largest tree-pin slew, ss                | 0.213 ns                | 0.209 ns                |
+------------------------------------------+-------------------------+-------------------------+
| Readout port registers from the mean, ss | -0.026 ns               | -0.017 ns               |
+------------------------------------------+-------------------------+-------------------------+
| Clock network power, tt (of the total)   | 27.4 mW (149.9 mW)      | 30.2 mW (153.7 mW)      |
+------------------------------------------+-------------------------+-------------------------+
| Readout inputs, setup ss / hold ss / hold| +1.462 / +1.139 /       | +1.287 / +1.058 /       |
| ff                                       | +0.382 ns               | +0.358 ns               |
+------------------------------------------+-------------------------+-------------------------+
| Placed cells, utilization placed / final | 80,745, 45.19% / 46.19% | 83,371, 45.46% / 46.51% |
+------------------------------------------+-------------------------+-------------------------+
| Static IR drop                           | 0.048%                  | 0.048%                  |
+------------------------------------------+-------------------------+-------------------------+

The skew miss has two tails, read from the check's arrivals at ss and the clock paths of both runs.
The 51 latest registers are gated entry registers of banks 3 (30), 2 and 0. Bank 3's reach
5.092 ns against 4.879 ns in run18: each trunk stage along the spine is 5 to 15 ps slower (the first trunk net carries 113 fF
against 104 fF), and their tap now drives three branches (98 fF, 0.344 ns) where it drove one
(46 fF, 0.284 ns), since more local drivers hang on it. The 113 earliest are registers of banks 9
(67), 8 and 7 at the east end and 13 spare flip-flops there, from 4.641 ns (bank 9, 4.750 ns in
run18). Between those tails the registers
span 4.70 to 5.04 ns. The balancing set both on placement estimates, which showed 0.225 ns, so the
cause is the step from estimates to extracted parasitics on a tree whose upper stages now carry
more load. The clock power rose 2.8 mW, of which the spare flip-flops' leaves and their balancing
are the larger part; it was not broken down by kind.

ECO revision
============

The ECO stage ran on the final base as in release 1.1:

.. code-block:: text

   eco_readout: 80 port buffers kept, 375 chain buffers and 284 diodes removed
   eco_readout: repaired slow setup-from 1.086 setup-to 2.839 hold-from 0.337 hold-to 1.358
   eco_readout: repaired fast setup-from 4.14 setup-to 4.299 hold-from 0.05 hold-to 0.454
   eco_readout: 312 antenna diodes placed on port nets and readout nets over 200 um
   eco_readout: 466 cells added, 80 moved, 0 resized, 284 diodes and 375 buffers removed

The first ECO sign-off passed every check that it reached (frozen among them) and was then killed
by the kernel (``Out of memory: Killed process 18086 (python3)``, 10.9 GB resident) while the
base's release bars, its view build and a metal trial ran beside it. Its own checks then ran
without its report and failed on that. The sign-off and the ECO checks were run again with
``make signoff-eco ECO_SIGNOFF_ARGS=--record`` on the same build folder, which rebuilds nothing.

The second run's verdict and the ECO checks:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 470 s
   PASS  drc          3 of 3 items passed, 2151 s
   SIGNOFF PASS trac_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   wires                0 clock nets differ
   arrivals             largest change 44.796 ps at bank\[7\].u_bank/entry\[0\].increment\[22\]$_DFF_P_/CLK, 8640 sinks over 1.000 ps
   func ss_100C_1v60    registers insertion 4.635 min, 4.860 mean, 5.099 max ns, skew 0.464 ns
   func ss_100C_1v60    readout inputs: 109 registers, earliest -0.028 ns from the register mean at u_sweep/rd_data[18]$_DFFE_PP_/CLK, floor -0.103 ns
   clock power          30.18 mW of 153.14 mW at tt in the workload, limit 36.0 mW (sign-off's power report build/signoff/trac_eco/report.json)
   PASS  insertion delay, register skew, SRAM offset, clock slew, readout port registers and clock power within their limits at every corner and mode
   FAIL  openroad exited with 1 (log build/scan/eco/final/write_netlist.log)
   FAIL  ECO checks: eco-clock-wires scan-sim

The scan shift simulation failed as on the base and passed when run again with the fixed writer
(8 chains, 8,755 registers). The clock-wire check still fails, the listed miss, with 8,640 arrivals over 1 ps
and the largest change 44.8 ps (run18: 8,192 and 66 ps). Sign-off counts 154 cells added and 80
moved, 234 of the 2,000 (run18: 222), besides 312 antenna diodes and 375 buffers removed. The ECO
revision against release 1.1 is listed below.

+------------------------------------------+-------------------------+-------------------------+
| ECO revision, final database             | Release 1.1 (run18)     | Stepping A0 (run19)     |
+==========================================+=========================+=========================+
| Setup at ss / hold at ss, tt, ff (ns)    | +0.441 / +0.278,        | +0.555 / +0.282,        |
|                                          | +0.108, +0.037          | +0.122, +0.053          |
+------------------------------------------+-------------------------+-------------------------+
| Mean register insertion, ss              | 4.78 ns                 | 4.86 ns                 |
+------------------------------------------+-------------------------+-------------------------+
| Register skew, ss (limit 0.5 ns)         | 0.377 ns                | 0.464 ns                |
+------------------------------------------+-------------------------+-------------------------+
| Readout inputs, setup ss / hold ss / hold| +1.039 / +0.312 /       | +0.913 / +0.345 /       |
| ff                                       | +0.037 ns               | +0.059 ns               |
+------------------------------------------+-------------------------+-------------------------+
| Readout port registers from the mean, ss | -0.014 ns               | -0.028 ns               |
+------------------------------------------+-------------------------+-------------------------+
| Clock network power, tt (of the total)   | 27.3 mW (149.2 mW)      | 30.2 mW (153.1 mW)      |
+------------------------------------------+-------------------------+-------------------------+
| Cells added and moved (of 2,000)         | 222                     | 234                     |
+------------------------------------------+-------------------------+-------------------------+
| Clock arrivals over 1 ps, largest change | 8,192, 66 ps            | 8,640, 45 ps            |
+------------------------------------------+-------------------------+-------------------------+

Views and release bars
======================

``make views`` built the base's views from run19's final database in the same clone and read them
back within 0.01 ps of the block at every corner (00:55 to 01:10). ``signoff run --release`` of the
base ran from 00:55 to 01:38, beside the ECO sign-off, with the rows that run19 had written to
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS trac: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO revision's views and release bars were not run, since run19 is not released. The rows
that run19 wrote are kept in ``run19/signoff.csv``; ``runs/signoff.csv`` stays release 1.1's.

Run time
========

On 8 threads, beside a trial build of the spare placement on 4 threads until 22:38, a CI run from
22:38 to 22:57, and a metal trial from about 00:50:

+-------------------------------------------+-------------+
| Stage                                     | Time        |
+===========================================+=============+
| Synthesis                                 | 2 min       |
+-------------------------------------------+-------------+
| Floorplan                                 | 2 min       |
+-------------------------------------------+-------------+
| Placement, with the spare cells           | 9 min       |
+-------------------------------------------+-------------+
| Clock tree and its timing repair          | 6 min       |
+-------------------------------------------+-------------+
| Global route and repair                   | 11 min      |
+-------------------------------------------+-------------+
| Detailed route                            | 44 min      |
+-------------------------------------------+-------------+
| Repair round (three passes) and repeaters | 92 min      |
+-------------------------------------------+-------------+
| Final report and GDS                      | 6 min       |
+-------------------------------------------+-------------+
| Base sign-off (00:27 to 01:11), beside    | 44 min      |
| the ECO stage (to its GDS at 00:47)       |             |
+-------------------------------------------+-------------+
| ECO sign-off, first (01:16, killed at     | 17 + 38 min |
| about 01:33) and again (01:37 to 02:15)   |             |
+-------------------------------------------+-------------+

No stage was reused: the build folder was empty at the start.

Layer digests
=============

``make gds-digests`` wrote the base's layer digest from run19's final GDS (51 layers, 105,374,763
shapes, 422 s), kept as ``run19/digest_base.json``. It is not the released A0's, so it is not in
``signoff/digests``.

What was not run
================

- Sign-off of a rebalanced base. A trial of balancing on extracted parasitics on run19's routed
  base, the first attempt at the skew miss, is recorded in ``run19_rebalance.rst`` (0.366 ns in two
  rounds, with one antenna violation and hold at ff at +0.037 ns).
- The ECO revision's views and release bars, and its layer digest.
- A breakdown of the clock power by cell kind.
