kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 0.5

[timing]
max_delay_ns = 0.941

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "lane_rclk"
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
name = "lane_valid"
modes = ["func"]
input_ns = [0.4, 4.0]
driver = "BUFx4_ASAP7_75t_R"
against = "pin"

[routing]
top_layer = "M6"
top_supply_layer = "M6"
