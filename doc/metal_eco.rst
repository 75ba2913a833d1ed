..
   -----------------------------------------------------------------------------
   metal_eco.rst
   Metal-only ECO on the spare cells of stepping A0
   -----------------------------------------------------------------------------

##################################
Francolin-TRAC Metal-Only ECO Flow
##################################

.. sectnum::

========
The flow
========

From stepping A0 the base holds spare-cell clusters (``flow/spare_cells.tcl``), placed after global
placement at a 150 um pitch wherever logic stands and in the ECO readout channel. A metal-only ECO
maps a logic change onto these cells and reconnects them. Every cell keeps its master, place,
orientation and status, fill cells included, so the base layers, the clock tree, the grid, the pins
and the outline stay as they are. Only met1 to met4 and their vias change. The vias of met1 include
mcon and the li1 pads of the access vias, which can reach a few tens of nm past a cell's pin, so
the li1 mask can differ by such slivers while no li1 wire changes.

The flow starts from a routed database and one or more patch files, and writes a new flow variant
(``trial`` by default) with its own database and GDS. The patch files are Tcl. They name what to
build by spare kind and by nearness to a cell, a net or a place, and the flow maps each request onto
the nearest free spare by query. No patch names a coordinate of a spare.

The steps are listed below, with the files that each one writes in the variant's results folder.

+------+------------------------------------------------------------------+---------------------------------+
| Step | Action                                                           | Result                          |
+======+==================================================================+=================================+
| 1    | Copy of the input database and its SDC                           | ``6_0_base.odb``, ``.sdc``      |
+------+------------------------------------------------------------------+---------------------------------+
| 2    | ``eco/metal/metal_eco.tcl``: patches, incremental global route,  | ``6_1_fill.odb``, ``.sdc``      |
|      | detailed route, antenna passes with spare diodes, patch report   |                                 |
+------+------------------------------------------------------------------+---------------------------------+
| 3    | The flow's own final report and stream-out (``do-6_report``,     | ``6_final.odb``, ``.def``,      |
|      | ``do-gds``), as the base's final stage runs them                 | ``.v``, ``.spef``, ``.gds``     |
+------+------------------------------------------------------------------+---------------------------------+
| 4    | Cell check against the input database and mask comparison        | ``build/checks/VARIANT/``       |
|      | against the input GDS                                            |                                 |
+------+------------------------------------------------------------------+---------------------------------+
| 5    | ``signoff`` on the variant (``signoff/trac_trial.toml``)         | ``build/signoff/trac_VARIANT/`` |
+------+------------------------------------------------------------------+---------------------------------+

==========
Make usage
==========

The fragment ``eco/metal/metal.mk`` is included from the root Makefile. Its targets are listed
below.

+------------------------+-------------------------------------------------------------------------+
| Target                 | Action                                                                  |
+========================+=========================================================================+
| ``metal``              | Steps 1 to 3 and the cell check. The GDS is removed if the check fails  |
+------------------------+-------------------------------------------------------------------------+
| ``metal-estimate``     | The patch and its global route only (``METAL_ESTIMATE``): the router's  |
|                        | antenna count on the global route, and the slew and capacitance         |
|                        | violators at ss on its parasitics in ``6_metal_estimate.rpt``, some     |
|                        | five minutes on the full block                                          |
+------------------------+-------------------------------------------------------------------------+
| ``metal-checks``       | Step 4. Fails when a cell was added, removed, moved or resized          |
+------------------------+-------------------------------------------------------------------------+
| ``metal-check-moved``  | Moves one cell in a copy of the result and passes only if the cell      |
|                        | check then fails                                                        |
+------------------------+-------------------------------------------------------------------------+
| ``signoff-trial``      | Step 5, with the checks that a metal-only change must pass              |
+------------------------+-------------------------------------------------------------------------+
| ``metal-timing``       | Setup and hold slack at every spare flop that a patch feeds, at ss and  |
|                        | ff, on the parasitics of the last ``signoff-trial``                     |
+------------------------+-------------------------------------------------------------------------+

The variables are listed below. Every one has a default for the trial on the base's final database.

