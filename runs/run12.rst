..
   -----------------------------------------------------------------------------
   run12.rst
   Clean run of ca8e663, and its repeater step run again in two passes
   -----------------------------------------------------------------------------

##########################################################################
Run run12: clean run of ``ca8e663``, and run12c: its repeater step in two
passes
##########################################################################

Run run12 was a ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of ``ca8e663`` with an
empty build folder, on 8 threads, started at 16:33 and left alone until its sign-off verdict. Like
run4, and unlike run9 and run10, every stage ran the scripts of one commit. Run run12c is run12's
build folder copied after the repair round, with the repeater step of ``bf514e1`` (two passes),
the final stage and ``signoff`` run again; it is not a clean run of one commit.

Stages
======

Synthesis, the floorplan, placement, the clock tree and routing repeat run10's (same scripts at
the same thread count): 7,140 balancing cells and 6,147,727 um of global route without overflow,
as in run10, and detailed routing with no violation; the tree stage inserted 1,079 hold buffers. The
extraction-rule change of ``ca8e663`` only reaches the final report.

+---------------------------------+---------+
| Stage (8 threads)               | Minutes |
+=================================+=========+
| synthesis                       | 2       |
+---------------------------------+---------+
| floorplan                       | 2       |
+---------------------------------+---------+
| placement                       | 9       |
+---------------------------------+---------+
| clock tree                      | 17      |
+---------------------------------+---------+
| global routing                  | 14      |
+---------------------------------+---------+
| detailed routing                | 43      |
+---------------------------------+---------+
| repair round, passes 1, 2, 3    | 16, 12, 34 |
+---------------------------------+---------+
| repeater step                   | 12      |
+---------------------------------+---------+
| final stage                     | 6       |
+---------------------------------+---------+

Repair round
============

All three passes ran the scripts of one commit for the first time, each extracting with the kit's
maximum rules:

.. code-block:: text

   eco_route: routed slew 1374 capacitance 0      (pass 1)
   eco_route: repaired slew 2 capacitance 0
   eco_route: 237 short nets routed again, their guides over 40 um out of their pins' box
   eco_route: routed slew 307 capacitance 3       (pass 2)
   eco_route: repaired slew 5 capacitance 0
   eco_route: routed slew 36 capacitance 0        (pass 3)
   eco_route: repaired slew 17 capacitance 0
   eco_route: antenna pass 1, 196 nets
   eco_route: antenna pass 2, 13 nets
   eco_route: antenna pass 3, 2 nets

Run10's third pass (its first two with the flow's pattern rules) had left 93 slew pins at ss
after its route; run12's left 36.

Repeater step and sign-off of run12
===================================

.. code-block:: text

   electrical_eco: routed slew 18 capacitance 0
   electrical_eco: 4 nets over a limit
   electrical_eco: net16661, repeater round an SRAM at (1443.82, 1159.2) for 4 of 8 loads
   electrical_eco: bank\[8\].u_bank/net4579, repeater round an SRAM at (5601.42, 1159.2) for 1 of 1 loads
   electrical_eco: bank\[0\].u_bank/net5501, repeater round an SRAM at (1443.82, 1159.2) for 12 of 12 loads
   electrical_eco: bank\[9\].u_bank/u_sram/net1955, repeater round an SRAM at (5601.42, 269.1) for 61 of 62 loads
   electrical_eco: antenna pass 1, 3 nets

``signoff`` (``--record``) failed electrical on one pin, in both modes:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 513 s
         fail slew/func/ss_100C_1v60: 1 pins over; worst bank[0].u_bank/u_sram/u_macro/addr1[1] 0.8465 ns (at most 0.75)

Every other group that ended passed, LVS among them (932 s); the run was stopped by hand in DRC,
at 19:37, since run12c replaces its last step. From sign-off's own reports: setup +0.209 ns at
ss, +3.231 at tt, +3.888 at ff; hold +0.174, +0.089 and +0.001 ns.

The failing net, ``bank[0].u_bank/u_sram/net1773``, runs from a ``buf_6`` that the round's
resizer placed in the spine at (1344, 921) um round bank 0's north SRAM to the SRAM's ``addr1[1]``
pin on its north edge at (1343, 1367) um: 0.141 pF of wire and 44 antenna diodes (0.049 pF of
pins). The repeater step had not listed it: its one pass reads the extraction of the round's
output, then places repeaters (two of them in the same column channel), reroutes and repairs
antennas (24 diodes on 3 nets), and nothing looks at the nets again. Its check for a net round an
SRAM also took only pins beyond the SRAM's outer edge, not the SRAM's own pins on that edge.
``bf514e1`` runs the step twice (``5_4_electrical1``, then ``5_route``; a pass with nothing over
a limit hands its input on) and counts a pin on the outer edge as beyond it.

Run run12c
==========

Run run12c copied run12's build folder after the round and ran ``make signoff
SIGNOFF_ARGS=--record`` in a clean clone of ``bf514e1``. Between ``ca8e663`` and ``bf514e1`` the
clock-tree stage's inputs changed (``4aaa564`` adds the opt-in designed tree, ``cbfde3e`` moves
the SRAM keep-outs into ``flow/keepout.tcl``) without changing what the default tree does; the
tree stage's stamp was rewritten by hand to the new digest so that ``make`` resumed at the repeater
step. Every other stamp was the same.

The repeater step's first pass did as run12's; its second found the failing net and gave it the
column-channel repeater:

