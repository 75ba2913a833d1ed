..
   -----------------------------------------------------------------------------
   run22.rst
   The register port mend laid out as a new base of both revisions
   -----------------------------------------------------------------------------

######################################################################
Run run22: the register port mend, a new base
######################################################################

Run run22 lays out the register port's mend (commit ``c8c6146``: the front end decides only at
``ctl_clk`` edges) as a new base of both revisions, in a clean clone with an empty build folder
(``/work/run22``, build folder ``/var/cache/trac-run22``), on the flow's pinned 8 threads. It is
not a release: ``make views`` and ``signoff run --release`` were not run, and no layer digests were
written. Every layer differs from stepping A0 (release 1.2), since the netlist changed.

Stops and restarts
==================

The run was started at ``c8c6146`` and stopped twice for a flow change; make reran only the stages
whose inputs had changed (stage sums by content):

#. At the tree stage, the clock-tree check, which now reads the control clock's tree too, found the
   tree builder's root buffer of ``ctl_clk`` 350 um from the west pin (55.2, 688.2 um against the
   pin at 0, 1035 um), with 0.571 ns of slew at its input at ss (0.359 tt, 0.245 ff; limit
   0.22 ns), on placement estimates. The root moved to the pin (``1f10cb1``) left 0.270 ns at the
   inputs of the eight buffers that it drives. Commit ``818f10c`` puts a ``clkbuf_16`` beside the
   pin in front of the root instead; the tree stage was run again from the placement, and the check
   then read 0.206 ns worst on the control clock's tree at ss (0 of 95 pins over), with the core
   clock's tree unchanged (0.206 ns, 4.976 ns mean insertion, 0.213 ns skew on estimates).
#. The repeater stage (``5_4_electrical1``) stopped with ``EST-0104 inconsistent parasitics state``
   at ``insert_buffer``, after it had resized two ``nor4_1`` drivers of bank 8 on the extracted
   parasitics; on placement estimates (``24d56c7``) it stopped the same way. Commit ``9467450``
   makes each repeater in the database (instance, net, load pins, place for the legalization).
   The stage then ran from the balancing step's output:

.. code-block:: text

   electrical_eco: routed slew 9 capacitance 0
   electrical_eco: 6 nets over a limit
   electrical_eco: 3 repeaters, 3 drivers resized
   electrical_eco: repeated (placement estimates) slew 1 capacitance 0
   electrical_eco: antenna pass 2, 0 nets
   (second pass)
   electrical_eco: 0 nets over a limit

The run's flow commit is ``9467450``; ``make signoff SIGNOFF_ARGS=--record`` ran at ``9467450``
in the same clone and build folder, and rebuilt no stage.

Layout
======

.. code-block:: text

   spare_cells: 143 clusters, 2008 cells, 292 flops, pitch 150.0 um
   ctl_clk pin buffer ctl_clk_pin_buffer beside its pin at (10.12, 1035.3) um, driving clkbuf_0_ctl_clk
   [INFO GRT-0018] Total wirelength: 5817265 um
   [INFO DRT-0199]   Number of violations = 0.
   eco_route: antenna pass 1, 131 nets   (third repair round; 0 after the balancing step)
   clock_rebalance: extracted, 1377 leaves, 8709 registers, 4.621 to 5.004 ns, mean 4.833 ns, skew 0.383 ns
   clock_rebalance: 5 balancing cells swapped, 0 removed, 0 added
   clock_rebalance: extracted, 1377 leaves, 8709 registers, 4.656 to 5.004 ns, mean 4.834 ns, skew 0.348 ns

The picture (``run22/layout.png``) is the final base database, cells coloured by unit.

Sign-off
========

``make signoff SIGNOFF_ARGS=--record`` (03:52 to 04:50) ran both revisions' sign-off side by side,
then the own checks of the base and of the ECO revision, then ``make readout-hold``. Both
revisions gave SIGNOFF PASS, and both rows of ``runs/signoff.csv`` were written:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 258 s
   PASS  drc          3 of 3 items passed, 2718 s
   SIGNOFF PASS trac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 2783 s
   SIGNOFF PASS trac_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The base's own checks all passed:

