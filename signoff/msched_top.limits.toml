# Scheduler top level: limits from the specification.
# Crossings, utilization, skew and insertion delay are held by the project's
# own configuration and scripts.

kind = "block"
kit = "asap7"
cells = 32000                      # the top's own logic; 38,487 synthesized at RTL freeze, inside the 1.5 size ratio

[limits]
ir_drop_pct = 1.7                  # top share of 2.4% (3% at 1.25 times power)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

# Register ring
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]
optional = true

# 800 MHz source in the test modes
[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

# Four 200 MHz group clocks from the divider
[[timing.clock]]
name = "scan_clk*"
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.035]

# Report streams from the ingress traffic managers
[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Grant streams to the crossbar configuration block
[[timing.port]]
name = "gnt_*"
modes = ["func"]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Sustained workload: one match per tile per slot, and the report-to-grant latency
[[goal]]
figure = "bench_slot_cycles"
max = 18.0

[[goal]]
figure = "bench_grant_latency_cycles"
max = 44

# Outline at RTL freeze: 309.096 x 309.150 um
[[goal]]
figure = "die_area_um2"
max = 95557.1
