=======================================================
Run 014: Top with Two-Cut Rail Stacks and a 55 um Spine
=======================================================

1 Purpose
=========

Run 013's detailed routing went from 41,847 violations to 972 in eleven
iterations and did not finish in the session. This run tests the cause
found in its markers, and takes the top through routing.

2 Diagnosis from Run 013
========================

``scripts/drc_markers.py`` on run 013's report after iteration 10 (972
markers) counts them by their x offset from the M7 strap pattern (first
strap's left edge at 2.808 um, pitch 10.8 um; the VDD strap spans 0 to
0.544 um of each pitch and the VSS strap 2.16 to 2.704 um):

.. code-block:: text

   by x offset from the strap pattern (2.808 + k * 10.8 um), 0.5 um bins:
       0.0 to   0.5 um     191
       0.5 to   1.0 um     161
       1.0 to   1.5 um      35
       1.5 to   2.0 um     103
       2.0 to   2.5 um     213
       2.5 to   3.0 um     166
       3.0 to   3.5 um      40
       3.5 to   4.0 um      20
       (the other 13 bins hold 43 together)

869 of the 972 markers lie within 3.5 um of a strap pair's left edge, a
third of the pitch. 377 are M3 shorts and 389 touch VDD or VSS. The
grid joins each M2 rail to each M7 strap of its net through a V2 to V6
stack (``add_pdn_connect -layers {M2 M7}``). Read from the floorplan
database, each stack had seven cuts in a row on V2, V3, V4 and V6, and
pads of 0.486 um on M3, 0.514 um on M4, 0.492 um on M5 and 0.522 um on M6,
at every rail of its net, that is every 0.54 um of height. On M3, whose
pitch is 0.036 um, each pad closed about 13 tracks, so no M3 wire could
pass under a strap and cells under a strap reached their pins only on M2.
The global router does not count special-net vias as obstructions, so it
saw none of this. V5 had a single cut in every stack.

3 Changes
=========

- ``flow/top/pdn.tcl`` (f7a30e4): ``-max_columns 2`` on the M2 to M7
  connection. Read back from a scratch grid on run 013's floorplan
  database, the pads are now 0.106 um on M3, 0.118 um on M4, 0.102 um on
  M5 and 0.132 um on M6; the stack keeps its single V5 cut.
