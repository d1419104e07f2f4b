# Top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 26000

[timing]
max_delay_ns = 0.7

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ch*_rclk_*"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# PHY read data and valid on their rclk, a divided clock, so timed from its pin
[[timing.port]]
name = "ch*_phy_rd_*"
modes = ["func"]
input_ns = [0.06, 0.38]
against = "pin"

# PHY edge: read data and valid on their rclk, writes and controls on core_clk
[[timing.port]]
name = "ch*_phy_*"
modes = ["func"]
input_ns = [0.06, 0.38]
output_ns = [0.0, 0.33]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Controller edge
[[timing.port]]
name = "ch*_mc_*"
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Register ring, west in and east out
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 2.0
fakeram7_64x256 = 1.5

# Throughput and training time, from the testbench's FIGURE lines
[[goal]]
figure = "bench_read_dq_bits_per_cycle"
min = 2048

[[goal]]
figure = "bench_read_latency_cycles"
max = 9

[[goal]]
figure = "bench_sweep_cycles"
max = 17999

[[goal]]
figure = "bench_sweep_all_cycles"
max = 35999

# Outline fixed at RTL freeze: the partitions at 58% and the top at 52% utilization, at 5:1
[[goal]]
figure = "die_area_um2"
min = 92000
max = 100000
