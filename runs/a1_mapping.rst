..
   -----------------------------------------------------------------------------
   a1_mapping.rst
   Versions of stepping A1's mapping onto A0's spare cells
   -----------------------------------------------------------------------------

################################################
Stepping A1: mapping VZOOM onto A0's spare cells
################################################

Stepping A1's patch file (``eco/vzoom/metal.tcl``, specification section Mapping onto stepping A0)
went through sixteen versions. The sixth passed the metal ECO's antenna passes on both revisions
and every sign-off check but the electrical one; versions 7 to 16 work on that check and were
judged on the global route, the twelfth also routed. Each was judged on stepping A0's final databases: run19's base for the
first two, release 1.2's (run20, whose layers ``signoff/digests`` holds) for the rest, copied into
scratch build folders. Every metal ECO session ran on 4 threads and sign-off on 4. Antenna figures
are sky130's side-area ratio on met2 or met3: 400 without a diode, about 2,950 with one, and little
more with a second. Slews are at ss_100C_1v60 against the SDC's 0.75 ns.

Versions
========

+---------+------------------------------------+------------------------------------------------+
| Version | Change                             | Result                                         |
+=========+====================================+================================================+
| 1       | a21o and mux2 per bit, each at the | run19's base: the inverted VZOOM net (14 gates |
|         | nearest free spare; one inverted   | over some 400 um) stayed over the ratio after  |
|         | VZOOM for both coordinates         | three diode passes                             |
+---------+------------------------------------+------------------------------------------------+
| 2       | an inverted VZOOM per coordinate;  | run19's base: ``vzoom_cr2_clamped`` stayed     |
|         | spare flip-flops keep Q on their   | over, its nearest free diode 181 um from the   |
|         | scan links; carries every 600 um   | gate                                           |
+---------+------------------------------------+------------------------------------------------+
| 3       | as 2, with ``METAL_JUMPERS=1`` and | release 1.2's base: 10 new antenna nets, the   |
|         | a diode for each endangered gate   | jumper repair changed none, diode passes       |
|         |                                    | 10, 4, 1; ``vzoom_cr2_clamped`` at mux2 A1,    |
|         |                                    | met3 4,379 against 3,122, stopped (64 min,     |
|         |                                    | 10.7 GB)                                       |
+---------+------------------------------------+------------------------------------------------+
| 4       | bits in two forms so that a        | global route: 9 nets over the ratio; patched   |
|         | cluster serves two bits; carries   | netlist passed sign-off's equivalence against  |
|         | at most 250 um apart with a diode  | the synthesis of the patched RTL (114 spares,  |
|         | at each buffer                     | 92 new nets, 298 pins)                         |
+---------+------------------------------------+------------------------------------------------+
| 5       | each select's gate and buffer in   | global route: 5 nets (5 also with met4's       |
|         | one cluster                        | capacity cut to 5%); routed ECO revision:      |
|         |                                    | passes 7, 2, 1, 0, masks and cells pass (56    |
|         |                                    | min, 10.5 GB); routed base: passes 6, 4, ended |
|         |                                    | by hand in pass 3, since ``vzoom_cr_next4``'s  |
|         |                                    | nearest free diode stood 246 um from its       |
|         |                                    | register                                       |
+---------+------------------------------------+------------------------------------------------+
| 6       | bits take their clusters first,    | global route: 7 nets; routed base: passes 8,   |
|         | then the selects, then bit 2; no   | 0, masks and cells pass (29 min, 10.1 GB);     |
|         | diode before routing in the        | routed ECO revision: passes 7, 0 (29 min,      |
|         | clusters among the registers but   | 10.1 GB); sign-off of the base's A1: every     |
|         | one on VZOOM                       | check passes but electrical (below)            |
+---------+------------------------------------+------------------------------------------------+
| 7       | one driver per chroma bit beside   | global route estimate: 81 pins over the slew   |
|         | its register; Cb's bit 2 made      | limit (146 for version 5), worst 3.47 ns at an |
|         | again from the adder's inputs;     | xor2_2 used as a driver (its output allows 81  |
|         | VZOOM's write enable made from the | fF); no chroma register over                   |
|         | register file's buffered nets      |                                                |
+---------+------------------------------------+------------------------------------------------+
| 8       | no xor2 driver but as the seventh; | 53 pins, worst 2.23 ns (the seventh driver of  |
|         | each coordinate's bits in three    | the cluster by the registers, an xor2)         |
|         | clusters; selects' buffers at      |                                                |
|         | their middle                       |                                                |
+---------+------------------------------------+------------------------------------------------+
| 9       | at most six drivers a cluster; u's | 53 pins, worst 1.58 ns (a nor2_2 driver 300 um |
|         | bits in the row of clusters north  | from its loads)                                |
|         | of its registers                   |                                                |
+---------+------------------------------------+------------------------------------------------+
| 10      | bits 0 and 1, 2 and 3, 4 and 5 in  | 49 pins, worst 1.45 ns                         |
|         | one cluster                        |                                                |
+---------+------------------------------------+------------------------------------------------+
| 11      | the buffer to the driver whose     | 45 pins, worst 1.28 ns; patched netlist passes |
|         | loads stand farthest; each         | equivalence and structure                      |
|         | select's gate by its buffer        |                                                |
+---------+------------------------------------+------------------------------------------------+
| 12      | no driver for C[9]: the selects'   | 37 pins, worst 1.49 ns; 7 antenna nets on the  |
|         | xor2 and nand2 take its register's | global route; patched netlist passes           |
|         | net                                | equivalence and structure; routed base: passes |
|         |                                    | 9, 3, 1, 1,                                    |
|         |                                    | stopped on ``vzoom_cr2_clamped_5`` (48 min,    |
|         |                                    | 10.4 GB)                                       |
+---------+------------------------------------+------------------------------------------------+

