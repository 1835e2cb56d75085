=====================================================================
Run 026: Timing Models Traced and Anchored, and a Clean Rebuild
=====================================================================

1 Why
=====

Release 1.0's fast Liberty view of the tile read early paths out of the
tile about 30 ps late (run 022 record, section 3), the top's ECO took the
tiles' early arcs at 0.85 of the model in its place (``flow/top/eco.tcl``),
and the sessions that write the top's views printed worst hold of -42.7,
-37.0 and -35.1 ps (run 025 record, section 3). A ``make signoff`` from a
clean checkout at 15cfecc also failed once in the top's gate-level scan
simulation, when Verilator stopped with an internal error. This record
gives the trace of the model's early gap, the changes that followed, and
the clean rebuild that took them.

2 Trace of the tile model's early gap
=====================================

What was read: the model writer's source, OpenSTA's
``search/MakeTimingModel.cc`` (``MakeTimingModel::saveSdc``,
``findClkedOutputPaths``, ``MakeEndTimingArcs::visit``,
``makeGateModelTable``); the tile's view session
(``flow/tile/write_views.tcl`` of 15cfecc); and scratch sessions on the
routed tile of the working build (tile inputs unchanged since 15cfecc, so
the same tile as runs 024 and 026). The report lines are in
``runs/reports/026_model_trace.txt``; the section numbers below are that
file's.

Findings, each with its evidence:

- **The writer takes the late analysis for every clock-to-output arc.**
  ``findClkedOutputPaths`` merges every path's arrival at an output into
  a rise/fall, min/max table and writes ``delays.value(output_rf,
  min_max_)`` with ``min_max_`` set to ``MinMax::max()`` in the
  constructor. The arc is the latest of all paths to the pin; the early
  analysis is never written. Cause found.
- **Early and late differ by 6 to 12 ps without derates.** At FF, with
  the SDC's derates unset, ``pm_port[39]`` arrives at 221.4 ps late and
  210.8 ps early for a rising output (file section 2). The same register
  and path give both; the difference is the min and max pin capacitances
  of the library (8.2 against 7.6 fF at the ``clk`` port, section 1) and
  the slews that follow. Over every output of the tile, the fast view
  anchored to the early analysis at 5 fF reads 4.7 to 16.3 ps below the
  writer's late table (section 6).
- **The derates are set aside by the writer, not applied.** ``saveSdc``
  moves the SDC's derating factors (with the port delays) to a backup
  before timing. This is why run 023 found the same tables with and without
  the derates. The user's derates apply to the model's arcs as to any cell.
  Ruled out as a cause.
- **The view constraints' 5 fF load was inside every arc.** The writer
  in this build does not set the port loads aside: the late arrivals that
  a session timed with the SDC's 5 fF on the outputs matched the writer's
  tables at the pins' own loads within 0.5 ps. Each arc's table then adds
  the user's load on top of the 5 fF. Removing the load from the view
  constraints moved the fast view's early arcs by about 6.5 ps at 5 fF
  (section 5, a against b). Cause found.
- **The table misses the port wire's delay under the user's load.**
  The writer's table is the driver's delay against the total load, with
  the arrival at no load added. The netlist also charges the port's own
  wire with the external load: at SS ``pm_port[31]`` reads 429.9 ps at
  5 fF on the netlist and 427.4 ps on the writer's table (section 3). Late
  arcs of the slow and typical views were up to 3.5 ps early (optimistic),
  and the fast view's early arcs up to 3.3 ps early (pessimistic), against
  the netlist at 5 fF (section 5 b). Cause found.
- **The clock's input transition.** The view session had no driving cell
  and no input transition, so the tile's ``clk`` port switched in 0 ps;
  30 ps at the port delays every arc by about 6 ps (section 2). A model
  written at 0 ps reads early against a top that gives a real slew: the
  opposite sign to the gap, and part of why the gap at the top was
  smaller than the sum of the causes above.
- **Worst of several paths.** ``pm_port[39]`` has one register behind it,
  so its early gap is not a choice between paths; on pins with several
  (``pm_match``, ``scan_out``), the late arc is the slowest path's.
