# ============================================================================
# msched_top.toml : sign-off configuration of the scheduler top level
# ============================================================================

include = ["signoff/msched_top.limits.toml", "signoff/msched_top.bumps.toml"]
design  = "designs/msched_top.json"
patience = 4

# One run a power mode: -D power=shift -D workload=shift_power
name = "msched_top-$power"

[vars]
work     = "build/top"
variant  = "base"
tile     = "build/tile_eco"
power    = "func"
workload = "workload"

[files]
synth = "$work/results/asap7/msched_top/$variant/1_2_yosys.v"
odb   = "$work/results/asap7/msched_top/$variant/6_final.odb"
gds   = "$work/results/asap7/msched_top/$variant/6_final.gds"

# Hardened tile
[[macro]]
name = "msched_tile"
lef  = "$tile/views/msched_tile.lef"
gds  = "$tile/results/asap7/msched_tile/base/6_final.gds"
lib  = { slow = "$tile/views/msched_tile_slow.lib", typical = "$tile/views/msched_tile_typical.lib", fast = "$tile/views/msched_tile_fast.lib" }
# The tile's power comes from its own run in the same power mode
report = "build/signoff/msched_tile-$power/report.json"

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

# Port budgets beyond the specification's: scan ports in the functional mode
# share the report and grant streams' budgets, and in the test modes every
# port is timed against the forwarded scan clocks with a quarter of the group
# period each way.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.555]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.445]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "*"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "*"
modes     = ["shift", "capture"]
input_ns  = [1.25, 2.5]
output_ns = [0.0, 1.25]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# Scan added by the layout flow
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_tile0/scan_in*" = 0, "u_tile4/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis; the top's own chain segments end on the scan inputs of u_tile0 and u_tile4, which the tiles read only with scan_en high"

# Lockup latches where a chain passes from one phase group to the next
[[allow]]
what   = "latch"
names  = ["gen_lockup*.u_lockup*.u_latch"]
reason = "chains cross phase groups only through lockup latches (specification, scan targets); 36 latches, 12 chains times three group changes"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func", "capture"]
reason = "reset pins are asynchronous and pass a two-flop synchronizer, on the core or ring clock in the functional mode and on the group 0 clock in capture"

# Crossings between the core and the ring domain in the top's registers
[[crossing]]
scheme = "synchroniser"
from   = ["u_top_csr.update_toggle", "u_top_csr.ring_running", "u_top_csr.snap_request", "u_top_csr.snap_ack"]
reason = "configuration update, ring reset state, snapshot request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_top_csr.ring_match_enable", "u_top_csr.ring_im_enable"]
to     = ["u_top_csr.held_match_enable", "u_top_csr.held_im_enable"]
reason = "the enables are held since the write that toggled update_toggle, and the core's copies load them only on the synchronized toggle, at least two clk edges after the write and 40 ns before the next. Slot boundaries load the core's copies"

[[crossing]]
scheme = "qualified"
from   = ["u_top_csr.core_slot_count", "u_top_csr.core_error_count"]
to     = ["u_top_csr.ring_slot_count", "u_top_csr.ring_error_count"]
reason = "the core copies the counters only on a request, toggling the acknowledge at the same edge, a core reset touches neither the copy nor the acknowledge, and a ring reset clears the acknowledge only while busy is held low. The ring copies on the synchronized acknowledge while busy, and a new request needs busy low, so the copy holds still until the ring has taken it"

# The register ring between the top's ring node and the tiles
[[crossing]]
scheme = "other"
from   = ["u_ring_node.out_data", "u_ring_node.out_valid", "u_rst_sync_ring.srst_n", "u_tile7.ring_out_data", "u_tile7.ring_out_valid"]
to     = ["u_tile0.ring_in_data", "u_tile0.ring_in_valid", "u_tile*.ring_srst_n", "ring_out_data", "ring_out_valid"]
reason = "the tile's ring registers sit behind its ring clock mux, so its view relates these pins to clk and ring_clk; each mode's SDC times them on one clock, ring_clk in the functional mode and the group clock in the test modes"

[power]
mode     = "$power"
workload = "test=$workload"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"
