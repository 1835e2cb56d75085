=============================================
Run 006: Routed Tile and Its First Sign-off
=============================================

1 Purpose
=========

The tile was taken from placement to a routed database and GDS, with its scan
chains, the project's clock balancing, both-corner repair and views, and
``signoff`` was run on it in full, to see every remaining problem of the tile.
The run used the flow of commit 44d6ae2 in the work folder ``build/tile_be``
(``signoff run signoff/msched_tile.toml -D work=build/tile_be``).

2 Findings and Fixes
====================

The first clock tree delayed the ring clock mux's ``clk`` input by a chain of
twelve buffers, so the ring flops arrived 484 ps against 244 ps for the core
flops in the test modes. The clock script now removes that chain and moves the
input to a tap of the core tree at 158 ps, which leaves 0.3 ps between them at
SS (design review R8).

The first sign-off of logic, timing and layout showed the ring inputs failing
hold by up to 35 ps in shift and capture. The flow's SDC now gives them a
minimum input delay of -30 ps, with its reason written above it, so that the
flow repairs them.

The first whole run stopped in Yosys because four scan-link nets had the names
of their buffers. The nets were renamed in the final database by a script, and
the stitching script now names them itself. That fixed script has not been run
again, so the database of this run carries the renamed nets.

3 Result
========

The routed tile's main figures are listed below, from the sign-off report
unless marked.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Scan chains (chain check)
     - 12, 405 to 406 flops (0.25% apart), all 4,871 flops
   * - Insertion on ``clk``, SS (clock report)
     - 239.5 ps mean, skew 33.3 ps, port registers within 11.8 ps
   * - Ring flops in the test modes, SS (clock report)
     - within 0.3 ps of the core tree
   * - Setup WNS, func, SS / FF
     - +41.6 ps / +276.9 ps
   * - Hold WNS, func, SS / FF
     - +12.9 ps / +1.0 ps
   * - Hold WNS, shift and capture, FF
     - -1.4 ps on one endpoint
   * - Global route overflow (flow log)
     - 0
   * - Router violations, DRC, LVS
     - 0, 0, pass
   * - Cell area, utilization
     - 4,805 um2, 57.0%
   * - SLVT share (flow report)
     - 9.8% of instances
   * - Hold buffers (flow report)
     - 3,339 cells, 5.1% of cell area
   * - Power, functional workload
     - 7.52 mW
   * - Static IR drop
     - 0.48% (the tile's share is 0.7%)

The clock report excerpt is in ``runs/reports/006_tile_clocks.txt``.

4 Misses
========

The verdict was SIGNOFF FAIL with four failing checks:

* ``slack``: hold at FF in shift and capture, -1.378 ps from
  ``u_tile_csr.snap_ack`` to its synchronizer's first stage. The flow treats
  that path as a crossing and does not repair it in the test modes, where
  both ends run on the group clock.
* ``gatesim``: ``final/test=testmode`` failed at test edge 5 from every start.
  The testmode run expected ring frames to move on the group clocks while
  shifting, and with the chains stitched the ring flops shift scan data. The
  run now checks the ring on capture pulses only; ``--only gatesim`` on the
  same database then passed every run from every start, and a ring clock mux
  stuck at ``ring_clk`` still fails the RTL run.
* ``crossings``: 26 crossings had no entry. The tile's configuration now
  lists the three toggle synchronizers and the two qualified transfers, and a
  run of ``--only crossings`` on the same database passed 7 of 7 items.
* ``record``: ``runs/signoff.csv`` has no row yet.

The hold path and the record row stand in ``signoff/pending``.

The stitched scan outputs are gated with ``test_mode`` by the stitching script,
so ``scan_out`` is low in the functional mode. The top level has not been
routed, and no flat timing was run.
