==================================================================
Run 016: Rebuild on a New Machine, Two Scan Segments a Chain, ECO
==================================================================

1 Purpose
=========

The machine that held run 015's databases was replaced, so both levels are
rebuilt from the committed files. The rebuild takes in three changes found
by run 015: the top's scan flops in two segments a chain, the test-mode
hold sessions one corner at a time, and setup repair in the ECO's
functional session. The ECO then runs on the routed top, and both levels
get their whole sign-off runs.

2 Changes
=========

At effe512:

- ``flow/top/scan_stitch.tcl``: the top's scan flops are cut into 24
  segments along the spine instead of 12. Chain c runs from ``scan_in[c]``
  through segment 2c into ``u_tile0``, then from ``u_tile0``'s
  ``scan_out[c]`` through segment 2c+1 into ``u_tile4``, and on through the
  other tiles as the RTL connects them. Run 015's routed top had one
  segment of 501 to 502 flops a chain against tile chains of 405 to 406
  (specification, scan targets: no top segment longer than a tile chain).
  The script stops if a segment is empty or if ``u_tile0``'s scan output
  does not drive ``u_tile4``'s scan input. The sign-off configuration holds
  ``u_tile4``'s scan inputs at 0 in the functional comparison, as it does
  ``u_tile0``'s.
- ``flow/top/session.tcl``, ``mode_repair.tcl``, ``eco.tcl`` and the
  Makefile: a session loads the corners in ``SESSION_CORNERS``; the test
  modes are repaired one corner a session (shift at slow, with the lockup
  clocks, then at fast; capture at slow, then at fast), both before routing
  and in the ECO. The tool notes on closing warn that with several corners
  loaded, a generated clock's latency mixes them, and the test modes'
  group clocks are generated behind the sequencer flops. A session given a
  corner other than slow or fast stops with FLW-121 (seen with
  ``SESSION_CORNERS=typical``), and a test-mode session given both corners
  with FLW-106 (seen when the Makefile of the previous commit ran the shift
  session with both corners, section 4).
- ``flow/top/eco.tcl``: the functional session repairs setup after the
  slew repair and before hold, for run 015's report-port setup miss.

3 Tile
======

``make top-eco`` from an empty ``build/`` rebuilt the tile first (TILE_HASH
9dc70950f067b051). Its ECO log reads as in run 010: one hold endpoint at FF
(``u_tile_csr.u_snap_ack_sync.stage1``, -1.4 ps), one buffer. Both of the
tile's whole sign-off runs, ``signoff run signoff/msched_tile.toml -j 5
--record`` and the same with ``-D power=shift -D workload=shift_power -j 4
--record``, gave SIGNOFF PASS with the figures of run 010 (setup +41.6 ps,
hold +1.0 ps, 7.518 mW and 5.560 mW); ``runs/signoff.csv`` was rewritten
unchanged.

4 Placement, Tree and Test-Mode Sessions
========================================

Top placement as in run 015, with the new stitching (``3_*`` logs):

.. code-block:: text

   scan_stitch: chain  0 segment 0   251 top flops  u_slot_timer/slot_count\[12\]$_SDFFE_PN0P_ to ...
   scan_stitch: chain  0 segment 1   251 top flops  u_slot_timer/phase\[3\]$_SDFF_PP0_ to ...
   ...
   scan_stitch: chain 11 segment 1   251 top flops  gen_module\[7\].u_gnt_fmt/result_port\[46\]$_DFFE_PP_ to ...

24 segments of 250 to 251 flops. The tree (``4_1_cts.log``, 6 min 57 s):

.. code-block:: text

   trunk balance  0: taps 392.3/388.5/367.0/371.6 ps, tile target 140.4 ps, 1 steps
   trunk balance 10: taps 483.4/478.6/479.6/462.7 ps, tile target 236.6 ps, 1 steps
   [INFO RSZ-0032] Inserted 1789 hold buffers.
   worst slack max 28.9
   worst slack min 4.4

The ``make`` that had started before the session change ran the recipe it
had read, which called the shift session with both corners; it stopped
with FLW-106 as intended. The rest of the ``top-route`` recipe was then run
by hand from ``4_1_cts.odb`` with the committed recipe's own lines (a make
file that adds one target to the Makefile, holding those lines), and the
route stamp was written with the route hash at effe512 (41dac7f1291a6194).

