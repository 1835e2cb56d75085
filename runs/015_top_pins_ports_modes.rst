=====================================================================
Run 015: Top with Minimum-Width Pins, Port Buffers and Test-Mode Hold
=====================================================================

1 Purpose
=========

Run 014's routed top failed sign-off before its ECO on pins, port
buffers, the clock tree, hold in all three modes and the bump feed points,
and its ECO after routing did not finish (over an hour of incremental
global routing). This run rebuilds the top from the floorplan with those
causes mended before routing, so that the ECO after routing has little or
nothing left to do.

2 Run 014's DRC, Read Again
===========================

Run 014's record first blamed the grid's via stacks for 135,543 markers.
Sign-off's ASAP7 DRC judges only rules that stock blocks do not break
(``signoff help decks``); the vias' AUX.2 rules and the M4 to M7 spacing
rules are in its stock set and are not judged. Read from the window
reports of the stopped run, the markers on judged rules that lie inside
their windows were 56 M6.W.3, all at the west edge's M6 pins, 0.064 um
high: the rule bars an M6 height that is an even multiple of the 0.032 um
minimum, and M7.W.3 bars the same M7 widths, which the 1,568 stream pins
had too. The correction stands in run 014's record, section 8.

3 Changes
=========

Placement inputs at 09f89ba and route inputs at 66a31d1 (route hash
bf031e936068d1c1):

- ``flow/top/pin_place.tcl``: pins take the layer's minimum width (0.032 um
  on M6 and M7; read back from the floorplan database, 1,568 M7 and 50 M6
  pins of 32 nm).
- ``flow/top/pdn.tcl``: the M9 straps run to the die edge
  (``-extend_to_boundary``); read back from the grid database, all 30 M9
  straps span 0 to 322.380 um. Before, they ended at the last M8 strap,
  short of the south VDD and north VSS bumps' feed points (``ir``).
- ``flow/top/port_buffers.tcl`` (new, from ``place_regions.tcl`` before
  global placement): a buffer on every signal port (BUFx12 on ``clk`` and
  ``ring_clk``, BUFx4 on the others), at the spine's edge below or above a
  stream pin and beside a west or east pin; an output whose net also feeds
  cells inside (``scan_clk0_out``, ``scan_clk3_out``) gets a second buffer
  for those cells. The script stops (FLW-92) if a port still meets any
  other cell; with the second buffer left out, it stopped on
  ``scan_clk0_out`` (scratch run on run 014's floorplan database). Port
  buffers named at the top join the spine unit of their logic (1,055) or of
  their place (33).
- ``constraints/msched_top.flow.sdc``: the flow repairs the report ports'
  hold against a launch 70 ps earlier than sign-off's (run 014: flow
  estimate +7.5 ps after the tree, sign-off -54.2 ps).
- ``flow/top/route.mk``: the tree builder's settings moved here from
  ``config.mk`` (placement does not read them), with leaf clusters within
  25 um (40 before), for the 83 ps clock slew at TT on six module match
  registers whose cluster spanned 43 by 21 um. The placement stamp was
  written by hand after this move, since the placement's inputs were
  otherwise those of the committed placement run.
- ``flow/top/delay_cells.tcl`` (new, from ``cts.tcl`` and ``session.tcl``):
  hold repair may use the kit's HB1xp67 to HB4xp67 delay cells. The first
  attempt of this run, with BUFx2 alone, spent 7,624 hold buffers after the
  tree, 8.9% of the cell area (limit 8%), and was stopped.
- ``flow/top/mode_repair.tcl`` and ``session.tcl`` (new), run by
  ``make top-route`` between the tree and global routing: a shift-mode
  session (lockup clock delay cells, then hold at a 15 ps margin) and a
  capture-mode session (hold at 15 ps), each on placement parasitics, with
  only new and resized cells legalized. A capture margin of 30 ps gave
  4,487 hold buffers in a scratch run on run 014's tree, 15 ps gave 43.
- ``flow/top/eco.tcl``: the ECO after routing runs one session a mode
  (func, capture, shift) and routes only when a session changed cells.

4 Placement and Tree
====================

``make top-place`` from an empty ``build/top`` (placement inputs at
09f89ba): 1,618 port buffers (37 west, 13 east, 1,040 south, 528 north),
regions as in run 014, placement in about 18 minutes. ``make top-route``,
tree stage (11 min 17 s), from ``4_1_cts.log``:

.. code-block:: text

   trunk balance  0: taps 374.9/389.3/384.5/392.4 ps, tile target 145.8 ps, 1 steps
   trunk balance 10: taps 466.0/480.2/474.9/483.5 ps, tile target 236.7 ps, 0 steps
   ring balance   2: top ring registers 215.9 ps, tile pin target 118.2 ps, 0 steps
   clocks repaired  slow  clk  regs 5855  min 37.4  mean 476.7  max 491.3 ps
   [INFO RSZ-0032] Inserted 1706 hold buffers.
   worst slack max 24.9
   worst slack min 6.8

