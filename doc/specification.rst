..
   -----------------------------------------------------------------------------
   specification.rst
   Specification of the trace accumulator
   -----------------------------------------------------------------------------

############################
Francolin-TRAC Specification
############################

.. sectnum::

======
Design
======

Francolin-TRAC is the trace accumulator of a broadcast waveform monitor. It receives two pixels a
clock of 10-bit Y'CbCr 4:2:2 from the input pipeline and counts every sample into two planes of
4-bit saturating counts. The waveform plane has 192 columns of 128 levels and shows either luma or
an RGB parade of three 64-column segments. The vectorscope plane has 128 by 128 cells addressed by
the two chroma components. For the parade the block derives BT.709 R'G'B' from each pixel, and each
component passes through a gain and an offset of its own. The display compositor reads the planes
through a sweep unit, which writes each word back decayed so that old traces fade.

The block is implemented flat in sky130hd as one level named ``trac``. The core clock runs at 82.5
MHz and the register port at 25 MHz on a separate clock. The design holds about 36,000 cells and ten
sky130_sram_2kbyte_1rw1r_32x512_8 macros of 512 words by 32 bits. A second revision, ``trac_eco``,
moves the readout bus to the south edge and is signed off separately. Ports, registers and
arithmetic are specified in the Francolin-TRAC Interface document, and the chip-level view is given
in the Francolin-TRAC Integration Notes.

Block diagram
-------------

Data flows from west to east along a 4:1 strip. The pixel input register and a 32-beat FIFO stand at
the west end, under the pixel pins. Six pipeline stages follow in the west region (FIFO output,
colour matrix, gain product, offset and clamp, coordinate, router launch). The launch register
drives a hit bus along the strip to ten banks. Each bank is one SRAM macro with its input register,
queue and read-modify-write logic placed beside it. Banks 0 to 5 hold the waveform plane, two for
each 64-column segment, and banks 6 to 9 hold the vectorscope plane.

The sweep unit stands in the middle of the strip. It takes readout requests from the compositor,
starts a sweep operation in both banks of one pair, gathers their two old words into a 64-bit beat
and returns it. After a core reset it also clears every word. The banks' freeze requests return
along the strip to the router, which stops the front pipeline while any queue is nearly full. The
register file is in the core clock domain beside the control port, whose handshake front end runs on
``ctl_clk`` at the west edge.

Units
-----

Each unit is one module in one file. The SRAM, the clock gate and the synchronizers are reached only
through wrappers. The units are listed below.

+-----------------------+------------------------------------------------------------------------+
| Unit                  | Function                                                               |
+=======================+========================================================================+
| ``trac_input``        | Pixel input register, 32-entry FIFO of 44-bit beats, drop counter,     |
|                       | FIFO peak, kept start flags                                            |
+-----------------------+------------------------------------------------------------------------+
| ``trac_convert``      | BT.709 matrix, ten gain products, offset and clamp (stages S2 to S4)   |
+-----------------------+------------------------------------------------------------------------+
| ``trac_coordinate``   | Line position, column and level of each waveform hit, vectorscope cell |
|                       | (stage S5)                                                             |
+-----------------------+------------------------------------------------------------------------+
| ``trac_router``       | Launch register, hit bus, bank select, freeze (stage S6)               |
+-----------------------+------------------------------------------------------------------------+
| ``trac_bank`` (ten)   | Input register, hit merge, queue, issue, read-modify-write loop with   |
|                       | forwarding                                                             |
+-----------------------+------------------------------------------------------------------------+
| ``trac_sweep``        | Readout requests, pair issue, gather, output buffer, clear walker      |
+-----------------------+------------------------------------------------------------------------+
| ``trac_registers``    | Register file, status and counters in the core domain                  |
+-----------------------+------------------------------------------------------------------------+
| ``trac_control_port`` | ``ctl_clk`` handshake front end and clock crossing                     |
+-----------------------+------------------------------------------------------------------------+
| ``trac_sram``         | SRAM macro wrapper (port 0 writes, port 1 reads)                       |
+-----------------------+------------------------------------------------------------------------+
| ``trac_clock_gate``   | Wrapper of the sky130_fd_sc_hd__sdlclkp clock gate                     |
+-----------------------+------------------------------------------------------------------------+
| ``trac_sync``         | Two-flop synchronizer                                                  |
+-----------------------+------------------------------------------------------------------------+
| ``trac_reset_sync``   | Two-flop reset synchronizer with a bypass for scan                     |
+-----------------------+------------------------------------------------------------------------+
| ``trac_pkg``          | Shared sizes and constants                                             |
+-----------------------+------------------------------------------------------------------------+

The top parameter ``QUEUE_DEPTH`` sets the number of queue entries in every bank. It is accepted
from 4 to 16 and is set at the first synthesis (see `Queue depth and size`_).

=========================
Clocks, modes and resets
=========================

Clocks
------

The block has two clock domains, which are asynchronous to each other. They are listed below.

+--------------+--------------------------------+------------+--------------------------------------------------------------+
| Clock        | Functional mode                | Shift mode | Drives                                                       |
+==============+================================+============+==============================================================+
| ``core_clk`` | 12.12 ns (82.5 MHz)            | 40 ns      | Every datapath register, the register file and all 20 SRAM   |
|              |                                |            | clock pins                                                   |
+--------------+--------------------------------+------------+--------------------------------------------------------------+
| ``ctl_clk``  | 40 ns (25 MHz), asynchronous   | 40 ns      | Register port front end                                      |
|              | to ``core_clk``                |            |                                                              |
+--------------+--------------------------------+------------+--------------------------------------------------------------+

Setup uncertainty is 0.36 ns and hold uncertainty 50 ps on both clocks in both modes. Timing is
signed off at ss_100C_1v60 with 5% OCV, and hold is also checked at the fast corner (ff_n40C_1v95).

Data crosses between the domains only under the register port handshake. The core reads the
``ctl_clk`` launch registers only after it has seen the synchronized request, and the front end
captures the core's held read-data register only after it has seen the synchronized done level. The
only synchronized single bits are the request level and the done level, besides the resets.

Modes
-----

Two modes are signed off, functional and scan shift. The pin settings of each are given below.

+-------+---------------+-------------+----------------------+--------------------------------+
| Mode  | ``scan_mode`` | ``scan_en`` | Clock gates          | Reset synchronizers            |
+=======+===============+=============+======================+================================+
| func  | 0             | 0           | Follow their enables | In use                         |
+-------+---------------+-------------+----------------------+--------------------------------+
| shift | 1             | 1           | Pass the clock       | Bypassed, resets driven from   |
|       |               |             |                      | the pins                       |
+-------+---------------+-------------+----------------------+--------------------------------+

Resets
------

Each reset is asserted asynchronously and released through a two-flop reset synchronizer in its own
domain, so the logic behind it leaves reset two edges of its own clock after the pin rises. While
``scan_mode`` is 1 the synchronizers are bypassed. No port accepts a transfer while the logic behind
it is in reset. The clear that follows a core reset counts as part of that reset for the pixel and
readout ports, but not for the register port. The effect of each reset alone is given below.

+----------------+--------------------------------------------------------------------------------------------+
| Reset          | Effect                                                                                     |
+================+============================================================================================+
| ``core_rst_n`` | The register file returns to its defaults and every control register of the core is reset. |
|                | The FIFO, the front pipeline, the bank queues and the sweep unit are emptied, kept start   |
|                | flags are cleared, and readout beats that were accepted but not yet returned are lost. The |
|                | SRAM contents are not reset.                                                               |
+----------------+--------------------------------------------------------------------------------------------+
|                | When the core leaves reset, the sweep unit clears all 5,120 words, every bank in parallel, |
|                | one address a clock. The 512 clear writes and the drain of the bank pipeline end, and      |
|                | ``rd_req_ready`` first rises, after the 515th ``core_clk`` edge after the core leaves      |
|                | reset, which is the 517th edge after ``core_rst_n`` rises (two fewer with ``scan_mode`` at |
|                | 1), 6.3 us. STATUS.CLEARING reads 1 from the end of the reset until the last clear write.  |
+----------------+--------------------------------------------------------------------------------------------+
|                | During the reset and the clear ``rd_req_ready`` is low, and pixel beats are discarded      |
|                | without being counted in DROPPED. The register port works normally during the clear.       |
+----------------+--------------------------------------------------------------------------------------------+
|                | After the reset no sample is counted until a beat with a start flag (SOL or SOF) has been  |
|                | accepted, whatever ENABLE is.                                                              |
+----------------+--------------------------------------------------------------------------------------------+
|                | The ``ctl_clk`` front end keeps its state, and an acknowledge that is already high stays   |
|                | high. The core reset clears no ``ctl_clk`` flop. It clears the core's done level at once,  |
|                | which the front end sees through its done synchronizer, so ``ctl_ack`` may still rise at   |
|                | the first two ``ctl_clk`` edges after the assertion (three when the assertion comes inside |
|                | the first edge's capture window), for an access that the core performed before the reset   |
|                | and with that read's data, and does not rise from then until the core has left reset.      |
+----------------+--------------------------------------------------------------------------------------------+
| ``ctl_rst_n``  | The register port returns to idle with ``ctl_ack`` low. A write that the core has already  |
|                | taken may still take effect, but never with other data. A write is taken once the first    |
|                | flop of the core's request synchronizer has captured its request. The core, the register   |
|                | values and accumulation are not affected.                                                  |
+----------------+--------------------------------------------------------------------------------------------+

With both resets asserted, both effects apply. The outcome for each port and for a register access
that meets a reset is given in the Francolin-TRAC Interface document, section Requests that meet.

Minimum reset length
--------------------

Each reset must be held low for at least 160 ns, which is four ``ctl_clk`` periods and more than 13
``core_clk`` periods (160 / 12.12 = 13.2). Both clocks must run while it is held. The same length
applies to ``core_rst_n`` and ``ctl_rst_n``, alone or together.

The length is set by the register port, because it is the only logic that a reset must clear in both
clocks. The handshake holds a request level in ``ctl_clk`` and a done level in ``core_clk``, and
each side sees the other's level through a two-flop synchronizer. A synchronizer holds a stale level
for two edges of its own clock, and up to one more period can pass before the first of those edges
because the clocks are asynchronous, so flushing it takes three periods of its clock. When a reset
drops the level on one side, the far side must see the drop, and the near side must then see the far
side's answer, before the port may start a new access. That round trip is three ``core_clk`` periods
(36.4 ns) and three ``ctl_clk`` periods (120 ns), 156.4 ns in all, which fits in 160 ns. A core
reset must also outlast the ``ctl_clk`` edges at which a done level from before it may still raise
``ctl_ack`` and lower the request level (at most three periods, 120 ns), less the two ``core_clk``
edges of the core's release, so that the core does not take that request again: that is 96 ns, and
160 ns covers it. The rest of the core is reset asynchronously and needs no clock edge. The edges
that the reset synchronizers and the front end's ``port_run`` add after the release are margin and
are not counted.

Register port crossing
----------------------

The control port has a front end in ``ctl_clk`` and a back end in ``core_clk``. The front end is a
state machine with three states.

* IDLE. When ``ctl_req`` is high and the synchronized done level is low, ``ctl_write``,
  ``ctl_addr`` and ``ctl_wdata`` are captured into launch registers and the request level is raised.
  A new access is never started while the done level is still seen high.
* BUSY. When the synchronized done level is high, ``ctl_rdata`` is captured from the core's
  read-data register (for a read), and at the same edge ``ctl_ack`` is raised and the request level
  is lowered.
* ACK. When ``ctl_req`` is low, ``ctl_ack`` is lowered and the port returns to IDLE.

In the core the request level passes a two-flop synchronizer. On the rising edge of the synchronized
level the core performs the access once, either writing the register or capturing the read data into
a held register. The done level is high while the access has been performed and the request is still
high, and it falls when the synchronized request falls.

Every input of the front end's decisions (the start of an access, its finish, and the loads of the
launch registers and ``ctl_rdata``) changes only at ``ctl_clk`` edges. The state that decides (the
request and acknowledge states, the done synchronizer and the launch registers) is held in flops
without an asynchronous reset. The control reset reaches it through ``port_run``, two flops that
sample the synchronized control reset on its assertion and on its release. At its assertion the
control reset clears at once only the request level, ``ctl_ack`` and ``ctl_rdata``, which drive only
the core's request synchronizer and the ports. The core reset clears no ``ctl_clk`` flop: it drops
the core's done level at once, and the front end sees the drop through the done synchronizer. The
launch registers are data registers without reset, so a control reset cannot change a write that
the core is taking. The project's reset-crossing check (``make reset-crossings``) holds the rule on
the RTL: every ``ctl_clk`` register that a reset clears at once feeds only ``ctl_clk`` registers that
the same reset clears, ``port_run``'s first flop excepted. An access takes about six ``ctl_clk``
periods.