.. code-block:: text

   shift at slow:    worst slack min 38.7, lockup group 1 404.2 ps against tile registers 394.5 ps,
                     group 2 385.9 against 380.0; 16 cells
   shift at fast:    worst slack min 13.3 -> 15.0, 343 hold buffers
   capture at slow:  worst slack min 41.9, nothing to repair
   capture at fast:  worst slack min 15.0, nothing to repair

A scratch session with both corners on ``4_1_cts.odb`` read the capture
hold at -3.1 ps. These readings were all made on ideal clocks (section 6),
so they do not show what the one-corner sessions were made for.
``scripts/cell_mix.py`` on ``4_cts.odb``: 43,040 cells, 6,003.6 um2, hold
buffers 2,132 cells and 205.4 um2 (3.42%), SLVT 22.5%, utilization 36.6%.

5 Routing
=========

Global routing removed its first overflow in three extra iterations:
775,123 um, 0 overflow, 64 s; estimate after its repairs setup +8.9 ps and
hold -40.7 ps (the flow's constraints, whose report ports carry 70 ps of
extra hold). Detailed routing, 14 threads: 29,618 / 9,482 / 9,206 / 1,453 /
509 / 218 / 103 / 101 / 57 / 35 / 25 / 25 / 6 / 6 / 1 / 1 / 0 violations
after iterations 0 to 16 (44 min 30 s, peak 11.4 GB), then the GDS.

6 Sign-off Before the ECO, and Ideal Clocks in the Test-Mode Sessions
=====================================================================

``signoff run signoff/msched_top.toml -D work=build/top -j 6 --out
build/signoff/top016_route_func`` on the routed top before its ECO. Its
first results (the whole run is in section 8):

.. code-block:: text

   FAIL  macros       fail lef/msched_tile: 1 differences from the LEF that the layout was made with: the obstructions on M6
   FAIL  electrical   fail slew/func/SS: 206 pins over; worst u_clk_gen/u_group_mux3/u_mux/A2 0.7589 ns (at most 0.32), ...
   FAIL  slack        fail setup/func/SS: -0.073154 ns (at least 0), rpt_data[726] to gen_module[5].u_rpt_rx/port_data[86]$_DFF_P_/D; 27 of 13304 endpoints miss
                      fail hold/capture/SS: -0.062996 ns (at least 0), u_tile2/pm_match[6] to gen_module[2].u_gnt_fmt/result_match[6]$_DFFE_PP_/D; 64 of 13272 endpoints miss
                      fail hold/capture/TT: -0.050474 ns, 95 endpoints
                      fail hold/capture/FF: -0.042959 ns, 152 endpoints

