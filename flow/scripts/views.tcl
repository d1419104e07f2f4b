# Views of a level with its clock tree, one view a session: abstract LEF, netlist, or Liberty at one corner
# VIEW_SOURCE names the database, VIEW_KIND the view (lef, verilog, lib), VIEW_OUT the file, FLOW_CORNER the corner,
# VIEW_MODE the mode of a Liberty view (func or shift, whose SDC is SDC_FILE).
source flow/scripts/load.tcl
read_db $::env(VIEW_SOURCE)

# Adds max_transition (in ps) to the named input pins of a written Liberty view. Fails when the view's time
# unit is not 1 ps or when a named pin is not found as an input.
proc add_input_slew_limits {path names limit} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  if {[lsearch -regexp $lines {^\s*time_unit\s*:\s*"1ps"\s*;}] < 0} {
    utl::error FLW 83 "$path: time unit is not 1ps"
  }
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set pin ""
  set out {}
  set added 0
  foreach line $lines {
    lappend out $line
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent]} {
      if {[dict exists $wanted $pin]} {
        lappend out "${indent}max_transition : $limit;"
        dict unset wanted $pin
        incr added
      }
      set pin ""
    } else {
      set pin ""
    }
  }
  if {[dict size $wanted]} {
    utl::error FLW 84 "$path: [dict size $wanted] inputs not found, first [lindex [dict keys $wanted] 0]"
  }
  set file [open $path w]
  puts -nonewline $file [join $out "\n"]
  close $file
  utl::info FLW 85 "$added inputs limited to $limit ps of slew"
}
# Input slews of the views' check tables (ps)
set view_check_slews {5 20 40 80 160 320}

# Setup and hold offsets of each input's checks for flow/scripts/merge_views.py: for each port, data edge and
# slew of view_check_slews, the worst margin with the SDC's derates at that slew, less the margin without
# derates at zero slew, which is what write_timing_model gives. Each port is timed from its own clock with no
# input delay, so that a margin is the period less the port's slack (setup) or less its hold slack (hold),
# and the difference of two margins is that of the slacks. It leaves the derates off and the inputs at zero slew.
proc write_check_offsets {path ports} {
  set slews $::view_check_slews
  set columns {}
  foreach side {max min} {
    foreach edge {rise fall} {
      lappend columns slack_${side}_$edge
    }
  }
  proc port_slacks {ports columns} {
    # A port's slack property is current only once the required times are found
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set found {}
    foreach port $ports {
      lappend found [lmap column $columns {get_property $port $column}]
    }
    return $found
  }
  set derated {}
  foreach slew $slews {
    set_input_transition $slew $ports
    lappend derated [port_slacks $ports $columns]
  }
  unset_timing_derate
  set_input_transition 0 $ports
  set plain [port_slacks $ports $columns]

  set handle [open $path w]
  puts $handle "# port\tcheck\tedge\toffset (ps) at input slews $slews, from flow/scripts/views.tcl"
  set written 0
  set unconstrained 0
  foreach port $ports plain_row $plain index [lsearch -all $ports *] {
    foreach column $columns plain_slack $plain_row column_index [lsearch -all $columns *] {
      # An edge with no path to a check reads INF, but 0 right after the derates change (reg_wdata[15], an
      # unused bit, read 0 at zero slew without derates and at the first slew with them, INF at the others)
      set slacks [lmap row $derated {lindex $row $index $column_index}]
      set finite [lmap slack [concat [list $plain_slack] $slacks] {
        expr {[string is double -strict $slack] && abs($slack) < 1e6}
      }]
      set timed [lmap slack [concat [list $plain_slack] $slacks] is_finite $finite {expr {$is_finite && $slack != 0}}]
      if {[lsearch $finite 0] >= 0 && [lsearch $timed 1] < 0} {
        incr unconstrained
        continue
      }
      if {[lsearch $finite 0] >= 0} {
        utl::error FLW 152 "[get_full_name $port]: $column is timed at some slews only (without derates at zero slew $plain_slack, with them at each slew $slacks)"
      }
      regexp {slack_(max|min)_(rise|fall)} $column -> side edge
      set offsets [lmap slack $slacks {format %.3f [expr {$plain_slack - $slack}]}]
      puts $handle [join [list [get_full_name $port] [expr {$side eq "max" ? "setup" : "hold"}] $edge {*}$offsets] \t]
      incr written
    }
  }
  close $handle
  utl::info FLW 153 "$written check offsets of [llength $ports] inputs written, $unconstrained edges without a check"
}

