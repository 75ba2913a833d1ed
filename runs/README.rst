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
| place2  | db74bd7| detailed     | -0.743  | -13.49   | +0.060   | 2 (met2,  | n/a       | 0.457 mm2 at      |
|         |        | placement    |         |          |          | placement | n/a       | synthesis, 47.3%  |
|         |        |              |         |          |          | estimate) |           |                   |
+---------+--------+--------------+---------+----------+----------+-----------+-----------+-------------------+
| run2    | 7a0dc36| global route | -0.19   | -0.19    | +0.05    | 494 edges | n/a       | 0.612 mm2 placed, |
|         | (place | (stopped, no | (after  | (after   | (after   | at the    |           | 47.45%            |
|         | 0a710a1| convergence) | tree);  | tree);   | tree)    | 25th      |           |                   |
|         | )      |              | -0.092  | -0.110   |          | iteration |           |                   |
|         |        |              | placed  | placed   |          |           |           |                   |
+---------+--------+--------------+---------+----------+----------+-----------+-----------+-------------------+
| run3    | 656cbb4| detailed     | +0.209  | 0.000    | +0.05    | 189       | 0 routing,| 47% placed        |
|         | (route | route; stop  | placed; | placed   | (after   | tracks at | 715       |                   |
|         | 3b0f51d| in antenna   | 0.00    |          | tree)    | SRAM top  | antenna   |                   |
|         | )      | repair       | tree    |          |          | edges     |           |                   |
+---------+--------+--------------+---------+----------+----------+-----------+-----------+-------------------+
| run4    | b5e23f0| sign-off     | -8.626  | -1713    | -1.467   | 373       | 0 routing,| 0.6714 mm2,       |
|         | (clean | (FAIL)       | (ss,    | (ss)     | (ss)     | tracks    | 0 DRC,    | 48.25%            |
|         | make   |              | extr.)  |          |          |           | 133       |                   |
|         | signoff|              |         |          |          |           | antenna   |                   |
|         | )      |              |         |          |          |           |           |                   |
+---------+--------+--------------+---------+----------+----------+-----------+-----------+-------------------+
| run5    | d860d4e| sign-off     | met     | 0        | -0.208   | 0         | 0 routing,| 48% final         |
|         | (route;| before the   | (ss)    |          | (ss)     |           | 183       |                   |
|         | tree of| repair round |         |          |          |           | antenna   |                   |
|         | run4)  +--------------+---------+----------+----------+           +-----------+                   |
|         |        | after the    | -5.077  | -518.2   | met      |           | 0 routing,|                   |
|         |        | repair round | (ss)    | (ss)     |          |           | 21        |                   |
|         |        | (7a9b43e)    |         |          |          |           | antenna   |                   |
+---------+--------+--------------+---------+----------+----------+-----------+-----------+-------------------+
| run6    | 5eddcaf| detailed     | met     | 0        | -0.10    | 0         | 0 routing | 45.13% placed,    |
|         | (place;| route; repair| (flow's | (flow's  | (flow's  |           |           | 8.00 mm2 die      |
|         | tree,  | round rerun  | view)   | view)    | view)    |           |           |                   |
|         | route  | at 9e44413   |         |          |          |           |           |                   |
|         | 10e9230|              |         |          |          |           |           |                   |
|         | )      |              |         |          |          |           |           |                   |
+---------+--------+--------------+---------+----------+----------+-----------+-----------+-------------------+
| run8    | d1be59a| detailed     | +0.22   | 0        | -0.10    | 0         | 0 routing | 45.19% placed     |
|         | (clean | route;       | (flow's | (flow's  | (flow's  |           |           |                   |
|         | make   | stopped in   | view)   | view)    | view)    |           |           |                   |
|         | signoff| the repair   |         |          |          |           |           |                   |
|         | )      | round        |         |          |          |           |           |                   |
+---------+--------+--------------+---------+----------+----------+-----------+-----------+-------------------+
| run9    | 30c2862| sign-off     | +0.013  | 0        | +0.019   | 0         | 0 (DRC    | 45.19% placed,    |
|         | (clean | (SIGNOFF     | (sign-  | (sign-   | (sign-   |           | and LVS   | 8.00 mm2 die      |
|         | make   | FAIL on      | off)    | off)     | off)     |           | pass)     |                   |
|         | signoff| electrical)  |         |          |          |           |           |                   |
|         | ; round|              |         |          |          |           |           |                   |
|         | 2d41424|              |         |          |          |           |           |                   |
|         | )      |              |         |          |          |           |           |                   |
+---------+--------+--------------+---------+----------+----------+-----------+-----------+-------------------+
| run10   | 06dabec| sign-off     | +0.177  | 0        | +0.029   | 0         | 0 (DRC    | 45.19% placed,    |
|         | (clean | (SIGNOFF     | (sign-  | (sign-   | (sign-   |           | and LVS   | 47.63% final      |
|         | make   | OPEN, 2 slew | off)    | off)     | off)     |           | pass)     |                   |
|         | signoff| pins)        |         |          |          |           |           |                   |
|         | ; round|              |         |          |          |           |           |                   |
|         | 0895300|              |         |          |          |           |           |                   |
|         | )      |              |         |          |          |           |           |                   |
+---------+--------+--------------+---------+----------+----------+-----------+-----------+-------------------+
| run10c  | 63b4b2c| sign-off     | +0.177  | 0        | +0.029   | 0         | 0 (DRC    | 45.19% placed,    |
|         | (run10 | (SIGNOFF     | (sign-  | (sign-   | (sign-   |           | and LVS   | 47.63% final      |
|         | after  | PASS)        | off)    | off)     | off)     |           | pass)     |                   |
|         | the    |              |         |          |          |           |           |                   |
|         | round) |              |         |          |          |           |           |                   |
+---------+--------+--------------+---------+----------+----------+-----------+-----------+-------------------+
| run12   | ca8e663| sign-off     | +0.209  | 0        | +0.001   | 0         | 0 routing,| 45.19% placed     |
|         | (clean | (SIGNOFF     | (sign-  | (sign-   | (sign-   |           | LVS pass; |                   |
|         | make   | FAIL, one    | off)    | off)     | off)     |           | stopped   |                   |
|         | signoff| slew pin)    |         |          |          |           | in DRC    |                   |
|         | )      |              |         |          |          |           |           |                   |
+---------+--------+--------------+---------+----------+----------+-----------+-----------+-------------------+
| run12c  | bf514e1| sign-off     | +0.209  | 0        | +0.001   | 0         | 0 (DRC    | 45.19% placed,    |
|         | (run12 | (SIGNOFF     | (sign-  | (sign-   | (sign-   |           | and LVS   | 47.62% final      |
|         | after  | PASS; ECO    | off)    | off)     | off)     |           | pass)     |                   |
|         | the    | revision     |         |          |          |           |           |                   |
|         | round) | FAIL, -0.069)|         |          |          |           |           |                   |
+---------+--------+--------------+---------+----------+----------+-----------+-----------+-------------------+
| run13   | 4aaa564| sign-off     | +0.605  | 0        | +0.051   | 0         | 0 (DRC    | 45.19% placed,    |
|         | to     | (designed    | (sign-  | (sign-   | (sign-   |           | and LVS   | 46.50% final      |
|         | efb61a3| tree; every  | off)    | off)     | off)     |           | pass)     |                   |
|         | (run12 | design and   |         |          |          |           |           |                   |
|         | placed)| own check    |         |          |          |           |           |                   |
|         |        | passes; ECO  |         |          |          |           |           |                   |
|         |        | one spacing) |         |          |          |           |           |                   |
+---------+--------+--------------+---------+----------+----------+-----------+-----------+-------------------+
| run14   | 9f2f5f5| sign-off     | +0.605  | 0        | +0.051   | 0         | 0 (DRC    | 45.19% placed,    |
|         | (flow),| (SIGNOFF     | (sign-  | (sign-   | (sign-   |           | and LVS   | 46.50% final      |
|         | 8d0e7c9| PASS, both   | off)    | off)     | off)     |           | pass)     |                   |
|         | (clean | revisions;   |         |          |          |           |           |                   |
|         | make   | ECO clock    |         |          |          |           |           |                   |
|         | signoff| arrivals     |         |          |          |           |           |                   |
|         | )      | fail)        |         |          |          |           |           |                   |
+---------+--------+--------------+---------+----------+----------+-----------+-----------+-------------------+
| run15   | 0b232ef| sign-off     | +0.605  | 0        | +0.051   | 0         | 0 (DRC    | 45.19% placed,    |
|         | (clean | (repeats     | (sign-  | (sign-   | (sign-   |           | and LVS   | 46.50% final      |
|         | make   | run14 on a   | off)    | off)     | off)     |           | pass)     |                   |
|         | signoff| new machine) |         |          |          |           |           |                   |
|         | )      |              |         |          |          |           |           |                   |
+---------+--------+--------------+---------+----------+----------+-----------+-----------+-------------------+
| run16   | run15's| detailed     | +0.006  | 0        | n/a      | 104       | 2,243     | 46% at global     |
|         | tree,  | route        | (global | (global  |          | tracks    | routing   | route             |
|         | met2 to| (stopped, no | route)  | route)   |          | (SRAM top | violations|                   |
|         | met4   | convergence) |         |          |          | edges)    | at pass 8 |                   |
|         | rule   |              |         |          |          |           |           |                   |
+---------+--------+--------------+---------+----------+----------+-----------+-----------+-------------------+
| run17   | run15's| detailed     | +0.006  | 0        | n/a      | 104       | 0 routing | 46% at global     |
|         | tree,  | route, ECO   | (global | (global  |          | tracks    |           | route             |
|         | met3,  | on the       | route)  | route)   |          | (SRAM top |           |                   |
|         | met4   | routed base  |         |          |          | edges)    |           |                   |
|         | rule   | (44 ps)      |         |          |          |           |           |                   |
+---------+--------+--------------+---------+----------+----------+-----------+-----------+-------------------+
| run18   | a2cc057| sign-off,    | +0.441  | 0        | +0.056   | 0         | 0 (DRC    | 45.19% placed,    |
|         | (clean | release 1.1  | (sign-  | (sign-   | (sign-   |           | and LVS   | 46.19% final      |
|         | make   | tree         | off)    | off)     | off)     |           | pass)     |                   |
|         | signoff|              |         |          |          |           |           |                   |
|         | )      |              |         |          |          |           |           |                   |
+---------+--------+--------------+---------+----------+----------+-----------+-----------+-------------------+
| run19   | f7af371| sign-off,    | +0.555  | 0        | +0.052   | 0         | 0 (DRC    | 45.46% placed,    |
|         | (clean | stepping A0, |         |          |          |           | and LVS   | 46.51% final      |
|         | make   | spare cells  |         |          |          |           | pass)     |                   |
|         | signoff|              |         |          |          |           |           |                   |
|         | )      |              |         |          |          |           |           |                   |
+---------+--------+--------------+---------+----------+----------+-----------+-----------+-------------------+
| run20   | b8c7e91| sign-off,    | +0.555  | 0        | +0.038   | 0         | 0 (DRC    | 45.46% placed,    |
|         | (clean | release 1.2, |         |          |          |           | and LVS   | 46.51% final      |
|         | make   | stepping A0  |         |          |          |           | pass)     |                   |
|         | signoff|              |         |          |          |           |           |                   |
|         | )      |              |         |          |          |           |           |                   |
+---------+--------+--------------+---------+----------+----------+-----------+-----------+-------------------+
| run21   | 3c0b3fd| A0 rebuilt,  | n/a     | n/a      | n/a      | n/a       | n/a       | n/a (both GDS     |
|         | (clean | digest check |         |          |          |           |           | match release     |
|         | clone) |              |         |          |          |           |           | 1.2's digests)    |
+---------+--------+--------------+---------+----------+----------+-----------+-----------+-------------------+
| run22   | 9467450| sign-off,    | +0.554  | 0        | +0.060   | 0         | 0 (DRC    | 45.32% placed,    |
|         | (empty | register     |         |          |          |           | and LVS   | 46.37% final      |
|         | folder | port mend,   |         |          |          |           | pass)     |                   |
|         | from   | new base     |         |          |          |           |           |                   |
|         | c8c6146|              |         |          |          |           |           |                   |
|         | )      |              |         |          |          |           |           |                   |
+---------+--------+--------------+---------+----------+----------+-----------+-----------+-------------------+
| run23   | dcaf8c1| sign-off,    | +0.512  | 0        | +0.061   | 0         | 0 (DRC    | 46.45% final      |
|         | (ECO on| ECO keeps    | (ECO)   | (ECO)    | (ECO)    |           | and LVS   | (ECO)             |
|         | run22's| the old      |         |          |          |           | pass)     |                   |
|         | base)  | repeaters    |         |          |          |           |           |                   |
+---------+--------+--------------+---------+----------+----------+-----------+-----------+-------------------+

Run run23 is the readout ECO on run22's base with the old port buffers and repeaters kept in place
with their wires, and new cells kept clear of clock met1 (``dcaf8c1``). ``make signoff
SIGNOFF_ARGS=--record`` gave SIGNOFF PASS of both revisions; the ECO's largest clock-arrival change
fell from 116.3 ps to 38.3 ps (3,953 sinks over 1 ps, all later), still the listed miss. A trial
with the ECO's nets at twice the spacing did not converge in detailed routing (record in
``run23.rst``).

Run run22 lays out the register port mend (``c8c6146``) as a new base of both revisions from an
empty build folder; it stopped at the tree stage for the control clock's pin buffer and twice at the
repeater stage, whose repeaters are now made in the database (flow ``9467450``). ``make signoff
SIGNOFF_ARGS=--record`` gave SIGNOFF PASS of both revisions; the ECO's clock arrivals (4,047 over
1 ps, up to 116 ps at a spare flip-flop) stay the listed miss. Not a release (record in
``run22.rst``).

