# Last repairs on the routed level by threshold-voltage swap alone. A cell goes from R to L or from L to SL: the
# kit's three masters of one function and drive share their outline and every pin shape, and differ only in the
# implant layer, so no cell moves, no wire changes, and the input's extraction stays that of the layout.
# Flip-flops, clock-tree and clock-gate cells and macros are left alone, so clock arrivals and the chains'
# shift hops stay as they are.
#   slew:  the driver of each pin within ECO_VT_SLEW_MARGIN ps of the kit's 320 ps limit at SS
#   setup: on each endpoint short of ECO_VT_SETUP_MARGIN ps, the cell of its worst path with the largest delay,
#          one cell a path and a pass
#   hold:  a swap after which a pin of the swapped cell is short of ECO_VT_HOLD_MARGIN ps of hold at SS or FF,
#          and was not before, is undone
# A round that sizes or buffers lays the wire of the nets that it changed again, which can move the slew misses
# that it repairs, while a swap keeps the wire it was judged on.
source flow/scripts/load_corners.tcl
read_db $::env(ECO_INPUT)
set_thread_count $::env(NUM_CORES)
source flow/scripts/checks.tcl
set block [ord::get_db_block]

foreach corner {ss ff} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc_checked $::env(SDC_FILE)
source flow/scripts/scan_controls.tcl
free_scan_controls

set slew_margin_ps $::env(ECO_VT_SLEW_MARGIN)
set setup_margin_ps $::env(ECO_VT_SETUP_MARGIN)
set hold_margin_ps $::env(ECO_VT_HOLD_MARGIN)
set slew_limit_ps [expr {320.0 - $slew_margin_ps}]

puts "VT ECO start"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Cells that may be swapped: standard cells of the kit whose outputs drive no clock net, and that are not registers
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
proc swappable {inst_name} {
  set inst [$::block findInst $inst_name]
  if {$inst == "NULL" || [dict exists $::registers $inst_name]} {
    return 0
  }
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^.+_ASAP7_75t_(R|L)$} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# The next faster master, or "" where there is none or the level does not use it
proc faster_master {master_name} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L)$} $master_name - base vt]} {
    return ""
  }
  set name $base[expr {$vt eq "R" ? "L" : "SL"}]
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name] && ![string match HB*xp67_ASAP7_75t_* $name]} {
      return ""
    }
  }
  set old [[ord::get_db] findMaster $master_name]
  set new [[ord::get_db] findMaster $name]
  if {$new == "NULL" || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
    return ""
  }
  # Every pin with the same shapes, so that the routed wires still land on them
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other == "NULL"} {
      return ""
    }
    set box [$mterm getBBox]
    set other_box [$other getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        ne [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]} {
      return ""
    }
  }
  return $name
}

proc worst_hold {inst_name} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [get_cells $inst_name]] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Swaps inst_name to its next faster master; undone when it breaks the hold margin. Returns 1 when kept.
set originals [dict create]
set kept 0
set undone 0
proc swap_faster {inst_name} {
  if {![swappable $inst_name]} {
    return 0
  }
  set inst [$::block findInst $inst_name]
  set old [[$inst getMaster] getName]
  set new [faster_master $old]
  if {$new eq ""} {
    return 0
  }
  set hold_before [worst_hold $inst_name]
  replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$new] 0]
  set hold_after [worst_hold $inst_name]
  if {$hold_after < $::hold_margin_ps && $hold_after < $hold_before} {
    replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$old] 0]
    incr ::undone
    return 0
  }
  if {![dict exists $::originals $inst_name]} {
    dict set ::originals $inst_name $old
  }
  incr ::kept
  return 1
}

# Slew
set_max_transition [sta::time_sta_ui [expr {$slew_limit_ps * 1e-12}]] [current_design]
for {set pass 0} {$pass < 2} {incr pass} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set report [utl::teeStringEnd]
  set drivers [dict create]
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)} $line - name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1} {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set swapped 0
  foreach inst_name [dict keys $drivers] {
    incr swapped [swap_faster $inst_name]
  }
  utl::info FLW 120 "slew pass $pass: [dict size $drivers] drivers of pins within $slew_margin_ps ps of the limit, $swapped swapped"
  if {!$swapped} {
    break
  }
}

# Setup
for {set pass 0} {$pass < 12} {incr pass} {
  set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max [sta::time_sta_ui [expr {$setup_margin_ps * 1e-12}]]]
  if {![llength $paths]} {
    break
  }
  # The paths are read in full before any swap, since a swap leaves the path objects stale
  set picks [dict create]
  foreach path $paths {
    set best ""
    set best_delay -1
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set inst_name [get_full_name [get_cells -of_objects $pin]]
        if {[expr {$arrival - $previous}] > $best_delay && ![dict exists $picks $inst_name]
            && [swappable $inst_name] && [faster_master [get_property [get_cells $inst_name] ref_name]] ne ""} {
          set best $inst_name
          set best_delay [expr {$arrival - $previous}]
        }
      }
      set previous $arrival
    }
    if {$best ne ""} {
      dict set picks $best 1
    }
  }
  set path_count [llength $paths]
  unset paths
  set swapped 0
  foreach inst_name [dict keys $picks] {
    incr swapped [swap_faster $inst_name]
  }
  utl::info FLW 121 "setup pass $pass: $path_count endpoints within $setup_margin_ps ps, $swapped cells swapped"
  if {!$swapped} {
    break
  }
}

# Every kept swap is a same-outline master, checked again on the database
foreach inst_name [dict keys $originals] {
  set inst [$block findInst $inst_name]
  set old [[ord::get_db] findMaster [dict get $originals $inst_name]]
  set new [$inst getMaster]
  if {[$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
    utl::error FLW 122 "$inst_name changed its outline"
  }
}
set by_vt [dict create]
dict for {inst_name old} $originals {
  dict incr by_vt "[regsub {^.*_ASAP7_75t_} $old {}] to [regsub {^.*_ASAP7_75t_} [[[$block findInst $inst_name] getMaster] getName] {}]"
}
utl::info FLW 123 "[dict size $originals] cells swapped ($by_vt); $kept swaps kept, $undone undone for hold"

puts "after the VT ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set_max_transition [sta::time_sta_ui 320e-12] [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators
set report [utl::teeStringEnd]
utl::info FLW 124 "[llength [regexp -all -inline {\(VIOLATED\)} $report]] pins over 320 ps of slew at SS"
if {![design_is_routed]} {
  utl::error FLW 125 "the database is not routed after the VT ECO"
}
write_db $::env(ECO_OUTPUT)
