# Global route with repair, or detailed route, as ROUTE_STEP says
source flow/scripts/load_corners.tcl
set step $::env(ROUTE_STEP)

if {$step eq "global"} {
  read_db $results/4_cts.odb
} else {
  read_db $results/5_1_grt.odb
}
set_thread_count $::env(NUM_CORES)
set ::clock_tree_built 1
source flow/scripts/checks.tcl
read_sdc_checked $::env(SDC_FILE)
source flow/scripts/scan_controls.tcl
free_scan_controls
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

if {$step eq "global"} {
  # Global route
  # Without -allow_congestion an overflow stops the stage here, and the database is kept for a look.
  if {![info exists global_route_adjustments]} {
    set global_route_adjustments [list $min_routing_layer-$max_routing_layer 0.25]
  }
  foreach {layers adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  pin_access
  if {[catch {global_route -congestion_iterations 50 -congestion_report_file $results/congestion.rpt -verbose} message]} {
    write_db $results/5_1_grt-failed.odb
    utl::error FLW 32 "global route: $message"
  }
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  # Steps of the level's own on the global route's parasitics, ahead of repair (flow/LEVEL/backend.tcl)
  if {[info procs level_after_global_route] ne ""} {
    level_after_global_route
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
  }

  # Repair on global-route parasitics
  repair_design {*}[repair_design_margins]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $results/congestion_repair_design.rpt
  estimate_parasitics -global_routing
  # Margins for the step to extracted parasitics
  # The first routed partition lost up to 10 ps of hold and 12 ps of setup between this stage and sign-off. A hold
  # buffer on a pin's input net that also feeds a setup-critical path (trn_pattern into the PHY write register) took
  # that path to -7 ps, so hold repair keeps 15 ps of setup slack.
  repair_timing -setup -setup_margin 15 -repair_tns 100 -max_utilization $repair_utilization
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_SL}]
  repair_timing -hold -hold_margin 12 -setup_margin 15 -max_utilization $repair_utilization -max_buffer_percent 30

  # Hold endpoints that repair left
  # Repair delays the net into a path's first cell. Where that net also feeds a setup-critical path it is refused
  # under the setup margin (trn_pattern into the pattern register and the PHY write register), so each register
  # still short of hold gets delay cells at its own D pin, as long as its setup slack allows.
  set mended 0
  set endpoints [lmap path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 12] {
    get_full_name [get_property $path endpoint]
  }]
  foreach name $endpoints {
    if {[string first / $name] < 0} {
      continue
    }
    set pin [get_pins $name]
    for {set step 0} {$step < 8 && [get_property $pin slack_min] < 12 && [get_property $pin slack_max] > 45} {incr step} {
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $pin] \
        -buffer_name hold_mend_${mended} -net_name hold_mend_net_${mended}
      set pin [get_pins $name]
      incr mended
    }
  }
  utl::info FLW 34 "$mended delay cells at hold endpoints that repair left"
  repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization $repair_utilization
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $results/congestion_repair_timing.rpt
  global_connect
  check_supplies
  check_placement -verbose
  estimate_parasitics -global_routing

  foreach corner {ss ff} {
    report_clock_latency -clocks $clock_roots -scenes $corner -digits 1
    report_checks -path_delay max -scenes $corner -group_path_count 3 -format full_clock_expanded -digits 1
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded -digits 1
  }
  report_design_area
  report_tns -max -digits 1
  report_tns -min -digits 1
  write_guides $results/route.guide
  write_db $results/5_1_grt.odb

  # Timing within 10% of the period at both corners
  # A path that only the RTL can mend should not hold back the layout, so the gate is twice the 5% that placement
  # aims at. It still stops a run whose repair has failed. A level whose worst setup paths are known to need an
  # RTL change sets its own setup gate (ROUTE_SETUP_GATE, in ps, flow/backend.mk says why).
  set limit [expr {-0.10 * 833}]
  set setup_limit [expr {[info exists ::env(ROUTE_SETUP_GATE)] ? -$::env(ROUTE_SETUP_GATE) : $limit}]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 30 [format "worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]
  if {$setup < $setup_limit || $hold < $limit} {
    utl::error FLW 31 [format "timing is not within %.1f ps (setup) and %.1f ps (hold), so detailed routing is not started" \
      $setup_limit $limit]
  }
} else {
  # Detailed route
  detailed_route -output_drc $results/5_route_drc.rpt -output_maze $results/maze.log -drc_report_iter_step 5 -verbose 1
  if {![design_is_routed]} {
    utl::error FLW 33 "some nets are not routed"
  }
  report_design_area
  write_db $results/5_2_route.odb
}
