..
   -----------------------------------------------------------------------------
   run5.rst
   Global routing without detours, and the repair round
   -----------------------------------------------------------------------------

###########################################################
Run run5: global routing without detours, and repair round
###########################################################

Run run5 started from run4's clock-tree database. Its build folder was a copy of run4's, and the
stages before routing were not rerun because the digests of their inputs were unchanged, so they are
those of ``make signoff`` at ``b5e23f0``. Global routing, repair on the global routes, antenna repair
and detailed routing ran at ``d860d4e``. The repair round on the routed database
(``flow/eco_route.tcl``) first stopped with DRT-1010 and ran again at ``7a9b43e``, which extracts in
a session of its own. The final stage and stream-out ran at ``9534cc4``.

.. image:: run5/layout.png

Global routing and repair
=========================

With layer adjustments of 0.25, 0.20, 0.05 and 0.05, global routing ended without overflow in under
two minutes, and the repair on the global routes then took six minutes.

.. code-block:: text

   Total          3407612        653644           19.18%             0 /  0 /  0
   [INFO RSZ-0038] Inserted 295 buffers in 691 nets.
   [INFO RSZ-0032] Inserted 22 hold buffers.          (worst estimated setup -0.121 ns left)
   [INFO GRT-0015] Inserted 2438 diodes.               (then 413, 143, 69)

Detailed routing took 63 minutes (run4: 38) and ended with no violations. It began from 84,917
violations against run4's 54,023, since the router now uses more of met1 and met2. The flow's check
counted 183 antenna nets after it.

Sign-off before the repair round
================================

The routed database, finished and streamed out without the repair round, was read by ``signoff``.
Setup now passes at every corner and mode, and routing, LVS, IR drop, equivalence, crossings and
gate-level simulation pass as in run4. What remains:

.. code-block:: text

   OPEN  antenna      183 nets (bank_readout_word[125] on met1, ratio 715.41, at most 400)
   OPEN  electrical   slew ss: 1610 pins over, worst rd_data[17] 2.289 ns (at most 0.75);
                      port_buffers: scan_in[7] meets logic with no buffer
   OPEN  slack        hold ss -0.20841 ns (69 endpoints), tt -0.14778 ns (104), ff -0.086641 ns (106)
   OPEN  clocks       port skew ss 1.0481 ns (1 of 166 port registers, u_convert/product[56]);
                      clock slew tt 330.37 ps (at most 150), 90 of 8463 pins

Repair round
============

The round read the routed database with the parasitics of a separate extraction. Setup was met
(0.18 ns worst) and hold missed by 0.21 ns, with 1,124 slew misses. It resized 1,496 cells, added
313 buffers for slew and 236 hold buffers, legalized only those, removed the wires of 5,643 nets and
routed them again (detailed route 23 minutes to no violations). Its antenna round found 230 nets,
added diodes and routed again (12 minutes, no violations), which left 21 antenna nets.

.. code-block:: text

   eco_route: routed slew 1124 capacitance 0
   [INFO RSZ-0038] Inserted 313 buffers in 464 nets.
   [INFO RSZ-0032] Inserted 236 hold buffers.
   eco_route: 5643 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 21 net violations.

In its first attempt the round extracted in the same session, and its detailed route then stopped on
wires that the extraction had rewritten:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(4062.49, 615.91) end=(4066.17, 616.25),
   layer met1 on net clknet_leaf_15_core_clk

Sign-off after the repair round
===============================

``make signoff`` then finished the repaired database and ran ``signoff`` on it. Hold now passes at
every corner and antennas fell to 21 nets, but setup missed by 5.08 ns in bank 0 and slew misses
stayed at 1,398 pins. The round's incremental global route had run without the project's layer
adjustments, and it sent nets round the SRAMs again: in the final DEF, 36 nets carry over 1 mm more
wire than their pins' box, against none before the round.

.. code-block:: text

   OPEN  antenna      21 nets (bank_readout_word[103] on met1, ratio 480.29, at most 400)
   OPEN  electrical   slew ss: 1398 pins over, worst bank[0].u_bank/_6230_/A1 4.045 ns; capacitance ss: 24
   OPEN  slack        setup ss -5.0769 ns (327 endpoints, bank 0); recovery ss -0.002126 ns (1)
   OPEN  clocks       port skew ss 1.0468 ns (1 of 166, u_convert/product[56]); clock slew tt 382.38 ps

DRC (41 minutes), LVS, routing, IR drop and the other checks passed, and so did the project's own
checks: the scan shift simulation through all eight chains, the four-state simulation and the
latency run on the final netlist, utilization and the clock-tree check. The run was made with
``SIGNOFF_ARGS=--record``, which wrote ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL trac (not signed off): 25 passed; failed: record; open: antenna, slack, clocks, electrical
   PASS  8 chains, 8463 registers, shifted and read back in order
   PASS  own checks

The ``record`` check failed only on its pending row, which is removed with the file committed.

Commit after ``9534cc4`` sources the global-route settings in the round before its incremental
route. That change has not been run.

Figures
=======

The table compares the three sign-off readings.

+------------------------------+-------------------+--------------------+--------------------+
| Figure                       | run4              | run5 before the    | run5 after the     |
|                              |                   | repair round       | repair round       |
+==============================+===================+====================+====================+
| Setup slack, ss              | -8.6264 ns (659)  | met                | -5.0769 ns (327)   |
+------------------------------+-------------------+--------------------+--------------------+
| Hold slack, ss               | -1.4673 ns (472)  | -0.20841 ns (69)   | met                |
+------------------------------+-------------------+--------------------+--------------------+
| Slew misses, ss              | 4,805 pins        | 1,610 pins         | 1,398 pins         |
+------------------------------+-------------------+--------------------+--------------------+
| Antenna nets                 | 133               | 183                | 21                 |
+------------------------------+-------------------+--------------------+--------------------+
| Port-register skew, ss       | 1.3043 ns         | 1.0481 ns          | 1.0468 ns          |
+------------------------------+-------------------+--------------------+--------------------+
| Clock slew at tt             | 1,153 ps          | 330 ps             | 382 ps             |
+------------------------------+-------------------+--------------------+--------------------+
| Nets over 1 mm of detour     | 206               | 0                  | 36                 |
+------------------------------+-------------------+--------------------+--------------------+
| Detailed route               | 38 min            | 63 min             | 63 + 35 min        |
+------------------------------+-------------------+--------------------+--------------------+

The project's clock-tree check passes on the repaired database: every SRAM clock pin lies within
0.354 ns of the register mean at ss (limit 0.5 ns), and the registers spread over 1.968 ns (3.393 ns
in run4).

.. code-block:: text

   slow  registers insertion 4.455 min, 5.569 mean, 6.423 max ns, skew 1.968 ns
   slow  SRAM offset +0.354 ns from the register mean at bank[8].u_bank/u_sram/u_macro/clk1
   PASS  SRAM clock pins within 0.500 ns of the register mean at every corner

The rd_data output ports lead the slew misses before the round (2.289 ns at rd_data[17]), since
their load is the SDC's and no repair step buffers them after routing. The clock slew at the
typical corner misses 150 ps on 90 register clock pins, and the single port register over the skew
window is a conversion-stage product register.
