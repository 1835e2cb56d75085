=====================================================
Zhytomyr-SCH Interface Specification
=====================================================

1 Design
========

The scheduler is seen from outside as one block, ``msched_top``, with a report
stream and a grant stream for each of its eight input modules (IM), a
byte-wide register ring, two resets and the scan ports. Inside it, eight
identical hardened tiles ``msched_tile`` (``u_tile0`` to ``u_tile7``) run the
port matches, tile i for IM i. The tiles are reached only through the top, and
their ports are given here so that each tile can be verified where it stands.

This document holds every fact that can be seen at the ports and registers of
both levels. The behaviour between the ports, such as the matching algorithms,
the tie rules and the clocking in the test modes, is described in
"Zhytomyr-SCH Module-First Crossbar Scheduler", called the specification below.
The parameters named here (``MATCHES_IN_FLIGHT``, ``SLOT_CYCLES`` and the
others) are those of the package ``msched_pkg`` and are listed in section 1 of
the specification.

1.1 Timing notation
-------------------

A slot is 18 cycles of ``clk``, numbered phase 0 to 17. E(s, p) denotes the
rising edge of ``clk`` at which report word p of slot s is sampled at the
``rpt_*`` pins, and E(s, p + 18) is the same edge as E(s + 1, p). Slot 0 is the
first slot after a core reset (section 7.1), and slots are numbered from there
without limit. The report of slot r is called report r.

M stands for ``MATCHES_IN_FLIGHT``, which is 1 or 2. L is 3 with one matching
in flight and 4 with two. The module grant of IM i for report r is g(r), a
valid flag and an OM. Every statement below holds for both values of M unless
a value is named.

Edges of ``ring_clk`` are written T, counted in ``ring_clk`` cycles.

2 Top Ports
===========

The ports of ``msched_top`` are listed below. The IM index selects a slice of
each bus, which is bits 128i+127 to 128i of ``rpt_data``, bits 64i+63 to 64i of
``gnt_data`` and bit i of the 8-bit buses for IM i. The clock column gives the
clock of the functional mode.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 14 8 47

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, also the source of the group clocks in the test modes
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     - ring clock, asynchronous to ``clk``, unused in the test modes
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - west
     - core reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - west
     - ring reset, active low
   * - ``rpt_valid``
     - in
     - 8
     - ``clk``
     - south
     - report word valid
   * - ``rpt_sof``
     - in
     - 8
     - ``clk``
     - south
     - first word of a report
   * - ``rpt_data``
     - in
     - 1024
     - ``clk``
     - south
     - report word
   * - ``gnt_valid``
     - out
     - 8
     - ``clk``
     - north
     - grant word valid
   * - ``gnt_sof``
     - out
     - 8
     - ``clk``
     - north
     - first word of a grant message
   * - ``gnt_data``
     - out
     - 512
     - ``clk``
     - north
     - grant word, zero outside messages
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - west
     - ring input byte valid
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - west
     - ring input byte, ignored while ``ring_in_valid`` is low
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - west
     - ring output byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - west
     - ring output byte, zero while ``ring_out_valid`` is low
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - low in the functional mode, high in the shift and capture modes
   * - ``scan_en``
     - in
     - 1
     - static
     - west
     - high to shift and low to capture, low in the functional mode
   * - ``scan_in``
     - in
     - 12
     -
     - west
     - input of top chain c at bit c
   * - ``scan_clk0_out``
     - out
     - 1
     -
     - west
     - forwarded ``scan_clk0``, low in the functional mode from the first
       ``clk`` edge
   * - ``scan_out``
     - out
     - 12
     -
     - east
     - output of top chain c at bit c, low while ``test_mode`` is low
   * - ``scan_clk3_out``
     - out
     - 1
     -
     - east
     - forwarded ``scan_clk3``, low in the functional mode from the first
       ``clk`` edge

In the shift and capture modes every port except ``scan_out`` is timed against
``scan_clk0_out``, and ``scan_out`` is timed against ``scan_clk3_out``.
``test_mode`` and ``scan_en`` change only while ``clk`` is stopped low
(specification, section 8.3). The clock periods of each mode are given in
section 8.1 of the specification and the port budgets in its section 10.

