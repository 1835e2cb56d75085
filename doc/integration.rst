=====================================================
Zhytomyr-SCH Integration Notes
=====================================================

1 Design
========

``msched_top`` is a hard block of 293.490 by 322.380 um in ASAP7 that
schedules 128 ports every 18-cycle slot at 900 MHz. It contains eight
instances of the hardened tile ``msched_tile`` (67.367 by 132.574 um) and is
placed in the chip as one macro. Its ports and registers are specified in
"Zhytomyr-SCH Interface Specification", called the interface specification
below, and its behaviour in "Zhytomyr-SCH Module-First Crossbar Scheduler",
called the specification below.

The hand-off views of release 1.0 are built from the databases of run 024,
in which ``make signoff`` rebuilt both levels from a clean checkout at
commit ffe57f6. Both levels are signed off in that run. The tile and the top
each gave SIGNOFF PASS in the functional and the shift power-mode run, and
every project check of ``make checks`` passed. ``make load-views`` then
loaded each view once and every load passed (section 1.1). The release run
of ``signoff run --release`` on these databases is recorded in ``runs/``.
Every figure below that a run measured names its run and stands in a table.
A figure that run 024 did not measure again keeps the run that made it, and
this is said where it occurs. A run record is named by its number (run 024
record for ``runs/024_clean_signoff.rst``).

1.1 Hand-off views
------------------

``make handoff`` writes the views of each level into a folder of its own,
``build/handoff/msched_tile`` and ``build/handoff/msched_top``. The files
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 38 44

   * - View
     - ``msched_tile``
     - ``msched_top``
   * - GDS
     - ``msched_tile.gds``
     - ``msched_top.gds``, which holds the tile layout as the cell
       ``msched_tile``
   * - LEF abstract
     - ``msched_tile.lef``
     - ``msched_top.lef``
   * - Liberty
     - ``msched_tile_slow.lib``, ``msched_tile_typical.lib``,
       ``msched_tile_fast.lib``
     - ``msched_top_slow.lib``, ``msched_top_typical.lib``,
       ``msched_top_fast.lib``
   * - Verilog netlist
     - ``msched_tile.v``
     - ``msched_top.v``, with the tiles as instances of ``msched_tile``
   * - SPEF
     - ``msched_tile_slow.spef``, ``msched_tile_typical.spef``,
       ``msched_tile_fast.spef``
     - ``msched_top_slow.spef``, ``msched_top_typical.spef``,
       ``msched_top_fast.spef``
   * - SDC
     - ``msched_tile.func.sdc``, ``msched_tile.shift.sdc``,
       ``msched_tile.capture.sdc``
     - ``msched_top.func.sdc``, ``msched_top.shift.sdc``,
       ``msched_top.capture.sdc``
   * - View constraints
     - ``msched_tile_slow.views.sdc``, ``msched_tile_typical.views.sdc``,
       ``msched_tile_fast.views.sdc``: the constraints that each Liberty
       view was written and checked in
     - ``msched_top_slow.views.sdc``, ``msched_top_typical.views.sdc``,
       ``msched_top_fast.views.sdc``
   * - Chain and phase definition
     - ``msched_tile.chains``, to which the top's chain file refers
     - ``msched_top.chains``

The database and run behind each level are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - Level
     - Database
     - Run, commit
     - Sign-off
   * - ``msched_tile``
     - routed tile after its hold ECO (``build/tile_eco``)
     - run 024, every stage rebuilt at ffe57f6
     - SIGNOFF PASS in both power modes, run 024
   * - ``msched_top``
     - routed top after its ECO (``build/top_eco``)
     - run 024, every stage rebuilt at ffe57f6
     - SIGNOFF PASS in both power modes, run 024

After run 024 ``make load-views`` loaded each view once, the LEF, Liberty,
netlist and SPEF in OpenROAD with a timing report at each corner and the GDS
in KLayout. The results in its logs (``build/load_views``) are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 22 26

   * - Level
     - LEF
     - Liberty
     - Netlist
     - GDS
   * - ``msched_tile``
     - 67.367 by 132.574 um, 266 pins
     - 274 pins at each corner
     - 75,122 instances, 0 unresolved, LOAD PASS
     - 67.367 by 132.574 um as in the LEF, GDS PASS
   * - ``msched_top``
     - 293.490 by 322.380 um, 1,620 pins
     - 1,630 pins at each corner
     - 122,394 instances, 0 unresolved, LOAD PASS
     - 293.490 by 322.380 um as in the LEF, 8 placements of
       ``msched_tile``, GDS PASS

The Liberty corners are listed below. The voltage and temperature are those
in the headers of the run 024 hand-off models. The headers name no process,
so the process column gives the corner that the suffix stands for.

.. list-table::
   :header-rows: 1

   * - Suffix
     - Process
     - Voltage
     - Temperature
   * - ``slow``
     - SS
     - 0.63 V
     - 100 C
   * - ``typical``
     - TT
     - 0.70 V
     - 25 C
   * - ``fast``
     - FF
     - 0.77 V
     - 0 C

