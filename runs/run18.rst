..
   -----------------------------------------------------------------------------
   run18.rst
   Release 1.1: the revised core clock tree, both revisions
   -----------------------------------------------------------------------------

######################################################################
Run run18: release 1.1, the revised core clock tree
######################################################################

Run run18 is one ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of ``a2cc057`` with an
empty build folder, on 8 threads. Commit ``a2cc057`` revises the core clock tree
(``flow/clock_tree.tcl``, ``flow/clock_balance.tcl``) and the clock-tree check's limits; the RTL,
constraints, outline, SRAM places, pins, power grid and scan are release 1.0's. The figures of
release 1.0 are run14's, read on run15's databases where a figure needs a database (run15 repeated
run14 exactly). The breakdowns are in ``run18/breakdown_*.txt``, written by
``scripts/clock_breakdown.py``.

Tree stage
==========

Both trees were measured at the tree stage of the same placement (run15's and run18's placements
are the same run of the same inputs) with placement estimates at ss, and their clock power was
estimated at tt with the workload activity of run15's sign-off and placement parasitics, by
``scripts/clock_breakdown.py``:

+------------------------------------------+-------------------------+-------------------------+
| Tree stage, placement estimates          | Release 1.0 (run15)     | Release 1.1 (run18)     |
+==========================================+=========================+=========================+
| Mean register insertion, ss              | 6.572 ns                | 4.952 ns                |
+------------------------------------------+-------------------------+-------------------------+
| Register skew, ss                        | 0.227 ns                | 0.214 ns                |
+------------------------------------------+-------------------------+-------------------------+
| Registers before balancing, ss           | 5.283 to 6.640 ns       | 4.168 to 5.028 ns       |
+------------------------------------------+-------------------------+-------------------------+
| Balancing's share of the mean            | 0.502 ns, 1,553 cells   | 0.180 ns, 1,120 cells   |
+------------------------------------------+-------------------------+-------------------------+
| Tree stages to a register                | 17 to 21                | 14 on every path shown  |
+------------------------------------------+-------------------------+-------------------------+
| Largest tree-pin slew, ss                | (not taken)             | 0.206 ns                |
+------------------------------------------+-------------------------+-------------------------+
| Clock power estimate, tt                 | 41.19 mW                | 29.96 mW                |
+------------------------------------------+-------------------------+-------------------------+
| Tree cells (without balancing)           | 2,659                   | 2,396                   |
+------------------------------------------+-------------------------+-------------------------+

Every path shown in the breakdown now runs through 14 tree stages (17 to 21 in release 1.0): the
pin buffer and one repeater to the spine, three stages for level 4 of the H-tree (1,398 um), two
for level 3, one each for levels 2 and 1, the tap, a local driver, the gate or ahead buffer, the
group buffer and the leaf. The target is now set by the input FIFO's gated entries in the west
region and gated bank entries in the spine, which reach 4.965 to 5.028 ns. The largest tree-pin
slew is 0.206 ns at ss, under the SDCs' 0.22 ns.

Routing
=======

