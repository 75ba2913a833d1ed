..
   -----------------------------------------------------------------------------
   integration.rst
   Integration notes for the chip top
   -----------------------------------------------------------------------------

################################
Francolin-TRAC Integration Notes
################################

.. sectnum::

=====
Block
=====

Francolin-TRAC is the waveform and vectorscope trace accumulator of the monitor chip. It is a hard
block between the input pipeline to the north and the display compositor to the south, delivered in
two revisions. The base revision is ``trac``. The ECO revision, ``trac_eco``, is the same routed
block with the readout bus moved to the south edge and tighter readout budgets. Its main figures are
listed below.

+---------------+------------------------------------------------------------------------+
| Item          | Value                                                                  |
+===============+========================================================================+
| Library       | sky130hd                                                               |
+---------------+------------------------------------------------------------------------+
| Core          | 5,591.3 by 1,403.5 um, a 4:1 strip at 45% utilization                  |
+---------------+------------------------------------------------------------------------+
| Die           | 5,611.54 by 1,425.28 um (8.00 mm²)                                     |
+---------------+------------------------------------------------------------------------+
| Macros        | Ten sky130_sram_2kbyte_1rw1r_32x512_8, five in a north row (R0) and    |
|               | five in a south row (MX)                                               |
+---------------+------------------------------------------------------------------------+
| Cells         | 83,367 in the final base (run20, release 1.2), 2,008 of them spare     |
|               | cells in 143 clusters                                                  |
+---------------+------------------------------------------------------------------------+
| Clocks        | ``core_clk`` at 82.5 MHz, ``ctl_clk`` at 25 MHz, asynchronous to each  |
|               | other                                                                  |
+---------------+------------------------------------------------------------------------+
| Signal layers | met1 to met4                                                           |
+---------------+------------------------------------------------------------------------+
| Power layers  | met4 and met5, block power pins on met5                                |
+---------------+------------------------------------------------------------------------+
| Supplies      | VPWR and VGND (the SRAM supplies are joined to them inside)            |
+---------------+------------------------------------------------------------------------+

The block routes signals on met1 to met4 over its whole area and uses met5 only for its supply
straps, so the top routes no signal across it below met5. Between the met5 straps the top may route
on met5, where the LEF abstract leaves it open. The
floorplan and its derivation are given in the Francolin-TRAC Specification, section Floorplan.

============
Pins by side
============

Pins stand next to the logic that registers them, each with a buffer beside it inside the block.
The pins of each side are listed below, with x measured from the die's west edge.

+-------------+--------------------------------------------------------------+------+------------------------------+
| Side        | Ports                                                        | Pins | Position                     |
+=============+==============================================================+======+==============================+
| North       | ``pix_valid``, ``pix_data[43:0]``                            | 45   | West end, over x 40 to 290 um|
+-------------+--------------------------------------------------------------+------+------------------------------+
| North       | ``core_clk``                                                 | 1    | Middle, x about 2,806 um     |
+-------------+--------------------------------------------------------------+------+------------------------------+
| West        | ``ctl_req``, ``ctl_ack``, ``ctl_write``, ``ctl_addr[7:0]``,  | 75   | Along the edge               |
|             | ``ctl_wdata[31:0]``, ``ctl_rdata[31:0]``                     |      |                              |
+-------------+--------------------------------------------------------------+------+------------------------------+
| West        | ``ctl_clk``, ``core_rst_n``, ``ctl_rst_n``                   | 3    | Along the edge               |
+-------------+--------------------------------------------------------------+------+------------------------------+
| West        | ``scan_en``, ``scan_mode``, ``scan_in[7:0]``,                | 18   | Along the edge               |
|             | ``scan_out[7:0]``                                            |      |                              |
+-------------+--------------------------------------------------------------+------+------------------------------+
| East (base) | ``rd_req_valid``, ``rd_req_ready``, ``rd_req_plane``,        | 80   | Along the edge               |
|             | ``rd_req_index[10:0]``, ``rd_valid``, ``rd_ready``,          |      |                              |
|             | ``rd_data[63:0]``                                            |      |                              |
+-------------+--------------------------------------------------------------+------+------------------------------+
| South (ECO) | The same 80 readout ports                                    | 80   | x 2,485.7 to 2,795.8 um      |
+-------------+--------------------------------------------------------------+------+------------------------------+