The report pins of IMs k and k+4 are placed on the south edge under column k
of the floorplan, and their grant pins on the north edge above column k. The
floorplan itself is described in section 9 of the specification.

3 Report Stream
===============

3.1 Word timing
---------------

Each IM sends one report in every slot, as 18 words of 128 bits. Word k of
report s is sampled at E(s, k) with ``rpt_valid[i]`` high. ``rpt_sof[i]`` must
be high with word 0 and low with words 1 to 17. Data bits of a word with
``rpt_valid`` low are ignored. The first word that counts after a core reset is
the one sampled at E(0, 0) (section 7.1).

3.2 Weight layout
-----------------

Words 0 to 5 form the module part and hold 128 module weights. Module weight
M[g][j] is the weight of input g of the IM for OM j. Words 6 to 17 form the
port part and hold 256 port weights for one OM. That OM is the one of g(r-3),
which the grant message of slot r-2 gave the IM (section 4.3). Port weight
W[g][h] is the weight of input g of the IM for port h of that OM. Every weight
has six bits, and a weight of zero means no request.

The position of each weight is given below. Weights are packed without gaps,
so some of them straddle two words.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 12 54

   * - Part
     - Words
     - Weight
     - Index
     - Bits
   * - module
     - 0 to 5
     - M[g][j]
     - m = 8g + j
     - 6m+5 to 6m of the 768-bit concatenation of words 0 to 5, in which word
       k holds bits 128k+127 to 128k
   * - port
     - 6 to 17
     - W[g][h]
     - n = 16g + h
     - 6n+5 to 6n of the 1536-bit concatenation of words 6 to 17, in which
       word 6+w holds bits 128w+127 to 128w

For example, M[0][0] is bits 5:0 of word 0, and M[2][5] (m = 21) takes its
bits 1:0 from bits 127:126 of word 0 and its bits 5:2 from bits 3:0 of word 1.

When g(r-3) was not valid, the port weights of report r are still matched, but
none of the resulting port grants is valid (section 4.2).

3.3 Framing check
-----------------

The two parts of a report are judged separately for each IM. The phase of a
word is set by the slot count alone, and ``rpt_sof`` never restarts it.

* The module part is clean if ``rpt_valid`` is high at phases 0 to 5,
  ``rpt_sof`` is high at phase 0, and ``rpt_sof`` is low at phases 1 to 5.
* The port part is clean if ``rpt_valid`` is high and ``rpt_sof`` is low at
  each of phases 6 to 17.

A part that is not clean is rejected. A rejected module part makes no module
request for that report (specification, section 3), and a rejected port part
is matched as an all-zero matrix (specification, section 4.1). Each rejected
part is counted in ``ERR_COUNT`` (section 6.4) and flagged in word 2 of a grant
message (section 4.3). A word with ``rpt_sof`` high at a phase other than 0 is
an error of the part it falls in.

4 Grant Stream
==============

4.1 Message timing
------------------

Each IM receives one grant message in every slot from slot 0 on, as three
words of 64 bits. The timing of the message of slot t is listed below.

.. list-table::
   :header-rows: 1

   * - Word
     - Launched at
     - Sampled at
     - ``gnt_sof``
     - Content
   * - 0
     - E(t, 4)
     - E(t, 5)
     - high
     - port grants of inputs 0 to 7 of report t-L+1
   * - 1
     - E(t, 5)
     - E(t, 6)
     - low
     - port grants of inputs 8 to 15 of report t-L+1
   * - 2
     - E(t, 6)
     - E(t, 7)
     - low
     - module grant g(t-1) and status

Each word is held for one cycle with ``gnt_valid[i]`` high. In every other
cycle ``gnt_valid``, ``gnt_sof`` and the 64 data bits of the IM are low.

The traffic manager reports the port weights for g(t-1) in report t+2, so word
2 of slot t leaves 36 cycles before word 6 of report t+2 is due.

4.2 Port grants
---------------

Words 0 and 1 hold one byte for each input g of the IM. Input g is in byte g
mod 8 of word g div 8, and byte b occupies bits 8b+7 to 8b of its word. The
fields of a byte are listed below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7
     - valid, input g is granted a port
   * - 6:4
     - OM of the granted port
   * - 3:0
     - port within that OM

