..
   -----------------------------------------------------------------------------
   design_review.rst
   Review findings and their fixes
   -----------------------------------------------------------------------------

############################
Francolin-TRAC Design Review
############################

.. sectnum::

========
Findings
========

The draft specification was reviewed before design work in three passes that had only the
requirements and the draft. Each pass worked concrete cases through the whole design for one kind of
fault (ordinary operation, limits and mode changes, budgets) and reported only faults that it could
show with a failing case. The corrected draft was reviewed again, which found five more cases (S1 to
S5). Severity is high where pixels or register state are lost or corrupted in normal use, medium
where a figure or a check would be wrong or a corner case fails, and low where a budget or a
statement of the draft was wrong without a functional fault.

The findings, their fixes and the runs that cover them are listed below. The runs are those of the
Francolin-TRAC Specification, section Verification.

+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| ID  | Failing case                                 | Severity | Fix                                          | Covered by                         |
+=====+==============================================+==========+==============================================+====================================+
| R1  | Parade mode over colour bars, with the       | High     | A sweep goes ahead of the queue only while   | ``workload`` with readout on every |
|     | compositor reading the 512 beats of banks 0  |          | both banks of its pair hold fewer than two   | clock and no overflow, and the     |
|     | and 1 back to back. Sweeps won every issue   |          | queued entries. Otherwise the request waits  | pair readout run over colour bars  |
|     | slot, bank 0's queue reached the freeze      |          | in the sweep unit, which is the contended    |                                    |
|     | level after about 75 clocks, and the FIFO    |          | case of the latency bound.                   |                                    |
|     | overflowed about 36 clocks later, losing     |          |                                              |                                    |
|     | some 360 beats.                              |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| R2  | A readout of address 511 of banks 0 and 1 in | High     | The clear is part of the core reset for the  | Core reset run, with a readout     |
|     | the first cycle after ``core_rst_n`` rose    |          | pixel and readout ports. ``rd_req_ready``    | request, a pixel beat and a        |
|     | returned stale or power-up data. An enable   |          | stays low and beats are discarded without    | register write in the first cycle  |
|     | written 30 clocks after the reset queued     |          | count until it ends, STATUS.CLEARING shows   | after the reset and after the      |
|     | hits behind the clear walker, so the FIFO    |          | it, and an enable written during it takes    | clear                              |
|     | overflowed or the clear erased counted hits. |          | effect at its end.                           |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| R3  | A read was performed by the core at one edge | High     | In a core reset ``ctl_ack`` rises only at    | Register port resets run, with     |
|     | and ``core_rst_n`` fell 5 ns later. The done |          | its first ``ctl_clk`` edges, for an access   | each reset asserted in every       |
|     | level was already in the ``ctl_clk``         |          | that the core performed before it and with   | ``ctl_clk`` cycle of a read and of |
|     | synchronizer, so ``ctl_ack`` rose up to 80   |          | that read's data: the reset clears no        | a write; the reset-crossing check  |
|     | ns into the reset with reset data. With      |          | ``ctl_clk`` flop, and the done level,        | on the RTL (``make                 |
|     | ``ctl_rst_n`` alone, a write that had        |          | cleared at once, reaches the front end       | reset-crossings``)                 |
|     | reached the core was still performed,        |          | through its synchronizer. An access pending  |                                    |
|     | although the draft said the access was       |          | then is performed after the reset. A control |                                    |
|     | abandoned.                                   |          | reset returns the port to idle, and a write  |                                    |
|     |                                              |          | already passed to the core may still land,   |                                    |
|     |                                              |          | never with other data.                       |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| R4  | Word W holds 9 and a hit to W is queued      | Medium   | The Francolin-TRAC Interface states that a   | Exact plane comparison with the    |
|     | behind another word when a readout of W      |          | readout returns every operation issued to    | sweep stopped, readout beats       |
|     | issues. The readout returns 9 and writes     |          | its word before its own issue edge, and that | checked against the order rule,    |
|     | back the decayed count, and the hit lands    |          | its order against queued hits is free.       | and the hit order run with a sweep |
|     | after it. A model that applies hits in       |          |                                              | between hits to one word           |
|     | arrival order expects 10, and decay does not |          |                                              |                                    |
|     | commute with the saturating add, so an exact |          |                                              |                                    |
|     | plane comparison with the sweep running      |          |                                              |                                    |
|     | fails.                                       |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| R5  | One 20-clock freeze early in a line left 18  | Medium   | ``FIGURE mpixel_per_s`` comes from a         | ``capacity`` and ``workload``,     |
|     | beats that drained at 0.1 beat a clock, so   |          | capacity run offered a beat every clock      | with both figures in the sign-off  |
|     | beats waited about 200 clocks. The           |          | without blanking, as 165 times the accepted  | goals                              |
|     | throughput figure, which measured that wait, |          | share of the beats offered.                  |                                    |
|     | read 136.6 Mpixel/s while the FIFO peaked at |          | ``FIGURE fifo_overflows`` comes from the     |                                    |
|     | 18 of 32.                                    |          | 1080p60 workload.                            |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| R6  | In parade mode a column spans 30 pixels, so  | Medium   | Directed runs keep every count below 15.     | Hit order run with three           |
|     | one line of bars takes every touched cell to |          |                                              | operations in a row to one word    |
|     | 15. A bank with its forwarding removed still |          |                                              | and a sweep between hits to one    |
|     | reached 15 everywhere within two lines and   |          |                                              | word, and the sign-off mutants     |
|     | passed.                                      |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| R7  | Bank 3 froze the pipeline while bank 0's     | Medium   | The frozen pipeline ends at the router's     | Freeze run, and the bank pipeline  |
|     | input register held a hit. Held through a    |          | launch register. Bank input registers are    | model                              |
|     | three-cycle freeze, the hit was merged four  |          | clocked every cycle and load no hits under   |                                    |
|     | times.                                       |          | freeze.                                      |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| R8  | The FIFO was full when the end-of-line and   | Medium   | The start flags of a dropped beat are        | Overflow run with the              |
|     | start-of-line beats arrived. No flag reset   |          | carried to the next accepted beat (narrowed  | line-boundary beats dropped,       |
|     | the column, the position passed pixel 1,919, |          | by S3), and beats past the active width are  | followed by a correct line         |
|     | and luma columns of 192 and above addressed  |          | discarded.                                   |                                    |
|     | banks 6 to 11.                               |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| R9  | At ``QUEUE_DEPTH`` 4 the four reserved       | Medium   | The depth chosen at the first synthesis to   | ``capacity`` at the chosen depth,  |
|     | entries leave none for conflicts, so each    |          | come nearest the planned size must also pass | and the bank unit bench at depths  |
|     | sweep that meets a pending hit costs two     |          | the capacity run, and the specification      | 4, 8 and 16                        |
|     | frozen clocks, about 22% of clocks at one    |          | records both figures.                        |                                    |
|     | request every eight clocks.                  |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| R10 | The LEF puts ``addr1[8:7]`` on the bottom    | Low      | Every pin group of the macro is tabulated by | Floorplan check of pin sides and   |
|     | edge of the SRAM, ``addr1[6:2]`` low on the  |          | edge from the LEF.                           | macro orientation, and placed      |
|     | right edge and ``csb1`` high on it, so the   |          |                                              | timing of the ``addr1`` paths      |
|     | read address reaches both sides of the       |          |                                              |                                    |
|     | macro, unlike the draft.                     |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| R11 | Data is in the output register at E4 and the | Low      | Latency is counted at the interface (five    | Readout latency run in both        |
|     | compositor takes it at E5, so one cycle of   |          | cycles), and neither revision may add a      | revisions                          |
|     | the bound is spare, not two.                 |          | stage.                                       |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| R12 | With a 700 um west region and 100 um         | Low      | The sweep unit sits at the middle of the     | Placed timing of the ``rd_`` port  |
|     | channels, the readout registers at column 2  |          | strip and the columns spread with 330 um     | paths in both revisions            |
|     | were 2.5 to 3.2 mm from the east pins, not   |          | channels, for about 2.9 mm of route in the   |                                    |
|     | at most 2.7 mm.                              |          | base and 0.8 mm after the ECO.               |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| S1  | At ``QUEUE_DEPTH`` 4, continuous readout of  | High     | A bank whose occupancy asserts the freeze    | Bank unit bench at depth 4 with    |
|     | one pair held the freeze on indefinitely and |          | issues its queue before any sweep, at every  | continuous readout of one pair,    |
|     | pixels were lost. The freeze was raised at   |          | depth. The sweep allow requires the freeze   | the pair readout run, and the bank |
|     | one queued entry while a sweep was still     |          | request to be low.                           | pipeline model                     |
|     | allowed at one entry, so sweeps took every   |          |                                              |                                    |
|     | slot.                                        |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| S2  | A core reset dropped ``ctl_ack`` in the      | High     | A core reset only delays the rise of         | Register port resets run           |
|     | middle of a handshake, so the master could   |          | ``ctl_ack``. Once high it stays high until   |                                    |
|     | repeat a write that had completed.           |          | ``ctl_req`` falls, and that access is not    |                                    |
|     |                                              |          | performed again. The state is kept in the    |                                    |
|     |                                              |          | ``ctl_clk`` domain.                          |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| S3  | The end flags of a dropped beat were         | Medium   | Only start flags are carried forward, and a  | Overflow run                       |
|     | attached to the first beat of the next line, |          | start flag ends the previous line or frame.  |                                    |
|     | which then ended that line at once.          |          | End flags of a dropped beat are discarded.   |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| S4  | After a core reset, accumulation could start | Medium   | After a core reset every sample is discarded | Core reset run, released in the    |
|     | in the middle of a line and fill the wrong   |          | until a beat with a start flag has been      | middle of a line                   |
|     | columns.                                     |          | accepted.                                    |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| S5  | The draft both blocked and allowed register  | Medium   | The clear counts as reset for the pixel and  | Core reset run, with STATUS read   |
|     | accesses during the clear.                   |          | readout ports only, and the register port    | and CONTROL written during the     |
|     |                                              |          | acknowledges normally during it.             | clear                              |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+