The block has 222 signal pins, on met2 along the north and south edges and on met3 along the east
and west edges. The 96 pins of the west edge share 1,425 um, and the 45 pixel pins about 250 um. On
the ECO site, below the channel between SRAM columns 1 and 2 and west of the die's midline, the 80
readout pins share 310 um. The base revision places no pin on the south edge.

===================
Clocks and resets
===================

The clocks and resets that the top must supply are listed below.

+----------------+-----------------+--------------------+----------------------------------------------------+
| Port           | Period or level | Entry              | Requirement                                        |
+================+=================+====================+====================================================+
| ``core_clk``   | 12.12 ns        | North edge, middle | Runs during every reset                            |
+----------------+-----------------+--------------------+----------------------------------------------------+
| ``ctl_clk``    | 40 ns           | West edge          | Asynchronous to ``core_clk``, runs during every    |
|                |                 |                    | reset                                              |
+----------------+-----------------+--------------------+----------------------------------------------------+
| ``core_rst_n`` | Active low      | West edge          | Held low for at least 160 ns, asserted and         |
|                |                 |                    | released at any time                               |
+----------------+-----------------+--------------------+----------------------------------------------------+
| ``ctl_rst_n``  | Active low      | West edge          | Held low for at least 160 ns, asserted and         |
|                |                 |                    | released at any time                               |
+----------------+-----------------+--------------------+----------------------------------------------------+

Outside a reset either clock may stop, and the logic that it clocks waits for it.

Both resets are synchronized inside the block, so the top may drive them from any source. While
``scan_mode`` is 1 the synchronizers are bypassed and the tester times the release of the resets.
The clock trees are inside the block, and the Liberty model carries their insertion delay. In scan
shift both clocks run at 40 ns.

The ``core_clk`` tree's insertion delay and register skew at each corner, from run20's final
database of each revision (release 1.2, stepping A0) with sign-off's extracted parasitics, are
listed below. The top balances its own clocks against the mean insertion delay. The tree is frozen
by the ECO, but the revision's arrivals differ from the base's by up to 44 ps at ss in release 1.2,
since that ECO removed the readout repeaters beside the trunks along the spine. The ECO now keeps
them, and on run22's base (run23) its arrivals are up to 38 ps later, from the coupling of its new
readout wires. Release 1.1 (run18) had 4.79, 2.72 and 1.81 ns of mean insertion on the base at ss,
tt and ff, with 0.36, 0.20 and 0.14 ns of skew; release 1.0 (run14) 6.43, 3.64 and 2.42 ns with
0.42, 0.21 and 0.15 ns.

+----------+--------------+---------------------+--------------------+-------------------------+
| Revision | Corner       | Mean insertion (ns) | Register skew (ns) | SRAM pins from the mean |
+==========+==============+=====================+====================+=========================+
| Base     | ss_100C_1v60 | 4.86                | 0.37               | +0.16 ns                |
+----------+--------------+---------------------+--------------------+-------------------------+
| Base     | tt_025C_1v80 | 2.75                | 0.23               | +0.09 ns                |
+----------+--------------+---------------------+--------------------+-------------------------+
| Base     | ff_n40C_1v95 | 1.83                | 0.15               | +0.05 ns                |
+----------+--------------+---------------------+--------------------+-------------------------+
| ECO      | ss_100C_1v60 | 4.86                | 0.38               | +0.17 ns                |
+----------+--------------+---------------------+--------------------+-------------------------+
| ECO      | tt_025C_1v80 | 2.75                | 0.24               | -0.10 ns                |
+----------+--------------+---------------------+--------------------+-------------------------+
| ECO      | ff_n40C_1v95 | 1.83                | 0.15               | +0.06 ns                |
+----------+--------------+---------------------+--------------------+-------------------------+

