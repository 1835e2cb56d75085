=====================================================
Zhytomyr-SCH Verification Plan
=====================================================

1 Design
========

The scheduler is verified against a reference model written from the
specification alone. The model (``model/msched_model.py``) describes
``msched_top`` at its ports. It is cycle-exact for ``gnt_valid``, ``gnt_sof``
and ``gnt_data`` on every ``clk`` cycle, and for ``ring_out_valid`` and
``ring_out_data`` on every ``ring_clk`` cycle where the ring output does not
depend on a clock-domain crossing.

The generator ``tests/gen_cases.py`` runs the model on a set of scenarios and
writes one pair of vector files per run into ``tests/cases``. The
self-checking testbench ``tb/msched_tb.sv`` plays the inputs of each file and
compares the outputs with the expected values. A second testbench,
``tb/msched_tile_tb.sv``, drives the pins of one ``msched_tile`` from its own
vector files, which the generator writes from the same port-match model. The
generator also acts as the traffic manager, so the vectors carry the closed
loop between module grants and port weights. The vector files are generated and committed, and they are never
edited by hand.

Both testbenches include ``tb/bench_util.svh``, which holds their time,
error and verdict helpers. A run ends at its first failure with one
``BENCH FAIL`` line, and the bench prints no further error, figure or verdict
line after it, even from another process in the same time step. ``BENCH
PASS`` is printed only at the end of the sequence and only when no error has
been counted.

The model reads ``MATCHES_IN_FLIGHT`` from ``rtl/common/msched_pkg.sv``, so
the vectors follow the package. Values 1 and 2 are supported. The generator
fails if the localparam cannot be parsed or holds another value.

The model is regenerated and checked with two commands:

.. code-block:: sh

   python3 model/check_model.py
   python3 tests/gen_cases.py

2 Reference Model
=================

2.1 Core
--------

The core model is stepped once per ``clk`` edge with the values of ``rst_n``
and the report pins sampled at that edge. It returns the grant outputs
launched by the edge. The top is in reset at edge e when ``rst_n`` was low at
edge e-3, so outputs launched from Ea+3 are low and word 0 of slot 0 is
sampled at E0+3 (Core reset, section 7.1).

At phase 17 of slot r the model judges both parts of report r, forms the
module sums under the configuration of slot r, and runs the module match with
p = r mod 8. At the start of slot r+1 it copies the port matrix of report r,
advances the LFSR and runs the port match of every tile with the tile
configuration of slot r+1 and the seeds of report r-``MATCHES_IN_FLIGHT``.
Grant messages are built from the stored results as laid out in Grant stream,
section 2.4.

When a core reset overlaps a ring reset, the model starts the new epoch with
the reset configuration and drops every crossing up to that ring reset
(interface specification, section 7.3). The overlap is judged on the edges of
the top with a margin of 15 ns at each end of the ring reset, which covers the
tiles' extra ring register and the synchronizer. The generator stops if two
resets lie within that margin of each other.

2.2 Register ring
-----------------

The ring model holds one input register in the top and one pipeline register
in every node, so a byte sampled at ``ring_in`` at edge T is launched on
``ring_out`` at T+9, as in the design. In the design, node k handles that byte
at edge T+k, and the ninth cycle is a register between node 8 and
``ring_out`` (interface specification, section 6.2). The model handles it one
edge later, at T+1+k, so its crossing windows (section 2.3) open at the
design's edge. The top is in ring reset at edge m when ``ring_rst_n`` was low
at m-3, and the tiles one edge later, so the first byte accepted after a ring
reset is the one sampled at T0+3.

2.3 Crossings
-------------

A configuration write or a snapshot request reaches the core at a slot
boundary whose position is known only within a window. The model takes each
crossing with a window of one ``ring_clk`` period on either side of the edge
at which the node handles byte 3. The crossing lands at the first slot
boundary after the window opens (early) or at the second boundary after it
closes (late). For the configuration reset that follows a ring reset, the
window runs from T0 to T0+5.

The generator arranges the traffic so that both landings give the same
outputs:

* While an ``IM_ENABLE`` change can land, the module part of every affected IM
  is made bad (a gap in word 2) for reports from two slots before to two slots
  after the window. A change of ``CTRL`` bit 0 guards all IMs in the same way.
* While a tile ``CTRL`` change can land, the port parts of that IM are dropped
  (a gap in word 9) for three slots on either side.
