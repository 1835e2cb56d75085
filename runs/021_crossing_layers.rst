=====================================================
Run 021: Layers of the Crossings at the Global Route
=====================================================

1 Run
=====

The tile of commit 5387de4 was built by ``make tile-eco`` in the working
build (the tile's inputs are the same at every commit of this record), and
the top was placed and its tree built by ``make top-route`` at 93cc1c5. The
global route stage (``do-5_1_grt`` of the flow's makefile on
``4_cts.odb``) was then repeated for each change to
``flow/top/pre_route.tcl`` below, with 8 threads. The layers of each
crossing net's global-route guides were summed by a scratch script that
reads ``5_1_grt.odb``; the crossing nets are the 1,568 nets on the report
(``rpt_*``) and grant (``gnt_*``) ports of the south and north edges.

2 Results
=========

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ``pre_route.tcl``
     - Crossings with over 20 um of vertical guide on M2 to M6
     - M7 guide (um)
     - Global route
   * - 93cc1c5: tile rims blocked on M2 to M6, east rims left open by the
       tile's supply straps
     - stopped at FLW-0056 (16 rims blocked of 24)
     -
     -
   * - 5ac6e51: every rim without a signal pin blocked (24)
     - 371
     - 163,264
     - no overflow, 780,682 um; setup +40.2 ps at SS after its repair
   * - 5c16e9c: also no M3 or M5 in the channels and the die's west and
       east strips outside the spine
     - 0
     - 213,527
     - no overflow, 774,399 um; setup +92.2 ps at SS after its repair

With the rims blocked, the router took the crossings up the channels
between the tile columns on M3 instead of the rims, for example:

.. code-block:: text

   rpt_data[310]  pin on M7 at x 164.928, y 0 (under the VDD M7 strap
                  from x 164.808 to 165.352)
                  M2 along the die edge to x 149.9, then
                  M3 from y 0.57 to 135.09 at x 148.77 to 149.34 (channel
                  beside u_tile2 from 149.760), port buffer at x 164.97
   gnt_data[447]  M3 from y 186.96 to 322.38 at x 217.17 to 217.74
                  (channel beside u_tile6 to 217.127), pin at x 214.784

At a height of 60 um the M7 guides over ``u_tile2`` fill 1 to 4 of the
about 6.7 tracks of a 0.57 um column, so M7 had room. A channel offers M3,
M5 and M7, and the router's congestion cost reads it as emptier than the
M7 columns over a tile, so it moves a crossing up to 15 um sideways to
reach one. With M3 and M5 taken away beside the tiles (their rows hold
only tap and end cells), every crossing runs on M7.

A first try of the keep-outs also placed hard placement blockages over the
channels; the detailed placement check then failed (DPL-0033) on the end
cells that stand in the channels' rows, so the keep-outs are routing
obstructions only, and the session stops if a cell with signal pins is
legalized into one (``flow/top/session.tcl``).

3 Detailed route of 5c16e9c
===========================

The global route of 5c16e9c was routed in detail in this build (8 threads,
47 min 7 s, 0 violations, M7 215,199 um). Run 022 routed the same database
with 14 threads, also with 0 violations. The first ECO session of this build
(8 threads) changed the same 21 cells as run 022's, 13 of them hold cells in
the grant formatters of modules 0 and 4 on paths out of the tiles, and was
then stopped. On this session's own extraction of the routed database, at
SS with the functional constraints, the inputs of the 1,088 top-level port
buffers read at most 332.4 ps of slew, and four are over 320 ps:

.. code-block:: text

   u_port_buf_s589_1142/A  332.4 ps  rpt_data[609]  158.2 um of wire
   u_port_buf_s586_1139/A  331.6 ps  rpt_data[606]  159.0 um
   u_port_buf_s98_651/A    329.0 ps  rpt_data[167]  159.0 um
   u_port_buf_s698_1251/A  324.4 ps  rpt_data[707]  158.4 um
   u_port_buf_s252_805/A             rpt_data[305]  135.9 um (453.5 ps
                                     in run 020's sign-off)

The crossings that stay on their own M7 column have 136 to 140 um of wire.
The four above run 11 um sideways on M6 along the die edge, up M7 in the
channel beside ``u_tile0`` (x 71.376 um for ``rpt_data[609]``, pin at
60.096 um) and 11 um back on M6 in the spine. The keep-outs took M3 and M5
out of the channels, not M7.

4 Trials towards the remaining jogs
===================================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change on 5c16e9c, global route only
     - Result
   * - M7 also taken out of the channels and edge strips
     - 487 overflowing edges (5 horizontal at most), stopped at GRT-0116;
       not kept
   * - M7 adjustment 0.05 in place of 0.25 (M2 to M6 keep 0.25)
     - no overflow, 773,049 um; south report nets with over 10 um of
       horizontal guide 228 (268 at 5c16e9c), over 5 um 320 (353)

The report pins stand at 3 M7 tracks (0.192 um), packed into 25 of the
31.7 um of each half column, since ``spread_pins`` keeps a whole number of
tracks between pins. A third trial spreads them over the whole span (3 or 4
tracks apart) with the M7 adjustment of 0.05; it changes the placement, and
its global route is reported in section 5 where this build reached it.

5 Report pins over the whole half column
========================================

``flow/top/pin_place.tcl`` now places the report and grant pins with
``spread_pins_even`` (3 or 4 M7 tracks apart, median 0.256 um, over the
whole span of each half column), and ``flow/top/fastroute.tcl`` gives M7 a
global-route adjustment of 0.05 (M2 to M6 keep 0.25). This build was placed
and routed again from synthesis by ``make top-route`` with 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 5c16e9c (run 022's database)
     - Pins spread, M7 at 0.05
   * - Global route: overflow, wire length
     - none, 774,399 um
     - none, 768,380 um
   * - Setup at SS after the global route's repair
     - +92.2 ps
     - +98.2 ps
   * - South report nets with over 10 um (5 um) of horizontal guide
     - 268 (353)
     - 87 (135)
   * - Worst south port-buffer input slew on global-route parasitics, SS
     - 205.4 ps
     - 168.7 ps
   * - Detailed route
     - 0 violations (run 022, 14 threads)
     - 0 violations, 41 min 9 s on 8 threads
   * - South port-buffer inputs on OpenROAD's extraction at SS, over
       288 ps / over 300 ps / over 320 ps, worst
     - 27 / 16 / 4, 332.4 ps (after the first ECO session's edits
       elsewhere; the ECO changes no crossing)
     - 16 / 5 / 0, 318.9 ps (routed database before the ECO)

The longest crossings of the spread variant still carry 147 um of wire
(``rpt_data[872]``: 147.5 um for a straight 136 um), and a crossing of
139.4 um reads 300.5 ps. The margin to the limit of 0.32 ns is therefore
small on this extraction, and sign-off's own extraction has not been run on
this variant: the change is carried forward, not signed off. The
global-route estimate reads 60 to 100 ps below the extraction after
detailed routing on the same crossings, so it cannot judge this limit
alone.

6 ECO and partial sign-off of the spread variant
================================================

After run 022, this build's routed top of section 5 went through
``make top-eco`` with the inputs of 49fbe28 (the ECO's early derate of the
tiles' arcs at 0.85). The build's place and route stamps were rewritten by
hand after a comment-only change to ``flow/top/fastroute.tcl``, so that the
placement and routing of section 5 were kept. The six sessions changed 32,
0, 262, 0, 0 and 2 cells (run 022: 21, 0, 97, 0, 0, 4); the first added 25
hold cells, the capture session at FF 262. The last session read setup
+66.7 ps and hold +4.2 ps (derated), and 16 south port-buffer inputs over
288 ps, worst 318.9 ps, none over 320 ps.

``signoff run signoff/msched_top.toml -D work=build/top_eco --only
electrical,slack`` (a partial run, its own ``--out``; no tile report of
this build, the other checks not run):

.. code-block:: text

   slew/func/SS     pass  0 pins over; worst u_port_buf_s881_1434/A 0.3189 ns
   slew/func/TT     pass  0 pins over; worst u_port_buf_s881_1434/A 0.2485 ns
   slew/func/FF     pass  0 pins over; worst 0.237 ns
   (shift and capture the same)
   pending/slew/*   fail  nothing fails under the pending row: remove the row
   slack            PASS  45 of 45 items; setup +67.2 ps at SS, hold +5.2 ps at FF

The crossing slew class closes on this variant, by 1.1 ps at SS. The
pending row stays until a clean ``make signoff`` of these inputs shows the
same.

Flat timing of this build (``scripts/flat_timing.sh timing``, the routed top
after this ECO on the partial run's parasitics, the tile of run 022 on its
sign-off parasitics; the tile is the same at both commits):

.. code-block:: text

   func  FF  hold +0.6 ps (inside the tiles), across the boundary +7.9 ps; setup +258.5 ps
   func  SS  setup +41.6 ps, hold +14.5 ps
   shift FF  hold +0.6 ps, across the boundary +7.9 ps
   shift SS  setup +477.6 ps, hold +14.5 ps
   capture FF  hold +0.6 ps, across the boundary +7.9 ps; setup +1,115.4 ps
   capture SS  setup +1,030.2 ps, hold +14.5 ps

Across the tile boundary, hold at FF goes from -4.6 ps (run 022, derate
0.93) to +7.9 ps with the derate of 0.85, in every mode. The flat clock
check was not run on this build.
