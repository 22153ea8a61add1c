# tfe_lane in func_b, for power alone: the bench's workload_b over its sustained window on clk_b
include = "signoff/tfe_lane.toml"
name = "tfe_lane-func_b"

# The lanes move to clk_b at 91 ns and back to clk_a at 7,563 ns. The window is the bench's own
# sustained one, lane 0's blocks 7 to 19 (12 blocks of 256 clk_b cycles, 4,095 ns), in which every
# lane is valid every cycle.
[power]
mode = "func_b"
workload = "test=workload_b"
from_ns = 2445.133
to_ns = 6540.109
