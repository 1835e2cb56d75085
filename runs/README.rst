==============
Run Table
==============

The table lists every run that decided something. Timing is setup WNS and TNS
at SS and hold WNS at FF, in ps, with the functional SDC. Before the clock
tree, clocks are ideal and parasitics are estimated from placement. Overflow
and DRC count are blank where routing was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 001
     - tile
     - 3ca4192
     - synthesis, both matching depths
     -
     -
     -
     -
     -
     - 4,067
     - ``001_tile_first_synthesis.rst``
   * - 002
     - tile
     - 10bdfbf
     - placement with repair
     - +118.3
     - 0
     - -2.5
     -
     -
     - 4,398
     - ``002_tile_placement.rst``
   * - 003
     - both
     - f2c1c2c
     - RTL bench
     -
     -
     -
     -
     -
     -
     - ``003_bench_first_integration.rst``
   * - 004
     - both
     - 8baa50e
     - RTL mutants
     -
     -
     -
     -
     -
     -
     - ``004_mutants.rst``
   * - 005
     - top
     - 310391d
     - placement with repair
     - +234.7
     - 0
     - +13.1
     -
     -
     - 5,590
     - ``005_top_placement.rst``
   * - 006
     - tile
     - 44d6ae2
     - routed, GDS, whole sign-off
     - +41.6
     - 0
     - -1.4
     - 0
     - 0
     - 4,805
     - ``006_tile_routed_signoff.rst``
   * - 007
     - tile
     - 44d6ae2
     - hold ECO on the routed tile
     - +41.6
     - 0
     - +1.0
     - 0
     - 0
     - 4,805
     - ``007_tile_hold_eco.rst``
   * - 008
     - tile
     - 5063369
     - rebuilt from an empty folder, ECO, whole sign-off in both power modes
     - +41.6
     - 0
     - +1.0
     - 0
     - 0
     - 4,805
     - ``008_tile_rebuild_signoff.rst``
   * - 009
     - top
     - 4c8fec4
     - scan stitched, clock tree with setup repair, global routing stopped in overflow removal
     - +104.9
     - 0
     - -121.4
     -
     -
     - 5,712
     - ``009_top_back_end.rst``
   * - 010
     - tile
     - d4e904a
     - whole sign-off in both power modes, SIGNOFF PASS
     - +41.6
     - 0
     - +1.0
     - 0
     - 0
     - 4,805
     - ``010_tile_signoff_pass.rst``
   * - 011
     - top
     - 9181751
     - new spine and router layers, own trunks with hold repair, global routing with 1,692 overflow left, detailed routing not reached
     - +139.2
     - 0
     - +6.6
     - 1,692
     -
     - 5,815
     - ``011_top_spine_trunk.rst``
   * - 012
     - top
     - 5671049
     - run 011's tree database with the tile's M6 obstruction as a blockage, global routing 350 overflow after ten iterations, stopped by GRT-0232 in the flow's incremental reroute
     - +139.2
     - 0
     - +6.6
     - 350
     -
     - 5,815
     - ``012_top_tile_blockage.rst``
   * - 013
     - top
     - 3abd447
     - rebuilt from the committed files, global routing without overflow, detailed routing unfinished
     - -107.2 (global-route estimate)
     - -107.2
     - -51.4 (global-route estimate)
     - 0
     - 972 (router, after 11 iterations)
     - 5,815 after the tree
     - ``013_top_route.rst``
   * - 014
     - top
     - a36829e
     - rebuilt with two-cut rail stacks and a 55 um spine; routed clean and streamed to GDS; first whole sign-off run (before the ECO, DRC unfinished with grid via markers); ECO unfinished
     - setup met in every mode and corner (sign-off)
     - 0
     - -54.2 at SS, -30.8 at FF (sign-off, functional mode)
     - 0
     - 0 (router, after 15 iterations)
     - 6,040 after routing, taps included
     - ``014_top_strap_stacks.rst``
   * - 015
     - top
     - 09f89ba, 66a31d1
     - rebuilt with minimum-width pins, port buffers and test-mode hold sessions; routed clean; sign-off before the ECO interrupted by a machine replacement before drc; ECO interrupted
     - -49.7 (sign-off, 20 report-port endpoints)
     - not kept
     - -17.0 at SS, -15.9 at FF (sign-off, functional mode); capture -35.3 at SS
     - 0
     - 0 (router, after 13 iterations)
     - 5,995.5 after the test-mode sessions (``scripts/cell_mix.py``)
     - ``015_top_pins_ports_modes.rst``
   * - 016
     - both
     - effe512, 5683ad8
     - rebuilt on a new machine with two top scan segments a chain; tile signed off again; top routed clean, ECO (test modes on propagated clocks), GDS, whole sign-off in both power modes, flat timing and clocks, hand-off views
     - -39.0 (sign-off after the ECO, 10 report-port endpoints of module 0)
     - -109.4
     - +4.0 at the worst corner (sign-off after the ECO; met in every mode and corner)
     - 0
     - 0 (router, after 17 iterations; each ECO pass 0)
     - 6,039.3 after the ECO (``scripts/cell_mix.py``)
     - ``016_top_rebuild_scan_segments.rst``
   * - 017
     - both
     - b927a44, f00582f
     - top routed again with propagated clocks in the test-mode sessions and capture hold uncertainty across groups; first ECO (20% slew margin) stopped at -450.7 ps; second ECO with a last functional session on the routed extraction; ``make signoff`` with all four runs and ``make checks``, every project check passing
     - +10.6 (sign-off after the ECO; met in every mode and corner)
     - 0
     - +5.0 at the worst corner (sign-off after the ECO)
     - 0
     - 0 (router, after 15 iterations; each ECO pass 0)
     - 6,177.4 after the ECO (sign-off)
     - ``017_top_eco_final_session.rst``
   * - 018
     - top
     - ca48241, ea58040, 60c0016
     - scratch build of the top to global routing with leaf-driven registers, ``ring_clk`` feeders, ring balance in both directions and crossings free of cells; crossing port buffers then fixed beside their pins and placed again
     - +49.1 (global routing, before its repair)
     - 0
     - -47.4 (global routing, left to the ECO)
     - 0
     -
     -
     - ``018_scratch_tree_crossings.rst``
   * - 019
     - both
     - c4e1ce8
     - run 017's hand-off views loaded once by ``make load-views`` (nothing built)
     - +10.2 (top's view load, slow corner)
     -
     - +5.3 at SS (view load)
     -
     -
     -
     - ``019_views_load_trial.rst``
   * - 020
     - both
     - bb59258
     - ``make signoff`` from a clean checkout, every stage rebuilt, runs recorded; tile PASS in both runs; top FAIL on the crossing slew (open) and on two emptied pending rows; ``make checks`` failed on flat hold at FF (-3.8 ps, 10 paths out of the tiles)
     - +10.9 (sign-off)
     - 0
     - +4.5 (sign-off); -3.8 flat at FF
     - 0
     - 0 (router, 0 after the ECO)
     - 6,152.7 (sign-off)
     - ``020_clean_signoff.rst``
   * - 021
     - top
     - 93cc1c5 to 2c80e74
     - global-route trials on the working build: tile rims blocked, then M3 and M5 taken out of the channels (every crossing on M7), then pins spread and M7 adjustment 0.05, routed in detail: 0 south port-buffer inputs over 320 ps on OpenROAD's extraction (worst 318.9 ps; 4 at 5c16e9c)
     - +98.2 (global route)
     -
     -
     - 0
     - 0 (router)
     -
     - ``021_crossing_layers.rst``
   * - 022
     - both
     - 5c16e9c
     - ``make signoff`` from a clean checkout, every stage rebuilt, runs recorded; tile PASS in both runs; top OPEN in both on 4 crossing slew pins at SS (0.3324 ns); ``make checks`` failed on flat hold at FF (-4.6 ps, 5 paths out of the tiles) and flat clock skew at SS (100.8 ps)
     - +53.1 (sign-off)
     - 0
     - +6.5 (sign-off); -4.6 flat at FF
     - 0
     - 0 (router, 0 after the ECO)
     - 6,158.8 (sign-off)
     - ``022_clean_signoff.rst``
   * - 023
     - top
     - 18c0232, ffe57f6
     - tree step again on the working build's placement with the far register's leaf buffer on the register: its clock-pin slew 13.1 ps (was 38.1) and arrival 483.3 ps (was 489.0) on placement estimates at SS; pin script merged, 0 of 1,618 pins moved
     -
     -
     -
     -
     -
     -
     - ``023_leaf_buffer_trial.rst``
   * - 024
     - both
     - ffe57f6
     - ``make signoff`` from a clean checkout, every stage rebuilt, runs recorded; SIGNOFF PASS at both levels in both power runs; ``make checks`` passed (flat hold across the tile boundary +6.8 ps at FF, flat clk skew 79.3 ps at SS); worst crossing slew 0.3181 ns at SS
     - +62.4 (sign-off)
     - 0
     - +5.9 (sign-off, at SS; +7.0 at FF); +0.6 flat at FF inside the tiles
     - 0
     - 0 (router, 0 after the ECO)
     - 6,175.7 (sign-off)
     - ``024_clean_signoff.rst``
   * - 025
     - both
     - 61d39af (run 024's build)
     - ``signoff run --release`` at both levels in both power runs: SIGNOFF PASS in all four, record within 2% of run 024; hand-off views built and loaded
     - +62.4 (sign-off)
     - 0
     - +5.9 (sign-off)
     - 0
     - 0
     - 6,175.7 (sign-off)
     - ``025_release.rst``
   * - 026
     - both
     - 3f5f969 (trace and trials to 0aed31a)
     - trace of the tile model's early gap; views anchored to each corner's analysis; model check; ``make signoff`` from a clean checkout: tile SIGNOFF PASS in both power runs, top SIGNOFF FAIL on one crossing slew pin (0.3202 ns against 0.32 at SS); scan simulation with one verilation job passed three times; the top's SPEF read back into the database loses most wires
     - +58.1 (sign-off)
     - 0
     - +4.2 (sign-off, at FF)
     - 0
     - 0
     - 6,182.9 (sign-off)
     - ``026_model_trace_rebuild.rst``
   * - 027
     - both
     - 6b95f9c (RTL as at f1e18ee)
     - layout of the register-crossing mend from an empty build folder: tile SIGNOFF PASS in both power runs; top routed (0 overflow, 0 DRC) and its sign-off runs OPEN on one crossing slew pin (0.3211 ns against 0.32 at SS); stopped by the machine before the final verdicts and ``make checks``
     - +48.1 (tile sign-off)
     - 0
     - +1.6 (tile sign-off, at FF)
     - 0
     - 0
     - 4,870.8 (tile sign-off)
     - ``027_crossing_mend_layout.rst``
   * - 028
     - both
     - 681a46c
     - ``make signoff`` from an empty build folder: tile SIGNOFF PASS in both power runs; top SIGNOFF OPEN on two crossing slew pins (0.3233 and 0.3204 ns against 0.32 at SS), traced to pins beside the M7 straps; flat timing passed; flat ``scan_clk3`` insertion 703.7 ps against 700 ps
     - +59.4 (sign-off)
     - 0
     - +7.4 (sign-off, at FF)
     - 0
     - 0
     - 6,160.9 (sign-off)
     - ``028_crossing_mend_rebuild.rst``
   * - 029
     - both
     - c40a14c
     - tile tree traced (clock gates spread over the tile's width) and built of SLVT buffers; the top's trunk reads the tile's measured latency; tile ECO splits a scan-enable net over 300 ps of slew; both levels SIGNOFF PASS in both power runs; ``make checks`` fails on flat skew (``clk`` and ``scan_clk0`` 103.3 ps, ``scan_clk1`` 104.5 ps against 100 ps)
     - +55.8 (sign-off)
     - 0
     - +4.4 (sign-off, at FF)
     - 0
     - 0
     - 6,150.0 (sign-off)
     - ``029_tile_tree_rebuild.rst``
   * - 030
     - top
     - 6505eda
     - the trunk balance's tile latency traced (the tile SDC's BUFx2 input delay, 33 ps) and placement-estimate drift; the top ECO's new clock session puts one BUFx2 ahead of six tile clock pins on the routed extraction; top SIGNOFF PASS in both power runs; ``make checks`` passes (flat ``clk`` skew 75.4 ps, shift clocks at most 60.9 ps)
     - +55.8 (sign-off)
     - 0
     - +4.5 (sign-off, at FF)
     - 0
     - 0
     - 6,148.3 (sign-off)
     - ``030_tile_clock_pins.rst``
