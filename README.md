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

The routed top after its ECO (run 017): eight tiles in two rows with the
north row mirrored, on the core's south and north edges, and the 55 um spine
between them holding the west-end units, the receivers and grant formatters
of each column, and the module match at the centre. The top after its tree
is in `doc/images/msched_top_cts.png` (run 011), the placed top of run 005 in
`doc/images/msched_top_placed.png`, and the routed tile in
`doc/images/msched_tile_routed.png`.

**The design is not signed off.** The tile is signed off: both of its whole
`signoff` runs, one for each power mode (functional workload and shift with
random scan data), gave SIGNOFF PASS, each timing all three modes (run 010,
repeated unchanged in runs 016 and 017). The top was routed again and given
a new ECO in run 017, and `make signoff` then ran its four whole `signoff`
runs and `make checks` (section "Sign-off of the top" below). Setup and
hold are met in every mode and corner of the top (setup +10.6 ps at SS),
and every project check passes, flat timing and clocks over both levels and
the gate-level scan simulation of the routed top included. What fails is
the slew at 21 hold-cell inputs at the ends of report wires (up to 0.370 ns
against 0.32 ns), the clock slew at one register at TT (61.9 ps against
60 ps), and the record check, since the runs were not recorded. The ECO's
last session has since been given a resizing step for the slew (committed
after run 017, tried only in a scratch session), so the next `make` runs the
top's ECO again. Every open item stands in `signoff/pending`.

**RTL freeze.** The RTL is frozen at commit 310391d (the last change to
`rtl/`). Line and branch coverage is 100% at both levels and is judged in CI.
The outlines at freeze are given below and stand as goals in the sign-off
configurations. A later RTL change needs a reason from a report, a review or a
failing test, recorded in `runs/`.

| Level | Width | Height | Die area | Run |
|---|---|---|---|---|
| `msched_tile` | 67.367 um | 132.574 um | 8,931.1 um2 | 008 |
| `msched_top` | 309.096 um | 309.150 um | 95,557.0 um2 | 009 |

The top's outline has changed since, without an RTL change: run 011 gave it
a 50 um spine for its horizontal wiring, and run 014 a 55 um spine, at
293.490 x 322.380 um (94,615.3 um2), inside the area goal.

## Targets and results