Run run21 rebuilt stepping A0 of both revisions from an empty build folder at ``3c0b3fd`` (release
1.2's flow) with ``make a1-digests``; a full disk stopped the base's final report, and the same
command, given again, reran only that stage. Both revisions' GDS matched release 1.2's digests on
all 51 layers (record in ``run21.rst``).

Run run20 is release 1.2, stepping A0: one clean ``make signoff SIGNOFF_ARGS=--record`` at
``b8c7e91``, run19's flow with the core clock's leaves balanced again on the extraction after the
repair rounds. The base's register skew at ss fell from 0.451 to 0.366 ns, both revisions gave
SIGNOFF PASS, views and release bars passed on both, and the ECO's clock arrivals (8,601 over 1 ps,
up to 44 ps) stay the listed miss (record in ``run20.rst``).

Run run19 is the first run of stepping A0: one clean ``make signoff SIGNOFF_ARGS=--record`` at
``f7af371`` with 143 spare clusters (2,008 cells). Both revisions gave SIGNOFF PASS, but the base's
register skew at ss rose to 0.451 ns against 0.40 ns, so it is not released (record in
``run19.rst``).

Run run18 is release 1.1: one clean ``make signoff SIGNOFF_ARGS=--record`` at ``a2cc057`` with the
revised core clock tree. The mean register insertion delay at ss fell from 6.43 to 4.79 ns, the
base's register skew from 0.418 to 0.357 ns and the clock network's power from 40.5 to 27.4 mW;
an ECO on its routed base moved the clock arrivals by up to 68.7 ps (101.1 ps on run15's). The
breakdowns of both trees are in its record (``run18.rst``).

Trial trial_a0 is the metal-only ECO flow's trial on run19's final base database of stepping A0, at
``20381d6``. It mapped two 20-input parity trees onto 81 spare cells, changed no cell, and passed
sign-off's antenna, electrical, corners, parasitics, slack, clocks, frozen, routing, drc and lvs
checks (record in ``trial_a0.rst``). It was repeated on release 1.2's base layout at ``ddd0323``
(81 spare gates and flip-flops and 3 spare diodes, no cell changed; antenna, electrical, corners,
parasitics, slack, clocks and frozen pass).

The A1 mapping trials (``a1_mapping.rst``) patched specification change 1 onto release 1.2's
layouts in scratch builds. The sixth mapping passed the metal ECO's antenna passes on both
revisions and sign-off of the base's A1 in every check but electrical (130 pins over the slew
limit at ss) and the record row; the sixteenth, in the repository, passes equivalence on its
patched netlist and was judged on the global route only (40 pins over the limit in the estimate,
worst 1.06 ns).

