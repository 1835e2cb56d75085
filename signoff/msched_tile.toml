# ============================================================================
# msched_tile.toml : sign-off configuration of the port-matching tile
# ============================================================================

include = "signoff/msched_tile.limits.toml"
design  = "designs/msched_tile.json"

# One run a power mode: -D power=shift -D workload=shift_power
name = "msched_tile-$power"

[vars]
work     = "build/tile_eco"
power    = "func"
workload = "workload"

[files]
synth = "$work/results/asap7/msched_tile/base/1_2_yosys.v"
odb   = "$work/results/asap7/msched_tile/base/6_final.odb"
gds   = "$work/results/asap7/msched_tile/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/msched_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/msched_tile.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/msched_tile.capture.sdc"]

# Scan added by the layout flow
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# Crossings between the core and the ring domain
[[crossing]]
scheme = "synchroniser"
from   = ["u_tile_csr.ctrl_update", "u_tile_csr.ring_running", "u_tile_csr.snap_ack", "u_tile_csr.snap_request"]
reason = "configuration update, ring reset state, snapshot request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_tile_csr.ring_ctrl"]
to     = ["u_tile_csr.held_ctrl"]
reason = "CTRL is held since the write that toggled ctrl_update, and the core's copy loads it only on the synchronized toggle, at least two clk edges after the write and 40 ns before the next. Slot boundaries load the core's copy"

[[crossing]]
scheme = "qualified"
from   = ["u_tile_csr.snap_pair_count", "u_tile_csr.snap_last_pairs"]
to     = ["u_tile_csr.ring_pair_count", "u_tile_csr.ring_last_pairs"]
reason = "the core copies the counters only on a request, toggling the acknowledge at the same edge, a core reset touches neither the copy nor the acknowledge, and a ring reset clears the acknowledge only while busy is held low. The ring copies on the synchronized acknowledge while busy, and a new request needs busy low, so the copy holds still until the ring has taken it"

[power]
mode     = "$power"
workload = "test=$workload"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"

# Port budgets of the tile: the top's forwarding and result registers sit
# in the spine, so each side of a tile port gets 60% of the clock period.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.667]
output_ns = [0.0, 0.667]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "ring_in_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "ring_srst_n"
modes     = ["func"]
input_ns  = [0.0, 6.0]

[[timing.port]]
name      = "*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# Tile bench driving the tile's own pins
[[extra_bench]]
top      = "msched_tile_tb"
files    = ["rtl/common/msched_pkg.sv", "rtl/common/clock_gate.sv", "rtl/common/clock_mux.sv",
            "rtl/common/lockup_latch.sv", "rtl/common/ring_node.sv", "rtl/common/sync_2ff.sv",
            "rtl/tile/accept_tree.sv", "rtl/tile/grant_tree.sv", "rtl/tile/match_ctl.sv",
            "rtl/tile/max_of_four.sv", "rtl/tile/msched_tile.sv", "rtl/tile/req_mask.sv",
            "rtl/tile/tile_csr.sv", "rtl/tile/wt_store.sv", "tb/msched_tile_tb.sv"]
inc      = ["tb"]
plusargs = ["+test=core_reset", "+test=traffic", "+test=ctrl", "+test=ring_reset", "+test=crossing"]
