=============================================
Run 001: First Synthesis of the Tile
=============================================

1 Purpose
=========

The first synthesis of ``msched_tile`` at full size sets ``MATCHES_IN_FLIGHT``
to the value whose instance count comes nearest the 27,000-instance estimate.

2 Result
========

Both values were synthesized by the project's ORFS configuration
(``flow/tile/config.mk``: LVT first, SLVT allowed, ``-noabc``, no adder map,
clock gates mapped to ICG), before the scan-flop swap. The package was changed
only in a scratch copy for the second value.

.. list-table::
   :header-rows: 1

   * - ``MATCHES_IN_FLIGHT``
     - Cells
     - Cell area (um2)
     - Flip-flops
     - Distance from 27,000
   * - 1
     - 31,930
     - 4,067
     - 4,871
     - +4,930
   * - 2
     - 39,722
     - 5,159
     - 6,513
     - +12,722

The generic Yosys counts of the same RTL were 29,887 and 35,131 cells.

3 Decision
==========

``MATCHES_IN_FLIGHT`` stays at 1. A tile then runs four iterations per match,
the latency is 23 cycles instead of 41, and throughput is unchanged at one
16x16 match per tile per slot. The RTL, model and flow still accept 2.

The very first synthesis ran on an earlier state of the tile RTL and gave
32,492 cells; the table gives the synthesis of the RTL as committed in
3ca4192.
