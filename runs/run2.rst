..
   -----------------------------------------------------------------------------
   run2.rst
   Second full run, stopped at global routing
   -----------------------------------------------------------------------------

#################################################
Run run2: second full run, stopped at global route
#################################################

Run run2 took the RTL of commit ``5fbe714`` (``rd_ready`` off the sweep output buffer's enables) with
the floorplan of commit ``0a710a1`` through placement, and the clock tree and global-route settings
of commit ``7a0dc36`` from there, with six to eight threads. Placement now runs without timing drive
at a density of 0.35, and every SRAM west edge is aligned to the router's 6.9 um grid. Placed timing
met the trial bar, and the clock tree gave the SRAM clock pins local buffers. Global routing still
did not converge, for a cause that run1 had hidden, so the run was stopped after 30 iterations.

.. image:: run2/layout.png

Placement
=========

The flow's placement report (``make flow-timing``, placement parasitics, ideal clocks) gave the lines
below. The ``rd_ready`` paths that failed place2 by 0.743 ns now have slack, and the worst paths are
two gain products of the conversion stage.

.. code-block:: text

   worst setup slack (slow)      -0.092 ns
   total negative slack (slow)   -0.110 ns
   worst hold slack (fast)        0.047 ns
   failing setup endpoints            2
     -0.092    27  u_registers/gain[4]$_DFFE_PN0P_/Q         u_convert/product[25]$_DFF_P_/D
      4.740    13  bank[8].u_bank/select_newer$_DFF_P_/Q     bank[8].u_bank/u_sram/u_macro/din0[22]

Utilization from ``scripts/check_utilization.py`` on the placed database is listed below.

.. code-block:: text

   core                 5453.30 x 1365.44 um, 7.4462 mm2
   SRAMs                10, 2.8454 mm2
   standard cells       72379, 0.6121 mm2
   taps                 60610, 0.0758 mm2
   utilization          47.45% (cells, taps and SRAMs over the core)

Clock tree
==========

In run1 the tree builder put the 20 SRAM clock pins on one macro tree with leaves up to 1.2 mm from
their pins, which gave 1.1 ns of slew and +1.34 ns from the register mean at ss. ``flow/sram_clock.tcl``
now takes the pins off the clock net before the tree and gives each a ``clkbuf_8`` beside it, fed
from the input of the nearest leaf buffer. ``scripts/check_clock_tree.py`` (estimated parasitics)
gave the lines below at ss_100C_1v60.

.. code-block:: text

   registers insertion 4.415 min, 5.582 mean, 6.363 max ns, skew 1.948 ns
   SRAMs insertion 5.431 min, 5.768 mean, 6.274 max ns, skew 0.843 ns
   SRAM offset +0.692 ns from the register mean at bank[6].u_bank/u_sram/u_macro/clk1, limit 0.500 ns
   clock slew 0.929 ns largest at sram_clock_buffer_13/A

The ``clk1`` pins face the outer channels, where no leaf stands, so their buffers are fed over 240
to 600 um of wire, and the worst of them is still 0.19 ns over the own check's limit. The register
skew of 1.95 ns comes mostly from the gated queue entries of the banks (4.87 to 6.68 ns) and from the
conversion stage (4.64 to 5.98 ns). After the tree, the post-tree repair inserted 1,454 hold buffers
and left one setup endpoint at -0.19 ns (estimated parasitics).

Global routing
==============

With the adjustments of 0.45, 0.35, 0.10 and 0.10 on met1 to met4, the congestion reports of the
extra iterations counted 1,847, 770, 528, 477 and 494 congested edges at iterations 5 to 25. The
picture marks the edges of the 25th in red.

.. image:: run2/congestion.png

Half of them, 247, were vertical edges of zero capacity at y = 476.1 um, along the top edge of
every south SRAM, where the port-0 pins are. The SRAM's pins reach 1.06 um in from its edge, and
with the top edge 0.8 um above a cell boundary the pins straddled it, so the router placed them in
the cell inside the macro. The north SRAMs' bottom edges cut 1.74 um into their cells, so their pins
lay wholly outside, and those edges were clean. The rest were edges with one track of overflow in
the spine between columns 1 and 2, round the sweep unit.

On a copy of run2's clock-tree database with every SRAM moved up by 0.47 um, so that each top and
bottom edge cuts 1.27 um into its cell, global routing at the same settings converged to no overflow
in 30 iterations. Commit ``656cbb4`` puts the SRAMs there.

Figures
=======

The figures of the run are listed below.

+------------------------------+--------------------------------------------------+
| Figure                       | run2                                             |
+==============================+==================================================+
| Cells at synthesis           | 66,992 (57,290 without buffers and ties),        |
|                              | 0.4564 mm2                                       |
+------------------------------+--------------------------------------------------+
| Setup WNS and TNS placed     | -0.092 ns, -0.110 ns                             |
+------------------------------+--------------------------------------------------+
| Modify loop slack placed     | +4.74 ns (worst bank)                            |
+------------------------------+--------------------------------------------------+
| Utilization placed           | 47.45%                                           |
+------------------------------+--------------------------------------------------+
| Setup WNS and TNS after the  | -0.19 ns, -0.19 ns                               |
| tree (estimated parasitics)  |                                                  |
+------------------------------+--------------------------------------------------+
| Hold worst slack             | +0.05 ns after the tree                          |
+------------------------------+--------------------------------------------------+
| Global route overflow        | 494 congested edges at the 25th iteration        |
+------------------------------+--------------------------------------------------+
| Run time                     | synthesis 1.7 min, floorplan 1.2 min, global     |
|                              | placement 1.4 min, resize 12.7 min, detailed     |
|                              | placement 1.9 min, clock tree 2.7 min, global    |
|                              | routing over 10 min (stopped)                    |
+------------------------------+--------------------------------------------------+

Detailed routing, the GDS, the sign-off command and the project's own checks on a final database
were not reached in this run.
