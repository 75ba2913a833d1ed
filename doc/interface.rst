..
   -----------------------------------------------------------------------------
   interface.rst
   Ports, registers and rules at the interface
   -----------------------------------------------------------------------------

########################
Francolin-TRAC Interface
########################

.. sectnum::

=====
Ports
=====

Francolin-TRAC counts pixels from the input pipeline into a waveform plane and a vectorscope plane
and returns the planes to the display compositor. Its ports form five interfaces besides the clocks
and resets: pixel input, readout request, readout data, register port and scan. Every port of an
interface carries its prefix. Inputs are sampled at the rising edge of the clock named for them, and
every output listed as a register is driven straight from a flip-flop.

Clocks and resets
-----------------

The clock and reset ports are listed below. The resets are described in the Francolin-TRAC
Specification, section Resets.

+----------------+-----+-------+-------+--------------------------------------------------------------+
| Port           | Dir | Width | Clock | Meaning                                                      |
+================+=====+=======+=======+==============================================================+
| ``core_clk``   | in  | 1     |       | Core clock, 12.12 ns (82.5 MHz)                              |
+----------------+-----+-------+-------+--------------------------------------------------------------+
| ``core_rst_n`` | in  | 1     | async | Core reset, active low                                       |
+----------------+-----+-------+-------+--------------------------------------------------------------+
| ``ctl_clk``    | in  | 1     |       | Register port clock, 40 ns (25 MHz), asynchronous to         |
|                |     |       |       | ``core_clk``                                                 |
+----------------+-----+-------+-------+--------------------------------------------------------------+
| ``ctl_rst_n``  | in  | 1     | async | Register port reset, active low                              |
+----------------+-----+-------+-------+--------------------------------------------------------------+

Pixel input signals
-------------------

The pixel input has no ready signal. Its ports are listed below.

+---------------+-----+-------+--------------+--------------------------------------------------------------+
| Port          | Dir | Width | Clock        | Meaning                                                      |
+===============+=====+=======+==============+==============================================================+
| ``pix_valid`` | in  | 1     | ``core_clk`` | Beat valid                                                   |
+---------------+-----+-------+--------------+--------------------------------------------------------------+
| ``pix_data``  | in  | 44    | ``core_clk`` | Two pixels and the line and frame flags (section `Pixel      |
|               |     |       |              | word`_)                                                      |
+---------------+-----+-------+--------------+--------------------------------------------------------------+

Readout request signals
-----------------------

The compositor requests one readout beat at a time on the ports listed below.

+------------------+-----+-------+--------------+-----------------------------------------------------+
| Port             | Dir | Width | Clock        | Meaning                                             |
+==================+=====+=======+==============+=====================================================+
| ``rd_req_valid`` | in  | 1     | ``core_clk`` | Request valid                                       |
+------------------+-----+-------+--------------+-----------------------------------------------------+
| ``rd_req_ready`` | out | 1     | ``core_clk`` | Request ready, a register                           |
+------------------+-----+-------+--------------+-----------------------------------------------------+
| ``rd_req_plane`` | in  | 1     | ``core_clk`` | Plane, 0 for the waveform and 1 for the vectorscope |
+------------------+-----+-------+--------------+-----------------------------------------------------+
| ``rd_req_index`` | in  | 11    | ``core_clk`` | Beat index within the plane                         |
+------------------+-----+-------+--------------+-----------------------------------------------------+

Readout data signals
--------------------

Readout beats return in request order on the ports listed below.

+--------------+-----+-------+--------------+------------------------------------------------------------+
| Port         | Dir | Width | Clock        | Meaning                                                    |
+==============+=====+=======+==============+============================================================+
| ``rd_valid`` | out | 1     | ``core_clk`` | Beat valid, a register                                     |
+--------------+-----+-------+--------------+------------------------------------------------------------+
| ``rd_ready`` | in  | 1     | ``core_clk`` | Compositor takes the beat                                  |
+--------------+-----+-------+--------------+------------------------------------------------------------+
| ``rd_data``  | out | 64    | ``core_clk`` | Sixteen 4-bit counts, a register (section `Readout word`_) |
+--------------+-----+-------+--------------+------------------------------------------------------------+

Register port signals
---------------------

The register port is a four-phase request and acknowledge handshake on 32-bit words. Its ports are
listed below.

+---------------+-----+-------+-------------+---------------------------------------------------------+
| Port          | Dir | Width | Clock       | Meaning                                                 |
+===============+=====+=======+=============+=========================================================+
| ``ctl_req``   | in  | 1     | ``ctl_clk`` | Request                                                 |
+---------------+-----+-------+-------------+---------------------------------------------------------+
| ``ctl_ack``   | out | 1     | ``ctl_clk`` | Acknowledge, a register                                 |
+---------------+-----+-------+-------------+---------------------------------------------------------+
| ``ctl_write`` | in  | 1     | ``ctl_clk`` | 1 for a write, 0 for a read                             |
+---------------+-----+-------+-------------+---------------------------------------------------------+
| ``ctl_addr``  | in  | 8     | ``ctl_clk`` | Register index (word address)                           |
+---------------+-----+-------+-------------+---------------------------------------------------------+
| ``ctl_wdata`` | in  | 32    | ``ctl_clk`` | Write data                                              |
+---------------+-----+-------+-------------+---------------------------------------------------------+
| ``ctl_rdata`` | out | 32    | ``ctl_clk`` | Read data, valid while ``ctl_ack`` is high after a read |
+---------------+-----+-------+-------------+---------------------------------------------------------+

