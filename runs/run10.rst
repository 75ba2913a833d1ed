..
   -----------------------------------------------------------------------------
   run10.rst
   Repair round with the kit's extraction rules, detour guides and repeaters
   -----------------------------------------------------------------------------

############################################################################
Run run10: repair round with the kit's extraction rules, detour guides and
repeaters
############################################################################

Run run10 was a ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of ``06dabec`` with an
empty build folder, on 8 threads. Synthesis, the floorplan, placement, the clock tree and routing
are those of that commit. The repair round was changed while the run went on, and the run was
resumed twice by hand; each step below names the commit whose scripts it ran. Run run10c is the
same build folder, copied after the round's third pass, with the repeater step of ``63b4b2c``;
it gives the figures that the README reports.

.. image:: run10/layout.png

Placement, tree and routing
===========================

These stages repeat run9 exactly (same commit of their scripts, same thread count): the same 7,140
balancing cells, global routing without overflow and 6,147,727 um of wire, and detailed routing
with no violation. Stage times: synthesis 3 minutes, floorplan and placement 13, the tree 18,
global routing 16, detailed routing 58.

.. code-block:: text

   clock_balance: round 5, 1393 leaves, mean arrival 10.033 to 10.825 ns, target 10.236 ns
   [INFO GRT-0018] Total wirelength: 6147727 um
   [INFO DRT-0199]   Number of violations = 0.

Causes read in run9's databases
===============================

Before the round started, run9's databases were read for the cause of the slew misses.

- The round's incremental global route keeps every other net's route, and the bank spines stand
  at the router's capacity. It guided short nets far round them: ``bank[6].u_bank/_1768_``, a
  23 um net routed 14 um by the flow, came out of run9's third pass with guides up to 110 um
  above its pins and 277 um of wire. After the flow's own route 10 nets of at most 150 um
  half-perimeter had guides more than 40 um out of their pins' box; after one pass of the round,
  100; after run9's third pass, 136.
- The read port's registers of each SRAM sit in the outer channel beyond it, beside the dout1
  pins (252 cells north of the north SRAMs and 195 south of the south ones at placement, 530 and
  409 in the final database). Nets between them and the spine run round the SRAM, 1.5 to 2 mm,
  while placement estimates draw them straight across. ``bank[0].u_bank/net5500``, from a
  ``buf_12`` in the outer channel to a cell in the spine with 13 antenna diodes, has 1,808 um of
  wire over a 555 um box.
- The platform's settings override the design's ``RCX_RULES``, so the round (and the ECO stage)
  extracted with the flow's pattern rules. The same database gave 11 slew pins at ss with the
  round's extraction and 25 with the kit's maximum rules, which sign-off uses; per net the
  capacitance is 7% lower (median).
- The same detours reach the clock tree: 9 clock nets of run9 have guides over 40 um out of their
  pins' box, among them ``clock_repeat_net_1228`` (370 um, to bank 0's outer-channel registers)
  and the two trunk nets of bank 8's.

Repair round
============

Trials on run9's routed database (first and second passes outside ``make``, counted in an own
session with sign-off's libraries, constraints and rules, which gave exactly sign-off's 390 slew
and 5 capacitance pins on run9's final database):

+--------------------------------------------------+--------+------+---------------------------+
| Trial                                            | Slew   | Cap  | Short nets detoured       |
+==================================================+========+======+===========================+
| run9 first pass (stock adjustments)              | 390    | 5    |                           |
+--------------------------------------------------+--------+------+---------------------------+
| first pass, adjustments at zero                  | 360    | 3    | 100                       |
+--------------------------------------------------+--------+------+---------------------------+
| first pass, zero, guides over the pins' box for  | stopped, detailed routing at 8,134         |
| all 598 detoured nets                            | violations after 7 iterations              |
+--------------------------------------------------+--------+------+---------------------------+
| second pass, detoured short nets routed again    | 61     | 0    | 98                        |
+--------------------------------------------------+--------+------+---------------------------+
| second pass, same, inside their pins' box        | 25     | 0    | 13                        |
+--------------------------------------------------+--------+------+---------------------------+
| repeater step on that (pattern rules, 4 nets)    | 14     | 0    |                           |
+--------------------------------------------------+--------+------+---------------------------+

