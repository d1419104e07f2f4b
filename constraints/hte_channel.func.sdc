# hte_channel functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name rclk_a -period 833 [get_ports rclk_a]
create_clock -name rclk_b -period 833 [get_ports rclk_b]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode pins
# Functional mode holds test_mode low, so the clock muxes pass core_clk and the rclks and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds scan_en low, so every scan flop takes its D input and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# The tester holds the scan inputs low while the chains do not shift.
set_case_analysis 0 [get_ports scan_in*]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# rclk_a: PHY read data
# The PHY launches read data from the rclk edge at the partition pin, so the window counts from the pin
# and the capture flops see that edge one tree insertion later. Hold repair puts that delay on each input.
set phy_read_min 45
set phy_read_max 395
set phy_read_a [get_ports {phy_rd_data_a* phy_rd_valid_a}]
set_input_delay -clock rclk_a -max $phy_read_max $phy_read_a
set_input_delay -clock rclk_a -min $phy_read_min $phy_read_a

# rclk_b: PHY read data
set phy_read_b [get_ports {phy_rd_data_b* phy_rd_valid_b}]
set_input_delay -clock rclk_b -max $phy_read_max $phy_read_b
set_input_delay -clock rclk_b -min $phy_read_min $phy_read_b

# core_clk: PHY writes and controls
set core_edge [at_mean_arrival core_clk]
set phy_outputs [get_ports {phy_wr_data_* phy_wr_valid_* phy_dly_tap_* phy_wl_step_* phy_wl_up_*}]
set_output_delay {*}$core_edge -max 370 $phy_outputs
set_output_delay {*}$core_edge -min 0 $phy_outputs

# core_clk: memory controller
set mc_inputs [get_ports {mc_rd_ready mc_wr_data* mc_wr_valid mc_trn_ack}]
set mc_outputs [get_ports {mc_rd_data* mc_rd_valid mc_wr_ready mc_trn_busy mc_trn_write}]
set_input_delay {*}$core_edge -max 375 $mc_inputs
set_input_delay {*}$core_edge -min 0 $mc_inputs
set_output_delay {*}$core_edge -max 420 $mc_outputs
set_output_delay {*}$core_edge -min 0 $mc_outputs

# core_clk: training and register bus
set top_inputs [get_ports {trn_phase* trn_words* trn_tap* trn_cmp_* reg_req reg_write reg_addr* reg_wdata*}]
set top_outputs [get_ports {trn_granted trn_done trn_error trn_cnt_valid trn_cnt_a* trn_cnt_b* reg_ack reg_rdata*}]
set_input_delay {*}$core_edge -max 500 $top_inputs
set_input_delay {*}$core_edge -min 0 $top_inputs
set_output_delay {*}$core_edge -max 500 $top_outputs
set_output_delay {*}$core_edge -min 0 $top_outputs

# core_clk: pattern loop
# trn_advance leaves from a flop, so the top gets 650 ps for the wire across the die and the engine's own
# register. trn_pattern enters the queue's flops, and the top gets 550 ps for the engine's register, the
# steering mux and the wire. At 650 ps the queue's flops, on the late side of the tree, were left 15.0 ps of
# setup and -16.8 ps of hold on the same pin at global route, with the derates on both clock paths.
set loop_input [get_ports trn_pattern*]
set loop_output [get_ports trn_advance]
set_input_delay {*}$core_edge -max 550 $loop_input
set_input_delay {*}$core_edge -min 0 $loop_input
set_output_delay {*}$core_edge -max 650 $loop_output
set_output_delay {*}$core_edge -min 0 $loop_output

# Elastic buffers
# Bound rclk_a to core_clk at 700 ps and drop hold: an entry is read two to three cycles after it is
# written, and the write pointer, a Johnson code, meets its hte_sync chain in core_clk.
set_max_delay 700 -ignore_clock_latency -from [get_clocks rclk_a] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rclk_a] -to [get_clocks core_clk]
# Bound rclk_b to core_clk at 700 ps and drop hold, for the same entries and write pointer as group a.
set_max_delay 700 -ignore_clock_latency -from [get_clocks rclk_b] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rclk_b] -to [get_clocks core_clk]

# Resets
# The resets arrive with no relation to any clock and are released through two-stage synchronizers,
# so each is bounded at 700 ps to its synchronizers and to the port gating, with no hold check.
set_max_delay 700 -ignore_clock_latency -from [get_ports {core_rst_n rclk_a_rst_n rclk_b_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rclk_a_rst_n rclk_b_rst_n}]

# Scan outputs
# Once the chains are stitched, scan_out shows the last flop of each chain, which nobody samples in
# this mode, so it is bounded at 700 ps like the other unclocked ports rather than given a budget.
set chain_ends {}
foreach pin [get_fanin -to [get_ports scan_out*] -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
        lappend chain_ends $pin
    }
}
if {[llength $chain_ends]} {
    set_max_delay 700 -ignore_clock_latency -to [get_ports scan_out*]
}
