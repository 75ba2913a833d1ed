..
   -----------------------------------------------------------------------------
   run20.rst
   Stepping A0 with the clock leaves balanced on the extraction: release 1.2
   -----------------------------------------------------------------------------

######################################################################
Run run20: stepping A0, release 1.2
######################################################################

Run run20 is one ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of ``b8c7e91`` with an
empty build folder, on 8 threads. Commit ``b8c7e91`` adds one flow step to run19's (``f7af371``):
after the third repair round, the core clock's leaves are balanced again on the project's
extraction of the routed database, in two passes (``5_4_balance1`` and ``5_4_balance2``,
``flow/clock_rebalance.tcl``), with antenna repair over the block; the repeater passes then run on
the result. Everything else, the spare cells included, is run19's; the one other flow file that
changed since ``f7af371`` (``flow/spare_cells.tcl``) changed in a comment only.

Both revisions gave SIGNOFF PASS, and every target of release 1.2 was met on both but the ECO's own
clock-arrival check, the listed miss (section `ECO revision`_). Run20 is release 1.2, stepping A0.

Spare cells
===========

The spare cells are run19's: 143 clusters of 2,008 cells with 292 flip-flops, placed by the same
rule, and the scan chains hold 8,755 registers. Synthesis, floorplan, placement, the tree and
routing up to the third repair round gave the same results as run19: the balancing step's first
extraction gave the same figures on run20's third-round database as on run19's (4.641 to
5.091 ns at ss), and the scratch build that started from run19's third round ended with a base GDS
whose layer digests equal run20's (section `Layer digests`_).

.. code-block:: text

   spare_cells: 143 clusters, 2008 cells, 292 flops, pitch 150.0 um
   PASS  utilization 45.46% within 1 points of 45%

Balancing on the extraction
===========================

The tree stage balances on placement estimates, which showed 0.225 ns of register skew at ss,
while run19's final base read 0.451 ns on sign-off's extraction: the gated entry registers of
banks 0, 2 and 3 came out late and banks 7 to 9 early (``run19.rst``). The new step reads one
corner (ss) with the input's extraction, takes each leaf's registers at the mean of their early and
late arrivals, and edits only balancing cells on a leaf's own input: a late leaf loses a
``clkbuf_2`` or has a delay cell swapped for a faster size, an early leaf has a ``clkbuf_2``
swapped for ``clkdlybuf4s25_1`` or gains a ``clkbuf_2``. The changed cells are legalized with every
other cell locked, and only the changed clock nets are rerouted. The log lines of both passes:

.. code-block:: text

   clock_rebalance: extracted, 1371 leaves, 8709 registers, 4.641 to 5.091 ns, mean 4.863 ns, skew 0.451 ns
   clock_rebalance: pass 1 estimate, 1371 leaves, 8709 registers, 4.683 to 5.036 ns, mean 4.863 ns, skew 0.353 ns
   clock_rebalance: 5 balancing cells swapped, 7 removed, 4 added
   clock_rebalance: antenna pass 1, 1 nets
   clock_rebalance: antenna pass 2, 0 nets
   clock_rebalance: extracted, 1371 leaves, 8709 registers, 4.683 to 5.085 ns, mean 4.864 ns, skew 0.402 ns
   clock_rebalance: pass 1 estimate, 1371 leaves, 8709 registers, 4.689 to 5.040 ns, mean 4.863 ns, skew 0.350 ns
   clock_rebalance: 1 balancing cells swapped, 2 removed, 0 added

The first pass rerouted 23 clock nets and one of them needed an antenna repair, the second pass 3
nets. The repeater passes then found one net over a limit (a net of bank 0 round an SRAM, one
repeater) and one antenna net, and ended with none.

Base revision
=============

