# hte_channel PHY read inputs against the rclk pin edge, for the flow after the clock tree (ps)

# The PHY launches its read data from the rclk edge at the partition pin, while the functional constraints count the
# window from the mean arrival at the registers. The flow reads this file after those constraints, once the tree is
# built, so that repair also sees the window from the pin and sizes a delay on each read input against the real
# tree at SS and at FF. Sign-off does not read this file.

# rclk_a and rclk_b at their pins
create_clock -name rclk_a_pin -period 833 -add [get_ports rclk_a]
create_clock -name rclk_b_pin -period 833 -add [get_ports rclk_b]
set_propagated_clock [get_clocks {rclk_a_pin rclk_b_pin}]
set_clock_uncertainty -setup 25 [get_clocks {rclk_a_pin rclk_b_pin}]
set_clock_uncertainty -hold 8 [get_clocks {rclk_a_pin rclk_b_pin}]

# rclk_a_pin: PHY read data
set_input_delay -clock rclk_a_pin -add_delay -max $phy_read_max [get_ports {phy_rd_data_a* phy_rd_valid_a}]
set_input_delay -clock rclk_a_pin -add_delay -min $phy_read_min [get_ports {phy_rd_data_a* phy_rd_valid_a}]

# rclk_b_pin: PHY read data
set_input_delay -clock rclk_b_pin -add_delay -max $phy_read_max [get_ports {phy_rd_data_b* phy_rd_valid_b}]
set_input_delay -clock rclk_b_pin -add_delay -min $phy_read_min [get_ports {phy_rd_data_b* phy_rd_valid_b}]

# Pin clocks against the others
# rclk_a_pin is rclk_a seen a second time: both start at the port with the same waveform and reach the same
# registers through the same tree, so a register path between the two views is timed exactly as within either.
# Only the read inputs differ, and each view keeps its own launch and capture there. The elastic buffer into
# core_clk keeps its bound from the mean-view clock, whose paths these are too.
set_false_path -from [get_clocks rclk_a_pin] -to [get_clocks {core_clk rclk_a rclk_b rclk_b_pin}]
set_false_path -from [get_clocks {core_clk rclk_a rclk_b rclk_b_pin}] -to [get_clocks rclk_a_pin]
set_false_path -from [get_clocks rclk_b_pin] -to [get_clocks {core_clk rclk_a rclk_b}]
set_false_path -from [get_clocks {core_clk rclk_a rclk_b}] -to [get_clocks rclk_b_pin]
