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

Routing and its figures are added below when the run has finished.

4 Not Run
=========

The placement used by this run was made before the false path on
``scan_en`` and the move off the tiles were added to the flow, so a rebuild
from the committed files places again and can differ slightly.
