=====================================================
Zhytomyr-SCH Module-First Crossbar Scheduler
=====================================================

1 Design
========

The scheduler matches the 128 inputs of a 12.8 Tb/s cell fabric to its 128
outputs, once per slot, for one 256-byte cell per port. The ports are grouped
into eight input modules (IM) and eight output modules (OM) of 16 ports. The
matching is module-first with longest-queue-first selection, as described in
"Scalable Two-Stage Clos-Network Switch and Module-First Matching"
(Rojas-Cessa and Lin), sections III and IV. Each IM is first matched to one OM
by an 8x8 module match, and the 16 inputs of the IM are then matched to the 16
ports of that OM by a 16x16 port match.

The block is the top level ``msched_top``, which contains eight identical
hardened port-matching tiles ``msched_tile`` (instances ``u_tile0`` to
``u_tile7``). Tile i serves IM i. The top receives one report stream for each
IM, forms the module weights, runs the module match, forwards the port weights
to the tiles and returns one grant stream for each IM. Configuration and status
are reached over a byte-wide register ring through the top and all tiles. The
ports and registers of both levels are specified in "Zhytomyr-SCH Interface
Specification", called the interface specification below.

The main parameters are listed below. They are held in the package
``msched_pkg``, which both levels read.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``NUM_MODULES``
     - 8
     - input modules, output modules and tiles
   * - ``PORTS``
     - 16
     - ports of one module
   * - ``WEIGHT_BITS``
     - 6
     - quantized queue weight
   * - ``SUM_BITS``
     - 10
     - module weight, the sum of 16 weights
   * - ``SLOT_CYCLES``
     - 18
     - core clock cycles in one slot (20 ns at 900 MHz)
   * - ``MATCHES_IN_FLIGHT``
     - 1
     - port matches a tile works on at once (1 or 2)
   * - ``PORT_ITERATIONS``
     - 4 x ``MATCHES_IN_FLIGHT``
     - request-grant-accept iterations of one port match
   * - ``MODULE_ITERATIONS``
     - 8
     - iterations of one module match

``MATCHES_IN_FLIGHT`` was set to 1 by the first synthesis of the tile, as the
value whose instance count comes nearest 27,000 (section 11).

2 Slot Schedule
===============

2.1 Slots and phases
--------------------

The scheduler is the slot master. A slot is 18 cycles of ``clk``, numbered
phase 0 to 17. Slots and the edges E(s, p) are counted at the pins as given in
the interface specification, section 1.1. Every statement below that counts
in slots holds for both values of ``MATCHES_IN_FLIGHT`` unless a value is
named.

2.2 Report stream
-----------------

The report stream and the layout of its weights are specified in the
interface specification, sections 3.1 and 3.2.

2.3 Framing check
-----------------

The framing check that judges the two parts of each report is specified in
the interface specification, section 3.3.

2.4 Grant stream
----------------

The grant message and its timing are specified in the interface
specification, sections 4.1 to 4.3.

2.5 Pipeline
------------

The latency seen at the pins is given in the interface specification, section
4.4, and its limit is listed in section 10.

The internal schedule of report r with one matching in flight is shown below,
counted from E(r, 17).

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - word 17 in the top's port register
   * - +1
     - word forwarded on ``wld_*``, ``slot_start`` and ``wld_drop`` decided
   * - +2
     - tile input register
   * - +3
     - staging register written, staging-loaded flag set
   * - +4
     - staging copied into the matrix, or zeros if not loaded
   * - +5 to +20
     - four iterations of four cycles
   * - +21
     - tile result register (``pm_*``)
   * - +22
     - top result register in ``gnt_fmt``
   * - +23
     - grant word 0 launched

With two matchings in flight the iterations run from +5 to +36, the result
registers are loaded at +37 and +38, and grant word 0 is launched at +41.

