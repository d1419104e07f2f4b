# Timing ECO on the detail-routed level, one mode a session (ECO_MODE): in the functional mode setup and hold,
# in shift mode hold alone, and in size mode, a second functional round on the first round's extracted wires,
# cells sized and nothing buffered. Only the nets whose cells changed or moved are routed again.
# OpenSTA cannot replace an input delay that has a reference pin, so the two modes' constraints cannot be
# read one after the other in one session.
source flow/scripts/load_corners.tcl
set mode $::env(ECO_MODE)
read_db $::env(ECO_INPUT)
set_thread_count $::env(NUM_CORES)
source flow/scripts/checks.tcl
set block [ord::get_db_block]

# Parasitics of the routed layout at both corners, from the extraction stage's SPEF (flow/scripts/extract.tcl).
# The SDC comes after them, because its port budgets take the clocks' mean arrival as it is when the SDC is
# read. Nets that the repair touches are estimated again.
foreach corner {ss ff} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc_checked [expr {$mode eq "shift" ? $::env(SHIFT_SDC) : $::env(SDC_FILE)}]
if {$mode ne "shift"} {
  source flow/scripts/scan_controls.tcl
  free_scan_controls
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

puts "ECO start, $mode mode"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Placement and masters before the repair, to find what changed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

if {$mode eq "func"} {
  # Slew and load first: the detailed route lengthens some nets past what global routing showed.
  # test_mode is held by case analysis in both modes, so the resizer takes its net for a constant and leaves it;
  # at the top it runs from one port buffer to the four partitions and the clock muxes across the whole row,
  # far past the slew limit. Its hold is released for this repair.
  set held_test_mode [expr {[llength $block_views] && [llength [get_ports -quiet test_mode]]}]
  if {$held_test_mode} {
    unset_case_analysis [get_ports test_mode]
  }
  repair_design -max_utilization 85
  if {$held_test_mode} {
    set_case_analysis 0 [get_ports test_mode]
  }
  # Register clock pins over the clock slew limit (sign-off allows 60 ps at TT, about 85 ps at SS): the tree's
  # cell that drives each such pin is sized up.
  set clock_sizes {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
  set resized 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= 80} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set size [lsearch -exact $clock_sizes [[$inst getMaster] getName]]
    if {$size >= 0 && $size < [llength $clock_sizes] - 1} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $clock_sizes [expr {$size + 1}]]]
      incr resized
    }
  }
  utl::info FLW 97 "$resized clock tree cells sized up for their register clock pins' slew"

  # Setup, then hold with the kit's hold buffers, then setup again
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 85
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_SL}]
  repair_timing -hold -hold_margin 5 -max_utilization 85

  # Hold endpoints that repair left
  # Where the net into a path's first cell also feeds a setup-critical path, repair refuses it, so each
  # register or macro pin still short of hold gets delay cells at its own pin while its setup slack allows.
  set mended 0
  set endpoints [lmap path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 5] {
    get_full_name [get_property $path endpoint]
  }]
  foreach name $endpoints {
    if {[string first / $name] < 0} {
      continue
    }
    set pin [get_pins $name]
    for {set step 0} {$step < 8 && [get_property $pin slack_min] < 5 && [get_property $pin slack_max] > 30} {incr step} {
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $pin] \
        -buffer_name eco_hold_${mended} -net_name eco_hold_net_${mended}
      set pin [get_pins $name]
      incr mended
    }
  }
  utl::info FLW 92 "$mended delay cells at hold endpoints that repair left"
  repair_timing -setup -repair_tns 100 -max_utilization 85
} elseif {$mode eq "size"} {
  # The first round buffers against estimated wires, and a new net that the router then takes round a
  # partition is longer than its estimate.
  # This round sees every wire as extracted. It sizes cells and adds none on the data paths, so every net keeps
  # its pins, and a net whose driver changes is routed again between the same pins; the delays that it repairs
  # on are therefore those of the routed wires, not of an estimate.
  # Slew: each driver whose load pin is within ECO_SLEW_MARGIN ps of the kit's 320 ps limit is sized up within
  # its function and threshold voltage, one drive strength at a time, until the pin is clear or the largest is
  # in. The tighter limit holds for this session only.
  set size_slew_margin_ps $::env(ECO_SLEW_MARGIN)
  set size_setup_margin_ps $::env(ECO_SETUP_MARGIN)
  set_max_transition [expr {[sta::time_sta_ui 320e-12] - $size_slew_margin_ps}] [current_design]
  set sized 0
  for {set round 0} {$round < 3} {incr round} {
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set report [utl::teeStringEnd]
    set drivers [dict create]
    foreach line [split $report \n] {
      if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)} $line - name limit]} {
        continue
      }
      # A port's load or a net driven from a port or a partition pin has no driver to size here
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} {
        continue
      }
      dict set drivers [get_full_name $driver] [list $name $limit]
    }
    if {![dict size $drivers]} {
      break
    }
    dict for {driver_name load} $drivers {
      lassign $load load_name limit
      set inst [get_cells -of_objects [get_pins $driver_name]]
      set master [get_property $inst ref_name]
      if {![regexp {^(.+)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} $master - function suffix]} {
        continue
      }
      set area [get_property [lindex [get_lib_cells */$master] 0] area]
      set sizes {}
      foreach cell [get_lib_cells */${function}x*$suffix] {
        set name [get_name $cell]
        if {[regexp {^(.+)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} $name - other_function other_suffix]
            && $other_function eq $function && $other_suffix eq $suffix && [get_property $cell area] > $area
            && ![llength [lmap pattern $dont_use_cells {expr {[string match $pattern $name] ? 1 : [continue]}}]]
            && [lsearch -exact -index 0 $sizes $name] < 0} {
          lappend sizes [list $name [get_property $cell area]]
        }
      }
      foreach size [lsort -real -index 1 $sizes] {
        replace_cell $inst [lindex [get_lib_cells */[lindex $size 0]] 0]
        incr sized
        if {[get_property [get_pins $load_name] slew_max] <= $limit} {
          break
        }
      }
    }
  }
  utl::info FLW 88 "$sized sizing steps on the drivers of pins within $size_slew_margin_ps ps of the slew limit"
  # Setup by sizing, threshold swap and pin swap alone, to a margin that leaves room for the partition's own
  # port path, which flat timing reads past the partition's pin
  repair_timing -setup -setup_margin $size_setup_margin_ps -skip_buffering -skip_gate_cloning -skip_buffer_removal \
    -repair_tns 100 -max_utilization 85
  # Hold with the kit's hold buffers before the endpoints that sizing made too fast
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_SL}]
  repair_timing -hold -hold_margin 5 -max_utilization 85
} else {
  # Shift mode holds test_mode high, so every register is on scan_clk: hold alone
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_SL}]
  repair_timing -hold -hold_margin 5 -max_utilization 85
}
puts "after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# Only new and resized cells move: every cell whose master and place are as before is locked while the new
# ones are legalized, and placed again after. Unlocked, the legalizer moved cells all over the top (623 um in
# all, up to 29 um) and their neighbours' wires then blocked pins (DRT-1231).
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before [$inst getName]]} {
    continue
  }
  if {[dict get $before [$inst getName]] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 96 "[llength $locked] unchanged cells locked while the changed ones are legalized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of every new, resized or moved cell lose their wires and are routed again
proc add_signal_nets {nets_name inst} {
  upvar $nets_name nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getId] $net
    }
  }
}
set nets [dict create]
set changed {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} {
    continue
  }
  lappend changed $inst
  add_signal_nets nets $inst
}