A port grant is valid only if the port match of report t-L+1 paired input g
and the module grant g(t-L-2) was valid. The OM field is then g(t-L-2), the OM
for which report t-L+1 carried port weights, so each grant names the OM whose
weights were matched. A byte with valid low is zero.

4.3 Status word
---------------

The fields of word 2 are listed below. Its other bits are zero.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3
     - valid of the module grant g(t-1)
   * - 2:0
     - OM of g(t-1), zero when not valid
   * - 15:8
     - sequence number, t mod 256
   * - 16
     - the module part of report t-1 was rejected
   * - 17
     - the port part of report t-L+1 was rejected
   * - 18
     - bit i of ``IM_ENABLE`` as used for the module match of report t-1

Bit 18 follows ``IM_ENABLE`` alone and is not cleared when ``CTRL`` bit 0 is
low. Bits 16, 17 and 18 are zero when the report they describe precedes slot
0, and so are all grant fields that refer to such a report. The first messages
after a core reset therefore carry no valid grant.

4.4 Latency
-----------

The latency of a report is the number of ``clk`` cycles from E(r, 17), where its
last word is sampled, to the edge that launches grant word 0 carrying its port
grants. The values for both depths are listed below. The limit is given in
section 10 of the specification.

.. list-table::
   :header-rows: 1

   * - ``MATCHES_IN_FLIGHT``
     - L
     - Message carrying the port grants of report r
     - Latency (cycles)
   * - 1
     - 3
     - slot r+2
     - 23
   * - 2
     - 4
     - slot r+3
     - 41

The module grant g(r) is carried in word 2 of the message of slot r+1 for
both depths.

5 Tile Ports
============

5.1 Port list
-------------

The ports of ``msched_tile`` are listed below. All of them are placed on the
tile's north edge, the short edge that faces the spine of the top. The clock
column gives the clock of the functional mode. In the test modes every port
of the tile is timed on its ``clk``, which is then the group clock of the tile
(``scan_clk`` k for tiles k and k+4).

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 12 57

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, the group clock in the test modes
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, replaced by ``clk`` inside the tile in the test modes
   * - ``srst_n``
     - in
     - 1
     - ``clk``
     - synchronous core reset, active low
   * - ``ring_srst_n``
     - in
     - 1
     - ``ring_clk``
     - synchronous ring reset, active low
   * - ``slot_start``
     - in
     - 1
     - ``clk``
     - start of a slot, high for one cycle
   * - ``wld_valid``
     - in
     - 1
     - ``clk``
     - port word valid
   * - ``wld_word``
     - in
     - 4
     - ``clk``
     - index w of the port word, 0 to 11 for report word 6+w
   * - ``wld_data``
     - in
     - 128
     - ``clk``
     - port word
   * - ``wld_drop``
     - in
     - 1
     - ``clk``
     - the port part of the report was rejected
   * - ``pm_valid``
     - out
     - 1
     - ``clk``
     - port-match result valid, high for one cycle
   * - ``pm_match``
     - out
     - 16
     - ``clk``
     - bit g high when input g is paired
   * - ``pm_port``
     - out
     - 64
     - ``clk``
     - bits 4g+3 to 4g hold the port of input g, zero when g is unpaired
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ring input byte valid
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - ring input byte, ignored while ``ring_in_valid`` is low
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ring output byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - ring output byte, zero while ``ring_out_valid`` is low
   * - ``test_mode``
     - in
     - 1
     - static
     - as at the top
   * - ``scan_en``
     - in
     - 1
     - static
     - as at the top
   * - ``scan_in``
     - in
     - 12
     - ``clk``
     - input of tile chain c at bit c
   * - ``scan_out``
     - out
     - 12
     - ``clk``
     - output of tile chain c at bit c, low while ``test_mode`` is low

5.2 Timing at the tile ports
----------------------------

