..
   -----------------------------------------------------------------------------
   a1_mapping.rst
   Versions of stepping A1's mapping onto A0's spare cells
   -----------------------------------------------------------------------------

###############################################
Stepping A1: mapping VZOOM onto A0's spare cells
###############################################

Stepping A1's patch file (``eco/vzoom/metal.tcl``, specification section Mapping onto stepping A0)
went through six versions before one passed the metal ECO's antenna passes on both revisions. Each
was judged on stepping A0's final databases: run19's base for the first two, release 1.2's (run20,
whose layers ``signoff/digests`` holds) for the rest. Every metal ECO session ran on 4 threads.
Antenna figures are sky130's side-area ratio on met2 or met3: 400 without a diode, about 2,950 with
one, and little more with a second.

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
|         | diode before routing in the        | routed ECO revision: see below                 |
|         | clusters among the registers but   |                                                |
|         | one on VZOOM                       |                                                |
+---------+------------------------------------+------------------------------------------------+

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
  detailed route named, and ranked versions 4 to 6 before their full routes.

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
