=====================================================================
Run 029: Tile Clock Tree, Measured Tile Latency and Tile Slew ECO
=====================================================================

1 Why
=====

Run 028 left two misses: two crossing slew pins at the top, and the flat
``scan_clk3`` insertion (703.7 ps against 700 ps), which followed from a
tile tree 31 ps slower than the figure that the top's clock trunk assumed.
967d060 and b4d77b3 moved the crossing pins clear of the M7 straps and set
the trunk's figure to the measured one. This run traced the tile tree,
changed it, and rebuilt both levels.

2 What was run
==============

- Tile to the tree step from an empty build folder, twice on 6 threads:
  inputs as at ffe57f6 (release 1.0) and as at 6600905 (the register-crossing
  mend). ``flow/tile/cts.tcl`` prints the tree's mean register arrival at
  SS (``clocks tree``).
- The same placement as at 6600905, tree step only, with SLVT clock buffers.
- ``make tile-eco`` at a98df1a from an empty build folder, then ``make
  signoff``: the first build. The tile's sign-off runs failed in
  electrical (section 5), and the build was stopped during the top's ECO.
- The tile ECO of c40a14c on the first build's routed tile, in a scratch
  folder, and an extraction of its result at SS and FF.
- ``make signoff`` at c40a14c on the first build's folder, which redid the
  tile ECO, its views and latency, and the top from its tree step (the
  top's placement was up to date): the second build, started at 18:23.
- The top's first sign-off run in func (20:45) reported ``nothing fails
  under the pending row msched_top:electrical:slew/*: remove the row``
  (electrical, 19 of 20 items). The build was stopped at 20:48, the row
  removed, and the rest of ``make signoff``'s recipe run by hand from
  20:50: both top sign-off runs with ``--record``, ``make scan-checks``
  beside them, ``scripts/check_record.py`` and ``make checks``, which
  ended with exit status 1 (section 6). The tile's sign-off runs of the
  second build stand.

Tile (``msched_tile-func`` and ``-shift``, second build): SIGNOFF PASS, 27
passed, in both. Setup +75.3 ps at SS; hold +3.5 ps at FF (+20.5 ps at SS);
power 8.15 mW functional and 5.91 mW shift, IR drop 0.44% and 0.12%; cell
area 4,809.6 um2, utilization 57.5%, wire 206,310 um; mean ``clk`` arrival
234.6 ps at SS, skew 44.5 ps, clock-pin slew 38.6 ps; mean ``ring_clk``
arrival 88.9 ps. Top: global route without overflow (766,985 um), detailed
route with 0 violations in 44 min 5 s on 14 threads.

3 The tile's clock tree
=======================

Mean ``clk`` register arrival at SS after the tree step, estimated
parasitics (``clocks tree`` lines of the tree step's log):

.. list-table::
   :header-rows: 1

   * - Inputs
     - Clock buffers
     - Mean
     - Min to max
     - Skew
   * - ffe57f6 (release 1.0)
     - LVT
     - 243.7 ps
     - 234.5 to 261.2 ps
     - 26.7 ps
   * - 6600905
     - LVT
     - 273.1 ps
     - 248.2 to 292.2 ps
     - 44.0 ps
   * - 6600905, same placement
     - SLVT
     - 239.0 ps
     - 219.1 to 258.1 ps
     - 39.0 ps

The tree's first level drives the 28 clock gates of ``u_wt_store`` and the
root of the ungated registers (29 sinks). On release 1.0's placement the
gates lay at x = 2 to 31 um along the north edge, and that level's average
sink wire was 53.8 um, with 2 to 3 buffers; on the mend's placement the
staging gates lay at x = 3 to 13 um and the matrix-row gates at x = 44 to
47 um, the average sink wire was 85.3 um, and every path had 3 buffers. The
latest gated branch then reached its registers at 294 ps, and the tree
builder delayed the others towards it (group means 255 to 294 ps, against
239 to 256 ps on release 1.0's placement). Why the placer spread the gates on
the mend's netlist was not traced further.

a98df1a builds the tile's tree of SLVT buffers, and the tile flow now
measures the patched tile's mean ``clk`` and ``ring_clk`` arrival at SS on
its own SPEF (``make tile-latency``, ``msched_tile.latency``), which the
top's trunk and ring balance read in place of figures set by hand. With
both figures missing, ``flow/top/cts.tcl`` stops with FLW-0133 (seen on an
empty input). The first build measured 234.6 ps (``clk``) and 88.9 ps
(``ring_clk``), and the top's trunk balance settled with its column taps at
480.2 to 491.0 ps and a tile target of 252.3 ps (run 028: 484.5 to 492.3 ps
and 245.6 ps).

4 Setup of the scan enables in the flow
=======================================

The flow's SDC leaves ``scan_en`` free, so its paths into every scan enable
are timed in the flow, while sign-off holds ``scan_en`` by case analysis in
each mode. With the earlier SLVT tree they start 51.2 ps short after the
tree step (release 1.0's inputs: 2.2 ps), all at SE pins, and the setup
repair reshapes the ``scan_en`` buffers; the functional paths met.

5 Slew of the scan enables
==========================

The first build's tile failed electrical in both sign-off runs: 21 pins
over 0.32 ns at SS, 17 at TT and 23 at FF, all SE pins on one net, 97 loads
behind one BUFx12f (``place2545``), worst 0.3294 ns at SS and 0.3408 ns at
FF. Its other figures: setup +75.4 ps at SS, hold +3.5 ps at FF, power
8.15 mW, cell area 4,809.3 um2.

c40a14c adds a step to the tile ECO (``flow/tile/eco.tcl``): each net with
a load slew over 300 ps at SS or FF gets a BUFx12f for the half of its loads
farthest from its driver. On the first build's routed tile it found that
net alone, moved 49 loads behind ``slew_eco_0``, and rerouted two nets with
no DRC violation; extracted again in a scratch session, no pin was over its
limit at SS or FF (worst of those SE pins 53.3 ps at SS, 33.8 ps at FF).

6 Verdicts and checks of the second build
=========================================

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
     - SIGNOFF PASS, 29 passed
     - none
   * - ``msched_top-shift``
     - SIGNOFF PASS, 29 passed
     - none

``scripts/check_record.py`` printed RECORD PASS on the four reports.
Console excerpts are in ``runs/reports/029_signoff.txt``.

Top figures (``msched_top-func`` and ``-shift`` reports): setup +55.8 ps
at SS; hold +4.4 ps at FF in every mode, +9.8 ps at SS; power 86.8 mW
functional and 53.3 mW shift, IR drop 1.46% and 0.67%; cell area
6,150.0 um2; wire 676,306 um; outline 292.950 x 321.840 um; 38,363 cells
after synthesis; worst crossing slew ``u_port_buf_s596_1149/A`` 0.3197 ns
at SS (0.247 ns at TT), 0.3 ps inside the limit; clock-pin slew 31.4 ps at
TT.

``make checks``:

- Flat timing over both levels on sign-off parasitics: pass in every mode
  and corner. Setup +55.8 ps at SS; hold at FF +2.7 ps in func and +1.8 ps
  in shift and capture inside the tiles, +4.4 ps across the tile boundary
  in every mode (run 028: +25.4, +27.1 and +8.3 ps).
- Flat clocks at SS: **fail**. ``clk`` skew in func is 103.3 ps against
  100 ps, from ``u_tile0/u_wt_store.g_matrix[0].g_row[13].matrix_row[7]``
  at 422.5 ps to the top register ``u_mod_match/tie_first[0]`` at
  525.8 ps; ``clk`` insertion 525.8 ps, ``ring_clk`` skew 28.6 ps.
  In shift: ``scan_clk0`` skew 103.3 ps (the same two registers),
  ``scan_clk1`` 104.5 ps (earliest ``u_tile1`` register at 502.4 ps,
  latest the lockup latch ``gen_lockup[1].u_lockup1`` at 606.9 ps),
  ``scan_clk2`` 54.0 ps, ``scan_clk3`` 44.5 ps; shift-clock insertion
  558.3 to 678.2 ps (``scan_clk3``; run 028: 703.7 ps).
  In capture: ``scan_clk0`` skew 103.3 ps, ``scan_clk1`` 62.4 ps,
  ``scan_clk2`` 45.0 ps, ``scan_clk3`` 44.5 ps; insertion at most
  678.2 ps.
- Chains: pass (tile 12 chains of 406 to 407 flops; top 12 chains of
  3,750 to 3,759 bits, 36 latches, longest top segment 252).
- Gate-level scan load, capture and unload: pass at both levels (tile
  Icarus 11 s build, 109 s run; top Verilator 1,085 s build, 1,906 s run).
- Cell mix: pass (SLVT 13.4% tile, 21.9% top; hold buffers 5.27% and
  5.76% of cell area). Iteration figures: pass (4 cycles an iteration,
  4 iterations a match, 23 cycles to the first grant word). Both passed in
  ``make checks`` itself, which ended with exit status 1 on the flat clock
  skew alone, and in a run by hand on the same databases before it ended.

Cause of the skew miss, as far as read: the top's trunk balance sets the
tile pins ahead of the top's registers by the tile's mean arrival
(234.6 ps), and the tile's own skew is now 44.5 ps (release 1.0: 33.3 ps),
so the tile's earliest registers lead the mean by 21.8 ps; the top's
latest register is the same far register as in earlier runs. In
``scan_clk1`` the latest sink is group 1's lockup latch, which
``flow/top/mode_repair.tcl`` delays until the latches meet the tile
registers' mean arrival. In run 028
the tiles' registers sat later (mean 270.9 ps behind pins at 245 ps) and
the same span read 88.6 ps. Not traced further, and no fix laid out.

7 What stays open
=================

- ``make checks`` fails on the flat ``clk`` skew (``signoff/pending``,
  ``flat_clocks``).
- Thin margins: crossing slew 0.3 ps, flat hold +1.8 ps inside the tiles
  and +4.4 ps across the boundary at FF, tile hold +3.5 ps at FF.
- The flow's setup repair still works on the scan enables' paths, which
  sign-off does not time; the ECO mends the slew that this leaves, not the
  cause.
- The views of the DEF-rebuilt final database (run 027 record, section 4)
  were not read again; no ``signoff run --release``, ``make handoff`` or
  ``make load-views`` was run.