The top drives every tile input except the clocks from a register on the same
clock, and the tile takes ``slot_start``, ``wld_*`` and ``wld_drop`` into an
ungated input register at the next edge. The tile drives ``pm_*`` from ungated
registers, and the top samples them at the next edge. The edges at which the
top launches each input and the tile launches its result, for report r of
IM i, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Signal
     - Launched at
     - Content
   * - ``wld_valid``, ``wld_word``, ``wld_data``
     - E(r, 7+w) for w = 0 to 11, one cycle each
     - port word w, with ``wld_valid`` high if ``rpt_valid`` was high with
       that word
   * - ``slot_start``
     - E(s, 0) for every slot s from 1 on, one cycle
     - start of slot s, together with word 11 of report s-1
   * - ``wld_drop``
     - E(r+1, 0), one cycle
     - high when the port part of report r is rejected
   * - ``pm_valid``, ``pm_match``, ``pm_port``
     - E(r+2, 2) with one matching in flight, E(r+3, 0) with two
     - result of the port match of report r

There is no ``slot_start`` in slot 0, because no report precedes it.
``wld_valid`` and ``wld_drop`` are low in every other cycle, and ``wld_word``
and ``wld_data`` carry no meaning while ``wld_valid`` is low. ``pm_match`` and
``pm_port`` hold the last result until the next one, and ``pm_valid`` is low
between results.

A tile delays the ring stream by one ``ring_clk`` cycle, so a byte that the
tile samples at ``ring_in`` at edge T is sampled by the next node at T+1.

6 Register Ring
===============

6.1 Frames
----------

The ring is byte-wide and runs on ``ring_clk``. A frame is four bytes on
consecutive cycles with ``ring_in_valid`` high, laid out as listed below.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0
     - 7
     - write (1) or read (0)
   * - 0
     - 6
     - acknowledge, sent as zero
   * - 0
     - 5:4
     - sent as zero, passed by every node unchanged
   * - 0
     - 3:0
     - hop count, the address of the node
   * - 1
     - 7:0
     - register address
   * - 2
     - 7:0
     - data bits 7:0
   * - 3
     - 7:0
     - data bits 15:8

A node counts the bytes of a frame from the first valid byte after an idle
cycle or after the fourth byte of the previous frame. Frames can therefore
follow each other without a gap. A frame cut short by ``ring_in_valid``
falling is not applied. Its bytes pass each node as those of a complete frame
would, and the next valid byte starts a new frame.

6.2 Nodes and addressing
------------------------

The nodes are visited in the order listed below. A frame is addressed by the
hop count of the target node.

.. list-table::
   :header-rows: 1

   * - Hop count
     - Node
     - Instance
   * - 0
     - 0
     - top
   * - 1
     - 1
     - ``u_tile0``
   * - 2
     - 2
     - ``u_tile4``
   * - 3
     - 3
     - ``u_tile1``
   * - 4
     - 4
     - ``u_tile5``
   * - 5
     - 5
     - ``u_tile2``
   * - 6
     - 6
     - ``u_tile6``
   * - 7
     - 7
     - ``u_tile3``
   * - 8
     - 8
     - ``u_tile7``

A byte sampled at ``ring_in`` of the top at edge T is driven on ``ring_out``
from edge T+9, so the next device samples it at T+10. Node n handles a byte at
the ``ring_clk`` edge at which it samples it, T+n for a byte that the top
samples at ``ring_in`` at T. The ninth cycle is a register between node 8 and
``ring_out``. Every frame returns, whatever its target, with its bytes on
consecutive cycles.

6.3 Frame handling
------------------

A node that receives byte 0 with the acknowledge bit low and a hop count of
zero is the target, and it sets the acknowledge bit. For a read it replaces
bytes 2 and 3 with the register's value, sampled once when byte 2 passes, so
both bytes come from the same 16-bit value. For a write it applies the data
when byte 3 arrives.

A node that is not the target decrements a nonzero hop count of an
unacknowledged frame, and it passes acknowledged frames unchanged. A frame with
a hop count above 8 therefore returns unacknowledged, with its count lowered
by 9 (a count of 12 returns as 3). A frame sent with the acknowledge bit set
returns as it was sent.

A read of an unused address returns zero. Writes to unused or read-only
addresses are ignored, but they are acknowledged.

6.4 Top registers
-----------------

The registers of node 0 are listed below. All are 16 bits wide, and the
addresses not listed are unused. RO registers are read-only and RW registers
read-write. ``SNAP`` (W, R) acts on a write and returns its status on a read.

