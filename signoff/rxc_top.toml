include = ["signoff/rxc_top.limits.toml", "signoff/rxc_top.bumps.toml"]
design = "designs/rxc_top.json"
patience = 4

[files]
synth = "build/flow/rxc_top/1_synth.v"
odb = "build/flow/rxc_top/6_final.odb"
gds = "build/flow/rxc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/rxc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rxc_top/shift.sdc"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/macros/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "rxc_lane"
lef = "views/rxc_lane/rxc_lane.lef"
gds = "build/flow/rxc_lane/6_final.gds"
lib = { slow = "views/rxc_lane/rxc_lane_slow.lib", fast = "views/rxc_lane/rxc_lane_fast.lib", typical = "views/rxc_lane/rxc_lane_typical.lib" }

# the top is built on the partition's committed views; they must equal the
# ones that the partition's flow builds from the GDS above
[[rebuilt]]
committed = "views/rxc_lane/*.lef"
built = "build/flow/rxc_lane/*.lef"

[[rebuilt]]
committed = "views/rxc_lane/*.lib"
built = "build/flow/rxc_lane/*.lib"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane_rst_n*"]
to = ["u_lane*.core_rst_n", "u_lane*.lane_rst_n"]
modes = ["func"]
reason = "each partition takes its resets raw and synchronizes them inside, in each of its domains; the partition's own run checks those synchronizers under its reset entries"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the outside core reset, asserted at the top's own reset synchronizer in the core domain; the lane resets reach only the partitions, under the entry above"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after synthesis"

# scan ports: chain 4n of each lane runs on its lane clock, the others on the
# core clock; in func they keep the budget of their chain's clock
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

# in shift every port is timed against scan_clk at 30% of its period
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

[[coverage.exclude]]
module = "rxc_deskew"
text = ["since_offer_q != 8'hff"]
reason = "a waiting offer is released at the latest 128 cycles (rule 1) or 192 cycles (rule 2) after it began, and the timer restarts at every release, so it never reaches 255 and the hold at 255 is never taken"