* Around a snapshot of the top, no report has a framing fault. A top
  request handled during a core reset more than 25 ns before slot 0 is
  exempt, because slot 0 takes it with every counter at zero. Around a tile
  snapshot, the tile's port weights are either all zero (``PAIR_COUNT`` is
  then stable) or all 63 (``LAST_MATCH`` is then 16), and only the stable
  register is read. A run can give each snapshot of a node its own choice.

The generator then replays the vectors through the model once with each
crossing landing late and once with all of them late. Every core line whose
expected outputs differ between these runs gets ``check`` 0. The only such
lines are word 2 of the grant messages whose bit 18 reports an ``IM_ENABLE``
bit that is still in flight. Ring read data are computed as the set of values
that every landing allows, and a byte with more than one possible value gets
``check`` 0.

3 Vector Format
===============

Each run has a core file ``NAME.core.vec`` with one line per ``clk`` cycle and
a ring file ``NAME.ring.vec`` with one line per ``ring_clk`` cycle. Comment
lines start with ``#`` and appear only before the first data line. The first
comment line states that the file was generated by ``tests/gen_cases.py``.
Fields are separated by one space and written in lower-case hexadecimal, most
significant bit first.

The fields of a core line are listed below.

.. list-table::
   :header-rows: 1

   * - Field
     - Digits
     - Content
   * - ``rst_n``
     - 1
     - reset pin
   * - ``rpt_valid``
     - 2
     - bit i for IM i
   * - ``rpt_sof``
     - 2
     - bit i for IM i
   * - ``rpt_data``
     - 256
     - bits 1023 to 0, IM i in bits 128i+127 to 128i
   * - ``check``
     - 1
     - 1 when the outputs are compared
   * - ``exp_gnt_valid``
     - 2
     - expected ``gnt_valid``
   * - ``exp_gnt_sof``
     - 2
     - expected ``gnt_sof``
   * - ``exp_gnt_data``
     - 128
     - expected ``gnt_data``, bits 511 to 0

The fields of a ring line are listed below.

.. list-table::
   :header-rows: 1

   * - Field
     - Digits
     - Content
   * - ``ring_rst_n``
     - 1
     - ring reset pin
   * - ``ring_in_valid``
     - 1
     - input byte valid
   * - ``ring_in_data``
     - 2
     - input byte
   * - ``check``
     - 1
     - 1 when the outputs are compared
   * - ``exp_ring_out_valid``
     - 1
     - expected ``ring_out_valid``
   * - ``exp_ring_out_data``
     - 2
     - expected ``ring_out_data``

Edge n of ``clk`` is at (n+1)P ns, with P = 1.111 ns from ``+period_ns``, and
edge m of ``ring_clk`` is at 10(m+1)+0.55 ns. The inputs of line n are driven
half a period before edge n. The expected outputs of line n are the values
launched by edge n-1, and they are compared just before edge n. The crossing
windows of section 2.3 are computed for P = 1.111 ns, so the vectors hold only
at that period.

Every run starts with ``rst_n`` low from line 0 and ``ring_rst_n`` low for
ring lines 0 to 4. Core lines 0 to 3 and ring lines 0 to 7 are not checked,
because the outputs are unknown until the resets have reached every register.
Ring lines from one to eight cycles after a mid-run ring reset are not
checked, and neither are the returned bytes of a frame cut by that reset.

Each tile run has one file ``tile_NAME.vec`` with one line per ``clk`` cycle,
in the same notation. Its fields are listed below.

.. list-table::
   :header-rows: 1

   * - Field
     - Digits
     - Content
   * - ``srst_n``
     - 1
     - core reset pin
   * - ``slot_start``
     - 1
     - slot start pin
   * - ``wld_valid``
     - 1
     - port word valid
   * - ``wld_word``
     - 1
     - port word index
   * - ``wld_data``
     - 32
     - port word, bits 127 to 0
   * - ``wld_drop``
     - 1
     - port part rejected
   * - ``ring_srst_n``
     - 1
     - ring reset pin
   * - ``ring_in_valid``
     - 1
     - ring input byte valid
   * - ``ring_in_data``
     - 2
     - ring input byte
   * - ``test_mode``
     - 1
     - test mode pin
   * - ``check``
     - 1
     - bit 0 compares ``pm_valid`` and ``pm_match``, bit 1 ``pm_port``
   * - ``exp_pm_valid``
     - 1
     - expected ``pm_valid``
   * - ``exp_pm_match``
     - 4
     - expected ``pm_match``
   * - ``exp_pm_port``
     - 16
     - expected ``pm_port``
   * - ``ring_check``
     - 1
     - 1 when the ring outputs are compared
   * - ``exp_ring_out_valid``
     - 1
     - expected ``ring_out_valid``
   * - ``exp_ring_out_data``
     - 2
     - expected ``ring_out_data``

