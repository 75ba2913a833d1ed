..
   -----------------------------------------------------------------------------
   README.rst
   Table of implementation runs
   -----------------------------------------------------------------------------

####################
Implementation runs
####################

Each run that decided something has a record beside this table. Slacks are at ss_100C_1v60 with
5% OCV from the flow's own reports (estimated parasitics before routing) unless a record says
otherwise. Hold is at ff_n40C_1v95. Area is the standard-cell area, and utilization counts cells,
taps and SRAMs over the core.

+---------+--------+--------------+---------+----------+----------+-----------+-----------+-------------------+
| Run     | Commit | Stage        | WNS ns  | TNS ns   | Hold ns  | Overflow  | DRC count | Area, utilization |
+=========+========+==============+=========+==========+==========+===========+===========+===================+
| place0  | 3e30cf5| detailed     | -0.59   | -4.72    | n/a      | n/a       | n/a       | 0.627 mm2, 47.7%  |
|         | (RTL   | placement    |         |          |          |           |           |                   |
|         | before)|              |         |          |          |           |           |                   |
+---------+--------+--------------+---------+----------+----------+-----------+-----------+-------------------+
| run1    | 3e30cf5| global route | -0.07   | -0.48    | +0.05    | 29,637    | n/a       | 48% after the     |
|         |        | (stopped, no | (after  | (after   | (after   | tracks    |           | tree              |
|         |        | convergence) | tree)   | tree)    | tree)    |           |           |                   |
+---------+--------+--------------+---------+----------+----------+-----------+-----------+-------------------+