The 14 left after the repeater step trial lay on one net that the pattern rules had not shown.

In run10 the passes ran as follows:

- Pass 1 (``8fc2d4c``: adjustments at zero, antenna repair only in the last pass), 25 minutes.
- Pass 2 (``3295e2c``: tie cells free in legalization, after a trial's second pass stopped on a
  tie cell's padding, DPL-0011), 12 minutes.
- Pass 3 first started with ``00ff277`` (detour guides) and stopped in its second
  ``repair_design`` (RSZ-0074: after ``read_spef`` the resizer builds buffering from global
  routes, and a net that hold repair had changed had none). ``0895300`` repeats such a repair
  on placement estimates, extracts with the kit's rules, makes each pass a target of its own and
  adds the repeater step. The round's stamp was rewritten by hand to the new scripts' digest and
  the outputs of passes 1 and 2 touched after it, so that ``make`` resumed at pass 3; passes 1
  and 2 therefore extracted with the pattern rules. Pass 3 took 41 minutes, 25 of them in three
  antenna repairs (191, 11 and 1 nets).

.. code-block:: text

   eco_route: routed slew 904 capacitance 0        (pass 1, pattern rules)
   eco_route: routed slew 332 capacitance 1        (pass 2, pattern rules)
   eco_route: routed slew 93 capacitance 1         (pass 3, kit's rules)
   eco_route: repaired slew 60 capacitance 0
   eco_route: 126 short nets routed again, their guides over 40 um out of their pins' box
   eco_route: 1019 nets rerouted
   eco_route: 126 short nets guided over their pins' box

Repeater step
=============

The step of ``0895300`` found 23 slew pins on 4 nets and placed 4 repeaters: two in the column
channel beside bank 0's north SRAM (``net16637`` of the scan-enable tree and ``net5500``), and two
halfway on ``u_input/_2152_`` and ``bank[3].u_bank/_1846_``.

.. code-block:: text

   electrical_eco: routed slew 23 capacitance 0
   electrical_eco: net16637, repeater round an SRAM at (1443.82, 1159.2) for 4 of 8 loads
   electrical_eco: bank\[0\].u_bank/net5500, repeater round an SRAM at (1443.82, 1159.2) for 14 of 14 loads
   electrical_eco: u_input/_2152_, repeater halfway at (284.311, 1126.158) for 1 of 1 loads
   electrical_eco: bank\[3\].u_bank/_1846_, repeater halfway at (2253.8, 598.983) for 2 of 2 loads
   electrical_eco: antenna pass 1, 0 nets

Sign-off of run10
=================

``signoff`` on run10's final database (``--record``) gave SIGNOFF OPEN with 28 checks passed, DRC
(2,025 s) and LVS among them. Electrical was the one open group, on two pins:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 2 pins over; worst u_input/_5136_/Y 0.966 ns (at most 0.75),
        u_input/electrical_repeater16988/A 0.966 ns (at most 0.75)
   SIGNOFF OPEN trac (not signed off): 28 passed; open: electrical

The repeater on ``u_input/_2152_`` (one load, 43 um) sat behind an ``o21ai_0``, whose slew the
repeater's input only made worse. Setup was +0.177 ns at ss, hold +0.175, +0.073 and +0.029 ns at
ss, tt and ff. The run was stopped after this verdict, in its own checks, since run10c replaces
its last step.

Run run10c
==========

Run run10c copied run10's build folder after the round's third pass, in a clean clone of
``7ab5f0e`` whose round stamp was again rewritten by hand to its scripts' digest (``7ab5f0e`` moves
the route start and tail of the round into ``flow/round_route.tcl`` without changing what they
do). Its repeater step first stopped on ``replace_cell`` (STA-0116, the cell is in both corners'
libraries); ``63b4b2c`` mends that, and ``e22353c`` had removed the electrical rows from the
pending list. The step then upsized the ``o21ai_0`` in place of the halfway repeater:

.. code-block:: text

   electrical_eco: routed slew 23 capacitance 0
   electrical_eco: 4 nets over a limit
   electrical_eco: net16637, repeater round an SRAM at (1443.82, 1159.2) for 4 of 8 loads
   electrical_eco: bank\[0\].u_bank/net5500, repeater round an SRAM at (1443.82, 1159.2) for 14 of 14 loads
   electrical_eco: u_input/_2152_, driver u_input/_5136_ from sky130_fd_sc_hd__o21ai_0 to sky130_fd_sc_hd__o21ai_2
   electrical_eco: bank\[3\].u_bank/_1846_, repeater halfway at (2253.8, 598.983) for 2 of 2 loads
   electrical_eco: 3 repeaters, 1 drivers resized
   electrical_eco: antenna pass 1, 0 nets

``signoff`` on run10c's final database (``--record``) gave SIGNOFF PASS:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 384 s
   PASS  slack        45 of 45 items passed, 388 s
   PASS  ir           2 of 2 items passed, 581 s
   PASS  lvs          10 of 10 items passed, 941 s
   PASS  drc          3 of 3 items passed, 2055 s
   SIGNOFF PASS trac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

+------------------+--------+--------+
| Mode and corner  | Setup  | Hold   |
+==================+========+========+
| func, ss         | +0.177 | +0.174 |
+------------------+--------+--------+
| func, tt         | +3.238 | +0.073 |
+------------------+--------+--------+
| func, ff         | +3.892 | +0.029 |
+------------------+--------+--------+
| shift, ss        | +15.464| +0.174 |
+------------------+--------+--------+

The static drop is 0.05% on each rail, the final utilization 47.63%, the standard-cell area
0.810 mm2 and the wire 4.90 m. The project's own checks on run10c: scan shift (8 chains, 8,463
registers), the four-state runs on the synthesized and final netlists, the readout latency (5
cycles, bound 6) and the utilization (45.19% placed) pass. The clock-tree check fails as in run9:

