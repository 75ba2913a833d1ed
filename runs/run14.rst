..
   -----------------------------------------------------------------------------
   run14.rst
   Clean run with the designed clock tree, both revisions
   -----------------------------------------------------------------------------

######################################################################
Run run14: clean run with the designed clock tree
######################################################################

Run run14 is the first run in which one ``make signoff`` from a clean clone gave SIGNOFF PASS for
both revisions. The flow to GDS (``make final``) ran in a clean clone of ``9f2f5f5`` with an empty
build folder on 8 threads, from 22:49 to 01:24. The clone was then brought to ``8d0e7c9``, whose
changes since ``9f2f5f5`` touch no input of a flow stage (``Makefile``, ``eco/eco_wires.tcl`` and
the README), and ``make signoff SIGNOFF_ARGS=--record FLOW_CORES=8`` ran from 01:27 to 02:40. Every
stage stamp matched its inputs' content, so no flow stage ran again, and the ECO stage, the two
sign-offs and every own check ran at ``8d0e7c9``.

Flow
====

Synthesis, placement, the designed tree, routing and the repair round repeat run13 exactly (same
scripts, same thread count for placement): 60 hold buffers at the tree stage, 5,885,520 um of
global route without overflow, no detailed-route violation, and the same final database figures.

+---------------------------------+------------+
| Stage (8 threads)               | Minutes    |
+=================================+============+
| synthesis                       | 2          |
+---------------------------------+------------+
| floorplan                       | 1          |
+---------------------------------+------------+
| placement                       | 8          |
+---------------------------------+------------+
| clock tree                      | 5          |
+---------------------------------+------------+
| global route                    | 9          |
+---------------------------------+------------+
| detailed route                  | 37         |
+---------------------------------+------------+
| repair round, passes 1, 2 and 3 | 17, 11, 34 |
+---------------------------------+------------+
| repeater step, passes 1 and 2   | 15, 6      |
+---------------------------------+------------+
| final stage and GDS             | 6          |
+---------------------------------+------------+

.. code-block:: text

   clock_tree: 2550 cells and nets added, an H-tree of 4 levels, 107 repeaters, up to 2 local levels under a tap
   clock_balance: 1553 clock buffers added
   [INFO RSZ-0032] Inserted 60 hold buffers.
   [INFO GRT-0018] Total wirelength: 5885520 um
   [INFO DRT-0199]   Number of violations = 0.
   eco_route: routed slew 1142 capacitance 0      (pass 1)
   eco_route: routed slew 105 capacitance 0       (pass 2)
   eco_route: routed slew 14 capacitance 0        (pass 3)
   electrical_eco: routed slew 72 capacitance 0   (repeater step, pass 1)
   electrical_eco: routed slew 2 capacitance 0    (repeater step, pass 2)

Sign-off of the base
====================

``signoff run signoff/trac.toml --record`` gave SIGNOFF PASS with 29 checks passed, and wrote the
base's rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 445 s
   PASS  slack        45 of 45 items passed, 448 s
   PASS  ir           2 of 2 items passed, 585 s
   PASS  routing      6 of 6 items passed, 699 s
   PASS  lvs          10 of 10 items passed, 968 s
   PASS  drc          3 of 3 items passed, 1846 s
   SIGNOFF PASS trac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check of the base passed: scan shift (8 chains, 8,463 registers), the four-state runs,
the readout latency (5 cycles, bound 6), the utilization (45.19% placed, 46.50% final) and the
clock tree on sign-off's parasitics:

.. code-block:: text

   func ss_100C_1v60    registers insertion 6.205 min, 6.429 mean, 6.624 max ns, skew 0.418 ns
   func ss_100C_1v60    SRAM offset -0.168 ns from the register mean at bank[8].u_bank/u_sram/u_macro/clk0, limit 0.500 ns (4.1% of 12.12 ns)
   func ss_100C_1v60    clock slew 0.207 ns largest at clock_tree_2487/A, 0 of 16967 pins over the SDC's clock-path limit of 0.220 ns
   func tt_025C_1v80    registers insertion 3.542 min, 3.642 mean, 3.751 max ns, skew 0.209 ns
   func ff_n40C_1v95    registers insertion 2.345 min, 2.421 mean, 2.494 max ns, skew 0.149 ns
   PASS  register skew, SRAM offset and clock slew within their limits at every corner and mode

ECO revision
============

