=============================================
Run 010: Tile Sign-off Pass in Both Power Modes
=============================================

1 Purpose
=========

After run 008 the tile's stale pending row was removed and the outline goal
of RTL freeze was added to ``signoff/msched_tile.toml``. Both whole runs were
made again on the patched tile of run 008 (work folder ``build/tile_eco``),
at commit d4e904a:

.. code-block:: text

   signoff run signoff/msched_tile.toml -j 5
   signoff run signoff/msched_tile.toml -D power=shift -D workload=shift_power -j 4

2 Result
========

Both runs ended in the verdict that signs the tile off:

.. code-block:: text

   SIGNOFF PASS msched_tile-func: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS msched_tile-shift: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Each run times all three modes (func, shift and capture) at every corner, and
the two differ only in the workload that gives power and IR drop. The table
gives their main figures.

.. list-table::
   :header-rows: 1

   * - Item
     - func
     - shift
   * - Setup WNS at SS, worst mode
     - +41.6 ps
     - +41.6 ps
   * - Hold WNS at FF, worst mode
     - +1.0 ps
     - +1.0 ps
   * - Power (clock share)
     - 7.52 mW (1.45 mW)
     - 5.56 mW (1.37 mW)
   * - Static IR drop (tile share 0.7%)
     - 0.48%
     - 0.12%
   * - Die area (goal at most 8,931.2 um2)
     - 8,931.1 um2
     - 8,931.1 um2
   * - Record (``runs/signoff.csv``)
     - within 2%
     - within 2%

3 Open
======

The top reads each report as its tile run of the same power mode. The top's
own whole runs were not made in this round (run 009). The tile's hold margin
of 1.0 ps at FF is below the 4 to 6 ps by which flat timing is known to read
hold inside a block worse than the block alone, and flat timing has not yet
been run on the routed top.

The checks and verdict lines of both runs are in
``runs/reports/010_tile_signoff.txt``.