# Cells of the block in 5 um bins, to find the neighbours of a place
set bin 5000
set bins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend bins [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] $inst
}
# Adds the signal nets of every cell within margin (DBU) of the box x0 y0 x1 y1 to nets; returns how many cells
proc add_neighbour_nets {nets_name x0 y0 x1 y1 margin} {
  upvar $nets_name nets
  set x0 [expr {$x0 - $margin}]
  set y0 [expr {$y0 - $margin}]
  set x1 [expr {$x1 + $margin}]
  set y1 [expr {$y1 + $margin}]
  set count 0
  for {set bx [expr {$x0 / $::bin - 1}]} {$bx <= $x1 / $::bin} {incr bx} {
    for {set by [expr {$y0 / $::bin - 1}]} {$by <= $y1 / $::bin} {incr by} {
      if {![dict exists $::bins $bx,$by]} {
        continue
      }
      foreach other [dict get $::bins $bx,$by] {
        set near [$other getBBox]
        if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1} {
          continue
        }
        add_signal_nets nets $other
        incr count
      }
    }
  }
  return $count
}
# Nets of the input's own routing violations are routed again as well
if {[info exists ::env(ECO_DRC_REPORT)]} {
  if {![file exists $::env(ECO_DRC_REPORT)]} {
    utl::error FLW 94 "no routing violation report $::env(ECO_DRC_REPORT)"
  }
  set report [open $::env(ECO_DRC_REPORT)]
  set violating 0
  foreach line [split [read $report] \n] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      # The database keeps escaped names (g_engine\[1\]...) as the report writes them
      set net [$block findNet $name]
      if {$net == "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net != "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $nets [$net getId]]} {
        dict set nets [$net getId] $net
        incr violating
      }
    }
  }
  close $report
  utl::info FLW 93 "$violating nets of routing violations in $::env(ECO_DRC_REPORT) to route again"
}
proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
destroy_wires [dict values $nets]
utl::info FLW 90 "[llength $changed] cells new, resized or moved; [dict size $nets] nets to route again"
# The global router sees only the guides of the rerouted nets against a full layout, and reports congestion
# that the detailed router then resolves, so the stage does not stop on it.
global_route -end_incremental -allow_congestion -congestion_report_file $results/congestion_eco_$mode.rpt
global_connect
check_supplies
# ECO_REROUTE=all: every signal wire comes off and the router starts again on the guides, which the
# database keeps for every net (the changed nets' guides are new).
if {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "all"} {
  set all_nets [lmap net [$block getNets] {
    expr {[$net getSigType] in {POWER GROUND} || [llength [$net getGuides]] == 0 ? [continue] : $net}
  }]
  destroy_wires $all_nets
  utl::info FLW 95 "every signal wire off: [llength $all_nets] nets to route on their guides"
} elseif {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) ne "nets"} {
  utl::error FLW 89 "ECO_REROUTE is $::env(ECO_REROUTE), not all or nets"
}

