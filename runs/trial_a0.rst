..
   -----------------------------------------------------------------------------
   trial_a0.rst
   Metal-only trial on the spare cells of stepping A0
   -----------------------------------------------------------------------------

######################################################
Trial trial_a0: metal-only parity patch on A0's spares
######################################################

The trial ran ``make metal metal-checks metal-check-moved signoff-trial metal-timing`` at commit
``20381d6`` of branch ``metal``, on run19's final base database (stepping A0, commit ``f7af371``,
SIGNOFF PASS in run19), copied into the build folder. The database holds 692,830 instances and 143
spare clusters with 1,865 spare cells besides their ties. Every OpenROAD session ran on 4 threads
and sign-off on 3. The flow is described in ``doc/metal_eco.rst``.

Patch
=====

At each end of the strip the patch builds the parity of 20 register outputs from spare gates and
captures it in a spare ``dfrtp`` whose scan output is already in its chain. The west end takes the
low five bits of each sample of the pixel input register (``u_input/pin_data`` bits 0 to 4, 10 to
14, 20 to 24 and 30 to 34). The east end takes bits 0 to 9 of the readout word register of banks 8
and 9. All 40 inputs are driven by sdfxtp_4 cells. The spares taken are listed below by kind.

+-------+------+------+-------+------------+
| Kind  | West | East | Total | Free after |
+=======+======+======+=======+============+
| xor2  | 3    | 4    | 7     | 136        |
+-------+------+------+-------+------------+
| mux2  | 5    | 6    | 11    | 132        |
+-------+------+------+-------+------------+
| o21a  | 5    | 5    | 10    | 133        |
+-------+------+------+-------+------------+
| nand2 | 5    | 5    | 10    | 133        |
+-------+------+------+-------+------------+
| a21o  | 6    | 4    | 10    | 133        |
+-------+------+------+-------+------------+
| nor2  | 6    | 4    | 10    | 133        |
+-------+------+------+-------+------------+
| inv   | 11   | 10   | 21    | 265        |
+-------+------+------+-------+------------+
| dfrtp | 1    | 1    | 2     | 141        |
+-------+------+------+-------+------------+
| Total | 42   | 39   | 81    |            |
+-------+------+------+-------+------------+

The figures of each end are listed below. A spare's distance is measured from its centre to the
nearest register that it joins, and a net's reach from its driver to its farthest load.

+--------------------------------+--------------------------------------------+--------------------------------------------+
| Figure                         | West                                       | East                                       |
+================================+============================================+============================================+
| Clusters used                  | 004, 005, 008, 009, 010, 014, 015          | 123 to 129                                 |
+--------------------------------+--------------------------------------------+--------------------------------------------+
| Capture flop                   | spare_010_dfrtp                            | spare_127_dfrtp                            |
+--------------------------------+--------------------------------------------+--------------------------------------------+
| Spare to the register it joins | 5.7 to 148.2 um                            | 18.6 to 150.7 um                           |
+--------------------------------+--------------------------------------------+--------------------------------------------+
| New nets, routed               | 41, 3,183.5 um                             | 38, 1,637.4 um                             |
+--------------------------------+--------------------------------------------+--------------------------------------------+
| Longest new net (reach)        | trial_west_parity_1_0, 364.5 um (315.8 um) | trial_east_parity_0_1, 306.7 um (306.0 um) |
+--------------------------------+--------------------------------------------+--------------------------------------------+
| Register outputs extended      | 20, +807.9 um                              | 20, +1,192.6 um                            |
+--------------------------------+--------------------------------------------+--------------------------------------------+

The 119 patch nets carry 15,945 um of wire, 6,821 um more than the extended nets had before, and
the 14 tie nets of the clusters were rerouted too. Detailed routing converged in four passes (401,
94, 76 and 0 violations), and no net broke the antenna rule, so no spare diode was taken. The input
had no antenna violation.

Masks
=====