- **Clock tree path arcs.** The writer adds ``min_clock_tree_path`` and
  ``max_clock_tree_path`` arcs on ``clk`` and ``ring_clk`` (119.7 and
  146.9 ps rising at FF). OpenSTA applies them to the model's setup and
  hold arcs when the model's clock is ideal: ``wld_valid``'s written
  hold of 65.6 ps read as -81.3 ps (65.6 - 146.9) and its setup of
  -52.8 ps as 67.0 ps (-52.8 + 119.7) in a first check session whose
  clocks were ideal (section 4). With propagated clocks, as the view
  constraints have once the tree is built, the model's setup and hold
  equal the netlist's to 0.1 ps (section 5). No change was needed.

The release-1.0 views, read against the netlist in the check's
environment (5 fF, clock transition 25/20/15 ps at SS/TT/FF), put the fast
view's early arcs 8.5 to 19.6 ps later than the netlist's, and the slow
view's late arcs 2.2 to 10.0 ps later (section 5 a).

Also found in these sessions, not a cause of the gap: a ``set_load``
given after the block had been timed left the net without the SPEF's
parasitics (the report then shows the set load as the net's whole
capacitance and no wire delay; section 3), and ``set_load 0`` after an
earlier ``set_load 5`` left the arrival unchanged (214.17 ps before and
after, in a session whose SDC set 5 fF). Reading the SPEF again after the
load restores the wire (section 3, second block). The view writer and the
model check set their loads accordingly.

3 Changes
=========

- ``flow/common/view_model.tcl`` (new), used by both levels' view
  writers: the boundary environment (input transitions of the clock ports
  and of the other inputs, by level and corner) and the anchoring of each
  view. Every view is written by ``write_timing_model`` into a writer
  folder, the session then times every output's late and early arrival
  with no load and with the stated 5 fF (the SPEF read again after the
  load), and ``scripts/anchor_model.py`` moves each clock-to-output table
  so that it reads, at the pin's own load plus 5 fF, the early arrival
  (fast view) or the late arrival (slow and typical views). The driver's
  load term between the table's points is kept. The writer's late arcs at
  no load are checked against its tables first (0.5 ps), so an arrival
  timed otherwise than the writer timed it stops the view.
- ``flow/tile/write_views.tcl``, ``flow/top/write_views.tcl``: the view
  constraints leave out ``set_load`` as well as ``set_driving_cell``, take
  the environment's input transitions, and are written one file a corner
  (``msched_tile_slow.views.sdc`` and so on), which the hand-off carries.
- ``flow/top/eco.tcl``: the 0.85 early derate of the tiles' arcs is gone;
  the hold repair reads the anchored fast view as it stands.
- ``scripts/model_check.py`` and ``scripts/model_check.tcl`` (new), run by
  ``make model-check`` at the end of ``make handoff``: each view of both
  levels at SS, TT and FF against the level's netlist and SPEF (the rule is
  in the integration notes, section 1.2). ``tests/checks/model_case``
  runs it in CI on a hand-written block, where it must pass on good views
  and fail on a view with one arc scaled by 1.10 and on a missing view.