.. list-table::
   :header-rows: 1
   :widths: 9 15 8 16 8 44

   * - Address
     - Name
     - Access
     - Reset
     - Bits
     - Field
   * - 0x00
     - ``ID``
     - RO
     - 0x5C00 + M
     - 15:0
     - block identifier
   * - 0x01
     - ``CTRL``
     - RW
     - 0x0001
     - 0
     - module match enabled
   * - 0x02
     - ``IM_ENABLE``
     - RW
     - 0x00FF
     - 7:0
     - bit i high when IM i may make module requests
   * - 0x03
     - ``SCRATCH``
     - RW
     - 0x0000
     - 15:0
     - no effect
   * - 0x04
     - ``SNAP``
     - W, R
     - 0x0000
     - 0
     - a write of any value requests a snapshot, and bit 0 reads 1 while it
       is busy
   * - 0x05
     - ``SLOT_COUNT``
     - RO
     - 0x0000
     - 15:0
     - snapshot of the slots since the core reset, modulo 65536
   * - 0x08 + i
     - ``ERR_COUNT`` i
     - RO
     - 0x0000
     - 7:0
     - snapshot of the module-part errors of IM i, saturating at 255
   * -
     -
     -
     -
     - 15:8
     - snapshot of the port-part errors of IM i, saturating at 255

The bits of ``CTRL`` and ``IM_ENABLE`` without a function read zero, and
writes to them are ignored. The other bits of ``SNAP`` read zero. The error
counts include parts rejected while the IM or the scheduler is disabled.

6.5 Tile registers
------------------

The registers of nodes 1 to 8 are listed below. All are 16 bits wide, and the
addresses not listed are unused.

.. list-table::
   :header-rows: 1
   :widths: 9 15 8 16 8 44

   * - Address
     - Name
     - Access
     - Reset
     - Bits
     - Field
   * - 0x00
     - ``ID``
     - RO
     - 0x5C10 + M
     - 15:0
     - tile identifier
   * - 0x01
     - ``CTRL``
     - RW
     - 0x0003
     - 0
     - seeding enabled
   * -
     -
     -
     -
     - 1
     - pairing enabled
   * - 0x03
     - ``SCRATCH``
     - RW
     - 0x0000
     - 15:0
     - no effect
   * - 0x04
     - ``SNAP``
     - W, R
     - 0x0000
     - 0
     - as in the top
   * - 0x05
     - ``PAIR_COUNT``
     - RO
     - 0x0000
     - 15:0
     - snapshot of the pairs matched since the core reset, modulo 65536
   * - 0x06
     - ``LAST_MATCH``
     - RO
     - 0x0000
     - 4:0
     - snapshot of the pairs of the last completed match

The bits of ``CTRL`` without a function read zero, and writes to them are
ignored. The other bits of ``SNAP`` and ``LAST_MATCH`` read zero.
``PAIR_COUNT`` and ``LAST_MATCH`` count every pair of the port match, also
when the module grant of that report was not valid.

6.6 Configuration crossing
--------------------------

``CTRL`` and ``IM_ENABLE`` of the top and ``CTRL`` of each tile are
configuration registers. They are held in the ``ring_clk`` domain, so a read
returns the value last written at once, and the core loads them only at a slot
boundary. A write takes effect in the first or second slot that starts after
byte 3 reaches the node. Which of the two is not specified.

The configuration loaded at the start of slot s governs the module match of
report s in the top and the port match of report s-1 in a tile (specification,
sections 3 and 4.2). A write whose byte 3 reaches its node more than 25 ns
before the start of slot 0 is taken by slot 0. At a tile, whose first
``slot_start`` is that of slot 1, such a write governs the match of report 0.

At a tile, byte 3 reaches the node at the ``ring_clk`` edge that samples it at
the tile's ``ring_in``, and a slot starts at the ``clk`` edge that launches
``slot_start``. A match started by an earlier ``slot_start`` runs with the old
value. A ring reset acts as a write of the reset values that is in flight from
its first ``ring_clk`` edge in reset to its first edge out of reset.

6.7 Snapshot crossing
---------------------

