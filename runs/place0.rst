..
   -----------------------------------------------------------------------------
   place0.rst
   First full-size placement
   -----------------------------------------------------------------------------

###########################
Run place0: first placement
###########################

The first placement of the whole design (QUEUE_DEPTH 8, 65,510 cells at synthesis) was taken
through global and detailed placement on the strip floorplan. It showed that the front pipeline
and the banks place within the trial bar of 5% of the period, and that the stock adder mapping had
to stay off.

.. image:: place0/layout.png

The worst path ran through the gain products of the conversion stage, from the matrix register to
the product register. The detailed placement report gave the following lines.

.. code-block:: text

   Startpoint: u_convert/matrix_cr[6]$_DFF_P_
   Endpoint: u_convert/product[134]$_DFF_P_
                                    -0.59   slack (VIOLATED)
   tns max -4.72
   wns max -0.59

The same report listed slew misses on a few high-fanout bank nets (``op_double`` of bank 8 at
2.72 ns against 0.75 ns) and on the SRAM ``addr1`` pins, 0.80 to 0.83 ns against 0.75 ns. The
recovery paths of the core reset ran through a chain of ten placement buffers to 6.75 ns of 12.12,
with 5.26 ns of slack.

+----------------------------+-----------------+
| Figure                     | place0          |
+============================+=================+
| Worst setup slack (ss)     | -0.59 ns        |
+----------------------------+-----------------+
| Total negative slack       | -4.72 ns        |
+----------------------------+-----------------+
| Utilization                | 47.7%           |
+----------------------------+-----------------+
| Standard-cell area         | 0.627 mm2       |
+----------------------------+-----------------+
| Global placement time      | 34 minutes      |
+----------------------------+-----------------+

The bar of the trial netlist (no worse than -0.61 ns) was met. The run was made before the banks'
clock gates had their test enable, so the scan shift simulation of its stitched database failed on
six chains. That was fixed in the RTL before run1. Hold, routing and DRC were not reached.
