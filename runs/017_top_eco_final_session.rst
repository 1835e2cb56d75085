==================================================================
Run 017: Top Routed Again, Last Functional ECO Session, Scan Flush
==================================================================

1 Purpose
=========

Run 016 left the routed top with a setup miss on module 0's report ports,
eight slew pins on report wires, capture hold misses across the tile
boundary in flat timing, and no result from the gate-level scan simulation.
Its route was also older than the committed route inputs (``mode_repair.tcl``
of 5683ad8 propagates the clocks of the test-mode sessions). This run routes
the top again from its tree with the committed inputs, changes the ECO, and
runs ``make signoff`` as one command on the existing tile.

2 Diagnosis on Run 016's Database
=================================

A session on run 016's final database with sign-off's SPEF read the worst
setup path (``rpt_data[5]`` to ``gen_module[0].u_rpt_rx/port_data[5]``) as
follows at SS.

.. code-block:: text

     1   23.9  122.8   76.3 1134.3 v rpt_data[5] (in)
     1   33.2  153.5   59.6 1193.9 v wire4212/Y (BUFx2_ASAP7_75t_SL)
               327.7  104.3 1298.1 v hold2996/A (HB4xp67_ASAP7_75t_L)
     1    1.9   55.7  165.0 1463.2 v hold2996/Y (HB4xp67_ASAP7_75t_L)
     1    1.2   15.7   44.4 1508.0 v u_port_buf_s579_1132/Y (BUFx4_ASAP7_75t_L)
                             -36.7   slack (VIOLATED)

The pin lies on the south edge at x = 8.8 um and the register in the spine
at (17.1, 137.7). The ECO's repeater ``wire4212`` was legalized into the
channel at (73.0, 46.4), 64 um off the wire's line, and the hold cell that
the flow had placed before routing sits at the end of about 150 um of wire,
where its input slew of 328 ps makes it take 165 ps. The same path has
+210.1 ps of hold at FF. The setup check clocks the register at 413.7 ps
(early derate) against 503.0 ps at the reference register of the port
budget (late derate), and the hold check at 484.1 ps against 431.8 ps, so
the two trees arrive within about 20 ps of each other and the rest is the
derate on about 450 ps of tree, without reconvergence credit for a port.
Run 016's record and pending row put the miss on an early clock at
``clk_tap_0``, which this reading does not bear out. The eight slew pins are hold-cell inputs at the ends of such
wires.

The flat capture miss (``u_tile1/pm_port[25]`` into
``gen_module[1].u_gnt_fmt/result_port[25]``, -18.9 ps at FF) reads +12.7 ps
in a top session with the tile views. Both group clocks start at separate
sequencer flops, so the paths share only the clock port buffer.

The clock check's clk skew of 474.3 ps came from the clock sequencer's seven
registers at 34.4 to 35.8 ps. They read only ``test_mode``, ``scan_en`` and
each other and drive only the group clock muxes and the forwarded clock
ports. Without them, clk skew is 72.4 ps at SS. ring_clk's 103.9 ps runs from
``u_tile5``'s ring node (184.7 ps) to ``u_tile3``'s ``ring_pair_count``
(288.5 ps). The top's ring registers lie at 193.5 to 206.8 ps in a session
with the tile views. ``u_tile3``'s ``ring_clk`` pin is reached through two
repair buffers (``max_length1949``, ``wire1948``) and about 73 ps of wire,
not through the tree, so the tree's ring balance, which only delays early
pins, cannot bring it in.

3 Changes
=========

At b927a44, ed506b4 and f00582f:

- ``flow/top/session.tcl``: capture sessions set 45 ps of hold uncertainty
  from ``scan_clk1`` to ``scan_clk3`` into ``scan_clk0`` (the SDC's 10 ps and
  35 ps for the gap above), before routing and in the ECO.
- ``flow/top/eco.tcl`` and the Makefile: a last functional session
  (``ECO_MODE=final``) after the shift sessions, on the extraction of the
  routed ECO. It repairs setup with a 10 ps margin by removing and resizing
  cells only, then hold.
- ``Makefile``: ``signoff`` runs the two tile runs beside the top's ECO and
  the two top runs beside each other, each with its log and exit status in
  ``build/signoff/logs``, then ``make checks``. ``make checks`` runs two flat
  sessions at a time (31c6717).
- ``scripts/scan_shift_sim.py``: Verilator builds without optimization in
  24 groups.
- ``scripts/clock_tree.tcl``: the sequencer's registers are listed on a line
  of their own and kept out of the skew, and each domain's earliest and
  latest register is named.

4 Tree, Test-Mode Sessions and Routing
======================================

