..
   -----------------------------------------------------------------------------
   run23.rst
   The readout ECO on run22's base with the old repeaters kept
   -----------------------------------------------------------------------------

######################################################################
Run run23: the readout ECO keeps the old repeaters
######################################################################

Run run23 is the readout ECO on run22's final base database, in a clean clone (``/work/run23``)
whose build folder holds run22's base results unchanged. No base stage ran again. It is not a
release.

Cause
=====

On run22's base the ECO moved 4,047 clock sinks earlier by over 1 ps at ss, up to 116.3 ps at
``spare_122_dfxtp``, with every clock wire unchanged. The arrivals at each tree buffer, read with
each revision's extraction by the clock-wire check, showed the steps where the change grows. The
largest were on the upper tree's met3 trunks along the spine, for example:

+---------------------------+-----------------+------------------+-----------------+-----------------+
| Tree buffer               | Net total, base | Net total, run22 | Change at its   | Change at its   |
|                           |                 | ECO              | input           | output          |
+===========================+=================+==================+=================+=================+
| ``clock_tree_trunk_2393`` | 85.3 fF         | 66.2 fF          | -5.8 ps         | -27.5 ps        |
+---------------------------+-----------------+------------------+-----------------+-----------------+
| ``clock_tree_node_2386``  | 70.0 fF         | 60.6 fF          | -30.0 ps        | -53.2 ps        |
+---------------------------+-----------------+------------------+-----------------+-----------------+
| ``clock_tree_tap_2345``   | 28.5 fF         | 17.7 fF          | -79.0 ps        | -102.2 ps       |
+---------------------------+-----------------+------------------+-----------------+-----------------+

The coupling that these nets lost was to the placement's long-wire repeater chains (``buf_12``,
named ``wire*``) of the 66 read-data outputs. They run east from the sweep unit's output registers
(x about 2,980 um) to the old east pins, about 440 um a stage, along the rows of the spine, on met3
on the tracks next to the trunks. ``net3602`` lies 0.38 um from ``clock_tree_net_2393`` for 270 um
and coupled 27.6 fF into it. The ECO removed those chains (374 buffers, 279 diodes). Over all clock
nets the removed nets took 1.007 pF of coupling away, 0.875 pF of it from the output chains, and
rerouted nets added 0.455 pF and took 0.198 pF elsewhere. The repeaters are those of the placement
stage's repair (``3_4_place_resized``), not of the repeater stage or the control clock's pin buffer.
The output registers lie in the spine, so their chains run along the trunks whatever the tree.
Release 1.2's ECO removed as many repeaters (375) and moved arrivals by up to 44 ps; its database
is not on this machine, so where its chains ran against its trunks was not read.

Fix
===

Commit ``dcaf8c1`` changes ``eco/eco_readout.tcl``:

- Each readout port gets a new buffer (``port_output_*``, ``port_input_*``) beside its new pin.
  The old port buffer and the repeaters between it and the logic stay in place with their wires.
  An output's repeaters stay on the logic's net and end at the old port buffer, whose output is
  left open. An input's old port buffer is tied low at the nearest spare cluster's tie cell, and
  its last repeater's output is left open. Only the port nets, the logic nets, the tie nets and the
  repair's own nets are rerouted.
- After legalization, a new or moved cell that a clock net's met1 or via1 shape crosses goes to the
  nearest free sites clear of such shapes, since the held clock wires cannot make way for a pin.
  The first ECO with the port change left two short markers between ``clock_tree_net_1475`` and
  ``net260`` at the input of a new repeater (``wire7435``) placed under the clock net's met1:

.. code-block:: text

   violation type: Short
   	srcs: net:clock_tree_net_1475 net:net260
   	bbox = (3032.9400, 740.9600) - (3033.0800, 741.1000) on Layer met1
   eco_held_route: 2 routing violations left

After the repair the stage stops if a kept cell was resized or moved. Run in a scratch session on
run22's base after one kept repeater's master was swapped, that test stopped as it should:

.. code-block:: text

   demo: 454 kept cells; wire3769 swapped from sky130_fd_sc_hd__buf_12 to buf_8
   demo: stopped: eco_readout: kept repeater wire3769 was resized

With the second change the ECO ran clean (``make eco``, 15 min):

.. code-block:: text

   eco_readout: 80 port buffers added, 454 old port buffers and repeaters kept, 0 diodes removed
   eco_readout: repaired slow setup-from 0.858 setup-to 2.734 hold-from 0.299 hold-to 1.501
   eco_readout: 388 antenna diodes placed on port nets and readout nets over 200 um
   eco_readout: 51 new or moved cells moved clear of clock met1
   eco_readout: 687 cells added, 0 moved, 0 resized, 0 diodes removed
   eco_held_route: 0 routing violations left
   eco_splice: 439 nets spliced, 381 changed by the ECO and 58 moved by the router
   eco_splice: 0 antenna nets that the base does not have:

Clock arrivals
==============

The clock-wire check on each ECO of run22's base:

+--------------------------------------+-------------+------------------+-------------------------------+
| ECO                                  | Clock nets  | Sinks over 1 ps  | Largest change at ss          |
|                                      | changed     |                  |                               |
+======================================+=============+==================+===============================+
| run22 (repeaters removed)            | 0 of 3,817  | 4,047            | -116.3 ps, ``spare_122_dfxtp``|
+--------------------------------------+-------------+------------------+-------------------------------+
| run23, first (two shorts left)       | 0 of 3,817  | 3,953            | +43.0 ps, ``spare_082_dfxtp`` |
+--------------------------------------+-------------+------------------+-------------------------------+
| run23                                | 0 of 3,817  | 3,953            | +38.3 ps, ``spare_082_dfxtp`` |
+--------------------------------------+-------------+------------------+-------------------------------+

Every sink that moves now moves later. On the path to ``spare_082_dfxtp`` the change builds up over
five stages (``clock_tree_trunk_2275`` +5.7 ps, ``clock_tree_local_2266`` +10.7 ps,
``clock_tree_ahead_1841`` +4.3 ps, ``clock_tree_group_1840`` +4.9 ps, ``clock_tree_leaf_1159``
+11.2 ps in the first ECO), each from a few fF of coupling to the ECO's new nets, such as the
repair's repeater nets on the read-data outputs' way south (``net7423``, 5.3 fF into
``clock_tree_net_1159``). The 1 ps tolerance stays missed, as listed in ``signoff/pending``.

Trial: the ECO's nets at twice the spacing
==========================================

A second clone (``/work/run23b``) ran the same ECO with a non-default rule of twice the spacing on
met1 to met4 on every net that the ECO reroutes, so that no new wire takes the track beside a clock
wire. Global routing took 22 min (9 s without the rule) for 131,307 um of wire (122,744 um), with
no overflow at the end. The held detailed route left 9,328, 6,273 and 5,966 violations after its
first three passes and was stopped, since it did not converge; no clock arrival was measured.

Sign-off
========

``make signoff SIGNOFF_ARGS=--record`` ran at ``dcaf8c1`` in the same clone and build folder
(06:46 to 07:59), with no stage rebuilt: both revisions' sign-off side by side, the own checks of
the base and of the ECO revision, then ``make readout-hold``. Both revisions gave SIGNOFF PASS, and
both rows of ``runs/signoff.csv`` were written (the base's figures are run22's):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3541 s
   SIGNOFF PASS trac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 3581 s
   SIGNOFF PASS trac_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.51188 hold_slack_ns=0.060651 ... eco_cells_placed=299