The inputs of line n are driven half a period before edge n of ``clk``, and
the expected outputs of line n are those launched by the last ``clk`` and
``ring_clk`` edges before that point. The tile bench derives ``ring_clk`` from
the line count, with a rising edge a quarter period after the ``clk`` edge of
every line whose index is a multiple of 9 and a falling edge four lines later,
so the ring period is 9 ``clk`` periods (10.0 ns at 1.111 ns). Ring inputs are
held from one ring edge to the next. The vectors therefore hold at any
``clk`` period. In lines with ``test_mode`` high, ``ring_clk`` stays low and
the tile's ring runs on ``clk``, one ring edge per line. The bench changes
``test_mode`` only with both clocks stopped low for 4 ns.

The outputs are compared in every line after line 3. ``pm_match`` and
``pm_port`` must hold the last result until the next ``pm_valid`` (interface
specification, section 5.2). After a core reset ``pm_port`` is compared only
from the first result on, because it is undefined until then (section 7.1).
Each slot start after a core reset follows the timing of the top, with the
first one 19 lines after the first line with ``srst_n`` high and the port
words of a report in the 12 lines up to and including its slot start.

A ``CTRL`` write whose byte 3 is sampled by the tile takes effect at the
first or second slot start launched after that ring edge, and a ring reset
at the first or second one after its first ring edge out of reset. The port
part copied at the first of these slot starts is dropped by the generator,
so that both choices give the same result. The match started just before the
write must still run with the old value, which every ``CTRL`` write of the
``ctrl`` run tests by sampling byte 3 a quarter period after the ``clk`` edge
that launches a slot start, or nine cycles later.

The traffic manager reports, in report r of IM i, port weights for the OM of
g(r-3) taken from the model's own module grants. When that grant is not valid
it reports zero port weights, except in ``workload``, which keeps every weight
nonzero. After generation, every valid grant byte of every run is compared
with the OM that the traffic manager reported for, which is the scoreboard
check of the design review finding R2.

4 Runs
======

The runs are listed below with the review finding or case that each covers.
References are to "Zhytomyr-SCH Design Review of the Plan", sections 2 and 3.