``make signoff`` at b927a44 found the tile and the top's placement up to
date and routed the top again from its tree (route hash a814f94816dcf5f0,
logs ``4_*`` and ``5_*``). The tree and its balance came out as in run 016
(taps 483.4, 478.6, 479.6 and 462.7 ps after 11 rounds, on placement
parasitics). The test-mode sessions now time propagated clocks:

.. list-table::
   :header-rows: 1

   * - Session
     - Hold before
     - Hold after
     - Hold buffers
   * - shift, slow (lockup clocks: 8 rounds for group 1, 8 for group 2)
     - +27.6 ps
     - +27.6 ps
     - 0
   * - shift, fast
     - +7.8 ps
     - +15.0 ps
     - 1,261
   * - capture, slow
     - -83.6 ps
     - +11.9 ps
     - 291
   * - capture, fast
     - -23.9 ps
     - +13.8 ps
     - 319

The tree step itself inserted 1,789 hold buffers, as before. Global routing
ended without overflow (782,484 um). Detailed routing reached 0 violations
after 15 iterations (30,715 after the first) in 49 min 29 s on 10 threads,
beside the two tile sign-off runs.

5 First ECO, Stopped
====================

The first ECO of this run repaired slew and capacitance 20% inside their
limits (b927a44). Its functional session found 287 slew violations and
inserted 279 buffers, found no setup miss on its estimates and read +29.6 ps
after its edits. Capture and shift changed 4 cells. The last functional
session then read the routed extraction:

.. code-block:: text

   worst slack max -450.7
   [INFO RSZ-0094] Found 29 endpoints with setup violations.
        0* | ... | -450.714 | -4512.5 | ... | 29 | gen_module\[3\].u_rpt_rx/port_data\[18\]$_DFF_P_/D

The worst port wire (``rpt_data[402]``) carried 72.7 fF behind its pin
(391.6 ps of port delay), because its new repeater had been legalized far
off the wire's line. Resizing brought the estimate to -223.9 ps, and the
run was stopped during that session's routing. The margin was dropped
again and the last session was limited to removing and resizing cells
(f00582f); its hold repair still inserts cells.

6 ECO
=====

``make signoff`` was started again at f00582f (route up to date; the tile
runs beside the ECO). The ECO's sessions, each on an extraction of its own
database:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup before and after
     - Hold before and after
     - Edits
   * - functional, both corners
     - -61.7 ps, +5.0 ps (estimated)
     - +3.1 ps, +4.1 ps
     - 170 slew buffers on 171 nets, 1 resized, 1 hold buffer
   * - capture, slow
     - +503.4 ps
     - +35.8 ps
     - none
   * - capture, fast
     - +827.5 ps
     - -4.7 ps, +4.4 ps
     - 17 hold buffers
   * - shift, slow and fast
     - +503.5 ps and +827.5 ps
     - +35.8 ps and +9.5 ps
     - none
   * - last functional session, both corners
     - -84.1 ps (routed extraction), +10.2 ps (estimated)
     - +5.3 ps
     - 24 resizes (8 up, 1 up match, 15 to a faster threshold voltage), no hold miss

