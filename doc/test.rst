=====================================================
Zhytomyr-SCH Scan Chains and Test Sequence
=====================================================

1 Design
========

Each level has twelve scan chains. A tile chain runs from ``scan_in[c]``
through 405 or 406 SDFH flip-flops to ``scan_out[c]``, which is ANDed with
``test_mode``. Top chain c runs from ``scan_in[c]`` through the top's own
segment 2c, tile chain c of ``u_tile0``, the top's segment 2c+1, and then
tile chain c of ``u_tile4``, ``u_tile1``, ``u_tile5``, ``u_tile2``,
``u_tile6``, ``u_tile3`` and ``u_tile7`` to ``scan_out[c]``. The top's 24
segments are cut from one path through its scan flip-flops in columns along
the spine, west to east (``flow/top/scan_stitch.tcl``), so that none is
longer than a tile chain. Tiles k and k+4 form group k, which shifts on group clock
k (``scan_clk0`` to ``scan_clk3``), and the top's own flip-flops are in
group 0. A lockup latch sits at each of the three group crossings of every
chain, so the top has 36 of them. The sequencer flip-flops of ``u_clk_gen``
are not scan flip-flops and are in no chain.

The chains of each level are traced from its placed or routed database into a
chain definition file. ``scripts/check_chains.py`` checks that file, and
``scripts/scan_shift_sim.py`` shifts and captures through every chain of the
gate-level netlist as the file describes it.

2 Chain Definition File
=======================

2.1 Records
-----------

The file is plain text with one record a line, and fields are separated by
white space. Lines that begin with ``#`` are comments. The records are listed
below. The tile file holds ``design``, ``flops``, ``flop`` and ``chain``
records, and its ``flop`` records have no group field. In the top file the
records of each chain come first and end with its ``chain`` record, followed
by the ``top_segment``, ``group``, ``capture``, ``shift`` and ``rise``
records.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Record
     - Fields
     - Meaning
   * - ``design``
     - NAME
     - ``msched_tile`` or ``msched_top``
   * - ``flops``
     - N
     - scan flip-flops of this level, tiles excluded
   * - ``flop``
     - CHAIN POSITION PARITY DOMAIN INSTANCE [GROUP]
     - one flip-flop of this level. DOMAIN is ``core`` or ``ring``
   * - ``segment``
     - CHAIN POSITION INSTANCE TILE_CHAIN LENGTH PARITY GROUP
     - one tile chain inside a top chain, from its first bit
   * - ``latch``
     - CHAIN POSITION INSTANCE FROM_GROUP TO_GROUP ENABLE_CLOCK
     - one lockup latch, passed D to Q
   * - ``chain``
     - CHAIN LENGTH IN_PORT OUT_PORT OUT_PARITY
     - one chain, closing its records
   * - ``group``
     - GROUP CLOCK MEMBER...
     - the members of a clock group, ``msched_top`` for the top's own
       flip-flops
   * - ``top_segment``
     - CHAIN POSITION INDEX LENGTH GROUP
     - one run of the top's own flip-flops inside a top chain
   * - ``capture``
     - STEP ACTION SIGNAL VALUE STATE GROUPS
     - one step of the capture sequence, in protocol order
   * - ``shift``
     - STEP ACTION SIGNAL VALUE STATE GROUPS
     - one step of a shift round, in protocol order
   * - ``rise``
     - PHASE STEP CLOCK...
     - the group clocks that rise in one step of the ``shift`` or
       ``capture`` sequence

2.2 Positions and parity
------------------------

Position 0 is the first bit after ``scan_in``. A segment takes LENGTH
positions from its own POSITION, a latch takes none, and its POSITION is that
of the bit after it. The parity of a place is the number of inversions,
modulo 2, between ``scan_in`` and that place. A bit shifted in as v is held by
a flip-flop as v xor PARITY and leaves ``scan_out`` as v xor OUT_PARITY. SDFH
has only a QN output, so each flip-flop adds one inversion. The parity of a
segment is that of the tile's ``scan_in`` pin, so tile bit i is held with the
segment parity xor the parity of position i in the tile file.

GROUP is the group whose clock reaches the instance in the test modes,
traced back through buffers, clock gates and the test input (A1) of each
clock mux to one of the group clock muxes ``u_clk_gen/u_group_mux0`` to
``u_group_mux3``. ENABLE_CLOCK is the group clock
traced in the same way from the latch's enable. A trace that ends elsewhere
is written as ``none`` or as the name of the instance where it stopped.

2.3 Segments
------------