Scan signals
------------

The scan ports are listed below. In functional operation ``scan_en`` and ``scan_mode`` must be held
at 0.

+---------------+-----+-------+-------+-------------------------------------------------------------+
| Port          | Dir | Width | Clock | Meaning                                                     |
+===============+=====+=======+=======+=============================================================+
| ``scan_en``   | in  | 1     |       | Scan shift enable, also the test enable of every clock gate |
+---------------+-----+-------+-------+-------------------------------------------------------------+
| ``scan_mode`` | in  | 1     |       | Test mode, bypasses the reset synchronizers                 |
+---------------+-----+-------+-------+-------------------------------------------------------------+
| ``scan_in``   | in  | 8     |       | Chain inputs                                                |
+---------------+-----+-------+-------+-------------------------------------------------------------+
| ``scan_out``  | out | 8     |       | Chain outputs, tied low until the chains are stitched       |
+---------------+-----+-------+-------+-------------------------------------------------------------+

Parameter
---------

The top module has one parameter, listed below.

+-----------------+---------+--------------------------------------------------------------+
| Parameter       | Range   | Meaning                                                      |
+=================+=========+==============================================================+
| ``QUEUE_DEPTH`` | 4 to 16 | Queue entries in every bank. The value is set at the first   |
|                 |         | synthesis (planned 8) and changes no behaviour at the ports  |
|                 |         | except how often the pipeline freezes.                       |
+-----------------+---------+--------------------------------------------------------------+

===========
Pixel input
===========

Pixel word
----------

A beat carries two adjacent pixels of 4:2:2 video with their shared chroma. Its fields are listed
below.

+-------+-------+------------------------------------------------+
| Bits  | Field | Meaning                                        |
+=======+=======+================================================+
| 9:0   | Y0    | Luma of the first pixel, unsigned              |
+-------+-------+------------------------------------------------+
| 19:10 | Y1    | Luma of the second pixel, unsigned             |
+-------+-------+------------------------------------------------+
| 29:20 | Cb    | Blue colour difference, unsigned, 512 for zero |
+-------+-------+------------------------------------------------+
| 39:30 | Cr    | Red colour difference, unsigned, 512 for zero  |
+-------+-------+------------------------------------------------+
| 40    | SOL   | Start of line                                  |
+-------+-------+------------------------------------------------+
| 41    | EOL   | End of line                                    |
+-------+-------+------------------------------------------------+
| 42    | SOF   | Start of frame                                 |
+-------+-------+------------------------------------------------+
| 43    | EOF   | End of frame                                   |
+-------+-------+------------------------------------------------+

Transfer
--------

A beat is presented at every rising edge of ``core_clk`` at which ``pix_valid`` is high. It is
registered at the pins and written to a 32-entry FIFO in the next clock. A beat is dropped when the
FIFO holds 32 entries in the clock in which the beat would be written. A read from the FIFO in that
clock does not make room. Each dropped beat adds one to DROPPED, and FIFO_PEAK records the highest
occupancy.

A dropped beat keeps only its start flags. SOL and SOF of a dropped beat are ORed into the next
accepted beat, gathering over several dropped beats, and EOL and EOF of a dropped beat are
discarded. A start flag on the accepted beat then ends the line or frame before it, so the line
position recovers.

During a core reset and the clear that follows it, every beat is discarded. It is not counted in
DROPPED and its flags are ignored. The clear ends at the rising edge of ``core_clk`` after which
``rd_req_ready`` is high for the first time since the reset. A beat presented at that edge or later
is accepted, and a beat presented earlier is discarded.

=======
Readout
=======

Handshakes
----------

A request is accepted at a rising edge at which ``rd_req_valid`` and ``rd_req_ready`` are both high.
``rd_req_plane`` and ``rd_req_index`` are sampled at that edge only, so a request that has not been
accepted may be changed or withdrawn. ``rd_req_ready`` does not depend on ``rd_req_valid`` in the
same clock. At most one request is accepted a clock. ``rd_req_ready`` is low during reset and clear,
in the clock after an edge at which the oldest accepted request waited for its pair, and whenever the
output buffer could not hold every request in flight plus a new one. At most two accepted requests
wait for their pair at once.

A beat is taken at a rising edge at which ``rd_valid`` and ``rd_ready`` are both high. While
``rd_ready`` is low, ``rd_valid`` and ``rd_data`` hold, and no beat is lost. ``rd_ready`` may change
in any clock. Beats return in request order.

Beat index
----------

A beat is the two words at one address of the two banks of a pair, which hold 16 consecutive levels
of one waveform column or 16 consecutive values of v for one u. The meaning of ``rd_req_index`` is
given below, where n is the nibble of the beat from 0 to 15.

