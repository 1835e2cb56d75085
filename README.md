# Zhytomyr-SCH crossbar scheduler

Zhytomyr-SCH is the cell scheduler of a 12.8 Tb/s fabric chip. Every 18-cycle
slot (20 ns at 900 MHz) it matches 128 inputs to 128 outputs, one 256-byte
cell per port, by module-first matching with longest-queue-first selection.
The top level `msched_top` sums the reported queue weights of eight input
modules, runs an 8x8 module match, and hands each of eight hardened
`msched_tile` tiles the 16x16 port weights of its module for a
request-grant-accept port match. The block is implemented in ASAP7 with
OpenROAD-flow-scripts.

![Routed top](doc/images/msched_top_routed.png)

The routed top after its ECO (run 030, written by `make top-routed-picture`):
eight tiles in two rows with the north row mirrored, on the core's south and
north edges, and the 55 um spine between them holding the west-end units, the
receivers and grant formatters of each column, and the module match at the
centre. The routed tile of run 029, which run 030 kept (written by the tile
flow's `eco_picture`), is in `doc/images/msched_tile_routed.png`.

**Release 1.0 is signed off; release 1.1 is not.** Since release 1.0 the
RTL has changed in its register crossings (see "RTL freeze" below). Run
029 rebuilt both levels of that RTL with the flow at c40a14c, and run 030
redid the top's ECO at 6505eda with a first session that delays tile clock
pins (records in `runs/`): **SIGNOFF PASS** for `msched_tile-func` and
`msched_tile-shift` (run 029) and for `msched_top-func` and
`msched_top-shift` (run 030), `scripts/check_record.py` passed, and `make
checks` passed, the flat clock skew at SS included (`clk` 75.4 ps, shift
clocks at most 60.9 ps, against 100 ps). `signoff/pending` is empty.
Margins that stay thin: the worst crossing slew reads 0.3197 ns against
0.32 ns at SS, flat hold at FF is +2.0 ps inside the tiles, and the tile's
own hold is +3.5 ps at FF. Release 1.1 is not declared (see "Toward release
1.1"). Release 1.0 is described below; its tile fast Liberty view reads
early paths late (`doc/integration.rst`, sections 1.2 and 8).

**RTL freeze.** The RTL was frozen at commit 310391d, release 1.0's RTL.
It has changed since only in the register crossings of `top_csr` and
`tile_csr` (743fd9e, f540f8c, f1e18ee): the core loads configuration from
its own copy, which the synchronized toggle loads, and the snapshot
handshake follows the interface specification, sections 6.6, 6.7, 7.1,
7.2 and 8, when one domain is reset alone. The tile bench's `crossing` run
tests it (each of its three parts fails on 310391d's RTL), and the top
bench's `reset_core` scenario runs configuration writes and a snapshot
over core resets inside a ring reset. f1e18ee is the last change to `rtl/`. Line and branch
coverage is 100% at both levels and is judged in CI. The outlines at
freeze are given below and stand as goals in the sign-off configurations.
A later RTL change needs a reason from a report, a review or a failing
test, recorded in `runs/`.

| Level | Width | Height | Die area | Run |
|---|---|---|---|---|
| `msched_tile` | 67.367 um | 132.574 um | 8,931.1 um2 | 008 |
| `msched_top` | 309.096 um | 309.150 um | 95,557.0 um2 | 009 |

The top's outline has changed since, without an RTL change: run 011 gave it
a 50 um spine for its horizontal wiring, and run 014 a 55 um spine, at
293.490 x 322.380 um (94,615.3 um2), inside the area goal.

## Targets and results

The table gives each target of the specification against its figure for
release 1.0 (run 024's build at ffe57f6), with the run that measured it,
and against the current RTL, which is not a release: the tile of run 029
at c40a14c and the top of run 030 at 6505eda, whose ECO redid run 029's
routed top (records in `runs/`; figures from their sign-off reports and
`make checks`). Misses are in bold.

| Target | Limit | Release 1.0 | Run, commit | Runs 029 (tile) and 030 (top, flat) |
|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C, tile | 1.111 ns | routed, sign-off: setup WNS +41.6 ps in every mode | 024, ffe57f6 (tile inputs as at d4e904a, run 010) | setup +75.3 ps at SS, every mode |
| Hold at FF, tile, every mode | 0 | +1.0 ps after the one-buffer ECO | 024, ffe57f6 (first in run 010) | +3.5 ps in every mode, no hold ECO cell |
| Core clock at SS, top's own paths | 1.111 ns | routed, sign-off after the ECO: setup +62.4 ps at SS, met in every mode and corner; hold +5.9 ps (at SS; +7.0 ps at FF) | 024, ffe57f6 | setup +55.8 ps at SS; hold +4.5 ps at FF, +9.8 ps at SS |
| Flat timing over both levels, every mode | 0 | routed top after the ECO, sign-off parasitics of both levels: setup +41.6 ps at SS; hold at FF +0.6 ps inside the tiles and +6.8 ps across the tile boundary, in func, shift and capture | 024, ffe57f6, `scripts/flat_timing.sh` | setup +55.8 ps at SS; hold at FF +2.0 ps inside the tiles (+3.7 ps func), +12.7 ps across the boundary (+15.0 ps func) |
| Slot period, sustained workload | 18 cycles | 18.000 cycles | 010, bench `workload` | 18 cycles (sign-off bench) |
| Report to first grant word | 44 cycles | 23 cycles (bench and `scripts/iteration_figures.py`) | 010 | 23 cycles |
| One iteration with mask update | 4 cycles | 4 cycles, 4 iterations a match (`scripts/iteration_figures.py`) | 5063369 | 4 cycles, 4 iterations a match |
| Mean match size, power virus | none | 15.66 of 16 pairs | 010, bench `workload` | 15.66 of 16 pairs |
| Mutants caught (top; tile) | 26 of 30 and 14 of 20 | 28 and 16 (2 and 1 proved equivalent); 29 and 19 | 024, ffe57f6, sign-off (first in CI at 84e22a9) | 29 of 30 and 16 of 20; 29 of 30 and 18 of 20 (sign-off, 96.7% and 80%; 96.7% and 90%) |
| RTL coverage, lines and branches | 90% | 100% and 100% at both levels, judged in CI | 010 | pass (sign-off coverage check) |
| Tile outline | 1:2, 52% | 67.367 x 132.574 um (1:1.97), 56.5% after routing (`scripts/cell_mix.py`) | 008, 010 | 67.229 x 132.298 um (1:1.97), 57.5% (sign-off) |
| Tile pins | short edge to spine | 264 pins on the north edge | 002, floorplan check | not read |
| SLVT share | at most 32% of instances | tile 9.8%; top 21.7% after the ECO | 024, ffe57f6, `cell_mix.py` | tile 13.4%; top 21.9% |
| Hold buffers | under 8% of cell area | tile 5.07%; top 6.07% after the ECO (374.8 um2) | 024, ffe57f6, `cell_mix.py` | tile 5.27%; top 5.72% (351.9 um2) |
| Tile instances | about 27,000 | 31,930 after synthesis (`MATCHES_IN_FLIGHT` 1) | 001, 010 | 31,729 after synthesis |
| Top instances | about 16,000 | 38,487 after synthesis | 024, ffe57f6 | 38,363 after synthesis |
| Top outline | near-square, channels at most 10 um | 293.490 x 322.380 um (1.098), channels 6.0 um, spine 55 um | 014, a36829e, floorplan check | 292.950 x 321.840 um (1.099) |
| Top pins | reports south, grants north, ring, clocks and scan-in west | 1,618 pins on their planned edges | 005, floorplan check | not read |
| Insertion delay on clk | 600 ps | tile 259.6 ps at SS; flat over both levels on the routed top: 516.1 ps at SS | 024, ffe57f6, `scripts/flat_timing.sh` | tile 257.3 ps; flat 525.9 ps |
| Insertion delay on the shift clocks | 700 ps | tile 259.6 ps; flat on the routed top: 554.3 to 664.4 ps at SS | 024, ffe57f6, `scripts/flat_timing.sh` | tile 257.3 ps; flat 593.8 to 677.2 ps at SS (shift) |
| Skew per domain | 100 ps | tile 33.3 ps at SS; flat on the routed top at SS: clk 79.3 ps (the clock sequencer's seven root registers left out), ring_clk 38.8 ps, scan_clk0 79.3 ps, scan_clk1 to scan_clk3 at most 60.7 ps, lockup latches included | 024, ffe57f6, `scripts/flat_timing.sh` | tile 44.5 ps; flat at SS: clk 75.4 ps, ring_clk 29.2 ps, scan_clk0 60.9 ps, scan_clk1 50.1 ps, scan_clk2 45.5 ps, scan_clk3 44.5 ps (shift; capture the same) |
| IR drop, functional workload | tile share 0.7%, top share 1.7% | tile 0.49% at 7.77 mW; top 1.41% at 83.7 mW, power window after the first grant message (51 slots) | 024, ffe57f6, sign-off | tile 0.44% at 8.15 mW; top 1.46% at 86.8 mW |
| IR drop, shift with random scan data | tile share 0.7%, top share 1.7% | tile 0.12% at 5.56 mW; top 0.62% at 50.5 mW | 024, ffe57f6, sign-off | tile 0.12% at 5.91 mW; top 0.67% at 53.3 mW |
| Scan chains, tile | 12 within 2% | 12 chains of 405 to 406 flops (0.25%) | 008, chain check | 12 chains of 406 to 407 flops (0.25%) |
| Scan chains, top | top segments no longer than a tile chain | 12 chains of 3,742 to 3,750 bits, longest top segment 251 against tile chains of 405 to 406, 36 latches (routed top after the ECO) | 024, ffe57f6, `scripts/check_chains.py` | 12 chains of 3,750 to 3,759 bits, longest top segment 252 against tile chains of 406 to 407, 36 latches |
| Gate-level scan load, capture and unload | every chain | tile: pass (Icarus, 8 s build and 99 s run); routed top after the ECO: pass, 44,988 flops, 36 latches, no unknown bit (Verilator, 16.4 min build and 27.2 min run) | 024, ffe57f6, `scripts/scan_shift_sim.py` | tile pass (10 s build, 104 s run); top pass (1,005 s build, 1,715 s run) |
| Tile DRC, LVS, routing | clean | 0 violations, LVS pass | 024, ffe57f6, sign-off | 0 violations, LVS pass |
| Top DRC and LVS | clean | DRC pass (0 violations) and LVS pass, after the ECO in both power-mode runs | 024, ffe57f6, sign-off | DRC and LVS pass in both power-mode runs |
| Top routing | clean | 0 violations (35 min 40 s, 14 threads); global routing without overflow (767,099 um), every crossing on M7; sign-off routing and LVS pass | 024, ffe57f6 | run 029's route: 0 violations (44 min 5 s, 14 threads), global routing without overflow (766,985 um); run 030's ECO reroutes: 0 violations |
| Crossing slew (port-buffer inputs) | 0.32 ns | 0 pins over; worst `u_port_buf_s882_1435/A` 0.3181 ns at SS, 0.248 ns at TT | 024, ffe57f6, sign-off | 0 pins over; worst `u_port_buf_s596_1149/A` 0.3197 ns at SS, 0.247 ns at TT |
| Clock-pin slew at TT | 60 ps | tile 32.2 ps; top 32.0 ps | 024, ffe57f6, sign-off | tile 38.6 ps; top 31.4 ps |

Run 026's clean rebuild at 3f5f969, before the RTL change, missed `clk`
and `scan_clk0` skew (107.9 ps), flat hold at FF across the tile boundary
(-0.5 ps) and the crossing slew (0.3202 ns). Run 028 at 681a46c missed
the crossing slew (0.3233 ns) and `scan_clk3` insertion (703.7 ps); run 029
passed both and missed `clk` skew (103.3 ps), which run 030 mends (75.4 ps).

## Sign-off

Release 1.0: `make signoff` at ffe57f6 (run 024) gave SIGNOFF PASS in all
four runs (27 passed at the tile, 29 at the top), and `make checks` passed
every script; console lines are in `runs/reports/024_signoff.txt`.

Current RTL: run 029's first build (`make tile-eco`, then `make signoff`,
at a98df1a) was stopped after its tile failed electrical; `make signoff`
at c40a14c on the same build folder redid the tile's ECO and views and the
top from its tree step, and the rest of the recipe was run by hand after a
stale pending row stopped it (run 029 record, section 2). All four runs
passed, and `make checks` failed on the flat clock skew alone.

Run 030 (`make top-eco` at 6505eda on run 029's build folder, whose tile,
tile views and routed top were up to date) redid the top's ECO with its new
clock session. Then the top's two sign-off runs with `--record`, `make
scan-checks` beside them, `scripts/check_record.py` on all four reports
and `make checks` (with `FLAT_JOBS=2`) were run as `make signoff` orders
them; the tile's
inputs had not changed, so its run-029 sign-off stands (run 030 record,
section 2). Console lines are in `runs/reports/030_signoff.txt`, and
`runs/signoff.csv` is the file that the runs wrote.

| Run | Verdict | Failed or open checks |
|---|---|---|
| `msched_tile-func` (run 029) | PASS | none (27 passed) |
| `msched_tile-shift` (run 029) | PASS | none (27 passed) |
| `msched_top-func` (run 030) | PASS | none (29 passed) |
| `msched_top-shift` (run 030) | PASS | none (29 passed) |

Not applicable in every run: frozen (the configurations freeze nothing),
antenna (the kit has no antenna rules), rebuilt (no committed view is
listed), faults (none is listed), record (written, not compared, in a
`--record` run); at the tile also macros and levels (it holds no macro).
`scripts/check_record.py` passed on all four reports, and `make checks`
passed: flat timing (hold at FF +2.0 ps inside the tiles, +12.7 ps across
the boundary), flat clocks (skew at SS `clk` 75.4 ps, from `u_tile7` at
450.5 ps to `u_tile5` at 525.9 ps; shift clocks at most 60.9 ps; insertion
525.9 ps and at most 677.2 ps), chains, gate-level scan, cell mix and
iteration figures (run 030 record, section 5).

## Toward release 1.1 (not released)

Since release 1.0 the register crossings, the timing models, the hand-off
check and the top's pin placement have changed (records of runs 026 to
028):

- The register crossings of `top_csr` and `tile_csr` (RTL freeze
  paragraph above); the tile bench has a `crossing` run.
- The top's crossing pins stand 0.5 um or more from every M7 supply strap
  (`flow/top/pin_procs.tcl`, `flow/top/floorplan_geometry.tcl`).
- The tile's clock tree is built of SLVT buffers (`flow/tile/config.mk`):
  on the mend's placement the LVT tree gave a mean `clk` arrival of 273.1 ps
  at SS after the tree step, the SLVT tree 239.0 ps (run 029 record).
- The top's clock trunk and ring balance lead the tiles by the patched
  tile's mean `clk` and `ring_clk` arrival at SS, which the tile flow
  measures on its own SPEF (`make tile-latency`, `msched_tile.latency`),
  in place of figures set by hand in `flow/top/config.mk`.
- The top's ECO begins with a clock session (`flow/top/eco.tcl`,
  `flow/top/clock_windows.tcl`): on the routed extraction at SS it measures
  each clock's register window in func, shift and capture, with each tile's
  registers at its pin's arrival plus the tile's arrivals from a pin driven
  as the top drives it (`msched_tile.pin_latency`), and puts BUFx2 cells
  ahead of tile clock pins until every clock's skew is within 80 ps. The
  trunk balance before routing had left `clk` at 103.3 ps of flat skew,
  since its tile latency includes the tile SDC's BUFx2 input delay (33 ps)
  and it works on placement parasitics (run 030 record, section 3).
- The tile ECO splits a net whose load slew exceeds 300 ps at SS or FF
  (`flow/tile/eco.tcl`): the flow's setup repair of the scan enables,
  which sign-off holds by case analysis, had left 97 SE pins on one buffer
  at 0.3408 ns at FF (run 029 record, section 5).
- The tile flow estimates parasitics before each ring balance round,
  writes an unchanged tile when no hold endpoint needs repair, joins a
  synchronizer pair that a scan chain split, and never stitches the ring
  run between a synchronizer's two stages.

- Every Liberty view of both levels is written at bounds of its boundary
  that are pessimistic for the check its corner serves, and anchored to its
  corner's analysis: the fast view to the early analysis, the slow and
  typical views to the late one (`flow/common/view_model.tcl`,
  `scripts/anchor_model.py`). The release-1.0 fast view of the tile read
  early paths out of the tile 8.5 to 19.6 ps late, because the writer takes
  the late analysis for every arc and kept the SDC's 5 fF inside each arc.
- `make handoff` ends with `make model-check` (`scripts/model_check.py`):
  each view at SS, TT and FF against its netlist and SPEF, and the top's
  boundary of the tiles against the tile's bounds; the rule and its
  tolerance are in `doc/integration.rst`, section 1.2. CI runs the check on
  a small committed case, where it must catch a scaled arc and a missing
  view.
- The top's ECO no longer derates the tiles' early arcs (0.85 in release
  1.0); its hold repair reads the fast view as written.
- The top's gate-level scan simulation verilates on one job
  (`--verilate-jobs 1`), which avoids Verilator's V3TSP internal error that
  stopped one `make signoff` at 15cfecc; the same settings passed twice on
  one routed top (run 026 record, section 5).
- `die_area.py` no longer runs in the clean goals, and a failure stops
  make; `spread_pins` rejects an unknown option (FLW-0013), seen to fail in
  `tests/checks/spread_pins_option.tcl`, which CI runs.

Release 1.1 is not declared: no `signoff run --release`, `make handoff`
with the model check or `make load-views` has been run on the current
inputs, and the top's final database, which `flow/top/final_abstract.tcl`
rebuilds from DEF, loses the names that hold '/' when a SPEF is read onto
it (40,034 drivers unannotated in run 027; in run 030 a scratch session
found over 1,000 nets missing where the database that the SPEF was
extracted from missed none), so the top's views written from it are not
fit to hand off (`doc/integration.rst`, section 8). A scratch test in run
030 swapped the tiles' master on the last ECO database instead, which
keeps the module hierarchy, and its own SPEF then read whole; that change
is not yet made. No ECO script or patch of an
earlier layout was made obsolete by the RTL change: `flow/tile/eco.tcl`
and `flow/top/eco.tcl` are stages of every build. Release 1.0, below,
stays buildable from ffe57f6.

## Release 1.0

Release 1.0 is the hand-off of run 024's databases. Every input of the build
is as at commit ffe57f6, and `make signoff` from a clean checkout at that
commit signed both levels off (run 024). `signoff run --release` then gave
SIGNOFF PASS for `msched_tile-func`, `msched_tile-shift`, `msched_top-func`
and `msched_top-shift` on that build, with every record figure within 2% of
`runs/signoff.csv` (run 025, at 61d39af, which adds that file, the empty
pending list and records to ffe57f6). `make handoff` wrote GDS, LEF, Liberty
at SS, TT and FF, netlists, SPEF, the SDC of each mode and the chain files of
both levels, and `make load-views` loaded each once (every load passed, 0
unresolved cells, the top's GDS with 8 tile placements). Nothing stood in
`signoff/pending` at that release. Known limits are listed in `doc/integration.rst`,
section 8: the worst crossing slew is 1.9 ps under its limit at SS, flat
hold inside the tiles is +0.6 ps at FF, and the tile's fast Liberty model
reads early paths out of the tile late (8.5 to 19.6 ps in run 026's
trace), which the top's ECO covered with a derate on those arcs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, wrappers, ring stop), `tile/`, `top/` |
| `tb/` | self-checking testbenches `msched_tb` and `msched_tile_tb`, their shared helpers and the Icarus four-state check |
| `model/` | Python reference model and its self-check |
| `tests/` | vector generator and the generated vectors in `tests/cases/`; `tests/checks/`: the project checks' own bad-input cases, run in CI |
| `constraints/` | SDC of each level by mode: `func`, `shift`, `capture` |
| `flow/` | ORFS configurations and the project's Tcl and Python hooks |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, interface specification, design review, verification plan, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `scripts/` | CI driver and the project's own checks |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`, platform asap7), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.11. Nothing is
fetched from outside.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: everything CI runs (`.ci/run` calls it) |
| `make bench` | `signoff` lock, design and bench checks at both levels |
| `make mutants` | bench and mutant runs at both levels |
| `make lint` | Verilator lint with -Wall; `scripts/lint.vlt` waives its false NOLATCH on the scan lockup latch (in CI) |
| `make model vectors-check xcheck` | model self-check, vectors against the generator, four-state run |
| `make tile-place tile-views tile-early` | tile flow through placement, abstract and timing views, early sign-off |
| `make tile-route tile-eco` | tile clock tree, routing and GDS, hold ECO, hand-off views, picture and chain check of the patched tile |
| `make top-place top-early` | top flow through placement |
| `make top-route` | top clock tree and its functional repair, shift-mode lockup clocks and test-mode hold one corner a session on propagated clocks (`flow/top/mode_repair.tcl`), routing and GDS on the patched tile's views |
| `make top-eco` | clock, slew, setup and hold ECO on the routed top: a clock session at SS that delays tile clock pins until every clock's skew over the top's and the tiles' registers is within 80 ps, then the functional mode with both corners, then capture and shift one corner a session, then a last functional session that sizes up the drivers of slow inputs and repairs setup without new buffers, each on an extraction of its own database; then the final database on the tile's own abstract and its GDS, in `build/top_eco` |
| `make signoff` | every level to GDS, `signoff` at both levels in both power modes (the tile runs beside the top's build, the two top runs side by side; logs and exit codes in `build/signoff/logs`), then `make checks` |
| `make checks` | the project's own checks: chains, gate-level scan simulation, flat timing and clocks, cell mix, iteration figures |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC, view constraints and chain files of both levels in `build/handoff`, then `make model-check` |
| `make model-check` | each hand-off Liberty view against its netlist and SPEF at SS, TT and FF, and the top's boundary of the tiles against the tile's bounds (`scripts/model_check.py`, report in `build/model_check`) |
| `make load-views` | each hand-off view loaded once: LEF, Liberty, netlist and SPEF in OpenROAD with a timing report on each corner, GDS in KLayout (`LOAD_VIEWS` names another hand-off folder; not part of CI) |
| `make floorplan-check chain-check` | placed tile against its floorplan, supply and scan targets, and its chains |
| `make top-early-synth top-floorplan-check bumps-check` | the top's constraints on its netlist, the placed top against its floorplan, and the committed bump feed points |
| `make top-floorplan-synth` | the top's floorplan, pins and supply grid on the placed tile's views, from the netlist of `make top-synth`, against the same targets (in CI) |

Misses that stand open are listed in `signoff/pending`, a row each with its
figure; it is empty since run 030.

The placed top that run 017 routed failed the supply part of
`make top-floorplan-check`: the 323 buffers of the placement's resize step
had their VDD and VSS pins unconnected (646 pins) until the tree step's
`global_connect`. Every legalization of the top now ends with
`global_connect` (`flow/top/repair_legalize.tcl`).

A stage is rebuilt when the content of its inputs changes. `build/` holds all
results and is not committed.
