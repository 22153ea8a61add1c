# tfe_lane: the lane partition as implemented
include = "signoff/tfe_lane.limits.toml"
design = "designs/tfe_lane.json"

[files]
synth = "build/tfe_lane/synth.v"
odb = "build/tfe_lane/6_final.odb"
gds = "build/tfe_lane/6_final.gds"

[[mode]]
name = "func_a"
sdc = ["constraints/tfe_lane.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/tfe_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tfe_lane.sdc"]

# Port budgets: the top's, plus 40 ps for the top's port buffer and south channel (see the lane's SDC).
# A sample's earliest change counts from 11 ps, the least delay of that buffer and wire at FF on the routed top.
[[timing.port]]
name = ["smp_*"]
modes = ["func_a"]
input_ns = [0.011, 0.484]

[[timing.port]]
name = ["smp_*"]
modes = ["func_b"]
input_ns = [0.011, 0.707]

[[timing.port]]
name = ["frw_*"]
modes = ["func_a"]
output_ns = [0.0, 0.440]

[[timing.port]]
name = ["frw_*"]
modes = ["func_b"]
output_ns = [0.0, 0.640]

# Scan ports take half the lane clock's period in each mode, and in shift the functional ports do too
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
input_ns = [0.0, 0.666]

[[timing.port]]
name = ["scan_out*"]
modes = ["func_b"]
output_ns = [0.0, 0.666]

[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["smp_*"]
modes = ["shift"]
input_ns = [0.011, 2.5]

[[timing.port]]
name = ["scan_out*", "frw_*"]
modes = ["shift"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four chains are stitched after global placement; the RTL ties scan_out low and leaves scan_in unused"

# Crossings into the lane
[[crossing]]
scheme = "synchroniser"
from = ["upd_req"]
reason = "request toggle from the core, synchronized by two flops on the lane clock"

[[crossing]]
scheme = "qualified"
from = ["upd_word"]
reason = "held by the core while a transfer is open, and captured only when the synchronized upd_req differs from upd_ack"

[[crossing]]
scheme = "synchroniser"
from = ["clk_sel"]
gated_by = ["u_clock_mux.a_enable", "u_clock_mux.b_enable"]
reason = "clock select from the core, synchronized on each side of the glitch-free mux together with the other side's enable"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.a_enable", "u_clock_mux.b_enable"]
gated_by = ["clk_sel"]
reason = "each side's enable is synchronized on the other side's clock, so a side starts only after the other has stopped"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func_a", "func_b"]
reason = "lane reset, asserted asynchronously and released through the reset synchronizer on the lane clock"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift the lane reset is held inactive by the tester; only the chains move"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "set for a whole test and never changed while a lane clock runs"

# the SRAMs of the top, which the bench instantiates around the lane
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
