# Zhytomyr-SCH crossbar scheduler

Zhytomyr-SCH is the cell scheduler of a 12.8 Tb/s fabric chip. Every 18-cycle
slot (20 ns at 900 MHz) it matches 128 inputs to 128 outputs, one 256-byte
cell per port, by module-first matching with longest-queue-first selection.
The top level `msched_top` sums the reported queue weights of eight input
modules, runs an 8x8 module match, and hands each of eight hardened
`msched_tile` tiles the 16x16 port weights of its module for a
request-grant-accept port match. The block is implemented in ASAP7 with
OpenROAD-flow-scripts.

![Placed top](doc/images/msched_top_placed.png)

The placed top (run 005, commit 310391d): eight tiles in two rows with the
north row mirrored, and the spine between them holding the west-end units,
the receivers and grant formatters of each column, and the module match at
the centre. The placed tile is in `doc/images/msched_tile_placed.png`.

**The design is not signed off.** The tile is signed off: its whole `signoff`
run gave SIGNOFF PASS in both power modes (functional workload and shift with
random scan data), each run judging all three timing modes (run 010). The top
is placed, clock-balanced and routed to GDS for the first time in run 009, and
its clock tree misses the insertion and skew limits by a wide margin. The
top's whole sign-off and the project's own flat checks are recorded in run
010, and every miss stands in `signoff/pending`.

**RTL freeze.** The RTL is frozen at commit 310391d (the last change to
`rtl/`). Line and branch coverage is 100% at both levels and is judged in CI.
The outlines at freeze are given below and stand as goals in the sign-off
configurations. A later RTL change needs a reason from a report, a review or a
failing test, recorded in `runs/`.

| Level | Width | Height | Die area | Run |
|---|---|---|---|---|
| `msched_tile` | 67.367 um | 132.574 um | 8,931.1 um2 | 008 |
| `msched_top` | 309.096 um | 309.150 um | 95,557.0 um2 | 009 |

## Targets and results

The table gives each target of the specification against the latest
measurement, with the run that made it (records in `runs/`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 1.111 ns | tile placed: setup WNS +118.3 ps, TNS 0 (ideal clocks) | 002, 10bdfbf |
| Core clock at SS, top's own paths | 1.111 ns | top placed: setup WNS +234.7 ps, TNS 0 (ideal clocks) | 005, 310391d |
| Hold at FF before the tree | 0 | tile -2.5 ps (repaired after the tree), top +13.1 ps | 002, 005 |
| Slot period, sustained workload | 18 cycles | 18.000 cycles | 003, bench `workload` |
| Report to first grant word | 44 cycles | 23 cycles | 003, bench `workload` |
| One iteration with mask update | 4 cycles | 4 cycles (by construction, latency above) | 003 |
| Mean match size, power virus | none | 15.66 of 16 pairs | 003, bench `workload` |
| Mutants caught (top; tile) | 26 of 30 and 14 of 20 | 28 and 16; 29 and 19 | CI run at 84e22a9 |
| RTL coverage, lines and branches | 90% | 100% and 100% at both levels | CI run at 84e22a9 |
| Tile outline | 1:2, 52% | 67.4 x 132.6 um (1:1.97), 51.7% | 002, 10bdfbf |
| Tile pins | short edge to spine | 264 pins on the north edge | 002, floorplan check |
| SLVT share | at most 32% | tile 10.7% of instances | 002 |
| Tile instances | about 27,000 | 31,930 after synthesis (`MATCHES_IN_FLIGHT` 1) | 001 |
| Top instances | about 16,000 | 38,495 after synthesis, 5,590 um2 of cells | 005, 310391d |
| Top outline | near-square, channels at most 10 um | 309.1 x 309.2 um, channels 9.9 um, spine 34 um | 005, floorplan check |
| Top pins | reports south, grants north, ring, clocks and scan-in west | 1,618 pins on their planned edges | 005, floorplan check |
| Tile routed, setup and hold at SS/FF, func | 0 | +41.6 ps setup, +1.0 ps hold | 006, 44d6ae2 |
| Tile hold in shift and capture at FF | 0 | -1.4 ps after routing, +1.0 ps after a one-buffer ECO | 006, 007 |
| Insertion delay on clk | 600 ps (tile share 250 planned) | tile 239.5 ps at SS; top tree not built | 006 |
| Skew per domain | 100 ps | tile 33.3 ps at SS; flat skew not measured | 006 |
| Hold buffers | under 8% of cell area | tile 5.1% | 006 |
| IR drop at the functional workload | tile share 0.7% | tile 0.48% (7.52 mW); shift run and top not run | 006 |
| Scan chains | 12 per tile within 2% | tile 12 chains of 405 to 406 flops (0.25%); top chains not stitched | 006 |
| Tile DRC, LVS, routing | clean | 0 violations, LVS pass | 006 |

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
| `make top-place top-early` | top flow through placement |
| `make floorplan-check chain-check` | placed tile against its floorplan and scan targets, and its chains |
| `make top-early-synth top-floorplan-check` | the top's constraints on its netlist, and the placed top against its floorplan |
| `make -C flow/tile BUILD_DIR=... finish final_views chains clocks` | tile clock tree, routing, GDS, routed views, chain file and clock report |

Misses that stand open are listed in `signoff/pending`, a row each with its
figure.

A stage is rebuilt when the content of its inputs changes. `build/` holds all
results and is not committed.