Run run14 is a clean ``make signoff SIGNOFF_ARGS=--record`` with the designed clock tree: the
flow ran in a clean clone of ``9f2f5f5`` and the sign-off at ``8d0e7c9``, whose changes touch no
flow stage's inputs. Both revisions gave SIGNOFF PASS, and every own check passed except the ECO
revision's clock arrivals (8,423 registers moved by over 1 ps at ss, up to 96 ps, with every clock
wire unchanged). Its figures repeat run13's (record in ``run14.rst``).

Run run15 repeats run14 on a machine without earlier build folders: one ``make signoff`` in a
clean clone of ``0b232ef`` gave the same figures for both revisions and the same miss (record in
``run15.rst``). Runs run16 and run17 started from run15's tree-stage database and keep the upper
clock tree's long nets 1.7 um from other wires, on met2 to met4 in run16, whose detailed routing
did not converge (record in ``run16.rst``), and on met3 and met4 in run17 (``CLOCK_SPACING=trunk``).
With run17's rule the ECO on the routed base moved the registers' clock arrivals by up to 44 ps at
ss, against 101 ps on run15's base in the same comparison, still over the 1 ps tolerance; the rest
comes from readout wires on met1 under the met3 trunk (record in ``run17.rst``).

Run run12 is a clean ``make signoff`` of ``ca8e663``; its repeater step left bank 0's SRAM
``addr1[1]`` at 0.85 ns. Run run12c runs that step again in two passes (``bf514e1``) on run12's
round and gives SIGNOFF PASS of ``trac``; its ECO revision misses one readout input path by 69 ps
(record in ``run12.rst``). Run run13 tries the designed clock tree on run12's placement: every
design check of ``signoff`` and every own check passes on its base, the clock tree's 0.418 ns of
register skew at ss among them, and its ECO revision fails on one met3 spacing marker beside a held
clock net (record in ``run13.rst``). Neither run12c nor run13 is a clean run of one commit.