Each Liberty model is written one corner a session from the extracted
database with the functional SDC less its driving cells and output loads,
and with the boundary environment of section 1.2
(``flow/tile/write_views.tcl``, ``flow/top/write_views.tcl``), and is then
anchored to its corner's analysis (section 1.2). The tile model
leaves ``test_mode`` and ``scan_en`` free, so it also carries the scan arcs
and the test-mode arcs of the ring pins. The top model holds functional arcs
only, on ``clk`` and ``ring_clk``, so the test modes must be timed at the chip
level on the netlist and SPEF with the shift and capture SDC. The kit gives
one set of RC rules, so the three SPEF files of a level hold the same
extraction and differ only in their header.

The SDC files are the committed ``constraints/`` files. They source the
sign-off procedures in ``/opt/signoff/sdc.tcl``, which must be present
wherever they are read (section 6). The chain file records the chains,
lockup latches, clock groups and capture steps as described in "Zhytomyr-SCH
Scan Chains and Test Sequence", section 2. Its ``segment`` records refer to
the tile chain file, which the hand-off carries from the same tile build.

1.2 Timing models and their check
---------------------------------

**How a view is written.** OpenSTA's ``write_timing_model`` writes one
table an arc. Each clock-to-output arc is the latest arrival at the port
over every path (the late analysis), at no load on the port, plus the port
driver's delay against the load; the setup and hold constraints of an input
are the largest over the paths from it; no arc has an index on the clock
pin's transition. The writer sets the SDC's derates and port delays aside,
and in this build keeps port loads and input transitions (run 026 record,
section 2). Written so, a fast view reads early paths out of the block
late, which is optimistic for hold wherever the view is used, and every
view misses the delay that the user's load adds across the port's own wire.

Each view is therefore written at bounds of its boundary that are
pessimistic for the check its corner serves, and anchored to its corner's
analysis (``flow/common/view_model.tcl``, ``scripts/anchor_model.py``).
The slow and typical views serve setup, the fast view hold:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Bound
     - SS and TT (late views)
     - FF (fast view)
   * - clock transition of the clock-to-output arcs
     - the largest that the top gives
     - the smallest
   * - clock transition of the setup and hold constraints
     - the smallest
     - the largest
   * - transition of the other inputs, by port group
     - the largest
     - the smallest
   * - load of each output group, at which its arcs are anchored
     - the largest
     - the smallest

The writer runs with the constraints' bounds. The view session then times
every output's late and early arrival at the arcs' bounds (the SPEF read
again after the loads, since a load set after timing left its net without
parasitics in a trial), and each clock-to-output table is moved so that at
the pin's own load plus its group's load bound it reads the late arrival
(slow and typical views) or the early one (fast view). The driver's load
term between the table's points is the writer's. Away from the load bound,
the table leaves out the port wire's share of the load's delay, which is
then pessimistic: on the tile's longest port wire at SS, ``pm_port[31]``,
the netlist adds 14.6 ps from 5 to 10 fF and the table 12.7 ps (run 026
record, section 2).

The tile's bounds are in ``flow/common/view_model.tcl``. They were taken
from a reading of the working build's routed top that lacked most of the
top's wire parasitics (run 026 record, sections 4 and 8). On a whole
reading (the model check's Verilog netlist and SPEF) the ``clk`` pins see
28.6 to 57.2 ps at SS, inside the arc bound of 60 ps and the constraint
bound of 25 ps, and the loads lie inside their bounds at SS and TT; at FF
the ``clk`` pins reach 45.0 ps against a constraint bound of 45 ps and the
``scan_out`` nets carry as little as 1.3 fF against a load bound of 1.3 fF,
which the check fails on; and ``wld_data`` reaches 233.3 ps at SS against a
data bound of 50 ps and ``slot_start`` 533.4 ps against 40 ps. The bounds
must be taken again, with margin, before the views are released.
The top's own bounds stand for the specification's BUFx2 and 5 fF at its
ports (20, 15 and 10 ps at SS, TT and FF). The hand-off carries each view's
constraint file (``*_slow.views.sdc`` and so on), which ends with the bounds
that its constraints were written at.

**The rule.** ``make model-check`` (run at the end of ``make handoff``)
times each view of both levels at SS, TT and FF against the level's
netlist and SPEF of the same corner, in the view's own constraint file less
its port delays, with no derates and no clock uncertainty, at the same
bounds (``scripts/model_check.py``, ``scripts/model_check.tcl``). Both
sides are timed in OpenROAD: the netlist with its SPEF, and a wrapper
around one instance of the view.

- Clock-to-output, at every output pin and both transitions, from each
  clock: at SS and TT the view's arc is not earlier than the netlist's
  latest arrival; at FF it is not later than the netlist's earliest
  arrival.
- Setup at SS and TT, and hold at FF, of every input group against each
  clock, at the group's worst pin on the netlist (zero input delay from
  the clock's edge): the view's constraint is not smaller than the
  netlist's. The other kind is reported and not judged, and so is the
  tile's ``test_mode``, which the top holds constant in every mode.
- Optimism is allowed up to 1.0 ps, and pessimism up to the larger of
  10 ps and 5% of the netlist's figure.
- At the top, the top's boundary of the tiles (transitions at the tiles'
  input pins and capacitance of their output nets, less the tile pin's
  own) lies inside the tile's bounds at each corner.