.. list-table::
   :header-rows: 1
   :widths: 14 52 18

   * - Run
     - Scenario
     - Covers
   * - ``workload``
     - Power virus. Every input of every IM reports nonzero module and port
       weights, mostly 40 to 63, with new values in every slot, for 52 slots.
     - R3 (mean match size), slot period and latency figures. The run
       prints the functional power window ``power_from_ns`` to
       ``power_to_ns``: from the rise of ``clk`` that launches the first
       grant message, for the whole slots (``power_window_slots``) that end
       at or before the end of the last grant message, so that both resets
       and the pipeline's fill stay out of the power figure. The bench
       fails if no whole slot fits or the clock period changed after the
       first grant message. ``make bench`` at this change gave 51 slots,
       58.883 ns to 1,078.8 ns, of a run of 984 cycles.
   * - ``equal_weights``
     - All weights 63 for reports 0 to 19, so every tile must match 16 pairs
       from a state without seeds (report 3) and with seeds. Then inputs 2
       and 3 of IM 0 report 63 only for port 5 of OM 6. Then all inputs of IM
       0 and IM 1 report 63 only for OM 0. From report 60 every weight is 0,
       62 or 63, so seed and pairing candidates tie in the grant and accept
       trees of the first iteration.
     - R3, C1, C3
   * - ``reset_core``
     - Random traffic with ``rst_n`` low for 5 cycles from E(20, 2), so grant
       word 0 of slot 20 is sent and word 1 is low. Word 0 of the next report
       is sampled at E0+3 and traffic continues for 32 slots. Then ``CTRL``
       0x0 is written to every tile and ``IM_ENABLE`` 0xFE to the top, and
       ``ring_rst_n`` is held low for 38 cycles with an 8-cycle core reset
       inside, so the core restarts 14 slots before the ring. Every tile
       must match with ``CTRL`` 0x3 and IM 0 must be enabled from slot 0,
       and each tile has at least 9 granted matches that 0x0 would change.
       Last, a top ``SNAP`` is written during a core reset of 130 cycles,
       and IMs 1, 4 and 6 send module-part faults in report 0. ``SNAP``
       reads 1 in the reset, and ``SLOT_COUNT`` and the three ``ERR_COUNT``
       registers read 0, because the counters are copied at the start of
       slot 0.
     - R9, Core reset (section 7.1 of the specification), both resets
       (interface specification, section 7.3)
   * - ``reset_ring``
     - Writes of ``IM_ENABLE`` (IM 3 off), tile 5 ``CTRL`` (pairing off) and
       ``SCRATCH`` of every node, read back. Framing faults in five IMs, then
       snapshots of every node with all tile weights at 63, and reads of
       ``LAST_MATCH`` (16) and ``ERR_COUNT``. A ring reset is asserted during
       a write frame, a read is issued at T0+3, and every register returns to
       its reset value: ``CTRL``, ``IM_ENABLE`` and ``SCRATCH`` of every node,
       ``SLOT_COUNT``, all ``ERR_COUNT``, and ``PAIR_COUNT``, ``LAST_MATCH``
       and ``SNAP`` of the tiles. The core returns to the default
       configuration.
     - S3, Ring reset (section 7.2 of the specification)
   * - ``framing``
     - Late and early ``rpt_sof``, gaps in the module part and in the port
       part, a fault in word 17 only, ``rpt_sof`` at phases 3, 9 and 17, a
       missing ``rpt_sof``, an idle IM and all-zero reports. Then single
       faults in the middle of otherwise clean reports, in every IM: a gap at
       word 7, ``rpt_sof`` at word 9 and a gap at word 3. A top snapshot after
       each group reads all eight ``ERR_COUNT`` registers.
     - R1 (word 17), framing check
   * - ``ring_config``
     - A snapshot requested during a long core reset (``SNAP`` reads 1, then
       ``SLOT_COUNT`` 0), ``ID`` reads of the top and tiles, hop counts 8, 9
       and 15, back-to-back frames, a write to a read-only register, unused
       addresses, a cut frame, ``SCRATCH`` on the top and tile 4, IM 2
       disabled and re-enabled, the scheduler disabled and re-enabled, seeding
       off on tile 1 and pairing off on tile 6, and snapshots of
       ``ERR_COUNT``, ``PAIR_COUNT`` (tile 3) and ``LAST_MATCH`` (tiles 3 and
       4) during traffic. Then three rounds of ``CTRL`` writes to every tile,
       so each tile runs with seeding only (0x1), pairing only (0x2) and
       neither (0x0) for about nine reports of port weights 0, 62 and 63,
       and a fourth round restores 0x3. ``SCRATCH`` of all nine nodes is
       written and read back. Every node is then snapshot with the tile
       weights at zero, which gives ``SLOT_COUNT``, all ``ERR_COUNT`` and a
       nonzero ``PAIR_COUNT`` of every tile, and every tile a second time
       with the weights at 63, which gives ``LAST_MATCH`` = 16 and ``SNAP``
       = 0 after the second snapshot.
     - S2, register ring, configuration and status crossing
   * - ``consecutive``
     - Every port weight changes between consecutive reports, and the module
       weights of each odd report are those of the previous report in
       reverse OM order.
     - R1, R2, R4
   * - ``random``
     - Sparse random requests, random framing faults in about 6% of the
       reports, and random ring frames to registers without effect on the
       core.
     - Mixed operation
   * - ``shift_power``
     - Six slots of traffic after both resets, then ``ring_clk`` stopped low
       and 1,500 shift cycles (6,000 ``clk`` cycles of 1.25 ns) with the
       report inputs held low. All twelve ``scan_in`` bits take new random
       values in every shift cycle, 1.875 ns after each rise of
       ``scan_clk0_out``. Both forwarded clocks must run at 200 MHz with 50%
       duty, and ``scan_out`` must hold no unknown bit from shift cycle 1,000
       on, which only a four-state simulator can show. The run prints shift
       cycles 1,000 to 1,500 as the power window ``power_from_ns`` to
       ``power_to_ns``.
     - Shift power for the IR-drop check (specification, section 10)

The sizes of the runs with ``MATCHES_IN_FLIGHT`` = 1 are listed below. The
unchecked counts include the lines before the first reset has taken effect.

.. list-table::
   :header-rows: 1

   * - Run
     - Core lines
     - Core file (KiB)
     - Unchecked core
     - Ring lines
     - Unchecked ring
   * - ``workload``
     - 984
     - 387
     - 4
     - 109
     - 8
   * - ``equal_weights``
     - 1596
     - 627
     - 4
     - 177
     - 8
   * - ``reset_core``
     - 2464
     - 968
     - 6
     - 273
     - 16
   * - ``reset_ring``
     - 3036
     - 1192
     - 9
     - 337
     - 20
   * - ``framing``
     - 1596
     - 627
     - 4
     - 177
     - 8
   * - ``ring_config``
     - 4951
     - 1944
     - 8
     - 550
     - 10
   * - ``consecutive``
     - 984
     - 387
     - 4
     - 109
     - 8
   * - ``random``
     - 1056
     - 415
     - 4
     - 117
     - 8

