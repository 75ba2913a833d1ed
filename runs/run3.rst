..
   -----------------------------------------------------------------------------
   run3.rst
   Third full run, stopped in antenna repair after detailed routing
   -----------------------------------------------------------------------------

##############################################################
Run run3: third full run, stopped after detailed routing
##############################################################

Run run3 was ``make signoff`` in a clean checkout at commit ``656cbb4``, eight threads. The flow was
stopped twice in global routing and resumed with ``make signoff`` in the same checkout after a
fast-forward, once at ``b6c5852`` (route on with congestion, no repair at global route) and once at
``3b0f51d`` (no antenna repair at global route). Both changes touched only
``flow/pre_global_route.tcl``, so the stages before global routing are those of ``656cbb4``.
Detailed routing converged to no violations, but the antenna repair after it stopped with
GRT-0183, so no routed database, GDS or sign-off verdict exists.

.. image:: run3/layout.png

Results
=======

Placement (``make flow-timing``, placement parasitics) met timing with margin, and the tree's repair
left no setup miss.

.. code-block:: text

   worst setup slack (slow)       0.209 ns
   worst hold slack (fast)        0.055 ns
   failing setup endpoints            0
   bank modify loop               4.830 ns (bank 1)
   after the tree: tns max 0.00, wns max 0.00, worst slack min 0.05, 804 hold buffers

Global routing (adjustments 0.45, 0.35, 0.10 and 0.10) ended with 189 tracks of overflow, every
one on a zero-capacity edge in the routing cell that holds an SRAM top edge, where the south row's
port-0 pins and the north row's ``dout1`` pins lie. The picture marks them in red. Detailed routing
then ran 37 minutes and ended with no violations.

.. code-block:: text

   Total          2889807        826595           28.60%             3 /  4 / 189
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:22:01, elapsed time = 00:36:41
   [INFO GRT-0012] Found 715 antenna violations.
   Error: detail_route.tcl, 71 GRT-0183

The antenna repair that follows detailed routing found 715 violations and stopped in the router's
incremental route with GRT-0183. Its cause was not read. A clock net with a non-default rule caused
GRT-0183 in an earlier design on this kit, and taking the rule off the clock nets mended it there.

Figures
=======

+------------------------------+--------------------------------------------------+
| Figure                       | run3                                             |
+==============================+==================================================+
| Setup WNS placed             | +0.209 ns, no failing endpoint                   |
+------------------------------+--------------------------------------------------+
| Modify loop slack placed     | +4.83 ns                                         |
+------------------------------+--------------------------------------------------+
| Setup and hold after tree    | 0.00 ns WNS, +0.05 ns hold (estimated)           |
+------------------------------+--------------------------------------------------+
| Global route overflow        | 189 tracks, all at SRAM top edges                |
+------------------------------+--------------------------------------------------+
| Detailed route violations    | 0                                                |
+------------------------------+--------------------------------------------------+
| Antenna violations           | 715 after detailed routing, not repaired         |
+------------------------------+--------------------------------------------------+
| Run time                     | synthesis 1.8 min, floorplan 1 min, global       |
|                              | placement 2.1 min, resize 14.1 min, detailed     |
|                              | placement 2.1 min, clock tree 3.4 min, global    |
|                              | routing 9.6 min, detailed routing 37 min         |
+------------------------------+--------------------------------------------------+

The GDS, the sign-off command and the project's own checks on a final database were not reached.