A thirteenth version (at most five drivers a cluster, the selects' second gates by their first)
gave 53 pins on the global route, since the o21a and nor2 nearest to the first gates had gone to
drivers, and was not kept. A fourteenth (four drivers in the cluster by each C[9] register, which
makes all four select gates) gave 45 pins, worst 1.05 ns: the top select's nor2_2 driving its
buffer some 300 um away, and the v coordinate's select nets over its three clusters (about 600
um). It was not kept either. A fifteenth (VZOOM's and both bit 2 carries taking their buffers
before the drivers and selects, with the drivers' clusters held back) gave 45 pins: the three
carries share the row of clusters between the west end and the coordinate unit, some sixteen
buffers for eighteen stretches, so Cr's carry still took buffers 150 to 280 um from the points
that its spacing asked for. It was not kept.

The sixteenth version, the one in the repository, is the fourteenth with three drivers in the
cluster by each C[9] register, which makes all four select gates there, top's as a mux2 (VZOOM
where the nand2 of C[9] and C[8] is low, else the tie) in place of the nor2_2. Its global route
gives 40 pins over the slew limit, worst 1.06 ns, and 6.0 ns of excess slew summed over the pins,
against 36 pins, worst 1.49 ns and 9.9 ns for the twelfth (both estimates on the same base); 6
antenna nets on the global route. Its patched netlist passes equivalence and structure (137 spares,
114 new nets, 353 pins). It has not been routed. The worst pins left: an inverter-pair driver by
the coordinate registers reaching v's bit cluster some 450 um east, top's buffer some 300 um from
its mux2, and VZOOM's last carry stretch to its six select gates.

Version 12's routed stop: the last stretch of Cr's bit 2 carry ran from a buffer in cluster 041,
270 um from the point that the 250 um spacing asked for, to the bit 2 mux's cluster 056, some 730
um, since the free buffers nearer that point had gone to the chroma drivers and the selects; the
diode that the patch joined beside the mux did not count, and the antenna passes found free diodes
only 140 to 163 um from the gate. A carry must take its buffers before the drivers and selects, or
stop where no buffer stands within its spacing.

What the versions showed:

- The violations are at gates that a long patch net reaches on met2 or met3 from a higher layer.
  A diode counts only where the router joins it below the violating layer: the diode that version
  5 and 6 joined before routing to the input of the carry buffer ``spare_036_buf`` did not count,
  and the antenna pass took that cluster's second diode.
- A diode far from its gate does not help. Versions 2, 3 and 5 failed where the clusters by the
  coordinate registers had given their diodes to nets joined before routing, and the passes found
  free diodes only 150 to 250 um away.
- The router's antenna repair with jumpers only (``METAL_JUMPERS=1``) changed nothing, after
  detailed routing or on the global route.
