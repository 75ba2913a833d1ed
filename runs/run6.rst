..
   -----------------------------------------------------------------------------
   run6.rst
   The 45% outline, port buffers and the wider strap pitch
   -----------------------------------------------------------------------------

################################################################
Run run6: the 45% outline, port buffers and the wider strap pitch
################################################################

Run run6 was a ``make signoff`` in a clean checkout with an empty build folder, started at
``7c83d1d``. It stopped twice on the resizer's parasitics state (EST-0104), once in the port
buffering and once in the clock-tree stage, and each fix was pulled into the checkout before the
stage ran again. Synthesis, the floorplan and placement are therefore those of ``5eddcaf``, and the
tree and routing those of ``10e9230``. Its
tree has the tighter clustering and the leaf balancing but not the net splitting of later commits.
The repair round stopped at its last placement check (DPL-0033, tie-cell padding) and was run again
with that fix (``9e44413``).

.. image:: run6/layout.png

Floorplan and placement
=======================

The outline is derived from the placed area at 45% (die 5,611.5 by 1,425.3 um, 8.00 mm²). The
utilization check passes on run6's placement and fails on run4's, on the old outline:

.. code-block:: text

   run4   utilization 47.46% (cells, taps and SRAMs over the core)
          FAIL  utilization 47.46% outside 44% to 46%
   run6   utilization 45.13% (cells, taps and SRAMs over the core)
          PASS  utilization 45.13% within 1 points of 45%

Every port but the two clocks now has a buffer beside its pin, the readout outputs included (run4:
75 port buffers over 100 um from their pins, up to 2,029 um). Placement met setup with 0.97 ns to
spare at ss (estimated). The early sign-off and the floorplan check passed on the placed database.
The resizer's repair took 18 of the 25 placement minutes, which the fanout trees of ``6455042`` later
cut.

Clock tree
==========

The tree builder's gates tree, 5 to 9 buffers deep, spread the registers over 2 ns at ss. With
balancing the estimate at the tree stage gave:

.. code-block:: text

   func ss_100C_1v60    registers insertion 5.997 min, 6.109 mean, 6.307 max ns, skew 0.310 ns
   func ss_100C_1v60    SRAM offset +0.093 ns from the register mean
   func ss_100C_1v60    clock slew 0.734 ns largest at clkbuf_leaf_16_core_clk/A, 870 of 18473 pins
                        over the SDC's clock-path limit of 0.220 ns

The pins over the limit lie on the builder's last H-tree nets, one clkbuf_16 to about 15 cluster
buffers over up to 1.2 by 0.5 mm. Run5's extracted parasitics confirmed them (831 of 10,060 tree pins
over 0.22 ns at ss, up to 0.66 ns on those nets), so the estimate is not the cause. Three settings of
the tree builder were tried on run4's placement and none reached those nets: sink and gate
clustering alone (894 pins over), a buffer every 100 or 300 um along the H-tree (683 and 850), and a
characterization slew of 0.15 ns (894). The net splitting of ``7e29f91`` and ``45dc18a`` took them to 85, then 29.

Routing
=======

Global routing ended without overflow in 13 minutes, and detailed routing in 60 minutes with no
violation. Before the repair round setup was met at every endpoint (worst +0.45 ns in the flow's own
two-corner session) and hold missed by 0.10 ns.

.. code-block:: text

   Total          4002616        648410           16.20%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 5790721 um
   [INFO DRT-0199]   Number of violations = 0.
   eco_route: routed        wns max 0.00   worst slack max 0.45   worst slack min -0.10

Long nets still run on met1. On run6's tree database 92 nets had over 500 um of met1 in their global
routes at the adjustments in use (0.25, 0.20, 0.05, 0.05). Raising met1's adjustment to 0.60 gave
234 such nets and 204 overflowed tracks, and on run5's tree database 0.50 gave 307 and 275. The
horizontal demand in the spine exceeds met3, so met1 is left as it is and antennas are mended with
diodes.

Repair round and sign-off
=========================

The repair round inserted 242 buffers and 218 hold buffers, rerouted 5,392 nets and repaired
antennas once, leaving 6 antenna nets. ``signoff`` then ran on the final database, with the verdict
SIGNOFF FAIL: 25 checks passed, DRC (2,179 s) and LVS among them, the record check failed because
``runs/signoff.csv`` still holds run5's figures, and four groups are open:

.. code-block:: text

   PASS  equiv, grid, crossings, placement, gatesim, macros, parasitics, corners, power, ir,
         constrained, sdc, exceptions, routing, lvs, drc, goals (and lock, design, size,
         structure, bench, coverage, mutants, rtl)
   FAIL  record       14 of 20 items passed
   OPEN  antenna      0 of 1 items passed      6 nets
   OPEN  electrical   9 of 19 items passed     833 slew and 6 capacitance misses at ss
   OPEN  slack        44 of 45 items passed    setup -0.577 ns at ss (27 endpoints, -3.78 ns)
   OPEN  clocks       14 of 16 items passed    73 register clock pins over 150 ps at tt

The worst setup path is a clock-gating check in bank 0 (``entry[3].u_gate``, from
``operation_address[1]``), and the next ones end in the conversion unit's product registers. Hold is
met at every corner and mode (+0.249 ns at ss, +0.102 ns at tt, +0.015 ns at ff). The static drop
is 0.10% on VPWR and 0.04% on VGND, on the met4 pitch of 108.56 um, against the block's share of 1%.
The register clock pins arrive from 5.54 to 6.30 ns at ss (0.76 ns, extracted). The slew misses lie
on data nets the round's repair left (the FIFO's write data at 1.55 ns, SRAM address pins at up to
2.07 ns, bank nets at up to 3.45 ns): the round's repair read wire-load parasitics for them
(EST-0027), not the extraction. The clock-pin misses lie on the router's and banks' gated leaves,
which the net splitting of ``7e29f91`` addresses (run8).

Figures
=======

The figures before and after the changes of this run are listed below.

+-----------------------------------+------------------------+-------------------------------+
| Item                              | run5 (old outline)     | run6                          |
+===================================+========================+===============================+
| Die                               | 7.59 mm²               | 8.00 mm²                      |
+-----------------------------------+------------------------+-------------------------------+
| Placed utilization                | 47.46% (run4)          | 45.13%                        |
+-----------------------------------+------------------------+-------------------------------+
| Port buffers over 100 um from pin | 75                     | 0                             |
+-----------------------------------+------------------------+-------------------------------+
| Register skew at ss               | 1.96 ns (tree stage)   | 0.31 ns (tree stage), 0.76 ns |
|                                   |                        | (final, extracted)            |
+-----------------------------------+------------------------+-------------------------------+
| Global route overflow             | 0                      | 0                             |
+-----------------------------------+------------------------+-------------------------------+
| Detailed route                    | 63 min, 0 violations   | 60 min, 0 violations          |
+-----------------------------------+------------------------+-------------------------------+
| Setup at ss after the round       | -5.077 ns (327)        | -0.577 ns (27)                |
+-----------------------------------+------------------------+-------------------------------+
| Hold after the round              | met                    | met                           |
+-----------------------------------+------------------------+-------------------------------+
| Slew misses at ss                 | 1,398                  | 833                           |
+-----------------------------------+------------------------+-------------------------------+
| Clock pins over 150 ps at tt      | 90 (382 ps)            | 73 (556 ps)                   |
+-----------------------------------+------------------------+-------------------------------+
| Antenna nets                      | 21                     | 6                             |
+-----------------------------------+------------------------+-------------------------------+
| Static IR drop                    | 0.048% (run4)          | 0.10%                         |
+-----------------------------------+------------------------+-------------------------------+

ECO revision on run6
====================

The ECO stage (``make eco`` at ``6008f83``, after a first stop on the same tie-cell padding check)
ran on run6's final database. It moved the 80 readout pins to the south-edge site, kept the 80 port
buffers beside them, removed 373 buffers and 303 diodes of the east-edge chains, and added 28 cells,
moved 80 and resized 64, against the limit of 2,000. It rerouted 188 nets and left two antenna nets
that the base does not have. The readout slacks it reported with the ECO budgets (routed, extracted
in the stage's own session) are listed below.

+--------+----------------+----------------+---------------+---------------+
| Corner | Setup, inputs  | Setup, outputs | Hold, inputs  | Hold, outputs |
+========+================+================+===============+===============+
| ss     | +0.162 ns      | +3.212 ns      | +0.738 ns     | +1.095 ns     |
+--------+----------------+----------------+---------------+---------------+
| ff     | +3.908 ns      | +4.401 ns      | +0.158 ns     | +0.375 ns     |
+--------+----------------+----------------+---------------+---------------+

The ECO's own checks found the SRAM places and both grids unchanged, and failed on the clock:
one leaf clock net was rerouted (``clknet_leaf_287_core_clk_regs``, 7 of 63 shapes), and 5,349
register clock arrivals moved by over 1 ps at ss, up to 130 ps, mostly from the coupling of the
removed buffer chains beside the tree.

What was not run or not seen: the scan shift simulation and the own checks of run6, which run after
``signoff``, had not ended when this record was written, and the port-register skew item of the
clocks check was not read. ``signoff`` was not run on the ECO revision of run6.