The module match of report r runs in parallel with the port words. Its
schedule is listed below in edges of slot r.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - E(r, 6)
     - module sums and clean flag registered in ``rpt_rx`` with word 5
   * - E(r, 7)
     - sums, request enables and tie order copied into ``mod_match``
   * - E(r, 8)
     - requests and pairwise orders registered, matched masks cleared
   * - E(r, 9) to E(r, 16)
     - eight iterations of one cycle, g(r) final at E(r, 16)
   * - E(r+1, 5)
     - g(r) taken into the history of ``gnt_fmt``

g(r) is final six edges before E(r+1, 4) and is held until E(r+1, 8), when
the match of report r+1 clears it. The units along the spine decode their phase strobes one cycle
early from the slot timer's phase and register them locally, and
``gnt_fmt`` and ``mod_match`` keep registered copies of the slot count bits
they use, because the slot timer sits at the west end of the spine.

3 Module Match
==============

The top sums the module part of each clean report into 64 module weights
S[i][j] = sum over g of M[g][j], for IM i and OM j, 10 bits each. S[i][j] is
taken as zero for every j when the module part of IM i was rejected, when IM i
is disabled (``IM_ENABLE``), or when the scheduler is disabled (``CTRL``). The
module match of report r uses the values of ``CTRL`` and ``IM_ENABLE`` that
the core loaded at the start of slot r.

The module match of report r runs eight request-grant-accept iterations on
S, one per cycle (section 2.5). The weights are compared once per match,
for every pair of IMs at each OM and every pair of OMs at each IM, and each
iteration selects its grants and accepts from these registered orders. IM i
requests OM j when S[i][j] is not zero. In each iteration every
unmatched OM grants the requesting unmatched IM of largest S[i][j], and every
IM that received grants accepts the granting OM of largest S[i][j]. Accepted
pairs are matched and leave the match. Equal weights are broken by a rotating
order: with p = r mod 8, a grant prefers IMs in the order p, p+1, ... modulo 8,
and an accept prefers OMs in the order p, p+1, ... modulo 8. The index p starts
at 0 in slot 0 after a core reset and advances by one each slot.

The result g(r) gives each IM a valid flag and an OM. Its place in the grant
message is given in the interface specification, section 4.3.

4 Port Match
============

4.1 Weight matrix
-----------------

Tile i receives the port part of every report of IM i on ``wld_*``, one word
per cycle, and writes it into a staging register. The staging register is
copied into the weight matrix W four edges after word 17 is sampled at the
top (section 2.5). The copy holds W as reported if the port part was clean,
and zeros otherwise. After a core reset a matrix holds zeros until a clean port
part has been copied.

4.2 Iterations
--------------

A port match runs ``PORT_ITERATIONS`` request-grant-accept iterations on W.
Each takes four cycles: the grant trees in the first two, the accept trees and
the matched-mask update in the last two. The match of report r starts in slot
r+1 and uses the tile's ``CTRL`` as the core loaded it at the start of that
slot.

In the first iteration each input g requests only its candidate ports, each
only if its weight is not zero:

* the seed port: the port that input g was granted in the last completed port
  match of the tile, if it was granted one and seeding is enabled;
* the pairing port: g XOR L, where L is the low four bits of the tile's LFSR,
  if pairing is enabled.

In later iterations every unmatched input requests every unmatched port of
nonzero weight. Each unmatched port grants the requesting input of largest
W[g][h], and each input that received grants accepts the granting port of
largest W[g][h].

Equal weights are broken as follows.

* First iteration, both trees: the pairing candidate wins over the seed
  candidate. A port has at most one candidate of each kind, and an input
  likewise. When the seed and the pairing port of an input are the same
  port, the input makes one request, which counts as the pairing candidate.
* Later iterations: grant tree h prefers inputs in the order h, h+1, ... modulo
  16, and accept tree g prefers ports in the order g, g+1, ... modulo 16.

The pairing candidate wins ties in the first iteration so that an input whose
queue stays saturated at the seed port cannot shut out another input that
reports the same weight for that port.

4.3 Seeds and LFSR
------------------

The seed of input g is the result of the last port match that completed
before the current match started: report r-1 with one matching in flight and
report r-2 with two. A core reset clears every seed.

The LFSR is 16 bits wide, is set to 0x0001 by a core reset, and advances once
at every matrix copy, before the match that the copy starts:

``lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]}``

A copy of zeros after a rejected port part advances it too, and it advances
whether pairing is enabled or not.

The match of report r uses the value after r+1 advances. The polynomial is
maximal, so all sixteen values of L, zero included, occur.

4.4 Result
----------

The result of a port match, a paired flag and a port for each input, is
presented at the tile's ``pm_*`` ports as specified in the interface
specification, section 5.

5 Grant Formatter
=================

``gnt_fmt`` of IM i keeps the module grants of the last six reports. It builds
the message of slot t from g(t-1), from the port-match result of report t-L+1
and from g(t-L-2), as laid out in the interface specification, section 4.
After a core reset the history holds invalid grants.

6 Register Ring
===============

6.1 Frames and registers
------------------------

The ring frames, the node order and the register maps of the top and the
tiles are specified in the interface specification, section 6.

6.2 Configuration and status crossing
-------------------------------------

Configuration registers live in the ``ring_clk`` domain. A write toggles an
update flag, which the core synchronizes. On the synchronized toggle the core
copies the new values into registers of its own, and every slot boundary
(phase 0 in the top, ``slot_start`` in a tile) loads the configuration from
that copy. A later write to the same node comes at least one frame, 40 ns,
later, so the values are stable when copied. The update flag of every node
also toggles once when the ring leaves reset, so the core takes the reset
configuration at a slot boundary, and a toggle while the ring is in reset is
not taken. While both domains are in reset, the copy takes the reset
configuration. ``rst_n`` resets neither the copy nor its synchronizers.

A write to ``SNAP`` toggles a request flag and sets a busy flag. At the next
slot boundary the core copies its counters into snapshot registers and
toggles an acknowledge flag back. When the synchronized acknowledge returns,
the ring domain copies the snapshot into the registers that the ring reads
and clears busy. ``rst_n`` leaves the acknowledge and the snapshot registers
alone. A ring reset clears busy and brings the request and the acknowledge
to one state, so a pending snapshot is dropped. The timing seen from the ring
is given in the interface specification, sections 6.6 and 6.7.

7 Resets
========

7.1 Core reset
--------------

``rst_n`` is synchronized by two flip-flops in the top and passes one more
register, whose output resets the top's logic and drives the tiles'
``srst_n``. Each tile registers ``srst_n`` once more, so that all tiles leave
reset in the same cycle. The pin rules, the reset edges and the effect of a
core reset are given in the interface specification, section 7.1.

7.2 Ring reset
--------------

``ring_rst_n`` is synchronized and distributed in the ring domain as ``rst_n``
is in the core. The pin rules, the reset edges and the effect of a ring reset
are given in the interface specification, section 7.2.

8 Clocks and Test
=================

8.1 Clocks
----------

The clocks of each mode are listed below. Group k is column k of the
floorplan, tiles k and k+4, and the top belongs to group 0.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Source
     - Period
   * - ``func``
     - ``clk``
     - pin ``clk``
     - 1.111 ns
   * - ``func``
     - ``ring_clk``
     - pin ``ring_clk``, asynchronous to ``clk``
     - 10 ns
   * - ``shift``
     - ``clk``
     - pin ``clk``, 800 MHz
     - 1.25 ns
   * - ``shift``
     - ``scan_clk0`` to ``scan_clk3``
     - ``clk_gen``, 50% duty, rising at 0, 1.25, 2.5 and 3.75 ns
     - 5 ns
   * - ``capture``
     - ``clk``
     - pin ``clk``
     - 1.25 ns
   * - ``capture``
     - ``scan_clk0`` to ``scan_clk3``
     - ``clk_gen``, all rising at 0
     - 5 ns

In the functional mode ``clk_gen`` passes ``clk`` to every group through a clock
mux. In the test modes each group clock is the output of one flip-flop of
``clk_gen``, so that no change of ``test_mode`` or ``scan_en`` while ``clk`` is
stopped can make an edge. Ring-domain flip-flops of every level run on their
group clock in the test modes, through a clock mux at each level.