Global routing left no overflow on any layer (5,856,713 um, against run15's 5,885,520 um), and
its timing repair started from -0.594 ns on 9 endpoints (run15: -0.551 ns on 18) at the colour
matrix. Detailed routing converged to no violation in 37 minutes (run15: 38):

.. code-block:: text

   run15  69580 54141 48793 10554 2518 683 205 95 61 61 36 35 35 0
   run18  69559 52548 48456 11341 2502 851 278 91 19 4 2 2 0

On the routed base before the repair rounds (``5_4_named``, extracted with the kit's maximum
rules), the registers arrive at ss from 4.616 to 4.970 ns, mean 4.781 ns, a skew of 0.354 ns
(0.214 ns on the tree stage's estimates). The earliest are ungated registers of the input unit at
the west end that took no balancing cell; the latest are gated bank 4 entries that took one. The
balancing was set on placement estimates, and extraction moves each leaf by up to about 0.15 ns.

ECO trial on the routed base
============================

As run17 did, the ECO stage ran on the routed base before the repair rounds (``5_4_named`` taken
as the base's final database, in a scratch build folder of a clone of ``a2cc057``), and the
project's clock-wire check compared the revision with that base:

+----------------------------------------------+--------------------+--------------------+
| ECO on the routed base, ss                   | run15 (release 1.0)| run18              |
+==============================================+====================+====================+
| Readout setup from the inputs, base under    | -0.087 ns (run14)  | -0.053 ns          |
| the ECO budgets (the stage's estimate)       |                    |                    |
+----------------------------------------------+--------------------+--------------------+
| The same after the stage (its estimate)      |                    | +1.010 ns          |
+----------------------------------------------+--------------------+--------------------+
| Clock nets whose wires differ                | 0 of 4,223         | 0 of 3,527         |
+----------------------------------------------+--------------------+--------------------+
| Register arrivals moved by over 1 ps         | 8,423              | 8,329              |
+----------------------------------------------+--------------------+--------------------+
| Largest change                               | 101.1 ps           | 68.7 ps            |
+----------------------------------------------+--------------------+--------------------+
| Register skew, base / revision (extracted)   |                    | 0.354 / 0.374 ns   |
+----------------------------------------------+--------------------+--------------------+

The stage's own count was 467 cells added (325 of them antenna diodes), 80 moved, 3 resized, and
372 buffers and 278 diodes removed. The revision's skew stays under its 0.5 ns, and the clock-wire
check's 1 ps is missed as in release 1.0, by less.

The ECO stage's own estimate is based on the base before the repair rounds; the figures of the
final base and the revision are below. The base skew is from the extraction that the repair round
makes (``5_4_named.spef``), the revision's from the clock-wire check's own extraction.

Base revision
=============

The base's sign-off and own checks:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 924 s
   PASS  drc          3 of 3 items passed, 1722 s
   SIGNOFF PASS trac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   func ss_100C_1v60    registers insertion 4.621 min, 4.789 mean, 4.978 max ns, skew 0.357 ns
   func ss_100C_1v60    readout inputs: 109 registers, earliest -0.026 ns from the register mean at u_sweep/rd_data[40]$_DFFE_PP_/CLK, floor -0.089 ns
   func ss_100C_1v60    SRAM offset -0.155 ns from the register mean at bank[0].u_bank/u_sram/u_macro/clk0, limit 0.500 ns (4.1% of 12.12 ns)
   func ss_100C_1v60    clock slew 0.213 ns largest at clock_tree_ahead_1807/A, 0 of 15632 pins over the SDC's clock-path limit of 0.220 ns
   func tt_025C_1v80    registers insertion 2.612 min, 2.717 mean, 2.816 max ns, skew 0.204 ns
   func ff_n40C_1v95    registers insertion 1.737 min, 1.807 mean, 1.872 max ns, skew 0.135 ns
   clock power          27.38 mW of 149.86 mW at tt in the workload, limit 36.0 mW (sign-off's power report build/signoff/trac/report.json)
   PASS  insertion delay, register skew, SRAM offset, clock slew, readout port registers and clock power within their limits at every corner and mode
   PASS  8 chains, 8463 registers, shifted and read back in order
   PASS  own checks

+------------------------------------------+-------------------------+-------------------------+
| Base, final database                     | Release 1.0 (run14)     | Release 1.1 (run18)     |
+==========================================+=========================+=========================+
| Setup at ss / hold at ss, tt, ff (ns)    | +0.605 / +0.262,        | +0.441 / +0.278,        |
|                                          | +0.109, +0.051          | +0.116, +0.056          |
+------------------------------------------+-------------------------+-------------------------+
| Mean register insertion, ss / tt / ff    | 6.43 / 3.64 / 2.42 ns   | 4.79 / 2.72 / 1.81 ns   |
+------------------------------------------+-------------------------+-------------------------+
| Register skew, ss / tt / ff              | 0.418 / 0.209 / 0.149   | 0.357 / 0.204 / 0.135   |
+------------------------------------------+-------------------------+-------------------------+
| Clock network power, tt (of the total)   | 40.5 mW (163.0 mW)      | 27.4 mW (149.9 mW)      |
+------------------------------------------+-------------------------+-------------------------+
| Readout setup from inputs / to outputs,  | +1.138 / +3.509 ns      | +1.462 / +3.422 ns      |
| ss (sign-off's timing tables)            |                         |                         |
+------------------------------------------+-------------------------+-------------------------+
| Readout setup from inputs / hold to      | +4.920 / +0.884 ns      | +5.022 / +0.878 ns      |
| outputs, ff                              |                         |                         |
+------------------------------------------+-------------------------+-------------------------+
| Placed cells, final utilization          | 81,301, 46.50%          | 80,745, 46.19%          |
+------------------------------------------+-------------------------+-------------------------+
| Static IR drop                           | 0.091%                  | 0.048%                  |
+------------------------------------------+-------------------------+-------------------------+

Sign-off's timing tables give each endpoint's worst path only. In run18 no endpoint's worst hold
path starts at a readout input, at ss or at ff, so the tables hold no hold figure from the readout
inputs for the base (run14: +0.915 ns at ss, +0.293 ns at ff); that figure was not computed
otherwise. The breakdown of the final tree is in ``run18/breakdown_run18_final.txt`` and in the
specification's clock section. ``make views`` built the base's views from this database and read
them back within 0.01 ps of the block at every corner.

ECO revision
============

The ECO stage ran on the final base as in release 1.0 and froze the new tree:

.. code-block:: text

   eco_readout: base slow setup-from 0.225 setup-to 1.629 hold-from 1.164 hold-to 2.461
   eco_readout: repaired slow setup-from 1.017 setup-to 2.886 hold-from 0.368 hold-to 1.292
   eco_readout: repaired fast setup-from 4.11 setup-to 4.329 hold-from 0.064 hold-to 0.423
   eco_readout: 316 antenna diodes placed on port nets and readout nets over 200 um
   eco_readout: 458 cells added, 80 moved, 0 resized, 281 diodes and 376 buffers removed
   eco_held_route: 0 routing violations left
   SIGNOFF PASS trac_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   arrivals             largest change 65.958 ps at bank\[7\].u_bank/entry_valid\[3\]$_DFF_PN0_/CLK, 8192 sinks over 1.000 ps
   FAIL  8192 clock sinks moved by over 1.000 ps at ss, 65.958 ps at bank\[7\].u_bank/entry_valid\[3\]$_DFF_PN0_/CLK
   func ss_100C_1v60    registers insertion 4.592 min, 4.783 mean, 4.969 max ns, skew 0.377 ns
   func ss_100C_1v60    readout inputs: 109 registers, earliest -0.014 ns from the register mean at u_sweep/rd_data[40]$_DFFE_PP_/CLK, floor -0.103 ns
   clock power          27.34 mW of 149.24 mW at tt in the workload, limit 36.0 mW (sign-off's power report build/signoff/trac_eco/report.json)
   FAIL  ECO checks: eco-clock-wires

Under the ECO's budgets the final base starts at +0.225 ns of setup from the readout inputs at ss
(the stage's estimate; run14: -0.087 ns). Sign-off counts 142 cells added and 80 moved, 222 of the
2,000, with 376 buffers removed and 316 antenna diodes placed, which that count leaves out. Every
ECO check passed (SRAM places and grid, the clock tree at every corner and mode with a skew limit
of 0.5 ns, scan shift, four-state, readout latency) but the clock-wire check, which stays the
listed miss: no clock net's wires change, and 8,192 arrivals move by over 1 ps, up to 66 ps (run14:
8,423, up to 96 ps). The revision's register skew at ss rose by 20 ps over the base's (64 ps in
release 1.0).

+------------------------------------------+-------------------------+-------------------------+
| ECO revision, final database             | Release 1.0 (run14)     | Release 1.1 (run18)     |
+==========================================+=========================+=========================+
| Setup at ss / hold at ss, tt, ff (ns)    | +0.605 / +0.262,        | +0.441 / +0.278,        |
|                                          | +0.109, +0.052          | +0.108, +0.037          |
+------------------------------------------+-------------------------+-------------------------+
| Mean register insertion, ss / tt / ff    | 6.41 / 3.63 / 2.41 ns   | 4.78 / 2.72 / 1.81 ns   |
+------------------------------------------+-------------------------+-------------------------+
| Register skew, ss                        | 0.482 ns                | 0.377 ns                |
+------------------------------------------+-------------------------+-------------------------+
| Clock network power, tt (of the total)   | 40.4 mW (162.4 mW)      | 27.3 mW (149.2 mW)      |
+------------------------------------------+-------------------------+-------------------------+
| Readout setup from inputs / hold from    | +0.678 / +0.521 ns      | +1.039 / +0.312 ns      |
| inputs / setup to outputs, ss            | / +2.955 ns             | / +2.843 ns             |
+------------------------------------------+-------------------------+-------------------------+
| Readout setup from inputs / hold from    | +4.030 / +0.118 ns      | +4.141 / +0.037 ns      |
| inputs / hold to outputs, ff             | / +0.432 ns             | / +0.448 ns             |
+------------------------------------------+-------------------------+-------------------------+

The revision's worst hold at ff, +0.037 ns, is from a readout input, 15 ps less than release
1.0's worst; the stage estimated +0.064 ns there.

Views and release bars
======================

``make views`` built both revisions' views from run18's final databases in the same clone, and the
check read every LEF and Liberty view back and matched every port figure of the block within
0.01 ps at each corner (base 18:55 to 19:03, ECO revision 19:17 to 19:26).

``signoff run --release`` then ran on both revisions in the same clone (base 19:29 to 20:01, ECO
revision 19:52 to 20:24), with the rows that run18 had written to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS trac: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS trac_eco: 31 passed; not applicable: rebuilt, levels, faults

Run time
========

On 8 threads, beside the tree-stage and ECO trials and, from 18:55, the view builds and a CI run:

+-------------------------------------------+-------------+
| Stage                                     | Time        |
+===========================================+=============+
| Synthesis                                 | 2 min       |
+-------------------------------------------+-------------+
| Floorplan                                 | 1 min       |
+-------------------------------------------+-------------+
| Placement                                 | 9 min       |
+-------------------------------------------+-------------+
| Clock tree and its timing repair          | 5 min       |
+-------------------------------------------+-------------+
| Global route and repair                   | 12 min      |
+-------------------------------------------+-------------+
| Detailed route                            | 37 min      |
+-------------------------------------------+-------------+
| Repair round (three passes) and repeaters | 81 min      |
+-------------------------------------------+-------------+
| Final report and GDS                      | 5 min       |
+-------------------------------------------+-------------+
| Base sign-off (18:48 to 19:17), beside    | 29 min      |
| the ECO stage (18:48 to its GDS at 19:03) |             |
+-------------------------------------------+-------------+
| ECO sign-off (19:19 to 19:50), beside the | 35 min      |
| base's own checks; then the ECO checks    |             |
+-------------------------------------------+-------------+
| Whole ``make signoff``                    | 219 min     |
+-------------------------------------------+-------------+

No stage was reused: the build folder was empty at the start.

What was not run
================

- The hold figure from the readout inputs of the base, which sign-off's tables do not list.
- No spacing rule (``CLOCK_SPACING=trunk``) was tried on the revised tree; the clock-wire check's
  miss stands with its release 1.0 attempts, and its figure fell from 96 to 66 ps with the new tree.
- The balancing still works on placement estimates; a pass on extracted parasitics after routing,
  which could take the base's skew below 0.357 ns, was not written.