Every one of the 692,830 library cell placements is unchanged, and so are met5, via4 and every pin
layer. The masks that differ from the input GDS are listed below (``eco/metal/gds_layers.py``, the
project's own comparison, since no GDS digest script is on the main branch).

+------+-----------+------------------+-------+--------------------+
| Mask | GDS layer | Differs by (um²) | Parts | Own wires changed  |
+======+===========+==================+=======+====================+
| li1  | 67/20     | 0.597            | 100   | no (via pads only) |
+------+-----------+------------------+-------+--------------------+
| mcon | 67/44     | 14.672           | 567   | no (via cells)     |
+------+-----------+------------------+-------+--------------------+
| met1 | 68/20     | 1,225.306        | 1,045 | yes                |
+------+-----------+------------------+-------+--------------------+
| via  | 68/44     | 26.692           | 1,189 | no (via cells)     |
+------+-----------+------------------+-------+--------------------+
| met2 | 69/20     | 950.851          | 733   | yes                |
+------+-----------+------------------+-------+--------------------+
| via2 | 69/44     | 9.560            | 239   | no (via cells)     |
+------+-----------+------------------+-------+--------------------+
| met3 | 70/20     | 1,333.280        | 115   | yes                |
+------+-----------+------------------+-------+--------------------+
| via3 | 70/44     | 0.800            | 20    | no (via cells)     |
+------+-----------+------------------+-------+--------------------+
| met4 | 71/20     | 137.268          | 10    | yes                |
+------+-----------+------------------+-------+--------------------+

The li1 mask differs by 0.597 um² in 100 slivers, all from the li1 pads of access vias that reach 5
to 55 nm past the end of a cell's pin, some removed with the tie nets' old vias and some new. No li1
wire changed, so the check passes with li1 allowed through via pads only. Strictly, the li1 and
mcon masks change with met1 to met4 and their vias.

Sign-off
========

The verdict lines of ``make signoff-trial`` were as follows.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 152 s
   PASS  antenna      1 of 1 items passed, 165 s
   PASS  parasitics   3 of 3 items passed, 471 s
   PASS  electrical   19 of 19 items passed, 471 s
   PASS  corners      12 of 12 items passed, 471 s
   PASS  slack        45 of 45 items passed, 472 s
   PASS  clocks       16 of 16 items passed, 728 s
   figures: period_ns=12.12 setup_slack_ns=0.55462 hold_slack_ns=0.051627
   SIGNOFF PARTIAL trac_trial (not signed off): 7 passed; not run: lock, design, bench, ...

The frozen check gave cells_added, cells_removed, cells_resized and cells_moved of 0 and
nets_rerouted of 176, 43 more than the 133 nets that the patch touched. The worst slacks are within
0.2 ps of run19's base in both modes at every corner (setup +0.555 ns and hold +0.282 ns at ss,
hold +0.052 ns at ff).

Patched paths
=============

The slack at the two capture flops, on sign-off's parasitics (``make metal-timing``), is listed
below. The worst setup path starts at ``u_input/pin_data[13]`` and
``bank[8].u_bank/readout_word[8]``.

+-------------------+-------------------------------+---------------+--------------+---------------+--------------+
| Endpoint          | Registers                     | Setup ss (ns) | Hold ss (ns) | Setup ff (ns) | Hold ff (ns) |
+===================+===============================+===============+==============+===============+==============+
| spare_010_dfrtp/D | u_input/pin_data              | +5.492        | +2.674       | +9.879        | +0.799       |
+-------------------+-------------------------------+---------------+--------------+---------------+--------------+
| spare_127_dfrtp/D | bank[8], bank[9] readout_word | +6.440        | +2.192       | +10.230       | +0.664       |
+-------------------+-------------------------------+---------------+--------------+---------------+--------------+

First run and fix
=================

The first run, at ``d94e28b`` with no spacing rule, failed only the electrical check:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 508 s
           fail slew/func/ss_100C_1v60: 1 pins over; worst bank[8].u_bank/_4200_/B 0.7509 ns (at most 0.75)

Bit 2 of bank 8's readout word (net ``bank_readout_word[258]``) had been rerouted on the met1 track
beside repeater net ``bank[8].u_bank/net4605`` for 28 um. The victim, about 750 um of met1 and
met2, gained 1.1 fF (0.2242 to 0.2252 pF), and its far pin went from 0.7467 ns in the base to
0.7509 ns. Doubling the spacing of all 119 patch nets (``89d26f3``) started detailed routing from
3,183 violations, moved many untouched nets, and left nine of them over the antenna rule. Two were
still over it after two diode passes, so that run was stopped. The recorded run gives the doubled
spacing to that one net (``patch_spacing`` in ``tests/cases/trial_east.tcl``), which leaves the
pin at 0.7484 ns, 1.6 ps under the limit. The two runs are compared below.

