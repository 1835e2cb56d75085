======================================================
Run 022: Sign-off of Both Levels from a Clean Checkout
======================================================

1 Run
=====

A fresh clone of 5c16e9c was built by ``FLAT_JOBS=2 make signoff`` with
``build/`` linked to an empty cache folder, so every stage of both levels
was rebuilt (started 19:07, tile sign-off runs done by 20:27, top routed by
20:51, ECO done by 21:50, scan checks 21:50 to 22:32, top sign-off runs
22:32 to 23:21, then ``make checks``). Against run 020 (bb59258) the changes
are in the top's route and ECO scripts only:

- ``flow/top/pre_route.tcl``: before the global route, the 24 tile rims
  without a signal pin are obstructed on M2 to M6, and M3 and M5 are taken
  out of the three channels and the die's west and east strips from the die
  edge to the spine (run 021 record);
- ``flow/top/eco.tcl``: the ECO's hold repair takes the tiles' early delays
  at 0.93 of their fast model's (the model read clk to ``pm_match[9]`` at
  201.8 ps where run 020's flat netlist read 191.2 ps);
- ``flow/top/session.tcl``: a cell legalized into those keep-outs stops the
  session (none was).

The top's global route had no overflow (774,399 um), its detailed route
took 37 min 31 s on 14 threads and ended with 0 violations. The ECO's six
sessions changed 21, 0, 97, 0, 0 and 4 cells; the first placed 13 hold cells
in the grant formatters of modules 0 and 4, on paths out of the tiles. The
runs were recorded with ``--record``, and ``runs/signoff.csv`` is the file
that this run wrote. Console lines are in ``runs/reports/022_signoff.txt``.

The sign-off target ran the scan checks in the foreground ahead of the top's
sign-off runs, not beside them as its comment said (a ';' before the '&');
that cost about 42 min of this run and is mended after it (2c80e74).

2 Results
=========

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Run
     - Verdict
     - Open or failed
   * - ``msched_tile-func``
     - PASS
     - none
   * - ``msched_tile-shift``
     - PASS
     - none
   * - ``msched_top-func``
     - OPEN
     - electrical: slew at SS in each mode, 4 pins over 0.32 ns, worst
       ``u_port_buf_s589_1142/A`` 0.3324 ns and ``u_port_buf_s586_1139/A``
       0.3316 ns; TT and FF pass (worst 0.259 ns at TT)
   * - ``msched_top-shift``
     - OPEN
     - the same

Every other check of the top passed in both runs (28 of them), DRC (0
violations) and LVS included; antenna is N/A. ``scripts/check_record.py``
gave RECORD PASS on the four reports, and the scan checks of both levels
(chains, gate-level load, capture and unload of every chain) passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (top, sign-off)
     - Run 020
     - Run 022
   * - Slew pins over 0.32 ns at SS / TT / FF
     - 183 / 98 / 96, worst 0.4535 ns
     - 4 / 0 / 0, worst 0.3324 ns
   * - Setup at SS
     - +10.9 ps
     - +53.1 ps
   * - Hold at FF
     - +4.5 ps
     - +6.5 ps
   * - Power, functional / shift
     - 83.8 / 50.6 mW
     - 83.7 / 50.6 mW
   * - IR drop, functional / shift
     - 1.57% / 0.62%
     - 1.57% / 0.62%
   * - Worst clock-pin slew
     - 52.1 ps
     - 53.2 ps
   * - Cell area
     - 6,152.7 um2
     - 6,158.8 um2
   * - Wire on M7
     - not recorded
     - 215,223 um

The four crossings over the limit are the ones that the global route still
moved sideways into a channel: 11 um along the die edge on M6, up M7 in the
channel and 11 um back on M6 in the spine, 158 to 159 um of wire for a
straight 136 um (run 021 record, section 3). The ECO's own extraction of the
routed database read the two worst at the same 332.4 and 331.6 ps as
sign-off. The next step, pins spread over the whole half column with an M7
adjustment of 0.05, left none over 320 ps on that extraction (run 021
record, section 5) and is in 2c80e74, not in this run.

3 Project checks
================

``make checks`` failed on two items; ``make signoff`` therefore ended with
exit status 1 after 4 h 38 min.

- Flat timing over both levels (``scripts/flat_timing.sh``, both routed
  netlists on sign-off's parasitics): setup passes in every mode (+41.6 ps
  at SS, inside the tiles); hold at FF misses by 4.6 ps (TNS -15.8 ps) in
  func, shift and capture on 5 paths out of ``u_tile0`` and ``u_tile4`` into
  the grant formatters (worst ``u_tile4/u_match_ctl.pm_port[39]`` to
  ``gen_module[4].u_gnt_fmt/result_port[39]``); inside the tiles +0.8 ps.
  On that path the flat netlist gives 189.7 ps from the tile's ``clk`` pin
  to ``pm_port[39]`` and the tile's fast model about 220 ps at its 7.7 fF,
  so the ECO's early derate of 0.93 left the path short. The derate is now
  0.85 (49fbe28), not yet run. Run 020's paths out of ``pm_match`` got hold
  cells in this run's ECO and no longer miss.
- Flat clocks at SS: skew of ``clk`` (func) and of ``scan_clk0`` (shift,
  capture) 100.8 ps against 100 ps, from ``u_tile0`` grant-tree registers
  (435.2 ps) to ``u_mod_match/tie_first[0]`` (535.9 ps, clock-pin slew
  68.5 ps at SS); run 020 read 91.0 ps on the same placement and tree. Not
  examined further. Insertion: ``clk`` 535.9 ps (limit 600),
  ``ring_clk`` 333.3 ps with 53.1 ps of skew, shift clocks at most
  680.3 ps (limit 700).

Passed: scan checks of both levels (tile chains 12 of 405 to 406 flops;
top 12 chains of 3,742 to 3,750 bits, 36 latches; gate-level load, capture
and unload, tile in Icarus 9 s + 88 s, top in Verilator 904 s + 1,512 s),
cell mix (tile SLVT 9.8%, hold buffers 5.07%; top SLVT 21.8%, hold buffers
5.82%, 358.2 um2), iteration figures.

After the run, ``make handoff`` and ``make load-views`` were run on this
build: every load passed (tile LEF 266 pins, Liberty 274 pins at three
corners, netlist 0 unresolved; top LEF 1,620 pins, Liberty 1,630 pins at
three corners, netlist 0 unresolved; both GDS files found as top cells, the
top with 8 tile placements).

4 What this run leaves open
===========================

- The crossing slew at SS (4 pins), in ``signoff/pending``.
- Flat hold at FF across the tile boundary (-4.6 ps) and flat clock skew
  at SS (100.8 ps), both in ``signoff/pending`` as project rows.
- ``signoff run --release`` was not run: the open slew row would fail it.