8.2 Group clock sequencer
-------------------------

``clk_gen`` holds a phase state S0 to S3, four group-clock flip-flops C0 to C3
and a post-capture flag P. While ``test_mode`` is low, every ``clk`` edge
returns it to S0 with C0 to C3 and P low. Each edge of ``clk`` in a test mode
advances the state S0, S1, S2, S3, S0 and sets C0 to C3 as follows.

* Shift (``scan_en`` high): Ck rises on entering state S(k+1) and falls on
  leaving state S(k+2). While P is set, C1, C2 and C3 do not rise, and a clock
  that did not rise stays low for both states. A group clock that a capture
  raised stays high at the next shift edge only if that edge enters S(k+2),
  and falls otherwise. P is cleared on the edge from S0 to S1.
* Capture (``scan_en`` low), first edge after shifting: the state returns to
  S0, C0 to C3 fall and P is set. Groups 2 and 3 fall and nothing rises.
* Capture, further edges: C0 to C3 all follow the shift waveform of C0, so
  every group rises on each edge from S0 to S1.

The first edge in a test mode raises ``scan_clk0``. ``scan_clk0`` and
``scan_clk3`` are forwarded to the pins as given in the interface
specification, section 2.

8.3 Scan protocol
-----------------

``test_mode`` and ``scan_en`` change only while ``clk`` is stopped low, and
``clk`` stays low for at least 2 ns after a change, so both nets settle across
the die before the next edge and are not timed as data. A load or
unload is N rounds of four ``clk`` edges, which shift groups 0, 1, 2 and 3 in
turn. A capture follows a completed round: lower ``scan_en``, give one edge that
lowers the group clocks, then four edges for each capture pulse, of which the
first raises every group. ``scan_en`` is then raised, and shifting resumes with
group 0, so every round after a capture runs in the order 0, 1, 2, 3. If
``scan_en`` is raised in a state other than S0, groups 1 to 3 do not rise
until group 0 has shifted.

A chain crosses to the next group only through a lockup latch. The latch is
transparent while the launching group's clock is low or ``scan_en`` is low, so
it holds the launching group's last bit from that group's edge until the next
group's edge, 1.25 ns later. After a capture it passes the captured bit, and
the first shift after a capture is always that of group 0, so no bit is
repeated or lost at a crossing.

Each level has twelve chains of equal length within 2%. Top chain c runs from
``scan_in[c]`` through the top's segment c, then tile chain c of ``u_tile0``,
``u_tile4``, ``u_tile1``, ``u_tile5``, ``u_tile2``, ``u_tile6``, ``u_tile3`` and
``u_tile7``, to ``scan_out[c]``.

The resets required after a return to the functional mode are given in the
interface specification, section 7.3.

9 Floorplan
===========

The tile is 1:2 with its long side north to south, sized for 52% utilization.
Its pins are placed as given in the interface specification, section 5.1. The
matrix is placed as a 16 by 16 array with input rows along the long side, the
grant trees along the columns and the accept trees along the rows. The tile routes on M1 to M6, with M1 and M2 rails
and M5 and M6 straps, and its supply pins are the M6 straps.

The top is near-square. The south row holds ``u_tile0`` to ``u_tile3`` from
west to east, and the north row holds ``u_tile4`` to ``u_tile7``, mirrored about
the x axis, so that every tile's pins face the central spine. The tile rows
sit on the core's south and north edges, the channels between columns are
6 um, and the spine is 55 um high. Only M7 crosses a tile, so every
horizontal wire of the top runs in the spine; a spine of about 34 um
overflowed in global routing, and one of 50 um reached no overflow only after
21 overflow iterations (run 013). Column k of the spine holds ``rpt_rx`` and ``gnt_fmt`` of IMs k and
k+4, ``mod_match`` sits at the centre, and ``clk_gen``, ``rst_sync``,
``ring_node`` and ``slot_timer`` sit at the west end. The pins of the top are
placed as given in the interface specification, section 2. The top routes
signals on M1 to M7, and M8 and M9 carry power only. VDD and VSS bumps form a 40 um checkerboard over the block.
The top's M7 straps, 0.544 um wide at a 10.8 um pitch, join the spine's M2
rails through via stacks two cuts wide, so that their M3 to M6 pads leave most
of the M3 tracks under each strap free; at the strap's full width the pads
closed about 13 M3 tracks every 0.54 um, and the detailed router's shorts
gathered under the straps (run 013).

