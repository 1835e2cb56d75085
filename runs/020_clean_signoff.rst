======================================================
Run 020: Sign-off of Both Levels from a Clean Checkout
======================================================

1 Run
=====

A fresh clone of bb59258 was built by ``FLAT_JOBS=2 make signoff`` with
``build/`` linked to an empty cache folder, so every stage of both levels
was rebuilt. The run took 4 h 16 min. The top's detailed routing took
30 min 47 s on 14 threads and ended with 0 violations, and global routing
had no overflow (780,206 um). The runs were recorded with ``--record``, and ``runs/signoff.csv``
is the file that this run wrote. Console lines are in
``runs/reports/020_signoff.txt``.

2 Results
=========

The verdicts of the four runs are listed below.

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
     - FAIL
     - electrical, open (183 slew pins at SS); clocks and record fail only
       because their pending rows had nothing left to cover
   * - ``msched_top-shift``
     - FAIL
     - the same

The clock-pin slew class is closed. ``u_mod_match/tie_first[0]`` reads
52.1 ps at TT against 60 ps, and is still the worst clock pin of the top. The record class is closed, and
``scripts/check_record.py`` passed on all four reports. The clock figures
of the flat run at SS are clk insertion 526.1 ps with 91.0 ps of skew,
``ring_clk`` 336.6 ps with 56.6 ps of skew (92.2 ps in run 017), and the
shift clocks at most 668.2 ps with at most 91.0 ps of skew.

The slew class is not closed and has changed its place. Every one of the
183 pins is the input of a south crossing port buffer.

.. code-block:: text

   u_port_buf_s252_805/A   0.320000   0.453480   -0.133480 (VIOLATED)
   rpt_data[305]  M4 150.021 -> 163.980 at y 0.492
                  M3 x 150.273 from y 0.444 to 134.343 (135.7 um)
                  M7 0.1 um

The port buffers now stand beside their pins, but the detailed router did
not take the crossing up the M7 track over the tile. It ran along the die
edge on M4 to the tile's side and up 135.7 um of M3 in the 0.78 um rim
inside the tile's outline that the tile abstract leaves unobstructed (the
abstract obstructs M1 to M6 from 150.541 um in ``u_tile2``). The hold cells
of run 017 at the spine ends are gone.

``make checks`` failed on one item. The flat run over both levels misses
hold at FF by 3.8 ps on 10 paths out of the tiles into the grant
formatters' result registers, in every mode. The top's sign-off run reads
the same path at +4.6 ps, since the tile's fast Liberty model gives
201.8 ps from the tile's ``clk`` pin to ``pm_match[9]`` where the flat
netlist gives 191.2 ps. Every other flat figure, the clock checks, the cell
mix, the iteration figures and the gate-level scan load, capture and
unload of every chain at both levels passed.

The figures against run 017 are compared below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 017
     - Run 020
   * - Top setup at SS (sign-off)
     - +10.6 ps
     - +10.9 ps
   * - Top hold, worst corner (sign-off)
     - +5.0 ps
     - +4.5 ps
   * - Slew pins over the limit at SS
     - 21, up to 0.370 ns
     - 183, up to 0.4535 ns
   * - Worst clock-pin slew at TT
     - 61.9 ps
     - 52.1 ps
   * - Flat hold at FF across the tile boundary
     - +6.0 ps
     - -3.8 ps
   * - Top power, functional and shift (TT)
     - 81.4 and 50.6 mW
     - 83.8 and 50.6 mW
   * - Top IR drop, functional and shift
     - 1.39% and 0.62%
     - 1.57% and 0.62%
   * - Top hold buffers
     - 5.88% of cell area
     - 5.72% of cell area

3 Next Fixes
============

Neither fix below has been run to a result. A survey of this run's database
found 635 nets with wire in the tiles' unobstructed rims (0.781 um on the
left, 1.109 um on the right and 1.057 um on the edge away from the spine),
350 of them south crossings and most of the rest north grant crossings,
which take about 134 um of M3 or M5 up a north tile's rim without a slew
miss. The tile's signal pins are on M5 at its spine edge, so the top must
obstruct the rims on M2 to M6 rather than the whole outline, or hold the
crossing nets to M7 and above. A scratch reroute of the 1,331 touched nets
with such rim obstructions stopped at the detailed router (DRT-0626, no
guides), because the incremental global route on the final database built
none; a full global route comes first next time.
The out-of-tile hold paths
need a hold repair judged on flat timing, or a margin on the tile's model
of at least the 10.6 ps seen here. The hand-off views were built from this
run's databases by ``make handoff`` and loaded by ``make load-views``
(every load passed, 0 unresolved cells), but they are not signed off.
