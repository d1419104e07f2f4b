# Worst paths of a placed level, overall and by interface
source flow/scripts/load.tcl
read_db $results/[expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "3_place"}].odb
source flow/scripts/timing.tcl
estimate_parasitics -placement

report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -path_group core_clk -format full_clock_expanded -fields {fanout cap} -digits 1

# One worst path for each group of endpoints or startpoints
proc worst {label args} {
  puts "\n=== $label"
  set paths [find_timing_paths -path_delay max {*}$args]
  if {![llength $paths]} {
    utl::error FLW 20 "no path for $label"
  }
  report_checks -path_delay max -format full_clock_expanded -fields {fanout cap} -digits 1 {*}$args
}

if {$level == "hte_channel"} {
  worst "into the counters, group a" -to [get_pins u_compare_a.count*/D]
  worst "into the counters, group b" -to [get_pins u_compare_b.count*/D]
  worst "compare and count from the pattern register" -from [get_cells pattern*] -to [get_pins u_compare_*.count*/D]
  worst "compare and count from the compare register" -from [get_cells compare_data_*] -to [get_pins u_compare_*.count*/D]
  worst "trn_advance" -to [get_ports trn_advance]
  worst "trn_pattern inputs" -from [get_ports trn_pattern*]
  worst "trn_cmp_start" -from [get_ports trn_cmp_start]
  worst "counts out" -to [get_ports {trn_cnt_a* trn_cnt_b*}]
  worst "mc inputs" -from [get_ports {mc_rd_ready mc_wr_data* mc_wr_valid mc_trn_ack}]
  worst "mc outputs" -to [get_ports {mc_rd_data* mc_rd_valid mc_wr_ready mc_trn_busy mc_trn_write}]
  worst "phy outputs" -to [get_ports {phy_wr_data_* phy_wr_valid_* phy_dly_tap_* phy_wl_step_* phy_wl_up_*}]
  worst "phy read inputs" -from [get_ports {phy_rd_data_* phy_rd_valid_*}]
} else {
  foreach channel {0 1 2 3} {
    worst "trn_advance of ch$channel" -through [get_pins u_channel$channel/trn_advance]
    worst "pattern into ch$channel" -to [get_pins u_channel$channel/trn_pattern*]
  }
  worst "counts from the partitions" -through [get_pins u_channel*/trn_cnt_*]
  worst "eye-map SRAM inputs" -to [get_pins -of_objects [get_cells -hierarchical *u_eyemap.u_macro] -filter "direction == input"]
  worst "pattern store outputs" -through [get_pins -of_objects [get_cells -hierarchical *u_store.u_macro] -filter "direction == output"]
  worst "ring" -from [get_clocks ring_clk] -to [get_clocks ring_clk]
}
