kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 0.941

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "lane_rclk*"
modes = ["func"]
period_ns = 7.999
uncertainty_ns = [0.008, 0.240]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.240]
optional = true

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.240]

[[timing.port]]
name = "lane_data*"
modes = ["func"]
input_ns = [0.4, 4.0]
driver = "BUFx4_ASAP7_75t_R"
against = "pin"

[[timing.port]]
name = "lane_valid*"
modes = ["func"]
input_ns = [0.4, 4.0]
driver = "BUFx4_ASAP7_75t_R"
against = "pin"

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_32x46 = 2.0
macro_mw.fakeram7_64x256 = 6.0
macro_mw.fakeram_256x64 = 6.0

[[goal]]
figure = "bench_lane_msps"
min = 250.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 320
