# hte_channel scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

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
set_case_analysis 1 [get_ports {core_rst_n rclk_a_rst_n rclk_b_rst_n}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# scan_clk: scan chains
set scan_edge [at_mean_arrival scan_clk]
set_input_delay {*}$scan_edge -max 1400 [get_ports scan_in*]
set_input_delay {*}$scan_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_edge -max 1400 [get_ports scan_out*]
set_output_delay {*}$scan_edge -min 0 [get_ports scan_out*]

# scan_clk: PHY
set phy_inputs [get_ports {phy_rd_data_* phy_rd_valid_*}]
set phy_outputs [get_ports {phy_wr_data_* phy_wr_valid_* phy_dly_tap_* phy_wl_step_* phy_wl_up_*}]
set_input_delay {*}$scan_edge -max 1400 $phy_inputs
set_input_delay {*}$scan_edge -min 0 $phy_inputs
set_output_delay {*}$scan_edge -max 1400 $phy_outputs
set_output_delay {*}$scan_edge -min 0 $phy_outputs

# scan_clk: memory controller
set mc_inputs [get_ports {mc_rd_ready mc_wr_data* mc_wr_valid mc_trn_ack}]
set mc_outputs [get_ports {mc_rd_data* mc_rd_valid mc_wr_ready mc_trn_busy mc_trn_write}]
set_input_delay {*}$scan_edge -max 1400 $mc_inputs
set_input_delay {*}$scan_edge -min 0 $mc_inputs
set_output_delay {*}$scan_edge -max 1400 $mc_outputs
set_output_delay {*}$scan_edge -min 0 $mc_outputs

# scan_clk: training and register bus
set top_inputs [get_ports {trn_phase* trn_words* trn_pattern* trn_tap* trn_cmp_* reg_req reg_write reg_addr* reg_wdata*}]
set top_outputs [get_ports {trn_granted trn_done trn_error trn_advance trn_cnt_valid trn_cnt_a* trn_cnt_b* reg_ack reg_rdata*}]
set_input_delay {*}$scan_edge -max 1400 $top_inputs
set_input_delay {*}$scan_edge -min 0 $top_inputs
set_output_delay {*}$scan_edge -max 1400 $top_outputs
set_output_delay {*}$scan_edge -min 0 $top_outputs
