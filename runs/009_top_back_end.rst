=============================================
Run 009: Top Scan, Clock Tree and Routing
=============================================

1 Purpose
=========

The top level was taken from its netlist through scan stitching, clock tree,
routing and GDS for the first time, on the patched tile's views (run 008),
to see every remaining problem of the top in a real run. The stages ran in
ORFS with the project's hooks in ``flow/top``.

2 Findings and Fixes
====================

**Sequencer flops in the scan swap.** The swap turned the seven flops of the
group clock sequencer into scan flops with SI on their own QN, so they would
toggle while ``scan_en`` is high. They are now left out, and the floorplan
check counts every other flop.

**Global placement diverged** at a density of 0.65, with the overflow stuck
between 0.13 and 0.2 for 2,000 iterations:

.. code-block:: text

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The spine holds 57% of its row area in cells, so the density was raised to
0.72, and placement converged.

**Scan segments.** The top's 6,020 scan flops form twelve segments of 501 to
502 flops ahead of ``u_tile0``. A tile chain is 405 to 406 flops, so every
segment is longer than the specification allows. No stitching can meet it
with this many flops, and the miss stands in ``signoff/pending``.

**Clock tree legalization.** The first tree stopped in legalization:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 149 instances:
   Error: cts.tcl, 53 Detailed placement failed in CTS: DPL-0036

``-obstruction_aware`` did not change the count. The tree builder places
thousands of buffers and dummy loads over the tiles, 2,809 in the final
attempt, and the stock step legalizes within 27 um. The flow now moves cells
off the tiles to the nearest tile edge and legalizes with the placement's
reach of 80 um (``flow/top/repair_legalize.tcl``).

**scan_en repaired as data.** With ``scan_en`` free in the flow's SDC, repair
after the tree met -562.9 ps of setup at ``u_tile3/scan_en`` over 4,815
endpoints. ``scan_en`` changes only with ``clk`` stopped for 2 ns (now in the
specification, section 8.3, and asserted by the testbench, which was seen to
fail on a scratch copy that lowers ``scan_en`` while shifting), so the flow's
SDC sets a false path from it. The sign-off SDCs hold it constant.

**Clock tree.** The tree misses both clock limits by far. The flow's own
report after the tree reads:

.. code-block:: text

   clocks tree  slow  clk  regs 5855  min 488.0  mean 769.3  max 970.3  skew 482.3 ps
   clocks tree  tile pin u_tile0/clk     488.0 ps
   clocks tree  tile pin u_tile3/clk     774.0 ps

The tile pins arrive 488 to 777 ps from west to east, before the tile's own
245 ps, and the top's flops spread over 482 ps. The tree builder added 77
delay buffers to balance the group clocks against one another, and buffers
over the tiles were legalized far from their nets. A trunk of the project's
own along the spine, with taps for each column and the tile pins on the
trunk, is the next step.

**Tile clock pins off track.** The first global route stopped in pin
access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_tile0/clk (msched_tile).

The tile pitch of 77.274 um is not a multiple of the 48 nm M5 track pitch,
so the clk pins of columns 0 to 2 sat 18, 12 and 6 nm off their tracks. A hook
ahead of global routing (``flow/top/tile_tracks.tcl``) now moves each tile
by less than half a pitch so that its clk pin is centred on a track. The
tile's M6 straps run along that move, so the grid vias onto them stay where
they are.

**Hold repair.** On that tree hold repair inserted 6,422 buffers, and their
legalization had not finished after 40 minutes (the legalizer's diamond
search, seen by a debugger). The flow now repairs setup alone after the tree
(``TOP_REPAIR_HOLD = 0``), so hold stands as the sign-off run reports it.

3 Result
========

The tree step (work folder ``build/top_c``) finished with setup repaired and
hold left open. The figures below are the flow's, on placement parasitics.

.. list-table::
   :header-rows: 1

   * - Item
     - After the tree
   * - Setup WNS at SS
     - +104.9 ps, TNS 0
   * - Hold WNS at FF
     - -121.4 ps (not repaired)
   * - Top flops at SS, clk
     - 488 to 970 ps, mean 769 ps, skew 482 ps
   * - Ring-domain flops at SS
     - 227 to 531 ps
   * - Standard cells, cell area
     - 40,797, 5,712 um2
   * - Utilization outside the tiles (``scripts/cell_mix.py``)
     - 35.1% of 16,251 um2
   * - SLVT share
     - 17.6% of instances

The project's flat clock script (``scripts/clock_tree.tcl``) read both levels
together on that database, with parasitics estimated from placement and the
patched tile's extracted ones:

.. code-block:: text

   CLOCK FAIL top func slow clk       regs=44179 min_ps=609.0 mean_ps=831.9 max_ps=1015.9 skew_ps=406.9
   CLOCK FAIL top shift slow scan_clk0 regs=15774 min_ps=1164.4 mean_ps=1210.8 max_ps=1815.4 skew_ps=651.0
   CLOCK FAIL top shift slow scan_clk3 regs=9742 min_ps=1329.4 mean_ps=1344.2 max_ps=1370.4 skew_ps=41.0

The flat timing script read the same data in the functional mode:

.. code-block:: text

   FLAT func slow ... hold_wns_ps=-135.5 ... cross_hold_ps=-135.5 tile_hold_ps=10.4 ... result=FAIL
   FLAT func fast ... hold_wns_ps=-131.6 ... cross_hold_ps=-131.6 tile_hold_ps=-3.0 ... result=FAIL

The hold misses come from column skew. Tiles 0 and 4 arrive about 130 ps
before the mean and tiles 3 and 7 about 155 ps after it, and the worst path
runs from ``u_rpt_rx`` to ``u_tile7`` on ``wld_data``. Inside the tiles, flat
hold at FF reads -3.0 ps against +1.0 ps for the tile alone. The shift and
capture modes were not run flat on the top.

Pin access then completed on every pin once the tiles were on track. Global
routing reported overflow after its first pass and was still in its
overflow-removal iterations (19 of 30, at about 3 to 8 minutes each) 70
minutes later, when the work had to be landed. Detailed routing, GDS, the
routed picture, the hand-off views and the top's whole sign-off were not
reached, and the congestion report, which the router writes at its end, was
not read.

The top's chain file was traced from the placed database and the gate-level
scan simulation ran on it with the patched tile in all eight positions
(``scripts/scan_shift_sim.py``): 44,988 flops in 12 chains of 3,742 to 3,750,
36 lockup latches, a load, a capture and an unload with every bit as
captured and no unknown bit, and ``scan_clk0_out`` rising alone on the first
test edge (3 h 13 min of Icarus). The chain check passes every rule except
the segment length.

4 Not Run
=========

The scan simulation has not been run on a routed top. The placement used by
this run was made before the false path on
``scan_en`` and the move off the tiles were added to the flow, so a rebuild
from the committed files places again and can differ slightly.

The flow's clock report lines and the flat clock lines are in
``runs/reports/009_top_clocks.txt``, and the picture of the top after its
tree is ``doc/images/msched_top_cts.png``.
