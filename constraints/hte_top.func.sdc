# hte_top functional mode (ps, fF)
source /opt/signoff/sdc.tcl

set channels {0 1 2 3}
set groups {a b}

# Clocks
create_clock -name core_clk -period 833 [get_ports core_clk]
foreach channel $channels {
    foreach group $groups {
        create_clock -name ch${channel}_rclk_${group} -period 833 [get_ports ch${channel}_rclk_${group}]
    }
}
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so they carry 10% each way at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# Mode pins
# Functional mode holds test_mode low, so the clock muxes pass core_clk and ring_clk and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds scan_en low, so every scan flop takes its D input and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# The tester holds the scan inputs low while the chains do not shift.
set_case_analysis 0 [get_ports scan_in*]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# rclk: PHY read data
# The window counts from the rclk pin edge, as the PHY launches it.
foreach channel $channels {
    foreach group $groups {
        set read_inputs [get_ports "ch${channel}_phy_rd_data_${group}* ch${channel}_phy_rd_valid_${group}"]
        set_input_delay -clock ch${channel}_rclk_${group} -max 380 $read_inputs
        set_input_delay -clock ch${channel}_rclk_${group} -min 60 $read_inputs
    }
}

# core_clk: PHY writes and controls
set core_edge [at_mean_arrival core_clk]
set phy_outputs [get_ports {ch*_phy_wr_data_* ch*_phy_wr_valid_* ch*_phy_dly_tap_* ch*_phy_wl_step_* ch*_phy_wl_up_*}]
set_output_delay {*}$core_edge -max 330 $phy_outputs
set_output_delay {*}$core_edge -min 0 $phy_outputs

# core_clk: memory controller
set mc_inputs [get_ports {ch*_mc_rd_ready ch*_mc_wr_data* ch*_mc_wr_valid ch*_mc_trn_ack}]
set mc_outputs [get_ports {ch*_mc_rd_data* ch*_mc_rd_valid ch*_mc_wr_ready ch*_mc_trn_busy ch*_mc_trn_write}]
set_input_delay {*}$core_edge -max 330 $mc_inputs
set_input_delay {*}$core_edge -min 0 $mc_inputs
set_output_delay {*}$core_edge -max 375 $mc_outputs
set_output_delay {*}$core_edge -min 0 $mc_outputs

# ring_clk: register ring
set ring_edge [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_edge -max 2000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 2000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# Ring node
# Bound ring_clk to core_clk at 700 ps and drop hold: the request meets a three-stage synchronizer in
# core_clk, and the address and write data that it qualifies are held while it is up.
set_max_delay 700 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Bound core_clk to ring_clk at 700 ps and drop hold: the acknowledge and the core side's ready each meet
# a two-stage synchronizer in ring_clk, and the read data and status are held while the acknowledge is up.
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Pattern steering
# A channel's engine select is loaded only when the channel is granted an engine, and its partition loads no
# pattern word until at least three edges later (the top's unit bench asserts it), so the select's paths
# through the steering muxes to the partitions' pattern pins get two cycles.
set engine_selects [get_cells {u_sequencer.channel_engine*}]
set pattern_pins [get_pins {u_channel*/trn_pattern*}]
set_multicycle_path 2 -setup -from $engine_selects -to $pattern_pins
# Hold stays on the edge that launched the select.
set_multicycle_path 1 -hold -from $engine_selects -to $pattern_pins

# Resets
# The resets arrive with no relation to any clock and are released through two-stage synchronizers at
# each level, so each is bounded at 700 ps to its synchronizers, the partition pins and the port gating,
# with no hold check.
set resets [get_ports {core_rst_n ring_rst_n ch*_rclk_a_rst_n ch*_rclk_b_rst_n}]
set_max_delay 700 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Scan outputs
# In this mode scan_out shows the last flop of each chain, which nobody samples. Each chain end is timed as an
# output of its chain's clock domain, with 100 ps outside and the rest of the cycle inside. A bound by
# set_max_delay does not serve, because a partition's view counts the partition's clock tree into the path.
set chain_clocks {0 rclk_a 1 rclk_a 2 rclk_b 3 rclk_b 4 core_clk 5 core_clk 6 core_clk 7 core_clk}
foreach channel $channels {
    set edges [dict create core_clk $core_edge]
    foreach group $groups {
        dict set edges rclk_$group [at_mean_arrival ch${channel}_rclk_${group}]
    }
    foreach {chain clock} $chain_clocks {
        set port [get_ports "scan_out\[[expr {8 * $channel + $chain}]\]"]
        set_output_delay {*}[dict get $edges $clock] -max 100 $port
        set_output_delay {*}[dict get $edges $clock] -min 0 $port
    }
}
set top_chain_outputs [get_ports {scan_out[32] scan_out[33] scan_out[34]}]
set_output_delay {*}$core_edge -max 100 $top_chain_outputs
set_output_delay {*}$core_edge -min 0 $top_chain_outputs
set_output_delay {*}$ring_edge -max 100 [get_ports {scan_out[35]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[35]}]