The base's sign-off and own checks:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2316 s
   SIGNOFF PASS trac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   func ss_100C_1v60    spare flops 286 on core_clk leaves, 6 on other clocks, 143 clusters
   func ss_100C_1v60    registers insertion 4.691 min, 4.865 mean, 5.056 max ns, skew 0.366 ns
   func ss_100C_1v60    readout inputs: 109 registers, earliest -0.018 ns from the register mean at u_sweep/rd_data[18]$_DFFE_PP_/CLK, floor -0.089 ns
   func ss_100C_1v60    SRAM offset +0.164 ns from the register mean at bank[2].u_bank/u_sram/u_macro/clk1, limit 0.500 ns (4.1% of 12.12 ns)
   func ss_100C_1v60    clock slew 0.209 ns largest at clock_tree_leaf_436/A, 0 of 16913 pins over the SDC's clock-path limit of 0.220 ns
   clock power          30.23 mW of 153.76 mW at tt in the workload, limit 36.0 mW (sign-off's power report build/signoff/trac/report.json)
   PASS  insertion delay, register skew, SRAM offset, clock slew, readout port registers and clock power within their limits at every corner and mode
   PASS  8 chains, 8755 registers, shifted and read back in order
   PASS  own checks

The figures of the final base are listed below against release 1.1 and run19.

+------------------------------------------+-----------------------+-----------------------+-----------------------+
| Base, final database                     | Release 1.1 (run18)   | run19                 | Release 1.2 (run20)   |
+==========================================+=======================+=======================+=======================+
| Setup at ss / hold at ss, tt, ff (ns)    | +0.441 / +0.278,      | +0.555 / +0.282,      | +0.555 / +0.282,      |
|                                          | +0.116, +0.056        | +0.122, +0.052        | +0.118, +0.038        |
+------------------------------------------+-----------------------+-----------------------+-----------------------+
| Mean register insertion, ss / tt / ff    | 4.79 / 2.72 / 1.81 ns | 4.86 / 2.75 / 1.83 ns | 4.86 / 2.75 / 1.83 ns |
+------------------------------------------+-----------------------+-----------------------+-----------------------+
| Register skew, ss / tt / ff (ns)         | 0.357 / 0.204 / 0.135 | 0.451 / 0.264 / 0.151 | 0.366 / 0.226 / 0.152 |
+------------------------------------------+-----------------------+-----------------------+-----------------------+
| SRAM clock pins from the register mean   | -0.155 ns             | +0.165 ns             | +0.164 ns             |
+------------------------------------------+-----------------------+-----------------------+-----------------------+
| Largest tree-pin slew, ss                | 0.213 ns              | 0.209 ns              | 0.209 ns              |
+------------------------------------------+-----------------------+-----------------------+-----------------------+
| Readout port registers from the mean, ss | -0.026 ns             | -0.017 ns             | -0.018 ns             |
+------------------------------------------+-----------------------+-----------------------+-----------------------+
| Clock network power, tt (of the total)   | 27.4 mW (149.9 mW)    | 30.2 mW (153.7 mW)    | 30.2 mW (153.8 mW)    |
+------------------------------------------+-----------------------+-----------------------+-----------------------+
| Readout inputs, setup ss / hold ss / hold| +1.462 / +1.139 /     | +1.287 / +1.058 /     | +1.286 / +1.059 /     |
| ff                                       | +0.382 ns             | +0.358 ns             | +0.358 ns             |
+------------------------------------------+-----------------------+-----------------------+-----------------------+
| Placed cells, utilization placed / final | 80,745, 45.19% /      | 83,371, 45.46% /      | 83,367, 45.46% /      |
|                                          | 46.19%                | 46.51%                | 46.51%                |
+------------------------------------------+-----------------------+-----------------------+-----------------------+
| Static IR drop                           | 0.048%                | 0.048%                | 0.048%                |
+------------------------------------------+-----------------------+-----------------------+-----------------------+

The balancing took the skew at ss from run19's 0.451 ns to 0.366 ns (0.264 to 0.226 ns at tt; ff
0.151 to 0.152 ns), with the mean insertion unchanged at 4.865 ns. Hold at ff fell from +0.052 to
+0.038 ns: the worst hold path at ff is now a scan path of bank 8 (``entry[0].increment[4]`` to
the scan input of ``read_increment[31]``), whose capture leaf ``clock_tree_leaf_1721`` the first
pass delayed by swapping ``clock_balance5783`` from ``clkbuf_2`` to ``clkdlybuf4s25_1`` (0.171 ns
at ff). Clock power is unchanged (30.21 to 30.23 mW).

ECO revision
============

The ECO stage ran on the final base as in release 1.1 and run19:

.. code-block:: text

   eco_readout: 80 port buffers kept, 375 chain buffers and 284 diodes removed
   eco_readout: repaired slow setup-from 1.086 setup-to 2.839 hold-from 0.337 hold-to 1.358
   eco_readout: 312 antenna diodes placed on port nets and readout nets over 200 um
   eco_readout: 466 cells added, 80 moved, 0 resized, 284 diodes and 375 buffers removed