The modify step of the bank was first estimated at about 10 ns of the 12.12 ns cycle at ss. It was
not a fault, but the forwarding selects are now decoded a cycle early from registered addresses, and
placed timing of the loop is reported with the trial netlist.

======================
Implementation review
======================

The closure plan for the base revision and the plan of the ECO revision were reviewed against the
floorplan, the clock tree and the sign-off limits. The cases found and the checks or runs that cover
them are listed below.

+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| ID  | Failing case                                 | Severity | Fix                                          | Covered by                         |
+=====+==============================================+==========+==============================================+====================================+
| I1  | A clock tree sized for 150 ps at the typical | High     | Both SDCs limit the clock path to 0.22 ns,   | The clock-tree check at ss, tt and |
|     | corner reaches about 235 ps at ss, and the   |          | which the tree must meet at ss, and the      | ff in both modes on the final      |
|     | ECO freezes the tree, so a miss found there  |          | clock-tree check holds every pin of the tree | database, and the clocks check of  |
|     | can no longer be mended.                     |          | to it at every corner.                       | ``signoff``                        |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| I2  | The power grid's cost is not its met4 straps | Medium   | The met4 pitch is four times the kit's, so a | Global routing of the base (use by |
|     | but the via stacks each strap drops to the   |          | quarter of the stacks remain, and the drop   | layer, overflow, detours) and the  |
|     | rails, which block met2 and met3 tracks in   |          | is checked by ``signoff``.                   | ``signoff`` IR-drop check          |
|     | the spine where some 260 long nets cross.    |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| I3  | The ECO's incremental reroute can change     | High     | The ECO leaves every clock net's wires in    | The ECO's own clock-wire check,    |
|     | clock wires, which the sign-off's frozen     |          | place, and an own check compares them and    | which fails on a rerouted clock    |
|     | check does not compare.                      |          | every register's clock arrival at ss with    | net                                |
|     |                                              |          | the base.                                    |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| I4  | The ECO pin site was fixed in um on the old  | Medium   | The site is derived from the placed SRAMs of | The floorplan check on every       |
|     | outline, so it no longer lies below the      |          | columns 1 and 2 and the die's midline, in    | placed base database, and the      |
|     | channel between columns 1 and 2 once the     |          | the floorplan script, the floorplan check    | ECO's pin placement                |
|     | outline grows.                               |          | and the ECO alike.                           |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+