The SRAM column gives the pin farthest from the register mean, early or late: at tt on the ECO
revision that is bank 9's ``clk0`` (-0.095 ns), at every other corner bank 2's ``clk1``.

The tree builder's tree (``CLOCK_TREE=builder``) is still available but fails the specification's
skew at ss (1.23 ns on run12c), so a top must not take the block built with it.

==============
Timing budgets
==============

The external delays that the block was closed against are listed below, as input and output delay
relative to the rising edge of the named clock. The core ports are driven by a
sky130_fd_sc_hd__buf_2 and loaded with 20 fF.

+------------------------+--------------+-------------+--------------+----------------------------------------------+
| Interface              | Clock        | Input delay | Output delay | Inside the block                             |
+========================+==============+=============+==============+==============================================+
| Pixel input            | ``core_clk`` | 4.85 ns     |              | Input register at the pins                   |
+------------------------+--------------+-------------+--------------+----------------------------------------------+
| Readout, base          | ``core_clk`` | 4.85 ns     | 4.85 ns      | Registers in the sweep unit, about 2.9 mm of |
|                        |              |             |              | route                                        |
+------------------------+--------------+-------------+--------------+----------------------------------------------+
| Readout, ECO           | ``core_clk`` | 6.06 ns     | 6.67 ns      | Same registers, about 0.8 mm of route        |
+------------------------+--------------+-------------+--------------+----------------------------------------------+
| Register port          | ``ctl_clk``  | 18 ns       | 18 ns        | Registers at the west edge                   |
+------------------------+--------------+-------------+--------------+----------------------------------------------+
| Every port, scan shift | shift clocks | 18 ns       | 18 ns        | Scan flip-flops at 40 ns                     |
+------------------------+--------------+-------------+--------------+----------------------------------------------+

Setup uncertainty is 0.36 ns and hold uncertainty 50 ps. The block is closed at ss_100C_1v60 with 5%
OCV, and hold also at ff_n40C_1v95. ``rd_req_ready``, ``rd_valid``, ``rd_data``, ``ctl_ack`` and
``ctl_rdata`` come straight from flip-flops. The only path between the two clocks is the register
port handshake, through synchronizers, so the top needs no timing between ``core_clk`` and
``ctl_clk`` at the block's ports.

=====
Power
=====

The block's power pins are its met5 straps for VPWR and VGND, 1.6 um wide at a pitch of 27.2 um,
which run across the whole strip. Inside the block met4 straps stand 108.56 um apart over the
standard cells. The sign-off limit on static drop is 3% of 1.60 V, 48 mV, on each rail, with each
SRAM taken at 5 mW and the standard cells at the workload's activity. The top's drop to the met5
pins adds to the block's, so the block keeps 1% of the 3% and leaves 2% to the top's grid. The drop
measured by ``signoff`` on run14's final database of each revision, on the 108.56 um met4 pitch,
was 0.091% on each rail.

===============
Hand-off views
===============

The views listed below are delivered for each revision by ``make views``, from the revision's final
database. Each Liberty view is written in a session of its own with only its corner loaded, and the
target reads every LEF and Liberty view back into a fresh session and compares its setup, hold and
clock-to-output figures with the block's own timing at that corner. On run14's databases every
Liberty figure of both revisions agreed with the block's timing within 0.01 ps. The SDC views
carry the base constraints inline, since the ECO's own file reads them from the repository.

+---------+--------------+------------------------------------------------------------------------+
| View    | Format       | Contents                                                               |
+=========+==============+========================================================================+
| GDS     | GDSII        | Routed layout of the block, with the SRAM macros                       |
+---------+--------------+------------------------------------------------------------------------+
| LEF     | LEF abstract | Outline, pins, li1 to met4 obstructions and the met5 power pins        |
+---------+--------------+------------------------------------------------------------------------+
| Liberty | .lib         | Timing model of the ports at ss_100C_1v60, tt_025C_1v80 and            |
|         |              | ff_n40C_1v95, functional mode                                          |
+---------+--------------+------------------------------------------------------------------------+
| Netlist | Verilog      | Final gate netlist with the scan chains stitched                       |
+---------+--------------+------------------------------------------------------------------------+
| SPEF    | SPEF         | Extracted parasitics at each corner (OpenRCX max, nom and min rules)   |
+---------+--------------+------------------------------------------------------------------------+
| SDC     | SDC          | Block constraints by mode (functional and scan shift), arranged by     |
|         |              | clock and interface                                                    |
+---------+--------------+------------------------------------------------------------------------+

