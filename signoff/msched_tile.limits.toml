# Port-matching tile: limits from the specification.
# Port budgets of a partition, crossings, utilization, skew and insertion
# delay are held by the project's own configuration and scripts.

kind = "block"
kit = "asap7"
cells = 54000                      # ceiling: twice the 27,000-instance estimate

[limits]
ir_drop_pct = 0.7                  # tile share of 2.4% (3% at 1.25 times power)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

# Group clock seen at the tile pin in the test modes
[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 5.0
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

# Outline at RTL freeze: 67.367 x 132.574 um, 1:2 at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 8931.2
