=============================================
Run 008: Tile Rebuilt and Signed Off by Mode
=============================================

1 Purpose
=========

The tile was rebuilt from an empty build folder through placement, clock
tree, routing, GDS and the hold ECO, with the make targets ``tile-place``,
``tile-route`` and ``tile-eco`` at commit 5063369. Its views now carry the
scan arcs, and ``signoff`` was run in full once for each power mode
(``signoff run signoff/msched_tile.toml`` and ``-D power=shift -D
workload=shift_power``), so that the top of each mode can read the tile
report of its own mode (design review R11).

2 Findings and Fixes
====================

The first ECO run stopped in the detailed router with a segmentation fault,
after thousands of lines of the following kind:

.. code-block:: text

   Error2: bp.y() >= ep.y()( 25641 81963 ) ( 25641 81963 )
   make[1]: *** [Makefile:94: .../7_eco.odb] Error 139

That ECO session had extracted its own parasitics before the edit. Extraction
reorders the wires of the database, and the router then reads them wrong.
The ECO now reads parasitics that a separate session extracted from the
routed database (``build/tile/routed_views``), and the second run inserted
the same single buffer as run 007 and routed clean.

The views are now written from the functional SDC with ``test_mode`` and
``scan_en`` left free, so that one Liberty model of each corner has the
``scan_in`` setup and hold arcs and the ``scan_out`` clock-to-output arcs.
Before, the top saw the tile scan ports as untimed.

Both first sign-off runs failed only on ``record``. The pending row of that
check had nothing left under it, and ``signoff`` requires such a row to be
removed. The row was removed and both runs were started again.

3 Result
========

Every figure of the functional run equals that of runs 006 and 007, so the
flow repeats exactly with its pinned thread count. The table gives both
runs' main figures.

.. list-table::
   :header-rows: 1

   * - Item
     - func
     - shift
   * - Checks passed
     - 26 of 27 judged (record open)
     - 26 of 27 judged (record open)
   * - Setup WNS at SS, all modes
     - +41.6 ps
     - +41.6 ps
   * - Hold WNS at FF, all modes
     - +1.0 ps
     - +1.0 ps
   * - Power
     - 7.52 mW (workload run)
     - 5.56 mW (shift_power run, shift cycles 1,000 to 1,500)
   * - Static IR drop
     - 0.48%
     - 0.12%
   * - Synthesized cells, cell area
     - 31,930, 4,805 um2
     - same
   * - Chains (chain check on the patched tile)
     - 12, 405 to 406 flops
     - same

``scripts/cell_mix.py`` on the patched tile gave 56.5% utilization of the
core, 9.8% SLVT instances and 5.07% of cell area in hold buffers.

4 Not Run
=========

The verdicts of the second runs are recorded in run 010. The views with scan
arcs were not compared with the earlier functional views arc by arc.