A top chain is a sequence of segments, each shifted by one group clock. A
``segment`` record is a tile chain and a ``top_segment`` record is a run of
the top's own flip-flops. INDEX numbers the top segments over all chains, so
chain c holds top segments 2c and 2c+1. The GROUP of a top segment is that of
its flip-flops, or ``mixed`` if they differ. The segment lengths of a chain
sum to the LENGTH of its ``chain`` record, and a ``latch`` record stands
between two segments of different groups. The segments of top chain 0 of
run 017 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Segment
     - Position
     - Length
     - Group clock
     - Lockup latch after
   * - top segment 0
     - 0
     - 251
     - ``scan_clk0``
     -
   * - ``u_tile0``
     - 251
     - 406
     - ``scan_clk0``
     -
   * - top segment 1
     - 657
     - 251
     - ``scan_clk0``
     -
   * - ``u_tile4``
     - 908
     - 406
     - ``scan_clk0``
     - ``u_lockup0``
   * - ``u_tile1``
     - 1314
     - 406
     - ``scan_clk1``
     -
   * - ``u_tile5``
     - 1720
     - 406
     - ``scan_clk1``
     - ``u_lockup1``
   * - ``u_tile2``
     - 2126
     - 406
     - ``scan_clk2``
     -
   * - ``u_tile6``
     - 2532
     - 406
     - ``scan_clk2``
     - ``u_lockup2``
   * - ``u_tile3``
     - 2938
     - 406
     - ``scan_clk3``
     -
   * - ``u_tile7``
     - 3344
     - 406
     - ``scan_clk3``
     -

2.4 Phase records
-----------------

The ``capture`` and ``shift`` records share their fields. ACTION is ``stop``
(``clk`` held low), ``set`` (SIGNAL takes VALUE while ``clk`` is low) or
``pulse`` (VALUE rising edges of ``clk``). STATE is the sequencer state after
the step, and GROUPS gives the levels of ``scan_clk0`` to ``scan_clk3`` after
the step, in that order. Step 0 of each phase gives the levels it starts
from. A ``rise`` record names the group clocks whose level goes from 0 to 1
in that step, and steps in which no group clock rises have none.

3 Test Sequence
===============

3.1 Tile
--------

A tile is tested on its own with a 5 ns ``clk``, the period of its group
clock in the test modes, and with ``test_mode`` high throughout. Each shift is
one ``clk`` edge with ``scan_en`` high. A capture lowers ``scan_en`` with
``clk`` low, gives one ``clk`` pulse and raises ``scan_en`` again.

3.2 Entry into the test modes
-----------------------------

At the top, ``clk`` runs at 1.25 ns. The sequence starts in the functional
mode with ``rst_n`` low for 8 ``clk`` cycles and ``ring_rst_n`` low for at
least four ``ring_clk`` cycles with ``ring_clk`` running. Both are then
released for 24 more ``clk`` cycles, during which ``scan_clk0_out`` and
``scan_clk3_out`` must stay low. With ``clk`` stopped low, ``test_mode`` and
then ``scan_en`` are raised. The first ``clk`` edge must raise
``scan_clk0_out`` and leave ``scan_clk3_out`` low (R5).

3.3 Shift
---------

A shift round is four ``clk`` edges, which shift groups 0, 1, 2 and 3 in
turn, so one round moves every top chain by one position. ``scan_in`` is
applied before the first edge of a round and ``scan_out`` is sampled before
the next round, with ``clk`` stopped low in S0.

3.4 Capture
-----------

A capture follows a completed round. The steps are listed below, as written
in the top's chain file.

.. list-table::
   :header-rows: 1
   :widths: 8 30 10 14 38

   * - Step
     - Action
     - State
     - Groups 0 to 3
     - Effect
   * - 0
     - ``clk`` stopped low
     - S0
     - 0011
     - end of a shift round
   * - 1
     - ``scan_en`` lowered
     - S0
     - 0011
     - lockup latches open
   * - 2
     - one ``clk`` pulse
     - S0
     - 0000
     - groups 2 and 3 fall, nothing rises
   * - 3
     - one ``clk`` pulse
     - S1
     - 1111
     - capture edge in every group
   * - 4
     - ``scan_en`` raised
     - S1
     - 1111
     -
   * - 5 to 7
     - three ``clk`` pulses
     - S0
     - 0000
     - groups 1 to 3 fall at the first pulse, group 0 at S3

The next round starts with group 0, so the bit that the lockup latch of a
crossing passes after the capture is the captured bit of the launching
group's last flip-flop (R6).

The shift round of section 3.3 is written as ``shift`` records. Its four
pulses raise ``scan_clk0``, ``scan_clk1``, ``scan_clk2`` and ``scan_clk3`` in
that order, and the round ends in S0 with groups 2 and 3 high. The first round
after a capture starts from S0 with every group low and raises the group
clocks in the same order.

4 Checks
========

4.1 Definition check
--------------------