- ``scripts/scan_shift_sim.py``: Verilator verilates on one job
  (``--verilate-jobs 1``) and builds and simulates on ``--jobs``
  (``--build-jobs 2 --threads 2`` in ``make scan-checks``). Verilator
  issue 7194 ("Internal Error in V3TSP ("No unmarked edges found in tour")
  with ``--threads > 1`` and ``-j > 1``", open) reports the fault only
  where both are over one; the Verilator manual ("verilator Arguments")
  gives ``-j`` as setting both ``--build-jobs`` and ``--verilate-jobs``,
  and ``--verilate-jobs`` as the parallelism of the verilation stage.
- ``flow/top/config.mk``: ``die_area.py`` runs only outside the clean
  goals, and a failure stops make (it printed a traceback in ``clean_all``
  of a clean build, where the tile's placed views do not exist). Given a
  missing LEF it now stops make with ``die_area.py failed``; the log of run
  026's clean build holds no traceback.
- ``flow/top/pin_procs.tcl`` (the procedures of ``pin_place.tcl``, moved):
  ``spread_pins`` rejects a spacing option other than ``step`` and
  ``-even`` (FLW-0013). ``tests/checks/spread_pins_option.tcl`` calls it
  with ``-evn``; run against 15cfecc's procedures it printed
  ``FAIL spread_pins -evn: expected to reject, got: invalid command name
  "NULL"`` and ``SPREAD_PINS FAIL``, and against the new ones
  ``SPREAD_PINS PASS``. CI runs it.
- ``flow/common/view_model.tcl`` (0aed31a, after the clean rebuild of
  section 7 had started at 3f5f969): the views are written and anchored at
  bounds of the boundary instead of one stated transition and 5 fF
  (section 4).

4 Bounds of the boundary
========================

A scratch session on the working build's routed top after its ECO (the
same inputs as 3f5f969 but for the tile views, which came from 2e1439b)
measured what the top gives the tiles' pins at each corner
(``runs/reports/026_top_boundary.txt``). At SS the tiles' ``clk`` pins see
28.6 to 56.4 ps of transition, ``ring_clk`` 25.2 to 33.0 ps, ``wld_data``
16.0 to 48.2 ps, ``test_mode`` 325.7 to 810.3 ps and ``scan_in`` up to
388.6 ps; the tiles' output nets carry 0.8 to 34.3 fF. The single stated
environment of 3f5f969 (clock 25/20/15 ps, data 40/30/20 ps, 5 fF) did not
match that: a clock-to-output arc moves by about 0.2 ps for each ps of
clock transition and, away from 5 fF, by the port wire's share of the load.

0aed31a writes each view at bounds that enclose the measured boundary, on
the side that is pessimistic for the check its corner serves (integration
notes, section 1.2), per port group: the clock transition of the arcs and
of the constraints, the other inputs' transition, and each output group's
load. The model check measures the top's boundary again at every corner
and fails when it leaves the bounds.

Checked on the working build's tile (scratch views of 0aed31a, model check
of 0aed31a): MODEL_CHECK PASS at SS, TT and FF. Every judged
clock-to-output, setup and hold figure equalled the netlist's within
0.1 ps; the tile's ``test_mode`` setup and hold, which the top holds
constant in every mode, differed by up to 2.9 ps at the 820 ps transition
bound and are reported, not judged. The anchoring moved the slow view's
tables by +3.2 to +15.3 ps and the fast view's by -20.7 to -6.8 ps
against the writer's. The check's own case
(``tests/checks/model_case/run_case.py``) passed its good views and failed
on the scaled arc (``q1 from clk (rise) model 94.4 ps, netlist 85.9 ps:
optimistic by 8.6 ps``) and on the missing view. The top's views of
0aed31a were written on the working build (the fast view anchored: 1,098
tables moved by -15.9 to -3.6 ps); the top's model check of 0aed31a was
not run to its end before the stop.

5 The top's scan simulation
===========================

The settings of section 3 built and passed the top's gate-level scan
simulation twice on the working build's routed top after its ECO, once
through ``make scan-checks`` and once by the same ``scan_shift_sim.py``
command into a folder of its own, side by side (2 build jobs and
2 simulation threads each), while the clean rebuild of section 7 ran its
top flow on the same machine:

.. list-table::
   :header-rows: 1

   * - Run
     - Verilation (report)
     - Build and verilation (script)
     - Simulation
     - Result
   * - ``make scan-checks``
     - 866.0 s wall (conversion 293.1 s, C++ build 531.3 s)
     - 873 s
     - 1,696 s
     - SCAN PASS, 12 chains, no unknown bit
   * - second run
     - 826.7 s wall (conversion 268.1 s, C++ build 519.5 s)
     - 834 s
     - 1,664 s
     - SCAN PASS, 12 chains, no unknown bit

The manual run of the issue's figures (-j 2 and --threads 2, 720 s build
and 1,397 s simulation) ran on a quieter machine, so these figures do not
separate the cost of one verilation job from the load of the rebuild. The
whole top scan check took 44 min 22 s and 41 min 38 s. In ``make signoff``
the scan checks run beside the two top sign-off runs and are waited for
with them, so the simulation sits on the critical path only if it takes
longer than the top's sign-off runs (section 7 gives the clean rebuild's
times).

6 The top view sessions' hold reading
=====================================