+------------------------------------------------------+---------------------+---------------------------------------+
| Figure                                               | First run (d94e28b) | Recorded run (20381d6)                |
+======================================================+=====================+=======================================+
| Spacing rule                                         | none                | metal_patch on bank_readout_word[258] |
+------------------------------------------------------+---------------------+---------------------------------------+
| Detailed route violations by pass                    | 364, 89, 64, 0      | 401, 94, 76, 0                        |
+------------------------------------------------------+---------------------+---------------------------------------+
| Slew at bank[8].u_bank/_4200_/B, ss (base 0.7467 ns) | 0.7509 ns           | 0.7484 ns                             |
+------------------------------------------------------+---------------------+---------------------------------------+
| electrical                                           | FAIL, 1 pin over    | PASS, 19 of 19                        |
+------------------------------------------------------+---------------------+---------------------------------------+
| Other six checks                                     | PASS                | PASS                                  |
+------------------------------------------------------+---------------------+---------------------------------------+
| Nets rerouted (frozen's figure)                      | 175                 | 176                                   |
+------------------------------------------------------+---------------------+---------------------------------------+

Run time
========

The time of each step of the recorded run is listed below.

+-------------------------------------------------------+-------------------------+------------------+-------------+
| Step                                                  | Target                  | Elapsed          | Peak memory |
+=======================================================+=========================+==================+=============+
| Patch session (patches, routes, antenna check, write) | make metal              | 11 min 20 s      | 9.9 GB      |
+-------------------------------------------------------+-------------------------+------------------+-------------+
| Final report (extraction, IR drop, DEF, netlist)      | make metal              | 4 min 48 s       | 3.3 GB      |
+-------------------------------------------------------+-------------------------+------------------+-------------+
| Stream-out                                            | make metal              | about 1 min 20 s | 1.1 GB      |
+-------------------------------------------------------+-------------------------+------------------+-------------+
| Whole metal target                                    | make metal              | 17 min 29 s      |             |
+-------------------------------------------------------+-------------------------+------------------+-------------+
| Cell and mask checks                                  | make metal-checks       | 3 min 4 s        |             |
+-------------------------------------------------------+-------------------------+------------------+-------------+
| Check on a moved cell                                 | make metal-check-moved  | 24 s             |             |
+-------------------------------------------------------+-------------------------+------------------+-------------+
| Sign-off, 7 checks, 3 cores                           | make signoff-trial      | 12 min 11 s      |             |
+-------------------------------------------------------+-------------------------+------------------+-------------+
| Patched paths at ss and ff                            | make metal-timing       | 1 min 30 s       |             |
+-------------------------------------------------------+-------------------------+------------------+-------------+
| Layout sign-off (routing, drc, lvs), 3 cores          | signoff run, own folder | 37 min 54 s      |             |
+-------------------------------------------------------+-------------------------+------------------+-------------+

Not run or failed
=================

* ``equiv`` was not run, since the trial changes the logic on purpose and would fail it. The
  function, logic, ``power``, ``ir`` and constraint checks were not run. The layout checks were run
  apart on the same result (``signoff run signoff/trac_trial.toml --only routing,drc,lvs`` with its
  own out folder, 37 min 54 s on 3 cores), and all three passed:

  .. code-block:: text

     PASS  routing      6 of 6 items passed, 432 s
     PASS  lvs          10 of 10 items passed, 1063 s
     PASS  drc          3 of 3 items passed, 2270 s

* The cell check failed as it must on a copy of the result with ``_02_`` (an inv_1) moved by one
  site (``make metal-check-moved``). The mask check failed as it must on run18's readout ECO
  revision against its base, with 6,116 library cell placements and the met2 and met3 pin layers
  changed.

  .. code-block:: text

     FAIL  1 cells moved
             _02_: sky130_fd_sc_hd__inv_1 at 414.46 726.24 MX PLACED, now sky130_fd_sc_hd__inv_1 at 414.92 726.24 MX PLACED
     FAIL  masks outside mcon, met1, via, met2, via2, met3, via3, met4 (via pads on li1): met2.pin, met3.pin, placements: 6116

* Holding the access vias inside the li1 pins (``-via_in_pin_bottom_layer li1``) was tried on the
  routed A0 database before its repair rounds, to keep li1 unchanged. The router stopped with
  DRT-1231 on pins of untouched cells (``u_convert/_29397_/A`` and four more), so the flow does not
  use it.
* The flow was developed on that database (run19's ``5_3_fillcell``). There the same patch took
  one spare diode for a new antenna violation on ``trial_west_parity``, 5.0 um away, which the next
  pass cleared. Sign-off of that development run could not judge ``frozen`` (Yosys stopped on a
  cell and a net of one name, which the flow's net naming step renames later) and ``parasitics``,
  and found the base's own 126 antenna nets and 1,238 slew pins, none on a patch net.
* The DRT-1231 retry of the patch session has not been exercised on a real stop. Its log capture was
  tested on a logged DRT-1231 message only.
* The slew at ``bank[8].u_bank/_4200_/B`` is 1.6 ps under its limit. A later patch near bank 8 can
  push it over again, and only sign-off shows it.

Repeat on release 1.2's A0
==========================

The trial was repeated on the final base of release 1.2 with the scripts of commit ``ddd0323``
(``METAL_JUMPERS`` at its default 0, so the antenna passes take diodes only, one for each
endangered gate). The input was the final base of the scratch build that checked the flow's
rebalancing stage before run20 (run19's build up to the third repair round, then commit
``b8c7e91``'s later stages at 8 threads). Its GDS has the same 51 layer digests, 105,374,894 shapes,
as run20's base in ``signoff/digests/base.json``, so it is release 1.2's base layout. The targets:

.. code-block:: sh

   make metal metal-checks METAL_BASE=BASE
   make signoff-trial METAL_BASE=BASE
   make metal-timing METAL_BASE=BASE

The patch took 81 gates and flip-flops, as many of each kind as on run19, and three spare diodes
for two new antenna violations: ``net7235`` (a readout word bit that the east patch extends, two
diodes of cluster 014, 65 and 72 um from its gates) and, in the next pass, ``u_input/_0017_`` (one
diode of cluster 013, 32 um away). The third check found none. The 121 patch nets carry 16,422 um
of wire (6,914 um more than before), spares joining base cells stand 5.7 to 182.1 um from them,
and no cell was added, removed, moved or resized (692,833 placements). The masks that differ are li1 (via
pads only, 0.639 um² in 104 slivers), mcon, met1, via, met2, via2, met3, via3 and met4; met5, via4
and the pin layers are unchanged.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 131 s
   PASS  frozen       9 of 9 items passed, 156 s
   PASS  parasitics   3 of 3 items passed, 419 s
   PASS  electrical   19 of 19 items passed, 419 s
   PASS  corners      12 of 12 items passed, 420 s
   PASS  slack        45 of 45 items passed, 420 s
   PASS  clocks       16 of 16 items passed, 678 s
   SIGNOFF PARTIAL trac_trial (not signed off): 7 passed; not run: lock, design, bench, ...

The frozen check's nets_rerouted is 188. The worst slacks equal the base's (setup +0.555 ns and
hold +0.282 ns at ss, hold +0.038 ns at ff). The patched paths at the two capture flops:

+-------------------+-------------------------------+---------------+--------------+---------------+--------------+
| Endpoint          | Registers                     | Setup ss (ns) | Hold ss (ns) | Setup ff (ns) | Hold ff (ns) |
+===================+===============================+===============+==============+===============+==============+
| spare_010_dfrtp/D | u_input/pin_data              | +5.473        | +2.696       | +9.873        | +0.799       |
+-------------------+-------------------------------+---------------+--------------+---------------+--------------+
| spare_127_dfrtp/D | bank[8], bank[9] readout_word | +6.501        | +2.176       | +10.229       | +0.661       |
+-------------------+-------------------------------+---------------+--------------+---------------+--------------+

The patch session took 38 min 42 s (10.4 GB), beside run20 and another patch session, and
detailed routing converged in each of its three routes (431 violations to 0, 21 to 0, 9 to 0). Sign-off
on 3 cores took about 12 minutes. The layout checks (routing, DRC, LVS) and ``metal-check-moved``
were not run again on this repeat.

.. figure:: trial_a0/layout.png

   The trial's final database by unit. The spare clusters are the grey cells of the unit "other".
