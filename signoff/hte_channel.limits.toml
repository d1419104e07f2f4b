# Channel partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 46000

[timing]
max_delay_ns = 0.7

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "rclk_*"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline fixed at RTL freeze: 58% utilization
[[goal]]
figure = "die_area_um2"
min = 12800
max = 14800

# PHY read inputs: valid 60 to 380 ps after the rclk edge, on a divided clock, so timed from its pin
[[timing.port]]
name = ["phy_rd_data_*", "phy_rd_valid_*"]
modes = ["func"]
input_ns = [0.06, 0.38]
against = "pin"
