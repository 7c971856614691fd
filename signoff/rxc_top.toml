include = "signoff/rxc_top.limits.toml"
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
lef = "build/flow/rxc_lane/rxc_lane.lef"
gds = "build/flow/rxc_lane/6_final.gds"
lib = { slow = "build/flow/rxc_lane/rxc_lane_slow.lib", fast = "build/flow/rxc_lane/rxc_lane_fast.lib", typical = "build/flow/rxc_lane/rxc_lane_typical.lib" }

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane_rst_n*"]
modes = ["func"]
reason = "outside resets, asserted at a reset synchronizer in each domain"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after synthesis"