Sign-off counts 299 cells added and none moved (run22: 151 added, 80 moved, 231), of the 2,000,
besides the 388 antenna diodes. The ECO revision's timing: setup +0.512 ns at ss (run22 +0.515),
hold +0.380, +0.141 and +0.061 ns at ss, tt and ff; clock power 29.93 mW of 153.51 mW; static IR
drop 0.048%. Every own check of the base passed again. Of the ECO revision's own checks only the
clock-wire check failed, as listed; the frozen layout, the clock trees, scan shift, the four-state
simulation and the readout latency passed:

.. code-block:: text

   arrivals             largest change 38.346 ps at spare_082_dfxtp/CLK, 3953 sinks over 1.000 ps
   FAIL  3953 clock sinks moved by over 1.000 ps at ss, 38.346 ps at spare_082_dfxtp/CLK
   func ss_100C_1v60    registers insertion 4.666 min, 4.840 mean, 5.006 max ns, skew 0.340 ns
   func ss_100C_1v60    readout inputs: 109 registers, earliest -0.044 ns from the register mean at u_sweep/rd_data[33]$_DFFE_PP_/CLK, floor -0.103 ns
   func ss_100C_1v60    SRAM offset -0.129 ns from the register mean at bank[8].u_bank/u_sram/u_macro/clk1, limit 0.500 ns (4.1% of 12.12 ns)
   func ss_100C_1v60    core_clk clock slew 0.211 ns largest at clock_tree_ahead_2051/A, 0 of 16536 pins over the SDC's clock-path limit of 0.220 ns
   PASS  8 chains, 8757 registers, shifted and read back in order
   FAIL  ECO checks: eco-clock-wires

The ECO revision's tree on its own parasitics:

+-----------------------------------+---------------+---------------+---------------+
| Figure at ss                      | Base (run22)  | ECO, run22    | ECO, run23    |
+===================================+===============+===============+===============+
| Mean register insertion           | 4.835 ns      | 4.801 ns      | 4.840 ns      |
+-----------------------------------+---------------+---------------+---------------+
| Earliest register                 | 4.657 ns      | 4.576 ns      | 4.666 ns      |
+-----------------------------------+---------------+---------------+---------------+
| Register skew                     | 0.348 ns      | 0.429 ns      | 0.340 ns      |
+-----------------------------------+---------------+---------------+---------------+
| Readout port registers from the   | -0.057 ns     | -0.086 ns     | -0.044 ns     |
| mean                              |               |               |               |
+-----------------------------------+---------------+---------------+---------------+

At tt and ff the ECO revision reads 2.745 and 1.824 ns of mean insertion and 0.202 and 0.133 ns
of skew. ``make readout-hold`` on sign-off's parasitics gives the ECO's readout inputs +0.597 ns of
setup at ss (``rd_ready`` to ``u_sweep/rd_data[1]``), +0.429 ns of hold at ss and +0.098 ns at ff
(``rd_req_index[10]`` to ``u_sweep/skid_pair[0]``); run22's ECO gave +0.544, +0.529 and
+0.155 ns. The final utilization of the ECO revision is 46.45% (``check_utilization.py`` on its
final database, reported only; run22's ECO 46.32%), since the old repeaters stay.

The picture (``run23/layout.png``) is the ECO revision's final database, cells coloured by unit.

Run time
========

The ECO took 15 min on 8 threads (run22's 18 min), the twice-spacing trial 22 min of global routing
and 15 min of detailed routing before it was stopped, and ``make signoff`` 73.5 min (run22's
57 min, with the trial beside it for its first quarter hour).

Repeat
======

Commit ``e6a0046`` folds the clock-wire walk that the stage and the held route shared into one
procedure (``wire_path_shapes`` in ``eco/eco_wires.tcl``). ``make eco`` with it in a second clone,
from the same base results, gave a final DEF, netlist and spliced-wire file identical to run23's
(dates aside), so run23's sign-off stands for it.

What was not run
================

``make views``, ``signoff run --release`` and ``make gds-digests`` were not run on run23. The base
was not built again: its results are run22's, and its sign-off in run23's ``make signoff`` read the
same databases.
