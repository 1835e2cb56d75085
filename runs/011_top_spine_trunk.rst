=============================================
Run 011: Top Spine, Routing Layers and Trunks
=============================================

1 Purpose
=========

Run 009 stopped in the top's global routing, which was still removing
overflow after 80 minutes. This run reads the congestion report that the
router had written by then, fixes the floorplan and the router's layer
settings that it points to, replaces the stock clock tree with the project's
own trunks, and takes the top through routing.

2 Findings and Fixes
====================

**Horizontal wiring in the spine.** The router's report after 25 overflow
iterations of run 009 held 20,000 overflowing cells. Counted by position,
most of the horizontal overflow sat over the tiles, where M2, M4 and M6 have
no capacity, on both sides of the spine's middle third (``mod_match``). A
count of the nets whose pins straddle each x position gave up to 1,960
crossings, against about 1,600 horizontal tracks in a spine of 34 um after
the router's 25% reduction. The top holds 40,800 cells against the 16,000 of
the plan, so its spine must be taller. The tile rows now sit on the core's
south and north edges, the channels between columns are 6 um instead of
9.9 um, and the spine is 50 um high. The die is 293.490 x 317.520 um
(93,189 um2, height to width 1.08), smaller in area than at RTL freeze.

**M7 over the tiles.** Even without the power grid, and with the tiles'
obstructions taken out of the database, the router gave every gcell over a
tile a vertical capacity of zero, and it routed the report streams on M3
through the tiles' obstructions:

.. code-block:: text

   violation type: Vertical congestion
        srcs: net:rpt_data[211]
        comment: capacity:0 usage:1 overflow:1
        bbox = (90.0600, 54.7200) - (90.6300, 55.2900) on Layer -

With M8 added as the router's top layer, the same nets were routed on M7
across the tiles. M8 carries power only, so ``flow/top/fastroute.tcl`` gives
the router M2 to M8 with no capacity at all on M8 (a layer adjustment alone
left 1% of M8 and 450 guides on it, so a region adjustment over the die
closes it), and ``flow/top/pre_detail_route.tcl`` sets the detailed router
back to M2 to M7. Over the tiles M7 carries only straight stream wires, so
it keeps its full capacity there and gets the usual 25% reduction in the
spine.

**Placement.** Global placement diverged (GPL-0305) at densities of 0.45,
0.60 and 0.72 on the new floorplan, with routability-driven placement
inflating the cell area by up to 47%. The failed database held thousands of
the placer's own timing buffers in the die corners. Routability-driven and
timing-driven placement are now off, and the stream ports drive their spine
registers directly (``DONT_BUFFER_PORTS``). Placement then converged at a
density of 0.60.

**Unit regions.** The legalizer keeps every cell out of a region that it
does not belong to, and the unit regions cover the whole spine. Every buffer
that repair, the tree builder and hold repair added therefore went into the
channels or the die corners. That explains four symptoms seen since run 009:
legalization took 12 to over 70 minutes (the debugger showed
``dpl::Opendp::diamondSearch``), the trunk buffers and the column trees sat
in the channels 35 um from their registers, whose arrivals spread over
100 ps within a 20 um strip, hold repair then needed 8,136 buffers, and
global routing overflowed beside the channels (6,033 after five overflow
iterations, 4,754 after ten). The regions are now dropped once the units
are placed (``flow/top/post_global_place.tcl``), and every legalization
first moves cells over a tile straight to the spine. Legalization after
placement took 58 s, with no cell outside the spine.

**Clock trunks.** ``flow/top/clock_trunk.tcl`` replaces the stock tree of
group 0 with a binary trunk along the middle of the spine: from the clock
mux to a root between columns 1 and 2, two halves and four column taps, and
the tree builder builds each column's registers below its tap
(``-clk_nets``). Each group clock has its own feeder chain from its mux to
the clk pins of its two tiles. The ring clock mux and the first lockup gate
join the halves; on a tap the tree builder balanced them against that tap's
registers and put the tap 60 ps late. After the tree, ``flow/top/cts.tcl``
delays early taps to the latest one, then delays each feeder until its
tiles' pins lead the top's registers by the tile's own mean insertion
(239.5 ps at SS), and delays each tile's ring_clk pin until the tile's ring
registers meet the top's.

3 Result
========

The database of this run was made from commit 9181751 in a work folder of
its own: placement, then the tree with hold repair (``TOP_REPAIR_HOLD = 1``
on the command line, the default since 8166f08). The flow's own report after the tree, on placement
parasitics at SS, reads:

.. code-block:: text

   clocks repaired       slow  clk       regs  5855  min   28.5  mean  478.7  max  489.5  skew 461.0 ps  port off 241.5 u_tile7
   clocks repaired       slow  ring_clk  regs   224  min  247.3  mean  336.4  max  342.7  skew  95.4 ps  port off  74.6 u_tile7
   clocks repaired       tile pin u_tile0/clk     235.4 ps
   worst slack max 139.2
   worst slack min 6.6

The minimum of 28.5 ps is the clock sequencer's seven flops, which run on the
clock port ahead of the group muxes and launch no data to other registers.
The eight tile pins sit at 235 to 239 ps. The same arrivals, read by strips
of 20 um along the spine in a scratch STA session on this database, put the
top's flip-flops between 469 and 489.5 ps and the lockup latches, whose
trees hang below the lockup gates, between 333 and 443 ps. A tile's
registers arrive at its pin plus the tile's own 226 to 260 ps, so the
flip-flops of both levels fall between about 461 and 500 ps by this
estimate. The table compares the tree with run 009's.

