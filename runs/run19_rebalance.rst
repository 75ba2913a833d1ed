..
   -----------------------------------------------------------------------------
   run19_rebalance.rst
   Leaf rebalancing of run19 on extracted parasitics
   -----------------------------------------------------------------------------

##########################################################
Run19 rebalance: leaf balancing on extracted parasitics
##########################################################

Run19 (the spare-cell base, stepping A0) missed the register skew limit of 0.40 ns at ss. On the
final database with sign-off's parasitics the registers arrived from 4.641 to 5.092 ns (skew
0.451 ns), while the tree stage had measured 0.225 ns on placement estimates. The late tail is made
of gated entry registers of banks 3, 2 and 0, the early one of registers and spare flops of banks
9, 8 and 7 at the east end. This trial moves only those leaves, on the routed database and with
extracted parasitics, and reroutes only the clock nets that it changes.

1. Method
=========

``flow/clock_rebalance.tcl`` runs in the form of a repair round (``ROUND_INPUT``, ``ROUND_OUTPUT``
and the input's SPEF in the results folder) through the flow's ``run`` target. It reads one corner
(ss) and takes each leaf's register arrivals as the mean of early and late, as the clock-tree check
does. A leaf with a register outside 0.18 ns of the register mean is moved by the balancing cells
(``clock_balance*``) that drive its own input and nothing else:

* a late leaf has such a cell swapped for a faster size or removed,
* an early leaf has such a cell swapped for a slower size, or a ``clkbuf_2`` or
  ``clkdlybuf4s25_1`` is added ahead of its input where no swap fits.

Edits are estimated again after each of two passes. The changed cells are then legalized with every
other cell locked, the changed nets lose their wires and are routed again by the incremental global
route and ``detailed_route``, and the fillers are put back. Antenna repair is left out (no pass).

The run took two rounds. The first balanced on sign-off's ss extraction of ``5_route.odb``. The
second balanced the first round's output on the project's own ss extraction of it
(``flow/handoff_extract.tcl``). Each round took 11 to 12 minutes on 4 threads, with a peak of
7.6 GB.

.. code-block:: text

   clock_rebalance: extracted, 1371 leaves, 8709 registers, 4.641 to 5.092 ns, mean 4.863 ns, skew 0.451 ns
   clock_rebalance: pass 1 estimate, 1371 leaves, 8709 registers, 4.684 to 5.037 ns, mean 4.864 ns, skew 0.353 ns
   clock_rebalance: 12 balancing cells swapped, 7 removed, 4 added
   clock_rebalance: extracted, 1371 leaves, 8709 registers, 4.701 to 5.109 ns, mean 4.884 ns, skew 0.408 ns
   clock_rebalance: pass 1 estimate, 1371 leaves, 8709 registers, 4.708 to 5.058 ns, mean 4.884 ns, skew 0.350 ns
   clock_rebalance: 3 balancing cells swapped, 2 removed, 0 added

The two extractions do not agree. On the unchanged ``5_route.odb`` the project's extraction gives
4.658 to 5.116 ns (skew 0.457 ns) against sign-off's 4.641 to 5.092 ns, so the first round, which
balanced on sign-off's figures, left late leaves that the second round found.

2. Changes
==========

The following table lists the clock cells that differ from ``5_route.odb`` after both rounds.
Nine ``clkbuf_4`` swaps were made in the first pass of a round and undone in the second, because
the estimate put those leaves later, not earlier. They are counted only as removals.

========================================================  =====  ======================================
Change                                                    Cells  Leaves
========================================================  =====  ======================================
``clock_balance`` ``clkbuf_2`` removed                    9      late leaves, ``clock_tree_leaf_949``
``clkbuf_2`` swapped for ``clkdlybuf4s25_1``              6      early leaves
``clkbuf_2`` added ahead of a leaf                        4      ``clock_tree_leaf_568`` to ``_570``, ``_614``
========================================================  =====  ======================================

Legalization moved cells by 24.2 um in total in the first round (5.4 um at most) and 2.7 um in the
second. The rounds rerouted 23 and 3 nets.

3. Results
==========

The clock-tree check (``scripts/check_clock_tree.py --spares --skew 0.40``) gave the figures
below, in ns. *Before* is run19's database with sign-off's parasitics, and with the project's
extraction in parentheses. *After* is the second round's database with the project's extraction.

=========  =========================  =========================  =======  =======  =======  =======
Corner     Registers before           Registers after            Skew     Skew     Slew     Slew
           (min / mean / max)         (min / mean / max)         before   after    before   after
=========  =========================  =========================  =======  =======  =======  =======
ss         4.641 / 4.864 / 5.092      4.708 / 4.884 / 5.074      0.451    0.366    0.209    0.211
           (4.658 / 4.883 / 5.116)                               (0.457)           (0.211)
tt         2.623 / 2.754 / 2.887      2.640 / 2.754 / 2.866      0.264    0.226    0.129    0.129
           (2.623 / 2.754 / 2.887)                               (0.264)           (0.129)
ff         1.757 / 1.833 / 1.908      1.753 / 1.825 / 1.906      0.151    0.153    0.095    0.095
           (1.750 / 1.825 / 1.898)                               (0.149)           (0.095)
=========  =========================  =========================  =======  =======  =======  =======

The check passes after the second round at every corner and mode, with no clock pin over the
0.220 ns limit and the SRAM offset at +0.162 ns at ss. After the first round alone it failed with a
skew of 0.408 ns at ss.

The worst slacks (``report_worst_slack``, functional mode) are given in the next table, in ns.

==========  ===========  ======================  ======
Corner      Check        Before                  After
==========  ===========  ======================  ======
ss          setup        0.555 (0.51)            0.507
ss          hold         0.282 (0.28)            0.282
ff          setup        4.252 (4.26)            4.257
ff          hold         0.052 (0.05)            0.037
==========  ===========  ======================  ======

The setup change at ss comes from the extraction, not from the edits. Hold at ff lost 15 ps. Two
slew misses at ss appear with the project's extraction both before and after, none with sign-off's.

Detailed routing ended with no violation in both rounds (85, 13 and 7 violations in the first
round's earlier iterations, 13, 11 and 15 in the second's). The antenna check of the rerouted nets
reports one net, ``clock_tree_net_573`` at ``clock_balance7790/A`` (a cell added by the first
round), with a met3 side-area ratio of 644.5 against 400.

4. Not run
==========

The following were not done in this trial:

* antenna repair, so the violation above stands,
* the final stage (fill, GDS, netlist) and sign-off on the new database,
* sign-off's extraction of the new database. Every figure after the edits is from
  ``flow/handoff_extract.tcl``.

The clock-tree check read copies of both databases without fillers, to keep its six sessions within
the memory available. Fillers carry no clock connection. The script has no Makefile target yet, and
the faster ``clkbuf_4`` and ``clkbuf_8`` sizes in its swap table never held and can be dropped.
