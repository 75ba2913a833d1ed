..
   -----------------------------------------------------------------------------
   run13.rst
   Trial of the designed core clock tree (CLOCK_TREE=designed)
   -----------------------------------------------------------------------------

######################################################################
Run run13: trial of the designed core clock tree
######################################################################

Run run13 is a trial of ``flow/clock_tree.tcl`` (``CLOCK_TREE=designed``) through routing, the
repair round and sign-off. It is not a clean run of one commit: it started from copies of run12's
synthesis, floorplan and placement results (same scripts, same content), and ran the tree stage
with the working copy that became ``4aaa564`` (whose clock-tree script then differed only in
comments; the stage's stamp was rewritten by hand to the committed digest), on 6 threads beside
run12.

Why a designed tree
===================

Run10c's own clock-tree check failed at 1.18 ns of register skew at ss, against 0.5 ns, with
9.7 ns of insertion delay. Its tree was read in an own session, with placement estimates and with
sign-off's extraction of run10c's final database, pin by pin along every register's clock path:

- The register clock paths run 28 to 40 stages deep: the tree builder's H-tree for the 109 clock
  gates, delay chains of up to 2.5 ns ahead of the gates, then its H-tree below each gate, and a
  second H-tree for the ungated registers behind three delay buffers; the net splitting adds
  levels on long nets.
- The skew at ss was already 0.61 ns on placement estimates: the balancing leaves the latest 3% of
  the leaves above its target, and those are the input FIFO's gated entries.
- Extraction made most paths faster than the estimate (median -0.21 ns at the registers) but not
  evenly: about 0.02 ns a stage, over 30 stages, and up to +0.55 ns on bank 0's outer-channel
  registers, whose trunk nets (``clock_repeat_net_1228`` and ``1236``) run round the SRAM.

The designed tree keeps the stage count low and the same on every branch, keeps every wire of the
tree off the SRAMs, and balances every leaf to the latest.

The tree
========

.. code-block:: text

   clock_tree: spine 485.4 to 942.9 um, west region to 742.7 um, 5 channels
   clock_tree: 3552 registers and 20 SRAM pins on the port, 109 clock gates
   clock_tree: 109 gates drive 734 leaves, 211 clones added
   clock_tree: 623 ungated leaves in 179 groups; 499 nodes under the upper tree
   clock_tree: 2550 cells and nets added, an H-tree of 4 levels, 107 repeaters, up to 2 local levels under a tap
   clock_balance: round 0, 1357 leaves, mean arrival 5.538 to 6.972 ns, target 6.972 ns
   clock_balance: round 5, 1357 leaves, mean arrival 6.792 to 7.025 ns, target 6.972 ns
   clock_balance: 1553 clock buffers added

Prototypes of the tree were judged at the tree stage in own sessions on run10's placement before
the run, each with the check of ``scripts/check_clock_tree.py`` on placement estimates:

+------------------------------------------------+-----------+-----------+------------+
| Prototype                                      | Skew, ss  | Insertion | Pins over  |
|                                                |           | mean, ss  | 0.22 ns    |
+================================================+===========+===========+============+
| run10's tree (final database, estimates)       | 0.613     | 9.89      | 15         |
+------------------------------------------------+-----------+-----------+------------+
| four-way tree, 600 um segments, balancing as   | 0.306     | 6.51      | 1,768      |
| before (target taken again each round)         |           |           |            |
+------------------------------------------------+-----------+-----------+------------+
| H-tree, taps, wire estimate per driver without | 0.232     | 6.96      | 42         |
| the way beyond an SRAM row                     |           |           |            |
+------------------------------------------------+-----------+-----------+------------+
| as committed (``4aaa564``)                     | 0.228     | 6.57      | 0          |
+------------------------------------------------+-----------+-----------+------------+

The balancing took a new target each round, and each round's delay cells overshot theirs (their
delays in the table were measured with a lighter load), so the latest leaf climbed by about 0.1 ns
a round. The designed tree's balancing fixes the target in the first round and takes the delays
high, so that a chain falls short and a later round tops it up.

Tree stage, routing and repair
==============================