Where the SRAM model used for a corner is typical only, the timing figures through the macros rest
on it and are estimates. The run records mark them so.

============
ECO revision
============

The ECO revision moves every ``rd_`` port to the south edge, in the west half below the channel
between SRAM columns 1 and 2 (x 2,485.7 to 2,795.8 um), and tightens their budgets to 6.06 ns in
and 6.67 ns out. The budgets inside the block become 12.12 - 6.06 - 0.36 = 5.70 ns for the inputs
and 12.12 - 6.67 - 0.36 = 5.09 ns for the outputs, which the shorter route of about 0.8 mm to the
sweep unit allows. The items below are frozen.

* The clock tree.
* The SRAM placement.
* The power grid.
* Every pin other than the 80 readout pins.
* The readout latency bound of six cycles, so no stage may be added.

At most 2,000 cells may be added or moved, and the count is reported against that limit. The RTL is
unchanged. The ECO is a script on the routed base database that moves the pins, gives each a new
port buffer, re-buffers and re-routes the readout nets. The old port buffers and repeaters stay in
place with their wires, an output's still driven by the logic with its end open and an input's tied
low, so that the clock trunks beside them keep their coupling. It is signed off by its own
configuration, with the same limits as the base, a table of the frozen items and its own readout
targets. Both revisions are delivered with the full set of views.

On run18 (release 1.1) the ECO added 142 cells and moved 80 (the port buffers) by sign-off's
count, 222 of the 2,000, removed 376 buffers and placed 316 antenna diodes beside the readout nets,
which that count leaves out. Both revisions gave SIGNOFF PASS. The readout ports' worst slacks from
sign-off's timing tables of each revision are listed below, the base against its own budgets of
4.85 ns in and out. The tables give each endpoint's worst path only, and no endpoint of the base
has its worst hold path from a readout input, so that figure is not listed for the base.

+----------------------------+----------------+----------------+
| Readout figure             | Base           | ECO revision   |
+============================+================+================+
| Setup from inputs, ss      | +1.462 ns      | +1.039 ns      |
+----------------------------+----------------+----------------+
| Hold from inputs, ss       | not listed     | +0.312 ns      |
+----------------------------+----------------+----------------+
| Setup to outputs, ss       | +3.422 ns      | +2.843 ns      |
+----------------------------+----------------+----------------+
| Setup from inputs, ff      | +5.022 ns      | +4.141 ns      |
+----------------------------+----------------+----------------+
| Hold from inputs, ff       | not listed     | +0.037 ns      |
+----------------------------+----------------+----------------+
| Hold to outputs, ff        | +0.878 ns      | +0.448 ns      |
+----------------------------+----------------+----------------+

The base's layout under the ECO's budgets has +0.225 ns of setup from the readout inputs at ss
(the ECO stage's estimate; -0.087 ns in release 1.0), and the re-buffered, shorter route of the
revision adds to it.

==========
Scan ports
==========

Full scan uses eight chains, from ``scan_in[i]`` to ``scan_out[i]``, stitched by location after
placement. Each chain stays in one clock domain. The pin settings of each mode are listed below.

+------------+---------------+-------------+--------------------------------------------------------------+
| Mode       | ``scan_mode`` | ``scan_en`` | Effect                                                       |
+============+===============+=============+==============================================================+
| Functional | 0             | 0           | Normal operation                                             |
+------------+---------------+-------------+--------------------------------------------------------------+
| Shift      | 1             | 1           | Chains shift at 40 ns, clock gates pass the clock, resets    |
|            |               |             | come from the pins                                           |
+------------+---------------+-------------+--------------------------------------------------------------+

The SRAMs are not in the chains. The netlist of each revision carries the stitched chains, while the
RTL ties ``scan_out`` low.
