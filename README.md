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

The routed top (run 014, commit a36829e): eight tiles in two rows with the
north row mirrored, on the core's south and north edges, and the 55 um spine
between them holding the west-end units, the receivers and grant formatters
of each column, and the module match at the centre. The top after its tree
is in `doc/images/msched_top_cts.png` (run 011), the placed top of run 005 in
`doc/images/msched_top_placed.png`, and the routed tile in
`doc/images/msched_tile_routed.png`.

**The design is not signed off.** The tile is signed off: both of its whole
`signoff` runs, one for each power mode (functional workload and shift with
random scan data), gave SIGNOFF PASS, each timing all three modes (run 010).
The top now routes clean (run 014): its spine's rail-to-strap via stacks are
two cuts wide, since at the straps' full width their M3 pads closed the M3
tracks under every strap, and the spine is 55 um high. The top's first whole
`signoff` run (functional power mode, on the routed top before its ECO)
passes placement, grid, routing, LVS, power, parasitics, corners, sdc,
constrained, exceptions, bench, coverage, mutants and gatesim; it fails on hold in all
three modes, slew and port buffers, the clock tree (seven sequencer flops on
the clk port net, 83 ps clock slew at TT on six pins), the tile abstract it
was routed with, and IR drop (bump feed points beyond the M9 straps' ends),
and its DRC found over 100,000 markers in a third of the die, mostly the grid
via rules V5.M6.AUX.2 and V7.M8.AUX.2; that run's DRC was stopped after 110
of its 198 windows (135,543 markers), so the run has no verdict. Its structure, crossings, equiv and rtl
failures came from the sign-off configuration and pass with the entries added
since (runs of those checks alone). The top's ECO (slew, functional hold,
lockup clocks, M9 straps, final database on the tile's own abstract) had not
finished routing either. So the top has a GDS but no signed-off layout, no
hand-off views and no shift-power run yet.
Every open item stands in `signoff/pending`.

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
| Hold at FF, tile, every mode | 0 | +1.0 ps after the one-buffer ECO | 010, d4e904a |
| Core clock at SS, top's own paths | 1.111 ns | routed, sign-off before the ECO: setup WNS +153.2 ps (functional, SS), met in every mode and corner; hold missed: -54.2 ps at SS and -30.8 ps at FF (functional), -50.5 ps at SS (capture), -6.4 ps at FF (shift) | 014, a36829e |
| Flat timing over both levels, func | 0 | after the top's trunks, placement parasitics for the top: hold +7.7 ps at SS and -0.2 ps at FF (across the tile boundary), setup +41.6 ps (inside the tiles) | 011, 9181751, `scripts/flat_timing.tcl` |
| Slot period, sustained workload | 18 cycles | 18.000 cycles | 010, bench `workload` |
| Report to first grant word | 44 cycles | 23 cycles (bench and `scripts/iteration_figures.py`) | 010 |
| One iteration with mask update | 4 cycles | 4 cycles, 4 iterations a match (`scripts/iteration_figures.py`) | 5063369 |
| Mean match size, power virus | none | 15.66 of 16 pairs | 010, bench `workload` |
| Mutants caught (top; tile) | 26 of 30 and 14 of 20 | 28 and 16; 29 and 19 | CI run at 84e22a9 |
| RTL coverage, lines and branches | 90% | 100% and 100% at both levels, judged in CI | 010 |
| Tile outline | 1:2, 52% | 67.367 x 132.574 um (1:1.97), 56.5% after routing (`scripts/cell_mix.py`) | 008, 010 |
| Tile pins | short edge to spine | 264 pins on the north edge | 002, floorplan check |
| SLVT share | at most 32% of instances | tile 9.8%; top 23.6% after the clock tree | 008; 011, 9181751, `cell_mix.py` |
| Hold buffers | under 8% of cell area | tile 5.07%; top 1.71% after the clock tree | 008; 011, 9181751, `cell_mix.py` |
| Tile instances | about 27,000 | 31,930 after synthesis (`MATCHES_IN_FLIGHT` 1) | 001, 010 |
| Top instances | about 16,000 | 38,495 after synthesis | 005 |
| Top outline | near-square, channels at most 10 um | 293.490 x 322.380 um (1.098), channels 6.0 um, spine 55 um | 014, a36829e, floorplan check |
| Top pins | reports south, grants north, ring, clocks and scan-in west | 1,618 pins on their planned edges | 005, floorplan check |
| Insertion delay on clk | 600 ps | tile 259.6 ps at SS; flat over both levels after the top's trunks, placement parasitics: 489.5 ps | 008; 011, 9181751, `scripts/clock_tree.tcl` |
| Insertion delay on the shift clocks | 700 ps | tile 259.6 ps; flat after the top's trunks: 552.2 to 660.8 ps | 008; 011, 9181751, `scripts/clock_tree.tcl` |
| Skew per domain | 100 ps | tile 33.3 ps at SS; flat after the top's trunks: ring_clk 42.3 ps, scan_clk0 54.3 ps, scan_clk3 39.1 ps; clk 461 ps from the sequencer's seven flops, scan_clk1 and 2 147 and 150 ps from the lockup latches (missed) | 008; 011, 9181751, `scripts/clock_tree.tcl` |
| IR drop, functional workload | tile share 0.7%, top share 1.7% | tile 0.48% at 7.52 mW; top not measured: its bump feed points lay beyond the M9 straps' ends (top power 80.5 mW, 60.1 mW of it in the tiles) | 010; 014 |
| IR drop, shift with random scan data | tile share 0.7%, top share 1.7% | tile 0.12% at 5.56 mW; top not run | 010 |
| Scan chains, tile | 12 within 2% | 12 chains of 405 to 406 flops (0.25%) | 008, chain check |
| Scan chains, top | top segments no longer than a tile chain | 12 segments of 501 to 502 flops (missed; the same on the routed top) | 009; 014, `scripts/check_chains.py` |
| Gate-level scan load, capture and unload | every chain | tile: pass on the patched tile; top: pass on the placed top with eight patched tiles (44,988 flops, 36 latches) | 008, 009 |
| Tile DRC, LVS, routing | clean | 0 violations, LVS pass | 010 |
| Top DRC and LVS | clean | LVS pass; DRC stopped after 110 of 198 windows with 135,543 markers, mostly V5.M6.AUX.2 and V7.M8.AUX.2 on the grid's vias (missed) | 014, a36829e, sign-off before the ECO |
| Top routing | clean | 0 violations after 15 detailed iterations (1 h 47 min); global routing without overflow after 9 iterations; sign-off routing and LVS pass | 014, a36829e |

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
| `make top-route` | top clock tree and its functional repair, shift-mode lockup clocks and test-mode hold (`flow/top/mode_repair.tcl`), routing and GDS on the patched tile's views |
| `make top-eco` | slew and hold ECO on the routed top, one session a mode, each on an extraction of its own database, then the final database on the tile's own abstract and its GDS, in `build/top_eco` |
| `make signoff` | every level to GDS, `signoff` at both levels in both power modes, then `make checks` |
| `make checks` | the project's own checks: chains, gate-level scan simulation, flat timing and clocks, cell mix, iteration figures |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make floorplan-check chain-check` | placed tile against its floorplan and scan targets, and its chains |
| `make top-early-synth top-floorplan-check bumps-check` | the top's constraints on its netlist, the placed top against its floorplan, and the committed bump feed points |

Misses that stand open are listed in `signoff/pending`, a row each with its
figure.

A stage is rebuilt when the content of its inputs changes. `build/` holds all
results and is not committed.