Its sign-off and own checks:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2588 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS trac_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   clock nets           3999 in the base with 82851 shapes, 3999 in the revision
   wires                0 clock nets differ
   arrivals             largest change 43.924 ps at bank\[7\].u_bank/entry\[0\].increment\[22\]$_DFF_P_/CLK, 8601 sinks over 1.000 ps
   func ss_100C_1v60    registers insertion 4.670 min, 4.862 mean, 5.045 max ns, skew 0.375 ns
   func ss_100C_1v60    readout inputs: 109 registers, earliest -0.029 ns from the register mean at u_sweep/rd_data[18]$_DFFE_PP_/CLK, floor -0.103 ns
   clock power          30.20 mW of 153.16 mW at tt in the workload, limit 36.0 mW (sign-off's power report build/signoff/trac_eco/report.json)
   PASS  insertion delay, register skew, SRAM offset, clock slew, readout port registers and clock power within their limits at every corner and mode
   PASS  8 chains, 8755 registers, shifted and read back in order
   PASS  8 uncontended requests, each 5 cycles from acceptance to the beat taken, bound 6
   FAIL  ECO checks: eco-clock-wires

The clock-wire check fails, the listed miss (``signoff/pending``, row ``eco_clock_wires``): no
clock net's wires changed, but 8,601 register arrivals moved by over 1 ps, up to 43.9 ps (run19:
8,640 and 44.8 ps; release 1.1: 8,192 and 66 ps). ``make signoff`` therefore ended with status 2,
as in run18 and run19. Sign-off counts 154 cells added and 80 moved, 234 of the 2,000, besides 312
antenna diodes and 375 buffers removed. The ECO revision against release 1.1 and run19:

+------------------------------------------+-----------------------+-----------------------+-----------------------+
| ECO revision, final database             | Release 1.1 (run18)   | run19                 | Release 1.2 (run20)   |
+==========================================+=======================+=======================+=======================+
| Setup at ss / hold at ss, tt, ff (ns)    | +0.441 / +0.278,      | +0.555 / +0.282,      | +0.555 / +0.282,      |
|                                          | +0.108, +0.037        | +0.122, +0.053        | +0.110, +0.034        |
+------------------------------------------+-----------------------+-----------------------+-----------------------+
| Mean register insertion, ss              | 4.78 ns               | 4.86 ns               | 4.86 ns               |
+------------------------------------------+-----------------------+-----------------------+-----------------------+
| Register skew, ss / tt / ff (limit 0.5   | 0.377 / 0.207 / 0.136 | 0.464 / 0.268 / 0.158 | 0.375 / 0.238 / 0.152 |
| ns at ss)                                |                       |                       |                       |
+------------------------------------------+-----------------------+-----------------------+-----------------------+
| SRAM clock pins from the register mean   | -0.142 ns             | +0.175 ns             | +0.174 ns             |
+------------------------------------------+-----------------------+-----------------------+-----------------------+
| Readout inputs, setup ss / hold ss / hold| +1.039 / +0.312 /     | +0.913 / +0.345 /     | +0.913 / +0.357 /     |
| ff                                       | +0.037 ns             | +0.059 ns             | +0.064 ns             |
+------------------------------------------+-----------------------+-----------------------+-----------------------+
| Readout port registers from the mean, ss | -0.014 ns             | -0.028 ns             | -0.029 ns             |
+------------------------------------------+-----------------------+-----------------------+-----------------------+
| Clock network power, tt (of the total)   | 27.3 mW (149.2 mW)    | 30.2 mW (153.1 mW)    | 30.2 mW (153.2 mW)    |
+------------------------------------------+-----------------------+-----------------------+-----------------------+
| Cells added and moved (of 2,000)         | 222                   | 234                   | 234                   |
+------------------------------------------+-----------------------+-----------------------+-----------------------+
| Clock arrivals over 1 ps, largest change | 8,192, 66 ps          | 8,640, 45 ps          | 8,601, 44 ps          |
+------------------------------------------+-----------------------+-----------------------+-----------------------+
| Utilization, final                       | 46.14%                | 46.46%                | 46.46%                |
+------------------------------------------+-----------------------+-----------------------+-----------------------+

