..
   -----------------------------------------------------------------------------
   run16.rst
   Upper clock tree spaced on met2 to met4, stopped in detailed routing
   -----------------------------------------------------------------------------

######################################################################
Run run16: upper clock tree spaced on met2 to met4
######################################################################

Run run16 tried the first change aimed at the ECO's clock arrivals (see run14). The ECO removes
the base's buffer chains to the east pins, and the trunk nets beside them lose capacitance. The
extraction rules of sign-off give no coupling between wires of one layer beyond 1.68 um, so the
upper tree's long nets (558 of 4,223 clock nets, those of at least 100 um whose loads are all
buffers or gates) took a non-default rule of 1.7 um spacing on met2 to met4 before the first global
route. The run started from run15's tree-stage database on 7 threads, beside run15.

Global routing took 5,885,520 um to 6,178,756 um of wire (5.0% more) and left 104 overflowed
tracks (met2 24, met3 15, met4 65) on 25 cells at the north SRAMs' top edges, where run15 had
none. Setup after the stage's repair was +0.006 ns (run15: +0.002 ns). Antenna repair ran to
the end with the rule in place.

Detailed routing did not converge, so the run was stopped in its tenth pass:

+------+-----------------+-----------------+
| Pass | run15 (no rule) | run16           |
+======+=================+=================+
| 0    | 69,580          | 96,694          |
+------+-----------------+-----------------+
| 3    | 10,554          | 24,664          |
+------+-----------------+-----------------+
| 5    | 683             | 6,764           |
+------+-----------------+-----------------+
| 8    | 61              | 2,243           |
+------+-----------------+-----------------+

The router's report after pass 5 lists 4,450 violations on met1, 1,848 on met2 and 417 on met3;
1,889 of them involve a tree net. The met2 rule reaches into the tracks beside the tree's pins,
which sit among other cells, and pushes their neighbours onto met1. Run17 keeps the rule to met3
and met4.
