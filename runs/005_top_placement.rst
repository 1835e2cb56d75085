=============================================
Run 005: Top Placement at 900 MHz
=============================================

1 Purpose
=========

The top level was placed with the eight tiles as macros, to judge the
floorplan and the top's own paths at 1.111 ns before the clock tree.

2 First Attempt
===============

The first placement, on the top RTL as first written, missed timing badly. The
report by unit after placement repair read:

.. code-block:: text

   UNIT u_mod_match             worst -443.6 ps  endpoints<100ps 646
   UNIT port:gnt_data           worst -148.3 ps  endpoints<100ps  39
   UNIT gen_module[*].u_gnt_fmt worst  -34.4 ps  endpoints<100ps 333
   UNIT gen_module[*].u_rpt_rx  worst  -18.6 ps  endpoints<100ps 245

Before repair the module match was 812.5 ps short, with TNS of -99 ns. Its
2-cycle iteration compared 10-bit sums inside the loop, and the sums crossed
the spine from ``rpt_rx`` in the cycle that formed them. The grant formatters
and receivers shared one phase counter at the west end of a 300 um spine.

3 Fix
=====

The module match now copies registered sums one cycle after word 5, stores the
pairwise order of every two IMs at each OM and every two OMs at each IM once per
match, and runs one iteration per cycle as AND-OR selections (design review
S4). Each receiver and grant formatter decodes its own phase strobes one cycle
early. The flow also allows buffers on the long wires across the tiles to move
up to 80 um in legalization. The ports see no change, and every bench run
passed unchanged.

4 Result
========

The placement at commit 310391d (``make top-place`` stages in ORFS, variant
``base``) met timing with margin. The report excerpt is in
``runs/reports/005_top_placed_func.txt``.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Setup WNS at SS
     - -812.5 ps
     - +234.7 ps
   * - Setup TNS at SS
     - -99,063 ps
     - 0
   * - Hold WNS at FF
     - +13.7 ps
     - +13.1 ps
   * - Synthesized cells
     - 37,621
     - 38,495
   * - Placed cell area
     -
     - 5,590 um2

The die is 309.1 x 309.2 um with 9.9 um channels and a 34 um spine. The
floorplan check (``scripts/check_floorplan.py``) passed: near-square, M7 top
routing layer, 1,618 signal pins on their planned edges, the south row R0 and
the north row MX, all tiles fixed, and all 6,027 flip-flops scan flip-flops.

5 Open
======

The top's own logic is 38,495 cells against the plan's estimate of 16,000.
Each ``rpt_rx`` is about 2,200 cells against 800 and ``mod_match`` 13,500
against 6,500. That is within the sign-off size bar (1.5 times the limits
file's 32,000), but above the limits file's ceiling of twice the estimate.
``signoff run --early`` passed lock, placement, sdc and exceptions, and leaves
``constrained`` open on the 36 lockup-latch inputs, which have no timing arc
until the tile's chains are stitched. No clock tree, routing or extraction was
run, and the tile views are those of the placed tile.
