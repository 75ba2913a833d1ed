..
   -----------------------------------------------------------------------------
   run4.rst
   First full run to GDS and sign-off
   -----------------------------------------------------------------------------

##############################################
Run run4: first full run to GDS and sign-off
##############################################

Run run4 was ``make signoff`` in a clean checkout with an empty build folder, eight threads. It was
started at commit ``467c39a`` and the checkout was fast-forwarded to ``b5e23f0`` during placement.
That commit changed only ``flow/post_global_route.tcl``, which the global-route stage reads, so every
stage ran from the files of ``b5e23f0``. The run reached the GDS and the ``signoff`` verdict, with
detailed routing clean, LVS clean and the IR drop within its limit, and it missed timing by 8.6 ns
after extraction.

.. image:: run4/layout.png

Antenna repair
==============

Run3 stopped in the flow's antenna repair after detailed routing (GRT-0183). Run4 repairs antennas
once, on the global routes, with a 30% ratio margin and the router's congestion allowed, and takes
the clock tree's non-default rules off before global routing. The repair ran in two minutes and
the detailed route that followed needed no further round.

.. code-block:: text

   [INFO GRT-0012] Found 1546 antenna violations.
   [INFO GRT-0015] Inserted 3272 diodes.
   ...
   [INFO GRT-0015] Inserted 69 diodes.
   post_global_route: guides of 0 nets stored without the congestion mark
   Took 120 seconds: source .../flow/post_global_route.tcl

Detailed routing took 38 minutes and ended with no violations. The flow's own check then counted
133 nets over an antenna ratio, the same count as sign-off's (``bank_readout_word[115]`` on met1 at
407 against 400 is the first).

Timing after extraction
=======================

Placement and the clock tree met timing on estimated parasitics (0.00 ns WNS, 804 hold buffers, as
in run3), but the extracted design missed setup by 8.6 ns. The worst path runs inside bank 3, and
its nets are long: a net of two pins 266 um apart carried 0.48 pF and took 2.0 ns. In the DEF that
net leaves the spine, runs down a column channel to the south core edge and comes back, 2.5 mm of
met1 and met2.

.. code-block:: text

   5 0.56 1.61 0.85  9.81 ^ bank[3].u_bank/wire5153/X (sky130_fd_sc_hd__buf_6)
   1 0.48 3.19 2.03 21.22 v bank[3].u_bank/_4990_/Y (sky130_fd_sc_hd__nand3_4)
                   -7.33   slack (VIOLATED)        (flow's final report)

The detours were made in global routing. With adjustments of 0.45 and 0.35 on met1 and met2 the SRAM
top-edge pins overflow, and the router's extra iterations raise the cost round those edges until
nets near them go round the SRAM rows. On run4's tree database, repeated at different settings:

+----------------------------------------+-----------+-------------------------+-----------------+
| Global-route setting                   | Overflow  | Nets over 500 um out of | Estimated WNS   |
|                                        |           | their pins' box         |                 |
+========================================+===========+=========================+=================+
| 0.45 0.35 0.10 0.10, 30 iterations     | 373       | 184 (54 over 1 mm)      | n/a             |
+----------------------------------------+-----------+-------------------------+-----------------+
| 0.45 0.35 0.10 0.10, 10 iterations     | 507       | 102 (5 over 1 mm)       | n/a             |
+----------------------------------------+-----------+-------------------------+-----------------+
| 0.45 0.35 0.10 0.10, no iterations     | 28,855    | 0                       | -1.02 ns        |
+----------------------------------------+-----------+-------------------------+-----------------+
| 0.25 0.20 0.05 0.05, 30 iterations     | 0         | 0                       | -0.89 ns        |
+----------------------------------------+-----------+-------------------------+-----------------+

In the routed DEF, 418 nets carry over 500 um more wire than their pins' box, and 206 over 1 mm.
Commit ``d860d4e`` routes with the last setting and turns the flow's repair on the global routes on
again, which run2y had left out for its run time on detoured nets.

Sign-off
========

The verdict was SIGNOFF FAIL. Fifteen checks passed but still had a pending row from run3, which the
command counts as a failure ("nothing fails under the pending row"), and ``record`` failed because
``runs/signoff.csv`` does not exist yet. The checks that missed are listed below.

.. code-block:: text

   OPEN  antenna      133 nets break an antenna rule
   OPEN  electrical   slew ss: 4805 pins over, worst 5.228 ns (at most 0.75); capacitance ss: 79 pins
   OPEN  slack        setup ss -8.6264 ns, 659 of 17495 endpoints; hold ss -1.4673 ns, 472 endpoints;
                      recovery ss -2.2685 ns, 123 endpoints; output setup -0.0385 ns at rd_data[31]
   OPEN  clocks       port skew ss 1.3043 ns (at most 0.5), 95 of 166 port registers; clock slew
                      tt 1153.1 ps (at most 150), 98 of 8463 pins

Placement, macros, grid, routing (router's checker, opens and shorts), LVS, power, IR drop,
parasitics, corners, constraints, crossings, equivalence, gate-level simulation, coverage and mutants
passed. DRC with the kit's deck found no violation (44 minutes), and the static IR drop was 0.048%
(0.86 mV) with the SRAMs at 5 mW each.

The project's own checks ran on the final database. The scan shift simulation passed through all
eight chains (8,463 registers), the four-state simulation and the readout latency run (5 cycles)
passed on both netlists, and utilization was 47.46%. The clock-tree check failed: the clock of bank
2's SRAM port 0 arrives 1.394 ns after the register mean at ss (limit 0.5 ns), and the registers
spread over 3.393 ns, again on detoured clock nets.

.. code-block:: text

   slow  registers insertion 4.789 min, 6.242 mean, 8.182 max ns, skew 3.393 ns
   slow  SRAM offset +1.394 ns from the register mean at bank[2].u_bank/u_sram/u_macro/clk0
   FAIL  own checks: check-clock-tree

Figures
=======

+------------------------------+--------------------------------------------------+
| Figure                       | run4                                             |
+==============================+==================================================+
| Setup WNS after the tree     | 0.00 ns (estimated), 804 hold buffers            |
+------------------------------+--------------------------------------------------+
| Global route overflow        | 373 tracks, all at SRAM top edges                |
+------------------------------+--------------------------------------------------+
| Detailed route violations    | 0                                                |
+------------------------------+--------------------------------------------------+
| Antenna nets after routing   | 133                                              |
+------------------------------+--------------------------------------------------+
| Cells and utilization placed | 79,963 placed (0.6714 mm2), 48.25% at sign-off   |
+------------------------------+--------------------------------------------------+
| Power (workload, SRAMs at    | 143.7 mW, IR drop 0.048%                         |
| 5 mW, typical)               |                                                  |
+------------------------------+--------------------------------------------------+
| Setup and hold at sign-off   | -8.6264 ns (ss), -1.4673 ns (ss)                 |
+------------------------------+--------------------------------------------------+
| Run time                     | synthesis 2.2 min, floorplan 1.5, placement 20,  |
|                              | clock tree 3.4, global route 11, detailed route  |
|                              | 42, final report 4.6                             |
+------------------------------+--------------------------------------------------+