The generator prints these counts and stops with an error if a scenario goal
is missed. The goals are 16 pairs in every tile for reports 3 to 17 of
``equal_weights``, both inputs 2 and 3 served in its saturated-seed part, both
IMs granted OM 0 in its module-tie part, and at least 20 first-iteration ties
decided by the pairing bit in grant trees and 20 in accept trees in its last
part (the model counts 6669 and 358). In ``reset_core`` the goals are a
granted match in every tile under the ring reset that ``CTRL`` 0x0 would
change, and checked zero ``ERR_COUNT`` reads of the IMs whose report 0 has a
module-part fault.

The runs of the tile bench are listed below. They are given to ``signoff`` as
an extra bench of ``msched_tile`` with ``+test=NAME``, and each vector run
reads ``tests/cases/tile_NAME.vec``. The ``crossing`` run has no vector file.
It drives the same line timing and derives its expected values from the
interface specification and from reference matches of its own.

.. list-table::
   :header-rows: 1
   :widths: 14 52 18

   * - Run
     - Scenario
     - Covers
   * - ``core_reset``
     - Random reports with a dropped port part, a core reset of five cycles
       in the middle of a match and one of twelve cycles in the middle of the
       next report's words. After each reset the first slot start comes with
       no port word and no ``wld_drop``, so the tile must match zeros while
       the staging register still holds the last report.
     - R9, core reset
   * - ``traffic``
     - Sparse random weights, all weights 63 (16 pairs), weights of 62 and 63,
       weights of 0, 62 and 63 and very sparse weights, with about one port
       part in ten dropped.
     - Port match, tie rules, drops
   * - ``ctrl``
     - Twelve ``CTRL`` writes through the tile's ring port (hop count 0),
       each read back, with byte 3 just after a slot start or nine cycles
       later, over reports of weights 0, 62 and 63. With seeding off, input
       2 is held on port 8 and the next report gives a different match if
       that seed were requested. ``ID`` and ``SCRATCH`` are read.
     - Configuration crossing at the tile, seed and pairing enables
   * - ``ring_reset``
     - ``CTRL`` 0x1 and ``SCRATCH`` written, a ring reset during a write
       frame in traffic, and reads of ``CTRL``, ``SCRATCH``, ``ID``, ``SNAP``,
       ``PAIR_COUNT`` and ``LAST_MATCH`` after it. The run ends in the test
       mode, where a ring reset, an ``ID`` read and a ``SCRATCH`` write and
       read run on ``clk`` with ``ring_clk`` stopped.
     - Ring reset, ring clock in the test mode
   * - ``crossing``
     - Port weights W[g][h] = g+1 for h <= g in every report. After a ring
       reset and one snapshot, four core resets of five cycles, each
       released one ring edge later against back-to-back ``SNAP`` reads,
       and ``PAIR_COUNT`` and ``LAST_MATCH`` read after each. Report 0 is
       matched under ``CTRL`` 0x3 and 0x0, and then with a write of 0x0
       whose byte 3 is sampled a quarter period or one and a quarter
       periods after the ``clk`` edge that launches slot 1. Eight ``SNAP``
       writes are each met by a ring reset sampled 0 to 3 ring edges after
       byte 3. Each of the three parts reports its first error, and the run
       fails at its end.
     - Crossings of ``tile_csr`` under a reset of one domain

The sizes of the tile runs are listed below.

.. list-table::
   :header-rows: 1

   * - Run
     - Lines
     - File (KiB)
     - Matches
     - Dropped around a configuration change
   * - ``core_reset``
     - 1100
     - 92
     - 58
     - 0
   * - ``traffic``
     - 1000
     - 83
     - 54
     - 0
   * - ``ctrl``
     - 1350
     - 112
     - 73
     - 12
   * - ``ring_reset``
     - 1000
     - 83
     - 54
     - 5

The figures from the model with ``MATCHES_IN_FLIGHT`` = 1 are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Mean match size, ``workload``
     - 15.99 of 16 over 384 matches with a valid module grant
   * - Latency, every run
     - 23 cycles from E(r, 17) to the launch of grant word 0
   * - Slot period
     - 18 cycles between grant messages on each stream

With ``MATCHES_IN_FLIGHT`` = 2 the latency is 41 cycles and the mean match size
of ``workload`` is 16.00.