The ECO stage ran beside the base's sign-off, with the held route of ``f3b3463``, which now holds
the clock wires' patches as well as their paths. On run13 the router had put ``net293`` 0.15 um
from a met3 patch of ``clock_tree_net_2040`` that the held route had left out, and sign-off found
the spacing in routing and DRC. The held route now holds 84,316 shapes on 4,223 clock nets
(83,477 before), and the router again left no violation.

.. code-block:: text

   eco_readout: base slow setup-from -0.087 setup-to 1.704 hold-from 0.929 hold-to 2.493
   eco_readout: base fast setup-from 3.7 setup-to 3.903 hold-from 0.301 hold-to 0.874
   eco_readout: routed, estimated slow setup-from 0.724 setup-to 2.945 hold-from 0.5 hold-to 1.301
   eco_readout: routed, estimated fast setup-from 4.026 setup-to 4.334 hold-from 0.111 hold-to 0.442
   eco_readout: 470 cells added, 80 moved, 0 resized, 272 diodes and 375 buffers removed
   eco_held_route: 0 routing violations left
   PASS  frozen       7 of 7 items passed, 321 s
   PASS  routing      6 of 6 items passed, 658 s
   PASS  drc          3 of 3 items passed, 1835 s
   SIGNOFF PASS trac_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off counts 154 cells added and 80 moved (the port buffers), 234 of the 2,000 allowed, with
375 buffers removed and 316 antenna diodes placed, which that count leaves out. The readout ports'
worst slacks, taken from sign-off's timing tables of each revision, are listed below. The base
is timed against its own budgets (4.85 ns in and out), and the ECO revision against 6.06 ns in and
6.67 ns out. Under the ECO's budgets the base's inputs would start at -0.087 ns at ss (the stage's
estimate above).

+--------------------------------+-----------------+-----------------+
| Readout figure (ns)            | Base            | ECO revision    |
+================================+=================+=================+
| setup from inputs, ss          | +1.138          | +0.678          |
+--------------------------------+-----------------+-----------------+
| hold from inputs, ss           | +0.915          | +0.521          |
+--------------------------------+-----------------+-----------------+
| setup to outputs, ss           | +3.509          | +2.955          |
+--------------------------------+-----------------+-----------------+
| setup from inputs, ff          | +4.920          | +4.030          |
+--------------------------------+-----------------+-----------------+
| hold from inputs, ff           | +0.293          | +0.118          |
+--------------------------------+-----------------+-----------------+
| hold to outputs, ff            | +0.884          | +0.432          |
+--------------------------------+-----------------+-----------------+

The ECO checks of SRAM places and grid, scan shift, four-state and readout latency passed. The
clock-wire check failed, as on run13:

.. code-block:: text

   wires                0 clock nets differ
   arrivals             largest change 95.625 ps at bank\[9\].u_bank/entry\[5\].increment\[27\]$_DFF_P_/CLK, 8423 sinks over 1.000 ps
   FAIL  8423 clock sinks moved by over 1.000 ps at ss, 95.625 ps at bank\[9\].u_bank/entry\[5\].increment\[27\]$_DFF_P_/CLK

No clock wire moved. The arrivals move because each clock net's extracted capacitance changes
with its neighbours: comparing the two extractions of that check, trunk nets of the tree along
the spine lose up to 9.6 fF (``clock_tree_net_2532``, 54.5 fF in the base) where the base's readout
buffer chains to the east pins ran beside them and the ECO removed them. Banks 4 to 9, east of the
sweep unit, arrive up to 96 ps earlier at ss, and the other registers up to 8 ps later. Holding
the arrivals within 1 ps would need the trunk kept apart from every net that the ECO can change,
which the base does not do. This stays open.

Views and release bars
======================

``make views`` built both revisions' views from run14's final databases, and the check read every
LEF and Liberty view back and matched every port figure of the block within 0.01 ps at each corner.

The project's clock-tree check, which ``make signoff`` runs on the base only, was also run by hand
on the ECO revision with its own sign-off parasitics. It passed at every corner and mode, with the
register skew at ss up from 0.418 to 0.482 ns by the arrival changes above:

.. code-block:: text

   func ss_100C_1v60    registers insertion 6.148 min, 6.410 mean, 6.631 max ns, skew 0.482 ns
   func ss_100C_1v60    SRAM offset -0.213 ns from the register mean at bank[8].u_bank/u_sram/u_macro/clk0, limit 0.500 ns (4.1% of 12.12 ns)
   PASS  register skew, SRAM offset and clock slew within their limits at every corner and mode

``signoff run --release`` then ran on both revisions in the same clone, with the rows that the
run had written to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS trac: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS trac_eco: 31 passed; not applicable: rebuilt, levels, faults
