..
   -----------------------------------------------------------------------------
   run17.rst
   Upper clock tree spaced on met3 and met4, the ECO's clock arrivals
   -----------------------------------------------------------------------------

######################################################################
Run run17: upper clock tree spaced on met3 and met4
######################################################################

Run run17 is the third attempt at the ECO's clock-arrival check, after the held route that keeps
every clock wire (run9) and the held clock-wire patches (run13, run14). It aims at the cause that
run14's record found: the trunk's extracted capacitance changes when the ECO removes or adds wires
beside it. The upper tree's long nets (558 clock nets) keep 1.7 um from other wires on met3 and met4,
by the rule of ``flow/clock_spacing.tcl`` as ``483f71e`` commits it, which its clone set on every
run where ``483f71e`` sets it only with ``CLOCK_SPACING=trunk``. The run started from run15's
tree-stage database on 7 threads, so synthesis, placement and the tree are run15's.

Routing
=======

Global routing gave the same figures as run16 (6,178,756 um, 104 overflowed tracks at the north
SRAMs' top edges, setup +0.006 ns after repair). Detailed routing converged to no violation in 15
passes and 71 minutes, beside two other runs (run15: 14 passes, 38 minutes):

.. code-block:: text

   run15  69580 54141 48793 10554 2518 683 205 95 61 61 36 35 35 0
   run17  79069 55949 52059 14277 4835 2006 1158 763 536 347 181 84 60 60 0

The picture shows the routed database with the overflowed cells of global routing in red at the
north row's top edges (the sweep unit is red as well).

.. image:: run17/layout.png

Clock arrivals after the ECO
============================

The full ``make signoff`` of run17 could not finish in this session, so the ECO stage was run on
each base's routed database after the net renaming and before the repair rounds (``5_4_named``),
for run15 and run17 alike, and the project's clock-wire check compared each revision with its base:

+------------------------------------------+------------------+------------------+
| ECO on the routed database               | run15 (no rule)  | run17            |
+==========================================+==================+==================+
| clock nets whose wires differ            | 0 of 4,223       | 0 of 4,223       |
+------------------------------------------+------------------+------------------+
| register arrivals moved by over 1 ps, ss | 8,423            | 8,423            |
+------------------------------------------+------------------+------------------+
| largest change, ss                       | 101.1 ps         | 44.1 ps          |
+------------------------------------------+------------------+------------------+
| tree capacitance lost / gained           | -524.9 / +59.0 fF| -326.5 / +65.2 fF|
+------------------------------------------+------------------+------------------+

On run15's final database the same check gives 95.6 ps, so the early figure is close to the final
one. The rule halves the largest change but leaves every arrival over the 1 ps tolerance. The
trunk net that changes most, ``clock_tree_net_2532`` (364 um of met3, under the rule), still loses
13.0 fF of 58.2 fF. Of its 20.9 fF of coupling in the base, 5.05 fF is to ``net3828`` and 2.54 fF
to ``net3812``, two of the readout chain nets that the ECO deletes. Both run on met1 directly under
the met3 trunk (at y = 711.7 and 711.0 um against the trunk's 710.8 to 713.1 um), where the rule
does not reach, while the met3 part of ``net3828`` keeps 1.74 um. Holding the arrivals within 1 ps
would also need the layers under and over the trunk kept free of every net that the ECO can change.
A blockage on met1 under the trunk would take the pin access of the cells below it. This was not
tried.

The ECO's held route first kept the rule by obstructions around the held trunk wires on met3 and
met4, widened by the rule's spacing. It stalled with 12,528 violations after three passes, and with
9,466 when the obstructions were widened by the spacing less the layer's own: every violation is a
metal spacing to an obstruction, from met3 via pads of other nets that the base had placed nearer
to the trunk than the rule. The figures above are from the held route without obstructions, which
left no violation.

Repair round
============

The base's repair round ran with the rule in place. Its three passes left as many slew and
capacitance misses as run15's, and the last antenna pass left none:

.. code-block:: text

   eco_route: routed slew 1279 capacitance 3        (run15: 1142, 0)
   eco_route: routed slew 74 capacitance 1          (run15: 105, 0)
   eco_route: routed slew 13 capacitance 0          (run15: 14, 0)
   electrical_eco: routed slew 13 capacitance 0     (run15: 72, 0)
   electrical_eco: 2 repeaters, 0 drivers resized

What was not run
================

The full ``make signoff`` of run17 was in its repeater step when this record
was written, so there is no final database and no sign-off verdict for either revision with the
rule.