The status registers ``SLOT_COUNT``, ``ERR_COUNT``, ``PAIR_COUNT`` and
``LAST_MATCH`` are read from snapshots of the core's counters. A write to
``SNAP`` requests a snapshot of its own node. The core copies its counters at
the next slot boundary after it has seen the request, which is the start of
the first or second slot after byte 3 reaches the node, as for a configuration
write. A request whose byte 3 reaches the node more than 25 ns before the start
of slot 0 is served by slot 0. At a tile, whose first ``slot_start`` is that
of slot 1, such a request is served at slot 1.

``SNAP`` reads 1 from the write until the snapshot registers hold the new
values, which is at most 40 ns after the core's copy. The snapshot registers
keep their values until the next snapshot of the node completes. A snapshot
that the core copied before a core reset completes with that copy. A request
that it had not copied is served as in section 8.

The contents of a snapshot taken at the start of slot s are listed below.

.. list-table::
   :header-rows: 1

   * - Register
     - Content
   * - ``SLOT_COUNT``
     - s modulo 65536
   * - ``ERR_COUNT`` bits 7:0
     - module-part errors of reports 0 to s-1
   * - ``ERR_COUNT`` bits 15:8
     - port-part errors of reports 0 to s-2, or 0 to s-1
   * - ``PAIR_COUNT``
     - pairs of the port matches of reports 0 to s-2-M, or 0 to s-1-M
   * - ``LAST_MATCH``
     - pairs of the port match of report s-2-M, or of report s-1-M

Where two ranges are given, the design may take either, and a check must
accept both.

7 Resets
========

7.1 Core reset
--------------

``rst_n`` is asynchronous at the pin and must stay low for at least four
``clk`` cycles. Let Ea be the first edge of ``clk`` that samples ``rst_n`` low
and E0 the first edge that samples it high. The edges at which each part of
the block is in reset are listed below.

.. list-table::
   :header-rows: 1

   * - Part
     - Reset at the edges
     - First edge out of reset
   * - registers of the top
     - Ea+3 to E0+2
     - E0+3
   * - ``srst_n`` at the tile pins
     - launched low from Ea+2, high from E0+2
     -
   * - registers of each tile
     - Ea+4 to E0+3
     - E0+4

Report word 0 of slot 0 is sampled at E0+3, so E(0, 0) is E0+3. The report in
progress at Ea and every word sampled before E0+3 are ignored. A report whose
first word arrives at E0+3 is judged as any other.

A core reset alone clears both streams, every module and port match, the
history of module grants, the seeds, the LFSR, the slot count and the
counters. The ring stays usable, and the configuration registers keep their
values. The core loads them at the start of slot 0, so slot 0 runs with the
values that the ring holds. The ports behave as listed below while the core is
in reset.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Ports
     - In reset
   * - ``rpt_*``
     - ignored
   * - ``gnt_*``
     - low from the launch at Ea+3 until word 0 of slot 0 at E(0, 4)
   * - ``ring_*``
     - unaffected
   * - ``slot_start``, ``wld_valid``, ``wld_drop``
     - low from the launch at Ea+3
   * - ``pm_valid``, ``pm_match``
     - low from the launch at Ea+4 until the first result
   * - ``pm_port``
     - undefined until the first result, and read only where ``pm_match``
       is high

7.2 Ring reset
--------------

``ring_rst_n`` is asynchronous at the pin and must stay low for at least four
``ring_clk`` cycles. It is synchronized as ``rst_n`` is, so with Ta the first
edge of ``ring_clk`` that samples ``ring_rst_n`` low, the ring registers of the
top are reset from Ta+3 and those of the tiles from Ta+4. With T0 the first
edge that samples ``ring_rst_n`` high, no ring byte is accepted before the one
sampled at T0+3, which is the first byte accepted.

A ring reset alone returns every ring register of the top and the tiles to its
reset value, snapshot registers included, and drops the frames in flight. A
pending snapshot is dropped as well. ``ring_out_valid`` and ``ring_out_data``
are low from the launch at Ta+3 until the first accepted byte has passed the
ring. The core takes the reset configuration at the first or second slot
boundary after T0+3. Both streams continue without a break.