The sessions that write the top's views print the worst slack of the view
constraints. On the working build's routed top with the release-1.0 view
constraints (the functional SDC less its driving cells), at SS, the worst
hold was -12.3 ps, from ``scan_in[7]`` into the scan input of
``u_mod_match/weight[489]``, and the next two paths also start at scan
inputs (-11.8 and -10.8 ps); the first path of another kind had +5.8 ps
(``runs/reports/026_top_view_hold.txt``). Release 1.0's -42.7 ps was read
on run 024's database and was not read again here. The cause: the
functional SDC budgets the scan inputs with a minimum input delay of 0 at
the mean clock arrival, and the view session times them without the
specification's BUFx2 (left out because the writer would count it into
every arc) on OpenROAD's own extraction. With the BUFx2 put back the same
path read -9.9 ps; the rest of the gap to sign-off's own reading was not
traced. The model does not carry these slacks: the writer sets the port
delays aside, and the scan inputs' hold arcs are the constraints of the
paths, not their slack. The view constraints are therefore kept, and the
integration notes say which constraint differs from sign-off and what the
model carries. The 0aed31a session at FF printed -44.2 ps; its path was not
read.

7 Clean rebuild
===============

A fresh clone of 3f5f969 was built with ``FLAT_JOBS=2 make signoff``,
``build/`` linked to an empty cache folder, started at 13:59:58. The
tile's sign-off runs gave SIGNOFF PASS for ``msched_tile-func`` and
``msched_tile-shift`` (27 checks passed each). The top's ECO read setup
+57.3 ps and hold +4.2 ps in its last session. The top's sign-off runs and
the scan checks started at 16:41 and ended at 17:24 and 17:21.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Failed
   * - ``msched_tile-func``
     - SIGNOFF PASS, 27 passed
     - none
   * - ``msched_tile-shift``
     - SIGNOFF PASS, 27 passed
     - none
   * - ``msched_top-func``
     - SIGNOFF FAIL, 28 passed
     - electrical: ``slew/func/SS``, ``slew/shift/SS``, ``slew/capture/SS``,
       1 pin over, ``u_port_buf_s318_871/A`` at 0.3202 ns (at most 0.32)
   * - ``msched_top-shift``
     - SIGNOFF FAIL, 28 passed
     - electrical, the same pin and figure

Top figures from ``msched_top-func``'s report: setup +58.1 ps at SS
(run 024: +62.4 ps); hold +4.2 ps at FF and +33.6 ps at SS in func, +4.2 ps
at FF in shift and capture (run 024: +5.9 ps at SS and +7.0 ps at FF);
clock-pin slew 31.9 ps; power 83.69 mW functional and 50.53 mW shift; IR
drop 1.42%; cell area 6,182.9 um2; wire 679,501 um. Global route without
overflow (770,547 um), detailed route with 0 violations. The slew miss is on the
thin margin that release 1.0 listed (0.3181 ns then, on another crossing):
the tile views of 3f5f969 and the ECO without the derate changed the top's
repair and routing (ECO cells 21/0/190/0/0/5 against run 024's
39/0/278/0/0/4). It stands in ``signoff/pending``. ``scripts/check_record.py``
printed RECORD PASS on the four reports, and ``runs/signoff.csv`` is the file
that the run wrote. The top's gate-level scan simulation passed a third
time with the settings of section 3 (885 s build, 1,458 s simulation,
12 chains), three minutes before the top's sign-off runs ended, so it was
not on the critical path of ``make signoff``.

``make checks`` (``make signoff`` exited with status 2 at 18:00, after
4 h 00 min):

- Flat timing at SS passed in every mode (setup +41.6 ps inside the tiles,
  hold +14.5 ps). At FF hold fails by 0.5 ps in func, shift and capture
  across the tile boundary, ``u_tile4/u_match_ctl.pm_port[25]`` to
  ``gen_module[4].u_gnt_fmt/result_port[25]`` (run 024: +6.8 ps with the
  0.85 derate); hold inside the tiles +0.6 ps. The ECO's last session read
  +4.2 ps on the anchored fast view, but it reads the top's SPEF into the
  database (section 8).
- Flat clocks: every tile run passed; at the top, skew of ``clk`` in func
  and of ``scan_clk0`` in shift and capture 107.9 ps at SS against 100 ps
  (run 024:
  79.3 ps), latest ``u_mod_match/gen_first[1].gen_second[3].gen_pair.im_first_wins[1]``
  at 540.9 ps, earliest ``u_tile0`` grant-tree registers at 433.0 ps; not
  traced. Insertion within its limits (``clk`` 540.9 ps, ``scan_clk0``
  679.9 ps).