+----------------+----------------+----------------------------+----------------+------------------------------------------+
| Plane          | Index          | Banks                      | Address        | Nibble n holds                           |
+================+================+============================+================+==========================================+
| Waveform (0)   | 0 to 1,535     | 2k and 2k+1, k =           | ``index[8:0]`` | Column 64k + ``index[8:3]``, level 16 x  |
|                |                | ``index[10:9]``            |                | ``index[2:0]`` + n                       |
+----------------+----------------+----------------------------+----------------+------------------------------------------+
| Waveform (0)   | 1,536 to 2,047 | Out of range               |                | 0                                        |
+----------------+----------------+----------------------------+----------------+------------------------------------------+
| Vectorscope    | 0 to 1,023     | 6 and 7 when ``index[9]``  | ``index[8:0]`` | u = ``index[9:3]``, v = 16 x             |
| (1)            |                | is 0, 8 and 9 when it is 1 |                | ``index[2:0]`` + n                       |
+----------------+----------------+----------------------------+----------------+------------------------------------------+
| Vectorscope    | 1,024 to 2,047 | Out of range               |                | 0                                        |
| (1)            |                |                            |                |                                          |
+----------------+----------------+----------------------------+----------------+------------------------------------------+

An out-of-range request is accepted, makes no bank operation and returns a beat of zeros in its
turn.

Readout word
------------

Nibble n of ``rd_data`` is at bits 4n+3 to 4n and holds a count from 0 to 15. The halves of the beat
come from the two banks as listed below, for a beat at address a.

+-------+---------------------+---------+-------------------------------------+
| Bits  | Source              | Nibbles | Level (waveform) or v (vectorscope) |
+=======+=====================+=========+=====================================+
| 31:0  | Word a of bank 2k   | 0 to 7  | 16 x a[2:0] + n                     |
+-------+---------------------+---------+-------------------------------------+
| 63:32 | Word a of bank 2k+1 | 8 to 15 | 16 x a[2:0] + n                     |
+-------+---------------------+---------+-------------------------------------+

Each in-range readout returns the counts as they were before it and writes both words back with the
decay mode of CONTROL.DECAY as it is when the request issues to the banks (section `Decay modes`_).

Readout latency
---------------

A request is uncontended when no earlier request waits for its pair, both banks of its pair allow a
sweep in the clock after it is accepted, and the compositor has taken every earlier beat by this
request's E4. A bank
allows a sweep while fewer than two operations are queued in it and its queue is not asking for a
freeze, so every request is uncontended while the pixel input is idle and the queues have drained.
The edges of an uncontended request are listed below, counted from the accepting edge E0.

+------+------------------------------------------------+----------------------------------------------------+
| Edge | At the ports                                   | Inside the block                                   |
+======+================================================+====================================================+
| E0   | ``rd_req_valid`` and ``rd_req_ready`` high,    | Request register loaded                            |
|      | request accepted                               |                                                    |
+------+------------------------------------------------+----------------------------------------------------+
| E1   |                                                | Both banks of the pair issue the sweep operation,  |
|      |                                                | port 1 takes the address                           |
+------+------------------------------------------------+----------------------------------------------------+
| E2   |                                                | Read data registered                               |
+------+------------------------------------------------+----------------------------------------------------+
| E3   |                                                | Old words registered for readout, decayed words    |
|      |                                                | written                                            |
+------+------------------------------------------------+----------------------------------------------------+
| E4   | ``rd_valid`` high with ``rd_data`` after this  | Output register loaded                             |
|      | edge                                           |                                                    |
+------+------------------------------------------------+----------------------------------------------------+
| E5   | Beat taken if ``rd_ready`` is high             |                                                    |
+------+------------------------------------------------+----------------------------------------------------+

The latency at the interface is five cycles from E0 to E5, within the compositor's bound of six. It
is the same in both revisions. An out-of-range request has the same latency when nothing waits ahead
of it. Under contention the request waits in the sweep unit while the banks' queues issue first, and
the latency grows by those clocks without a fixed bound at the interface.

=============
Register port
=============

Every access follows the four-phase handshake below.

#. The master drives ``ctl_write``, ``ctl_addr`` and, for a write, ``ctl_wdata`` no later than the
   ``ctl_clk`` edge at which ``ctl_req`` is first sampled high, and holds them and ``ctl_req``
   until it samples ``ctl_ack`` high.
#. The port performs the access in the core and raises ``ctl_ack``. After a read, ``ctl_rdata`` is
   valid while ``ctl_ack`` is high. At other times it holds its last value, or 0 after a control
   reset, which has no meaning.
#. The master lowers ``ctl_req``. ``ctl_ack`` falls at the edge that samples ``ctl_req`` low.
#. The master may raise a new request once it samples ``ctl_ack`` low.

An access takes about six ``ctl_clk`` periods from the request to the acknowledge, and longer while
the core is in reset. A write takes effect in the core clock in which the core performs it, and a
read returns the register values of that clock.

============
Register map
============

