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
  RESULTS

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