Clock tree revision (release 1.1)
=================================

The work order of release 1.1, which revises the core clock tree and nothing else, came with five
review cases. They and the checks or runs that cover them are listed below.

+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| ID  | Failing case                                 | Severity | Fix                                          | Covered by                         |
+=====+==============================================+==========+==============================================+====================================+
| D1  | A 4.5 ns insertion target, drafted against   | Medium   | The target is 5.0 ns at ss, held by the      | The clock-tree breakdown of run15  |
|     | the 4 ns planned, lies below the floor of    |          | clock-tree check, and the revision starts    | and of the revised tree            |
|     | release 1.0's structure (3.3 mm and 13       |          | from a breakdown of the tree by stage, which | (``scripts/clock_breakdown.py``,   |
|     | stages from the pin to a tap, 5.54 ns before |          | found the 13 stages to a tap (9 reach it)    | run18's record) and the            |
|     | balancing in run13).                         |          | and the late leaves behind one-sink clusters | clock-tree check's 5.0 ns limit    |
|     |                                              |          | in the column channels.                      |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| D2  | The ECO revision's skew rose 64 ps over the  | Medium   | The base is held to 0.40 ns and the ECO      | The clock-tree check (0.40 ns base,|
|     | base's with the tree frozen, so a base at    |          | revision to 0.5 ns, and the candidate's      | 0.5 ns ECO) and the ECO trial on   |
|     | 0.45 ns would leave the ECO over 0.5 ns.     |          | routed base gets an ECO trial before the     | run18's routed base (run18's       |
|     |                                              |          | repair rounds.                               | record)                            |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| D3  | The tree stage cannot measure spacing,       | Low      | Each figure is judged where it can be        | Run18's record: tree-stage         |
|     | coupling or workload power, so a candidate   |          | measured: insertion, slew and an estimate of | estimates against run15's tree     |
|     | judged there alone can fail later.           |          | clock power at the tree stage against        | estimated the same way, global     |
|     |                                              |          | release 1.0's tree estimated the same way;   | route, the ECO trial, and          |
|     |                                              |          | overflow and setup at global route; skew and | sign-off's power report on the     |
|     |                                              |          | the ECO's coupling on the routed base.       | final database                     |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| D4  | The readout inputs are timed from the mean   | Medium   | The clock-tree check holds the readout port  | The clock-tree check on both       |
|     | arrival, so a tree that leaves the sweep     |          | registers no earlier against the mean at ss  | revisions (floors -0.089 ns base,  |
|     | unit early takes setup slack from the ECO,   |          | than release 1.0's, and the balancing brings | -0.103 ns ECO, from run14 read on  |
|     | which cannot move the tree or the latency.   |          | their leaves up to the target.               | run15)                             |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| D5  | A width rule on met3 and met4 gains 1 to 2   | Low      | No width rule; the trunk spacing rule stays  | Run17's record (overflow and       |
|     | ps a stage, while spacing costs overflow at  |          | an option (``CLOCK_SPACING=trunk``), off in  | routing time with the rule) and    |
|     | the north SRAMs' top edges and twice the     |          | release 1.1.                                 | run18's global route without it    |
|     | detailed-routing time.                       |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+