.. code-block:: text

   func ss_100C_1v60    registers insertion 9.314 min, 9.705 mean, 10.494 max ns, skew 1.180 ns
   func ss_100C_1v60    SRAM offset -0.232 ns from the register mean at bank[6].u_bank/u_sram/u_macro/clk1
   func ss_100C_1v60    clock slew 0.445 ns largest at clock_repeat_1237/A, 34 of 30204 pins over 0.220 ns
   func tt_025C_1v80    registers insertion 5.234 min, 5.456 mean, 5.907 max ns, skew 0.673 ns
   func ff_n40C_1v95    registers insertion 3.507 min, 3.644 mean, 3.933 max ns, skew 0.426 ns

Of the 400 latest register clock pins at ss, 342 are the input FIFO's entries, behind their clock
gates, and most of the rest are bank registers (``older_word``, ``newer_word`` and bank 0's
``memory_word`` in the outer channel, fed by ``clock_repeat_net_1228`` round the SRAM). The 400
earliest are bank registers, 317 of them. Balancing the gated entries' branches and keeping the
trunk to the outer channels off the SRAMs are the next tree's two targets; neither was tried in
this run.

``make views`` built the base's views from run10c's final database and read them back: every
Liberty figure within 0.02 ps of the block's own timing at each corner (5 ps allowed).

Stage times on 8 threads: round passes 25, 12 and 41 minutes; repeater step 11 minutes (3 of
them extraction); final stage 7; ``signoff`` 36 (DRC 34 of them).

ECO revision on run10c
======================

``make signoff`` went on from run10c's base to the ECO stage of ``e22353c`` (whose base extraction
now uses the kit's calibre rules). Its sign-off of ``trac_eco`` passed frozen, slack, clocks,
antenna, routing and every check before DRC, and failed electrical on one pin:

