=====================================================
Run 030: Tile Clock Pins Delayed by the Top's ECO
=====================================================

1 Why
=====

Run 029 signed both levels off, and ``make checks`` failed on the flat clock
skew at SS: ``clk`` 103.3 ps in func and ``scan_clk0`` 103.3 ps in shift and
capture, from ``u_tile0``'s earliest register (422.5 ps) to the top
register ``u_mod_match/tie_first[0]`` (525.8 ps), and ``scan_clk1``
104.5 ps in shift, from a ``u_tile1`` register (502.4 ps) to group 1's
lockup latches (606.9 ps). The limit is 100 ps. This run traced the
difference between the top's trunk balance and the flat figures, and
mended it by an ECO stage on the routed top. The tile and the top up to
its routed database are those of run 029.

2 What was run
==============

- ``scripts/clock_tree.tcl`` at SS on run 029's sign-off netlists and
  parasitics, func and shift, with a new line for each unit's window
  (``unit`` lines; 8607a10).
- Scratch sessions on run 029's databases: ``flow/top/session.tcl`` with
  the ECO's own extraction, the register and tile-pin arrivals at SS in
  func and shift; a flat ``sta`` session on the sign-off netlists and
  SPEFs of both levels with the clock path of ``u_tile0``'s earliest
  register; ``flow/tile/report_clocks.tcl`` on the patched tile with its
  clock pins driven from a BUFx16f.
- ``make top-eco`` at 6505eda on run 029's build folder. The tile, its
  views and the top's routed database were up to date; the tile latency
  step ran again for the new pin figures (below), and the top's ECO ran
  from its first session. A first attempt at 8607a10, which took one
  delay cell as 20 ps, was stopped in its second session (section 4).
  After the run, 4db859d and 3f958aa corrected comments of the clock
  session in ``flow/top/eco.tcl``, and 2ff8be5 made its closing report print
  the delays of the loop's last measure instead of computing them again;
  the cells placed and the figures printed are the same. No ECO was run
  after them.
- Top sign-off with ``--record`` in both power runs (``make
  signoff-top-func`` and ``signoff-top-shift``), ``make scan-checks``
  beside them, ``scripts/check_record.py`` on the four reports (the tile's
  from run 029) and ``make checks SCAN_STATUS=... FLAT_JOBS=2``. The tile
  was not signed off again, since none of its inputs changed.

3 Cause
=======

The top's trunk balance (``flow/top/cts.tcl``) delays each group's feeder
until its tile pins lead the top's registers by the tile's mean ``clk``
arrival, 234.6 ps in ``msched_tile.latency``. Three differences from the
flat figures, read on run 029's databases at SS:

- The latency file is measured with the tile SDC, which drives every input
  from a BUFx2. With that driver, the tile's ``clk`` port alone takes 31.4
  to 36.4 ps (early and late) into its 10.7 fF; the top drives the pin from
  a BUFx16f feeder, whose delay is already in the pin's arrival. With the
  pin driven from a BUFx16f, the tile's registers arrive at 179.8, 201.5
  and 224.3 ps (earliest, mean and latest) against 212.8, 234.6 and
  257.3 ps. So every tile's registers sat about 33 ps earlier than the
  balance meant.
- The balance measures on placement parasitics. On the routed top, the
  ECO's own extraction puts the top's registers at 496.0 to 525.8 ps, the
  flat check's figures exactly, against a mean of 489.3 ps after the
  balance (508.1 routed), and the tile pins at 242.8 to 271.0 ps against
  238.4 to 254.4 ps.
- Group 1's lockup latches were delayed before routing to the tiles' mean
  arrival with the same 234.6 ps.

With these, ``u_tile0``'s pin (243.0 ps in the ECO's session) plus the pin
figures gives 422.8, 444.5 and 467.3 ps, where the flat check read 422.5,
444.3 and 467.0 ps.