- A view, netlist, SPEF or constraint file that is missing, an arc found
  on one side only, a session that fails or ends without its last line,
  or a line that the check does not read fails it.

**Tolerance.** At the bounds the anchor makes each clock-to-output arc
equal to the netlist in the view session, and the constraints are the
writer's own. The check times both again in another session (netlist read
from Verilog and the cell abstracts), so what separates the two sides is
the Liberty's five decimals and the sessions' delay calculation on the same
SPEF: on the working build's tile no clock-to-output, setup or hold figure
that the rule judges differed by more than 0.1 ps (run 026 record,
section 4). The optimism allowed, 1.0 ps, is ten times that and a sixth of
the top's smallest hold margin (+5.9 ps at SS, run 024). The pessimism
allowed, 10 ps or 5%, is the size of the SDC's own derates (0.95 and 1.05)
on these arcs: a view pessimistic within it costs its user no more than the
derates already charge. Not checked: the combinational arcs (``test_mode``
to ``scan_out`` of the tile), the clock tree path arcs, and transitions and
loads inside the bounds, where the bounds make the view pessimistic.

**Hold at SS and TT.** The slow and typical views carry late arcs. A top
or chip that times hold at SS or TT through them reads paths out of the
block late, by the early-to-late gap of that corner. Flat timing of both
levels (``make checks``) judges hold at SS and FF on the netlists and SPEF,
which the top's own sign-off at SS, through the tile's slow view, does not.

2 Tiles in the Top
==================

The tiles stand in four columns and two rows. The south row sits on the
south edge of the core in orientation R0, and the north row sits on the north
edge mirrored about the x axis (MX). All tile pins lie on the tile's
own north edge, so in both rows they face the spine between the rows. A
mirror about the x axis keeps x, so a tile pin has the same offset from the
tile's west edge in either row. The placement of run 024 is listed below,
as given in its final top DEF (``6_final.def`` of ``build/top_eco``, where
R0 is written N and MX is written FS).

.. list-table::
   :header-rows: 1

   * - Instance
     - Column
     - Row
     - Lower left (um)
     - Orientation
     - Test group
   * - ``u_tile0``
     - 0
     - south
     - 2.976, 1.080
     - R0
     - 0
   * - ``u_tile1``
     - 1
     - south
     - 76.368, 1.080
     - R0
     - 1
   * - ``u_tile2``
     - 2
     - south
     - 149.760, 1.080
     - R0
     - 2
   * - ``u_tile3``
     - 3
     - south
     - 223.056, 1.080
     - R0
     - 3
   * - ``u_tile4``
     - 0
     - north
     - 2.976, 188.460
     - MX
     - 0
   * - ``u_tile5``
     - 1
     - north
     - 76.368, 188.460
     - MX
     - 1
   * - ``u_tile6``
     - 2
     - north
     - 149.760, 188.460
     - MX
     - 2
   * - ``u_tile7``
     - 3
     - north
     - 223.056, 188.460
     - MX
     - 3

In run 024 the spine runs from y = 133.654 um to y = 188.460 um (54.806
um). Column k of the spine holds ``rpt_rx`` and ``gnt_fmt`` of IMs k and
k+4, ``mod_match`` sits at the centre, and ``clk_gen``, ``rst_sync``,
``ring_node`` and ``slot_timer`` sit at the west end (specification, section
9). The channels between the columns are 6.025, 6.025 and 5.929 um wide. The
tile abstract obstructs M1 to M6 over its outline less a rim, so the top's
wires are meant to cross a tile on M7 only and to run horizontally in the
spine. The rim is 0.781 um wide on the west side, 1.109 um on the east side
and 1.057 um on the edge away from the spine (run 024 hand-off tile LEF).
Since commit 5c16e9c the top's global-route step (``flow/top/pre_route.tcl``)
adds routing obstructions of its own: each rim without a tile signal pin on
M2 to M6 (24 rims; the rim along the spine, with the tile's M5 pins, stays
open), and M3 and M5 in the three channels and the die's west and east
strips from the die edge to the spine (10 areas), so that every vertical
wire outside the spine runs on M7 (run 021 record). A chip that places the
tile elsewhere needs the same rim obstructions at its own level, since the
tile's abstract does not carry them.

The tile pins are 0.024 by 0.084 um on M5. Their groups along the tile edge
are listed below, as centres measured from the tile's west edge in the run
024 hand-off tile LEF.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - x (um)
   * - ``wld_valid``, ``wld_word``, ``wld_drop``
     - 6
     - 2.316 to 2.796
   * - ``wld_data``
     - 128
     - 2.892 to 15.084
   * - ``slot_start``
     - 1
     - 15.180
   * - ``srst_n``, ``ring_srst_n``, ``ring_clk``, ``clk``
     - 4
     - 35.148 to 35.436
   * - ``pm_valid``, ``pm_port``, ``pm_match``
     - 81
     - 40.620 to 48.300
   * - ``ring_out_*``, ``ring_in_*``
     - 18
     - 59.052 to 60.684
   * - ``test_mode``, ``scan_out``, ``scan_in``, ``scan_en``
     - 26
     - 61.644 to 64.044

