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

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer_write.write_gray", "u_buffer_read.read_gray", "u_buffer_read.read_code[6]"]
reason = "Gray pointers of the lane buffer, each bit into a two-stage synchronizer on the other side; the top bit of a Gray code equals that of its binary count, so synthesis keeps one register, read_code[6], for both"

[[crossing]]
scheme = "synchroniser"
from = ["u_stream_reset.rst_n_out"]
reason = "the lane side's reset level, which the core side reads only through a two-stage synchronizer, to empty the buffer and count the lane as dropped"

[[crossing]]
scheme = "qualified"
from = ["u_buffer_write.g_entry[*].stored_data", "u_buffer_write.g_entry[*].stored_flag"]
to = ["u_buffer_read.word", "u_buffer_read.view_flags"]
reason = "buffer words and stream-start flags, read on the core side only from entries that the synchronized write pointer shows as written, and held on the lane side until the synchronized read pointer shows them free"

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