- The global route's antenna count, about four minutes on the full block (``repair_antennas`` in a
  session that stops before detailed routing), named seven of the ten nets that version 3's first
  detailed route named, and ranked versions 4 to 6 before their full routes. The same session's
  slew estimate on the global route's parasitics (``make metal-estimate``) gave 146 pins over the
  limit for version 5, worst 2.19 ns, where sign-off's routed extraction gave 154, worst 2.17 ns.
- Electrically the patch is bound by A0's cells, not by the spares. The chroma output registers
  are sdfxtp_1 cells, and A0's sign-off left their nets little room: with each net taken to two or
  three bit gates up to 350 um away, all fourteen read 0.96 to 2.17 ns (version 5). The adder's
  xor2_1 and o21ai_1, the register file's write-enable nand2_1 and the write-data sdfxtp_1 broke
  the limit when loaded 50 to 300 um away. From version 7 each chroma bit has a driver in the
  cluster beside its register and no chroma register is over; what is left is the reach of the
  spares' own drive-2 gates, whose clusters stand 150 um apart around the coordinate registers, of
  which the three among them go to the drivers.

Version 6 on release 1.2's base
===============================

Patch: 106 spares taken before routing (one sdfrtp, two sdfxtp, 22 buf_4, 17 diodes among them),
86 nets created, 283 pins connected, 145 nets rerouted. The first antenna check found 8 nets, each
given a diode of the cluster by its endangered gate (3 to 24 um from it, one 65 um from its
register); the second found none. 115 spares in all (a21o 8, buf 22, dfrtp 1, dfxtp 2, diode 26,
inv 14, mux2 10, nand2 7, nor2 7, o21a 9, xor2 9), 117 patch nets with 22,923 um of wire, 46 spares
joining base cells at 24.5 to 609.4 um from them (the longest: the output register's clock-gate
enable to the bit 2 mux of Cr). Cells: 692,833 placements, none changed. Masks that differ from A0:
li1 (via pads only), mcon, met1, via, met2, via2, met3, via3, met4.

Sign-off of version 5 and 6 A1s
===============================

Both runs were ``signoff run`` of the A1 configurations on the scratch results, with ``-j 4``.

+-------------------------------+--------------------------------------+--------------------------------------+
| Item                          | ECO revision's A1, version 5         | Base's A1, version 6                 |
|                               | (``trac_eco_a1``)                    | (``trac_a1``)                        |
+===============================+======================================+======================================+
| Result                        | SIGNOFF FAIL: 29 passed; electrical  | SIGNOFF FAIL: electrical failed,     |
|                               | failed, record error                 | record error, every other check      |
|                               |                                      | passed                               |
+-------------------------------+--------------------------------------+--------------------------------------+
| Electrical at ss              | 154 pins over the slew limit (worst  | 130 pins over (worst 2.39 ns); 4     |
|                               | 2.17 ns); 8 chroma register outputs  | over capacitance (to 164 fF)         |
|                               | over capacitance (to 149 fF against  |                                      |
|                               | 102.5)                               |                                      |
+-------------------------------+--------------------------------------+--------------------------------------+
| Record                        | runs/signoff.csv has no row for the  | the same for trac_a1                 |
|                               | configuration: only a ``--record``   |                                      |
|                               | run writes one                       |                                      |
+-------------------------------+--------------------------------------+--------------------------------------+
| Passed, among others          | frozen (metal only against A0),      | the same                             |
|                               | equiv, rtl, bench, gatesim, antenna, |                                      |
|                               | drc, lvs, slack, corners, clocks     |                                      |
+-------------------------------+--------------------------------------+--------------------------------------+
| Time, largest process         | 52 min, 11.0 GB                      | 46 min, 11.9 GB                      |
+-------------------------------+--------------------------------------+--------------------------------------+

The second ECO configuration (``trac_eco_a1_frozen.toml``) ran on version 6's two scratch A1s
(the ECO revision's A1 against the base's A1, ``-j 6``, 31 min, largest process 11.7 GB): SIGNOFF
FAIL with 29 passed, electrical failed as above and the record row missing; its frozen check
passed (ports, logic, clock tree, outline, and every pin but the readout's) and its goal counted
154 cells added and 80 moved, 234 of 2,000, as at A0. The A1 records (``make a1-checks``) and views
(``make a1-views``) have not been run.