3 Pin Map
=========

The top has 1,618 signal pins, placed by ``flow/top/pin_place.tcl``. The
stream pins use M7 so that their wires can cross the tiles to the spine, and
the other pins sit on M6 over the spine. Every pin takes the minimum width of
its layer, 0.032 um, and is 0.512 um deep, because the DRC deck bars M6 and
M7 widths that are an even multiple of the minimum. The pins of each edge are
listed below, counted in the run 024 hand-off LEF.

.. list-table::
   :header-rows: 1
   :widths: 9 8 45 10 28

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span (um)
   * - south
     - M7
     - ``rpt_valid``, ``rpt_sof``, ``rpt_data``
     - 1,040
     - x = 4.112 to 289.296
   * - north
     - M7
     - ``gnt_valid``, ``gnt_sof``, ``gnt_data``
     - 528
     - x = 4.240 to 289.168
   * - west
     - M6
     - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``, ``ring_rst_n``, ``ring_clk``, ``clk``, ``rst_n``,
       ``test_mode``, ``scan_en``, ``scan_clk0_out``, ``scan_in``
     - 37
     - y = 135.696 to 186.384
   * - east
     - M6
     - ``scan_out``, ``scan_clk3_out``
     - 13
     - y = 136.848 to 185.232

The west pins follow each other from south to north in the order of the table
row, bus bits in ascending order, at a pitch of 1.408 um. The east pins run
``scan_out[0]`` to ``scan_out[11]`` and then ``scan_clk3_out`` at 4.032 um.

The stream pins of IM k are spread over the whole west half of column k
and those of IM k+4 over the east half. Within an IM the order from west to
east is ``valid``, ``sof`` and then the data bits in ascending order. The
report pins are 0.192 or 0.256 um apart (3 or 4 M7 tracks) and the grant
pins 0.448 or 0.512 um apart (7 or 8 tracks). The pin centres of each IM in
the run 024 hand-off LEF are listed below.

.. list-table::
   :header-rows: 1

   * - IM
     - Column
     - Report pins, south (x, um)
     - Grant pins, north (x, um)
   * - 0
     - 0
     - 4.112 to 35.536
     - 4.240 to 35.408
   * - 4
     - 0
     - 37.776 to 69.200
     - 37.904 to 69.072
   * - 1
     - 1
     - 77.456 to 108.944
     - 77.584 to 108.816
   * - 5
     - 1
     - 111.184 to 142.608
     - 111.248 to 142.480
   * - 2
     - 2
     - 150.864 to 182.288
     - 150.992 to 182.160
   * - 6
     - 2
     - 184.528 to 216.016
     - 184.656 to 215.888
   * - 3
     - 3
     - 224.208 to 255.632
     - 224.336 to 255.504
   * - 7
     - 3
     - 257.872 to 289.296
     - 258.000 to 289.168

Each IM has 130 report pins and 66 grant pins. Every signal port meets one
buffer of its own (``flow/top/port_buffers.tcl``). The buffer of a south or
north pin stands at the spine edge, about 135 um from the pin across the tile
below or above it.

4 Power
=======