``ctl_addr`` is a word index. The registers are listed below, and their fields in the subsections
that follow. Unused bits read 0, and write data above bit 10 is ignored, since no writable field is wider than 11 bits. Unmapped addresses read 0 and ignore writes. Reads have no side
effects, and writes to read-only registers are ignored. A core reset restores every default, and a
control reset changes no register.

+--------------+--------------+--------+------------+-------------------------------------------+
| Address      | Name         | Access | Default    | Meaning                                   |
+==============+==============+========+============+===========================================+
| 0x00         | CONTROL      | rw     | 0x00000000 | Accumulation, mode, vectorscope and decay |
+--------------+--------------+--------+------------+-------------------------------------------+
| 0x01         | STATUS       | ro     | 0x00000001 | Clear running, freeze asserted            |
+--------------+--------------+--------+------------+-------------------------------------------+
| 0x02         | DROPPED      | rc     | 0x00000000 | Beats dropped at a full FIFO              |
+--------------+--------------+--------+------------+-------------------------------------------+
| 0x03         | FIFO_PEAK    | rc     | 0x00000000 | Highest FIFO occupancy                    |
+--------------+--------------+--------+------------+-------------------------------------------+
| 0x04         | ID           | ro     | 0x54524143 | Block identifier ("TRAC" in ASCII)        |
+--------------+--------------+--------+------------+-------------------------------------------+
| 0x08 to 0x0D | GAIN_Y,      | rw     | 0x00000100 | Gain of each component                    |
|              | GAIN_R,      |        |            |                                           |
|              | GAIN_G,      |        |            |                                           |
|              | GAIN_B,      |        |            |                                           |
|              | GAIN_CB,     |        |            |                                           |
|              | GAIN_CR      |        |            |                                           |
+--------------+--------------+--------+------------+-------------------------------------------+
| 0x10 to 0x15 | OFFSET_Y,    | rw     | 0x00000000 | Offset of each component                  |
|              | OFFSET_R,    |        |            |                                           |
|              | OFFSET_G,    |        |            |                                           |
|              | OFFSET_B,    |        |            |                                           |
|              | OFFSET_CB,   |        |            |                                           |
|              | OFFSET_CR    |        |            |                                           |
+--------------+--------------+--------+------------+-------------------------------------------+

The access codes are defined below.

+------+---------------------------------------------------------+
| Code | Meaning                                                 |
+======+=========================================================+
| rw   | Read and write                                          |
+------+---------------------------------------------------------+
| ro   | Read only, writes are ignored                           |
+------+---------------------------------------------------------+
| rc   | Read only, a write of any data clears the register to 0 |
+------+---------------------------------------------------------+

CONTROL (0x00)
--------------

The fields of CONTROL are listed below.

+------+--------+--------+---------+--------------------------------------------------------+
| Bits | Field  | Access | Default | Meaning                                                |
+======+========+========+=========+========================================================+
| 0    | ENABLE | rw     | 0       | 1 generates hits from accepted beats                   |
+------+--------+--------+---------+--------------------------------------------------------+
| 1    | PARADE | rw     | 0       | 0 for luma, 1 for the RGB parade in the waveform plane |
+------+--------+--------+---------+--------------------------------------------------------+
| 2    | VECTOR | rw     | 0       | 1 generates a vectorscope hit from each beat           |
+------+--------+--------+---------+--------------------------------------------------------+
| 3    |        | ro     | 0       | Unused                                                 |
+------+--------+--------+---------+--------------------------------------------------------+
| 5:4  | DECAY  | rw     | 0       | Decay applied to each readout word written back        |
+------+--------+--------+---------+--------------------------------------------------------+
| 31:6 |        | ro     | 0       | Unused                                                 |
+------+--------+--------+---------+--------------------------------------------------------+

An ENABLE written as 1 during the clear reads back as 1 at once and starts hits when the clear ends.

The table gives CONTROL as it is in stepping A0 (releases up to 1.2). In stepping A1 (release 1.3)
bit 3 is VZOOM, given in section `Vectorscope magnification (stepping A1)`_.

STATUS (0x01)
-------------

The fields of STATUS are listed below.

+------+----------+--------+---------+--------------------------------------------------------------+
| Bits | Field    | Access | Default | Meaning                                                      |
+======+==========+========+=========+==============================================================+
| 0    | CLEARING | ro     | 1       | 1 from the end of a core reset until the clear has written   |
|      |          |        |         | every word                                                   |
+------+----------+--------+---------+--------------------------------------------------------------+
| 1    | FROZEN   | ro     | 0       | 1 when the freeze was asserted in the core clock of the read |
+------+----------+--------+---------+--------------------------------------------------------------+
| 31:2 |          | ro     | 0       | Unused                                                       |
+------+----------+--------+---------+--------------------------------------------------------------+

DROPPED (0x02)
--------------

DROPPED has one field, listed below.

+------+---------+--------+---------+------------------------------------------------------+
| Bits | Field   | Access | Default | Meaning                                              |
+======+=========+========+=========+======================================================+
| 31:0 | DROPPED | rc     | 0       | Beats dropped at a full FIFO, saturating at 2^32 - 1 |
+------+---------+--------+---------+------------------------------------------------------+