==============
Front pipeline
==============

The front pipeline runs from the FIFO read to the router's launch register in six stages, which
advance together in every clock in which the freeze is low. The freeze is the OR of the ten banks'
registered freeze requests. It stops the FIFO read and all six stages through clock-gate enables.
Bubbles, with the valid bit low, flow when the FIFO is empty. The registers of the path are listed
below.

+------------+---------------------+------------------------------------------------------------------------+
| Stage      | Unit                | Content                                                                |
+============+=====================+========================================================================+
| Input      | ``trac_input``      | ``pix_valid`` and ``pix_data`` registered at the pins, then written to |
|            |                     | the FIFO or dropped                                                    |
+------------+---------------------+------------------------------------------------------------------------+
| S1         | ``trac_input``      | Beat read from the FIFO                                                |
+------------+---------------------+------------------------------------------------------------------------+
| S2         | ``trac_convert``    | BT.709 matrix for both pixels, offset chroma Cb' and Cr'               |
+------------+---------------------+------------------------------------------------------------------------+
| S3         | ``trac_convert``    | Ten gain products                                                      |
+------------+---------------------+------------------------------------------------------------------------+
| S4         | ``trac_convert``    | Offset and clamp to ten bits                                           |
+------------+---------------------+------------------------------------------------------------------------+
| S5         | ``trac_coordinate`` | Line position, column, levels and vectorscope cell, hit valid bits     |
+------------+---------------------+------------------------------------------------------------------------+
| S6         | ``trac_router``     | Launch register driving the hit bus                                    |
+------------+---------------------+------------------------------------------------------------------------+
| Bank input | ``trac_bank``       | Up to two hits for each bank                                           |
+------------+---------------------+------------------------------------------------------------------------+

The input register and the bank input registers are outside the frozen stages. The bank input
registers are clocked every cycle and load no hits while the freeze is high, so a hit held in S6
through a freeze reaches its bank once.

The matrix uses shift-add terms. The ten gain products are Y of each pixel, R, G and B of each
pixel, Cb and Cr, and each gets one stage for the product and one for offset and clamp. The FIFO
holds 32 beats of 44 bits. A beat that meets a full FIFO is dropped and counted, and only its start
flags are carried to the next accepted beat. The exact drop rule, the arithmetic and the coordinate
rules are given in the Francolin-TRAC Interface document.

=====
Banks
=====

Each bank holds 512 words of one plane and performs one read-modify-write a clock. Port 1 of the
macro only reads and port 0 only writes, with every byte enabled, and both ports are clocked by
``core_clk``.

Merge and queue
---------------

The input register takes up to two hits a clock. Two hits to one word merge into one operation that
carries an increment for each nibble, so two hits to one nibble add two. Hits to different words are
two operations. The queue holds ``QUEUE_DEPTH`` entries, oldest first, each of a 9-bit address and
eight 4-bit increments that saturate at 15. An operation to a word that already has a queued entry
coalesces into it by a saturating add, unless that entry is the head that issues in the same clock.

One operation issues a clock, chosen in this order:

#. a sweep operation, when the sweep unit signals go for this bank's pair,
#. the queue head,
#. the first operation of the input register, when the queue is empty.

Operations of the input register that do not issue enter the queue, coalescing where they can.
Because the queue issues before the input register and a new operation coalesces into an older
entry, the operations to one word issue in the order of their beats.

Freeze request and sweep allow
------------------------------

The bank raises its freeze request, a register, when fewer than four queue entries are free. The
freeze reaches the bank input registers one clock after the request, so two more loads of up to two
operations each can arrive after the occupancy that raised it, and a sweep can take the issue slot
in both of those clocks. Four entries are therefore kept free. At ``QUEUE_DEPTH`` 8 four entries
absorb conflicts, and at 4 the design still counts correctly but freezes on every conflict.

The bank's sweep allow, also a register, is high when fewer than two entries are queued and the
freeze request is low. The sweep unit issues to a pair only when both banks allow it. A sweep
therefore goes ahead of the queue only while the queue is short, and a bank whose occupancy asserts
the freeze issues from its queue before any sweep, at every depth. Without the second condition, a
depth of 4 raises the freeze at one entry while sweeps still win every slot, and continuous readout
of one pair holds the freeze indefinitely.

Read-modify-write loop
----------------------

Every operation passes the same three edges, listed below.

+----------+----------------------------------------------------------------------------------+
| Edge     | Bank action                                                                      |
+==========+==================================================================================+
| E1       | The operation issues and port 1 takes the read address. Forwarding selects are   |
|          | decoded from registered addresses.                                               |
+----------+----------------------------------------------------------------------------------+
| E2       | Read data, which arrives after the falling edge, is registered at once. The      |
|          | forwarding selects are registered.                                               |
+----------+----------------------------------------------------------------------------------+
| E2 to E3 | The modify step selects the newest copy of the word, then adds the increments    |
|          | with saturation, decays the word (sweep) or sets it to zero (clear).             |
+----------+----------------------------------------------------------------------------------+
| E3       | Port 0 writes the result. The write data is registered for forwarding. For a     |
|          | sweep the old word, after forwarding, is registered as readout data with a valid |
|          | bit.                                                                             |
+----------+----------------------------------------------------------------------------------+

A read at edge E does not see the writes at E and E+1. The macro gives no defined result for a read
of the word written at the same edge, and the simulation model returns inverted data there on
purpose. The modify step therefore takes the newest of three copies: the write data registered at
the operation's own E2, that registered at its E1, and the SRAM data. The loop is one cycle that
feeds the next operation's modify step, so it cannot be pipelined. Decoding the forwarding selects a
cycle early keeps the address compare out of it.

As a result, a readout returns every operation issued to its word before its own issue edge, and its
order against hits still queued or in the front pipeline is free. The interface gives the rule at
the ports.

==========
Sweep unit
==========

The sweep unit serves the compositor's readout and clears the planes after a core reset.

A request is loaded into the request register (edge E0) when ``rd_req_valid`` and ``rd_req_ready``
are both high. It names one pair of banks and one address, or is out of range. Go for the pair is
raised when the request register holds a request for it and both banks' registered sweep allow bits
are high. Without contention, go is high in the cycle after E0, so the banks issue at E1. Decay mode
comes from CONTROL.DECAY as it is when the request issues. The banks register the old words at E3,
and the sweep unit loads its 64-bit output register at E4 with bank 2k in the low half and bank 2k+1
in the high half. An out-of-range request makes no bank operation and returns a beat of zeros in its
turn.

An output buffer behind the output register keeps every beat while ``rd_ready`` is low. The sweep
unit raises ``rd_req_ready`` only when the buffer can hold every request in flight plus a new one
and the request register did not hold a waiting request at the last edge. The skid holds the one
request accepted behind a waiting one. So backpressure never drops a beat.

The clear walker runs when the core leaves reset. It raises go on every pair with clear operations
at addresses 0 to 511, one a clock, and drops ``clearing`` once the last clear write has been made.
``clearing`` drives STATUS.CLEARING, keeps ``rd_req_ready`` low, makes the pixel input discard
beats, and stops hit generation in S5.

===================
Memory organization
===================

Each SRAM word holds eight 4-bit counts. The two pixels of a beat share a column, so a word holds
eight consecutive levels of one column, and the two banks of a pair alternate with level bit 3. The
two hits of a beat then share a word or fall in different banks of the pair, unless their levels
differ by at least nine. In the vectorscope plane a word holds eight consecutive values of v for one
u.

The planes fill the ten macros exactly. The waveform plane holds 192 by 128 = 24,576 counts, which
is 3,072 words in six banks. The vectorscope plane holds 128 by 128 = 16,384 counts, 2,048 words in
four banks. The block holds 5,120 words in all. A readout beat is the two words at one address of
banks 2k and 2k+1, that is 16 consecutive levels of one column, so the waveform plane reads out in
1,536 beats and the vectorscope plane in 1,024. The map from cells to bank, word and nibble is given
in the Francolin-TRAC Interface document, section Memory map.

=========
Floorplan
=========

Outline
-------

The outline is a 4:1 strip at 45% utilization, counting cells, taps and SRAMs over the core. The
SRAM is 683.1 by 416.5 um, 0.2845 mm² each and 2.845 mm² for ten. The frozen RTL placed 0.612 mm² of
standard cells and 0.076 mm² of taps (run2), so the core needs (0.612 + 0.076 + 2.845) / 0.45 =
7.851 mm². A 4:1 aspect gives a height of 1,401 um, which rounds up to 516 rows (1,403.52 um), and a
width of 5,593.9 um, which the SRAM grid below trims to 5,591.3 um. The core is 7.848 mm², and with a
margin of about 10 um on each side the die is 5,611.54 by 1,425.28 um (8.00 mm²). The outline is
computed by the floorplan script from these areas, so a change of the placed area is made there and
nowhere else.

