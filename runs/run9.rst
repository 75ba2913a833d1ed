..
   -----------------------------------------------------------------------------
   run9.rst
   Net splitting, six-round balancing and the mended repair round
   -----------------------------------------------------------------------------

##########################################################################
Run run9: net splitting, six-round balancing and the mended repair round
##########################################################################

Run run9 was a ``make signoff SIGNOFF_ARGS=--record`` in a clean clone with an empty build folder,
started at ``30c2862``. Synthesis, the floorplan, placement, the clock tree and routing are those of
that commit, so this is the first full run with the fanout trees of ``6455042`` and the six balancing
rounds of ``13f89d4``. Later commits were pulled into the clone before the stages that read them:
the repair round ran at ``2d41424`` (it was stopped ten minutes in and started again, see below), and
the ECO stage and the project's own checks at ``18ff5b5``. Every stage ran on 8 threads.

.. image:: run9/layout.png

Placement
=========

Placement took 10 minutes, against 25 in run6, since the scan enable and the resets now arrive
through planned buffer trees. The placed design met setup with 0.89 ns to spare at ss (estimated).

Clock tree
==========

The tree stage took 18 minutes. Net splitting added 1,900 repeaters on 1,218 clock nets and the
balancing 7,140 delay cells in six rounds, which brought the leaf means from 5.96 to 10.83 ns up to
10.03 to 10.83 ns at ss (target 10.24 ns, the 97th percentile):

.. code-block:: text

   clock_balance: round 0, 1393 leaves, mean arrival 5.960 to 10.825 ns, target 9.330 ns
   clock_balance: round 5, 1393 leaves, mean arrival 10.033 to 10.825 ns, target 10.236 ns
   clock_balance: 7140 clock buffers added

The clock-tree check on the tree database (placement parasitics) gave:

.. code-block:: text

   func ss_100C_1v60    registers insertion 9.701 min, 9.875 mean, 10.314 max ns, skew 0.613 ns
   func ss_100C_1v60    SRAM offset -0.153 ns from the register mean at bank[2].u_bank/u_sram/u_macro/clk1
   func ss_100C_1v60    clock slew 0.237 ns largest at clkbuf_leaf_262_core_clk_regs/A, 14 of 29607 pins over 0.220 ns
   func tt_025C_1v80    registers insertion 5.485 min, 5.614 mean, 5.874 max ns, skew 0.389 ns
   func ff_n40C_1v95    registers insertion 3.639 min, 3.728 mean, 3.893 max ns, skew 0.253 ns

The skew at ss halved against run8 (1.25 ns) but is still over 0.5 ns. Most registers lie within
0.33 ns of each other (1st to 99th percentile of the early arrival), and the rest comes from a few
late leaves above the target, led by ``u_router/bank_hit_address[44]`` and the input FIFO's entry 26,
which the balancing cannot speed up. The insertion delay is about 9.9 ns at ss against the 4 ns
planned. The trunk is the cause: a path from the ``core_clk`` pin to a bank leaf passes 15 to 18
``clkbuf_16`` stages of about 0.3 ns each before any delay cell, since the builder's trees for the
registers and for the clock gates each run their own buffered H-tree over the 5.6 mm strip, and the
balancing then delays every other leaf to the latest one.

Routing
=======

Global routing ended without overflow in 15 minutes. Antenna repair on the global routes placed
3,395 diodes in five rounds and left 9 nets for detailed routing, which ended in 51 minutes with no
violation.

.. code-block:: text

   Total          4002600        685068           17.12%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 6147727 um
   [INFO DRT-0199]   Number of violations = 0.
   eco_route: routed        worst slack max 0.15   worst slack min -0.04   slew 904

Repair round
============

The first start of the round read a database in which 628 nets of the fanout trees carry the name of
their buffer. OpenRCX then writes one index for both names, and OpenSTA takes the net's inner nodes for
pins of the buffer (STA-1652, 1,000 warnings before the message limit). On the same routed database
``signoff --only parasitics`` failed with 574 nets at ss that have no or partial parasitics. The round
was stopped, and ``2d41424`` renames such nets (suffix ``_net``) ahead of the round's extraction. On
the renamed database the SPEF reads back without a warning and the parasitics check passes.