7.3 Both resets
---------------

The two resets are independent. When both are applied, each has the effect
that it has alone, and they can be released in either order. If the ring
registers of the top are in reset at an edge from Ea+3 until 25 ns before the
start of slot 0, the core takes the reset configuration, which the ring then
holds, so slot 0 runs with it unless a later write reaches its node more than
25 ns before the start of slot 0. If they first enter reset later, slot 0 runs
with the reset configuration or with the one before, and the ring reset acts
as one alone (section 7.2). After a return
from a test mode to the functional mode, ``rst_n`` and ``ring_rst_n`` must both
be pulsed before traffic resumes.

8 Collisions and Ordering
=========================

The outcome of every case in which two requests meet on one address, port or
resource is listed below. Where the order is free, a check must accept each
order.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Ring access during a slot
     - Frames are independent of the slot, and no access stalls or alters the
       streams. A read of a configuration register returns the ring-domain
       value, which may not yet govern the core. A read of a status register
       returns the last completed snapshot.
   * - Configuration write at a slot boundary
     - The write takes effect in the first or second slot that starts after
       byte 3 reaches the node (section 6.6). The order against the boundary
       is free, and the one-slot uncertainty must be covered by the traffic or
       by the check.
   * - Two writes to one node
     - The writes are applied in the order in which they pass the node. Writes
       to one node are at least one frame (40 ns, two slots) apart, so the
       earlier value governs at least one slot before the later one takes
       effect.
   * - Writes to two nodes
     - Each takes effect within its own window, and their order in the core is
       free.
   * - Read after a write to one register
     - Frames pass a node in order, so a later read returns the written value.
   * - ``SNAP`` write while ``SNAP`` reads 1
     - The write joins the pending snapshot, and no second snapshot is taken.
   * - Snapshot requested during a core reset
     - The snapshot completes after the core leaves reset, and ``SNAP`` reads 1
       until then. A request that reached the node more than 25 ns before the
       start of slot 0 reads 0 in ``SLOT_COUNT`` and in every counter. A later
       one is served by the first or second slot after it (section 6.7).
   * - Configuration write during a core reset
     - The register keeps the written value, and slot 0 runs with it if the
       write reached its node more than 25 ns before the start of slot 0
       (section 6.6).
   * - Ring reset during a frame
     - The frame is dropped. Bytes launched on ``ring_out`` before Ta+3 leave
       the ring, and no later byte of the frame does. Every register returns to
       its reset value whether or not the write reached its node.
   * - Ring reset during a pending snapshot
     - The snapshot is dropped, and the snapshot registers read zero.
   * - Report word with ``rpt_sof`` high at phases 1 to 17
     - The word is an error of the part it falls in, and the framing is not
       restarted (section 3.3). The next report is judged at its own phases.
   * - Core reset during a grant message
     - Words launched before Ea+3 are sent, and the rest of the message is
       low. A receiver discards a message that lacks any of its three words.
       The next message is that of slot 0.
   * - Two IMs requesting one OM with equal sums
     - The OM grants the IM first in the order p, p+1, ... modulo 8, with p = r
       mod 8 for report r. An IM granted by two OMs with equal sums accepts
       the OM first in the same order (specification, section 3).
   * - Two inputs requesting one port with equal weights, first iteration
     - The pairing candidate wins over the seed candidate. A port has at most
       one candidate of each kind, so the tie is always decided
       (specification, section 4.2).
   * - Two inputs requesting one port with equal weights, later iterations
     - Grant tree h takes the input first in the order h, h+1, ... modulo 16,
       and accept tree g takes the port first in the order g, g+1, ... modulo
       16 (specification, section 4.2).
   * - Seed and pairing candidate on the same port
     - When both belong to one input, the input makes one request, which
       counts as the pairing candidate. When they belong to two inputs, the
       larger weight wins, and the pairing candidate wins a tie. A seed whose
       port has zero weight is not requested.
   * - ``test_mode`` or ``scan_en`` change
     - A change while ``clk`` is stopped low makes no clock edge. A change
       while ``clk`` runs is outside the protocol, and its effect is not
       specified. After a return to the functional mode both resets must be
       pulsed (section 7.3).
