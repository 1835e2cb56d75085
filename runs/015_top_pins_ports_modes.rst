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

All at commits 09f89ba to the start of this run (the route was started at
the commit after ``session.tcl``'s fix):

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