.. code-block:: text

   [INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove
   [INFO RSZ-0094] Found 15 endpoints with setup violations.
          0* | ... |  -84.052 | -273.1 | ... | 15 | gen_module\[7\].u_rpt_rx/port_data\[119\]$_DFF_P_/D
       final | ... |   10.243 |    0.0 | ... |  0 | gen_module\[0\].u_rpt_rx/port_data\[9\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 24 instances: 8 up, 1 up match, 0 down, 15 VT

The first functional session again made setup worse once its buffers were
routed (-61.7 ps before, -84.1 ps on the next extraction), as in run 016.
Each routing pass ended at 0 violations (6, 4 and 4 iterations; the last
11 min 17 s). The ECO hash is 9659054e7700bf16.

7 Sign-Off
==========

``make signoff`` ran the four whole runs without ``--record``; their console
lines are in ``reports/017_signoff.txt``. Both tile runs gave SIGNOFF PASS
with run 010's figures, as in run 016. Both top runs (``-D
work=build/top_eco``, functional and shift power) ended as follows.

.. code-block:: text

   OPEN  electrical   13 of 19 items passed
           fail slew/func/SS: 21 pins over; worst hold2200/A 0.3701 ns (at most 0.32), hold2892/A 0.3558 ns (at most 0.32)
           fail slew/func/TT: 2 pins over; worst hold2200/A 0.336 ns (at most 0.32), hold2892/A 0.3216 ns (at most 0.32)
   FAIL  slack        45 of 46 items passed
           fail pending/setup/func/SS: nothing fails under the pending row msched_top:slack:setup/func/SS: remove the row
   FAIL  clocks       15 of 18 items passed
           fail slew/func/TT: 61.871 ps (at most 60), u_mod_match/tie_first[0]$_DFF_P_/CLK; 1 of 6027 pins over
   FAIL  record       19 of 21 items passed
           fail cell_area_um2: 6177.4, recorded as 6039.3 (within 121)
           fail setup_slack_ns: 0.01062, recorded as -0.038952 (within 0.0222)
   SIGNOFF FAIL msched_top-func (not signed off): 26 passed; failed: slack, clocks, record; open: electrical

Setup is met in every mode and corner (+10.6 ps at functional SS, the
tightest) and hold as well (+5.0 ps at SS, +9.1 ps at FF). The slack check
fails only on the pending row that run 016's miss left, which is removed.
Power is 81.4 mW in the functional run and 50.6 mW in the shift run, IR drop
1.39% and 0.62%, cell area 6,177.4 um2 and wire 694,071 um. DRC, LVS,
routing, macros, mutants and every other check pass in both runs. The record
check compares with the rows of run 016, since these runs were not made with
``--record``.

The clock slew miss is new. ``u_mod_match/tie_first[0]`` hangs on
``clknet_3_4__leaf_clk_tap_2_out``, a net of the tree's third level that
drives ten leaf buffers, 41 um from its BUFx12 driver. This session's slow
corner reads 48.0 ps at that pin; sign-off's TT reading is 61.9 ps. The
electrical misses are again the hold-cell inputs at the ends of report
wires, now 21 pins at SS, and every one that a session on this database
read is driven by a BUFx2 repeater of the first functional session in a
channel (x = 72.5 or 220.1 um, y = 43 to 46 um), about 150 um from the
spine.

8 Flat Timing and Clocks
========================

``make checks`` (b14262d, called by ``make signoff``) ran
``scripts/flat_timing.sh all`` on the sign-off netlists and SPEFs of both
functional runs, one session at a time. Every session passed.

.. code-block:: text

   FLAT func slow    setup_wns_ps=10.6   hold_wns_ps=5.0  cross_hold_ps=41.5 tile_hold_ps=14.3 result=PASS
   FLAT func fast    setup_wns_ps=177.6  hold_wns_ps=0.4  cross_hold_ps=6.0  tile_hold_ps=0.4  result=PASS
   FLAT shift slow   setup_wns_ps=463.9  hold_wns_ps=14.3 result=PASS
   FLAT shift fast   setup_wns_ps=817.4  hold_wns_ps=0.4  result=PASS
   FLAT capture slow setup_wns_ps=1031.1 hold_wns_ps=14.3 cross_hold_ps=41.5 result=PASS
   FLAT capture fast setup_wns_ps=1115.9 hold_wns_ps=0.4  cross_hold_ps=6.0  result=PASS
   clock top func slow clk sequencer regs=7 min_ps=34.1 max_ps=35.6 (not in the skew)
   CLOCK PASS top func slow clk       regs=44172 min_ps=434.2 mean_ps=460.0 max_ps=509.8 skew_ps=75.6 limit_ps=100
   CLOCK PASS top func slow ring_clk  regs=816 min_ps=185.5 mean_ps=222.4 max_ps=277.7 skew_ps=92.2 limit_ps=100
   CLOCK PASS top shift slow scan_clk0 regs=15774 min_ps=570.6 max_ps=651.7 skew_ps=81.1
   CLOCK PASS top shift slow scan_clk3 regs=9742 min_ps=627.5 max_ps=662.4 skew_ps=34.9

The capture hold across the tile boundary, -18.9 ps at FF in run 016, is
+6.0 ps, and the tile's own worst hold at FF is +0.4 ps (run 016: -0.2 ps).
ring_clk's skew of 92.2 ps still runs from ``u_tile5``'s ring node to
``u_tile3``'s registers, 7.8 ps inside the limit, with the cause of
section 2 in place. The largest shift-clock insertion is 662.4 ps
(``scan_clk3``, limit 700).

9 Scan Simulation, Chains, Cell Mix and Figures
===============================================

``scripts/scan_shift_sim.py`` gave a result on the routed top for the first
time. On run 016's database, Verilator built the testbench unoptimized in
24 groups in 17 minutes. Optimized at -O1, its three compiler processes
had reached 11.6, 10.0 and 8.7 GB after 15 minutes, with 4 GB left on the
machine beside detailed routing, and were stopped. Icarus ran the same
stimulus in 3 h 8 min. Both read every chain as below. In ``make checks`` on run 017's
database, Verilator took 917 s to build and 1,598 s to run:

.. code-block:: text

   msched_top: 2 netlist(s), 44988 chain flops, 11250 rounds of 4 clk edges, seed 1, verilator
   chain  length  loaded  captured  clocked  latches  flushed  X
       0    3750    3750      3750     2014    3/3    3750/3750  0
       6    3742    3742      3742     2563    3/3    3766/3766  0
      11    3750    3750      3750     2725    3/3    3750/3750  0
   SCAN PASS 12 chains

The tile's simulation passed as well (Icarus, 111 s). The chain checks
passed at both levels (tile 12 chains of 405 to 406; top 12 chains of 3,742
to 3,750 bits, 36 latches, longest top segment 251). ``scripts/cell_mix.py``
on the top after the ECO: utilization 37.6%, SLVT 22.0% of instances, hold
buffers 363.1 um2 or 5.88% of cell area (run 016: 3.74%; the test-mode
sessions on propagated clocks added 1,871 before routing). The iteration
figures passed (4 cycles an iteration, 4 iterations a match).

10 Slew Resizing, Tried After the Run
=====================================

After the sign-off runs, the last session was given a step that sizes up
the driver of every cell input over 288 ps on the routed extraction, within
the driver's family (fe13bfe). Its first form, for buffers alone, was run
as a scratch session on this run's database (``ECO_MODE=final`` on
``7_eco_6_final_slow_fast.odb`` with a new extraction). It upsized 20
repeaters (BUFx2 to BUFx3 up to BUFx10, ``hold2200/A`` from 370.1 to
286.3 ps) and left the hold cells that hang directly on a port wire (up to
311.7 ps on this extraction, no driver to size). Its routing pass ended at
0 violations. A partial sign-off run on the result (``--only
electrical,slack``, a scratch work folder with this run's GDS linked, so
drc and lvs do not apply) read:

.. code-block:: text

   OPEN  electrical   16 of 19 items passed
           fail slew/func/SS: 8 pins over; worst u_mod_match/_17370_/A 0.3434 ns (at most 0.32), u_mod_match/_17366_/A 0.3434 ns (at most 0.32)
   figures: period_ns=1.111 setup_slack_ns=0.010291 hold_slack_ns=0.005029

The eight pins left lie inside the module match, behind weak inverters and
flops, so the committed form also sizes INV and SDFH drivers. A second
scratch session ran that form on the same database: it resized 30 cells
(22 pins over 288 ps were left, hold cells on port wires and pins behind
NAND2 gates), its routing pass ended at 0 violations after 6 iterations,
and the same partial sign-off read:

.. code-block:: text

   OPEN  electrical   16 of 19 items passed
           fail slew/func/SS: 2 pins over; worst gen_module[2].u_rpt_rx/_1949_/Y 0.3318 ns (at most 0.32), hold2996/A 0.3246 ns (at most 0.32)
   PASS  slack        45 of 45 items passed
   figures: period_ns=1.111 setup_slack_ns=0.010293 hold_slack_ns=0.005014

Neither form has run inside ``make``, so the next ``make top-eco`` runs the
ECO again, and the two pins left are not read yet.

11 Open
=======

- The record check fails in both top runs, because ``make signoff`` does
  not record; ``runs/signoff.csv`` holds run 016's figures.
- Electrical: 21 pins over the slew limit at SS and 2 at TT (see section
  10 for the step committed since).
- Clocks: ``u_mod_match/tie_first[0]`` at 61.9 ps at TT against 60 ps;
  not mended. Its register hangs on a third-level net of ``clk_tap_2``'s
  tree.
- ``make signoff`` ran as two invocations. The first (b927a44) routed the
  top and was stopped in its ECO (section 5), and the second (f00582f) ran
  the ECO, the four runs and the checks. The tile and the top's placement
  were up to date by their content hashes from run 016, so the tile was not
  built again. ``make checks`` was changed (31c6717, b14262d) while the
  second invocation ran, and its sub-make read the new recipe. A run of
  ``make signoff`` from a clean checkout has not been made.
- ring_clk's skew passes at 92.2 ps, but its east tile pins are still fed
  through repair buffers rather than the tree.
- On run 016's database, a functional session with the fast corner alone
  read -23.7 ps of hold, as a session with both corners had, where
  sign-off read +4.0 ps. The misses lie on scan inputs (``SI``) of flops,
  so loading two corners does not cause them; why sign-off leaves those
  pins out in the functional mode was not read.
- The mutant runs name the same six survivors as run 016; their numbers in
  ``doc/verification.rst`` section 7 now follow run 016's draw.