The readout rows of both revisions are from ``make readout-hold`` on sign-off's parasitics
(``build/reports/readout_hold_base.txt`` and ``readout_hold_eco.txt``). The ECO's worst hold at ff,
+0.034 ns, is not a readout path: the readout inputs' worst is +0.064 ns
(``rd_req_index[0]`` to ``u_sweep/skid_address[0]``).

Views and release bars
======================

After the sign-off, in the same clone: ``make views`` of the base (13 min 13 s) and of the ECO
revision (``make views VIEWS_REVISION=trac_eco VIEWS_RESULTS=... VIEWS_FUNC_SDC=eco/trac_eco_func.sdc``,
10 min 33 s) built the views of both and read them back within 0.01 ps of the block at every corner
(``PASS  views of trac agree with the block within 5.0 ps at every corner``, and the same of
``trac_eco``). Each corner's timing view is written in a session of its own. ``signoff run
--release`` of each revision, with the rows that run20 had written to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS trac: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS trac_eco: 31 passed; not applicable: rebuilt, levels, faults

The base's release bars took 43 min 39 s, beside the ECO sign-off, and the ECO revision's 43 min
3 s.

Layer digests
=============

``make gds-digests`` wrote ``signoff/digests/base.json`` and ``signoff/digests/eco.json`` from
run20's final GDS of each revision, with the OpenROAD, Yosys, KLayout and kit versions and the
thread count (8). The base's GDS has 51 layers and 105,374,894 shapes (295 s to
digest on 2 processes), the ECO revision's 51 layers and 105,350,921 shapes (293 s). The file's
``gds`` entry is the path in the build folder that ``make gds-digests-check`` reads.

The base digest also matched a second build: the scratch build that tried the balancing step
before run20, which took run19's build up to the third repair round and ran ``b8c7e91``'s later
stages at 8 threads, gave a GDS with the same digest of every one of the 51 layers (105,374,894
shapes). The metal trial of release 1.2 ran on that build's base (``trial_a0.rst``, section
Repeat on release 1.2's A0).

Run time
========

On 8 threads, beside the scratch build of the balancing step (its stages to 05:00 and its
sign-off to 06:25), VZOOM patch sessions and metal trial sessions on 4 threads each, and their
sign-offs, so most stages took longer than in run19:

+-------------------------------------------+-------------+-------------+
| Stage                                     | run19       | run20       |
+===========================================+=============+=============+
| Synthesis                                 | 2 min       | 3 min       |
+-------------------------------------------+-------------+-------------+
| Floorplan                                 | 2 min       | 2 min       |
+-------------------------------------------+-------------+-------------+
| Placement, with the spare cells           | 9 min       | 13 min      |
+-------------------------------------------+-------------+-------------+
| Clock tree and its timing repair          | 6 min       | 8 min       |
+-------------------------------------------+-------------+-------------+
| Global route and repair                   | 11 min      | 14 min      |
+-------------------------------------------+-------------+-------------+
| Detailed route                            | 44 min      | 60 min      |
+-------------------------------------------+-------------+-------------+
| Repair round (three passes)               | 92 min with | 96 min      |
+-------------------------------------------+ the         +-------------+
| Balancing on the extraction (two passes)  | repeaters   | 27 min      |
+-------------------------------------------+             +-------------+
| Repeaters (two passes)                    |             | 18 min      |
+-------------------------------------------+-------------+-------------+
| Final report and GDS                      | 6 min       | 6 min       |
+-------------------------------------------+-------------+-------------+
| Base sign-off and own checks, beside the  | 44 min      | about 45 min|
| ECO stage (08:14 to 08:28)                |             |             |
+-------------------------------------------+-------------+-------------+
| ECO sign-off and own checks               | 38 min      | about 42 min|
+-------------------------------------------+-------------+-------------+
| Whole ``make signoff``                    | about 4 h   | 5 h 36 min  |
+-------------------------------------------+-------------+-------------+

No stage was reused: the build folder was empty at the start.

What was not run
================

- A breakdown of the clock power by cell kind.
- The layout checks (routing, DRC, LVS) and the moved-cell check of the metal trial's repeat; they
  passed on run19's trial.
- Stepping A1 on this base. The VZOOM mapping was developed on run19's final base; a patch session
  on run20's base with ``METAL_JUMPERS=1`` stopped on one antenna net after three passes (README,
  Open).
