=============================================
Run 004: Mutants at Both Levels
=============================================

1 Purpose
=========

The first mutant runs of ``signoff`` (``--only lock,design,bench,mutants``)
after the bench passed at both levels.

2 First Result
==============

The first runs failed both bars that the specification's sign-off sets.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - ``msched_top``
     - 28
     - 12
   * - ``msched_tile``
     - 25
     - 15

The survivors showed gaps in the tests, not in the design: no gap at a middle
port or module word alone, tile ``CTRL`` never changed while real weights were
matched, snapshot counters of only some tiles read back, no read-back after a
ring reset, the ring clock muxes of the test modes never exercised, and the
tile's ``pm_*`` outputs observed only through the grant formatter.

3 Fixes
=======

The vectors gained middle-word framing faults, ``CTRL`` phases of every tile
with tie-heavy weights, snapshots and ``SCRATCH`` on all nine nodes and a
read-back of every register after a ring reset. The ``testmode`` run now stops
``ring_clk`` and checks ring frames moving on the group clocks, and captures
with ``scan_en`` raised in every state. A tile-level bench
(``tb/msched_tile_tb.sv``, an extra bench of the tile's configuration) checks
``pm_*`` in every cycle against the model. No RTL was changed.

4 Result
========

The final runs passed both bars at both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - ``msched_top``
     - 28 of 30
     - 15 of 20
   * - ``msched_tile``
     - 29 of 30
     - 19 of 20

The tile's figures count the tile-level bench, which does not count at a
release. The top-level bench alone catches 27 of 30 and 17 of 20 at the tile.
The remaining survivors and the reason each is not shown at the ports are
listed in ``doc/verification.rst`` section 7.