``scripts/check_chains.py`` fails, with a non-zero exit, on any of the
conditions below. A top file needs the tile file as ``--tile-chains``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Failing condition
   * - Both
     - a line that cannot be read, a chain count other than 12, a chain that
       does not run from ``scan_in[c]`` to ``scan_out[c]``, a gap or overlap
       in positions, a flip-flop in two chains or in none, lengths more than
       2% apart, a synchronizer first stage not followed by its own second
       stage
   * - Top
     - segments out of the order in section 1, a segment on another tile
       chain or of another length than the tile file gives, a run of top
       flip-flops longer than the longest tile chain, a group crossing
       without exactly one latch, a crossing to any group but the next, a
       latch enabled by a clock other than its launching group's, a count of
       latches other than 36, a chain that ends on a synchronizer first
       stage, group records other than those of section 1, a capture
       sequence that disagrees with the sequencer of the specification,
       section 8.2, a segment whose group is not that of its tile or of the
       top in section 1, top segments that are missing, out of the order of
       section 1 or that disagree with the ``flop`` records, segment lengths
       that do not sum to the chain length, a shift round that does not raise
       groups 0, 1, 2 and 3 in turn from the steady state and after a
       capture, ``rise`` records that disagree with the ``shift`` and
       ``capture`` records, or a capture that does not raise every group
       clock in one pulse

4.2 Shift and capture simulation
--------------------------------

``scripts/scan_shift_sim.py`` builds a testbench from the chain file, runs it
under Icarus Verilog and compares every bit in Python. A run loads a random
pattern in L rounds, where L is the longest chain, captures, unloads for L
rounds while it loads a second random pattern, and flushes for another L
rounds. Just before the capture edge the testbench reads QN, D and CLK of
every chain flip-flop through hierarchical references, and reads CLK again
100 ps after the edge. A flip-flop whose clock rose takes its D value, and a
flip-flop behind a closed clock gate keeps its loaded bit. The checks are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Pass condition
   * - Load
     - every flip-flop holds its loaded bit xor its parity before the capture
   * - Capture
     - every unloaded bit equals the captured value of its flip-flop, with the
       parities of the flip-flop and the chain
   * - Lockup
     - the first bit that crosses each latch after the capture is the
       launching flip-flop's captured bit. The D pin of that flip-flop is
       forced to the complement of its loaded bit for the capture edge, so a
       latch that passes the loaded bit always fails
   * - Flush
     - every bit shifted in comes out after exactly LENGTH rounds with
       OUT_PARITY applied
   * - Protocol
     - at the top, the levels of ``scan_clk0_out`` and ``scan_clk3_out`` of
       section 3.2 and after each capture step

A run prints ``SCAN PASS`` with its counts per chain, or ``SCAN FAIL`` with a
non-zero exit on any mismatch, on an unknown value in a checked bit, on a
missing file or instance, and on a compile or simulation error or time-out.

4.3 Cell models
---------------

The netlists use LVT and SLVT cells, and the kit gives Verilog models for RVT
cells only. Each LVT or SLVT cell is simulated as a wrapper around the RVT
model of the same function, which is read in place from the platform. The
wrappers delay every flip-flop output by 10 ps and leave every other cell at
zero delay, so clock buffers and gates of any depth cannot race the data. A
cell without an RVT model is modelled from its Liberty function if it is
combinational and stops the run if it is sequential. The simulation checks
function only, and timing is left to static analysis.

5 Commands
==========

The tile's chain file is written and checked by ``make chain-check``. The
top's chains are written, checked and simulated as below. The tile chain file
and the tile netlist must come from the same tile database.

.. code-block:: sh

   CHAIN_ODB=build/top/results/asap7/msched_top/base/3_place.odb \
   TILE_CHAINS=build/tile/msched_tile_placed.chains \
   CHAIN_FILE=build/scan/msched_top_placed.chains \
     openroad -no_init -exit -threads 2 flow/top/write_chains.tcl
   python3 scripts/check_chains.py build/scan/msched_top_placed.chains \
     --tile-chains build/tile/msched_tile_placed.chains
   python3 scripts/scan_shift_sim.py build/scan/msched_top_placed.chains \
     build/top/results/asap7/msched_top/base/3_place.odb \
     --tile-chains build/tile/msched_tile_placed.chains \
     --tile-netlist build/tile/msched_tile_placed.odb \
     --work build/scan/top_placed --flush-rounds 128

At the top the flush is cut to 128 rounds, because a top round costs eight
tile shifts under Icarus. The load and the unload still pass every
flip-flop, and the flush still checks latency and parity on 128 bits of
every chain. A tile run takes the tile's chain file and its database or
netlist alone. A database is first written out as Verilog into the work
folder.
