================================================
Run 013: Top Rebuilt and Routed from Commit eb3a2ee
================================================

1 Purpose
=========

This run rebuilds the top from the committed files with the tile's M6
obstruction as a blockage of the block (run 012) and takes it through
global and detailed routing.

2 Placement and Tree
====================

Synthesis, floorplan, placement and the tree ran through ``make top-route``
in an empty ``build/top``. The tree stage reported the same figures as run
011 to the last digit (setup +139.2 ps, hold +6.6 ps after 1,367 hold
buffers, tile clock pins 235.2 to 239.4 ps), so the placement and the tree
repeat exactly with pinned threads. The routing settings were then moved
from ``config.mk`` to ``flow/top/route.mk`` (eb3a2ee), outside the placement
hash. The placement stamp was written again by hand with the new hash,
because no input of the placement changed in content apart from the moved
lines.

3 Global Routing
================

With up to 30 overflow iterations the router reached no overflow after 21
(992 s, after 305 s of pin access):

.. list-table:: Two-dimensional overflow by iteration
   :header-rows: 1

   * - Iterations
     - Overflowing edges
     - Overflow
   * - 10
     - 165
     - 172
   * - 20
     - 3
     - 3
   * - 21
     - 0
     - 0

The flow's repair after global routing (first attempt, then stopped) kept
the port budgets that 4_cts.sdc had written after the tree. It found 605
hold endpoints at -38.1 ps, mostly report registers behind the stream
ports, and fixed nine of them in ten minutes, one buffer and one
legalization at a time. That repair was replaced by ``flow/top/grt_repair.tcl``
(3abd447), which reads the constraints again on global-route parasitics,
repairs slew, capacitance and setup, and leaves hold to an ECO on the
extracted database. Its report:

.. code-block:: text

   worst slack max 64.0          (constraints read again, before repair)
   worst slack min -51.4
   [INFO RSZ-0034] Found 85 slew violations.
   [INFO RSZ-0038] Inserted 141 buffers in 85 nets.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -107.2        (after repair)
   worst slack min -51.4

The one setup endpoint is a report register of IM 2
(``gen_module[2].u_rpt_rx/port_data[123]``), 35 um east of its pin and
136 um north of it, driven straight from the port. On placement parasitics
the same database reads +139.3 ps setup and +6.6 ps hold, so the global-route
figures above rest on the router's wire estimate and are not sign-off
figures.

4 Detailed Routing
==================

Detailed routing started at 02:01 with eight threads. The violation count
after each iteration:

.. list-table:: Detailed routing by iteration
   :header-rows: 1

   * - Iteration
     - Violations
     - Minutes
   * - 0
     - 41,847
     - 29
   * - 1
     - 20,860
     - 32
   * - 2
     - 19,783
     - 17
   * - 3
     - 6,031
     - 16
   * - 4
     - 3,434
     - 9
   * - 5
     - 2,694
     - 7
   * - 6
     - 2,260
     - 6
   * - 7
     - 1,919
     - 8
   * - 8
     - 1,701
     - 10
   * - 9
     - 1,371
     - 11
   * - 10
     - 972
     - 18

The tile's first iteration left 12,455 and its second 1,624 (run 008), so
the top's wiring is far harder for the detailed router than the global
router's zero overflow suggests. After the first iteration 2,679 of the
violations were non-rectangular M7 shapes (the layer allows rectangles of
its width table only) at the stream pins, which are two M7 widths wide.
The router removed all but three of them by the fifth iteration, so they
are not what holds it up.

The router's report after iteration 5 (``5_route_drc.rpt-5.rpt``, 2,694
markers) places 2,693 of them in the spine. By 10 um bins of x, 1,324 lie
between 160 and 170 um and 1,064 more between 130 and 180 um, all in the
module match, and 247 between 80 and 90 um. By height, most lie within
8 um of the south tiles' pin edge (y = 133.7 um) and around y = 150 um.
Most are M2 and M3 shorts and end-of-line spacing on nets of
``u_mod_match``, several against VSS rails:

.. code-block:: text

   violation type: Short
        srcs: net:u_mod_match/_05841_ net:VSS
        bbox = (145.4400, 144.1630) - (145.4580, 144.1970) on Layer M3

The cell area over the spine's height, by 10 um of x, is 44 to 45% in the
module match, against 54 to 66% in the densest column bins (80 to 110 and
200 to 220 um), which hold far fewer markers. The module match is thus hard
for its pins and local wiring, not for its cell density. The global router
sees none of this: with the usual 25% reduction on M2 to M7 it found no
overflow, and it does not count the grid's M2 to M7 via stacks, which stand
under every M7 strap at every rail of the spine.

5 Not Run or Open
=================

- The detailed route was still running (iteration 11, 972 violations
  after iteration 10) when this record was written, and it ends with the
  session, so the top has no GDS, no routed picture, no hand-off views and no sign-off run.
- ``flow/top/eco.tcl`` and ``make top-eco`` (lockup clocks and hold on the
  routed top) were written, and only the lockup part was run, on the
  global-route database with placement parasitics. OpenSTA passes no edge
  through the lockup gates while their enable is held, so the latches are
  measured with the sign-off clock measure in shift mode. Eight BUFx2 ahead
  of each gate put the latches of groups 1 and 2 at 370.5 and 352.5 ps
  against their tiles' registers at 363.6 and 347.3 ps (scan_clk1 and
  scan_clk2 at SS, from the clock source). The functional session (hold
  repair, legalization and routing) has not been run.
- A larger M2 and M3 reduction was tried at global routing alone, on this
  run's tree database (scratch session, no pin access step, three threads):
  with 0.5 on M2 and M3 and 0.25 above, the router left 3,827 overflow after
  ten iterations and 3,857 after twenty, against none after 21 with 0.25
  everywhere, and it was stopped. The spine has no spare capacity for that,
  so the next attempt needs more room for the module match's wiring: a
  taller spine (the area goal leaves about 2,370 um2, some 8 um of height),
  or the module match spread over a longer stretch of the spine, judged at
  global routing and in the first detailed iterations.