SRAM rows and channels
----------------------

Five SRAMs stand in a north row (orientation R0) and five in a south row (orientation MX), so the
bottom edge of every macro, with all of port 0, faces a central logic spine. Each row stands about
50 um from the core edge, and the spine takes the rest of the height. The bands from south to north
are listed below.

+----------------+-------------+------------------------------------------------------------------------+
| Band           | Height (um) | Content                                                                |
+================+=============+========================================================================+
| South channel  | 50.0        | Port 1 read-data registers and address of the south macros, ECO        |
|                |             | readout pins                                                           |
+----------------+-------------+------------------------------------------------------------------------+
| South row (MX) | 416.5       | Odd banks 1, 3, 5, 7 and 9                                             |
+----------------+-------------+------------------------------------------------------------------------+
| Spine          | 473.6       | Bank logic, hit bus, freeze path, sweep unit                           |
+----------------+-------------+------------------------------------------------------------------------+
| North row (R0) | 416.5       | Even banks 0, 2, 4, 6 and 8                                            |
+----------------+-------------+------------------------------------------------------------------------+
| North channel  | 46.9        | Port 1 read-data registers and address of the north macros             |
+----------------+-------------+------------------------------------------------------------------------+
| Total          | 1,403.5     |                                                                        |
+----------------+-------------+------------------------------------------------------------------------+

The pins of the macro, on all four edges in the R0 view of its LEF (met3 and met4), are listed
below.

+--------+---------------------------------------------------------------------------------+
| Edge   | Pins                                                                            |
+========+=================================================================================+
| Bottom | ``din0``, ``dout0``, ``wmask0``, ``addr0[1:0]``, ``addr1[8:7]``                 |
+--------+---------------------------------------------------------------------------------+
| Left   | ``addr0[8:2]``, ``csb0``, ``web0``, ``clk0``                                    |
+--------+---------------------------------------------------------------------------------+
| Top    | ``dout1``, ``addr1[1:0]``, ``clk1``                                             |
+--------+---------------------------------------------------------------------------------+
| Right  | ``addr1[6:2]`` (68 to 97 um from the bottom), ``csb1`` (396 um from the bottom) |
+--------+---------------------------------------------------------------------------------+

The channel between each row and the core edge reaches ``dout1``, ``clk1``, ``addr1[1:0]`` and
``csb1``. The read data is registered in that channel and buffered from there, because ``dout1``
drives at most 27.6 fF. The read address reaches both sides of the macro through the channels
between columns.

Columns
-------

Columns 0 to 2 hold the waveform banks of segments 0 to 2, even bank north and odd bank south, and
columns 3 and 4 hold the vectorscope banks. Column 4 is flush with the east core edge. Of the
2,175.8 um that the SRAMs leave free across the strip, 34% goes to the west region and the rest to
the four channels between columns, 358.8 um each. The positions, in core coordinates from the west
edge, are listed below.

+-------------+------------+-----------+------------------------------------------------------------------------+
| Region      | x from     | x to (um) | Content                                                                |
|             | (um)       |           |                                                                        |
+=============+============+===========+========================================================================+
| West region | 0          | 740.6     | Input register and FIFO, conversion, coordinate, router launch,        |
|             |            |           | register file, control port                                            |
+-------------+------------+-----------+------------------------------------------------------------------------+
| Column 0    | 740.6      | 1,423.7   | Banks 0 and 1 (segment 0)                                              |
+-------------+------------+-----------+------------------------------------------------------------------------+
| Channel     | 1,423.7    | 1,782.5   | Read address, bank logic                                               |
+-------------+------------+-----------+------------------------------------------------------------------------+
| Column 1    | 1,782.5    | 2,465.6   | Banks 2 and 3 (segment 1)                                              |
+-------------+------------+-----------+------------------------------------------------------------------------+
| Channel     | 2,465.6    | 2,824.4   | ECO readout pins below it on the south edge                            |
+-------------+------------+-----------+------------------------------------------------------------------------+
| Column 2    | 2,824.4    | 3,507.5   | Banks 4 and 5 (segment 2)                                              |
+-------------+------------+-----------+------------------------------------------------------------------------+
| Channel     | 3,507.5    | 3,866.3   | Read address, bank logic                                               |
+-------------+------------+-----------+------------------------------------------------------------------------+
| Column 3    | 3,866.3    | 4,549.4   | Banks 6 and 7 (vectorscope, u below 64)                                |
+-------------+------------+-----------+------------------------------------------------------------------------+
| Channel     | 4,549.4    | 4,908.2   | Read address, bank logic                                               |
+-------------+------------+-----------+------------------------------------------------------------------------+
| Column 4    | 4,908.2    | 5,591.3   | Banks 8 and 9 (vectorscope, u from 64)                                 |
+-------------+------------+-----------+------------------------------------------------------------------------+

The width adds up as 740.6 + 5 x 683.1 + 4 x 358.8 = 5,591.3 um. Global routing divides the die into
squares of 6.9 um from its origin. The SRAM's pins reach 1.06 um in from its edges, and a pin that
straddles a square's boundary is counted in the square inside the macro, which has no routing
capacity. The SRAM is 99 squares wide and 416.54 um (60 squares and 2.54 um) tall, and the channel
is 52 squares, so the column pitch of 1,041.9 um is 151 squares. Every SRAM therefore cuts 1.27 um
into the squares along its top and bottom edges and 1.38 um into those along its west edge, so that
no pin straddles a boundary. The east core edge is trimmed to that grid, which sets the width above.
Each bank's logic is guided to its macro. The sweep unit sits in the spine at the middle of the strip
(x about 2,796 um from the west core edge), so no readout wire is much longer than half the strip.

Pins
----

Pins are placed on the sides listed below, next to the logic that registers them. The pin counts and
spans are given in the Francolin-TRAC Integration Notes.

+----------------------------+--------------------------------------------------------------+
| Interface                  | Side                                                         |
+============================+==============================================================+
| Pixel input                | North edge, west end (over the west region)                  |
+----------------------------+--------------------------------------------------------------+
| ``core_clk``               | North edge, middle (x about 2,806 um)                        |
+----------------------------+--------------------------------------------------------------+
| Register port,             | West edge                                                    |
| ``ctl_clk``, resets        |                                                              |
+----------------------------+--------------------------------------------------------------+
| Scan                       | West edge                                                    |
+----------------------------+--------------------------------------------------------------+
| Readout request and data   | East edge, or south edge at x about 2,486 to 2,796 um in the |
|                            | ECO revision                                                 |
+----------------------------+--------------------------------------------------------------+

The ECO pin site lies below the channel between columns 1 and 2, in the west half of the strip: it
spans that channel 10 um in from the SRAMs' edges and ends 10 um west of the die's midline, so no
readout pin lies under a south SRAM, whose top-edge routing squares have no vertical capacity. The
x figures above are die coordinates. The base revision places no pin on the south edge and keeps
the site open, which the floorplan check holds, so the ECO moves no other pin. Signals route on met1
to met4, and the power grid uses met4 and met5.

==============================
Power, clock and scan plans
==============================

Power
-----

The supply nets are VPWR and VGND, and the SRAMs' vccd1 and vssd1 are joined to them. The grid has
met1 rails along the standard-cell rows, met4 straps over the standard cells, and met5 straps across
the whole strip that land on the met4 power rings at both ends of every SRAM. The block's power pins
are the met5 straps, 1.6 um wide at a pitch of 27.2 um. The static drop must stay within 3% of
1.60 V, 48 mV, on each rail, with each SRAM taken at 5 mW (50 mW and about 31 mA for ten) and the
standard cells at the activity of the workload run.

The chip grid's drop adds to the block's, so the block keeps 1% of the 3% and leaves the rest to the
top. Each met4 strap drops a via stack to every rail it crosses, and each stack blocks met2 and met3
tracks beside it, where the hit bus and the readout gather cross the spine. The kit's default of
1.6 um straps at 27.14 um dropped 0.048% (run4), so the met4 pitch is set four times wider, at
108.56 um. The rail drop grows with the square of the strap distance, so it stays under 1%, and a
quarter of the stacks remain.

Clock
-----

``core_clk`` enters at the middle of the north edge. Its tree reaches about 8,400 registers and the
20 SRAM clock pins (``clk0`` on the left edge and ``clk1`` on the top edge of each macro). The
farthest sinks lie about 4.2 mm from the root (2,806 um along the strip and 1,404 um across it).
Clock gates are sky130_fd_sc_hd__sdlclkp cells behind ``trac_clock_gate``, with the test enable on
``scan_en``. ``ctl_clk`` enters on the west edge and reaches only the control port's front end.

The tree is built from the floorplan by the flow's own script (``flow/clock_tree.tcl``), from the
sinks up, with every net held to a load of 0.120 pF, wire counted at 0.23 fF a micron, so that a
clkbuf_16 drives it with an edge of about 0.21 ns at ss. The sinks of each clock net (the clock
port's and each clock gate's) are clustered by up to twelve behind a leaf buffer, a clkbuf_8 where
the cluster's load is at most 55 fF and a clkbuf_16 above. Each clock gate drives one clkbuf_16
beside it, which drives a group of the gate's leaves that fits the load limit, and a gate with more
groups is cloned beside itself for each. The ungated leaves are grouped the same way behind a
clkbuf_16, with a clkbuf_4 ahead of each group to stand for the gate, so that gated and ungated
leaves are equally deep. Local drivers each take a cluster of these gates and ahead buffers that
fits the load limit. An H-tree along the middle of the spine takes the clock from a buffer at the
``core_clk`` pin to 16 taps 349 um apart, every tap equally far from the root. A node whose branches
fit one net has one driver; else each branch has a driver of its own at the node and repeaters
along it up to the next node, so that no stage is short. A tap drives its local drivers in parts
that one driver there reaches. A local driver that its tap cannot reach in one stage (the far side
of the west region, the channels beyond an SRAM row) hangs on the lowest node above the tap from
which it is as many stages away as the tap's own local drivers. Sinks beyond an SRAM row are
reached through the nearest column channel, so that no wire of the tree runs over an SRAM. Last,
every leaf that arrives early at ss is delayed by clock buffers toward the latest leaf, the target
being fixed in the first round, and the leaves of the readout port registers are brought up to the
target itself. The tree builder's tree is kept as an option (``CLOCK_TREE=builder``). It balanced
to about 9.7 ns at ss with 1.2 ns of skew (run12c), over the limit below.