Hold buffers took 3.30% of the cell area after the test-mode sessions
(``scripts/cell_mix.py`` on ``4_cts.odb``: 2,052 cells, 197.9 um2 of
5,991.5 um2; SLVT 22.5% of instances). The worst setup path after the tree
is a report port: its hold cells (an HB4xp67 behind the port, 149 ps at
118 ps of input slew) leave +24.9 ps at SS on placement parasitics.

The test-mode sessions (``4_2_mode_shift.log``, ``4_3_mode_capture.log``):

.. code-block:: text

   shift:   lockup group 1 round 0 latches 264.2 ps, tile registers 408.0 ps
            lockup group 1 round 8 latches 403.9 ps, tile registers 394.5 ps
            lockup group 2 round 8 latches 385.5 ps, tile registers 379.8 ps
            worst slack min -3.1 -> 15.0 ps, 304 hold buffers
   capture: worst slack min -3.0 -> 15.0 ps, 42 hold buffers

5 Routing
=========

Global routing: no overflow at the first pass, 781,313 um, 156 s (run 014:
870 s after 9 congestion iterations). On the router's estimate with the
flow's constraints, setup +27.8 ps and hold -44.4 ps (the flow's report
ports carry the 70 ps margin); 17 buffers on 13 slew nets. A scratch
session on this database (``global_route`` again, then the sign-off's
functional constraints) read hold at SS met (worst +1.8 ps, a scan input)
and -4.4 ps at FF, -26.9 ps in all.

Detailed routing, 14 threads: 29,665 / 9,886 / 9,418 / 1,431 / 516 / 198 /
80 / 35 / 21 / 21 / 6 / 6 / 0 violations after iterations 0 to 12,
54 min 43 s, peak 11.3 GB.

6 ECO, First Run
================

``make top-eco`` at 2bb59db (the extraction step first stopped on
ORD-0013, no command units, mended by reading one Liberty file):

- Functional session, on its own extraction: setup -49.4 ps, hold -16.3 ps
  on arrival. 187 slew nets (182 of them the report wires at their first
  hold cell, behind about 130 um of port wire, and the ``test_mode`` net at
  0.71 ns) took 188 buffers, 21 hold endpoints 21 buffers; 210 cells and
  418 nets. The incremental global route took about two minutes. Detailed
  routing left 2,904 markers after its first iteration (12 min) and then 1
  or 2 for 60 more, until its limit of 64.
- Capture session: no hold miss on its own view (worst +14.6 ps), so the
  routing was kept.
- A scratch session read the functional mode on the capture session's
  extraction: setup -254.6 ps at SS, -10,161.8 ps in all. repair_design had
  chosen HB1xp67, freed for hold by ``delay_cells.tcl``, as the repeater on
  the report wires (716 ps of slew behind it). The ECO was stopped during
  its shift session, and ``eco.tcl`` now bars the delay cells from
  repair_design and allows 24 routing iterations (565059a).

7 Sign-off Before the ECO
=========================

``signoff run signoff/msched_top.toml -D work=build/top -j 7`` on the
routed top before its ECO (``6_final.odb`` and ``6_final.gds`` of this
run). The machine was replaced while drc, mutants, levels, goals and the
record were still running, so the run gave no verdict and no report was
kept; the figures below were read from its console output before then.

- Passed: lock, design, coverage, bench, placement, size, grid, structure,
  equiv, parasitics, corners, crossings, routing, gatesim, power, rtl, lvs,
  ir (the M9 straps now reach the bumps' feed points), exceptions, clocks
  (18 of 18 items: the tree's TT clock slew and the sequencer's feed are
  mended), constrained and sdc; antenna N/A.
- macros failed: the database was routed on the copy of the tile abstract
  without its M6 obstruction; the ECO's last step reads it with the tile's
  own LEF.
- electrical failed: 227 pins over the slew limit at SS, the ``test_mode``
  net (0.71 ns at the clock muxes' A2 pins) and the report wires at their
  first hold cell; ``port_buffers`` passed.
- slack failed:

  .. list-table::
     :header-rows: 1

     * - Mode
       - Check
       - SS
       - TT
       - FF
     * - func
       - setup
       - -49.7 ps (20 endpoints, report ports)
       - met
       - met
     * - func
       - hold
       - -17.0 ps (3, scan input to SI)
       - -15.1 ps
       - -15.9 ps (4)
     * - shift
       - hold
       - met
       - met
       - -5.5 ps (3, ``u_top_csr`` update toggle into its synchroniser)
     * - capture
       - hold
       - -35.3 ps (36, ``u_tile2`` module match into the grant formatter)
       - -32.0 ps (74)
       - -32.1 ps (139)

  The functional setup misses are the report ports: an HB4xp67 hold cell
  behind about 130 um of port wire, at 171 ps of input slew. The capture
  misses were not seen by the flow's capture session on its own
  extraction (worst +14.6 ps in the ECO's first run, section 6), a gap of
  about 50 ps that is not yet explained.

A shift power run (``-D power=shift -D workload=shift_power --only
power,ir``) was started and ended with the machine, without a result.

8 ECO, Second Run
=================

``make top-eco`` at 565059a reached the functional session's detailed
routing (2,647 / 56 / 34 / 5 / 5 markers after iterations 0 to 4) when the
machine was replaced; its database was lost with it. The top is rebuilt
from the committed files in run 016.
