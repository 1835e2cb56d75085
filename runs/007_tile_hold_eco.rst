=============================================
Run 007: Hold ECO on the Routed Tile
=============================================

1 Purpose
=========

Run 006 left one hold miss at FF in shift and capture, -1.378 ps from
``u_tile_csr.snap_ack`` to the first stage of its synchronizer. In the
functional mode that path is a bounded crossing without a hold check, so the
flow never repaired it, while in the test modes both ends run on the tile's
clock. It was fixed by ECO on the routed database, as a scripted stage
(``flow/tile/eco.tcl``, ``make -C flow/tile eco``).

2 ECO
=====

The script reads the routed tile with signoff's extracted parasitics of both
corners and the capture constraints, finds the hold endpoints below zero at
the fast corner (exactly this one), and inserts one ``BUFx2_ASAP7_75t_L`` on
its input pin. Only the new buffer was placed, with every other cell locked.
The detailed router first stopped with DRT-1231 on a scan-enable pin far from
the edit; the script destroys that net's wiring and routes again, and the
second round finished with no violation. The GDS was streamed again.

3 Result
========

``signoff run signoff/msched_tile.toml -D work=build/tile_eco --only
timing,routing,drc,lvs`` judged the patched tile. The table gives hold at FF.

.. list-table::
   :header-rows: 1

   * - Mode
     - Before
     - After
   * - func
     - +0.976 ps
     - +0.976 ps
   * - shift
     - -1.378 ps
     - +0.976 ps
   * - capture
     - -1.378 ps
     - +0.976 ps

The repaired path has +9.1 ps at FF. Setup is unchanged in every mode and
corner, and routing, DRC, LVS, electrical, clocks, sdc, constrained and
exceptions passed. The two pending rows of this path were removed.

4 Not Run
=========

Only timing, routing, DRC and LVS were run on the patched tile. Equivalence,
gate simulation, power, IR drop and the other checks were not run again after
the one-buffer change.