Release 1.0's tree (run14) reached 6.43 ns of mean insertion delay at ss, and its clock network
took 40.5 mW of 163.0 mW. Release 1.1 revises the tree from the breakdown below, which
``scripts/clock_breakdown.py`` gives from a database with its parasitics at ss. Release 1.0's
figures are from run15's final database and sign-off parasitics (run15 repeated run14 exactly).
Its path from the pin to a register near the middle of the strip
(``u_sweep/buffer_data[122]``) ran through 19 stages and one balancing cell:

+---------------------------------------------+-------+-----------------+----------+---------------+
| Stage (release 1.0, run15, ss)              | Cells | Net span (um)   | Delay    | Arrival after |
|                                             |       |                 | (ns)     | (ns)          |
+=============================================+=======+=================+==========+===============+
| Buffer at the pin                           | 1     | 353             | 0.274    | 0.337         |
+---------------------------------------------+-------+-----------------+----------+---------------+
| Repeater down the channel to the spine      | 1     | 350             | 0.283    | 0.619         |
+---------------------------------------------+-------+-----------------+----------+---------------+
| H-tree level 4 (1,398 um): driver and three | 4     | 456, 387, 388,  | 1.408    | 2.028         |
| repeaters                                   |       | 391             |          |               |
+---------------------------------------------+-------+-----------------+----------+---------------+
| Level 3 (699 um): driver and two repeaters  | 3     | 453, 245, 242   | 0.980    | 3.008         |
+---------------------------------------------+-------+-----------------+----------+---------------+
| Level 2 (349 um): driver and one repeater   | 2     | 356, 178        | 0.620    | 3.628         |
+---------------------------------------------+-------+-----------------+----------+---------------+
| Level 1 (175 um): driver                    | 1     | 350             | 0.320    | 3.948         |
+---------------------------------------------+-------+-----------------+----------+---------------+
| Tap driver and a repeater                   | 2     | 193, 64         | 0.589    | 4.538         |
+---------------------------------------------+-------+-----------------+----------+---------------+
| Two local drivers                           | 2     | 331, 194        | 0.665    | 5.203         |
+---------------------------------------------+-------+-----------------+----------+---------------+
| Ahead buffer (clkbuf_16) and group buffer   | 2     | 8, 82           | 0.454    | 5.657         |
+---------------------------------------------+-------+-----------------+----------+---------------+
| Balancing cell (clkdlybuf4s25_1)            | 1     | 5               | 0.527    | 6.183         |
+---------------------------------------------+-------+-----------------+----------+---------------+
| Leaf buffer (clkbuf_16) to the register     | 1     | 11              | 0.236    | 6.420         |
+---------------------------------------------+-------+-----------------+----------+---------------+

