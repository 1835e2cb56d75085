===============================================
Run 012: Top Global Routing over the Tiles
===============================================

1 Purpose
=========

Run 011 left 1,692 overflowing gcell edges after ten overflow iterations,
and the flow's incremental reroute after its repair had not ended after 70
minutes. This run finds where that overflow came from and routes the top.

2 Findings and Fixes
====================

**Where the overflow was.** Counted by position, the overflow of run 011's
last report was not in the spine. 1,256 of 1,692 edges lay over the south
tiles between x = 150 and 240 um, most within 20 um of the die edge, on
horizontal edges of zero capacity, and every net named there was a report
stream. The router's guide for one of them shows the detour:

.. code-block:: text

   rpt_data[850]
   203490 0 204060 2850 M7
   203490 2280 208620 2850 M6
   208050 2850 222300 3420 M6
   221730 2850 222300 146490 M7
   206910 145920 222300 146490 M6

The net leaves its pin on M7, turns onto M6 over the tile, where M6 is
blocked, climbs the channel between tiles 2 and 3 and comes back along the
spine. A congestion map of M7 on the same database showed five to nine of
the nine M7 tracks of every gcell over a tile as used before any stream was
counted.

**Cause.** The router's M7 resources were measured on run 011's tree
database with the tiles in place, without them, and with the tile's
obstructions replaced by blockages of the block. The master of a hardened
block cannot be edited in a loaded database, so the last variants read a DEF
of the database with edited copies of the tile abstract.

.. list-table:: M7 resources of the global router (first pass, M2 to M8)
   :header-rows: 1

   * - Variant
     - M7 resources
     - M6 resources
   * - tiles as placed (run 011)
     - 1,277,906
     - 636,505
   * - power grid removed
     - 1,508,930
     -
   * - tiles removed
     - 2,260,377
     -
   * - tiles removed, M1 to M6 blockages over them
     - 2,260,377
     - 572,454
   * - tile abstract without its power pins
     - 1,277,906
     - 636,505
   * - tile abstract with a small M7 obstruction added
     - 1,277,874
     - 636,505
   * - tile abstract without its M6 obstruction
     - 2,260,377
     - 1,324,811
   * - same, with an M6 blockage of the block over each tile
     - 2,260,377
     - 571,993

The router takes the tile's M6 obstruction as also blocking about half of
M7 over the tile, and a blockage of the block on M6 blocks only M6. The
earlier finding of run 011, that M7 over the tiles had no capacity with M7 as
the top layer and that removing the tiles' obstructions changed nothing, came
from a test whose removal had no effect, because the tile master is frozen
in the database.

The region adjustment of run 011 also misbehaved. A region that covers an
edge of zero capacity (under an M7 strap) turns it into an edge of 65,524
tracks, which the router reports as GRT-0114 and which raised the M7
resources by 355% in the spine.

**Fix.** The top reads a copy of the tile abstract without the M6 rectangle
(``flow/top/tile_route_view.py``, which stops if the abstract does not hold
exactly one), and ``flow/top/pre_route.tcl`` adds the same rectangle as an
M6 blockage of the block over each tile after the grid is built and the
tiles are on track. Both routers honour it. The routers now use M2 to M7
with the usual 25% reduction and no region adjustment, and the M8 layer of
run 011 and its reset before detailed routing are gone.

3 Results
=========

On run 011's tree database, with ten overflow iterations:

.. list-table:: Global routing before and after
   :header-rows: 1

   * - Figure
     - Run 011 settings
     - This run
   * - Overflow after the first pass
     - 7,053
     - 5,875
   * - Overflow after ten iterations
     - 1,692
     - 400
   * - Two-dimensional edges over capacity
     - 925
     - 11, all in the module match
   * - Total wire length (um)
     - 841,347
     - 789,634

The stage itself was run on that database, carried through a DEF into a
database with the new tile abstract (``exp`` work folder, not the committed
flow, whose placement is the same). The router's resources were then
2,260,377 on M7 without reduction, and 350 overflow was left after ten
iterations, with 142 two-dimensional edges, all in the module match.
Repair after global routing found 90 slew violations and inserted 140
buffers (run 011: 260 and 412). The flow's incremental reroute after that
repair runs with the router's default of 50 overflow iterations and without
``-allow_congestion``, so it spent 45 minutes in maze routing on the edges
left over and then stopped the stage:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: global_route.tcl, 121 GRT-0232
   Elapsed time: 1:01:14[h:]min:sec.

4 Fix That Followed
===================

The first call of the router gets up to 30 overflow iterations, so that it
ends without overflow and the incremental reroutes start from none
(``flow/top/route.mk``). On run 013's placement the overflow went from 172
edges after ten iterations to 3 after twenty and none after 21.