The top routes signals on M1 to M7. M8 and M9 carry power only and form a
mesh under a 40 um checkerboard of VDD and VSS bumps over the block. The
layers of the grid are listed below (``flow/top/pdn.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 10 44 12 34

   * - Layer
     - Use
     - Width (um)
     - Pitch
   * - M1, M2
     - cell rails in the spine, the channels and the edge strips
     - 0.018
     - 0.54 um, along the rows
   * - M6
     - tile supply straps, east to west, which are the tile supply pins
     - 0.288
     - 5.4 um
   * - M7
     - straps north to south over the whole block, joined to the spine rails
       and to the tile M6 straps
     - 0.544
     - 10.8 um
   * - M8
     - mesh, east to west
     - 1.6
     - a VDD and VSS pair every 20 um, 4 um apart
   * - M9
     - mesh, north to south, carried to the die edge
     - 1.6
     - a VDD and VSS pair every 20 um, 4 um apart

The bump array and its feed points are listed below. The feed points are
written by ``flow/top/pdn.tcl`` and committed as
``signoff/msched_top.bumps.toml``, which sign-off reads for the IR-drop
analysis and ``make bumps-check`` compares with the placed top.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Bump pitch
     - 40 um, VDD and VSS alternating, centred on the die
   * - Array
     - 7 columns by 8 rows, 28 VDD and 28 VSS bumps
   * - South-west bump
     - VDD, centred at x = 26.745 um, y = 21.190 um
   * - Feed points of a bump
     - four on the bump's own M9 strap, 2 um west of the bump centre for VDD
       and 2 um east for VSS, at -6, -2, 2 and 6 um in y, inside the 16 um
       pad
   * - Feed points of a net
     - 112 on M9

The LEF abstract shows the supply pins as the M9 strap ends on the north and
south die edges (15 straps a net, 1.6 by 0.04 um). Bumps are to be connected
at the feed points of the bump file, which the sign-off IR-drop figures
assume.

Static IR drop must stay within 3% per rail at 1.25 times the measured power,
so 2.4% at that power is shared as 0.7% in the tile and 1.7% in the top
(specification, section 10). The measured drop of each power mode is listed
below. The top run counts each tile at the power of the tile run in the same
mode (``signoff/msched_top.toml``).

.. list-table::
   :header-rows: 1
   :widths: 14 10 22 22 32

   * - Level
     - Share
     - Functional workload
     - Shift with random scan data
     - Run, source
   * - ``msched_tile``
     - 0.7%
     - 0.49% at 7.77 mW
     - 0.12% at 5.56 mW
     - run 024, sign-off reports of ``msched_tile-func`` and
       ``msched_tile-shift``
   * - ``msched_top``
     - 1.7%
     - 1.41% at 83.7 mW
     - 0.62% at 50.5 mW
     - run 024, sign-off reports of ``msched_top-func`` and
       ``msched_top-shift``, and run 024 record, section 2

The functional power of run 024 is taken over 51 whole slots of grant
messages, from 58.883 ns to 1,078.781 ns of the bench run, so reset and
pipeline fill are left out ("Zhytomyr-SCH Verification Plan", section 4).
The shift power is taken from 5,183.8 ns to 7,683.8 ns of the shift bench
run. Both windows are as the run 024 sign-off reports give them.

5 Clocks
========

The clocks of each mode are listed below (specification, section 8.1, and
``constraints/msched_top.*.sdc``). Every clock has 35 ps of setup and 10 ps
of hold uncertainty, and cells and nets are derated by 5% early and late.

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 12 36

   * - Clock
     - Source
     - Modes
     - Period
     - Waveform
   * - ``clk``
     - west pin
     - func
     - 1.111 ns
     -
   * - ``ring_clk``
     - west pin
     - func
     - 10 ns
     - asynchronous to ``clk``
   * - ``clk``
     - west pin
     - shift, capture
     - 1.25 ns
     - source of the group clocks
   * - ``scan_clk0`` to ``scan_clk3``
     - ``u_clk_gen/u_group_mux0`` to ``u_group_mux3``
     - shift, capture
     - 5 ns
     - 50% duty, rising at 0, 1.25, 2.5 and 3.75 ns in shift and all at 0
       in capture
   * - ``scan_clk0_out``
     - west pin
     - shift, capture
     - 5 ns
     - the waveform of ``scan_clk0``
   * - ``scan_clk3_out``
     - east pin
     - shift, capture
     - 5 ns
     - the waveform of ``scan_clk3``

``clk`` and ``ring_clk`` each enter through a BUFx12 port buffer at the west
end of the spine. Trunks of BUFx16f buffers run along the middle of the
spine. Group 0 has a binary trunk whose root sits between columns 1 and 2 and
whose four column taps carry the top's registers. Each group clock has a
feeder of its own to the ``clk`` pins of its two tiles, delayed until the
tile pins are ahead of the top's registers by the tile's own mean insertion
at SS, and each tile ``ring_clk`` pin is delayed until the tile ring
registers meet the top's (``flow/top/clock_trunk.tcl``, ``flow/top/cts.tcl``,
``flow/top/config.mk``). Both figures are measured on the patched tile and
its own SPEF by ``make tile-latency`` (``msched_tile.latency`` beside the
tile's views): 234.6 ps for ``clk`` and 88.9 ps for ``ring_clk`` in run 029.
The tile's clock tree is built of SLVT buffers.

Those figures are taken with the tile SDC's BUFx2 driving the clock pins,
which puts about 33 ps into them that the top, whose BUFx16f feeders drive
the pins, does not see, and the balance works on placement parasitics. The
first session of the top's ECO (``flow/top/eco.tcl``, ``clock``) therefore
measures every clock's register window on the routed extraction at SS, in
func, shift and capture (``flow/top/clock_windows.tcl``), with the tile's
registers at 179.8 to 224.3 ps behind their pin when it is driven from a
BUFx16f (``msched_tile.pin_latency``, run 030). While a clock's skew exceeds
80 ps and a tile holds its earliest register, that tile's ``clk`` pin gets
one more BUFx2 in the spine beside it. In run 030 one BUFx2 went ahead of
the pins of ``u_tile0``, ``u_tile1``, ``u_tile2``, ``u_tile4``, ``u_tile5``
and ``u_tile6`` (+37.1 to +45.3 ps at SS on the routed extraction).

The measured insertion delays at SS are listed below, flat over both levels
on the sign-off netlists and SPEFs (``scripts/flat_timing.sh`` in ``make
checks``, summarized in ``build/flat/summary.txt``). The seven registers of
the clock sequencer are left out of ``clk``, because they exchange no data
with the registers of the tree. The shift clocks are given in the shift
mode, and the capture mode gives the same or lower figures. The last row is
the arrival that the functional port budgets count from (section 6).

.. list-table::
   :header-rows: 1
   :widths: 12 8 10 9 9 9 9 12 22

   * - Clock
     - Mode
     - Registers
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
     - Limits (ps)
     - Run, source
   * - ``clk``
     - func
     - 44,172
     - 436.8
     - 470.2
     - 516.1
     - 79.3
     - 600, 100
     - run 024, ``make checks``
   * - ``ring_clk``
     - func
     - 816
     - 280.2
     - 300.9
     - 319.0
     - 38.8
     - none, 100
     - run 024, ``make checks``
   * - ``scan_clk0``
     - shift
     - 15,774
     - 576.1
     - 608.2
     - 655.4
     - 79.3
     - 700, 100
     - run 024, ``make checks``
   * - ``scan_clk1``
     - shift
     - 9,754
     - 513.6
     - 530.9
     - 574.3
     - 60.7
     - 700, 100
     - run 024, ``make checks``
   * - ``scan_clk2``
     - shift
     - 9,754
     - 540.1
     - 553.6
     - 593.7
     - 53.6
     - 700, 100
     - run 024, ``make checks``
   * - ``scan_clk3``
     - shift
     - 9,742
     - 630.5
     - 644.3
     - 664.4
     - 33.9
     - 700, 100
     - run 024, ``make checks``
   * - ``clk``, tile alone
     - func
     - 4,796
     - 226.3
     - 239.5
     - 259.6
     - 33.3
     - 600, 100
     - run 024, ``make checks``
   * - ``clk``, port reference
     - func
     - top only
     -
     - 498.4
     -
     -
     -
     - run 024, sign-off report of ``msched_top-func``

The same port reference is 375.4 ps at TT and 303.9 ps at FF in the run 024
sign-off report of ``msched_top-func``, and the top's port registers lie
within 17.7 ps of it at SS (limit 55.6 ps). The functional port budgets count
from the mean arrival at the top's own registers (section 6), so a neighbour
that exchanges report or grant words with the block balances its port
registers against that arrival rather than against the ``clk`` pin.

``scan_clk0_out`` and ``scan_clk3_out`` leave straight from the sequencer
flip-flops C0 and C3 through their port buffers, and both are low in the
functional mode. In the shift and capture modes every port except
``scan_out`` is timed against ``scan_clk0_out`` and ``scan_out`` against
``scan_clk3_out``, so the tester times against the forwarded clocks at the
pins and needs no insertion figure.

``ring_clk`` is asynchronous to ``clk``. Configuration and snapshot words
cross between the two domains behind toggled flags with two-flop
synchronizers, and each crossing is bounded to one ``clk`` period (1.111 ns)
with no hold check. ``ring_clk`` is unused in the test modes, where the ring
registers of both levels run on their group clocks. The testbench holds it
low for the whole test sequence (``tb/msched_tb.sv``, ``run_testmode``).

6 Port Timing
=============

The port budgets are listed below (``signoff/msched_top.limits.toml``,
``signoff/msched_top.toml`` and ``constraints/msched_top.*.sdc``). Every
input is driven by a BUFx2_ASAP7_75t_L and every output carries 5 fF in all
modes. ``test_mode`` and ``scan_en`` are held constant by case analysis in
each mode and are not timed.

.. list-table::
   :header-rows: 1
   :widths: 26 14 18 21 21

   * - Ports
     - Modes
     - Reference
     - Input delay (ps)
     - Output delay (ps)
   * - ``rpt_valid``, ``rpt_sof``, ``rpt_data``
     - func
     - ``clk``, mean arrival
     - 555 max, 0 min
     -
   * - ``gnt_valid``, ``gnt_sof``, ``gnt_data``
     - func
     - ``clk``, mean arrival
     -
     - 445 max, 0 min
   * - ``ring_in_valid``, ``ring_in_data``
     - func
     - ``ring_clk``, mean arrival
     - 4,000 max, 0 min
     -
   * - ``ring_out_valid``, ``ring_out_data``
     - func
     - ``ring_clk``, mean arrival
     -
     - 4,000 max, 0 min
   * - ``scan_in``
     - func
     - ``clk``, mean arrival
     - 555 max, 0 min
     -
   * - ``scan_out``
     - func
     - ``clk``, mean arrival
     -
     - 445 max, 0 min
   * - ``rst_n``, ``ring_rst_n``
     - func
     - ``clk``, ``ring_clk``
     - 0, bounded to 1,111 from the pin
     -
   * - ``scan_in``, ``rpt_*``, ``ring_in_*``
     - shift, capture
     - ``scan_clk0_out``
     - 2,500 max, 1,250 min
     -
   * - ``gnt_*``, ``ring_out_*``
     - shift, capture
     - ``scan_clk0_out``
     -
     - 1,250 max, 0 min
   * - ``scan_out``
     - shift, capture
     - ``scan_clk3_out``
     -
     - 1,250 max, 0 min
   * - ``rst_n``, ``ring_rst_n``
     - shift, capture
     - ``scan_clk0_out``
     - 0, bounded to 1,250 from the pin
     -

The functional budgets are given through ``at_mean_arrival`` of
``/opt/signoff/sdc.tcl``. Before the clock tree exists it yields a plain
``-clock``. Once the tree is built it adds a ``-reference_pin`` at the mean
clock arrival, at each corner, taken over the top's own registers because
the tiles are macros. A report word may therefore reach its pin up to 555
ps after the ``clk`` edge as it arrives at that mean, and a grant word is
valid at its pin 445 ps before the next such edge. Note that the launch at
the reference pin and the capture at the receiving register get no
common-path credit across a port, so the derate on the whole tree counts
against the report ports (run 017 record, section 2).

The reset inputs are asynchronous. Each is bounded to one period from the
pin with the clock latency ignored and has no hold check. In the test modes
the tester drives inputs between a quarter and a half group period after the
forwarded edge and strobes outputs a quarter period before the next one.

The timing at sign-off of each level and of both levels flat is listed
below.

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - Check
     - Result
     - Run, source
   * - Top, setup, func at SS
     - +62.4 ps
     - run 024, sign-off reports of ``msched_top-func`` and
       ``msched_top-shift``
   * - Top, hold, worst mode
     - +5.9 ps at SS, +7.0 ps at FF
     - run 024, sign-off reports of ``msched_top-func`` and
       ``msched_top-shift``
   * - Flat, setup, worst mode at SS
     - +41.6 ps, inside the tiles
     - run 024, ``make checks``
   * - Flat, hold across the tile boundary, worst mode
     - +51.4 ps at SS, +6.8 ps at FF
     - run 024, ``make checks``
   * - Flat, hold inside the tiles at FF
     - +0.6 ps (section 8)
     - run 024, ``make checks``
   * - Tile, setup at SS and hold at FF
     - +41.6 ps and +1.0 ps
     - run 024, sign-off reports of ``msched_tile-func`` and
       ``msched_tile-shift``

7 Resets, Register Ring and Test Modes
======================================

7.1 Resets
----------

The two resets are asynchronous at the pins and independent. They are listed
below (interface specification, section 7, and specification, section 7).

.. list-table::
   :header-rows: 1
   :widths: 14 22 34 30

   * - Pin
     - Low for at least
     - Synchronizer
     - Out of reset
   * - ``rst_n``
     - 4 ``clk`` cycles
     - two flip-flops and one register in the top, which drives the tiles'
       ``srst_n``, and one more register in each tile
     - top at E0+3, tiles at E0+4, report word 0 of slot 0 sampled at E0+3
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the same in the ring domain
     - first ring byte accepted at T0+3

E0 and T0 are the first edges of ``clk`` and ``ring_clk`` that sample the
pin high. A core reset leaves the ring usable and the configuration
registers as written. After a return from a test mode to the functional
mode both resets must be pulsed before traffic resumes.

7.2 Register ring
-----------------

The register ring is byte-wide on ``ring_clk`` and passes nine nodes in the
order top, ``u_tile0``, ``u_tile4``, ``u_tile1``, ``u_tile5``, ``u_tile2``,
``u_tile6``, ``u_tile3`` and ``u_tile7``. A byte sampled at ``ring_in`` at
edge T is driven on ``ring_out`` from T+9, so the next device samples it at
T+10. Every frame returns, and a frame is addressed by a hop count. The
frames and register maps are given in the interface specification, section
6.

7.3 Test modes
--------------

The modes are selected by two static pins, as listed below.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
   * - func
     - 0
     - 0
   * - shift
     - 1
     - 1
   * - capture
     - 1
     - 0

Each top chain c runs from ``scan_in[c]`` through two segments of the top's
own flip-flops and the tile chain c of all eight tiles to ``scan_out[c]``.
Tiles k and k+4 form group k, and the top's own flip-flops belong to group 0.
A chain crosses to the next group only through a lockup latch. The chains of
run 024 are listed below (``msched_top.chains`` and ``msched_tile.chains`` of
the hand-off).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Value
     - Run, source
   * - Chains
     - 12, of 3,742 to 3,750 bits
     - run 024, ``msched_top.chains``
   * - Top scan flip-flops
     - 6,020 in 24 segments of 250 to 251
     - run 024, ``msched_top.chains``
   * - Tile chains
     - 12 a tile, of 405 to 406 flip-flops
     - run 024, ``msched_tile.chains``
   * - Lockup latches
     - 36
     - run 024, ``msched_top.chains``
   * - Gate-level load, capture and unload
     - SCAN PASS on the 12 chains of each level, 44,988 flip-flops in the
       top's chains
     - run 024 record, section 3, and the chain files

``test_mode`` and ``scan_en`` change only while ``clk`` is stopped low, and
``clk`` stays low for at least 2 ns after a change. The tester sequence is
listed below, with N the length of the longest chain ("Zhytomyr-SCH Scan
Chains and Test Sequence", section 3, and specification, section 8.3).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Step
     - Action at the pins
   * - Entry
     - ``rst_n`` low for 8 ``clk`` cycles and ``ring_rst_n`` low for at least
       four ``ring_clk`` cycles with ``ring_clk`` running, then both released
       for 24 more ``clk`` cycles in the functional mode, with
       ``scan_clk0_out`` and ``scan_clk3_out`` low. With ``clk`` stopped low,
       ``test_mode`` and then ``scan_en`` are raised, and ``ring_clk`` is held
       low.
   * - Load
     - N rounds of four ``clk`` edges at 1.25 ns, which shift groups 0, 1, 2
       and 3 in turn. ``scan_in`` is applied before the first edge of a
       round. The first edge raises ``scan_clk0_out`` alone.
   * - Capture
     - After a complete round, with ``clk`` stopped low, ``scan_en`` is
       lowered. One ``clk`` pulse lowers every group clock, the next raises
       all four (the capture edge), ``scan_en`` is raised, and three more
       pulses return the sequencer to S0.
   * - Unload
     - N rounds as for a load, starting with group 0. ``scan_out`` is
       sampled before each next round, with ``clk`` stopped low in S0, while
       the next pattern is shifted in.
   * - Exit
     - With ``clk`` stopped low, ``test_mode`` and ``scan_en`` are lowered,
       and ``rst_n`` and ``ring_rst_n`` are pulsed.

The sequence is run by the ``testmode`` test of ``tb/msched_tb.sv``
(``run_testmode``). The capture steps are also written as ``capture``
records in the chain file.

8 Open Items
============

``signoff/pending`` is empty. Run 029's rebuild of the current RTL at
c40a14c missed the flat clock skew at SS (``clk`` and ``scan_clk0``
103.3 ps, ``scan_clk1`` 104.5 ps, against 100 ps); run 030 redid the top's
ECO at 6505eda with its clock session (section 5), and its ``make checks``
passed: ``clk`` 75.4 ps, ``scan_clk0`` to ``scan_clk3`` 60.9, 50.1, 45.5
and 44.5 ps at SS in shift, insertion 525.9 ps and at most 677.2 ps (run 030
record, section 5). Release 1.0 (run 024 at ffe57f6) read 79.3 ps for
``clk`` and ``scan_clk0``.

What else stays thin or open is listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - Item
     - Figure
     - Run, source
   * - Top parasitics of the final database
     - The final database, which ``flow/top/final_abstract.tcl`` rebuilds
       from DEF, read with its own SPEF leaves 40,034 drivers unannotated
       and 4,771 partial: the SPEF's names that hold '/' are not found. The
       top's view sessions read their SPEF so. The ECO reads the routed
       database's own extraction whole (60 drivers unannotated: dummy
       clock loads and port buffers; in run 030 no net name missing), and
       flat timing and the model check's netlist side read theirs whole.
       The ECO's databases keep the netlist's module hierarchy, through
       which those names are found, and the DEF does not. Swapping the
       tiles' master on the last ECO database instead left 64 drivers
       unannotated and none partial in a scratch test; not yet applied,
       and the top's views of the current inputs are not fit to hand off
       until it is.
     - run 027 record, section 4; run 030 record, section 3
   * - Flat hold inside the tiles at FF
     - +2.0 ps in shift and capture and +3.7 ps in func, against +3.5 ps
       in the tile's own sign-off (release 1.0: +0.6 ps)
     - run 030, ``make checks``
   * - Early timing of the released tile's fast Liberty model (release
       1.0)
     - The release-1.0 fast view reads early paths out of the tile 8.5 to
       19.6 ps late against the netlist at the bounds of section 1.2. The
       views of the current inputs are anchored to each corner's analysis
       (section 1.2), and the top's ECO reads them without a derate; they
       are not yet in a release.
     - run 026 record, sections 2 and 4

