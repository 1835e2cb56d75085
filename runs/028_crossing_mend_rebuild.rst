=====================================================================
Run 028: Clean Rebuild of the Register-Crossing Mend
=====================================================================

1 Why
=====

Run 027 laid out the register-crossing mend but stopped before the top's
verdicts, and its tile was placed by a stitcher older than HEAD's. This
run rebuilt both levels at HEAD and signed them off in every mode.

2 What was run
==============

``make signoff`` with an empty build folder, inputs as at 681a46c (RTL as
at f1e18ee, flow as at 0f319d9, bump feed points as at 681a46c), started at
09:59 and ended at 13:52 with exit status 2 (``make checks`` failed, section
4). The two top sign-off runs, ``make scan-checks`` and ``make checks``
followed the build as the Makefile orders them; every ``signoff`` run was
a ``--record`` run, so ``runs/signoff.csv`` is the file that this run
wrote. Console excerpts are in ``runs/reports/028_signoff.txt``.

3 Sign-off
==========

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Run
     - Verdict
     - Open checks
   * - ``msched_tile-func``
     - SIGNOFF PASS, 27 passed
     - none
   * - ``msched_tile-shift``
     - SIGNOFF PASS, 27 passed
     - none
   * - ``msched_top-func``
     - SIGNOFF OPEN, 28 passed
     - electrical: ``slew/func/SS``, ``slew/shift/SS``,
       ``slew/capture/SS``, 2 pins over 0.32 ns:
       ``u_port_buf_s875_1428/A`` 0.3233 ns, ``u_port_buf_s722_1275/A``
       0.3204 ns
   * - ``msched_top-shift``
     - SIGNOFF OPEN, 28 passed
     - electrical, the same pins and figures

``scripts/check_record.py`` printed RECORD PASS on the four reports.

Tile figures (``msched_tile-func`` and ``-shift`` reports): setup
+62.8 ps at SS, hold +1.1 ps at FF (shift and capture; +3.3 ps in func);
power 7.95 mW functional and 5.68 mW shift, IR drop 0.48% and 0.12%; cell
area 4,837.8 um2, utilization 57.8%, wire 206,962 um; outline 67.229 x
132.298 um (8,894.3 um2), 31,729 cells after synthesis; mean ``clk``
arrival 270.9 ps at SS, skew 52.3 ps, clock-pin slew 41.8 ps.

Top figures (``msched_top-func`` and ``-shift`` reports): setup +59.4 ps
at SS; hold +7.4 ps at FF and +22.1 ps at SS; power 85.2 mW functional and
51.5 mW shift, IR drop 1.47% and 0.64%; cell area 6,160.9 um2; wire
677,382 um; outline 292.950 x 321.840 um (94,283.0 um2); 38,363 cells
after synthesis. Global route without overflow (770,282 um); detailed
route with 0 violations in 32 min 19 s on 14 threads.

4 Checks of the project
=======================

- Flat timing over both levels on sign-off parasitics
  (``scripts/flat_timing.sh``): pass in every mode and corner. Setup
  +59.4 ps at SS; hold at FF +3.3 ps in func and +0.9 ps in shift and
  capture, inside the tiles; across the tile boundary hold is +25.4 ps
  (func), +27.1 ps (shift) and +8.3 ps (capture) at FF. Run 026's -0.5 ps
  across the boundary is gone.
- Flat clocks at SS: **fail**. ``scan_clk3`` insertion is 703.7 ps against
  700 ps in shift and capture, at the registers of ``u_tile3`` and
  ``u_tile7``. Every skew is within its limit: ``clk`` 88.6 ps, ``ring_clk``
  55.2 ps, ``scan_clk0`` 98.1 ps in shift and 81.2 ps in capture;
  ``clk`` insertion 539.6 ps.
- Cell mix: pass (SLVT 11.4% tile, 21.8% top; hold buffers 5.87% and 5.94%
  of cell area).
- Chains: pass (tile 12 chains of 406 to 407 flops; top 12 chains of
  3,750 to 3,759 bits, 36 latches, longest top segment 252).
- Gate-level scan load, capture and unload: pass at both levels (tile
  Icarus 7 s build, 70 s run; top Verilator 851 s build, 1,465 s run).
- Iteration figures: pass (4 cycles an iteration, 4 iterations a match,
  23 cycles to the first grant word).

5 Cause of the crossing slew
============================

What was read: the routed wires of the 1,568 report and grant crossings
and the M7 supply straps of the top's final database, by scratch
OpenROAD Python sessions (not committed).

- Both failing pins stand beside a VDD strap (``rpt_data[867]`` at
  208.784 um, 0.22 um east of the strap at 208.008 to 208.552 um;
  ``rpt_data[729]`` 0.0 um from the strap at 132.408 to 132.952 um).
- Neither crossing runs on its own pin's M7 track. ``rpt_data[867]`` leaves
  its pin on M6 for 8.1 um to a free track at 217.296 um, runs 134.3 um of
  M7, and comes back 8.1 um on M6 at the spine; ``rpt_data[729]`` jogs 6.5
  um at each end. The wires are 152.2 and 148.9 um against a median of
  135.6 um over the south crossings.
- Over all crossings, the mean horizontal wire (M2, M4, M6) is 4.4 um for
  pins under a strap (162 pins), 3.0 um within 0.5 um of one (282),
  1.3 um from 0.5 to 1 um (243), 1.1 um from 1 to 2 um (286), and 0.6 um at
  2 um or more (595).

``spread_pins -even`` spread the pins evenly with no regard for the
straps. Since 967d060 and b4d77b3 the crossing pins stand 0.5 um or more
from every M7 strap and share the remaining tracks evenly (2.5 tracks a
pin in a report stream). 967d060 took pdngen's offset to a strap's left
edge; a trial placement showed 112 pins still 0.23 to 0.49 um from a strap,
and b4d77b3 takes it to the centre, as pdngen does.

6 Cause of the ``scan_clk3`` insertion
======================================

The routed tile's mean ``clk`` arrival is 270.9 ps at SS (tile sign-off
report, ``clock_arrival_clk_func_SS_ns``), while ``flow/top/config.mk``
gave the top's trunk 239.5 ps. The tree's log shows the trunk raising the
top's column taps until the tile pins led them by that figure (taps at
484.5 to 492.3 ps, tile target 245.6 ps), so the tiles' registers arrive
about 31 ps after the top's. The tile's tree is slower than release 1.0's
(insertion 259.6 ps, skew 33.3 ps then; 297.0 ps and 52.3 ps now); why is
not traced. b4d77b3 sets the figures to the measured 270.9 ps (``clk``)
and 95.9 ps (``ring_clk``). That moves the top's registers to meet the
tiles'; whether it brings ``scan_clk3`` under 700 ps at the tiles'
registers, whose arrival is set by the group's feeder and the tile's own
tree, is not known before a layout.

7 What stays open
=================

- Both top runs are SIGNOFF OPEN on the crossing slew; the flat
  ``scan_clk3`` insertion misses. Both stand in ``signoff/pending``.
- The layout of 967d060 and b4d77b3 (run 029).
- The tile's clock tree, 31 ps slower and 19 ps more skewed than release
  1.0's, is not traced.
- The views of the DEF-rebuilt final database (run 027 record, section 4).