FIFO_PEAK (0x03)
----------------

FIFO_PEAK has one field, listed below.

+------+-----------+--------+---------+--------------------------------------+
| Bits | Field     | Access | Default | Meaning                              |
+======+===========+========+=========+======================================+
| 5:0  | FIFO_PEAK | rc     | 0       | Highest FIFO occupancy seen, 0 to 32 |
+------+-----------+--------+---------+--------------------------------------+
| 31:6 |           | ro     | 0       | Unused                               |
+------+-----------+--------+---------+--------------------------------------+

ID (0x04)
---------

ID has one field, listed below.

+------+-------+--------+------------+------------------+
| Bits | Field | Access | Default    | Meaning          |
+======+=======+========+============+==================+
| 31:0 | ID    | ro     | 0x54524143 | Block identifier |
+------+-------+--------+------------+------------------+

GAIN (0x08 to 0x0D)
-------------------

Each gain register has one field, listed below. The registers apply in the order Y, R, G, B, Cb and
Cr.

+-------+-------+--------+---------+----------------------------------------------------------+
| Bits  | Field | Access | Default | Meaning                                                  |
+=======+=======+========+=========+==========================================================+
| 9:0   | GAIN  | rw     | 0x100   | Unsigned gain, 0x100 for 1.0, from 0 to 3.996 (1023/256) |
+-------+-------+--------+---------+----------------------------------------------------------+
| 31:10 |       | ro     | 0       | Unused                                                   |
+-------+-------+--------+---------+----------------------------------------------------------+

OFFSET (0x10 to 0x15)
---------------------

Each offset register has one field, listed below. The registers apply in the order Y, R, G, B, Cb
and Cr.

+-------+--------+--------+---------+---------------------------------------------+
| Bits  | Field  | Access | Default | Meaning                                     |
+=======+========+========+=========+=============================================+
| 10:0  | OFFSET | rw     | 0       | Two's complement offset, from -1024 to 1023 |
+-------+--------+--------+---------+---------------------------------------------+
| 31:11 |        | ro     | 0       | Unused                                      |
+-------+--------+--------+---------+---------------------------------------------+

===========
Decay modes
===========

CONTROL.DECAY selects what a readout writes back. The mode applies to each count c of both words of
the beat, as listed below.

+-------+--------------+-------------------------+
| DECAY | Mode         | Count written back      |
+=======+==============+=========================+
| 0     | Keep         | c                       |
+-------+--------------+-------------------------+
| 1     | Subtract one | c - 1, or 0 when c is 0 |
+-------+--------------+-------------------------+
| 2     | Halve        | c shifted right by one  |
+-------+--------------+-------------------------+
| 3     | Clear        | 0                       |
+-------+--------------+-------------------------+

=====================
Conversion arithmetic
=====================

The conversion is bit exact. Y0, Y1, Cb and Cr are unsigned 10-bit fields of the beat, and the
chroma is first offset to signed values Cb' = Cb - 512 and Cr' = Cr - 512. For each pixel, with Y
the pixel's luma, the matrix is narrow-range BT.709 in Q10 with rounding.