The top's clocks run on trunks along the middle of the spine. Group 0's
registers hang below four column taps of a binary trunk whose root sits
between columns 1 and 2, so that every tap sees the same wire from the root.
Each group clock has its own feeder from its clock mux to the clk pins of its
two tiles. The feeders are delayed until the tiles' pins lead the top's
registers by the tile's own insertion. Every register of the top is driven by
a leaf buffer of its tree. A register that the tree builder leaves on an inner
tree net is moved to the nearest leaf, or gets a leaf buffer of its own when
no leaf lies within 15 um. That buffer is placed on the register, so that the
long branch is driven by the inner net's tree buffer and the leaf wire stays
short. No long-wire repair buffer may stand on a clock net.

In the test modes the ring clock mux passes group 0's clock, taken from the
west half of its trunk ahead of the column taps, and the top's ring
registers are then balanced with group 0's other registers.

``ring_clk`` reaches the tiles through one feeder for each column, a chain of
BUFx16f cells at most 100 um apart along the spine from the ring clock's port
buffer to the ``ring_clk`` pins of the column's two tiles. The top's ring
registers sit behind the ring clock mux and their own tree. A tile pin that
arrives early is delayed until the tile's ring registers meet the top's, and
when any tile pin arrives late, the top's ring registers are delayed instead
through delay cells ahead of the mux's ``ring_clk`` input. The ring clock has
no insertion limit, and its 10 ns period leaves room for that delay.

Each report and grant wire crosses a tile on M7 between its pin and the port
buffer at the spine's edge, and no row lies under its line. The crossing
carries no other cell, so a report input sees only the driver that the
budgets specify (BUFx2), about 136 um of M7 straight up its track and the
BUFx4 port buffer. The port buffers are fixed on the spine's six rows
nearest their tile row, each within about half a micron of its pin's x, and
drive the wire along the spine to their registers. Hold delay for a report
input is placed behind the port buffer, next to the register. Port buffers
that placement pulled along the spine toward their logic (up to 56 um) left a
jog below M7 that gave up to 646 ps of slew on global-route parasitics. On run 017's flow, hold cells at the spine end of the crossing took
up to 165 ps at 328 ps of input slew, and repeaters that the routed ECO placed
in the channels ran up to 64 um off the wire's line.

10 Budgets
==========

The timing budgets are listed below.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - ``clk``
     - 1.111 ns at SS 0.63 V 100 C, setup uncertainty 35 ps, hold 10 ps, hold
       also at FF, 5% OCV
   * - Report inputs
     - 555 ps input delay at most and 0 ps at least, counted from the mean
       arrival of ``clk`` at the top's registers (a reference register near
       that mean), driven by BUFx2
   * - Grant outputs
     - 445 ps output delay at most and 0 ps at least, from the same
       reference, into 5 fF
   * - Ring ports
     - 4 ns of 10 ns
   * - Insertion delay
     - at most 600 ps on ``clk`` (560 planned: tile 250, top 310) and 700 ps
       on the shift clocks
   * - Skew
     - 100 ps per domain, flat over the top and all tiles
   * - Clock slew
     - 60 ps at TT at every register clock pin; 320 ps at SS at any pin
   * - Iteration
     - 4 cycles including the matched-mask update
   * - Latency
     - 44 cycles from the last report word to the first grant word

Static IR drop must stay within 3% per rail at 1.25 times the power of the
functional power-virus run, and separately of shift with random scan data.
Drop is linear in current, so the limit at the measured power is 3% / 1.25 =
2.4%, shared as 0.7% in the tile and 1.7% in the top. SLVT cells are at most
32% of the instances of each level, and hold buffers under 8% of cell area.

11 Sizes
========

This section is completed from the first synthesis.
