=================================
Run 025: Release 1.0 Sign-off Run
=================================

1 Run
=====

``signoff run --release`` was run at both levels in both power modes on the
build of run 024, in its checkout moved on to 61d39af. That commit has the
inputs of ffe57f6 and adds ``runs/signoff.csv`` as run 024 wrote it, the
emptied ``signoff/pending`` and run records, so no stage of the build was
out of date (``make handoff`` reported every stamp up to date). Each run had
its own output folder, and the four ran side by side from 05:53, with the
tile runs at 3 cores and the top runs at 4. The tile runs ended at 06:19
and the top runs at 07:04 and 07:05. ``make handoff``, ``make load-views``
and ``make top-routed-picture`` ran on the same build beside them. The
check lines are in ``runs/reports/025_release.txt``.

2 Results
=========

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Run
     - Verdict
     - Checks
   * - ``msched_tile-func``
     - PASS
     - 28 passed, record among them (22 of 22 items); N/A: frozen,
       macros, antenna, rebuilt, levels, faults
   * - ``msched_tile-shift``
     - PASS
     - the same
   * - ``msched_top-func``
     - PASS
     - 30 passed, record among them (22 of 22 items); N/A: frozen,
       antenna, rebuilt, faults
   * - ``msched_top-shift``
     - PASS
     - the same

With ``--release`` an open item fails, and none was open. The record check
compared each run's main figures with ``runs/signoff.csv`` of run 024 and
found every one within 2%. The figures against the README's are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (top)
     - README (run 024)
     - Release run
   * - Setup at SS
     - +62.4 ps
     - +62.4 ps
   * - Hold, worst corner
     - +5.9 ps
     - +5.9 ps
   * - Power, functional / shift
     - 83.7 / 50.5 mW
     - 83.7 / 50.5 mW
   * - Cell area
     - 6,175.7 um2
     - 6,175.7 um2

The tile's figures were equal as well (setup +41.6 ps, hold +1.0 ps,
7.77 and 5.56 mW).

3 Hand-off
==========

``make handoff`` wrote the views of both levels from run 024's databases,
and ``make load-views`` loaded each once. Every load passed.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Loads
   * - ``msched_tile``
     - LEF 67.367 x 132.574 um with 266 pins; Liberty 274 pins at SS, TT
       and FF; netlist 75,122 instances, 0 unresolved; GDS found as the
       top cell, size as in the LEF
   * - ``msched_top``
     - LEF 293.490 x 322.380 um with 1,620 pins; Liberty 1,630 pins at SS,
       TT and FF; netlist 122,394 instances, 0 unresolved; GDS found as the
       top cell with 8 placements of ``msched_tile``, size as in the LEF

The sessions that write the top's timing views print a worst hold of
-42.7, -37.0 and -35.1 ps at SS, TT and FF. Those sessions time the block
on OpenROAD's own extraction with the functional SDC less its driving
cells, which the views must leave out, and not with sign-off's set-up,
which reads hold at +5.9 ps. The path behind the figure was not read, so
its cause is not established.