.. code-block:: text

   R = Y + ((1577 * Cr' + 512) >>> 10)
   G = Y - ((188 * Cb' + 469 * Cr' + 512) >>> 10)
   B = Y + ((1858 * Cb' + 512) >>> 10)

The operator >>> is an arithmetic shift, which is a division by 1024 rounded towards minus infinity.
R, G and B are signed 12-bit values. Each of the ten components then passes through its own gain,
offset and clamp.

.. code-block:: text

   P   = (X * GAIN + 128) >>> 8
   out = clamp(P + OFFSET, 0, 1023)          for Y, R, G and B
   out = clamp(P + 512 + OFFSET, 0, 1023)    for Cb and Cr

X is the signed 12-bit component (Y as 0 to 1023, R, G, B, Cb' or Cr'), GAIN the unsigned 10-bit
gain and OFFSET the signed 11-bit offset of that component. P is computed without overflow. The ten
components are Y, R, G and B of each pixel, Cb and Cr. The ranges of the intermediate values are
listed below.

+----------+-----------------+
| Value    | Range           |
+==========+=================+
| Cb', Cr' | -512 to 511     |
+----------+-----------------+
| R        | -788 to 1,810   |
+----------+-----------------+
| G        | -328 to 1,351   |
+----------+-----------------+
| B        | -929 to 1,950   |
+----------+-----------------+
| P        | -3,712 to 7,792 |
+----------+-----------------+
| out      | 0 to 1,023      |
+----------+-----------------+

Worked examples follow, one pixel a row. The first five rows use the default gains and offsets, and
the last uses GAIN of 300, 256, 200, 256, 512 and 100 and OFFSET of -20, 0, 5, 0, -1024 and 1023 for
Y, R, G, B, Cb and Cr.

+---------------+-----------------+------------------------------+----------------------------+
| Y, Cb, Cr     | R, G, B         | out Y, R, G, B, Cb, Cr       | Levels Y, R, G, B, u, v    |
+===============+=================+==============================+============================+
| 940, 512, 512 | 940, 940, 940   | 940, 940, 940, 940, 512, 512 | 117, 117, 117, 117, 64, 64 |
+---------------+-----------------+------------------------------+----------------------------+
| 64, 512, 960  | 754, -141, 64   | 64, 754, 0, 64, 512, 960     | 8, 94, 0, 8, 64, 120       |
+---------------+-----------------+------------------------------+----------------------------+
| 940, 0, 512   | 940, 1034, 11   | 940, 940, 1023, 11, 0, 512   | 117, 117, 127, 1, 0, 64    |
+---------------+-----------------+------------------------------+----------------------------+
| 512, 1023, 0  | -276, 653, 1439 | 512, 0, 653, 1023, 1023, 0   | 64, 0, 81, 127, 127, 0     |
+---------------+-----------------+------------------------------+----------------------------+
| 0, 1023, 1023 | 787, -328, 927  | 0, 787, 0, 927, 1023, 1023   | 0, 98, 0, 115, 127, 127    |
+---------------+-----------------+------------------------------+----------------------------+
| 500, 300, 700 | 790, 453, 115   | 566, 790, 359, 115, 0, 1023  | 70, 98, 44, 14, 0, 127     |
+---------------+-----------------+------------------------------+----------------------------+

===========
Coordinates
===========

The line position p of a beat is tracked as follows, whatever ENABLE is.

* p counts accepted beats from the last beat that carried SOL or SOF, which has p = 0. Dropped
  beats are not counted.
* After a beat that carries EOL or EOF, later beats are discarded until the next start flag. A
  beat with both a start and an end flag has p = 0 and ends its line.
* Beats with p of 960 or more are discarded.
* After a core reset, no beat is used until a beat with a start flag has been accepted.

A beat that is used makes hits as listed below. Every level is bits 9:3 of the converted component,
from 0 to 127.

+--------------+--------------------------+--------------------------------+--------------------+
| Mode         | Column                   | Waveform hits                  | Level              |
+==============+==========================+================================+====================+
| Luma (PARADE | c = p / 5, from 0 to 191 | Two, both in segment c / 64 at | Y out[9:3]         |
| 0)           |                          | column c mod 64, hit 0 from Y0 |                    |
|              |                          | and hit 1 from Y1              |                    |
+--------------+--------------------------+--------------------------------+--------------------+
| Parade       | c = p / 15, from 0 to 63 | Six, at column c of each       | R, G or B out[9:3] |
| (PARADE 1)   |                          | segment, segment 0 from R of   |                    |
|              |                          | both pixels, segment 1 from G, |                    |
|              |                          | segment 2 from B               |                    |
+--------------+--------------------------+--------------------------------+--------------------+

When VECTOR is 1, each beat that is used also makes one vectorscope hit at u = Cb out[9:3] and v =
Cr out[9:3]. A beat therefore makes at most seven hits. Divisions round down. A hit is generated
only when ENABLE is 1 and the clear is not running as the beat passes the coordinate stage.

This is the vectorscope mapping of stepping A0, and of stepping A1 with VZOOM at 0. Stepping A1 can
magnify it (section `Vectorscope magnification (stepping A1)`_).

==========
Memory map
==========

Each bank holds 512 words of eight 4-bit counts, nibble n at bits 4n+3 to 4n. The cell of each hit
maps to a bank, a word and a nibble as listed below.

+------------------------------+---------------------+--------------------+--------+
| Cell                         | Bank                | Word address       | Nibble |
+==============================+=====================+====================+========+
| Waveform column c (0 to      | 2 x (c / 64) + l[3] | {c mod 64, l[6:4]} | l[2:0] |
| 191), level l (0 to 127)     |                     |                    |        |
+------------------------------+---------------------+--------------------+--------+
| Vectorscope u, v (0 to 127)  | 6 + 2 x u[6] + v[3] | {u[5:0], v[6:4]}   | v[2:0] |
+------------------------------+---------------------+--------------------+--------+

A count adds one for each hit and saturates at 15. Every count is 0 when the clear after a core
reset ends.

===================
Resets at the ports
===================

The behaviour of each port during and after each reset is listed below. A reset must be held for at
least 160 ns with both clocks running.

+---------------+----------------------------------------------+----------------------------------------------+
| Port          | ``core_rst_n``                               | ``ctl_rst_n``                                |
+===============+==============================================+==============================================+
| Pixel input   | Beats discarded without count from the       | No effect                                    |
|               | assertion until the clear ends. Beats in the |                                              |
|               | FIFO and the pipeline are lost.              |                                              |
+---------------+----------------------------------------------+----------------------------------------------+
| Readout       | ``rd_req_ready`` and ``rd_valid`` low from   | No effect                                    |
|               | the assertion until the clear ends. Accepted |                                              |
|               | requests not yet returned are lost.          |                                              |
+---------------+----------------------------------------------+----------------------------------------------+
| Register port | ``ctl_ack`` rises only at the first edges    | ``ctl_ack`` low at once, port idle until     |
|               | after the assertion, for an access performed | four ``ctl_clk`` edges after the release     |
|               | before it, until the core has left reset     | (two with ``scan_mode`` at 1)                |
|               | (section `Requests that meet`_). Accesses    |                                              |
|               | are acknowledged normally during the clear.  |                                              |
+---------------+----------------------------------------------+----------------------------------------------+
| Registers     | Defaults restored, STATUS.CLEARING 1 until   | No effect                                    |
|               | the clear ends                               |                                              |
+---------------+----------------------------------------------+----------------------------------------------+

==================
Requests that meet
==================

Order rule
----------

The operations that reach one word are serialized. Hits to one word issue in the order of their
beats, and hits commute, so only the place of each readout among them can vary. A readout returns
every operation issued to its word before its own issue edge. Its order against hits still queued or
in the front pipeline is free. At the ports this means the following.

* For each word, a readout returns the counts after some prefix of the word's hits, in beat order,
  applied with saturation to the counts that the previous readout of the word wrote back.
* The prefix of a later readout of a word contains the prefix of an earlier one. Every hit lies in
  exactly one gap between readouts, and is never lost or counted twice.
* Once the pixel input is idle and the pipeline has drained, a readout returns the counts exactly.
  With no readout requested, the pipeline has drained 1,024 clocks after the last beat. At most 40
  beats are inside the block, which make at most 280 hits, and the queues hold at most 160
  operations at ``QUEUE_DEPTH`` 16. Each frozen clock retires one of those 440 operations or
  follows one that did, and about 70 running clocks carry the beats through and empty the queues.

Cases
-----

Every case in which two requests meet on one address or resource has the outcome listed below.

+------------------------------------+----------------------------------------------------------------------------------+
| Case                               | Outcome                                                                          |
+====================================+==================================================================================+
| Two hits on one word in one clock  | They merge into one operation. Each nibble adds the number of its hits, so two   |
|                                    | hits on one nibble add two, and the count saturates at 15.                       |
+------------------------------------+----------------------------------------------------------------------------------+
| Two hits on different words of one | Two operations, both applied. Their order is not visible.                        |
| bank in one clock                  |                                                                                  |
+------------------------------------+----------------------------------------------------------------------------------+
| A hit and a queued hit on one word | The new operation coalesces into the queued entry by a saturating add, or queues |
|                                    | behind it when that entry issues in the same clock. The word ends with the       |
|                                    | saturating sum of both.                                                          |
+------------------------------------+----------------------------------------------------------------------------------+
| Operations on one word in          | Forwarding gives each operation the result of the one before. No hit is lost or  |
| consecutive clocks                 | counted twice.                                                                   |
+------------------------------------+----------------------------------------------------------------------------------+
| A sweep against queued hits and    | Order free. The readout returns every operation issued to its word before its    |
| hits in the front pipeline         | own issue edge (section `Order rule`_).                                          |
+------------------------------------+----------------------------------------------------------------------------------+
| A sweep and a hit on one bank in   | The sweep issues when the pair allows it, and the hit queues. The hit is applied |
| one clock                          | after the write-back.                                                            |
+------------------------------------+----------------------------------------------------------------------------------+
| Two readouts of one word           | They issue in request order. The second returns the decayed counts written back  |
|                                    | by the first, plus the hits applied between them.                                |
+------------------------------------+----------------------------------------------------------------------------------+
| A register access against a core   | ``ctl_ack`` may still rise at the first two ``ctl_clk`` edges after              |
| reset                              | ``core_rst_n`` falls (the first three when the fall comes inside the first       |
|                                    | edge's capture window), for an access that the core performed before the reset:  |
|                                    | a read then returns the value from before the reset, and the reset wipes a       |
|                                    | write's effect. From then until the core has left reset it does not rise. Once   |
|                                    | high it stays high until ``ctl_req`` falls, and that access is not performed     |
|                                    | again. An access still pending then (``ctl_req`` high, ``ctl_ack`` not yet high) |
|                                    | is performed exactly once after the core leaves reset. A write then lands on the |
|                                    | defaults and a read returns post-reset values. The access may also have been     |
|                                    | performed before the reset, and the reset wipes its effect.                      |
+------------------------------------+----------------------------------------------------------------------------------+
| A register access against a        | The port returns to idle with ``ctl_ack`` low. A write that the core has already |
| control reset                      | taken may still take effect, always with the address and data of that access. A  |
|                                    | write is taken once the first flop of the core's request synchronizer has        |
|                                    | captured its request. A write that the core has not yet taken is dropped. This   |
|                                    | includes a write held through a core reset when the control reset comes in the   |
|                                    | first core cycle after the core leaves reset. A ``ctl_req`` still high when the  |
|                                    | port leaves reset starts a new access.                                           |
+------------------------------------+----------------------------------------------------------------------------------+
| A readout against the clear        | No request is accepted during the reset or the clear. A request accepted before  |
|                                    | the reset and not yet returned is lost.                                          |
+------------------------------------+----------------------------------------------------------------------------------+
| A register access during the clear | Acknowledged normally. STATUS.CLEARING reads 1.                                  |
+------------------------------------+----------------------------------------------------------------------------------+
| A write to DROPPED against a drop  | The count ends at 1. The clear applies first and the drop then counts.           |
| in the same clock                  |                                                                                  |
+------------------------------------+----------------------------------------------------------------------------------+
| A write to FIFO_PEAK against FIFO  | The peak ends at the occupancy of that clock.                                    |
| traffic in the same clock          |                                                                                  |
+------------------------------------+----------------------------------------------------------------------------------+
| A pixel beat in the first cycle    | Discarded without count, because the clear is running.                           |
| after a core reset                 |                                                                                  |
+------------------------------------+----------------------------------------------------------------------------------+
| A readout request in the first     | Not accepted, because ``rd_req_ready`` is low.                                   |
| cycle after a core reset           |                                                                                  |
+------------------------------------+----------------------------------------------------------------------------------+
| A pixel beat in the first cycle    | Accepted. It starts a line if it carries a start flag, and is otherwise          |
| after the clear                    | discarded by the coordinate stage.                                               |
+------------------------------------+----------------------------------------------------------------------------------+
| A readout request in the first     | Accepted at the first edge at which ``rd_req_ready`` is sampled high. It returns |
| cycle after the clear              | zeros and writes back zeros.                                                     |
+------------------------------------+----------------------------------------------------------------------------------+
| A register access in the first     | An access whose ``ctl_req`` was raised during or just after a reset is performed |
| cycle after a reset                | once the port and the core have left reset.                                      |
+------------------------------------+----------------------------------------------------------------------------------+
| ENABLE written during the clear    | The value reads back at once. No hit is generated while the clear runs, and hits |
|                                    | start with beats accepted after it.                                              |
+------------------------------------+----------------------------------------------------------------------------------+
| PARADE, VECTOR, a gain or an       | The new value applies to beats from some point in the pipeline, and the order is |
| offset written while ENABLE is 1   | free. Software changes them with ENABLE at 0.                                    |
+------------------------------------+----------------------------------------------------------------------------------+
| DECAY written while readouts are   | Each readout uses DECAY as it is when the request issues to the banks.           |
| in flight                          |                                                                                  |
+------------------------------------+----------------------------------------------------------------------------------+

==============
Change history
==============

The steppings of the block and their releases are listed below. Every section above this one
describes stepping A0.

+-----------+----------+-------------------------------------------------------------------------+
| Release   | Stepping | Change at the interface                                                 |
+===========+==========+=========================================================================+
| Up to 1.2 | A0       | Base interface. CONTROL bit 3 is unused, reads 0 and ignores writes.    |
+-----------+----------+-------------------------------------------------------------------------+
| 1.3       | A1       | Specification change 1, vectorscope magnification. CONTROL bit 3 is     |
|           |          | VZOOM.                                                                  |
+-----------+----------+-------------------------------------------------------------------------+

Vectorscope magnification (stepping A1)
---------------------------------------

Stepping A1 gives CONTROL bit 3 the field listed below. Every other port, register, field and
default is that of stepping A0, and a core reset clears VZOOM like the other fields.

+------+-------+--------+---------+------------------------------------------------------+
| Bits | Field | Access | Default | Meaning                                              |
+======+=======+========+=========+======================================================+
| 3    | VZOOM | rw     | 0       | 1 magnifies the vectorscope by two about its centre  |
+------+-------+--------+---------+------------------------------------------------------+

With VZOOM at 0 the vectorscope cell is u = Cb out[9:3] and v = Cr out[9:3], as in stepping A0. With
VZOOM at 1 each vectorscope hit takes its cell from the same converted chroma, after gain, offset and
clamp, as follows.

.. code-block:: text

   u = clamp(2 * Cb out - 512, 0, 1023)[9:3]
   v = clamp(2 * Cr out - 512, 0, 1023)[9:3]

An output of 512 still gives 64, the centre of the plane. The coordinate leaves 0 at 260, the first
code at which 2 x out - 512 reaches 8, and reaches 127 at 764, where 2 x 764 - 512 = 1,016 = 127 x 8.
Codes 0 to 259 therefore share 0, codes 764 to 1,023 share 127, and each coordinate between them
takes four codes. The codes at the edges map as listed below.

+------------------+---------+---------+
| Cb out or Cr out | VZOOM 0 | VZOOM 1 |
+==================+=========+=========+
| 0                | 0       | 0       |
+------------------+---------+---------+
| 259              | 32      | 0       |
+------------------+---------+---------+
| 260              | 32      | 1       |
+------------------+---------+---------+
| 512              | 64      | 64      |
+------------------+---------+---------+
| 763              | 95      | 126     |
+------------------+---------+---------+
| 764              | 95      | 127     |
+------------------+---------+---------+
| 1,023            | 127     | 127     |
+------------------+---------+---------+

VZOOM changes no waveform hit, and VECTOR still decides whether a beat makes a vectorscope hit.

Like PARADE, VECTOR and the gains, VZOOM is changed with ENABLE at 0. A write while ENABLE is 1 takes
effect at the coordinate stage, so the beats that have not reached that stage are mapped with the new
value, and where the change falls among the beats inside the block is free. Each hit takes u and v
from the same value, and no hit is lost or counted twice.
