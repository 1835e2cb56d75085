======================================================
Run 024: Sign-off of Both Levels from a Clean Checkout
======================================================

1 Run
=====

A fresh clone of ffe57f6 was built by ``FLAT_JOBS=2 make signoff`` with
``build/`` linked to an empty cache folder, so every stage of both levels
was rebuilt: started 01:48, top placement by 02:35, tile sign-off runs done
by 03:10, top routed by 03:33, ECO done by 04:37, scan checks and the
top's sign-off runs side by side from 04:37 to 05:23, then
``make checks``; ended 05:53 with exit status 0, after 4 h 05 min.
Against run 022 (5c16e9c) the changes are:

- ``flow/top/pin_place.tcl``: report and grant pins spread over the whole
  half column, 3 or 4 M7 tracks apart (2c80e74), and one ``spread_pins``
  proc with an ``-even`` option (18c0232, which moves no pin: run 023
  record, section 4);
- ``flow/top/fastroute.tcl``: global-route adjustment 0.25 on M2 to M6 and
  0.05 on M7 (2c80e74);
- ``flow/top/eco.tcl``: the ECO's hold repair takes the tiles' early arcs
  at 0.85 of their fast model's (49fbe28; 0.93 in run 022);
- ``flow/top/tree_leaves.tcl``: the far register's own leaf buffer stands
  on the register (ffe57f6, run 023 record);
- ``Makefile``: the scan checks run beside the top's sign-off runs
  (2c80e74);
- ``signoff/pending``: the top's slew row removed before the run.

The top's global route had no overflow (767,099 um), and its detailed
route took 35 min 40 s on 14 threads and ended with 0 violations. The
ECO's six sessions changed 39, 0, 278, 0, 0 and 4 cells. The runs were
recorded with ``--record``, and ``runs/signoff.csv`` is the file that this
run wrote. Console lines are in ``runs/reports/024_signoff.txt``.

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
     - 27 passed; N/A: frozen, macros, antenna, rebuilt, levels, faults,
       record
   * - ``msched_tile-shift``
     - PASS
     - the same
   * - ``msched_top-func``
     - PASS
     - 29 passed; N/A: frozen, antenna, rebuilt, faults, record
   * - ``msched_top-shift``
     - PASS
     - the same

``scripts/check_record.py`` gave RECORD PASS on the four reports.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (top, sign-off)
     - Run 022
     - Run 024
   * - Slew pins over 0.32 ns at SS / TT / FF
     - 4 / 0 / 0, worst 0.3324 ns
     - 0 / 0 / 0, worst ``u_port_buf_s882_1435/A`` 0.3181 ns at SS,
       0.248 ns at TT, 0.2506 ns at FF
   * - Setup at SS
     - +53.1 ps
     - +62.4 ps (``rpt_data[873]`` into ``gen_module[6].u_rpt_rx``)
   * - Hold, worst over corners
     - +6.5 ps
     - +5.9 ps at SS (``scan_in[6]`` into ``u_mod_match``); +7.0 ps at FF
   * - Power, functional / shift (TT)
     - 83.7 / 50.6 mW
     - 83.7 / 50.5 mW
   * - IR drop, functional / shift (worst rail)
     - 1.57% / 0.62%
     - 1.41% / 0.62%
   * - Worst clock-pin slew at TT
     - 53.2 ps
     - 32.0 ps
   * - Port-register skew of clk at SS (limit 55.6 ps)
     - not recorded
     - 17.7 ps
   * - Cell area
     - 6,158.8 um2
     - 6,175.7 um2
   * - Wire (sign-off)
     - not recorded
     - 678,346 um

Tile (both runs, unchanged inputs since run 020): setup +41.6 ps at SS,
hold +1.0 ps, power 7.77 mW (func) and 5.56 mW (shift), IR 0.49% and 0.12%,
worst slew 0.2785 ns at SS, clock-pin slew 32.2 ps at TT, cell area
4,805.3 um2.

3 Project checks
================

``make checks`` passed every script.

- Flat timing over both levels (``scripts/flat_timing.sh``, both routed
  netlists on sign-off's parasitics), in func, shift and capture: setup
  +41.6 ps at SS (inside the tiles); hold at FF +6.8 ps across the tile
  boundary (run 022: -4.6 ps) and +0.6 ps inside the tiles (run 022:
  +0.8 ps).
- Flat clocks: skew at SS of ``clk`` 79.3 ps (run 022: 100.8 ps), of
  ``scan_clk0`` 79.3 ps, ``scan_clk1`` to ``scan_clk3`` at most 60.7 ps,
  ``ring_clk`` 38.8 ps; insertion at SS ``clk`` 516.1 ps (limit 600), shift
  clocks at most 664.4 ps (limit 700); worst flat clock-pin slew 42.4 ps at
  SS (run 022: 68.5 ps at ``u_mod_match/tie_first[0]``).
- Scan: tile and top chains, gate-level load, capture and unload of every
  chain (tile in Icarus, 8 s build and 99 s run; top: 12 chains of 3,742
  to 3,750 bits, 36 latches, no unknown bit; Verilator, 983 s build and
  1,632 s run).
- Cell mix: tile SLVT 9.8%, hold buffers 5.07%; top SLVT 21.7%, hold
  buffers 6.07% (374.8 um2).
- Iteration figures: pass.

The log shows a Python traceback from ``flow/top/die_area.py`` when the
top's ``clean_all`` step reads ``flow/top/config.mk`` without the tile's
views folder (the file it names does not exist in a clean build at that
point). The step needs no die size, it completed, and the placement that
follows reads the right views; the message is noise, not mended in this
run.

4 What this run leaves open
===========================

Nothing in ``signoff/pending``: the three rows of run 022 (crossing slew,
flat hold, flat clock skew) are removed. Margins that stay thin: the worst
crossing slew is 1.9 ps under its limit at SS, and flat hold inside the
tiles is +0.6 ps at FF. The tile's fast timing model still reads late on
early paths out of the tile, and the ECO's derate of 0.85 stands in for an
early model (run 023 record, section 5).