+----------------------+------------------------------------------------------+----------------------------------------------+
| Variable             | Meaning                                              | Default                                      |
+======================+======================================================+==============================================+
| ``METAL_BASE``       | Results folder of the input                          | ``build/flow/results/sky130hd/trac/base``    |
+----------------------+------------------------------------------------------+----------------------------------------------+
| ``METAL_STAGE``      | Stem of the input database and SDC in that folder    | ``6_final``                                  |
+----------------------+------------------------------------------------------+----------------------------------------------+
| ``METAL_BASE_GDS``   | GDS of the input, for the mask comparison            | ``$(METAL_BASE)/6_final.gds``                |
+----------------------+------------------------------------------------------+----------------------------------------------+
| ``METAL_PATCHES``    | Patch files, applied in order in one session         | ``tests/cases/trial_west.tcl``,              |
|                      |                                                      | ``tests/cases/trial_east.tcl``               |
+----------------------+------------------------------------------------------+----------------------------------------------+
| ``METAL_VARIANT``    | Flow variant of the result                           | ``trial``                                    |
+----------------------+------------------------------------------------------+----------------------------------------------+
| ``METAL_CORES``      | Threads of each OpenROAD session                     | 4                                            |
+----------------------+------------------------------------------------------+----------------------------------------------+
| ``METAL_PATCH_ONLY`` | Set in the environment: the session writes           | unset                                        |
|                      | ``6_0_patched.odb`` after the patches and ends there |                                              |
+----------------------+------------------------------------------------------+----------------------------------------------+

A whole trial on the base's final database is run as follows.

.. code-block:: sh

   make metal metal-checks metal-check-moved
   make signoff-trial metal-timing

Detailed routing takes about 10 GB at 4 threads, so only one patch session should run at a time on
a developer's machine. Every session also writes the patched database before routing,
``6_0_patched.odb``, on which sign-off's equivalence and structure checks take about a minute each;
with ``METAL_PATCH_ONLY`` set in the environment it stops there, and ``make metal`` then fails for
want of ``6_1_fill.odb``. The patch files reach the session as absolute paths in
``METAL_PATCH_PATHS``, so that a ``METAL_PATCHES`` given on make's command line, which reaches the
flow's make through ``MAKEFLAGS``, does not override them.

===========
Patch files
===========

A patch file is sourced in the flow's session after the incremental global route has started. Its
commands are listed below. A target is an instance, a net (taken at its driver, or at the middle of
its pins while it has none), two numbers giving a place in um, or a list of targets (their
centroid). Names may be written as reports print them or as the database holds them, with the
brackets escaped.