# A pin without an access point (DRT-1231) stops the router within its first pass, on nets that the ECO did
# not touch. The wires of every net within 1.5 um of that pin come off, and the route starts again, up to
# four times; the database holds no routes of the stopped attempt.
# The error carries only its code, so the router's messages are kept (utl::teeStringBegin) to find the pin.
proc eco_detailed_route {} {
  global block results mode
  set attempts 0
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $results/5_eco_${mode}_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    incr attempts
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$attempts > 4 || ![llength $pins]} {
      utl::error FLW 97 "ECO detailed route stopped: $message"
    }
    set more [dict create]
    set cells 0
    foreach {- pin_name} $pins {
      # Instance names are kept escaped (g_engine\[1\]...), as the router prints them
      set slash [string last / $pin_name]
      set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst == "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$slash < 0 || $inst == "NULL" || [[$inst getMaster] isBlock]} {
        utl::error FLW 98 "ECO detailed route stopped on $pin_name, which is no standard cell's pin: $message"
      }
      set box [$inst getBBox]
      incr cells [add_neighbour_nets more [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1500]
    }
    destroy_wires [dict values $more]
    utl::warn FLW 99 "attempt $attempts: [expr {[llength $pins] / 2}] pins without access point; wires of [dict size $more] nets of $cells cells around them come off"
  }
}

# Violations of a detailed route's report: a list of {nets x0 y0 x1 y1}, the nets' signal nets of the block and
# the box in DBU. A violation line that does not parse stops the stage.
proc route_violations {path} {
  global block
  set micron [$block getDbUnitsPerMicron]
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set items {}
  set names {}
  foreach line $lines {
    if {[regexp {^violation type:} $line]} {
      set names {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set names [lmap {- name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
    } elseif {[regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1]} {
      set nets {}
      foreach name $names {
        set net [$block findNet $name]
        if {$net == "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend nets $net
        }
      }
      lappend items [list $nets {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $micron)}}]]
    } elseif {[string trim $line] ne ""} {
      utl::error FLW 160 "$path: line not understood: $line"
    }
  }
  return $items
}

# A route that ends with violations, where the router's later passes no longer rip up the wires involved, is
# tried again with those wires off: the violations' own nets and the signal nets of every cell within 1 um of each
# violation lose their wires and are routed again on their guides. Should violations remain, every signal wire
# comes off and the route starts again on the guides, as the first detailed route did. What is left after that
# goes to the next round's route (ECO_DRC_REPORT) and to sign-off.
eco_detailed_route
set report $results/5_eco_${mode}_drc.rpt
for {set retry 1} {$retry <= 2} {incr retry} {
  set violations [route_violations $report]
  if {![llength $violations]} {
    break
  }
  set more [dict create]
  if {$retry == 1} {
    set cells 0
    foreach item $violations {
      foreach net [lindex $item 0] {
        dict set more [$net getId] $net
      }
      incr cells [add_neighbour_nets more {*}[lrange $item 1 4] [$block getDbUnitsPerMicron]]
    }
    utl::warn FLW 161 "[llength $violations] routing violations left; wires of [dict size $more] nets of them and of $cells cells round them come off"
  } else {
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [llength [$net getGuides]]} {
        dict set more [$net getId] $net
      }
    }
    utl::warn FLW 162 "[llength $violations] routing violations left; every signal wire comes off ([dict size $more] nets)"
  }
  destroy_wires [dict values $more]
  eco_detailed_route
}
set left [llength [route_violations $report]]
utl::info FLW 163 "$left routing violations after the ECO's route"
if {![design_is_routed]} {
  utl::error FLW 91 "some nets are not routed after the ECO"
}
report_design_area
write_db $::env(ECO_OUTPUT)

# The database is written, so the extraction's loss of the router's patches does no harm here
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $results/5_eco_$mode.spef
write_spef $spef
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
puts "after the ECO's route"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