set out $::env(VIEW_OUT)

switch $::env(VIEW_KIND) {
  lef {
    source flow/scripts/abstract.tcl
    write_level_abstract $out $abstract_open_layers $abstract_pin_layers
  }
  verilog {
    write_verilog $out
  }
  lib {
    # One mode a session (VIEW_MODE, func or shift, from SDC_FILE): its timing model, and beside it
    # (VIEW_OUT.checks) the internal on-chip variation and input slew that the model leaves out of each input
    # check, which flow/scripts/merge_views.py folds into the corner's view with the other mode's.
    # The SDC is read without its driving cells: write_timing_model counts a port's driver into every arc from
    # that port, and the clock port's into every arc of the view, while the level above drives each pin with its
    # own cells. Its port budgets are set aside too, and each input is timed from its clock at the pin
    # (write_check_offsets).
    rename set_driving_cell {}
    proc set_driving_cell {args} {}
    set ::input_clocks [dict create]
    rename set_input_delay sdc_set_input_delay
    proc set_input_delay {args} {
      set at [lsearch -exact $args -clock]
      if {$at < 0} {
        utl::error FLW 154 "an input delay without a clock: $args"
      }
      set clock [lindex $args [expr {$at + 1}]]
      foreach port [get_ports [lindex $args end]] {
        dict set ::input_clocks [get_full_name $port] $clock
      }
    }
    rename set_output_delay {}
    proc set_output_delay {args} {}
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    # A routed level is extracted; one with a tree alone is estimated as the clock tree stage did
    if {[design_is_routed]} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
      # The extracted wires reach timing only once they are read back as SPEF.
      close [file tempfile spef view.spef]
      write_spef $spef
      read_spef $spef
      file delete $spef
      utl::info FLW 80 "view from extracted parasitics"
    } else {
      estimate_parasitics -placement
      utl::info FLW 81 "view from placement parasitics"
    }
    set_clock_latency -source 0 [all_clocks]
    set data_inputs [all_inputs -no_clocks]
    dict for {name clock} $::input_clocks {
      sdc_set_input_delay 0 -clock $clock [get_ports $name]
    }

    # Internal variation and input slew of the input checks
    # write_timing_model sets the SDC's derates aside and times every input at zero slew, so its setup and hold
    # margins leave out the 5% of on-chip variation on the paths inside the level and the slew that the level
    # above delivers, so that the top reads such an input better than flat timing does.
    # Each input is therefore timed from its clock at the pin, with the derates and at each slew of the check
    # tables, and again as the model sees it; the differences go into the view's check tables.
    set timed_inputs [lmap port $data_inputs {expr {[dict exists $::input_clocks [get_full_name $port]] ? $port : [continue]}}]
    write_check_offsets $out.checks $timed_inputs

    # The top derates the view's delay arcs itself, and source latency stays out of them.
    # The clock tree path arcs carry the tree's insertion, which the top's tree builder balances against.
    write_timing_model -library_name ${level}_$corner $out

    # Input slew budget. Each data input of the functional view carries the budget (view_input_slew_ps in the
    # level's settings) as its max_transition, which the level above repairs to and its sign-off checks.
    # Clock inputs keep their trees' own slew.
    if {$::env(VIEW_MODE) eq "func"} {
      add_input_slew_limits $out [lmap port $data_inputs {get_full_name $port}] $view_input_slew_ps
    }
  }
  default {
    utl::error FLW 82 "unknown view kind $::env(VIEW_KIND)"
  }
}