The release-1.0 views were written by ``write_timing_model`` from the late
analysis at every corner, with the SDC's 5 fF inside each arc and the clock
port at 0 ps of transition (run 026 record, section 2). A chip that times
the release-1.0 tile from its fast view reads hold on paths out of the tile
optimistically by up to about 20 ps, and must allow for that margin itself.

**View constraints against sign-off.** The views are written from the
functional SDC less ``set_driving_cell`` and ``set_load``, with the bounds
of section 1.2 as input transitions; sign-off times the ports with the
specification's BUFx2 and 5 fF. The writer sets the SDC's port delays
aside, so the models carry arcs and constraints, not the port budgets'
slack. The sessions that write the top's views print the worst hold of the
view constraints themselves: the functional budget of the scan inputs,
a minimum input delay of 0 at the mean clock arrival, read there without
the BUFx2 on OpenROAD's extraction, gave -12.3 ps at SS on scan-input paths
on the working build of run 026 (-42.7 ps in release 1.0's sessions), and
-9.9 ps with the BUFx2 put back (run 026 record, section 6). That reading
is not a property of the models.

The other checks that stood in ``signoff/pending`` in earlier runs are listed
below with their run 024 figures.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - Class
     - Figure, run 024
     - Run, source
   * - ``msched_top:clocks:slew/*``
     - 32.0 ps against 60 ps at TT, 0 of 6,027 clock pins over
     - run 024, sign-off report of ``msched_top-func``
   * - ``msched_top:record:*``
     - ``runs/signoff.csv`` written by the four runs of run 024, RECORD
       PASS on the four reports
     - run 024 record, section 2