A clkbuf_16 stage costs 0.24 ns at ss before any load, so the count of stages set the delay more
than the wire did: the per-branch rule of release 1.0 put the first repeater of every branch within
450 um over the driver's branch count, which left 13 stages from the pin to a tap where the wire
needs 9, and the tap's own drivers gave every branch a repeater as soon as one branch was long. The
other paths: the west end of the strip (``u_input/fifo_entry[3]``, gated) ran through 19 stages and
0.347 ns of balancing, the east end (bank 8, gated) 17 stages and 0.843 ns, an SRAM clock pin (bank
8 ``clk0``) 18 stages and 0.850 ns, the latest gated register before balancing (an input FIFO entry,
x = 447 um) 20 stages and none, and the latest ungated one (bank 0's outer channel, ``memory_word``)
21 stages and none. Before balancing the registers arrived from 5.151 to 6.502 ns (mean 5.926 ns).
The target was set by 260 registers that took no balancing cell: 113 input FIFO entries in the west
region, 108 gated bank and colour-matrix registers in the spine and 39 registers of bank 0's outer
channel. Balancing added 0.503 ns to the mean with 1,553 cells. Part of the tail came from the
clustering: sinks inside a column channel were grouped by the point where their way entered the
channel, so that each made a region, and a leaf or gate clone, of its own.

The clock network's power at tt in the workload, from sign-off's per-instance power table, by cell
kind (switching is the power of the nets that the cells drive):

+----------------------------------+--------------------------+--------------------------+
| Kind, mW                         | Release 1.0 (run15)      | Release 1.1 (run18)      |
+==================================+==========================+==========================+
| Leaf buffers                     | 15.11 (1,357 clkbuf_16)  | 10.19 (850 clkbuf_8, 477 |
|                                  |                          | clkbuf_16)               |
+----------------------------------+--------------------------+--------------------------+
| Balancing cells                  | 6.95 (1,553)             | 3.52 (1,120)             |
+----------------------------------+--------------------------+--------------------------+
| Upper-tree drivers (H-tree       | 6.40 (209)               | 5.73 (189: 43 nodes, 50  |
| nodes, taps, local drivers)      |                          | taps, 96 local)          |
+----------------------------------+--------------------------+--------------------------+
| Group buffers and gate drivers   | 4.70 (473)               | 4.69 (420)               |
+----------------------------------+--------------------------+--------------------------+
| Repeaters and the pin buffer     | 3.50 (147)               | 1.37 (40)                |
+----------------------------------+--------------------------+--------------------------+
| Ahead buffers                    | 2.52 (153 clkbuf_16)     | 0.97 (163 clkbuf_4)      |
+----------------------------------+--------------------------+--------------------------+
| Clock gates and clones           | 1.21 (320)               | 0.82 (257)               |
+----------------------------------+--------------------------+--------------------------+
| ``ctl_clk`` tree                 | 0.08                     | 0.08                     |
+----------------------------------+--------------------------+--------------------------+
| All (of which switching)         | 40.46 (13.77)            | 27.38 (11.83)            |
+----------------------------------+--------------------------+--------------------------+

Release 1.1's tree (run18's final database with sign-off's parasitics at ss) takes the same
register through 14 stages:

+---------------------------------------------+-------+-----------------+----------+---------------+
| Stage (release 1.1, run18, ss)              | Cells | Net span (um)   | Delay    | Arrival after |
|                                             |       |                 | (ns)     | (ns)          |
+=============================================+=======+=================+==========+===============+
| Buffer at the pin                           | 1     | 386             | 0.278    | 0.341         |
+---------------------------------------------+-------+-----------------+----------+---------------+
| Repeater down the channel to the spine      | 1     | 323             | 0.299    | 0.640         |
+---------------------------------------------+-------+-----------------+----------+---------------+
| H-tree level 4 (1,398 um): branch driver    | 3     | 477, 475, 443   | 1.107    | 1.747         |
| and two repeaters                           |       |                 |          |               |
+---------------------------------------------+-------+-----------------+----------+---------------+
| Level 3 (699 um): branch driver and one     | 2     | 409, 311        | 0.705    | 2.452         |
| repeater                                    |       |                 |          |               |
+---------------------------------------------+-------+-----------------+----------+---------------+
| Level 2 (349 um): branch driver             | 1     | 358             | 0.366    | 2.818         |
+---------------------------------------------+-------+-----------------+----------+---------------+
| Level 1 (175 um): driver of both taps       | 1     | 202             | 0.349    | 3.167         |
+---------------------------------------------+-------+-----------------+----------+---------------+
| Tap driver                                  | 1     | 303             | 0.329    | 3.496         |
+---------------------------------------------+-------+-----------------+----------+---------------+
| Local driver                                | 1     | 311             | 0.341    | 3.837         |
+---------------------------------------------+-------+-----------------+----------+---------------+
| Ahead buffer (clkbuf_4) and group buffer    | 2     | 5, 83           | 0.502    | 4.339         |
+---------------------------------------------+-------+-----------------+----------+---------------+
| Two balancing cells (clkbuf_2)              | 2     | 4, 3            | 0.335    | 4.674         |
+---------------------------------------------+-------+-----------------+----------+---------------+
| Leaf buffer (clkbuf_8) to the register      | 1     | 9               | 0.188    | 4.862         |
+---------------------------------------------+-------+-----------------+----------+---------------+

Every other path of the breakdown (both ends of the strip, the latest gated and ungated registers
before balancing, an SRAM clock pin, the earliest and the latest register) also runs through 14
tree stages; the west end's input FIFO entries hang on the level-2 node at x = 705 um with three
segments, as deep as a tap's local drivers. Before balancing the registers arrive from 3.949 to
4.872 ns (mean 4.609 ns), and the balancing adds 0.180 ns to the mean with 1,120 cells, 1,105 of
them clkbuf_2. The target is set by 2,214 registers that take no balancing cell, mostly the input
FIFO's gated entries (1,291) and gated bank entries in the spine (845). The registers then arrive
from 4.621 to 4.978 ns (mean 4.789 ns): the balancing was set on placement estimates, on which the
spread was 0.214 ns, and extraction moves each leaf by up to about 0.15 ns.

From release 1.2 the flow balances the leaves again on the routed base. With the spare cells'
flip-flops on the ungated leaves, run19's base read 0.451 ns of register skew at ss on sign-off's
extraction against 0.225 ns on placement estimates at the tree stage: the gated entry registers
of banks 0, 2 and 3 came out up to 0.20 ns later than in release 1.1 and banks 7 to 9 up to
0.11 ns earlier. After the third repair round, ``flow/clock_rebalance.tcl`` reads the project's
ss extraction of the routed database, takes each leaf's registers at the mean of their early and
late arrivals, and moves the leaves outside 0.18 ns of the register mean by editing only the
balancing cells on a leaf's own input: a late leaf loses a ``clkbuf_2`` or has a delay cell
swapped for a faster one, an early leaf has a ``clkbuf_2`` swapped for ``clkdlybuf4s25_1`` or
gains a ``clkbuf_2``. The changed cells are legalized with every other cell locked, only the
changed clock nets are rerouted, and antennas are repaired over the block. It runs twice
(``5_4_balance1`` and ``5_4_balance2``), since the first pass balances on placement estimates of
its own edits. In run20 (release 1.2) the two passes made 19 edits (6 swaps, 9 removals, 4 additions) and took the
base's skew at ss to 0.366 ns with the mean insertion unchanged (4.865 ns); hold at ff fell from
+0.052 to +0.038 ns, on a scan path of bank 8 whose capture leaf was delayed.

Most of the power saved is internal power of the leaf buffers (clkbuf_8 where the load allows),
the balancing cells (fewer, and clkbuf_2 rather than delay cells), the repeaters (stages aligned to
the load limit) and the ahead buffers (clkbuf_4).

Both SDCs limit the clock path to 0.22 ns of transition. The sign-off limits clock pins to 150 ps at
the typical corner, and a leaf edge of 0.22 ns at ss is about 0.14 ns there. The tree's targets are
listed below. They are held on the final database of each revision by the project's clock-tree
check, at every corner and mode, and the clock power from sign-off's power report.

+-----------------------------------------+---------------------------------------------------+
| Item                                    | Target                                            |
+=========================================+===================================================+
| Mean register insertion delay, ss       | At most 5.0 ns (tt and ff reported)               |
+-----------------------------------------+---------------------------------------------------+
| Register skew within ``core_clk``, ss   | At most 0.40 ns on the base, 0.5 ns on the ECO    |
|                                         | revision                                          |
+-----------------------------------------+---------------------------------------------------+
| SRAM clock pins                         | Within 0.5 ns of the register mean                |
+-----------------------------------------+---------------------------------------------------+
| Transition at every pin of the tree     | Within the SDC's clock-path limit                 |
+-----------------------------------------+---------------------------------------------------+
| Readout port registers (the sweep       | No earlier against the register mean at ss than   |
| unit's registers that capture the       | in release 1.0: -0.089 ns on the base, -0.103 ns  |
| readout inputs or launch its outputs)   | on the ECO revision (run14, read on run15)        |
+-----------------------------------------+---------------------------------------------------+
| Clock network power, tt, workload       | At most 36 mW                                     |
+-----------------------------------------+---------------------------------------------------+

The readout inputs are timed from the register mean arrival, so a readout register that arrives
early takes setup slack from the ECO revision, which can move neither the tree nor the latency.

Scan
----

Full scan uses eight chains, stitched by location after global placement. A chain never crosses a
clock domain, so the ``ctl_clk`` registers form one chain and the ``core_clk`` registers the other
seven, 1,200 or 1,201 registers each in run1 (the ``ctl_clk`` chain holds 60). One load at the 40 ns
shift period then takes about 48 us. Each chain ends on a register with a reset, so that
``scan_out`` is known once the reset has acted. The
SRAMs and the clock-gate latches are not in the chains. In shift mode ``scan_en`` makes every clock
gate pass its clock, and ``scan_mode`` bypasses the reset synchronizers so that the resets are
driven from the pins. Until stitching, ``scan_out`` is tied low in the RTL.

Spare cells
-----------

From release 1.2 (stepping A0) the block carries spare cells, so that a change found after the base
layers are fixed costs only metal masks. A change made in metal can neither add a cell nor upsize
one, so the spares stand in clusters close to the logic, each with the gates that a patch needs, at
drives that reach the next cluster. The flow places them after global placement by one rule,
before the scan chains are stitched and the clock tree is built:

- The core is divided into squares of 150 um. A square whose placed logic covers at least 1% of its
  area gets a cluster at its centre, and so does every square whose centre lies in the ECO
  revision's readout channel (between the second and third SRAM columns, south of the spine), which
  holds no logic in the base. A centre inside an SRAM's 10 um halo moves to the nearest edge of the
  halo.
- Every cluster holds the cells of the next table. A tie cell drives every gate input, diode and
  flip-flop data input low and the reset pins high. Outputs are open. Gates, ties and diodes are
  held by ``dont_touch``. The flip-flops are left free, because the tree builder stops on a
  ``dont_touch`` sink.
- Clusters in a square that holds control-port registers get a second pair of flip-flops on
  ``ctl_clk``.

The cluster contents are listed below.

+--------------------+------------------------------+--------------------------------------------+
| Cells              | Master                       | Use                                        |
+====================+==============================+============================================+
| ``_nand2``         | ``nand2_2``                  | Logic                                      |
+--------------------+------------------------------+--------------------------------------------+
| ``_nor2``          | ``nor2_2``                   | Logic                                      |
+--------------------+------------------------------+--------------------------------------------+
| ``_inv0``, ``_inv1`` | ``inv_2``                  | Logic, and the data and output inversion   |
|                    |                              | that makes a set register of a reset one   |
+--------------------+------------------------------+--------------------------------------------+
| ``_mux2``          | ``mux2_2``                   | Select, or an XOR with an inverter         |
+--------------------+------------------------------+--------------------------------------------+
| ``_xor2``          | ``xor2_2``                   | Compare and parity                         |
+--------------------+------------------------------+--------------------------------------------+
| ``_a21o``          | ``a21o_2``                   | AND-OR                                     |
+--------------------+------------------------------+--------------------------------------------+
| ``_o21a``          | ``o21a_2``                   | OR-AND                                     |
+--------------------+------------------------------+--------------------------------------------+
| ``_buf``           | ``buf_4``                    | Long patch nets                            |
+--------------------+------------------------------+--------------------------------------------+
| ``_diode0``, ``_diode1`` | ``diode_2``            | Antenna repair of a patch net              |
+--------------------+------------------------------+--------------------------------------------+
| ``_dfrtp``         | ``sdfrtp_2``                 | Register with an asynchronous reset low    |
+--------------------+------------------------------+--------------------------------------------+
| ``_dfxtp``         | ``sdfxtp_2``                 | Register without reset                     |
+--------------------+------------------------------+--------------------------------------------+
| ``_tie``           | ``conb_1``                   | Ties, nets ``_low`` and ``_high``          |
+--------------------+------------------------------+--------------------------------------------+

Every cell is named ``spare_NNN`` followed by its suffix, where NNN numbers the cluster. The RTL also
has registers with an asynchronous set (53 of them), and a set register is built from ``_dfrtp``
with ``_inv0`` on its data and ``_inv1`` on its output.

The pitch follows from the weakest spare's drive at ss under the SDC's 0.75 ns transition limit.
From the ss Liberty at an input transition of 0.3 ns, ``xor2_2`` reaches 0.75 ns at 38 fF and
``nor2_2`` at 42 fF; ``mux2_2``, ``nand2_2``, ``a21o_2``, ``o21a_2``, ``inv_2`` and the flip-flops at
90 fF or more, and ``buf_4`` at 173 fF. Routed signal wire carries 0.195 fF/um at ss (run18's 914.2 pF
over 4,692,871 um), so with about 5 fF of input pins ``xor2_2`` drives about 170 um, ``nor2_2`` about
190 um, the other gates and the flip-flops over 430 um and ``buf_4`` about 860 um. Any logic cell in a
square with a cluster is within 150 um (Manhattan) of it, and neighbouring clusters are 150 um apart,
so every patch net within a square or to the next cluster is within the reach of the cell that
drives it, and longer nets take the cluster's buffer. The squares under 1% hold scattered repeaters
and port buffers only.

Every spare flip-flop is a clock sink from the start, because the tree is frozen in any later
change. The core ones hang on ungated leaves of ``core_clk`` and count in the skew, insertion delay
and clock power of the tree; the project's clock-tree check fails unless each cluster's two core
flip-flops are ungated ``core_clk`` sinks and the control ones are on ``ctl_clk``. Each spare
flip-flop is in a scan chain, with its test enable on ``scan_en``, so its state can be loaded and
observed. Sign-off's structure check finds no unread input, constant output or undriven net on the
spares (their outputs have no net), and it refuses an ``[[allow]]`` entry that matches no finding,
so the configuration lists none for them.

In run19 the rule placed 143 clusters of 2,008 cells (2.4% of the final base's 83,371 cells), 292 of them
flip-flops, 286 on ``core_clk`` and 6 in three clusters on ``ctl_clk``; run20 (release 1.2) placed the
same clusters. The clusters' places are shown below in red, over the other cells in grey and the SRAMs in blue.

.. figure:: ../runs/run19/spares.png
   :width: 100%

   Spare clusters in run19's final base

Each cluster's nearest neighbour stands 149 to 154 um away. Of the final base's 77,558 logic and
tree cells (taps, fill and decap aside), the median distance to the nearest cluster is 74 um and 99%
lie within 161 um. The 849 cells over 150 um are repeaters on long wires (541), port and hold
buffers, tree cells, and 83 cells of the router and sweep unit that stand in the gaps between bank
pairs, where the squares hold under 1% of logic.

=======
Budgets
=======

The main budgets and their margins are listed below and derived in the subsections that follow.

+--------------------+----------------------------+--------------------------------------+--------------------------------+
| Item               | Target                     | Design                               | Margin                         |
+====================+============================+======================================+================================+
| Throughput         | 148.5 Mpixel/s (1080p60)   | 165 Mpixel/s at one beat a clock     | Freeze in up to 10% of clocks  |
+--------------------+----------------------------+--------------------------------------+--------------------------------+
| Line timing        | 1,222 clocks a line        | 960 beats in 1,066 clocks, 156       | About 35 frozen clocks in a    |
|                    |                            | clocks of blanking                   | row                            |
+--------------------+----------------------------+--------------------------------------+--------------------------------+
| Pixel input        | 4.85 ns input delay        | Input register at the pins           | 6.91 ns inside                 |
+--------------------+----------------------------+--------------------------------------+--------------------------------+
| Readout ports      | 4.85 ns in and out         | Registers in the sweep unit, about   | 6.91 ns each way               |
|                    |                            | 2.9 mm of route                      |                                |
+--------------------+----------------------------+--------------------------------------+--------------------------------+
| Readout ports, ECO | 6.06 ns in, 6.67 ns out    | Same registers, about 0.8 mm of      | 5.70 ns in, 5.09 ns out        |
|                    |                            | route                                |                                |
+--------------------+----------------------------+--------------------------------------+--------------------------------+
| Register port      | 18 ns in and out           | Registers at the west edge           | 21.64 ns each way              |
+--------------------+----------------------------+--------------------------------------+--------------------------------+
| Hit bus and freeze | One cycle across about 4.8 | Register to register                 | About 3 ns of wire in 11.76 ns |
|                    | mm                         |                                      |                                |
+--------------------+----------------------------+--------------------------------------+--------------------------------+
| Bank modify loop   | One cycle                  | Forwarding selects decoded a cycle   | About 10 ns estimated in 11.76 |
|                    |                            | early                                | ns                             |
+--------------------+----------------------------+--------------------------------------+--------------------------------+
| Readout latency    | 6 cycles                   | 5 cycles at the interface            | 1 cycle                        |
+--------------------+----------------------------+--------------------------------------+--------------------------------+
| IR drop            | 3% per rail (48 mV)        | Grid fed from the met5 straps        | Measured at sign-off           |
+--------------------+----------------------------+--------------------------------------+--------------------------------+
| Cells              | About 36,000               | 35,400 at ``QUEUE_DEPTH`` 8          | Set at first synthesis         |
+--------------------+----------------------------+--------------------------------------+--------------------------------+

Throughput
----------

Two pixels a clock at 82.5 MHz give 165 Mpixel/s. 1080p60 carries 2,200 by 1,125 pixels a frame at
60 frames a second, 148.5 Mpixel/s, which is 90% of that capacity. The capacity run therefore passes
while the front pipeline is frozen in no more than 10% of its clocks. The pipeline freezes only when
a bank's queue is nearly full, which needs more hits in different words of one bank than the bank
can issue, or sweeps that take its issue slot.

Line timing
-----------

A 1080p60 line lasts 2,200 / 148.5 MHz = 14.81 us, which is 1,222 core clocks. Its 1,920 active
pixels are 960 beats, which arrive over 1,066 clocks, nine beats in every ten clocks, and are
followed by 156 clocks of blanking. During the active part each frozen clock adds 0.9 beat to the
FIFO and each running clock removes 0.1, so an empty FIFO fills after about 35 frozen clocks in a
row (32 / 0.9). Over any window of W clocks with F of them frozen, the FIFO overflows only when F
exceeds 32 + 0.1 W. When nothing freezes, the blanking empties a full FIFO with 124 clocks to spare,
so each line starts with an empty FIFO.

Port budgets
------------

The time left inside the block is the period less the external delay and the 0.36 ns setup
uncertainty. This gives 12.12 - 4.85 - 0.36 = 6.91 ns for the pixel input and for each direction of
the base readout ports. The ECO leaves 5.70 ns for the readout inputs and 5.09 ns for the outputs,
and 21.64 ns remain on the register port. At a repeated-wire delay of about 0.6 ns per mm at ss (3
ns over the 4.8 mm hit bus), the base readout route of about 2.9 mm takes about 1.8 ns and the ECO
route of about 0.8 mm about 0.5 ns. The output budgets also carry the clock insertion delay to the
sweep unit's output register.

Hit bus and freeze
------------------

The launch register at the east side of the west region drives hits to the bank input registers of
column 4, about 4.8 mm away, in one cycle. At ss this is about 3 ns of repeated wire out of 11.76
ns. The freeze path spans the same distance from the occupancy registers of any bank to the
clock-gate enables of the front pipeline and to the valid bits of every bank input register, with
one gate after the OR.

Modify loop
-----------

The modify step has 12.12 - 0.36 = 11.76 ns. It contains the forwarding select of three copies,
eight 4-bit saturating adds, the decay and clear options and the write-data mux to port 0. The first
Liberty estimate at ss put it at about 10 ns with the address compare inside the loop. The compare
is now decoded in the issue stage from registered addresses and registered at E2, which leaves about
1.8 ns of margin before that saving. Placed timing of the loop is reported with the trial netlist.

Readout latency
---------------

A request accepted at E0 has its beat in the output register at E4, and the compositor takes it at
E5. The latency at the interface is five cycles against the bound of six, and neither revision may
add a stage. The edge table is given in the Francolin-TRAC Interface document, section Readout
latency.

IR drop
-------

The limit is 3% of 1.60 V, 48 mV, on each rail, measured from the block's met5 pins. The SRAMs draw
about 31 mA at 5 mW each. The standard-cell current comes from the workload run's activity. The chip
top's own drop to those pins adds to the block's, so the top budgets it separately.

Queue depth and size
--------------------

``QUEUE_DEPTH`` is set at the first synthesis to the value within 4 to 16 that brings the block
nearest the planned size, and that value must also pass the capacity run. Each entry holds a 9-bit
address and eight 4-bit increments, 41 bits, and costs about 220 cells with its clock gate, write
steering and address compares. The planned and synthesized cells by unit are listed below. The
synthesized figures are those of run ``run1`` (Yosys through the flow at ``QUEUE_DEPTH`` 7, counted
by ``flow/cell_count.py``), buffers and tie cells included.

+--------------------------------+---------------+-------------------+
| Unit                           | Planned cells | Synthesized cells |
+================================+===============+===================+
| ``trac_input``                 | 3,000         | 4,675             |
+--------------------------------+---------------+-------------------+
| ``trac_convert``               | 5,000         | 15,559            |
+--------------------------------+---------------+-------------------+
| ``trac_coordinate``            | 800           | 339               |
+--------------------------------+---------------+-------------------+
| ``trac_router``                | 600           | 353               |
+--------------------------------+---------------+-------------------+
| ``trac_bank`` (ten)            | 23,000        | 39,042            |
+--------------------------------+---------------+-------------------+
| ``trac_sweep``                 | 1,500         | 2,802             |
+--------------------------------+---------------+-------------------+
| ``trac_registers``,            | 1,500         | 1,320             |
| ``trac_control_port``          |               |                   |
+--------------------------------+---------------+-------------------+
| Total (with reset synchronizers| 35,400        | 64,115            |
| and top-level buffers)         |               |                   |
+--------------------------------+---------------+-------------------+

Of the 64,115 cells, 9,428 are buffers and 26 are tie cells. The synthesis maps for delay with
plain adders (the flow's ``ABC_AREA``, an empty adder map and ``-noabc``), which the conversion stage
needs to meet 12.12 ns at the slow corner and which costs cells. The conversion stage is therefore
three times its plan. The banks are 70% over theirs, with about 1,150 fixed cells per bank beside
the queue.

The depth was measured with the top-level testbench at each value from 4 to 16. At depths 4 and 5
a sweep that meets a hit asserts the freeze at once, because one queued entry already leaves fewer
than four free, so the FIFO fills and beats are dropped in the workload run. The counts stay correct
(with the FIFO enlarged in a scratch copy the workload and luma runs pass exactly at depth 4), but
depth 4 reaches only 91.65 Mpixel/s in the capacity run and depth 5 149.98. At depth 6 the capacity
run passes (164.68 Mpixel/s) but the two-word conflict run of the ``hazards`` test fills the FIFO,
because three queued entries then assert the freeze. Depth 7 is the smallest at which every run
passes, so it is the nearest to the planned size that keeps the coalescing headroom of the plan.
The figures are listed below.

+--------------------------------+----------------+-----------------+
| Item                           | Planned        | First synthesis |
+================================+================+=================+
| ``QUEUE_DEPTH``                | 8              | 7               |
+--------------------------------+----------------+-----------------+
| Cells at that depth            | 35,400         | 64,115 (65,510  |
|                                |                | at depth 8)     |
+--------------------------------+----------------+-----------------+
| ``FIGURE mpixel_per_s``        | At least 148.5 | 165.00          |
| (capacity run)                 |                |                 |
+--------------------------------+----------------+-----------------+

============
Verification
============

The specification and a Python reference model come before the RTL. The model applies the conversion
bit exactly, generates the same hits and keeps both planes. The top-level testbench is self-checking
and is written from this specification and the Francolin-TRAC Interface document, independently of
the RTL. Each unit also has its own bench (Verilator) with the behavioural models of the SRAM and
the clock gate, and the bank's bench runs at ``QUEUE_DEPTH`` 4, 8 and 16.

Figures
-------

Two runs of the top-level testbench print the figures that the sign-off goals read. They are defined
below.

+-----------------------------+----------+------------------------------------------------------------------------+----------------+
| Figure                      | Run      | Definition                                                             | Goal           |
+=============================+==========+========================================================================+================+
| ``FIGURE mpixel_per_s X``   | capacity | X = 165 x (offered - dropped) / offered, where offered is the 34,560   | At least 148.5 |
|                             |          | beats of 36 lines sent back to back, a beat every clock with no        |                |
|                             |          | blanking, and dropped is DROPPED read through the register port after  |                |
|                             |          | the last beat                                                          |                |
+-----------------------------+----------+------------------------------------------------------------------------+----------------+
| ``FIGURE fifo_overflows N`` | workload | N is DROPPED read through the register port after the last of 36 lines | 0              |
|                             |          | at 1080p60 line timing                                                 |                |
+-----------------------------+----------+------------------------------------------------------------------------+----------------+

The workload run sends 36 lines of 1,222 clocks, each with 960 active beats spread over 1,066 clocks
as nine beats in ten clocks followed by blanking. Twelve lines each carry colour bars, ramps and
camera content. The camera lines are 12 rows of a synthetic outdoor scene: a sky gradient, grass with
texture of ±70 codes (±220 in the left 500 pixels), 24 coloured shapes, a picket fence of 2-pixel
posts and noise of ±12 codes, from seed 0x7A5C0DE5. Parade mode and the
vectorscope are on, and the compositor requests a readout beat on every clock. The run also prints
the peak FIFO occupancy from FIFO_PEAK, and its activity is used for power. The capacity run sends
the same 36 lines with the same settings, back to back. The 32 beats that the FIFO can hold at the
end bias its figure by under 0.1% (32 / 34,560).

Runs
----

The testbench has the runs listed below. Directed runs keep every count below 15, so that saturation
cannot hide a lost hit. In every run, both planes are compared exactly with the model after the
pipeline drains with the sweep stopped. While the sweep runs, each readout beat is checked against
the order rule of the Francolin-TRAC Interface document.

+--------------------+----------------------------------------------------------+----------------------------------------------+
| Run                | Stimulus                                                 | Covers                                       |
+====================+==========================================================+==============================================+
| workload           | 1080p60 line timing, 36 lines, readout on every clock    | No FIFO overflow, order rule under load,     |
|                    |                                                          | power activity                               |
+--------------------+----------------------------------------------------------+----------------------------------------------+
| capacity           | The same lines, one beat every clock                     | Throughput figure at the chosen depth        |
+--------------------+----------------------------------------------------------+----------------------------------------------+
| hit order          | Two hits to one word and to one nibble in a clock, three | Merge, coalescing, forwarding from both      |
|                    | operations in a row to one word, a sweep between hits to | writes in flight, order rule                 |
|                    | one word, two readouts of one word back to back          |                                              |
+--------------------+----------------------------------------------------------+----------------------------------------------+
| pair readout       | Readout of one pair back to back over colour bars, then  | Sweep allow, queue priority under freeze, no |
|                    | continuous readout of one pair                           | overflow                                     |
+--------------------+----------------------------------------------------------+----------------------------------------------+
| freeze             | Freeze raised by one bank while other banks hold hits in | No hit presented twice                       |
|                    | their input registers                                    |                                              |
+--------------------+----------------------------------------------------------+----------------------------------------------+
| overflow           | FIFO full over line-boundary beats, a write to DROPPED   | Start flags carried, end flags discarded,    |
|                    | in the clock of a drop                                   | DROPPED and FIFO_PEAK rules                  |
+--------------------+----------------------------------------------------------+----------------------------------------------+
| core reset         | Core reset alone in mid-traffic at 160 ns, a pixel beat, | Clear, port blocking, start-flag rule after  |
|                    | a readout request and a register write in the first      | reset                                        |
|                    | cycle after the reset and after the clear, ENABLE        |                                              |
|                    | written during the clear                                 |                                              |
+--------------------+----------------------------------------------------------+----------------------------------------------+
| register port      | Each reset alone and both together at 160 ns, asserted   | ``ctl_ack`` rules, no repeated write, no     |
| resets             | in each ``ctl_clk`` cycle of a read and of a write, from | other data                                   |
|                    | a random point in traffic                                |                                              |
+--------------------+----------------------------------------------------------+----------------------------------------------+
| readout latency    | Uncontended requests to both planes, ``rd_ready`` held   | Five-cycle latency, word layout, no lost     |
|                    | low at random, out-of-range indexes                      | beat, zeros in order                         |
+--------------------+----------------------------------------------------------+----------------------------------------------+
| conversion         | Matrix, gain and offset corners, clamps, luma, parade    | Bit-exact arithmetic, coordinate rules,      |
|                    | and vectorscope maps, every register                     | register map and defaults                    |
+--------------------+----------------------------------------------------------+----------------------------------------------+

Model checking
--------------

The bank pipeline, whose state a pipeline reads and later writes, is model-checked cycle by cycle
with Murphi (rumur, run by ``make model``). The model holds the issue priority, the queue with
coalescing, the forwarding from both writes in flight, the sweep allow and the freeze request
exactly as stated in section `Banks`_, for one bank pair at the smallest size at which operations
collide. It checks that every hit is counted once, that readouts follow the order rule, and that
neither the freeze nor a waiting sweep can last indefinitely once hits stop. Each counterexample
becomes a directed test.

Two models are run. The pipeline model holds one bank pair at depths 4 and 5 (one word of bank 0
carries data as a version number, bank 1 is modelled by its occupancy, and the other eight banks
appear only as a free freeze input). The message model holds the path from the request register
through the banks to the output buffer, in which a readout word that no request expects is an
error. Their sizes and results are listed below.

+----------------+---------------------------------------------+-----------+--------+
| Model          | Size                                        | States    | Time   |
+================+=============================================+===========+========+
| pipeline, 4    | depth 4, two nibbles, counts modulo 3       | 1,063,488 | 25 s   |
+----------------+---------------------------------------------+-----------+--------+
| pipeline, 5    | depth 5, one nibble, two readouts on the    | 1,335,036 | 42 s   |
|                | pair in a row at most                       |           |        |
+----------------+---------------------------------------------+-----------+--------+
| messages       | two request slots, six output slots, two    | 11,451    | 1 s    |
|                | clear words                                 |           |        |
+----------------+---------------------------------------------+-----------+--------+

The models fixed the following rules, each of which fails its check when it is changed (``make
model-variants`` flips one constant in each of sixteen variants):

* The freeze request and the sweep allow bit must be loaded from the occupancy after the same edge.
  Loaded one clock later, the queue overflows at depths 4 and 5.
* A sweep is allowed only below two queued entries and with no freeze request. Without the freeze
  term the freeze persists at depth 4. Allowing a sweep only on an empty queue starves the readout
  at depth 5, because one new operation a clock keeps one entry queued.
* Forwarding needs both writes in flight, newest first, and the readout word must be the forwarded
  old word.
* The input register must clear its valid bits under freeze, or hits are counted twice.
* A hit coalesces into any queued entry of its word except the head that issues in the same clock.
* The request path needs a skid entry, an out-of-range zero beat must pass through the same delay as
  a bank beat, a clear operation raises no readout valid, and ``rd_req_ready`` must count the beats
  in flight as well as the output buffer (six beats in all).

Under a readout of one pair on every clock, a queued hit and a waiting request can both wait as
long as that traffic lasts: from depth 5 a queued entry waits while the pair is swept, and from depth
6 a request can wait indefinitely while the partner bank holds two entries and receives one new
operation a clock. The latency bound therefore holds only without contention. Saturation and the
decay arithmetic, the front pipeline, reset and the clear walker in the pipeline model, and depths
above 5 are not modelled. They are covered by simulation.

Other checks
------------

A scan shift simulation passes a pattern through every chain of the netlist. A short four-state
simulation (Icarus) checks that no control output is unknown after reset. A check in CI holds the
placed design to the floorplan and scan targets (utilization, keep-outs, pin sides, macro
orientation, chains and routing layers). The installed ``signoff`` command covers the testbench on
RTL and netlists, coverage and mutants, equivalence, clock-domain crossings, timing in both modes,
layout, power grid and IR drop. The uncontended readout latency is measured by the readout latency
run in both revisions.

Surviving mutants
-----------------

The testbench catches 27 of the 30 drawn mutants and 19 of the 20 in control logic, above the bars of
26 and 14. The equivalence check of the ``signoff`` command starts from all-zero registers and left
the four survivors below undecided. Three of them are proven equivalent by the proofs in
``tests/formal``, which ``make formal`` runs. The fourth changes a timing
that the specification leaves free, so no check written from it can catch the mutant.

Each proof is a miter of the original unit against a copy that the make target mutates from the RTL.
Both copies share their inputs and start from the same power-up state. The reset pin is low at
power-up and free afterwards, and it reaches the unit through the RTL reset synchronizer. One solver
step is half a ``core_clk`` period, so a register clocked by the falling edge is modelled as built.
The copies are compared at every port and at the SRAM pins, and one stream of SRAM read data serves
both. Assertions that relate every register of the two copies are proven together with the ports by
k-induction over 12 steps (SymbiYosys, yosys-smtbmc with Yices). The proofs hold in functional mode
(``scan_mode`` and ``scan_en`` low) and in zero delay.

The proofs assume the facts below about the surroundings of each unit. The facts are proven on the
top level, where the pixel input, the colour conversion, the register file, the control port and the
SRAMs are cut to free outputs.

+--------------------------------------------------------------------+--------------------------------+
| Fact on the top level                                              | Assumed by                     |
+====================================================================+================================+
| While ``clearing`` is high, every bank allows a sweep.             | ``clear_step``                 |
+--------------------------------------------------------------------+--------------------------------+
| While the core is in reset, the go of every pair is high, no hit   | ``queue_empty``, entry clock   |
| is valid, the freeze is low, and the sweep address, clear and      |                                |
| decay hold their reset values.                                     |                                |
+--------------------------------------------------------------------+--------------------------------+
| Out of reset, the bank inputs change only at a rising edge of      | ``queue_empty``, entry clock   |
| ``core_clk``.                                                      |                                |
+--------------------------------------------------------------------+--------------------------------+
| The freeze includes the request of every bank, and a pair sweeps   | ``queue_empty``, entry clock   |
| only where both banks allow it.                                    |                                |
+--------------------------------------------------------------------+--------------------------------+

The findings for the four mutants are given below.

+--------------------------------------------+-------------------------------------------------------+
| Mutant                                     | Finding                                               |
+============================================+=======================================================+
| ``clear_step`` stuck at 1 in the sweep     | Proven equivalent. No hit is counted while            |
| unit's ``clear_done``                      | ``clearing`` is high, so during the clear every queue |
|                                            | is empty and every pair allows a sweep, and           |
|                                            | ``clear_step`` is 1 wherever ``clear_done`` reads it. |
|                                            | After the last clear write the request register stays |
|                                            | empty until ``clearing`` has fallen, and from then on |
|                                            | ``clear_done`` only feeds ``clearing``, which stays   |
|                                            | low.                                                  |
+--------------------------------------------+-------------------------------------------------------+
| Clock of the gate of queue entry 3 in bank | Proven equivalent in zero delay. The entry loads at   |
| 4 inverted                                 | the falling edge what the original loads at the next  |
|                                            | rising edge, and the early value is never used: a new |
|                                            | entry is not yet valid, a coalescing write keeps the  |
|                                            | address, the head that issues takes no write because  |
|                                            | the occupancy stays at 5 or below, and a sweep        |
|                                            | ignores the increment it reads. The half-period paths |
|                                            | from the entry are left to timing.                    |
+--------------------------------------------+-------------------------------------------------------+
| First stage of the core-state synchronizer | Timing left free. The done synchronizer leaves reset  |
| in the register port stuck at 1            | one ``ctl_clk`` edge early, so after a core reset     |
|                                            | ``ctl_ack`` can rise at the fourth edge after         |
|                                            | ``core_rst_n`` rises instead of the fifth (7 of 31    |
|                                            | acknowledges in the reset runs). The specification    |
|                                            | bounds that edge only by the two synchronizers.       |
+--------------------------------------------+-------------------------------------------------------+
| ``queue_empty`` of bank 7 not reset        | Proven equivalent. During a core reset the go of      |
|                                            | every pair is high and the occupancy is zero, so the  |
|                                            | register loads 1 at the first ``core_clk`` edge of    |
|                                            | the reset, which the reset synchronizer always gives. |
|                                            | Without the sweep the occupancy would wrap to 7 and   |
|                                            | the register would keep a 0.                          |
+--------------------------------------------+-------------------------------------------------------+

The unit testbenches fail on all three proven mutants, because they drive their unit outside the
conditions of the block. The bank testbench drives its inputs at the falling edge and holds no sweep
through the reset, and the sweep testbench withholds the allow during the clear.

The proofs and their run times are listed below. Each script also fails with a counterexample on a
second mutant that breaks what it proves (``make formal-fail-demo``).

+------------------+----------------+-------+--------------------------------------------------+
| Proof            | Unit           | Time  | Fails on                                         |
+==================+================+=======+==================================================+
| ``clear_step``   | ``trac_sweep`` | 12 s  | last-address term of ``clear_done`` stuck at 1   |
+------------------+----------------+-------+--------------------------------------------------+
| entry clock      | ``trac_bank``  | 11 s  | clock of the gate of entry 3 stuck at 0          |
+------------------+----------------+-------+--------------------------------------------------+
| ``queue_empty``  | ``trac_bank``  | 19 s  | ``occupancy`` not reset                          |
+------------------+----------------+-------+--------------------------------------------------+
| top-level facts  | ``trac``       | 3 s   | ``sweep_allow`` reset to 0                       |
+------------------+----------------+-------+--------------------------------------------------+

==============
Change history
==============

Releases up to 1.2 are stepping A0, built from the RTL frozen at commit ``5fbe714``, and every
section above this one describes stepping A0. Release 1.3 is stepping A1, which adds specification
change 1 and nothing else. The steppings are listed below.

+-----------+----------+--------------------------------------------------------------------+
| Release   | Stepping | Change                                                             |
+===========+==========+====================================================================+
| Up to 1.2 | A0       | Base design. CONTROL bit 3 is unused.                              |
+-----------+----------+--------------------------------------------------------------------+
| 1.3       | A1       | Specification change 1, vectorscope magnification (VZOOM)          |
+-----------+----------+--------------------------------------------------------------------+

Specification change 1 (stepping A1)
------------------------------------

Stepping A1 magnifies the vectorscope plane by two about its centre while VZOOM is 1, so that chroma
within 256 codes of 512 fills the plane. VZOOM is CONTROL bit 3, listed below as it is in stepping
A1. Stepping A0 leaves the bit unused.

+------+-------+--------+---------+------------------------------------------------------+
| Bits | Field | Access | Default | Meaning                                              |
+======+=======+========+=========+======================================================+
| 3    | VZOOM | rw     | 0       | 1 magnifies the vectorscope by two about its centre  |
+------+-------+--------+---------+------------------------------------------------------+

The mapping, its edge codes and the effect of a write while ENABLE is 1 are given in the
Francolin-TRAC Interface document, section Vectorscope magnification (stepping A1).

The change is made in metal on spare cells, so its logic is the least that the mapping needs.
``trac_registers`` gains the register ``vector_zoom``, reset asynchronously to 0 like the other
CONTROL bits, written from bit 3 of a CONTROL write and read back at bit 3. In ``trac_coordinate``,
bits 5:0 of each coordinate select between bits 8:3 of the converted component and the magnified
bits, which are bits 7:2 where bits 9 and 8 of the component differ, and bit 9 repeated where they
agree. Bit 6 is bit 9 of the component in both modes, so it has no select. Each coordinate therefore
needs one XOR gate and two 2:1 selects for each of its six lower bits. ``vector_zoom`` drives the
coordinate stage directly, as ``vector_enable`` does, and every register name of stepping A0 is kept.

For stepping A1 the RTL, model and testbench of stepping A0 stay frozen, and those of stepping A1
are kept as patches in ``eco/vzoom``. ``make vzoom-copy`` applies them to a copy of ``rtl``, ``tb``, ``model`` and
``tests/cases`` in ``build/vzoom``, generates the copy's cases with the patched model, and fails if
any case of stepping A0 changes. The copy's design description is ``eco/vzoom/design.json`` and its
sign-off configuration ``signoff/trac_a1.toml``. ``make vzoom-ci`` runs the unit benches and the
function checks of ``signoff`` on the copy. Stepping A1 is deferred: its make fragments
(``eco/vzoom/vzoom.mk``, ``eco/vzoom/a1.mk``) are included, and CI ran ``make vzoom-ci``, at commit
``4476e59`` on release 1.2's A0; the build and CI leave them out now, and the register port mend
changed the RTL that the patches apply to.

Mapping onto stepping A0
------------------------

Stepping A1's layout is each revision's stepping A0 final database with ``eco/vzoom/metal.tcl``
patched onto its spare cells by the metal-only ECO (Francolin-TRAC Metal-only ECO flow document).
The patch file takes spares where they stand and joins their pins to A0's nets; it adds, moves or
resizes no cell. Its nets were found by simulating A0's netlist against the RTL, and each is named in
the file with the function it carries.

Stepping A0's netlist has no bit 2 of Cb out or Cr out: synthesis dropped the output register bits
that stepping A0 never reads, and with them the sum bit of the offset adder. The patch builds each
again beside A0's adder: bit 2 of the total is the exclusive-or of the operands' bit 2 and the carry
into bit 2, and the clamped bit is 0 where the total is negative and 1 where it is 1024 or more,
for which A0 holds a net of "negative" and one of "negative or 1024 and over". For Cr the sum is
the xor2 of A0's two nets of the operands' exclusive-or and the carry. For Cb, whose adder nets come
from an xor2_1 and an o21ai_1 that cannot take a load 50 to 110 um away within the slew limit, the
exclusive-or is made again from the two operand registers and the carry as the complement of an
o21a of the o21ai's three inputs, and "negative" is taken after A0's buffer on it. A spare
``sdfxtp`` near the coordinate's bit 0 holds the bit, with a spare mux of its own cluster that
loads it while the output register's clock gate is open, as the output register would.

Each chroma output register is an sdfxtp_1 whose net A0's sign-off left little room, so each of
C[3] to C[8] is taken by one driver in the cluster beside its register (buf_4, an o21a or a21o or
mux2 wired as a buffer, or two inverting gates in a row), at most six a cluster, and the driver
feeds the bits, at most six a cluster and three in the cluster beside each C[9] register, which
makes that coordinate's select gates (C[9] ^ C[8], the nand2 of the two, magnify's o21a and top's
mux2) and which C[9] alone reaches.

Per coordinate, three selects are shared by the six bits: zoom_n = !VZOOM, magnify = VZOOM &
(C[9] ^ C[8]) and top = VZOOM & C[9] & C[8]. Each cluster has one mux2 and one a21o, so a cluster
serves two bits, the second made of its other kinds. Per bit k of 5:0, with C[2] the new register:

.. code-block:: text

   form a   keep_k = (zoom_n & C[k+3]) | top                          a21o
            next_k = magnify ? C[k+2] : keep_k                        mux2
   form b   next_k = (magnify & C[k+2]) | (zoom_n & C[k+3]) | top
            o21a (C[k+2] | C[k+2]) & magnify; nand2 and inv for the second
            term; xor2 of the two; nor2 with top; inv

With VZOOM at 1 and C[9] equal to C[8], top is C[9], the clamped value. Form b's three terms exclude
each other (magnify and top need VZOOM at 1 and zoom_n needs it at 0, and top needs C[9] equal to
C[8]), so its xor2 is their OR. Each coordinate's bits take three clusters that can make both
forms, the base coordinate's in the row north of its registers; bits 0 and 1, 2 and 3, and 4 and 5
share a cluster. Each select's buffer is the free buf_4 nearest to the middle of the coordinate's
bit clusters, and the inverted VZOOM's inverter the nearest free one to its buffer.

VZOOM's register is a spare ``sdfrtp`` by the register file, loaded through a spare mux whose select
is a spare nand2 of the register file's buffered address-0 and write-strobe nets (the nand2 that
gives A0's own CONTROL write enable is a nand2_1 with eleven loads), from a spare buffer beside the
write-data register, and reset by A0's core reset tree; an a21o beside it ORs it into
``access_rdata[3]`` at address 0.

The adder and the register file stand at the west end, the chroma output registers and the
coordinate registers some 1,300 um east of them, so VZOOM and each new bit 2 are carried east by
spare buffers, one at the source and then at most 250 um apart, each buffer after the first with a
diode of its own cluster on its input, and so has each bit 2 mux and one of VZOOM's select gates.
No other diode is taken before routing, so that the clusters among the registers keep theirs for
the antenna passes. The spare flip-flops keep their outputs on the scan links that they drive, so
that the chains stay whole.

The spacing of the carries follows from the antenna rule. The second mapping carried nets in
stretches of 600 um; where the router brought a stretch down to its gate on met3 over some 450 um,
the side-area ratio was 4,400 against the 400 that the rule allows without a diode and the 2,950
that one diode allows, and a second diode raised the allowance little.

The mapping does not yet meet the slew limit. The sixth version passed the antenna passes on both
revisions and sign-off of the base's A1 in every check but electrical (130 pins over 0.75 ns at
ss). The sixteenth, the one in ``eco/vzoom/metal.tcl``, passes equivalence on the patched
netlist, and the global route's estimate (``make metal-estimate``) gives 40 pins over the limit,
worst 1.06 ns: the spares' drive-2 gates reach too far, since the clusters around the coordinate
registers stand 150 um apart and the three among them go to the chroma drivers and the selects.
It has not been routed; the twelfth, routed on release 1.2's base, stopped in the antenna passes
on the last stretch of Cr's bit 2 carry, which had found no free buffer within its spacing. The versions are recorded in runs/a1_mapping.rst.

At commit ``4476e59``, ``make signoff-a1`` (``eco/vzoom/a1.mk``) rebuilds stepping A0, stops unless every GDS layer of
both revisions matches release 1.2's digests, patches both revisions and runs the three sign-off
configurations: ``signoff/trac_a1.toml`` and ``signoff/trac_eco_a1.toml`` judge each revision's A1
against its own A0 (metal only) and against the synthesis of the patched RTL, and
``signoff/trac_eco_a1_frozen.toml`` judges the readout ECO's freeze and its 2,000-cell limit on
A1, against the base revision's A1.

The testbench of stepping A1 adds the run vzoom to the eleven runs of section `Runs`_. VZOOM is
written with ENABLE at 0, and the gains and offsets keep their defaults, so Cb out and Cr out equal
the codes of the beat. The run's steps are listed below.

+-----------------------+----------------------------------------------------------------------+
| Step                  | Check                                                                |
+=======================+======================================================================+
| Register              | VZOOM reads back alone and beside every other field, and a core      |
|                       | reset clears it                                                      |
+-----------------------+----------------------------------------------------------------------+
| Sweep with VZOOM 1    | Every Cb code while Cr takes 128 codes in turn, then every Cr code,  |
|                       | 2,048 beats in all, which leave no vectorscope count above 6 and no  |
|                       | waveform count above 8. Both planes are compared with the model and  |
|                       | read back exactly.                                                   |
+-----------------------+----------------------------------------------------------------------+
| Edge codes            | On planes emptied by DECAY 3, one beat each with Cb or Cr at 259,    |
|                       | 260, 763 and 764 and the other at 512. Each hit must land at 0, 1,   |
|                       | 126 and 127 with the other coordinate at 64, and every other cell    |
|                       | must read 0.                                                         |
+-----------------------+----------------------------------------------------------------------+
| Sweep with VZOOM 0    | The same beats, compared with the model at VZOOM 0                   |
+-----------------------+----------------------------------------------------------------------+

In the other runs the scoreboard reads CONTROL with bit 3, so the register map check of the luma run
expects 0x3E after a write of 0xFFFFFFFE. The coordinate and control unit benches model VZOOM as
well.

The four mutants that survive in stepping A0 (section `Surviving mutants`_) lie in units that
stepping A1 does not change, so the findings of that section hold for it. The function checks of the
copy gave the results below.

+-------------------------+-----------------------------------------------------------------+
| Check                   | Result                                                          |
+=========================+=================================================================+
| Bench, 12 runs          | Pass                                                            |
+-------------------------+-----------------------------------------------------------------+
| Coverage                | Lines 100% (480 of 480), branches 98.9% (187 of 189)            |
+-------------------------+-----------------------------------------------------------------+
| Mutants                 | 27 of 30 and 19 of 20 caught, the survivors of stepping A0      |
+-------------------------+-----------------------------------------------------------------+
| Unit benches            | Pass                                                            |
+-------------------------+-----------------------------------------------------------------+
| Wrong clamp edge        | A patch variant whose coordinate leaves 0 at 259 fails the      |
|                         | vzoom run and the coordinate unit bench                         |
+-------------------------+-----------------------------------------------------------------+