+---------------------------------------+--------------------------------------------------------------------+
| Command                               | Action                                                             |
+=======================================+====================================================================+
| ``spare_take KIND near TARGET``       | Returns the nearest free spare of the kind and marks it taken      |
+---------------------------------------+--------------------------------------------------------------------+
| ``spare_find KIND near TARGET``       | Returns the same spare without taking it, or an empty string       |
+---------------------------------------+--------------------------------------------------------------------+
| ``spare_distance TARGET TARGET``      | Manhattan distance in um between two targets                       |
+---------------------------------------+--------------------------------------------------------------------+
| ``patch_point TARGET``                | Place of a target in um                                            |
+---------------------------------------+--------------------------------------------------------------------+
| ``patch_net NAME``                    | Creates a net                                                      |
+---------------------------------------+--------------------------------------------------------------------+
| ``pin_net INSTANCE PIN``              | Name of the net on a pin                                           |
+---------------------------------------+--------------------------------------------------------------------+
| ``patch_connect INSTANCE PIN NET``    | Moves the pin from its net (a spare's tie net) to the given net.   |
|                                       | Both nets are rerouted                                             |
+---------------------------------------+--------------------------------------------------------------------+
| ``patch_spacing NET``                 | Gives the net twice the spacing on met1 to met4 and reroutes it    |
+---------------------------------------+--------------------------------------------------------------------+

Nearness is measured between cell centres in Manhattan distance, and a tie goes to the lower cluster
number. A spare is free while every data input is on its cluster's tie nets and no gate output
drives a load, so a spare that an earlier ECO used is never handed out again. ``patch_connect``
lifts a cell's ``dont_touch`` for the change and sets it again afterwards, so later repair steps
still leave the spare alone. Flops have no ``dont_touch``. A patch never creates a cell, and the
session fails if the cell count has changed at its end.

===========
Spare cells
===========

Each cluster ``spare_NNN_`` holds the cells listed below. The tie cell ``spare_NNN_tie`` drives
``spare_NNN_low`` to every gate input, flop D and diode pin, and ``spare_NNN_high`` to the flops'
``RESET_B``. A kind with two copies (``inv``, ``diode``) is asked for by its kind and served by
either copy.

+----------------------------+---------------------------+--------------------------------------------------+
| Kind                       | Cell                      | Notes                                            |
+============================+===========================+==================================================+
| ``nand2``, ``nor2``        | nand2_2, nor2_2           |                                                  |
+----------------------------+---------------------------+--------------------------------------------------+
| ``inv`` (``inv0``,         | inv_2                     |                                                  |
| ``inv1``)                  |                           |                                                  |
+----------------------------+---------------------------+--------------------------------------------------+
| ``mux2``, ``xor2``         | mux2_2, xor2_2            |                                                  |
+----------------------------+---------------------------+--------------------------------------------------+
| ``a21o``, ``o21a``         | a21o_2, o21a_2            |                                                  |
+----------------------------+---------------------------+--------------------------------------------------+
| ``buf``                    | buf_4                     |                                                  |
+----------------------------+---------------------------+--------------------------------------------------+
| ``diode`` (``diode0``,     | diode_2                   | Taken by the antenna passes                      |
| ``diode1``)                |                           |                                                  |
+----------------------------+---------------------------+--------------------------------------------------+
| ``dfrtp``, ``dfxtp``       | sdfrtp_2, sdfxtp_2        | On ungated ``core_clk`` leaves, in the scan      |
|                            |                           | chains, the dfrtp's ``RESET_B`` tied high        |
+----------------------------+---------------------------+--------------------------------------------------+
| ``ctl_dfrtp``,             | sdfrtp_2, sdfxtp_2        | On ``ctl_clk``, in clusters near the control     |
| ``ctl_dfxtp``              |                           | port's registers                                 |
+----------------------------+---------------------------+--------------------------------------------------+

Drive
=====

The weakest spare outputs set how far a patch net may reach. The Francolin-TRAC Specification,
section Spare cells, derives the reach at ss from the Liberty and the base's routed wire (0.195 fF/um):
an xor2_2 drives about 170 um, a nor2_2 about 190 um, and mux2_2, o21a_2, a21o_2 and inv_2 over
430 um. The trial uses an xor2 only where its load stands within 150 um, which leaves some margin
for detours. A register output that gains a spare load
150 um away carries about 35 fF more, which slows an sdfxtp_4 edge by about 0.15 ns (4.2 ns/pF) and
an sdfxtp_1 edge by about 0.5 ns, so patch inputs are best taken from strong drivers.

====================
Routing and antennas
====================

The session sources the flow's ``pre_global_route.tcl`` for the tie-cell padding and the
congestion handling, and sets every layer adjustment to zero, as the repair rounds do. The fill
cells stay in place. Between ``global_route -start_incremental`` and ``-end_incremental`` every
touched net loses its wires (``odb::dbWire_destroy``). Touched nets are the new nets, the nets that
gain a load and the tie nets that lose one. A patch can give a net the non-default rule
``metal_patch`` (``patch_spacing NET``), which doubles its spacing on met1 to met4, where sign-off
finds it coupling into a neighbour with little margin. The rule is not given to every patch net,
because on all 119 nets of the trial detailed routing started from 3,183 violations instead of
364, moved many untouched nets, and left nine of them over the antenna rule. Short nets whose new guides leave their pins' box by
more than 20.7 um are given guides over that box (``flow/detours.tcl``). ``detailed_route`` then
runs with 64 iterations at most, and the session fails if any routing violation is left.

A detailed route that stops on a pin without an access point (DRT-1231) has the named nets' wires
destroyed too and is run again, twice at most. This was seen on sky130hd ECOs on nets that the
change had not touched. The router names those pins only in its log, which the session captures.
Access vias are not held inside the li1 pins (``-via_in_pin_bottom_layer li1``), because with that
rule pins of untouched cells lost every access point and the route stopped with DRT-1231.

The antenna check runs on the input first. Its violations stay as they are, unless the patch touches
the net, and sign-off judges them. After each detailed route, each gate that a new violation
endangers takes a free diode of the cluster nearest to it, the net and the diodes' tie nets are
routed again, and the check repeats, four passes at most. With one diode a net, nearest to any of
its gates, the first VZOOM patch's inverted VZOOM net (14 gates over some 400 um) took its diodes
beside other gates in three passes and kept its violation at the gate that had it first. A violation
that is left stops the session. No diode is ever added. A diode raises the side-area allowance of
met2 and met3 from 400 to about 2,950 and a second one little more, so a patch keeps its long nets
in stretches that one diode covers, and may join a cluster's diodes to the nets that it knows to be
long before the first route (``eco/vzoom/metal.tcl`` does).

With ``METAL_JUMPERS=1`` the first pass runs the router's antenna repair with jumpers only before it
takes a diode. On the third VZOOM mapping it changed none of ten violations after detailed routing,
and on the global route of the same patch it counted the same ten and changed no guide; no patch sets
it. The global route's own count (``repair_antennas`` after ``global_route -end_incremental``, some
four minutes on the full block) named ten nets on that mapping, seven of them among the ten that
the detailed route's check named, so mappings were judged there before a full route. The same
session's slew estimate on the global route's parasitics gave 146 pins over the limit on the fifth
VZOOM mapping (worst 2.19 ns), where sign-off's routed extraction gave 154 (worst 2.17 ns).