- ``flow/top/die_area.py`` (f7a30e4): spine 55 um (55.072 um between the
  tile rows; the floorplan's own report says 54.806 um between the tiles'
  outlines after track alignment), die 293.490 x 322.380 um (94,615 um2,
  inside the 95,557.1 um2 goal; height:width 1.098 against the near-square
  check's 1.1). The bump feed points were written again (f0ce0b6).
- ``flow/top/cts.tcl`` (a36829e, after a first attempt): the first attempt's
  column taps began 15.8 ps apart (373.7 / 385.5 / 383.1 / 389.5 ps). With
  an 8 ps tolerance and 17 to 22 ps a BUFx2 step, the taps overtook each
  other in turn and all rose by a step every two rounds, 174 ps in 20
  rounds, and the loop would have gone on for 60 rounds and then passed on
  without a word. The attempt was stopped. A tap or feeder is now delayed
  only where a whole step (22 ps) still leaves it no later than its aim,
  and the balances stop with FLW-67 or FLW-68 when they do not settle.

4 Placement and Tree
====================

``make top-route`` from an empty ``build/top``: the floorplan check passes
(18 items, 0 misses). Regions as before (the centre at x = 107.68 to
200.93 um). The tree balance settled after 10 rounds with the taps at
464.8 / 476.3 / 473.4 / 480.5 ps, and tile clock pins at 221.4 to 240.3 ps
(run 013: 235.2 to 239.4 ps). After the flow's repair on placement
parasitics at SS: setup +135.3 ps, hold +7.5 ps after 1,318 hold buffers
(run 013: +139.2 / +6.6 ps, 1,367 buffers).

5 Global Routing
================

.. list-table:: Global routing, run 013 against run 014
   :header-rows: 1

   * - Figure
     - Run 013
     - Run 014
   * - Overflow iterations to zero
     - 21
     - 9
   * - Wirelength
     - 797,965 um
     - 779,078 um
   * - M2 / M3 / M4 usage
     - 31.5 / 35.5 / 32.5%
     - 30.1 / 33.0 / 30.4%
   * - Stage time (pin access, routing, repair)
     - 992 s routing alone
     - 870 s in all
   * - After grt_repair.tcl, setup / hold (global-route estimate)
     - -107.2 / -51.4 ps
     - +140.5 / -34.7 ps
   * - Slew repair
     - 85 nets, 141 buffers
     - 41 nets, 55 buffers

The one setup miss of run 013 (a report register of IM 2 driven from its
port) does not recur; hold is left to the ECO on extracted parasitics.

6 Detailed Routing
==================

Eight threads, the flow's default settings. Violations after each
iteration, against run 013:

.. list-table:: Detailed routing by iteration
   :header-rows: 1

   * - Iteration
     - Run 013
     - Run 014
   * - 0
     - 41,847
     - 33,086
   * - 1
     - 20,860
     - 11,604
   * - 2
     - 19,783
     - 11,547
   * - 3
     - 6,031
     - 1,387
   * - 4
     - 3,434
     - 459
   * - 5
     - 2,694
     - 286
   * - 6 to 9
     - 2,260 to 1,371
     - 214, 185, 129, 110
   * - 10 to 14
     - 972 (10), unfinished
     - 28, 19, 17, 17, 0

The route ended clean after 15 iterations, in 1 h 47 min (6,884 s for the
stage, peak 9.8 GB). The report after iteration 5 (``drc_markers.py``, 286
markers) no longer gathers under the straps: 14 touch a supply net, 212 lie
over the module match at x = 150 to 170 um and y = 140 to 160 um, 22 at x =
30 to 40 um and 20 at the south edge (y under 10 um, the stream pins' M7).

7 Sign-off Before the ECO
=========================

``signoff run signoff/msched_top.toml --only layout,timing -j 4`` on the
routed top before its ECO (``build/signoff/pre_eco_top``): placement, grid,
parasitics, corners, routing, power, constrained, exceptions and sdc pass;
antenna is not applicable (the kit has no antenna rules). What failed:

.. code-block:: text

   FAIL  macros   lef/msched_tile: 1 differences from the LEF that the layout
                  was made with: the obstructions on M6
   ERROR ir       drop/VDD: power.sources: ['M9', 24.745, 15.19] lies on no wire of VDD
                  drop/VSS: power.sources: ['M9', 28.745, 307.19] lies on no wire of VSS
   FAIL  electrical  slew/func/SS: 224 pins over; worst u_ring_clk_mux/u_mux/A2
                  1.083 ns (at most 0.32); port_buffers: 184 ports meet logic
                  with no buffer or pad between: clk, ring_in_data[0], ...
   FAIL  slack    hold/func/SS: -0.054235 ns, rpt_data[346] to
                  gen_module[2].u_rpt_rx/port_data[90]; 373 of 13261 endpoints miss
                  hold/func/FF: -0.030785 ns; 386 endpoints
                  hold/shift/FF: -0.006361 ns, u_mod_match/request[48] to
                  u_mod_match/tie_first[2]/SI; 14 endpoints
                  hold/capture/SS: -0.050531 ns, u_tile1/pm_match[6] to
                  gen_module[1].u_gnt_fmt/result_match[6]; 36 endpoints
   FAIL  clocks   tree/func: clk: drives 7 registers with no tree between
                  slew/func/TT: 82.836 ps (at most 60),
                  u_mod_match/tie_first[2]$_DFF_P_/CLK; 6 of 6027 pins over

Setup passed in every mode and corner. Causes, as read:

- macros: the top is routed against the copy of the tile abstract without
  its M6 obstruction (run 012). ``flow/top/final_abstract.tcl`` now reads the
  ECO's DEF again with the tile's own LEF (0e38898).
- ir: the grid generator ends each M9 strap at its last M8 strap (VDD M9 at
  y = 18.39 to 319.99 um, VSS at 22.39 to 303.99 um), so the feed points of
  the south VDD and north VSS bumps lie beyond them. The ECO carries the
  M9 straps to the core's edges (0e38898).
- slew: the test_mode net (1.0 ns, into the clock muxes' selects) and the
  report wires from the south edge (up to 0.50 ns at their registers). The
  ECO runs repair_design on the extracted parasitics.
- port_buffers: the top is built with DONT_BUFFER_PORTS = 1; not changed.
- hold: the report registers take their ports' data with a minimum input
  delay of 0 ps against about 475 ps of clock insertion at SS; the ECO
  repairs hold in the functional mode only.
- clocks: the sequencer's seven flops hang on the clk port net without a
  buffer, which keeps them early (run 011); six leaf pins under one module
  match branch have an 83 ps clock slew at TT.

8 First Whole Sign-off Run
==========================

``signoff run signoff/msched_top.toml -j 5 --out build/signoff/top014_pre_func``
on the routed top before its ECO, functional power mode, started at 09:42
with the configuration of 2102427 minus the later entries below. Its
layout and timing results repeat section 7. Beyond those:

- lvs passes (7 of 7; the kit has no LVS deck, so the GDS's metal and vias
  are traced to the cells' pins, and the tile is not checked inside), as do
  placement, grid, routing, parasitics, corners, power, size, bench,
  coverage and gatesim.
- structure failed on the 36 lockup latches, not listed under
  ``[[allow]]``. With the entry (2102427), ``--only structure`` passes, 7 of 7.
- crossings failed: 182 unlisted crossings in the functional mode and 28 in
  capture (the top's register toggles and held registers, the ring between
  the top's ring node and the tiles, and the resets in capture), and the
  old ``ring_clk`` synchroniser entry matched nothing. With the entries of
  74ad1c3, ``--only crossings`` passes, 9 of 9; the ring entry is of scheme
  ``other`` and is printed as not verified.
- equiv and rtl failed on the 12 ``u_tile0/scan_in`` pins, which the RTL
  ties to the ``scan_in`` ports and the layout to the ends of the top's
  own chain segments; rtl also left 469 register next states undecided
  with those differences standing. With the pins held at 0 in the
  functional comparison (the tile reads them only with ``scan_en`` high,
  74ad1c3), ``--only equiv`` passes 6 of 6 and ``--only rtl`` 7 of 7, 24 of
  19,959 points resting on 20,000 random cycles.

The audits of this run (clocks, sdc, constrained, exceptions) gave the
results of section 7 again, after 58 minutes, and mutants passed, 2 of 2
(5,191 s). The run did not end in the session: the DRC deck was stopped after
110 of its 198 windows (135,543 markers; V5.M6.AUX.2 66,062, V7.M8.AUX.2
18,879, M4.S.5 12,136, V6.M7.AUX.2 9,219, V2.M3.AUX.2 9,100), so the run has
no verdict. After an hour it had finished 68 windows; over the first 65 it
had found 106,660 markers, led by rules on the grid's vias:

.. code-block:: text

   V5.M6.AUX.2   59,330   V5 must exactly be the same width as M6 along the
                          direction perpendicular to the M6 length
   V7.M8.AUX.2   12,012   (the same for V7 and M8)
   M4.S.5        11,032   min. parallel run length of two M4 on adjacent
                          tracks: 44 nm
   V6.M7.AUX.2    5,452
   V2.M3.AUX.2    5,400
   M5.S.5         4,240
   LIG.S.4-5      3,850
   V1.S.4           806

The V5 markers sit on the rail stacks' single V5 cut (for example
154.268 to 154.292 by 161.174 to 161.206 um, under the strap at
x = 154.0 to 154.6 um), where the stack's M6 pad is 0.054 um high against
the cut's 0.032 um; the V7 markers on the M7 to M8 connections. The tile's
own grid (M1 and M2 rails, M5 and M6 straps) passed the same deck (run
010), so the top's grid connections need cuts and pads of the layers' own
widths; that is not yet built. How many of the M4 and M5 spacing markers
come from the stacks' pads and how many from signal wires was not counted.

*Correction, read after landing.* The paragraph above misreads the DRC.
Sign-off's ASAP7 DRC judges only the rules that stock blocks do not break
(``signoff help decks``); the vias' AUX.2 rules, the M4 to M7 spacing rules
S.3 to S.5, V1.S.4, LIG.S.4-5 and the other cell rules are in its stock set,
counted as ``drc_stock_markers`` and not judged. The tile's windows hold the
same stock markers (V4.M5.AUX.2 5,424, V2.M3.AUX.2 2,712, V5.M6.AUX.2 684 in
run 010) and its DRC passed. Of the 116 window reports on disk when the run
was stopped, the markers on judged rules were GCUT.AUX.1 214, M6.W.3 60,
M4.W.5 36, M2.A.1 17, V1.M2.EN.2 14, M3.A.1 12, M3.W.1 10, M1.A.1 4, and
M2.S.2 and M2.S.6 2 each. With each report's window taken again from the
die's 10 um grid (its place found from the report's V0 shapes), only the 56
M6.W.3 markers lie inside their windows; the others lie in the 0.6 um margin
that each window's cut adds, where sign-off does not count them. This
reading is the project's own, from the reports, not the tool's verdict,
which the stopped run did not give. The M6.W.3 markers are the west edge's
M6 pins (0.512 by 0.064 um): the rule bars an M6 height that is an even
multiple of the 0.032 um minimum, and M7.W.3 bars the same widths on M7,
where the 1,568 stream pins are 0.064 um wide too (no M7.W.3 marker was
among the reports). The grid's vias need no change; the pins need the minimum width
(run 015).

The top's chains on this routed database, ``scripts/check_chains.py``: 12
chains of 3,742 to 3,750 cells (0.21% apart), 36 latches, and 12 top
segments of 501 to 502 flops, longer than the tile chains of 406 (the open
row ``scan_top_segments``).

9 ECO
=====

``make top-eco`` wrote the routed views one corner a session, and its shift
session put eight BUFx2 ahead of each lockup gate of groups 1 and 2
(latches at 393.1 and 424.1 ps against the tile registers at 394.5 and
418.1 ps, scan_clk1 and scan_clk2 at SS). The shift session first stopped
on ``clkload0``, a dummy load of the tree builder that drives nothing
(mended in 0e38898). Its functional session on the extracted parasitics:

.. code-block:: text

   worst slack max 153.5          (read from the routed views' SPEF)
   worst slack min -53.8
   [INFO RSZ-0034] Found 189 slew violations.
   [INFO RSZ-0038] Inserted 185 buffers in 189 nets.
   [INFO RSZ-0046] Found 655 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 781 hold buffers.
   eco: 982 cells added or resized, 1679 nets rerouted
   worst slack max 170.5          (new nets on placement estimates)
   worst slack min -25.9

Its incremental global routing (``global_route -end_incremental
-allow_congestion``) then ran for over an hour in FastRoute's maze routing
(read from the process's stack with gdb), with no line in its log, and
ended with congestion (GRT-0115) after about 80 minutes. Detailed routing
then left 22,969 violations after its first iteration and was 90% into its
second (12,526) when the ECO was stopped at the end of the session, so the
ECO has no routed result. The markers were not read; the counts suggest
that 982 new and resized cells in a spine that routed with no spare
capacity disturbed much more than the 1,679 rerouted nets, so the next
attempt needs fewer hold buffers on the report ports, or room for them.
Before it was started, ``make top-eco`` had begun to rebuild the whole top,
because the ECO script counted as a placement input; that was stopped after
it had removed the synthesis results, which were made again in a scratch
folder (the synthesis database's hash prefix b7afd5414d699de84801 is the
same as runs 013's and 014's) and copied back, and the ECO, view, chain and
picture scripts no longer count as placement inputs (75c9318).

10 Not Run
==========

- The shift-power top run (``-D power=shift -D workload=shift_power``).
- Sign-off of the top after its ECO.
- Flat timing and clocks on the routed parasitics: two flat sessions side by
  side took 18 GB each, and the kernel killed one of them; the run was
  stopped. It needs ``FLAT_JOBS=1`` on this machine.
- Gate-level scan simulation on the routed top: started on the database
  before the ECO with two compile jobs, stopped while its C++ build held
  17 GB beside sign-off's own simulation build.
- Hand-off views of the top.
