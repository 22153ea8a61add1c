# courser_tfe in func_b, for power alone: the bench's workload_b over its sustained window on clk_b
# Each lane must count at the power of the lane's own func_b run. The command did not take the lane's
# power-only run as the block's run, so make power-modes runs this file through a wrapper in
# build/power that sets power.macro_mw.tfe_lane from that run. Run alone, it counts the lanes at
# their func_a sign-off run.
include = "signoff/courser_tfe.toml"
name = "courser_tfe-func_b"

# The window is the one of signoff/tfe_lane_func_b.toml, in the same run of the same bench.
[power]
mode = "func_b"
workload = "test=workload_b"
from_ns = 2445.133
to_ns = 6540.109