Functional hold and shift hold are met at every corner. The capture
misses are again the tiles' match results into the grant formatters: in
capture the tile is on its group clock (``scan_clk2`` for ``u_tile2``, 282.5
ps to the tile pin at SS, then the view's 331.8 ps to ``pm_match``), while
the formatter's registers, like all of the top's, are on ``scan_clk0``
(695.2 ps, through the port buffers of ``scan_clk0_out`` and the root's
delay chain).

The project's capture session had read +41.9 ps at SS before routing. A
scratch session on this routed database with sign-off's own SPEF
(``parasitics/SS.spef``, byte for byte the size of the ECO's extraction)
read +40.9 ps; its report showed ``clock network delay (ideal)`` on every
clock. The functional constraints make OpenSTA propagate the clocks through
the reference-pin port budgets of the sign-off helper, but the shift and
capture constraints have none, and neither ``mode_repair.tcl`` nor
``eco.tcl`` set them propagated. With ``set_propagated_clock`` on every
clock that is not virtual, the same scratch session read -63.0 ps, the
figure of sign-off, on the same path. So every test-mode repair so far,
here and in runs 014 and 015, was made on ideal clocks; this is the gap
that run 015 could not explain. Both scripts now propagate the clocks
(5683ad8). This run's route was made before that commit; its ECO's capture
and shift sessions ran after it.

7 ECO
=====

``make top-eco`` from the routed top, ``build/top_eco``:

.. code-block:: text

   func    (slow and fast): setup -73.1, hold +1.2 ps on arrival; 171 slew nets, 172 buffers, 2 resized;
                            "No setup violations found" once the slew was repaired; 9 hold buffers;
                            183 cells, 365 nets rerouted; router 2,047 / 47 / 18 / 5 / 1 / 1 / 0
   capture (slow):          hold -53.6 -> +4.0 ps, 71 hold buffers; router 463 / 113 / 75 / 6 / 3 / 3 / 0
   capture (fast):          hold -12.6 -> +4.1 ps, 120 hold buffers; router 727 / 128 / 140 / 3 / 1 / 1 / 0
   shift   (slow):          hold +27.0 ps, nothing to repair
   shift   (fast):          hold +4.7 ps, nothing to repair

Each detailed route took 16 to 18 minutes on 8 threads. Two faults of the
project's own stopped the ECO on the way, and the rest was run by hand with
the committed recipe's own lines:

- The propagation lines of 5683ad8 were written into ``eco.tcl`` while the
  functional session was running. OpenROAD reads its script as it runs, so
  after ``write_db`` it read the file's new last bytes and stopped on
  ``invalid command name "Rxp5"``. Its database was complete (69,822
  fillers, every net routed, read back in a scratch session), and the
  functional session does not depend on the new lines (its constraints
  propagate every clock already), so the capture and shift sessions were
  run from it.
- The GDS step wrote its log into a folder that the ECO recipe had not
  made (``tee: ... 6_1_merge.log: No such file or directory``); the merged
  GDS itself was written. The recipe now makes the folder, and the GDS step
  was run again.

The ECO stamp was then written with the ECO hash of the committed inputs
(dbeb0187683907be). ``scripts/cell_mix.py`` on the final database: 43,422
cells, 6,039.3 um2, hold buffers 2,332 cells and 225.8 um2 (3.74%, limit
8%), SLVT 22.7% (limit 32%), utilization 36.8%. The chains of the final
database (``flow/top/write_chains.tcl``, ``scripts/check_chains.py``): 12
chains of 3,742 to 3,750 bits (0.21% apart), 36 latches, longest top
segment 251, longest tile chain 406: PASS.

8 Sign-off After the ECO, Flat Timing and Hand-Off Views
========================================================

Whole runs on ``build/top_eco``, both with ``--record`` (the first rows of
``msched_top-func`` and ``msched_top-shift`` in ``runs/signoff.csv``); the
console output is in ``reports/016_top_eco_signoff.txt``. The run before
the ECO (section 6) ended with drc, clocks, lvs, ir, mutants and every
other check passing but macros, electrical, slack and record
(``reports/016_top_route_signoff.txt``).

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 8 pins over; worst hold2891/A 0.3613 ns (at most 0.32), hold2714/A 0.3611 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.038952 ns (at least 0), rpt_data[5] to gen_module[0].u_rpt_rx/port_data[5]$_DFF_P_/D; 10 of 13304 endpoints miss, by 0.1094 ns in all
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF FAIL msched_top-func (not signed off): 27 passed; failed: slack, electrical
   SIGNOFF FAIL msched_top-shift (not signed off): 27 passed; failed: slack, electrical

Figures (functional run): cell area 6,039.3 um2, wire 690,130 um, 81.3 mW
(shift run 50.5 mW), setup -39.0 ps, hold +4.0 ps, IR drop 1.33% on VDD
and 1.39% on VSS (shift 0.59% and 0.62%). Hold is met in every mode and
corner. The DRC deck ran on 198 of the die's 990 windows; 129,266 markers
lie on the 18 rules that stock blocks break too and are not judged.

The remaining setup misses are all report ports of module 0. On the worst,
the port's input budget follows the clock's mean arrival (524 ps at SS),
while the register hangs on ``clk_tap_0`` at 432 ps; behind about 133 um of
port wire the HB4xp67 hold cell sees a slow input and takes 269 ps. A
scratch session on the final database with sign-off's SPEF read the report
ports' hold at +15.2 ps at FF and +37.3 ps at SS, so there is no room to
trade the delay cell for setup: the early clock of the west tap closes the
window. The functional ECO session read "No setup violations found" after
its slew repair, because the nets of its new buffers had no parasitics
until they were routed. The eight slew pins are the inputs of hold cells on
report wires of the same kind. Neither is mended in this run; both stand in
``signoff/pending``.

The mutant runs passed (2 of 2 items) and named six survivors, as in the
runs before: ``clk_gen.sv:47``, ``sync_2ff.sv:13``, ``match_ctl.sv:155``
and ``:162``, ``ring_node.sv:62`` and ``gnt_fmt.sv:122``.

Flat timing (``scripts/flat_timing.sh all``, ``FLAT_JOBS=1``, on the
sign-off netlists and SPEFs of both functional runs):

.. code-block:: text

   FLAT func slow  setup_wns_ps=-39.0 setup_tns_ps=-109.4 hold_wns_ps=8.4  ... result=FAIL
   FLAT func fast  setup_wns_ps=146.8 hold_wns_ps=-0.2 ... tile_hold_ps=-0.2 result=FAIL
   FLAT shift slow setup_wns_ps=471.6 hold_wns_ps=13.6 ... result=PASS
   FLAT shift fast setup_wns_ps=816.6 hold_wns_ps=-0.2 ... tile_hold_ps=-0.2 result=FAIL

The -0.2 ps at FF lies inside ``u_tile5`` (the tile alone: +1.0 ps), the
few picoseconds by which flat timing reads a block's inside worse than its
own run; the tile keeps no margin for it.

Hand-off views: ``make -o top-eco handoff`` built ``build/handoff`` (GDS,
LEF, Liberty and SPEF of each corner, netlist and the SDC of each mode of
both levels, and the top's chain file). A plain ``make handoff`` was
started first: since 5683ad8 changed ``mode_repair.tcl``, an input of the
top's route, its ``top-route`` prerequisite removed the route stamp and
started the tree again. It was stopped within a minute, before it wrote
any database (``4_1_cts.odb`` kept its time of 18:01), and the route stamp
was written back with this route's hash. So ``build/top`` no longer matches
the committed route inputs, and the next ``make top-route`` builds the top
again from its tree.
Comments in ``session.tcl`` and ``eco.tcl`` were corrected after the ECO
(the cause of run 015's capture gap, and why the functional session found
no setup miss); they change the route and ECO hashes as well.

9 Flat Timing and Clocks, Whole Run
===================================

``scripts/flat_timing.sh all`` ended with exit status 1 after all 18
sessions (``reports/016_top_flat.txt``). Besides the timing of section 8:

.. code-block:: text

   FLAT capture slow setup_wns_ps=1029.9 hold_wns_ps=-17.1 ... cross_hold_ps=-17.1 ... result=FAIL
   FLAT capture fast setup_wns_ps=1115.5 hold_wns_ps=-18.9 ... cross_hold_ps=-18.9 ... result=FAIL
   CLOCK FAIL top func slow clk       regs=44179 min_ps=34.4 mean_ps=460.4 max_ps=508.8 ... skew_ps=474.3 limit_ps=100
   CLOCK FAIL top func slow ring_clk  regs=816 min_ps=184.7 mean_ps=227.6 max_ps=288.5 ... skew_ps=103.9 limit_ps=100
   CLOCK PASS top shift slow scan_clk1 regs=9754 min_ps=508.9 mean_ps=531.1 max_ps=600.5 ... skew_ps=91.6 limit_ps=100
   CLOCK PASS top capture slow scan_clk0 regs=15762 min_ps=578.4 mean_ps=606.8 max_ps=650.8 ... skew_ps=72.4 limit_ps=100

The capture hold misses lie across the tile boundary (worst ``u_tile1``
``pm_port[25]`` into ``gen_module[1].u_gnt_fmt/result_port[25]``), where
sign-off, timing the tiles by their Liberty views, reads capture hold met;
the ECO's capture sessions read the same views. Every group clock meets
both limits in shift and capture, the lockup latches of groups 1 and 2
included (run 011: 147 and 150 ps). In the functional mode clk meets its
insertion limit (508.8 ps at SS) and misses skew through the clock
sequencer's flops on the root, and ring_clk misses skew by 3.9 ps at SS.
All of these stand in ``signoff/pending``.

``make ci`` from a fresh clone at 780aeb3 (empty HOME, ``build/`` linked to
an empty cache folder): 11 passed, 0 failed, 19 min 37 s.

10 Gate-Level Scan Simulation of the Routed Top
===============================================

``scripts/scan_shift_sim.py`` on the routed top's chain file and database
(``--simulator verilator``) was started three times and stopped by hand
each time: twice because its compiler process passed 13 GB beside the
sign-off runs, and the third time for the end of the session, after 48
minutes of one compiler process at 29.8 GB. Verilator wrote the whole
testbench and netlist into one C++ file of 45.5 MB
(``Vscan_shift_tb___024root__0.cpp``), compiled at ``-Os``. The script
gave no result; the routed top's chains pass ``scripts/check_chains.py``.
