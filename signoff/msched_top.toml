# ============================================================================
# msched_top.toml : sign-off configuration of the scheduler top level
# ============================================================================

include = "signoff/msched_top.limits.toml"
design  = "designs/msched_top.json"
patience = 4

[files]
synth = "build/top/results/asap7/msched_top/base/1_2_yosys.v"
odb   = "build/top/results/asap7/msched_top/base/6_final.odb"
gds   = "build/top/results/asap7/msched_top/base/6_final.gds"

# Hardened tile
[[macro]]
name = "msched_tile"
lef  = "build/tile/views/msched_tile.lef"
gds  = "build/tile/results/asap7/msched_tile/base/6_final.gds"
lib  = { slow = "build/tile/views/msched_tile_ss.lib", fast = "build/tile/views/msched_tile_ff.lib" }

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/msched_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/msched_top.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/msched_top.capture.sdc"]

# Scan added by the layout flow
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "reset pins are asynchronous and pass a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["ring_clk"]
reason = "register ring configuration and status toggles"

[power]
mode     = "func"
workload = "test=workload"
