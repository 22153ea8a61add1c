# tfe_lane: lane partition of courser-tfe, from the specification
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk_a"]
modes = ["func_a", "func_b", "shift"]
period_ns = 0.889
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["clk_b"]
modes = ["func_a", "func_b", "shift"]
period_ns = 1.333
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

# Outline at RTL freeze: the lane's cells at 58% utilization of its core, with its ring
[[goal]]
figure = "die_area_um2"
max = 5100