.. code-block:: text

   electrical_eco: routed slew 1 capacitance 0                     (pass 2)
   electrical_eco: 1 nets over a limit
   electrical_eco: bank\[0\].u_bank/u_sram/net1773, repeater round an SRAM at (1443.82, 1159.2) for 45 of 45 loads
   electrical_eco: antenna pass 1, 0 nets

``signoff`` on run12c's final database (``--record``) gave SIGNOFF PASS:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 444 s
   PASS  slack        45 of 45 items passed, 446 s
   PASS  lvs          10 of 10 items passed, 899 s
   PASS  drc          3 of 3 items passed, 1810 s
   SIGNOFF PASS trac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

+------------------+---------+--------+
| Mode and corner  | Setup   | Hold   |
+==================+=========+========+
| func, ss         | +0.209  | +0.174 |
+------------------+---------+--------+
| func, tt         | +3.231  | +0.089 |
+------------------+---------+--------+
| func, ff         | +3.888  | +0.001 |
+------------------+---------+--------+
| shift, ss        | +15.450 | +0.174 |
+------------------+---------+--------+

The hold margin at ff is 0.96 ps. The static drop is 0.048% on each rail, the final utilization
47.62%, the standard-cell area 0.809 mm2 and the wire 4.91 m (met1 1.97 m, met2 1.38, met3 1.37,
met4 0.18).

The project's own checks on run12c: scan shift (8 chains, 8,463 registers), the four-state runs on
the synthesized and final netlists, the readout latency (5 cycles, bound 6) and the utilization
(45.19% placed) pass. The clock-tree check fails on the tree builder's tree, as in run9 and run10c:

.. code-block:: text

   func ss_100C_1v60    registers insertion 9.307 min, 9.706 mean, 10.532 max ns, skew 1.225 ns
   func ss_100C_1v60    SRAM offset -0.235 ns from the register mean at bank[6].u_bank/u_sram/u_macro/clk1
   func ss_100C_1v60    clock slew 0.445 ns largest at clock_repeat_1237/A, 34 of 30204 pins over 0.220 ns
   func tt_025C_1v80    registers insertion 5.232 min, 5.457 mean, 5.930 max ns, skew 0.698 ns
   func tt_025C_1v80    clock slew 0.284 ns largest at clock_repeat_1237/A, 12 of 30204 pins over 0.220 ns
   func ff_n40C_1v95    registers insertion 3.506 min, 3.644 mean, 3.947 max ns, skew 0.441 ns
   FAIL  own checks: check-clock-tree

ECO revision on run12c
======================

The first ECO stage on run12c (``bf514e1``'s scripts) left one antenna net that the base did not
have (``net187``, the 680 um net from a south readout port buffer to four ``u_sweep`` inputs,
ratio 410.12 on met1 at ``u_sweep/_3171_/A1`` against 400, with one diode beside that sink), and
its ``signoff`` of ``trac_eco`` was ended by the kernel's out-of-memory killer after 14 groups had
passed, while four sign-off runs and a views build ran side by side. ``0727fac`` places two diodes
at each sink of a readout or port net over 500 um. The ECO stage of ``0727fac`` on run12c:

.. code-block:: text

   eco_readout: base slow setup-from -0.358 setup-to 1.545 hold-from 0.634 hold-to 2.476
   eco_readout: base fast setup-from 3.604 setup-to 3.827 hold-from 0.164 hold-to 0.871
   eco_readout: repaired slow setup-from 0.235 setup-to 2.743 hold-from 0.396 hold-to 1.37
   eco_readout: routed, estimated slow setup-from 0.206 setup-to 2.734 hold-from 0.412 hold-to 1.393
   eco_readout: routed, estimated fast setup-from 3.844 setup-to 4.236 hold-from 0.064 hold-to 0.463
   eco_splice: 0 antenna nets that the base does not have

Its ``signoff`` (``--record``) failed on one setup endpoint; the antenna check and every other
group passed, DRC (1,862 s) and LVS among them:

.. code-block:: text

   FAIL  slack        44 of 45 items passed, 480 s
         fail setup/func/ss_100C_1v60: -0.06894 ns (at least 0), rd_req_index[10] to u_sweep/request_pair[3]$_DFFE_PN1P_/D
   SIGNOFF FAIL trac_eco (not signed off): 29 passed; failed: slack

The stage had the path at +0.206 ns on its own estimates; run10c's ECO revision passed at +0.005
ns. The stage's margin on the readout inputs does not cover the step from its estimates to
sign-off's extraction; this was not mended in this session. Sign-off's count: 162 cells added, 80
moved, 242 of 2,000 (247 antenna diodes besides). Hold at ff was +0.001 ns. The ECO checks: SRAM
places and grid unchanged, scan shift, four-state and latency pass; the clock-wire check fails as
before (0 of 10,277 clock nets differ in their wires, 4,056 register arrivals move by over 1 ps at
ss, up to 108 ps). The ``runs/signoff.csv`` rows that this run's ``--record`` wrote were not
committed, since its ECO revision is not signed off; the file keeps run10c's figures.

``make views`` built run12c's base views and read them back: every Liberty figure within 0.01 ps
of the block's timing at each corner. The ECO revision's views were not built.

Stage times of run12c on 8 threads: repeater step 11 and 8 minutes for its two passes, final 6,
``signoff`` 30 (DRC 30 of them); the second ECO stage, which reused the first one's extraction of
the base, 8 minutes to its GDS, and ``signoff`` of ``trac_eco`` 31.
