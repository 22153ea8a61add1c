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

# Crossings between the lanes and the core (specification, Crossings and resets). The lanes' own
# synchronizers lie inside the hardened block, which the check does not search; the lane's sign-off
# checks them there.
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.res_toggle", "u_lane*.upd_ack"]
reason = "result toggle and update acknowledge from each lane, synchronized by two flops on clk_core in the receiver and the mailbox"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.res_tone_re", "u_lane*.res_tone_im", "u_lane*.res_power"]
reason = "held by the lane for 256 lane cycles and captured only on the edge of the synchronized res_toggle"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_lane_n"]
to = ["u_core_reset_sync.hold", "u_core_reset_sync.rst", "g_lane[*].u_lane_reset_sync.hold", "g_lane[*].u_lane_reset_sync.rst"]
reason = "resets assert asynchronously and are released through the reset synchronizers on clk_core"

[[crossing]]
scheme = "other"
from = ["g_lane[*].u_mailbox.upd_req", "g_lane[*].u_mailbox.upd_word"]
to = ["u_lane*.upd_req", "u_lane*.upd_word"]
reason = "into the hardened lane, where upd_req meets a two-flop synchronizer on the lane clock and upd_word is captured only on its change; the lane's own crossings check covers both"

[[crossing]]
scheme = "other"
from = ["rst_lane_n"]
to = ["u_lane*.rst_n"]
reason = "into the hardened lane, whose one reset synchronizer, on the lane clock, releases it; the clock mux's flops on clk_a and clk_b have no reset; the lane's own crossings check covers the synchronizer"

[[crossing]]
scheme = "other"
from = ["u_regfile.select_applied"]
to = ["u_lane*.clk_sel"]
reason = "clock select into the hardened lane, synchronized on both sides of its glitch-free mux; the lane's own crossings check covers it"
