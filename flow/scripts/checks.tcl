# Hard checks of the flow, each a utl::error on the first miss

# Reads an SDC and fails on any object that a constraint names and the design lacks
proc read_sdc_checked {file} {
  utl::redirectStringBegin
  set status [catch {read_sdc $file} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$status} {
    utl::error FLW 10 "$file: $message"
  }
  set misses [regexp -all -line {^\[WARNING STA-[0-9]+\] .*(not found|matched nothing)} $text]
  if {$misses} {
    utl::error FLW 11 "$file: $misses constraints match nothing"
  }
}

# Every timing endpoint has a clock or a bound. check_setup also lists pins
# that only a set_max_delay bounds, so each one it lists is looked up again. A
# scan output with no register behind it belongs to a chain that is not
# stitched yet, and is left to the SDC's rule for chain ends.
proc check_constrained {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set text [utl::redirectStringEnd]
  set misses {}
  set unstitched 0
  foreach line [split $text \n] {
    if {![regexp {^  (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_ports -quiet $name]
    set is_port [expr {$pin != ""}]
    if {!$is_port} {
      set pin [get_pins -quiet $name]
    }
    if {$is_port && [string match scan_out* $name]} {
      set registers [lmap start [get_fanin -to $pin -startpoints_only -flat] \
        {expr {[get_property $start is_register_clock] ? $start : [continue]}}]
      if {![llength $registers]} {
        incr unstitched
        continue
      }
    }
    if {[llength [find_timing_paths -to $pin -path_delay max]] == 0} {
      lappend misses $name
    }
  }

  # check_setup leaves out an output port that has lost its delay, so every
  # output and register data pin without a required time is traced back: one
  # that a register or an input port drives is unconstrained, one that a
  # constant drives is not an endpoint
  set endpoints [all_outputs]
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] == "D"} {
      lappend endpoints $pin
    }
  }
  foreach endpoint $endpoints {
    if {[get_property $endpoint slack_max] != "INF"} {
      continue
    }
    foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
      if {[get_property $start is_register_clock] || ([get_property $start is_port] && [get_property $start direction] == "input")} {
        lappend misses [get_full_name $endpoint]
        break
      }
    }
  }
  set misses [lsort -unique $misses]
  if {[llength $misses]} {
    utl::error FLW 12 "[llength $misses] unconstrained endpoints: [lrange $misses 0 9]"
  }
  utl::info FLW 13 "every endpoint is constrained ($unstitched scan outputs wait for their chains)"
}

# Every supply pin of every instance is on a net of its kind
proc check_supplies {} {
  set misses {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] != $kind} {
        lappend misses "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $misses]} {
    utl::error FLW 14 "[llength $misses] supply pins unconnected: [lrange $misses 0 4]"
  }
  utl::info FLW 15 "every supply pin is connected"
}

# Every macro is placed and fixed, on the manufacturing grid, inside the core
# and clear of every other macro
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  set misses {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend misses "$name is [$inst getPlacementStatus]"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend misses "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend misses "$name is outside the core"
    }
    foreach other $macros {
      set near [$other getBBox]
      if {$other != $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
          && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
        lappend misses "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $misses]} {
    utl::error FLW 16 "[llength $misses] illegal macros: [lrange $misses 0 4]"
  }
  utl::info FLW 17 "[llength $macros] macros placed legally"
}

# Margins for repair_design: a level's settings may name a slew margin in percent (repair_slew_margin), which
# then applies wherever the flow repairs slew and load
proc repair_design_margins {} {
  if {[info exists ::repair_slew_margin]} {
    return [list -slew_margin $::repair_slew_margin]
  }
  return {}
}