.. code-block:: text

   eco_readout: base slow setup-from -0.354 setup-to 1.556 hold-from 0.643 hold-to 2.468
   eco_readout: repaired slow setup-from 0.413 setup-to 3.124 hold-from 0.414 hold-to 1.103
   eco_readout: 328 cells added, 85 moved, 73 resized, 247 diodes and 375 buffers removed
   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 1 pins over; worst rd_data[21] 0.7987 ns (at most 0.75)

All 80 readout port buffers sat near the die's middle (about x 2,800 um, y 710 um), some 700 um
north of their south pins, and ``rd_data[21]``'s buffer drove 953 um of wire to its pin. The stage's
``place_at_pin`` took the last port on any net of the buffer, which was the VPWR supply port,
whose box spans the die; run9's ECO had the same fault. ``4354ebd`` takes signal ports only and
stops on a buffer with none. The run was stopped in DRC, and ``make signoff-eco`` started again
from the ECO stage with that commit.

The ECO stage of ``4354ebd`` placed every port buffer beside its pin and re-buffered the long
nets behind it:

.. code-block:: text

   eco_readout: moved slow setup-from 0.628 setup-to 2.638 hold-from -0.232 hold-to 1.28
   eco_readout: repaired slow setup-from 0.235 setup-to 2.743 hold-from 0.396 hold-to 1.37
   eco_readout: repaired fast setup-from 3.858 setup-to 4.238 hold-from 0.059 hold-to 0.453
   eco_readout: 277 antenna diodes placed on port nets and readout nets over 200 um
   eco_readout: 439 cells added, 80 moved, 0 resized, 247 diodes and 375 buffers removed
   eco_splice: 367 nets spliced, 324 changed by the ECO and 43 moved by the router
   eco_splice: 0 antenna nets that the base does not have
   SIGNOFF PASS trac_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off's frozen check counts 162 cells added, 80 moved, 0 resized and 375 removed, with 742 nets
rerouted (242 of the 2,000 allowed); the stage's own count of 439 added includes the 277 antenna
diodes. DRC (2,428 s) and LVS pass. The readout slacks (ns) are listed below: before the ECO from
the stage's own timing of the base with the new budgets (placement estimates for the moved nets,
the kit's rules for the rest), after it from sign-off's timing of the revision.

+--------------------------------+-----------------------------+------------------------------+
| Check                          | Base with the ECO budgets   | ECO revision, sign-off       |
+================================+=============================+==============================+
| ss setup from ``rd_`` inputs   | -0.354                      | +0.005                       |
+--------------------------------+-----------------------------+------------------------------+
| ss hold from inputs            | +0.643                      | +0.654                       |
+--------------------------------+-----------------------------+------------------------------+
| ff setup from inputs           | +3.605                      | +3.801                       |
+--------------------------------+-----------------------------+------------------------------+
| ff hold from inputs            | +0.165                      | +0.140                       |
+--------------------------------+-----------------------------+------------------------------+
| ss setup to ``rd_`` outputs    | +1.556                      | +2.743 (stage's own timing)  |
+--------------------------------+-----------------------------+------------------------------+
| ff hold to outputs             | +0.870                      | +0.453 (stage's own timing)  |
+--------------------------------+-----------------------------+------------------------------+

The output paths are not among sign-off's listed worst paths, so the stage's own figures are given
for them. The revision's worst setup at ss, +0.005 ns, is a readout input: the stage aimed 0.4 ns
above zero and reached +0.235 ns on its own estimates. The project's ECO checks passed the SRAM
places and the grid (unchanged), the scan shift, the four-state runs and the latency (5 cycles),
and failed the clock-wire check: none of the 10,277 clock nets differs in its wires, but 4,056
register arrivals move by over 1 ps at ss, up to 109 ps, from the coupling of the 375 deleted
readout buffer nets beside the trunks, as on run9.

``make views`` built the ECO revision's views from its final database and read them back: every
Liberty figure within 0.01 ps of the block's own timing at each corner (5 ps allowed).