A scratch session that read the top's SPEF onto the final database, which
``flow/top/final_abstract.tcl`` rebuilds from DEF, matched only part of it
(over 1,000 nets not found, the names that hold '/') and put the top's
registers 30 ps early; with the database that the SPEF was extracted from,
no name was missing. This is the known fault of the DEF-rebuilt database
(``doc/integration.rst``, section 8); the ECO never reads that database.
The ECO's databases hold the netlist's module hierarchy (73 module
instances), through which the names that hold '/' are found; the DEF
holds none. In a scratch test, the last ECO session's database with each
tile's master swapped to the tile's own abstract (``swapMaster``, the M6
obstruction present), extracted and read back, left 64 drivers
unannotated and none partial, where the DEF-rebuilt database with its own
extraction left 39,999 unannotated and 4,779 partial. That swap in
``flow/top/final_abstract.tcl`` is the mend for the next rebuild; it was
not made here, since it changes the database that sign-off reads.

4 The clock session
===================

``flow/top/eco.tcl`` has a first session, ``clock``, in the functional mode
at SS, ahead of the slew and hold sessions (8607a10, 6505eda):

- ``flow/top/clock_windows.tcl`` measures each clock's window: the top's
  registers (the clock sequencer left out, as in the flat check) and each
  tile's pin arrival plus the tile's pin figures, which ``make
  tile-latency`` now also writes (``msched_tile.pin_latency``). The shift
  and capture windows come from sessions of their own, before the clock
  session.
- While a clock's skew exceeds 80 ps and a tile holds its earliest
  register, that tile's clock pin gets one more BUFx2, placed in the spine
  beside the pin. After each round the functional session is timed again
  (new nets on placement parasitics, the rest extracted), and the test
  modes' windows move by each pin's change in func. A window that the
  top's own registers open is left.
- The session then legalizes, reroutes the changed nets and writes the
  database; the other sessions follow on a new extraction.

The first attempt took one delay cell as 20 ps. It placed two cells at
five tiles and one at ``u_tile5``; the routed extraction then read 41.7 to
68.5 ps a tile, and with the pin figures ``clk`` read 89.9 ps of skew. The session
now measures the cells, and settled in two rounds:

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Before (ps)
     - After two rounds (ps)
     - Routed (ps)
   * - func
     - ``clk``
     - 423.5 to 526.8, skew 103.2
     - 451.1 to 526.8, skew 75.7
     - 451.1 to 526.7, skew 75.6
   * - shift
     - ``scan_clk0``
     - 565.7 to 668.7, skew 103.0
     - 610.4 to 668.7, skew 58.3
     - 604.6 to 668.7, skew 64.1
   * - shift
     - ``scan_clk1``
     - 501.0 to 609.2, skew 108.2
     - 546.4 to 609.2, skew 62.8
     - 545.3 to 595.3, skew 50.0
   * - shift
     - ``scan_clk2``
     - 503.2 to 560.8, skew 57.6
     - 548.2 to 592.7, skew 44.5
     - 545.9 to 591.5, skew 45.6
   * - shift
     - ``scan_clk3``
     - 633.2 to 677.8, skew 44.6
     - unchanged
     - 633.3 to 677.7, skew 44.4

One BUFx2 went ahead of the pins of ``u_tile0``, ``u_tile1``, ``u_tile2``,
``u_tile4``, ``u_tile5`` and ``u_tile6``: +44.7, +45.4, +45.0, +44.6,
+31.9 and +44.6 ps in the session, +41.8, +45.3, +43.7, +39.4, +37.1 and
+44.3 ps on the routed extraction. The "routed" column is the clock
session's database on the next session's extraction, in a scratch session
with the tile pin figures. There the lockup latches of groups 1 and 2 came
36 and 6 ps earlier (573.0 and 554.5 ps), since their gates hang on the
feeders, which no longer drive the tile pins. Detailed routing of the
session: 0 violations, 13 min 42 s.

The later sessions: the functional one added or resized 4 cells (port
buffers of the ``test_mode`` net among them) and ended with setup +54.3 ps
and hold +4.5 ps; the capture and shift sessions found nothing to repair
(hold +4.5 ps at FF, +29.1 ps at SS); the final one changed one cell, with
setup +55.5 ps and hold +4.5 ps. Every reroute ended with 0 violations.

