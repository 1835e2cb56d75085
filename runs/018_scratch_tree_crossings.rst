===================================================
Run 018: Tree, Ring Feeders and Crossings in Scratch
===================================================

1 Purpose
=========

Run 017's top failed sign-off on three classes: slew at the spine end of the
report wires (21 pins at SS, 2 at TT, up to 0.370 ns), one register clock pin
at 61.9 ps at TT (``u_mod_match/tie_first[0]``), and the record. Its
``ring_clk`` skew passed at 92.2 ps, but ``u_tile1`` to ``u_tile7`` took their
``ring_clk`` through long-wire repair buffers. This run tried the fixes for
the first two classes and for the ring tree on run 017's inputs in a scratch
build, up to global routing, before the rebuild. Nothing of it was signed
off.

2 Causes
========

A session on run 017's routed database with its own extraction listed every
south and north port wire. 1,476 cells sat between the 1,568 crossing pins and
their port buffers: ECO repeaters that the legalizer had put in the channels
and hold cells that the tree step's hold repair had put on the port net. The
worst read as follows.

.. code-block:: text

   rpt_data[1005]  slew 370.1 ps  setup +40.0 ps (SS)  hold +159.9 ps (FF)
     wire5828 BUFx2 at (220.4, 43.7) > hold2200 HB4xp67 at (280.9, 135.8)
     > u_port_buf_s6_559 BUFx4 at (279.8, 136.1)

The hold repair walks the failing path from its start and puts a delay cell on
the first net that it may change, which for a report input is the port net
itself, since the port is the path's first driver. The cell then sits at the
spine end of the crossing. The routed ECO's repeaters on the same net could
only be legalized into a channel, because no row lies under the wire's line.

``tie_first[0]`` hung on ``clknet_3_4__leaf_clk_tap_2_out``, which also drives
ten leaf buffers, 41 um from its BUFx12 driver. The nearest leaf buffer of the
same tap lay 44 um away. ``ring_clk``'s tile pins hung on the ring port
buffer's net, and the tree builder's long-net repair (``-repair_clock_nets``)
added ``max_length1949``, ``wire1948`` and ``wire1947`` on it.

3 Changes
=========

At ca48241, ea58040 and 60c0016:

- ``flow/top/port_buffers.tcl``: the net of every south and north port is
  held dont_touch once its port buffer exists, so that neither repair nor hold
  repair may put a cell on the crossing. Hold repair then buffers behind the
  port buffer.
- ``flow/top/clock_trunk.tcl``: one ``ring_clk`` feeder for each tile column,
  a chain of BUFx16f cells along the spine like the group clocks' tile
  feeders.
- ``flow/top/cts.tcl``: the ring balance delays the top's ring registers,
  through delay cells ahead of the ring clock mux, when a tile pin arrives
  late; early pins are delayed as before, each step only where it stays
  within the aim.
- ``flow/top/tree_leaves.tcl`` (new, sourced by ``cts.tcl``): a register on
  an inner tree net moves to the nearest leaf, or gets a BUFx4 leaf of its own
  beside the inner net's driver when no leaf lies within 15 um. Any
  ``wire*`` or ``max_length*`` buffer on a clock net stops the flow
  (FLW-76).
- ``flow/top/port_buffers.tcl`` (60c0016): the crossings' port buffers are
  fixed beside their pins on the spine's first rows (section 4).
- ``flow/top/repair_legalize.tcl``: every legalization ends with
  ``global_connect``, so that the placement's resize buffers are on the
  supply in the placed database.

4 Results
=========

