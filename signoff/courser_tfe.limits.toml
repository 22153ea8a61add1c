# courser_tfe: top level of courser-tfe, from the specification
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 5.0 }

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
name = ["clk_core"]
modes = ["func_a", "func_b", "shift"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.port]]
name = ["lane*_smp_*"]
modes = ["func_a"]
input_ns = [0.0, 0.444]

[[timing.port]]
name = ["lane*_smp_*"]
modes = ["func_b"]
input_ns = [0.0, 0.667]

[[timing.port]]
name = ["lane*_frw_*"]
modes = ["func_a"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["lane*_frw_*"]
modes = ["func_b"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["pkt_*"]
modes = ["func_a", "func_b"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_block_cycles"
max = 256

[[goal]]
figure = "bench_update_latency_ns"
max = 160

# Outline at RTL freeze: eight lane columns at 58% with their channels, about 3:2
[[goal]]
figure = "die_area_um2"
max = 72000