.. list-table::
   :header-rows: 1

   * - Item (flow report, placement parasitics)
     - Run 009, stock tree
     - Run 011, own trunks
   * - Top flip-flops on ``clk`` at SS
     - 488 to 970 ps
     - 469 to 489.5 ps
   * - Tile clk pins at SS
     - 488 to 777 ps
     - 235.2 to 239.4 ps
   * - Setup WNS at SS
     - +104.9 ps
     - +139.2 ps
   * - Hold WNS at FF
     - -121.4 ps (not repaired)
     - +6.6 ps after 1,367 hold buffers
   * - Hold buffers (``scripts/cell_mix.py``)
     - none
     - 99.7 um2, 1.71% of cell area
   * - SLVT share
     - 17.6%
     - 23.6%
   * - Utilization outside the tiles
     - 35.1%
     - 38.8%
   * - Legalization after placement
     - 12 minutes
     - 58 s

The router's first pass on this database overflowed by 7,053 gcell edges,
3,846 of them horizontal in the spine between x = 140 and 180 um, where
``mod_match`` is placed densely while the columns beside it have gaps (see
the picture after the tree, ``doc/images/msched_top_cts.png``). Global
routing runs ten overflow iterations and leaves the rest to the detailed
router.

The project's flat scripts then read both levels together on the same
database: the top's netlist with SPEF written from placement parasitics, and
the patched tile's sign-off netlist and SPEF in all eight positions. The
lines are kept in ``runs/reports/011_top_flat.txt``:

.. code-block:: text

   CLOCK FAIL top func slow clk       regs=44179 min_ps=28.5 mean_ps=458.6 max_ps=489.5 ... skew_ps=461.0 limit_ps=100
   CLOCK PASS top func slow ring_clk  regs=816 min_ps=335.8 mean_ps=348.5 max_ps=378.1 ... skew_ps=42.3 limit_ps=100
   CLOCK PASS top shift slow scan_clk0 regs=15774 min_ps=553.3 ... max_ps=607.6 ... skew_ps=54.3 limit_ps=100
   CLOCK FAIL top shift slow scan_clk1 regs=9754 min_ps=405.3 ... max_ps=552.2 ... skew_ps=146.8 limit_ps=100
   CLOCK FAIL top shift slow scan_clk2 regs=9754 min_ps=411.5 ... max_ps=560.9 ... skew_ps=149.5 limit_ps=100
   CLOCK PASS top shift slow scan_clk3 regs=9742 min_ps=621.7 ... max_ps=660.8 ... skew_ps=39.1 limit_ps=100
   FLAT func slow ... hold_wns_ps=7.7 ... cross_hold_ps=11.9 tile_setup_ps=41.6 tile_hold_ps=15.1 ... result=PASS
   FLAT func fast ... hold_wns_ps=-0.2 ... cross_hold_ps=-0.2 ... tile_hold_ps=1.0 ... result=FAIL

Insertion now meets both limits: 489.5 ps on ``clk`` (600 ps) and 660.8 ps
on the shift clocks (700 ps), against 1,016 and 1,815 ps in run 009. The
``clk`` skew of 461 ps is set by the sequencer's seven flops at 28.5 ps, and
the skew of scan_clk1 and scan_clk2 by the twelve lockup latches of each
group, which the script lists as the top's only registers on those clocks.
Flat hold across the tile boundary went from -135.5 ps at SS and -131.6 ps
at FF (run 009) to +11.9 ps and -0.2 ps.

4 Not Run or Open
=================

- The flat scripts ran the functional mode at SS and FF, and the clocks in
  the functional mode and in shift at SS. The other modes and corners were
  not run on this database.
- Sequencer flops in the ``clk`` skew: they launch the test-mode group
  clocks and no data, but the script counts them. Delaying them to the
  registers' arrival would add about 450 ps to every shift clock.
- The lockup latches of groups 1 and 2 arrive 120 to 150 ps before the
  tiles of their group, because their gates sit on the tile feeders, ahead
  of the tile's own tree.
- The top's segments stay at 501 to 502 flops (``scripts/check_chains.py``,
  12 problems), as in run 009.
- The ratchet in the tap balance: with a tolerance of 8 ps and delay steps of
  about 17 ps, one trial with tighter leaf clusters kept raising all four
  taps (680 to 700 ps after 19 rounds) and was stopped. The run above
  settled after 13 rounds.

5 Routing
=========

Global routing ran with the settings committed in c2a6484 (ten overflow
iterations, detailed routing allowed to take what is left) and ended with:

.. code-block:: text

   M2              666328        225420           33.83%             3 /  0 / 157
   M4              641321        230395           35.93%             3 /  0 / 175
   M6              434739         97156           22.35%             4 /  0 / 1355
   Total          8923109       1271877           14.25%            11 /  3 / 1692

The flow's repair after global routing then rerouted its changed nets, and
that incremental pass was still in the router's maze stage after more than
35 minutes when this state was recorded. Detailed routing, the GDS, the
routed picture, the hand-off views and the top's whole sign-off were not
reached. The next run should give ``mod_match`` a wider share of the spine,
since the columns beside it hold gaps, before routing again.
