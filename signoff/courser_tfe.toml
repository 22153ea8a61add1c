# courser_tfe: the top as implemented
include = ["signoff/courser_tfe.limits.toml", "signoff/courser_tfe.bumps.toml"]
design = "designs/courser_tfe.json"

[files]
synth = "build/courser_tfe/1_synth.v"
odb = "build/courser_tfe/6_final.odb"
gds = "build/courser_tfe/6_final.gds"

[[mode]]
name = "func_a"
sdc = ["constraints/courser_tfe.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/courser_tfe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/courser_tfe.sdc"]

# Port budgets beyond the specification's
# In shift the functional ports only need to hold still, and take half the scan_clk period.
[[timing.port]]
name = ["lane*_smp_*", "pkt_in_data*", "pkt_in_valid", "pkt_out_ready"]
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["lane*_frw_*", "pkt_out_data*", "pkt_out_valid", "pkt_in_ready"]
modes = ["shift"]
output_ns = [0.0, 2.5]

# Scan ports take half a period of their clock: the lanes' chains (bits 31 to 0) the lane clock's,
# the top's own chains and scan_en the core clock's. One figure per mode, the shorter half period,
# covers both.
[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["func_a"]
input_ns = [0.0, 0.444]

[[timing.port]]
name = ["scan_out*"]
modes = ["func_a"]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["func_b"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func_b"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.5]

# The lane partition, hardened once and placed eight times. Its views are written
# from its routed database and extracted parasitics, one corner per session. Sign-off takes one view per corner
# for all three modes, with arcs from every lane clock, and the top's constraints stop
# the branches that a mode does not use at the lanes' clock pins.
[[macro]]
name = "tfe_lane"
lef = "build/courser_tfe/views/tfe_lane.lef"
gds = "build/tfe_lane/6_final.gds"
lib = { slow = "build/courser_tfe/views/tfe_lane_SS.lib", typical = "build/courser_tfe/views/tfe_lane_TT.lib", fast = "build/courser_tfe/views/tfe_lane_FF.lib" }

# The platform's model ORs each write into the old word, so the project's own model
# stands in for it.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The core's scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the core's eight chains are stitched after global placement; the RTL ties scan_out 32 to 39 low and leaves scan_in 32 to 39 unused"