The round of ``c52daca`` estimates every net it creates or changes from placement (run6's round
gave them wire loads, EST-0027), repairs the design rules again after hold buffering and repeats
antenna repair up to three times. On run6's routed database it took the extracted slew misses at ss
from 672 to 282 and the capacitance misses from 5 to 0. The 282 left lie on 40 drivers whose routes
run 2 to 4 times their half-perimeter (bank 0 chiefly), which the placement estimate cannot foresee.

In run9 the round took 41 minutes:

.. code-block:: text

   eco_route: routed        worst slack max 0.15   worst slack min -0.04   slew 904 capacitance 0
   [INFO RSZ-0039] Resized 1428 instances.
   [INFO RSZ-0038] Inserted 252 buffers in 372 nets.
   [INFO RSZ-0032] Inserted 66 hold buffers.
   eco_route: repaired      worst slack max 0.44   worst slack min 0.05   slew 1 capacitance 0
   eco_route: 5452 nets rerouted
   eco_route: antenna pass 1, 203 nets
   eco_route: antenna pass 2, 5 nets
   eco_route: antenna pass 3, 0 nets

Sign-off
========

``signoff`` on the final database (``--record``, so ``runs/signoff.csv`` now holds run9's figures)
gave SIGNOFF FAIL with 25 checks passed, DRC (1,955 s) and LVS among them. Antenna, slack, clocks
and record failed only on their pending rows, which named misses of run6 that run9 no longer has, so
those rows are removed. Electrical is the one open group:

.. code-block:: text

   FAIL  antenna      1 of 2 items passed    nothing fails under the pending row trac:antenna
   OPEN  electrical   11 of 19 items passed  390 slew pins at ss (worst bank[0].u_bank/_6152_/B2 1.916 ns),
                                             47 at tt, 11 at ff, 5 capacitance pins at ss
   FAIL  slack        45 of 46 items passed  nothing fails under the pending row trac:slack
   FAIL  clocks       16 of 17 items passed  nothing fails under the pending row trac:clocks
   PASS  drc          3 of 3 items passed, 1955 s
   PASS  lvs          10 of 10 items passed, 1019 s
   SIGNOFF FAIL trac (not signed off): 25 passed; failed: antenna, slack, clocks, record; open: electrical

The slacks from sign-off's own timing are listed below (ns, worst endpoint of each check).

+------------------+--------+-------+----------+---------+
| Mode and corner  | Setup  | Hold  | Recovery | Removal |
+==================+========+=======+==========+=========+
| func, ss         | +0.013 | +0.171| +5.241   | +0.264  |
+------------------+--------+-------+----------+---------+
| func, tt         | +3.281 | +0.080| +8.082   | +0.111  |
+------------------+--------+-------+----------+---------+
| func, ff         | +3.922 | +0.019| +9.387   | +0.056  |
+------------------+--------+-------+----------+---------+
| shift, ss        | +15.472| +0.171| +34.655  |         |
+------------------+--------+-------+----------+---------+

The static drop is 0.05% on each rail. The slew misses lie on 240 nets, most in bank 0. Of these,
80 are routed over 1.5 times their half-perimeter and up to 7 times (``bank[0].u_bank/_3523_/X``:
1,838 um of wire over a 239 um box). The round sized their drivers against placement estimates of
the new wiring, which miss such detours. The others were not read net by net.

Own checks
==========

The scan shift simulation (8 chains, 8,463 registers), the four-state runs on the synthesized and
final netlists, the readout latency (5 cycles, bound 6) and the utilization check (45.19% placed,
47.59% final) passed. The clock-tree check failed on sign-off's parasitics:

.. code-block:: text

   func ss_100C_1v60    registers insertion 9.316 min, 9.706 mean, 10.507 max ns, skew 1.190 ns
   func ss_100C_1v60    SRAM offset -0.242 ns from the register mean at bank[2].u_bank/u_sram/u_macro/clk1
   func ss_100C_1v60    clock slew 0.459 ns largest at clock_repeat_1237/A, 34 of 30203 pins over 0.220 ns
   func tt_025C_1v80    registers insertion 5.234 min, 5.457 mean, 5.915 max ns, skew 0.681 ns
   func ff_n40C_1v95    registers insertion 3.508 min, 3.645 mean, 3.941 max ns, skew 0.433 ns
   FAIL  func_ss_100C_1v60: register skew 1.190 ns, over 0.500 ns

The skew doubled from the tree stage's estimate (0.61 ns) to the extracted figure. Sign-off's clock
checks (clock-pin slew at tt, port registers near the mean) pass, and setup and hold are met with
that skew, but the specification's 0.5 ns is not. The routed clock wires were not compared with
the estimate net by net, so how much of the growth comes from detours of the clock nets and how
much from coupling is not known. The 596 other sinks are antenna diodes on clock nets.

Comparison
==========

The figures of run6 and run9 are listed below (sign-off at ss unless noted).

+-----------------------------------+-----------------------------+-----------------------------+
| Item                              | run6                        | run9                        |
+===================================+=============================+=============================+
| Placement time                    | 25 min                      | 10 min                      |
+-----------------------------------+-----------------------------+-----------------------------+
| Clock tree                        | clustering and balancing    | plus net splitting, six     |
|                                   |                             | rounds                      |
+-----------------------------------+-----------------------------+-----------------------------+
| Register skew, extracted          | 0.76 ns                     | 1.19 ns                     |
+-----------------------------------+-----------------------------+-----------------------------+
| Register arrivals, extracted      | 5.54 to 6.30 ns             | 9.32 to 10.51 ns            |
+-----------------------------------+-----------------------------+-----------------------------+
| Setup                             | -0.577 ns (27 endpoints)    | +0.013 ns                   |
+-----------------------------------+-----------------------------+-----------------------------+
| Hold (ss, tt, ff)                 | +0.249, +0.102, +0.015 ns   | +0.171, +0.080, +0.019 ns   |
+-----------------------------------+-----------------------------+-----------------------------+
| Register clock pins over 150 ps   | 73                          | 0                           |
| at tt                             |                             |                             |
+-----------------------------------+-----------------------------+-----------------------------+
| Slew and capacitance misses       | 833 and 6                   | 390 and 5                   |
+-----------------------------------+-----------------------------+-----------------------------+
| Antenna nets                      | 6                           | 0                           |
+-----------------------------------+-----------------------------+-----------------------------+
| Static IR drop                    | 0.10% VPWR, 0.04% VGND      | 0.05% each                  |
+-----------------------------------+-----------------------------+-----------------------------+
| Detailed route                    | 60 min, 0 violations        | 51 min, 0 violations        |
+-----------------------------------+-----------------------------+-----------------------------+

Second pass of the repair round (trial)
=======================================

The round was run again on run9's final routed database, outside ``make``, with its own
extraction. The slew and capacitance misses at ss (func mode, extracted with sign-off's rules, in a
session of the project's own that gives exactly sign-off's counts on run9's final database) fell
as follows:

+----------------------------------+-------------+-------------+----------------+
| Database                         | Slew misses | Cap misses  | Nets rerouted  |
+==================================+=============+=============+================+
| run9 after the first pass        | 390         | 5           | 5,452          |
+----------------------------------+-------------+-------------+----------------+
| second pass                      | 77          | 1           | 761            |
+----------------------------------+-------------+-------------+----------------+
| third pass                       | 41          | 1           | 111            |
+----------------------------------+-------------+-------------+----------------+

The third pass left 41 slew misses and one capacitance miss, so three passes do not close the
group on their own. The flow now runs the round three times (``9bba393``). No full run has used
that yet, and the passes were not through ``signoff``.

ECO revision
============

The ECO stage of ``df24ef0`` ran on run9's final database (``make signoff-eco`` in the same clone,
after a first ECO stage at ``06c9812`` left eight ``rd_req_index`` port nets over the met2 antenna
ratio and was stopped). It moved the 80 readout pins to the south-edge site and routed the changed
nets with all 10,277 clock nets held:

.. code-block:: text

   eco_readout: 257 antenna diodes placed on port nets and readout nets over 200 um
   eco_readout: 294 cells added, 81 moved, 65 resized, 247 diodes and 373 buffers removed
   eco_held_route: 0 routing violations left
   eco_splice: 222 nets spliced, 199 changed by the ECO and 23 moved by the router
   eco_splice: 0 antenna nets that the base does not have

``signoff`` on ``trac_eco`` gave SIGNOFF FAIL with 28 checks passed, frozen, goals (375 cells added
or moved, at most 2,000), antenna, clocks, DRC and LVS among them. Slack failed on the readout
inputs, electrical stays open with the base's misses, and record ended in an error, since
``--record`` reached only the base (``make signoff`` passes it to both since ``d72e7fa``).

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.1534 ns (at least 0), rd_ready to u_sweep/rd_data[62]$_DFFE_PP_/D;
        10 of 17495 endpoints miss, by 0.6552 ns in all
   SIGNOFF FAIL trac_eco (not signed off): 28 passed; failed: slack, record; open: electrical

The readout slacks are listed below (ns). The stage's own figures use placement estimates for the
nets it changed. Sign-off's input figures come from its timing of each revision. The output paths
are not among sign-off's listed worst paths, so only the stage's figures are given for them.

+--------------------------------+-----------------------+-------------------------+-----------------+
| Check                          | Base, ECO budgets     | ECO, stage's own timing | ECO, sign-off   |
|                                | (stage's own timing)  |                         |                 |
+================================+=======================+=========================+=================+
| ss setup from ``rd_`` inputs   | -0.244                | +0.167                  | -0.153          |
+--------------------------------+-----------------------+-------------------------+-----------------+
| ss setup to ``rd_`` outputs    | +1.513                | +3.077                  |                 |
+--------------------------------+-----------------------+-------------------------+-----------------+
| ss hold from inputs            | +0.654                | +0.427                  | +0.594          |
+--------------------------------+-----------------------+-------------------------+-----------------+
| ff setup from inputs           | +3.460                | +3.809                  | +3.735          |
+--------------------------------+-----------------------+-------------------------+-----------------+
| ff hold from inputs            | +0.244                | +0.071                  | +0.113          |
+--------------------------------+-----------------------+-------------------------+-----------------+
| ff hold to outputs             | +0.891                | +0.357                  |                 |
+--------------------------------+-----------------------+-------------------------+-----------------+

The failing paths pass a ``buf_2`` with ten loads in the sweep unit (0.72 ns), which the stage held.
``889ae17`` opens the combinational cones of the readout inputs to repair and aims setup repair
0.4 ns above zero. The project's ECO checks passed the SRAM places, the grid, the scan shift, the
four-state runs and the latency on the revision, and failed the clock-wire check: every clock net
keeps its wires, but 3,974 register arrivals move by over 1 ps at ss, up to 110 ps, as on run6 from
the coupling of the deleted readout buffer nets beside the trunks.

ECO revision with the input cones open
======================================

The ECO stage of ``889ae17`` ran on the same base database in a build folder of its own
(``make signoff-eco`` with ``ECO_SIGNOFF_ARGS=--record``):

.. code-block:: text

   eco_readout: 447 cells of the readout input cones opened to repair
   eco_readout: repaired slow setup-from 0.413 setup-to 3.124 hold-from 0.414 hold-to 1.103
   eco_readout: 291 antenna diodes placed on port nets and readout nets over 200 um
   eco_readout: 328 cells added, 85 moved, 73 resized, 247 diodes and 373 buffers removed
   eco_splice: 231 nets spliced, 213 changed by the ECO and 18 moved by the router
   eco_splice: 0 antenna nets that the base does not have
   SIGNOFF OPEN trac_eco (not signed off): 29 passed; open: electrical

Sign-off's readout input slacks on this revision are +0.043 ns of setup and +0.605 ns of hold at
ss, and +3.800 ns of setup and +0.118 ns of hold at ff. Setup, hold and every other timing check
pass, with the base's electrical misses still open, and DRC (2,224 s) and LVS pass. Sign-off's
frozen check counts 37 cells added, 85 moved, 73 resized and 373 removed, with 603 nets rerouted,
so 122 of the 2,000 allowed. Its count leaves out the 291 antenna diodes that the stage placed. The
project's ECO checks passed the SRAM places, the grid, the scan shift, the four-state runs and the
latency, and failed the clock-wire check on 3,970 arrivals moved by up to 111 ps at ss, with every
clock wire unchanged. ``make views`` built both revisions' views from run9 and its ECO, and the
read-back check passed with every Liberty figure within 0.01 ps of the block's own timing.
