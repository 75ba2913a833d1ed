..
   -----------------------------------------------------------------------------
   run1.rst
   First full run, stopped at global routing
   -----------------------------------------------------------------------------

#################################################
Run run1: first full run, stopped at global route
#################################################

Run run1 took commit ``3e30cf5`` (``QUEUE_DEPTH`` 7, 64,115 cells at synthesis, bank clock gates
with their test enable, scan chains stitched after global placement) through the clock tree into
global routing, with eight threads. Timing after the clock tree and its repair was within 0.07 ns
of the period at the slow corner, but global routing did not converge, so the run was stopped
after 55 of its extra iterations and no routed database exists.

.. image:: run1/layout.png

Timing
======

After detailed placement the flow's placement report (``make flow-timing``, placement parasitics,
ideal clocks) gave the lines below. The worst paths run from the ``rd_ready`` pin at the east edge
to the output buffer of the sweep unit at the middle of the strip, 17 cells deep. The bank modify
loop, from the forwarding selects through merge, add and forward to the SRAM write port, had 4.95 ns
to spare in its worst bank.

.. code-block:: text

   worst setup slack (slow)      -0.020 ns
   total negative slack (slow)   -0.070 ns
   worst hold slack (fast)        0.048 ns
   failing setup endpoints            5
     -0.020    17  rd_ready                  u_sweep/buffer_data[72]$_DFFE_PP_/D
      4.951    15  bank[1].u_bank/select_newer$_DFF_P_/Q   bank[1].u_bank/u_sram/u_macro/din0[20]

The clock-tree step's own report shows the slack from before the post-tree repair. The repair in
the flow's post-tree hook, with the port budgets read again against the built tree, gave the lines
below (estimated parasitics, ss_100C_1v60 for setup, ff_n40C_1v95 for hold).

.. code-block:: text

   repair_timing -setup_margin 0 -hold_margin 0.05 -repair_tns 100 -match_cell_footprint -verbose
   tns max -0.48
   wns max -0.07
   worst slack min 0.05

Global routing
==============

The router's extra iterations did not reduce the overflow. Its congestion reports at every fifth
iteration of the second round counted 12,700, 11,503, 14,617, 9,782 and 20,000 (the report's
limit) congested edges. At the 25th iteration the overflow was 29,637 tracks, 15,744 horizontal
and 13,893 vertical. The picture below marks every congested edge of that report in red over the
placed cells.

.. image:: run1/congestion.png

Almost all of the overflow lies over the SRAMs of columns 0, 2, 3 and 4 and in the outer channels
beside them, and the spine is nearly clean. The router already gives the macros almost no capacity:
a trial global route on the same database with a region adjustment of 1.0 on met1 to met4 over
every SRAM lowered the derated resources by under 0.2% (met1 524,738 tracks against 525,612, the
others unchanged). So the overflow is demand that crosses the macros where there is no room, not
capacity that the obstructions leave open. Nets between the macros' outer edges (``dout1``,
``clk1``, ``addr1[1:0]``, ``csb1``) and logic in the spine are the likely source, because their
legal detour runs through a column channel. Which nets they are was not read from the route, and
why column 1 has almost no overflow was not examined. The trial route was stopped before its end.

Fix for the next run
====================

The next run should first list the nets routed over each SRAM. The likely fix is to keep each
bank's read-data registers, and the drivers of its ``addr1``, ``clk1`` and ``csb1`` pins, in the
outer channel and the column channel beside its own macro, as the floorplan plans, so that only
registered signals leave for the spine, through the 330 um column channels. The bank guides also pack each bank's logic into a dense block of the spine
(the green blocks in the picture), which leaves the channels nearly empty. Wider guides spread that
logic into the channels.

Figures
=======

The figures of the run are listed below.

+------------------------------+--------------------------------------------------+
| Figure                       | run1                                             |
+==============================+==================================================+
| Cells at synthesis           | 64,115                                           |
+------------------------------+--------------------------------------------------+
| Utilization after the tree   | 48%                                              |
+------------------------------+--------------------------------------------------+
| Setup WNS and TNS placed     | -0.020 ns, -0.070 ns                             |
+------------------------------+--------------------------------------------------+
| Modify loop slack placed     | +4.95 ns (worst bank)                            |
+------------------------------+--------------------------------------------------+
| Setup WNS and TNS after the  | -0.07 ns, -0.48 ns                               |
| tree (estimated parasitics)  |                                                  |
+------------------------------+--------------------------------------------------+
| Hold worst slack             | +0.05 ns                                         |
+------------------------------+--------------------------------------------------+
| Scan chains                  | 8, 8,463 registers, shift simulation passed      |
+------------------------------+--------------------------------------------------+
| Global route overflow        | 29,637 tracks at the 25th extra iteration        |
+------------------------------+--------------------------------------------------+
| Run time                     | synthesis 1.8 min, floorplan 1 min, global       |
|                              | placement 31 min, resize 2 min, detailed         |
|                              | placement 2.5 min, clock tree 3.5 min, global    |
|                              | routing over 40 min (stopped)                    |
+------------------------------+--------------------------------------------------+

Detailed routing, the GDS, the sign-off command, IR drop and the project's own checks on a final
database were not reached in this run.