5 Verdicts and checks
=====================

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Run
     - Verdict
     - Open checks
   * - ``msched_tile-func``
     - SIGNOFF PASS, 27 passed (run 029)
     - none
   * - ``msched_tile-shift``
     - SIGNOFF PASS, 27 passed (run 029)
     - none
   * - ``msched_top-func``
     - SIGNOFF PASS, 29 passed
     - none
   * - ``msched_top-shift``
     - SIGNOFF PASS, 29 passed
     - none

``scripts/check_record.py`` printed RECORD PASS on the four reports, and
``runs/signoff.csv`` holds the rows that the two top runs wrote. Console
excerpts are in ``runs/reports/030_signoff.txt``. Both top runs read
``signoff/pending`` with the ``flat_clocks`` row, a key of the project's
own that ``signoff`` does not judge; the row was removed after ``make
checks`` passed.

Top figures (``msched_top-func`` and ``-shift`` reports): setup +55.8 ps at
SS; hold +4.5 ps at FF in every mode, +9.8 ps at SS; power 86.8 mW
functional and 53.3 mW shift, IR drop 1.46% and 0.67%; cell area
6,148.3 um2; wire 676,230 um; worst crossing slew ``u_port_buf_s596_1149/A``
0.3197 ns at SS, as in run 029; clock-pin slew 31.4 ps at TT; mutants 29
of 30 and 16 of 20 in both runs (one of each proved equivalent). DRC, LVS
and routing passed in both.

``make checks`` ended with exit status 0:

- Flat timing over both levels on sign-off parasitics: pass in every mode
  and corner. Setup +55.8 ps at SS. Hold at FF: +3.7 ps in func and
  +2.0 ps in shift and capture inside the tiles (run 029: +2.7 and
  +1.8 ps); across the tile boundary +15.0 ps in func and +12.7 ps in shift
  and capture (run 029: +4.4 ps).
- Flat clocks: pass in every mode and corner. At SS, ``clk`` 450.5 to
  525.9 ps, skew 75.4 ps (earliest ``u_tile7``, latest ``u_tile5``, the
  top's registers at 496.0 to 525.8 ps); ``ring_clk`` skew 29.2 ps; in
  shift ``scan_clk0`` 60.9 ps, ``scan_clk1`` 50.1 ps, ``scan_clk2``
  45.5 ps, ``scan_clk3`` 44.5 ps; capture the same at SS; shift-clock
  insertion 593.8 to 677.2 ps. At FF ``clk`` skew 54.0 ps, at TT 55.7 ps.
  The tiles' windows agree with the clock session's routed column within
  2.8 ps.
- Chains: pass (tile 12 chains of 406 to 407 flops; top 12 chains of
  3,750 to 3,759 bits, 36 latches, longest top segment 252).
- Gate-level scan load, capture and unload: pass at both levels (tile
  Icarus 10 s build, 104 s run; top Verilator 1,005 s build, 1,715 s run).
- Cell mix: pass (SLVT 13.4% tile, 21.9% top; hold buffers 5.27% and
  5.72% of cell area). Iteration figures: pass (4 cycles an iteration, 4
  iterations a match, 23 cycles to the first grant word).

6 What stays open
=================

- Release 1.1 is not declared. The top's final database, rebuilt from DEF
  by ``flow/top/final_abstract.tcl``, still loses the names that hold '/'
  when a SPEF is read onto it (section 3: the master swap tested in scratch
  is not applied), so the top's hand-off views are not fit; no ``signoff
  run --release``, ``make handoff``, ``make model-check`` or ``make
  load-views`` was run.
- ``msched_tile.latency``, which the trunk balance and the lockup repair
  read before routing, still includes the tile SDC's BUFx2 input delay.
  Correcting it changes the top's clock tree step and so the whole routed
  top; it was left for the next rebuild, and the clock session mends the
  outcome after routing.
- The clock session's measure after each round mixes placement estimates
  on the new nets with the extraction: it read +31.9 ps for ``u_tile5``'s
  cell where the routed extraction gave +37.1 ps. The aim's 20 ps cover
  that; a larger error would show in the flat check.
- Thin margins: crossing slew 0.3 ps at SS; flat hold at FF +2.0 ps inside
  the tiles; tile hold +3.5 ps at FF (run 029).
- The flow still repairs setup on the scan enables' paths, which sign-off
  does not time (run 029 record, section 4).
