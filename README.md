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

The routed top after its ECO (run 016): eight tiles in two rows with the
north row mirrored, on the core's south and north edges, and the 55 um spine
between them holding the west-end units, the receivers and grant formatters
of each column, and the module match at the centre. The top after its tree
is in `doc/images/msched_top_cts.png` (run 011), the placed top of run 005 in
`doc/images/msched_top_placed.png`, and the routed tile in
`doc/images/msched_tile_routed.png`.

**The design is not signed off.** The tile is signed off: both of its whole
`signoff` runs, one for each power mode (functional workload and shift with
random scan data), gave SIGNOFF PASS, each timing all three modes (run 010,
repeated unchanged on a rebuilt machine in run 016). The top is routed clean
and has a GDS after its ECO (run 016), and both of its whole `signoff` runs
were made on it (section "Sign-off of the top" below). Before the ECO, the
same top passed drc, lvs, ir, clocks, mutants and every other check but
macros, electrical, slack and record (no row yet; run 016). After the ECO, hold is met in every
mode and corner, the tile abstract matches, and what fails is setup at SS
on the report ports of module 0 (-39.0 ps, 10 endpoints), whose registers
are clocked about 90 ps before the mean arrival that their port budgets
follow, and the slew at eight hold cells behind report-port wires (up to
0.361 ns against 0.32 ns). Flat timing over both levels (`make checks`'
`scripts/flat_timing.sh`) adds capture hold misses across the tile boundary
(-18.9 ps at FF) and misses clk skew (the clock sequencer's flops on the
root) and ring_clk skew by 3.9 ps; the gate-level scan simulation of the
routed top has not yet run to its end. Run 016's top was placed and routed
from the inputs at effe512 and its ECO ran at 5683ad8; the route's inputs
have changed since, so the next `make` routes the top again. Every open
item stands in `signoff/pending`.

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
| Core clock at SS, top's own paths | 1.111 ns | routed, sign-off after the ECO: setup -39.0 ps at SS in the functional mode (10 report-port endpoints of module 0, missed), met in shift and capture; hold met in every mode and corner. Before the ECO: setup -73.1 ps, capture hold -63.0 ps at SS | 016, 5683ad8 |
| Flat timing over both levels, func | 0 | routed top after the ECO, sign-off parasitics of both levels: setup -39.0 ps at SS (module 0's report ports), hold +8.4 ps at SS and -0.2 ps at FF (inside `u_tile5`); capture hold -17.1 ps at SS and -18.9 ps at FF across the tile boundary (missed) | 016, 5683ad8, `scripts/flat_timing.sh` |
| Slot period, sustained workload | 18 cycles | 18.000 cycles | 010, bench `workload` |
| Report to first grant word | 44 cycles | 23 cycles (bench and `scripts/iteration_figures.py`) | 010 |
| One iteration with mask update | 4 cycles | 4 cycles, 4 iterations a match (`scripts/iteration_figures.py`) | 5063369 |
| Mean match size, power virus | none | 15.66 of 16 pairs | 010, bench `workload` |
| Mutants caught (top; tile) | 26 of 30 and 14 of 20 | 28 and 16; 29 and 19 | CI run at 84e22a9 |
| RTL coverage, lines and branches | 90% | 100% and 100% at both levels, judged in CI | 010 |
| Tile outline | 1:2, 52% | 67.367 x 132.574 um (1:1.97), 56.5% after routing (`scripts/cell_mix.py`) | 008, 010 |
| Tile pins | short edge to spine | 264 pins on the north edge | 002, floorplan check |
| SLVT share | at most 32% of instances | tile 9.8%; top 22.7% after the ECO | 008; 016, 5683ad8, `cell_mix.py` |
| Hold buffers | under 8% of cell area | tile 5.07%; top 3.74% after the ECO (2,332 cells, 225.8 um2) | 008; 016, 5683ad8, `cell_mix.py` |
| Tile instances | about 27,000 | 31,930 after synthesis (`MATCHES_IN_FLIGHT` 1) | 001, 010 |
| Top instances | about 16,000 | 38,495 after synthesis | 005 |
| Top outline | near-square, channels at most 10 um | 293.490 x 322.380 um (1.098), channels 6.0 um, spine 55 um | 014, a36829e, floorplan check |
| Top pins | reports south, grants north, ring, clocks and scan-in west | 1,618 pins on their planned edges | 005, floorplan check |
| Insertion delay on clk | 600 ps | tile 259.6 ps at SS; flat over both levels on the routed top: 508.8 ps at SS | 008; 016, 5683ad8, `scripts/flat_timing.sh` |
| Insertion delay on the shift clocks | 700 ps | tile 259.6 ps; flat on the routed top: 546.6 to 656.6 ps at SS | 008; 016, 5683ad8, `scripts/flat_timing.sh` |
| Skew per domain | 100 ps | tile 33.3 ps at SS; flat on the routed top at SS: scan_clk0 to scan_clk3 at most 91.6 ps (lockup latches included); clk 474.3 ps from the earliest registers (the clock sequencer's flops) and ring_clk 103.9 ps (missed) | 008; 016, 5683ad8, `scripts/flat_timing.sh` |
| IR drop, functional workload | tile share 0.7%, top share 1.7% | tile 0.48% at 7.52 mW; top 1.39% (VSS; VDD 1.33%) at 81.3 mW, routed after the ECO | 010; 016, 5683ad8, sign-off |
| IR drop, shift with random scan data | tile share 0.7%, top share 1.7% | tile 0.12% at 5.56 mW; top 0.62% (VSS; VDD 0.59%) at 50.5 mW, routed after the ECO | 010; 016, 5683ad8, sign-off |
| Scan chains, tile | 12 within 2% | 12 chains of 405 to 406 flops (0.25%) | 008, chain check |
| Scan chains, top | top segments no longer than a tile chain | 24 segments of 250 to 251 flops, two a chain, against tile chains of 405 to 406; 12 chains of 3,742 to 3,750 bits, 36 latches (routed top after the ECO) | 016, 5683ad8, `scripts/check_chains.py` |
| Gate-level scan load, capture and unload | every chain | tile: pass on the patched tile; top: pass on the placed top with eight patched tiles (44,988 flops, 36 latches); routed top not yet run | 008, 009 |
| Tile DRC, LVS, routing | clean | 0 violations, LVS pass | 010 |
| Top DRC and LVS | clean | DRC pass (sign-off's deck on 198 of the die's 990 windows, judged rules; 129,266 markers on the 18 rules that stock blocks break too, not judged) and LVS pass, after the ECO in both power-mode runs; the same before the ECO | 016, 5683ad8, sign-off |
| Top routing | clean | 0 violations after 17 detailed iterations (44 min 30 s); global routing without overflow after 3 extra iterations; each of the ECO's three routing passes ended at 0; sign-off routing and LVS pass | 016, 5683ad8 |

## Sign-off of the top

Whole `signoff` runs of the routed top, run 016 (console output in
`runs/reports/016_top_route_signoff.txt` and `016_top_eco_signoff.txt`):

| Run | Database | Verdict | Failed checks |
|---|---|---|---|
| `msched_top-func`, before the ECO | `build/top` | FAIL | macros (routed on the abstract copy without the tile's M6 obstruction), electrical (206 pins over the slew limit at SS), slack (setup -73.1 ps at SS on report ports, capture hold -63.0 ps at SS), record (no row yet) |
| `msched_top-func`, after the ECO, `--record` | `build/top_eco` | FAIL | slack (setup -39.0 ps at SS, 10 report-port endpoints of module 0), electrical (8 hold-cell inputs over the slew limit at SS, 3 at TT) |
| `msched_top-shift`, after the ECO, `--record` | `build/top_eco` | FAIL | the same two |

Every other check passed in both runs after the ECO: lock, design, bench,
coverage, mutants, gatesim, equiv, rtl, structure, crossings, size,
placement, macros, grid, routing, drc, lvs, parasitics, corners, power, ir,
clocks, constrained, exceptions, sdc, levels and goals; antenna is N/A (the
kit has no antenna rules). The two failures stand in `signoff/pending`. The
hand-off views of both levels were built from these databases by the
`handoff` recipe alone (`make -o top-eco handoff`), because the committed
inputs of the top's route have changed since this route was made (run 016's
record, section 8), and a plain `make handoff` would route the top again.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, wrappers, ring stop), `tile/`, `top/` |
| `tb/` | self-checking testbench `msched_tb` and the Icarus four-state check |
| `model/` | Python reference model and its self-check |
| `tests/` | vector generator and the generated vectors in `tests/cases/` |
| `constraints/` | SDC of each level by mode: `func`, `shift`, `capture` |
| `flow/` | ORFS configurations and the project's Tcl and Python hooks |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, interface specification, design review, verification plan |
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
| `make top-eco` | slew, setup and hold ECO on the routed top: the functional mode with both corners, then capture and shift one corner a session, then a last functional session that repairs setup without new buffers, each on an extraction of its own database; then the final database on the tile's own abstract and its GDS, in `build/top_eco` |
| `make signoff` | every level to GDS, `signoff` at both levels in both power modes, then `make checks` |
| `make checks` | the project's own checks: chains, gate-level scan simulation, flat timing and clocks, cell mix, iteration figures |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make floorplan-check chain-check` | placed tile against its floorplan and scan targets, and its chains |
| `make top-early-synth top-floorplan-check bumps-check` | the top's constraints on its netlist, the placed top against its floorplan, and the committed bump feed points |

Misses that stand open are listed in `signoff/pending`, a row each with its
figure.

A stage is rebuilt when the content of its inputs changes. `build/` holds all
results and is not committed.
