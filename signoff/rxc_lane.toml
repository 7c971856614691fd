include = "signoff/rxc_lane.limits.toml"
design = "designs/rxc_lane.json"

[files]
synth = "build/flow/rxc_lane/1_synth.v"
odb = "build/flow/rxc_lane/6_final.odb"
gds = "build/flow/rxc_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/rxc_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rxc_lane/shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane_rst_n"]
modes = ["func"]
reason = "outside resets, asserted at a reset synchronizer in each domain"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after synthesis"

[[macro]]
name = "fakeram_32x46"
model = ["tb/macros/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# partition port budgets: the top's memory flop banks drive mx_* over up to
# 190 um of wire, so those inputs get 60% of the period; the other core ports
# meet a register at the top within 30%
[[timing.port]]
name = "mx_*"
modes = ["func"]
input_ns = [0.0, 0.5646]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rel_valid"
modes = ["func"]
input_ns = [0.0, 0.2823]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "drop"
modes = ["func"]
input_ns = [0.0, 0.2823]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "lane_enable"
modes = ["func"]
input_ns = [0.0, 0.2823]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "st_*"
modes = ["func"]
output_ns = [0.0, 0.2823]
load_ff = 4.0

[[timing.port]]
name = "ct_*"
modes = ["func"]
output_ns = [0.0, 0.2823]
load_ff = 4.0

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.2823]
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2823]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2823]
load_ff = 4.0

# in shift every port is timed against scan_clk, which the top's registers
# on the other side also run on
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