Run run10c is the first SIGNOFF PASS of the base revision ``trac``: run10's build folder after the
repair round, with the repeater step of ``63b4b2c``. Its ECO revision (ECO stage of ``4354ebd``,
which puts the readout port buffers at their pins) gave SIGNOFF PASS for ``trac_eco`` too. Run run10 repeats run9 up to routing and then
runs the round with zero layer adjustments in its incremental route, and in its third pass with
sign-off's extraction rules and guides over the pins' box for short detoured nets; its own repeater step left two slew pins
behind an ``o21ai_0`` (record in ``run10.rst``, with how each pass's scripts were pulled in).

Run run9 is the first full run with the net splitting, the six-round balancing and the fanout
trees. Its sign-off meets setup, hold, the clock checks and the antenna rules, and leaves 390 slew
misses at ss on detoured nets (record in ``run9.rst``). Run run6 is the first on the 45% outline
(record in ``run6.rst``). Run run8 was stopped in its repair round, and
its tree-stage figures are compared in ``run9.rst``.

Run run5 routed without overflow or detours and met setup at every corner before the repair round
on the routed database. The round mended hold, but its reroute detoured 36 nets and lost 5.08 ns
(record in ``run5.rst``).

Run run4 is the first to reach the GDS and the sign-off verdict. Its routing, DRC, LVS and IR drop
passed, but global routing had sent about 200 nets round the SRAM rows, which cost 8.6 ns of setup
after extraction. Commit ``d860d4e`` routes with more room on met1 and met2 (record in ``run4.rst``).

Run run2 placed the RTL that takes ``rd_ready`` off the sweep output buffer within the trial bar
(-0.092 ns, two conversion-stage endpoints), and gave the SRAM clock pins local buffers. Its global
route stopped short of convergence because the south SRAMs' port-0 pins straddled the router's cell
boundaries, which commit ``656cbb4`` mends (record in ``run2.rst``).

Run place2 is the flow's own ``base`` variant after the port buffers were fixed to ``buf_4`` and the
read-data registers were left free of the bank guides. Its worst paths are the same ``rd_ready``
paths as run1's, 92 of its 93 failing endpoints among them, now 0.743 ns short. About 1.7 ns of each
is buffered wire from the east pin to the sweep unit and about 5.0 ns is control logic and a fanout
tree to the output-buffer registers, so the logic depth of the ``rd_ready`` path must come down in
the RTL whatever the route. The bank modify loop kept +4.50 ns. Global placement took 34 minutes,
almost all of it in repair of the 9,000-pin ``scan_en`` and reset nets.