The table gives each target of the specification against the latest
measurement, with the run that made it (records in `runs/`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, tile | 1.111 ns | routed, sign-off: setup WNS +41.6 ps in every mode | 010, d4e904a |
| Hold at FF, tile, every mode | 0 | +1.0 ps after the one-buffer ECO (repeated in run 016) | 010, d4e904a; 016 (tile inputs as at d4e904a) |
| Core clock at SS, top's own paths | 1.111 ns | routed, sign-off after the ECO: setup +10.6 ps at SS in the functional mode, met in every mode and corner; hold +5.0 ps at SS and +9.1 ps at FF (`make signoff`) | 017, f00582f |
| Flat timing over both levels, every mode | 0 | routed top after the ECO, sign-off parasitics of both levels: setup +10.6 ps at SS, hold +0.4 ps at FF (inside the tiles); across the tile boundary +41.5 ps at SS and +6.0 ps at FF; every mode and corner passes | 017, f00582f, `scripts/flat_timing.sh` |
| Slot period, sustained workload | 18 cycles | 18.000 cycles | 010, bench `workload` |
| Report to first grant word | 44 cycles | 23 cycles (bench and `scripts/iteration_figures.py`) | 010 |
| One iteration with mask update | 4 cycles | 4 cycles, 4 iterations a match (`scripts/iteration_figures.py`) | 5063369 |
| Mean match size, power virus | none | 15.66 of 16 pairs | 010, bench `workload` |
| Mutants caught (top; tile) | 26 of 30 and 14 of 20 | 28 and 16; 29 and 19 | CI run at 84e22a9 |
| RTL coverage, lines and branches | 90% | 100% and 100% at both levels, judged in CI | 010 |
| Tile outline | 1:2, 52% | 67.367 x 132.574 um (1:1.97), 56.5% after routing (`scripts/cell_mix.py`) | 008, 010 |
| Tile pins | short edge to spine | 264 pins on the north edge | 002, floorplan check |
| SLVT share | at most 32% of instances | tile 9.8%; top 22.0% after the ECO | 008; 017, f00582f, `cell_mix.py` |
| Hold buffers | under 8% of cell area | tile 5.07%; top 5.88% after the ECO (363.1 um2) | 008; 017, f00582f, `cell_mix.py` |
| Tile instances | about 27,000 | 31,930 after synthesis (`MATCHES_IN_FLIGHT` 1) | 001, 010 |
| Top instances | about 16,000 | 38,495 after synthesis | 005 |
| Top outline | near-square, channels at most 10 um | 293.490 x 322.380 um (1.098), channels 6.0 um, spine 55 um | 014, a36829e, floorplan check |
| Top pins | reports south, grants north, ring, clocks and scan-in west | 1,618 pins on their planned edges | 005, floorplan check |
| Insertion delay on clk | 600 ps | tile 259.6 ps at SS; flat over both levels on the routed top: 509.8 ps at SS | 008; 017, f00582f, `scripts/flat_timing.sh` |
| Insertion delay on the shift clocks | 700 ps | tile 259.6 ps; flat on the routed top: 547.5 to 662.4 ps at SS | 008; 017, f00582f, `scripts/flat_timing.sh` |
| Skew per domain | 100 ps | tile 33.3 ps at SS; flat on the routed top at SS: clk 75.6 ps (the clock sequencer's seven root registers, which exchange no data with the tree's registers, left out), ring_clk 92.2 ps, scan_clk0 to scan_clk3 at most 81.1 ps, lockup latches included | 008; 017, f00582f, `scripts/flat_timing.sh` |
| IR drop, functional workload | tile share 0.7%, top share 1.7% | tile 0.48% at 7.52 mW; top 1.39% at 81.4 mW, routed after the ECO | 010; 017, f00582f, sign-off |
| IR drop, shift with random scan data | tile share 0.7%, top share 1.7% | tile 0.12% at 5.56 mW; top 0.62% at 50.6 mW, routed after the ECO | 010; 017, f00582f, sign-off |
| Scan chains, tile | 12 within 2% | 12 chains of 405 to 406 flops (0.25%) | 008, chain check |
| Scan chains, top | top segments no longer than a tile chain | 24 segments of 250 to 251 flops, two a chain, against tile chains of 405 to 406; 12 chains of 3,742 to 3,750 bits, 36 latches (routed top after the ECO) | 016, effe512; 017, f00582f, `scripts/check_chains.py` |
| Gate-level scan load, capture and unload | every chain | tile: pass (Icarus, 111 s); routed top after the ECO: pass, 44,988 flops, 36 latches, no unknown bit (Verilator, 15 min build and 27 min run); run 016's routed top: pass with Verilator and with Icarus (3 h 8 min) | 017, f00582f, `scripts/scan_shift_sim.py` |
| Tile DRC, LVS, routing | clean | 0 violations, LVS pass | 010 |
| Top DRC and LVS | clean | DRC pass (sign-off's deck on 198 of the die's 990 windows, judged rules) and LVS pass, after the ECO in both power-mode runs | 017, f00582f, sign-off |
| Top routing | clean | 0 violations after 15 detailed iterations (49 min 29 s, 10 threads); global routing without overflow; each of the ECO's four routing passes ended at 0; sign-off routing and LVS pass | 017, b927a44 (route), f00582f (ECO) |

## Sign-off of the top

`make signoff` at f00582f ran the four whole `signoff` runs on the tile and
on run 017's routed top after its ECO, then `make checks` (at b14262d).
Console lines are in `runs/reports/017_signoff.txt`.

| Run | Verdict | Failed or open checks |
|---|---|---|
| `msched_tile-func` | PASS | none |
| `msched_tile-shift` | PASS | none |
| `msched_top-func` | FAIL | electrical, open (21 slew pins at SS, 2 at TT); clocks (one clock pin at 61.9 ps at TT against 60 ps); slack only on run 016's pending row, which had nothing left to cover; record (the runs were not recorded) |
| `msched_top-shift` | FAIL | the same |

Every other check passed in both top runs: lock, design, bench, coverage,
mutants, gatesim, equiv, rtl, structure, crossings, size, placement,
macros, grid, routing, drc, lvs, parasitics, corners, power, ir,
constrained, exceptions, sdc, levels and goals; antenna is N/A (the kit has
no antenna rules). The hand-off views of both levels were built from these
databases by `make handoff`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, wrappers, ring stop), `tile/`, `top/` |
| `tb/` | self-checking testbenches `msched_tb` and `msched_tile_tb`, their shared helpers and the Icarus four-state check |
| `model/` | Python reference model and its self-check |
| `tests/` | vector generator and the generated vectors in `tests/cases/` |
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
| `make model vectors-check xcheck` | model self-check, vectors against the generator, four-state run |
| `make tile-place tile-views tile-early` | tile flow through placement, abstract and timing views, early sign-off |
| `make tile-route tile-eco` | tile clock tree, routing and GDS, hold ECO, hand-off views, picture and chain check of the patched tile |
| `make top-place top-early` | top flow through placement |
| `make top-route` | top clock tree and its functional repair, shift-mode lockup clocks and test-mode hold one corner a session on propagated clocks (`flow/top/mode_repair.tcl`), routing and GDS on the patched tile's views |
| `make top-eco` | slew, setup and hold ECO on the routed top: the functional mode with both corners, then capture and shift one corner a session, then a last functional session that sizes up the drivers of slow inputs and repairs setup without new buffers, each on an extraction of its own database; then the final database on the tile's own abstract and its GDS, in `build/top_eco` |
| `make signoff` | every level to GDS, `signoff` at both levels in both power modes (the tile runs beside the top's build, the two top runs side by side; logs and exit codes in `build/signoff/logs`), then `make checks` |
| `make checks` | the project's own checks: chains, gate-level scan simulation, flat timing and clocks, cell mix, iteration figures |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and chain files of both levels in `build/handoff` |
| `make load-views` | each hand-off view loaded once: LEF, Liberty, netlist and SPEF in OpenROAD with a timing report on each corner, GDS in KLayout (`LOAD_VIEWS` names another hand-off folder; not part of CI) |
| `make floorplan-check chain-check` | placed tile against its floorplan, supply and scan targets, and its chains |
| `make top-early-synth top-floorplan-check bumps-check` | the top's constraints on its netlist, the placed top against its floorplan, and the committed bump feed points |
| `make top-floorplan-synth` | the top's floorplan, pins and supply grid on the placed tile's views, from the netlist of `make top-synth`, against the same targets (in CI) |

Misses that stand open are listed in `signoff/pending`, a row each with its
figure.

The placed top that run 017 routed failed the supply part of
`make top-floorplan-check`: the 323 buffers of the placement's resize step
had their VDD and VSS pins unconnected (646 pins) until the tree step's
`global_connect`. Every legalization of the top now ends with
`global_connect` (`flow/top/repair_legalize.tcl`).

A stage is rebuilt when the content of its inputs changes. `build/` holds all
results and is not committed.