The tree stage took 4.5 minutes on 6 threads (run12's: 15.7 on 8), and its timing repair after
the tree met setup and inserted 60 hold buffers for 61 endpoints (run12: 1,079 hold buffers for
3,422 endpoints, and setup left at -0.08 ns on estimates). The project's clock-tree check on the
tree stage's database (placement estimates) passed at every corner and mode:

.. code-block:: text

   func ss_100C_1v60    registers insertion 6.463 min, 6.574 mean, 6.691 max ns, skew 0.228 ns
   func ss_100C_1v60    clock slew 0.200 ns largest at clock_tree_2542/A, 0 of 16847 pins over 0.220 ns
   func tt_025C_1v80    registers insertion 3.688 min, 3.771 mean, 3.852 max ns, skew 0.163 ns
   func ff_n40C_1v95    registers insertion 2.424 min, 2.482 mean, 2.542 max ns, skew 0.117 ns
   PASS  register skew, SRAM offset and clock slew within their limits at every corner and mode

Global routing took 9.5 minutes, without overflow, with 5,885,520 um of wire (run12: 6,147,727 um,
4.3% more); detailed routing 45 minutes on 6 threads, with no violation. On the routed database
before the round (the round's own extraction with the kit's maximum rules, read in an own session)
the registers' clock arrivals at ss spread over 0.43 ns.

The repair round and the repeater step (the single pass of ``bf514e1``'s script with the side fix
of ``efb61a3``, renamed ``5_4_electrical1``, then the second pass of ``efb61a3``):

.. code-block:: text

   eco_route: routed slew 1142 capacitance 0      (pass 1)
   eco_route: repaired slew 7 capacitance 0
   eco_route: routed slew 105 capacitance 0       (pass 2)
   eco_route: repaired slew 14 capacitance 0
   eco_route: routed slew 14 capacitance 0        (pass 3)
   eco_route: antenna pass 1, 164 nets
   electrical_eco: routed slew 72 capacitance 0   (repeater step, pass 1)
   electrical_eco: 3 nets over a limit
   electrical_eco: routed slew 2 capacitance 0    (repeater step, pass 2)
   electrical_eco: bank\[0\].u_bank/u_sram/net1773, repeater round an SRAM at (1443.82, 1159.2) for 56 of 56 loads
   electrical_eco: bank\[0\].u_bank/u_sram/net2050, repeater round an SRAM at (1443.82, 1159.2) for 56 of 56 loads

As in run12, bank 0's ``addr1`` nets from the spine round the north SRAM to its north-edge pins
came out of the first pass over the limit, with 55 antenna diodes each; the second pass mended
them.

Clock tree on the final database
================================

The project's clock-tree check on run13's final database with sign-off's extracted parasitics
passed at every corner and mode, the first tree to do so:

.. code-block:: text

   func ss_100C_1v60    registers insertion 6.205 min, 6.429 mean, 6.624 max ns, skew 0.418 ns
   func ss_100C_1v60    SRAMs insertion 6.261 min, 6.369 mean, 6.537 max ns, skew 0.276 ns
   func ss_100C_1v60    SRAM offset -0.168 ns from the register mean at bank[8].u_bank/u_sram/u_macro/clk0
   func ss_100C_1v60    clock slew 0.207 ns largest at clock_tree_2487/A, 0 of 16967 pins over 0.220 ns
   func tt_025C_1v80    registers insertion 3.542 min, 3.642 mean, 3.751 max ns, skew 0.209 ns
   func ff_n40C_1v95    registers insertion 2.345 min, 2.421 mean, 2.494 max ns, skew 0.149 ns
   PASS  register skew, SRAM offset and clock slew within their limits at every corner and mode

+------------------------------+----------------+-----------------+
| Figure at ss, extracted      | run12c builder | run13 designed  |
+==============================+================+=================+
| register skew                | 1.225 ns       | 0.418 ns        |
+------------------------------+----------------+-----------------+
| mean insertion delay         | 9.71 ns        | 6.43 ns         |
+------------------------------+----------------+-----------------+
| tree pins over 0.22 ns       | 34 (12 at tt)  | 0               |
+------------------------------+----------------+-----------------+
| SRAM offset from the mean    | -0.235 ns      | -0.168 ns       |
+------------------------------+----------------+-----------------+

The skew grew from 0.228 ns at the tree stage to 0.418 ns extracted, against 0.61 to 1.18 ns for
the tree builder's tree; the insertion delay is still over the 4 ns planned, since a strip of
5.6 mm with the clock pin at the middle of the north edge needs about 2.6 mm of H-tree from the
root to each tap, at about 0.35 ns for each 450 um stage.

Sign-off of the base
====================

``make signoff`` first ran ``signoff`` through the checkout's ``build`` link, which still pointed at
the prototypes' folder, and most checks failed on missing files; ``signoff run signoff/trac.toml``
was then run again with the link on run13's folder, without ``--record``. Every design check
passed (29), and the verdict was SIGNOFF FAIL on the ``record`` check alone, which holds the
figures against ``runs/signoff.csv``, written by run10c's run:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 988 s
   PASS  slack        45 of 45 items passed, 989 s
   PASS  ir           2 of 2 items passed, 1083 s
   PASS  lvs          10 of 10 items passed, 1437 s
   PASS  drc          3 of 3 items passed, 2408 s
   FAIL  record       15 of 20 items passed, 0 s
         fail cell_area_um2: 7.2091e+05, recorded as 8.0963e+05 (within 1.62e+04)
         fail excepted_endpoints: 2244, recorded as 2242 (within 0.02)
         fail power_mw: 162.99, recorded as 187.56 (within 3.75)
         fail setup_slack_ns: 0.60478, recorded as 0.17719 (within 0.242)
         fail wire_length_um: 4.7068e+06, recorded as 4.9044e+06 (within 9.81e+04)
   SIGNOFF FAIL trac (not signed off): 29 passed; failed: record

+------------------------------+----------------+-----------------+
| Figure                       | run12c builder | run13 designed  |
+==============================+================+=================+
| setup at ss, tt, ff (ns)     | +0.209, +3.231,| +0.605, +3.692, |
|                              | +3.888         | +4.208          |
+------------------------------+----------------+-----------------+
| hold at ss, tt, ff (ns)      | +0.174, +0.089,| +0.262, +0.109, |
|                              | +0.001         | +0.051          |
+------------------------------+----------------+-----------------+
| cells placed                 | 91,875         | 81,301          |
+------------------------------+----------------+-----------------+
| standard-cell area           | 0.809 mm2      | 0.721 mm2       |
+------------------------------+----------------+-----------------+
| final utilization            | 47.62%         | 46.50%          |
+------------------------------+----------------+-----------------+
| wire                         | 4.91 m         | 4.71 m          |
+------------------------------+----------------+-----------------+
| power (clock network)        | 187.6 mW (64.7)| 163.0 mW (40.5) |
+------------------------------+----------------+-----------------+
| static drop on each rail     | 0.048%         | 0.091%          |
+------------------------------+----------------+-----------------+

The project's own checks on run13's base all passed: scan shift (8 chains, 8,463 registers), the
four-state runs, the readout latency (5 cycles, bound 6), the utilization (45.19% placed) and the
clock tree (above).

ECO revision on run13
=====================

The first ECO stage on run13 (``efb61a3``'s scripts) was stopped, like run12c's, by the
out-of-memory killer in its sign-off. The ECO stage of ``0727fac``:

.. code-block:: text

   eco_readout: base slow setup-from -0.087 setup-to 1.704 hold-from 0.929 hold-to 2.493
   eco_readout: base fast setup-from 3.7 setup-to 3.903 hold-from 0.301 hold-to 0.874
   eco_readout: repaired slow setup-from 0.744 setup-to 2.952 hold-from 0.483 hold-to 1.295
   eco_readout: routed, estimated slow setup-from 0.724 setup-to 2.945 hold-from 0.5 hold-to 1.301
   eco_readout: routed, estimated fast setup-from 4.026 setup-to 4.334 hold-from 0.111 hold-to 0.442
   eco_readout: 470 cells added, 80 moved, 0 resized, 272 diodes and 375 buffers removed
   eco_splice: 0 antenna nets that the base does not have

The readout inputs start from -0.087 ns at ss on the designed tree's base (run12c: -0.358) and
end at +0.724 ns on the stage's estimates. Sign-off of ``trac_eco`` (without ``--record``) passed
slack (+0.605 ns at ss, the base's worst path; +0.052 ns of hold at ff), electrical, antenna,
frozen and LVS, and failed on one met3 spacing marker, found by both the router's checker and DRC:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 781 s
         fail rules/Metal_Spacing/met3: 1 in violations.txt: clock_tree_net_2040 and net293 at 2848.555 639.540 um
   FAIL  drc          3 of 4 items passed, 1782 s
         fail rule/m3.2: 1 of 'm3.2 : min. m3 spacing : 0.3um' at (2848.56, 639.67) in trac
   SIGNOFF FAIL trac_eco (not signed off): 28 passed; failed: routing, drc, record

``clock_tree_net_2040`` is a net of the designed tree, held in place by the ECO's route, and
``net293`` a readout net that the ECO rerouted beside it; the held-route step did not clear the
spacing. This was not mended in this session. Sign-off's count: 154 cells added, 80 moved, 234 of
2,000. The ECO checks: SRAM places and grid, scan shift, four-state and latency pass; the
clock-wire check fails (wires unchanged, 8,423 arrivals moved by over 1 ps at ss, up to 96 ps).