Spare cells and the change in metal (releases 1.2 and 1.3)
==========================================================

The work order of releases 1.2 and 1.3, which adds spare cells to both revisions (stepping A0) and
then makes specification change 1 in metal only (stepping A1), came with five review cases. They and
the checks or runs that cover them are listed below. A case whose run is still to come says so.

+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| ID  | Failing case                                 | Severity | Fix                                          | Covered by                         |
+=====+==============================================+==========+==============================================+====================================+
| E1  | A metal-only change can neither add a diode  | High     | The pitch follows from the spares' drive     | The trial change on run19's A0 and |
|     | nor upsize a cell, and about 800 spares      |          | (150 um, 143 clusters), each cluster holds   | again on release 1.2's A0          |
|     | would put clusters about 240 um apart,       |          | two diodes and a ``buf_4``, and a trial      | (``runs/trial_a0.rst``). A1 in     |
|     | beyond what ``mux2_1`` or ``xor2_1`` drives  |          | change at each end of the strip passes       | scratch builds                     |
|     | at ss.                                       |          | antenna, electrical, timing and frozen       | (``runs/a1_mapping.rst``): antenna |
|     |                                              |          | checks on A0 before its release.             | and frozen pass, electrical fails  |
|     |                                              |          |                                              | (A0's weak drivers and the 150 um  |
|     |                                              |          |                                              | pitch round the coordinate         |
|     |                                              |          |                                              | registers); release 1.3 to come    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| E2  | The A1 run rebuilds A0, which another thread | High     | Release 1.2 commits a digest of each GDS     | ``scripts/gds_digest.py``, seen to |
|     | count or tool version would change unseen.   |          | layer of both A0 revisions with the tool and | fail on a GDS with one shape       |
|     |                                              |          | kit versions, and the A1 run stops on a      | moved; ``signoff/digests`` from    |
|     |                                              |          | difference.                                  | run20, which a second build at 8   |
|     |                                              |          |                                              | threads matched on the base, and   |
|     |                                              |          |                                              | run21 (a rebuild in a clean clone) |
|     |                                              |          |                                              | on both revisions; the A1 run (to  |
|     |                                              |          |                                              | come)                              |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| E3  | The change written into ``rtl/``, ``tb/``    | High     | The change is a set of patches in            | A0's function checks at every      |
|     | and ``model/`` would make the base           |          | ``eco/vzoom/`` that make applies to a copy   | commit, and the copy's function    |
|     | synthesize A1's logic and fail A0's checks   |          | in the build folder, with its own design     | checks beside them in CI           |
|     | on CONTROL bit 3.                            |          | description.                                 |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| E4  | One frozen table cannot judge both the       | Medium   | A second configuration runs sign-off's       | ``signoff/trac_eco_a1_frozen.toml``|
|     | metal-only rule and the readout ECO's freeze |          | frozen check and cell-count goal of A1       | on the sixth mapping's scratch A1s:|
|     | on A1 ``trac_eco``.                          |          | ``trac_eco`` against A1 ``trac``.            | frozen passes, 234 of 2,000 cells  |
|     |                                              |          |                                              | (``runs/a1_mapping.rst``); the A1  |
|     |                                              |          |                                              | run's record (to come)             |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| E5  | u leaves 0 at Cb 260 and reaches 127 at 764, | Medium   | Every Cb and Cr code is run with VZOOM at 1  | The copy's magnification run on    |
|     | so tests at the clamp codes 256 and 768      |          | against the model, and the codes 259, 260,   | the patched RTL; gate simulation   |
|     | cannot see a wrong threshold or rounding.    |          | 763 and 764 are named.                       | of the fifth and sixth mappings'   |
|     |                                              |          |                                              | routed A1s passed in their scratch |
|     |                                              |          |                                              | sign-offs (not released)           |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
