=============================================
Run 002: Tile Placement at 900 MHz
=============================================

1 Purpose
=========

The tile was taken through synthesis, scan-flop swap, floorplan, pins, power
grid, global placement and placement repair at 1.111 ns, to judge the 4-cycle
loop's split before the clock tree.

2 Result
========

The run was made by ``make tile-place`` at commit 10bdfbf, and its report
excerpt is in ``runs/reports/002_tile_placed_func.txt``. An earlier run on an
older state of the tile RTL gave the same figures. The placement stage met
timing at the slow corner with the scan flip-flops, clock gates, 5% derates and
35 ps of setup uncertainty in, and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 67.367 x 132.574 um
   * - Synthesized cells
     - 31,930 (4,067 um2)
   * - Placed cells
     - 31,475 and 1,451 taps, 4,398 um2
   * - Utilization
     - 51.7%
   * - SLVT share
     - 10.7% of instances
   * - Setup WNS, functional SDC, SS
     - +118.3 ps, TNS 0
   * - Setup WNS, flow SDC, SS
     - +61.0 ps, TNS 0
   * - Hold at FF before the tree
     - -2.5 ps at the ``wld_data`` input registers

3 Paths
=======

The worst functional paths all end at the grant-tree stage registers of the
loop's first cycle. The table below groups them by start point.

.. list-table::
   :header-rows: 1

   * - Start
     - Stage
     - Worst slack
   * - ``u_tile_csr.core_ctrl`` (seed and pairing enables)
     - cycle 1
     - +118 ps
   * - ``u_match_ctl.loop_iteration``
     - cycle 1
     - +145 ps
   * - ``u_match_ctl.pm_*`` to output ports
     - result
     - +172 ps
   * - grant index and key to accept-tree registers
     - cycle 3
     - +213 ps

Cycles 2 and 4 have more than 250 ps of slack, so no RTL stage is too long.
The flow SDC's worst path is ``scan_en`` to about 4,900 scan-enable pins
against its 667 ps budget, which the clock-tree and repair stages will buffer.

4 Not Run
=========

No clock tree, routing or parasitic extraction. Hold is not repaired before
the clock tree. ``signoff run --early`` passed lock, placement (taps), sdc,
constrained and exceptions on this database once the tile's port budgets were
added to ``signoff/msched_tile.toml``.
