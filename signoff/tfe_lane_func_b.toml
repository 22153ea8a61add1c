# tfe_lane in func_b, for power alone: the bench's workload_b over its sustained window on clk_b
include = "signoff/tfe_lane.toml"
name = "tfe_lane-func_b"

# The switch to clk_b clears the lanes from 80.863 ns and the switch back from 7,563.263 ns. The
# window is the bench's own sustained one, from the end of lane 0's sixth block in traffic to the end
# of its eighteenth (12 blocks of 256 clk_b cycles, 4,095 ns), in which every lane is valid every cycle.
[power]
mode = "func_b"
workload = "test=workload_b"
from_ns = 2445.133
to_ns = 6540.109