- The scan checks passed (above), and so did the cell mix (top hold
  buffers 381.9 um2, 6.18% of cell area; tile 5.07%) and the iteration
  figures.

Both misses stand in ``signoff/pending`` as ``flat_timing`` and
``flat_clocks``, with the crossing slew row.

The routed top after its ECO is in ``doc/images/msched_top_routed_run026.png``
(``make top-routed-picture`` on this rebuild's database; the README's
picture stays release 1.0's, run 024).

9 What stays open
=================

- Release 1.1 is not declared. A clean ``make signoff`` at the current
  inputs, ``signoff run --release``, ``make handoff`` with the model check,
  and ``make load-views`` remain.
- The top's SPEF read into OpenROAD's database leaves most of its wires
  unannotated (section 8). The top's view sessions and the ECO must read
  whole parasitics before the top's views and its hold repair can be
  trusted; the hold miss of section 7 may come from it. Not traced.
- The crossing slew (0.3202 ns at SS) and the flat clock skew (107.9 ps)
  of run 026.
- The bounds of 0aed31a were taken from the working build's top read
  through that database, whose parasitics were mostly missing (section 8);
  the model check's own boundary reading on the Verilog netlist put some
  tile inputs outside them (``wld_data`` 233.3 ps and ``slot_start``
  533.4 ps at SS against bounds of 50 and 40 ps). The bounds must be taken
  again from a whole reading.
- Run 022's ``tie_first[0]`` difference is explained only as likely
  (section 8).

8 The top's parasitics in OpenROAD's database network
=====================================================

The first model check of the top's views of 0aed31a (scratch, working
build) failed on 3,298 items: clock-to-output arcs of ``gnt_data`` and
other output groups optimistic at SS and TT and too pessimistic at FF, and
the top's boundary of the tiles outside the tile's data bounds
(``wld_data`` up to 233.3 ps at SS against a bound of 50 ps, ``slot_start``
533.4 ps). The scratch measurement of section 4 had read at most 48.2 ps
for ``wld_data``. Reading the same SPEF back (written by the top's view
session from the working build's final database,
``runs/reports/026_top_spef_annotation.txt``):

- in OpenROAD's database network (``read_db`` of the final database, then
  ``read_spef``), 40,655 drivers were left unannotated and 4,783 partly
  annotated; the net into ``u_tile2/wld_data[73]`` had no wire
  capacitance;
- in the Verilog network (``read_lef``, ``read_verilog`` of the netlist that
  the same session wrote, ``link_design``, ``read_spef``), 62 drivers were
  unannotated and none partly; that net carried 16.30 fF of wire.

So every session that reads the top's SPEF back into the top's database
times most of the top's nets without their wires: the top's view sessions,
the scratch boundary measurement of section 4, and the ECO sessions, which
read the extraction of ``flow/top/extract.tcl`` into the database
(``flow/top/eco.tcl``); this was not measured in the ECO's own sessions.
Flat timing (``scripts/flat_timing.tcl``, OpenSTA's Verilog network, which
checks the annotation) and the model check's netlist side read the SPEF
whole. This is also the likely cause of run 023's difference on
``u_mod_match/tie_first[0]``: the flat check (OpenSTA, Verilog netlist,
sign-off's SPEF) put it at 535.9 ps and a top-only reading in OpenROAD's
database network of the same SPEF at 507.6 ps; the long leaf wire would
have had no parasitics in the second. Run 022's database was not read again,
so that is not proven. The tile's own database reads its SPEF whole (the
tile's clock path to ``pm_port[39]`` is the same to 0.01 ps in both
networks, and the tile's sessions report no unannotated driver but the
dummy clock loads).

The cause inside the database network (names of the hierarchical
instances, ``SYNTH_HIERARCHICAL``, against the SPEF's) was not traced. Not
mended in this run: the top's view sessions and the ECO still read their
SPEF into the database, so the top's views of 0aed31a are not fit to hand
off and the ECO repairs on partial parasitics. Sign-off reads its own
extraction and judges the result.