.. code-block:: text

   PASS  8 chains, 8757 registers, shifted and read back in order
   trac: 83 register bits of ctl_clk, 36 cleared by a reset
   allowed: u_control_port.port_run[0]: the control reset assertion synchronizer: it samples ctl_reset_n, which falls at once, at ctl_clk edges
   PASS
   PASS  no control output unknown after reset, no data output unknown while valid   (synthesized and final netlists)
   PASS  8 uncontended requests, each 5 cycles from acceptance to the beat taken, bound 6   (synthesized and final netlists)
   PASS  utilization 45.32% within 1 points of 45%   (final 46.37%, reported only)
   func ss_100C_1v60    registers insertion 4.657 min, 4.835 mean, 5.005 max ns, skew 0.348 ns
   func ss_100C_1v60    readout inputs: 109 registers, earliest -0.057 ns from the register mean at u_sweep/rd_data[33]$_DFFE_PP_/CLK, floor -0.089 ns
   func ss_100C_1v60    SRAM offset -0.128 ns from the register mean at bank[8].u_bank/u_sram/u_macro/clk1, limit 0.500 ns (4.1% of 12.12 ns)
   func ss_100C_1v60    core_clk clock slew 0.211 ns largest at clock_tree_ahead_2051/A, 0 of 16536 pins over the SDC's clock-path limit of 0.220 ns
   func ss_100C_1v60    ctl_clk clock slew 0.199 ns largest at clkbuf_3_7__f_ctl_clk/A, 0 of 95 pins over the SDC's clock-path limit of 0.220 ns
   clock power          29.91 mW of 153.28 mW at tt in the workload, limit 36.0 mW
   PASS  insertion delay, register skew, SRAM offset, readout port registers, clock slew on core_clk and ctl_clk's trees and clock power within their limits at every corner and mode
   PASS  own checks

At tt and ff the base's registers read 2.743 and 1.823 ns of mean insertion and 0.203 and
0.133 ns of skew, and the worst tree pins 0.132 and 0.094 ns (``core_clk``) and 0.128 and
0.098 ns (``ctl_clk``). Sign-off's timing: setup +0.554 ns at ss; hold +0.376, +0.136 and
+0.060 ns at ss, tt and ff (release 1.2: +0.282, +0.118, +0.038 ns).

ECO revision
============

The ECO stage ran on the final base as in release 1.2:

.. code-block:: text

   eco_readout: 80 port buffers kept, 374 chain buffers and 279 diodes removed
   eco_readout: 311 antenna diodes placed on port nets and readout nets over 200 um
   eco_readout: 462 cells added, 80 moved, 0 resized, 279 diodes and 374 buffers removed

Sign-off counts 151 cells added and 80 moved, 231 of the 2,000, besides the antenna diodes and the
374 buffers removed. Setup +0.515 ns at ss, hold +0.344, +0.140 and +0.062 ns at ss, tt and ff.

In ``make signoff`` the ECO revision's checks failed twice. The clock-wire check is the listed miss
(``signoff/pending``, row ``eco_clock_wires``): no clock net's wires changed, but 4,047 clock sinks
moved by over 1 ps at ss, up to 116.3 ps at a spare flip-flop (release 1.2: 8,601 and 43.9 ps).
The clock-tree check failed in every corner of the functional mode with ``the SDC sets no
clock-path transition limit``: the ECO revision's SDC sources the base's, and the check read only
the named file. Commit ``68d02f7`` reads the limit through the sourced SDCs, and ``make
eco-checks`` was run again in the same clone and build folder at that commit; the clock-tree
check then passed and the clock-wire check failed as before:

.. code-block:: text

   arrivals             largest change 116.331 ps at spare_122_dfxtp/CLK, 4047 sinks over 1.000 ps
   FAIL  4047 clock sinks moved by over 1.000 ps at ss, 116.331 ps at spare_122_dfxtp/CLK
   func ss_100C_1v60    registers insertion 4.576 min, 4.801 mean, 5.005 max ns, skew 0.429 ns
   func ss_100C_1v60    readout inputs: 109 registers, earliest -0.086 ns from the register mean at u_sweep/rd_data[33]$_DFFE_PP_/CLK, floor -0.103 ns
   func ss_100C_1v60    SRAM offset -0.158 ns from the register mean at bank[8].u_bank/u_sram/u_macro/clk1, limit 0.500 ns (4.1% of 12.12 ns)
   func ss_100C_1v60    core_clk clock slew 0.211 ns largest at clock_tree_ahead_2051/A, 0 of 16536 pins over the SDC's clock-path limit of 0.220 ns
   func ss_100C_1v60    ctl_clk clock slew 0.199 ns largest at clkbuf_3_7__f_ctl_clk/A, 0 of 95 pins over the SDC's clock-path limit of 0.220 ns
   PASS  insertion delay, register skew, SRAM offset, readout port registers, clock slew on core_clk and ctl_clk's trees and clock power within their limits at every corner and mode
   PASS  8 chains, 8757 registers, shifted and read back in order

The frozen-layout check, the four-state simulation and the readout latency of the ECO's final
netlist passed in both runs.

Readout inputs
==============

``make readout-hold`` on sign-off's parasitics (worst of each revision's groups; setup at ss, hold
at ss and at ff):

+----------+----------------------------+----------------------------+
| Revision | Release 1.2 (run20)        | run22                      |
+==========+============================+============================+
| Base     | +1.286, +1.059, +0.358 ns  | +1.001, +1.113, +0.375 ns  |
+----------+----------------------------+----------------------------+
| ECO      | +0.913, +0.357, +0.064 ns  | +0.544, +0.529, +0.155 ns  |
+----------+----------------------------+----------------------------+

The ECO's worst readout setup is ``rd_ready`` to ``u_sweep/rd_data[1]`` (+0.544 ns at ss), its
worst hold at ff ``rd_req_index[9]`` to ``u_sweep/skid_pair[4]`` (+0.155 ns).

What was not run
================

``make views``, ``signoff run --release`` and ``make gds-digests`` were not run on run22, and no
second build repeated it.

Run time
========

Wall-clock time by stage on 8 threads, with a CI run (18 min) beside the detailed route:

+-------------------------------------------+-------------------------------------------------+
| Stage                                     | run22                                           |
+===========================================+=================================================+
| Synthesis                                 | 2 min                                           |
+-------------------------------------------+-------------------------------------------------+
| Floorplan                                 | 1.5 min                                         |
+-------------------------------------------+-------------------------------------------------+
| Placement, with the spare cells           | 11 min                                          |
+-------------------------------------------+-------------------------------------------------+
| Clock tree and its timing repair          | 5.5 min (the third start; each of the first two |
|                                           | also took some 6 min)                           |
+-------------------------------------------+-------------------------------------------------+
| Global route and repair                   | 12 min                                          |
+-------------------------------------------+-------------------------------------------------+
| Detailed route                            | 46 min                                          |
+-------------------------------------------+-------------------------------------------------+
| Repair round (three passes)               | 66 min                                          |
+-------------------------------------------+-------------------------------------------------+
| Balancing on the extraction (two passes)  | 26.5 min                                        |
+-------------------------------------------+-------------------------------------------------+
| Repeaters (two passes)                    | 18.5 min (after two stops)                      |
+-------------------------------------------+-------------------------------------------------+
| Final report and GDS                      | 7 min                                           |
+-------------------------------------------+-------------------------------------------------+
| ECO revision                              | 18 min                                          |
+-------------------------------------------+-------------------------------------------------+
| ``make signoff`` (both sign-offs side by  | 57 min                                          |
| side, own checks, readout timing)         |                                                 |
+-------------------------------------------+-------------------------------------------------+
| ``make eco-checks`` again at ``68d02f7``  | 7 min                                           |
+-------------------------------------------+-------------------------------------------------+

Without the stops, the layout of both revisions took some 3 h 35 min from an empty folder.