5 Model Self-Check
==================

``model/check_model.py`` checks the model against cases worked by hand from
the specification. The cases are listed below.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
   * - LFSR from 0x0001
     - 0x0002, 0x0004, ... 0x0400, 0x0801, 0x1002, 0x2005, 0x400B, 0x8016,
       0x002D, period 65535
   * - All weights 63, seed g to g, L = 1
     - 16 pairs, input g to port g XOR 1, with 4 and 8 iterations
   * - All weights 63, no seeds, every L
     - 16 pairs, input g to port g XOR L
   * - Inputs 2 and 3 at 63 for port 5, seed of input 2 on port 5
     - input 3 with L = 6, input 2 with L = 0
   * - Later-iteration leaf order
     - grant tree 1 takes input 1 over input 0, accept tree 15 takes port 15
       over port 0
   * - IM 0 and IM 1 tied on OM 0
     - IM 1 wins only when r mod 8 = 1
   * - All module sums equal
     - IM i to OM i for every p
   * - Core timing, both values of ``MATCHES_IN_FLIGHT``
     - word 0 of slot 0 at E0+3, latency 23 or 41 cycles
   * - Ring reads
     - ``ID`` of the top and ``u_tile0``, hop count 12 returned as 3, a write
       read back

6 Specification Decisions
=========================

The specification leaves the points below open. The model implements the
decision given for each, and where the choice cannot be seen at the ports,
the vectors are built so that either choice passes.

.. list-table::
   :header-rows: 1
   :widths: 6 60 34

   * - Ref
     - Decision
     - Effect on the vectors
   * - D1
     - Word 2 bit 18 is bit i of ``IM_ENABLE`` as used for report t-1. It is
       not cleared when ``CTRL`` bit 0 is low.
     - checked in ``ring_config`` while the scheduler is disabled
   * - D2
     - Bits 16, 17 and 18 of word 2 are zero when the report they describe
       precedes slot 0, as are all grant fields of the first messages.
     - checked after every core reset
   * - D3
     - The configuration loaded at the start of slot s applies to the module
       match of report s. The tile configuration loaded at the start of slot s
       applies to the port match of report s-1, which starts in slot s.
     - either choice passes
   * - D4
     - The LFSR advances at every matrix copy, including a zero copy after a
       rejected port part, whatever the pairing enable.
     - checked
   * - D5
     - The error counts include parts rejected while the IM or the scheduler
       is disabled. ``PAIR_COUNT`` and ``LAST_MATCH`` count every pair of the
       port match, also when the module grant of that report was not valid.
     - error counts checked in ``ring_config``, which rejects module parts
       of IM 2 while it is disabled; pair counts not exercised
   * - D6
     - A snapshot taken at the start of slot s reads s in ``SLOT_COUNT``, so a
       snapshot requested during a core reset reads 0. It holds the
       module-part errors of reports up to s-1, the port-part errors up to
       s-2 or s-1, and the pairs of matches of reports up to s-2-M or s-1-M,
       with M = ``MATCHES_IN_FLIGHT``.
     - ``SLOT_COUNT`` and ``ERR_COUNT`` checked for the snapshots in reset,
       where ``reset_core`` has module-part faults in report 0; the counters
       are quiet around every other snapshot, and the low byte of a mid-run
       ``SLOT_COUNT`` is not checked
   * - D7
     - A configuration write or snapshot request handled more than 25 ns
       before the start of slot 0 is taken by slot 0.
     - checked in ``ring_config``
   * - D8
     - The snapshot registers are readable at most 40 ns after the core's
       copy, and ``SNAP`` reads 1 until then.
     - reads are placed later; ``SNAP`` is read as 1 only during a core reset
   * - D9
     - A read returns the 16-bit value sampled when byte 2 passes the target,
       and byte 3 carries the upper half of the same sample.
     - not visible, registers are static while read
   * - D10
     - Bits of ``CTRL`` and ``IM_ENABLE`` without a function read zero,
       and writes to them are ignored.
     - not judged: the vectors write these bits as zero
   * - D11
     - After a ring reset the core takes the reset configuration at the first
       or second slot boundary after T0+3.
     - either choice passes
   * - D12
     - ``ring_out_valid`` is low from the ring reset until the first accepted
       byte has passed the ring.
     - checked from eight cycles after the reset is sampled
   * - D13
     - A seed whose port has zero weight is not requested. When the seed and
       the pairing candidate of an input are the same port, the input makes
       one request, which counts as the pairing candidate.
     - exercised by the random traffic
   * - D14
     - Byte 0 bits 5:4 pass every node unchanged.
     - not exercised
   * - D15
     - At the tile pins, a ``CTRL`` write "reaches the node" at the
       ``ring_clk`` edge that samples byte 3 at ``ring_in``, and a slot
       "starts" at the ``clk`` edge that launches ``slot_start``. A match
       started by a slot start launched before that ring edge runs with the
       old value. A ring reset is treated as a write of the reset value that
       is in flight from its first ring edge in reset to its first edge out
       of reset.
     - checked by the tile bench, whose ``ctrl`` run samples byte 3 a
       quarter period after a slot start is launched
   * - D16
     - A slot start after a core reset that comes with no port word and no
       ``wld_drop`` copies a zero matrix, as no clean port part has been
       copied since the reset (specification, section 4.1).
     - checked by the tile bench

