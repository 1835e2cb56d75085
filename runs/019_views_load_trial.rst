==========================================================
Run 019: Trial Load of Run 017's Hand-off Views
==========================================================

1 Purpose
=========

The hand-off views of both levels were loaded once, as an integrator would
load them, to find out whether each view can be read by the tools on this
machine and whether the views agree with each other. Nothing was built. The
views are those written by ``make handoff`` for run 017 (the top after run
017's ECO and the tile that it instantiates), read in place from the
working build's ``build/handoff``. The load is ``make load-views`` at c4e1ce8
with ``LOAD_VIEWS`` set to that folder, and its logs are kept in
``build/load_views/run017``.

2 What Was Loaded
=================

Each level was loaded in one OpenROAD session and its GDS in KLayout, as
listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - How it was loaded
   * - LEF
     - read after the ASAP7 technology LEF and the L and SL cell LEFs (the
       tile's LEF as well for the top). The macro must exist, and every LEF
       pin must be a pin of the Liberty model of each corner.
   * - Liberty
     - the model of each corner read into its own corner (slow, typical,
       fast) with the LVT and SLVT cell libraries of SS, TT and FF, and the
       tile's model of the same corner for the top
   * - Netlist
     - read and linked. Every instance must resolve to a Liberty cell, except
       fillers, decaps and taps, which have only a LEF master.
   * - SPEF
     - the file of each corner read into that corner
   * - SDC
     - the functional SDC only, read on the propagated tree, with one
       ``report_checks -path_delay min_max`` on each corner
   * - GDS
     - read in KLayout batch, the top cell found, its bounding box printed
       and compared with the LEF SIZE. In the top, the eight placements of
       ``msched_tile`` must carry shapes.

3 Results
=========

Every view was read and ``make load-views`` ended with status 0. The lines
below are from the target's output.

.. code-block:: text

   LEF     msched_top   BLOCK 293.490 x 322.380 um, 1620 pins
   Liberty msched_top   slow    1630 pins, area 44611.9 um2
   Netlist msched_top   121939 instances, 77158 physical only, 0 unresolved
   LOAD PASS msched_top
   GDS     msched_top   8 placements of msched_tile, 67.367 x 132.574 um
   GDS     msched_top   bounding box (0.000, 0.000) to (293.490, 322.380) um, 293.490 x 322.380 um
   Netlist msched_tile  75122 instances, 39447 physical only, 0 unresolved
   GDS     msched_tile  bounding box (0.000, 0.000) to (67.367, 132.574) um, 67.367 x 132.574 um

The Liberty models have ten more pins at the top and eight more at the tile
than the LEF, because they also list each bus as a pin. The worst slack of
the ``clk`` group in each corner is given in the table below, in ps. At the
top the tiles are timed through their Liberty models, not their netlists.

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Setup
     - Hold
   * - ``msched_tile``
     - slow
     - +41.6
     - +12.9
   * - ``msched_tile``
     - typical
     - +231.8
     - +5.0
   * - ``msched_tile``
     - fast
     - +276.9
     - +1.0
   * - ``msched_top``
     - slow
     - +10.2
     - +5.3
   * - ``msched_top``
     - typical
     - +121.4
     - +7.8
   * - ``msched_top``
     - fast
     - +178.3
     - +9.1

The top's worst setup path at SS ends at
``gen_module[0].u_rpt_rx/port_data[28]``, a report-port register, and run
017's sign-off gave +10.6 ps at SS. The ``ring_clk`` and ``path delay``
groups have at least 364.5 ps of setup slack, and ``ring_clk`` hold at least
+11.1 ps (tile, fast).

4 Bad Inputs
============

A copy of the tile's views in ``build/load_views/bad`` with one cell of the
netlist renamed (``hold2370`` from ``BUFx2_ASAP7_75t_L`` to
``BUFx2_ASAP7_75t_X``) and no top views was loaded by the same target, which
exited with status 2.

.. code-block:: text

   LOAD FAIL msched_tile.v does not link: ORD-2013
   LOAD FAIL msched_top: 9 views missing
   GDS FAIL missing view build/load_views/bad/msched_top/msched_top.gds

A tile copy without ``msched_tile_fast.lib`` failed before reading anything,
and ``scripts/load_gds.py`` given the tile's GDS with ``msched_top`` as the
expected top cell failed with ``no top cell msched_top``.

5 Not Loaded or Not Checked
===========================

The shift and capture SDCs and ``msched_top.views.sdc`` were not read, so the
test modes were not timed. The Liberty models were checked for their pins
only and were not used to time a design that instantiates the block. SPEF
annotation was not counted, so a net left without parasitics would not have
failed the load. The GDS files were read for their cells and extents only,
with no DRC or LVS. The chain file in run 017's views was not loaded. It was
written before the ``top_segment``, ``shift`` and ``rise`` records existed and
fails the present ``scripts/check_chains.py``, so ``make handoff`` must run
again before the test group takes it.