======
Checks
======

``eco/metal/check_metal_only.py`` compares every instance of the result with the input database by
name, master, place, orientation and placement status. It fails on any cell added, removed,
moved or resized. ``make metal-check-moved`` shows it failing on a copy of the result with one cell
moved by a site.

``eco/metal/gds_layers.py`` compares the two GDS files layer by layer. Library cells (standard cells
and SRAMs) are compared as placed instances. Routing and the router's via cells are flattened and
merged, and where they differ the whole mask is compared over that area, cells included, so a via
pad that lies inside a cell's pin does not count as a change of li1. The top cell's own shapes (the
wires) are compared apart. The check fails when a library cell placement differs, when a mask
outside mcon, met1 to met4 and via to via3 differs, or when li1 differs through a wire of its own
(``METAL_MASKS``, ``METAL_PAD_MASKS``). The script is the project's own minimal comparison; it
overlaps ``scripts/gds_digest.py``, which digests each layer for a release.

``signoff/trac_trial.toml`` judges the result with ``[frozen]`` starting from the input database. It
keeps the ports, the placement, the base layers, the clock tree, the pins, their order and the
outline, and it holds every shape on met5 and via4. The trial runs the checks ``antenna``,
``electrical``, ``corners``, ``parasitics``, ``slack``, ``clocks`` and ``frozen``. The equivalence
check (``equiv``) is left out, because the trial changes the logic on purpose and would fail it.

=========
The trial
=========

The trial proves the flow on A0 with a change that no specification asks for. At each end of the
strip it builds the parity of 20 register outputs from spare gates and captures it in a spare
``dfrtp`` of that end, whose scan output is already in its chain. Every patch net is then timed from
a register to a register in both modes at every corner, and the existing nets only gain loads. The
inputs are listed below.

+------+-------------------------------------------------------------+-------------------------------+
| End  | Registers                                                   | Patch file                    |
+======+=============================================================+===============================+
| West | The low five bits of each sample (Y0, Y1, Cb, Cr) of the    | ``tests/cases/trial_west.tcl``|
|      | pixel input register (``u_input/pin_data``), under the      |                               |
|      | pixel pins                                                  |                               |
+------+-------------------------------------------------------------+-------------------------------+
| East | Bits 0 to 9 of the readout word register of banks 8 and 9   | ``tests/cases/trial_east.tcl``|
|      | (``bank[8]`` and ``bank[9]``, ``u_bank/readout_word``)      |                               |
+------+-------------------------------------------------------------+-------------------------------+

The tree (``tests/cases/trial_parity.tcl``) halves the registers across the longer side of their
box until pairs remain, and joins the halves level by level from the registers up, so that the
gates on register outputs take the nearest clusters. The west end's bits are taken from all four
samples because each sample's registers stand near a different cluster, which keeps every gate on a
register output within about 150 um of its register. All the inputs are driven by sdfxtp_4 cells. Each exclusive-or takes whichever of four forms
stands nearest: an xor2, a mux2 with an inverter, a nand2 into an o21a, or a nor2 into an a21o with
an inverter. A cluster holds one of each and so serves four pairs. With 19 exclusive-ors an end
takes about 38 gates and one flop. The results on run19's final base are in ``runs/trial_a0.rst``.