7 Mutant Survivors
==================

``signoff`` draws 30 mutants over all modules and 20 in control logic for
each level. The mutants of the tile level are placed in every tile of the
top bench and in the tile of the tile bench. The counts before and after the
scenarios of this revision are listed below.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Caught before
     - Caught after
     - Bar
   * - ``msched_top``
     - all
     - 28 of 30
     - 29 of 30
     - 26
   * - ``msched_top``
     - control
     - 15 of 20
     - 16 of 20
     - 14
   * - ``msched_tile``
     - all
     - 29 of 30
     - 29 of 30
     - 26
   * - ``msched_tile``
     - control
     - 18 of 20
     - 18 of 20
     - 14

The tile counts include the tile bench, which ``signoff`` does not count at
a release. The top bench alone catches 27 of 30 and 18 of 20 at the tile
level.

The survivors of the earlier runs are listed below with the run that now
catches each, or the reason why no test at the ports can show it. The
numbers of the top are those of the ``signoff`` draw of run 016, where
controls 93, 96, 101 and 102 and all 15 and 16 survive. Control 97 did not
appear in that draw and keeps the number of the draw that found it. The
rows marked 1.6d carry the numbers of the draw of ``signoff`` 1.6d, in which
the ``clk_gen`` mutant of all 15 is all 16.

