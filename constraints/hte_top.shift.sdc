# hte_top scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so they carry 10% each way at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# Mode pins
# Shift mode holds test_mode high, so every clock mux passes scan_clk and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Shift mode holds scan_en high, so every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# With scan_en high, SDFH loads SI and its D input is not sampled. The kit's Liberty conditions most of the
# cell's D checks on !SE, which the case analysis above turns off, but leaves one setup and one hold check on D
# without a condition, so the checks from CLK to D of the scan flops are disabled in this mode.
set_disable_timing -from CLK -to D [get_lib_cells */SDFH*]
# The tester keeps every reset released while the chains shift, so the bypassed reset paths hold still.
set_case_analysis 1 [get_ports {core_rst_n ring_rst_n ch*_rclk_a_rst_n ch*_rclk_b_rst_n}]
# The tester holds the function clocks low while the chains shift. The partitions
# mux scan_clk in behind their own clock pins, so these pins carry no clock here.
set_case_analysis 0 [get_ports {core_clk ring_clk ch*_rclk_a ch*_rclk_b}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# scan_clk: scan chains
set scan_edge [at_mean_arrival scan_clk]
set_input_delay {*}$scan_edge -max 1000 [get_ports scan_in*]
set_input_delay {*}$scan_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_edge -max 1000 [get_ports scan_out*]
set_output_delay {*}$scan_edge -min 0 [get_ports scan_out*]

# scan_clk: PHY
set phy_inputs [get_ports {ch*_phy_rd_data_* ch*_phy_rd_valid_*}]
set phy_outputs [get_ports {ch*_phy_wr_data_* ch*_phy_wr_valid_* ch*_phy_dly_tap_* ch*_phy_wl_step_* ch*_phy_wl_up_*}]
set_input_delay {*}$scan_edge -max 1000 $phy_inputs
set_input_delay {*}$scan_edge -min 0 $phy_inputs
set_output_delay {*}$scan_edge -max 1000 $phy_outputs
set_output_delay {*}$scan_edge -min 0 $phy_outputs

# scan_clk: memory controller
set mc_inputs [get_ports {ch*_mc_rd_ready ch*_mc_wr_data* ch*_mc_wr_valid ch*_mc_trn_ack}]
set mc_outputs [get_ports {ch*_mc_rd_data* ch*_mc_rd_valid ch*_mc_wr_ready ch*_mc_trn_busy ch*_mc_trn_write}]
set_input_delay {*}$scan_edge -max 1000 $mc_inputs
set_input_delay {*}$scan_edge -min 0 $mc_inputs
set_output_delay {*}$scan_edge -max 1000 $mc_outputs
set_output_delay {*}$scan_edge -min 0 $mc_outputs

# scan_clk: register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$scan_edge -max 1000 $ring_inputs
set_input_delay {*}$scan_edge -min 0 $ring_inputs
set_output_delay {*}$scan_edge -max 1000 $ring_outputs
set_output_delay {*}$scan_edge -min 0 $ring_outputs