The scratch build ran synthesis, placement, the tree, the test-mode sessions
and global routing at ca48241, then the tree step again with the ring
balance of ea58040. The table compares it with run 017 at the same stages.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 017
     - Run 018 (scratch)
   * - Hold buffers of the tree step
     - 1,789
     - 1,490
   * - Hold buffers, shift fast / capture slow / capture fast sessions
     - 1,261 / 291 / 319
     - 1,223 / 223 / 372
   * - Global routing overflow, wire
     - 0, 782,484 um
     - 0, 781,938 um
   * - Setup after global routing, before its repair
     - -7.1 ps
     - +49.1 ps
   * - Hold after global routing (left to the ECO)
     - -44.9 ps
     - -47.4 ps
   * - Registers moved to a leaf
     - none
     - 1 (``tie_first[0]``, own leaf buffer, 43.0 um)
   * - Repair buffers on clock nets
     - 3
     - 0
   * - Ring balance
     - 2 rounds, target 117.8 ps
     - 12 rounds, tile pins 190.7 to 204.0 ps, target 203.6 ps

The ring feeders bring the column 3 pins in at 204 ps, about 100 ps after the
target of the first round (79.8 ps), so the balance put seven delay cells ahead
of the ring clock mux and moved the top's ring registers from 177.5 to
301.3 ps.

With M7's resistance and capacitance on every signal net, the tree step's
database reads the crossings as follows.

.. code-block:: text

   crossings 1568, cells other than port buffers on them 0, worst input slew
   217.9 ps at u_port_buf_s198_751/A (SS, M7 estimate), manhattan
   pin-to-buffer 135.6..200.4 um
   rpt_data[1005]: setup +223.6 ps (SS), hold +43.3 ps (FF), one HB4xp67
   behind the port buffer

Global routing on the same database told otherwise. Global placement had
pulled the port buffers along the spine toward their logic (median 5.9 um,
at most 56 um from their pins' x), and the jog, routed below M7 in the spine,
made the crossings far slower than the M7 estimate.

.. code-block:: text

   crossing rpt_data[303]    slew 646.2 ps dx 44.4 dy 142.3 um
   crossing rpt_data[259]    slew 504.5 ps dx 49.9 dy 138.0 um
   crossing rpt_data[353]    slew 394.6 ps dx 32.8 dy 139.9 um   (10th)

The port buffers of the crossings are now fixed before global placement on
the six full spine rows nearest their tile row, each at the free site span
nearest its pin, and held dont_touch (60c0016). The first try overlapped
three buffers with each other and with a tap, because the orientation was
set after the location and moved MX cells up a row; the second placed all
1,568 within 0.509 um of their pins' x and legalized without a miss. Global
routing on that placement read the crossings as follows.

.. code-block:: text

   crossing rpt_data[291]    slew 269.9 ps dx 0.2 dy 135.8 um
   crossing rpt_data[596]    slew 268.8 ps dx 0.1 dy 135.8 um

The worst crossing is 50 ps inside the 320 ps limit at SS on global-route
parasitics. ``check_floorplan.py top`` passed on that placement, with all
95,692 supply pins of its 47,846 instances on their nets.

The clock pin slew of the moved register, the routed crossing slew and the
flat ``ring_clk`` skew are left to the rebuild and its sign-off.

5 Checks Seen to Fail
=====================

``tree_leaves.tcl`` was sourced on run 017's tree database. It moved
``tie_first[0]`` and stopped with ``FLW-76 3 repair buffers on clock nets:
wire1947 wire1948 max_length1949``. The new record check
(``scripts/check_record.py``) read run 016's rows in ``runs/signoff.csv``
against run 017's report and printed five misses (``setup_slack_ns recorded
-0.038952, report 0.01062``), exit 1.

6 Not Done
==========

A session that removed the 1,476 cells from run 017's routed database and
routed the changed nets again was stopped. Its detailed routing started over
the whole top (164,954 violations after the first iteration), which would have
taken about an hour beside the rebuild.

A dry run of ``make signoff`` (``make -n``) in the working build executed
the recipe lines that call ``$(MAKE)``, because make runs such lines even
when asked not to. It removed run 017's ECO folder and started run 017's ECO
again before it was stopped. Run 017's sign-off copies of its layout,
netlist and parasitics remain in that build's ``build/signoff``, and the
rebuild uses a build folder of its own.