.. list-table::
   :header-rows: 1
   :widths: 8 10 40 42

   * - Level
     - Mutant
     - Change
     - Test or reason
   * - top
     - all 15
     - ``clk_gen``, ``!post_capture`` stuck at 1 in the group levels
     - Not visible in the functional runs. The mutant raises group clock 1
       while the post-capture flag is set, and group clock 1 reaches no pin
       of the top. It could be shown only through the ring or core
       flip-flops of tiles 1 and 5 in the test modes, which no run observes.
   * - top
     - all 16
     - ``sync_2ff`` output inverted in the ``CTRL`` update synchronizer of
       ``u_tile1``
     - Not visible. The update edge is detected by comparing the
       synchronizer output with its own registered copies, which is the same
       for an inverted output. The only extra edge comes at power-up, while
       both resets overlap and the core's copy takes the reset value, so the
       same value is loaded.
   * - top
     - control 92
     - ``rpt_rx`` of IM 0, first port word decode inverted
     - ``framing``, a gap at word 7 and ``rpt_sof`` at word 9 of IM 0 in
       otherwise clean reports. The mutant judges the port part by word 17
       alone, so word 2 bit 17 and ``ERR_COUNT`` are wrong.
   * - top
     - control 93
     - ``u_tile5``, ``pm_port`` loaded in every cycle
     - Not visible at the top. The top reads ``pm_port`` only with
       ``pm_valid`` and as seeds in the first iteration, and at both points
       the match state has not changed since the last result. The tile bench
       compares ``pm_port`` in every cycle.
   * - top
     - control 96
     - ``u_tile0`` ring node, held target-write flag inverted
     - Not visible. The mutant inverts the held flag in every cycle without
       byte 0 instead of the value loaded with byte 0. The flag is read only
       with bytes 1 and 3, one and three cycles after byte 0, where it holds
       the loaded value, and a cut or idle ring loads it again before the
       next use. ``ring_config`` now writes and reads back ``SCRATCH`` of all
       nine nodes, which shows the other faults of this flag.
   * - top
     - control 97
     - ``mod_match``, iterations never stop
     - Not visible. Each iteration that has a request matches at least one
       pair, so eight iterations leave no unmatched IM with a request to an
       unmatched OM, and further iterations change no grant.
   * - top
     - control 98
     - ``u_tile1``, snapshot arrival stuck at 1 for ``PAIR_COUNT``
     - ``reset_ring``, ``PAIR_COUNT`` and ``LAST_MATCH`` of every tile read
       after a ring reset that follows a snapshot with ``LAST_MATCH`` = 16.
       The mutant copies the core snapshot again after the reset.
   * - top
     - control 101
     - ``gnt_fmt`` of IM 2, ``result_match`` loaded in every cycle
     - Not visible. ``pm_match`` and ``pm_port`` hold the last result
       between ``pm_valid`` pulses, and a core reset, the only other change,
       also clears the module-grant history, so no port grant is sent from
       the register before the next result.
   * - top
     - control 102
     - ``u_tile4``, ``pm_match`` loaded in every cycle
     - Not visible at the top, for the reason given for control 93.
   * - top
     - control 103
     - ``u_tile6``, pair counter never incremented
     - ``ring_config``, ``PAIR_COUNT`` of every tile read from a snapshot
       taken with the tile's weights at zero after traffic.
   * - top
     - all 15 (1.6d)
     - ``u_tile3``, first stage of the ring-running synchronizer stuck at 1,
       so the core's copy of ``CTRL`` is not reset while both resets overlap
     - ``reset_core``, a core reset inside a ring reset after ``CTRL`` 0x0
       was written to every tile. The mutant keeps 0x0 until the ring's
       toggle after the release, 14 slots later, and changes granted
       matches. Power-up alone cannot show it in the two-state simulation,
       because the synchronizer's output still holds its initial zero at
       the first ``clk`` edge, which loads 0x3.
   * - top
     - control 109 (1.6d)
     - ``top_csr``, error counts copied for the snapshot in every cycle
     - ``reset_core``, a top snapshot requested during a core reset of 130
       cycles, with module-part faults in report 0 of IMs 1, 4 and 6. Slot 0
       copies zero counts, while the mutant passes on the counts at the
       ring's copy, 20 to 30 ns later, after report 0's module errors have
       been counted in the first eight cycles of slot 0.
   * - tile
     - all 0
     - ``PAIR_COUNT`` and ``LAST_MATCH`` snapshot not cleared by a ring reset
     - ``reset_ring``, as for top control 98.
   * - tile
     - all 8
     - staging-loaded flag stuck at 1
     - Tile bench ``core_reset``, a slot start with no port word and no
       ``wld_drop`` after each core reset (R9). The top always sends word 11
       or ``wld_drop``, so only the tile pins can show it.
   * - tile
     - all 11
     - ring clock mux select stuck at the functional input
     - Tile bench ``ring_reset``, ring frames in the test mode with
       ``ring_clk`` stopped. The ``testmode`` run of the top bench also
       catches it.
   * - tile
     - all 15
     - seed candidate of input 2 at port 8 requested without the seed enable
       and seed valid
     - Tile bench ``ctrl``, input 2 held on port 8 with seeding off, then a
       report whose match changes if the seed is requested. ``ring_config``
       also runs every tile with seeding off on weights of 62 and 63.
   * - tile
     - all 18
     - accept tree 4, pairing bit of leaf 14 (port 2) stuck at 0 in one
       compare
     - Not visible. Bit 0 of a grant key is the pairing flag, and input 4
       has one pairing port, so leaves 14 and 15 never both carry it. For
       every other pair of keys the compare gives the same result.
   * - tile
     - control 90
     - ``CTRL`` load condition inverted in the core
     - Tile bench ``ctrl``, byte 3 sampled just after a slot start is
       launched. The match started by that slot start must keep the old
       value.
   * - tile
     - control 91
     - ``result_done`` not reset
     - Not visible within the pin rules. It differs only if ``srst_n`` is
       low for a single cycle, but ``srst_n`` is low for at least four cycles
       (interface specification, section 7.1), and two reset cycles clear
       ``result_done`` through the loop state.
   * - tile
     - control 93
     - snapshot arrival inverted for ``LAST_MATCH``
     - ``reset_ring``, as for top control 98.
   * - tile
     - control 102
     - snapshot acknowledge stuck after the first snapshot
     - ``ring_config``, a second snapshot of every tile with ``LAST_MATCH``
       = 16 and ``SNAP`` read as 0 afterwards.
   * - tile
     - control 98 (1.6d)
     - ``CTRL`` update condition inverted, so the flag toggles in every ring
       cycle without a write and not with one
     - Not visible within the windows of the interface specification,
       sections 6.6 and 7.2. The core takes each write, and the reset value
       after a ring reset, one ring cycle (10 ns) later than the design does,
       which is still the first or second slot boundary after byte 3 or
       T0+3. A toggle during a ring reset is never taken by either.

