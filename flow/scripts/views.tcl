# Views of a level with its clock tree, one view a session: abstract LEF, netlist, or Liberty at one corner
# VIEW_SOURCE names the database, VIEW_KIND the view (lef, verilog, lib), VIEW_OUT the file, FLOW_CORNER the corner.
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
    # The SDC is read without its driving cells. write_timing_model counts a port's driver into every
    # arc from that port, and the clock port's into every arc of the view, while the level above drives
    # each pin with its own cells.
    rename set_driving_cell {}
    proc set_driving_cell {args} {}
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

    # The top derates the view's arcs itself, and source latency stays out of them.
    # The clock tree path arcs carry the tree's insertion, which the top's tree builder balances against.
    unset_timing_derate
    set_clock_latency -source 0 [all_clocks]

    # Input slew budget. write_timing_model gives each data input a scalar setup and hold figure taken at
    # ideal input slew (it sets its own input arrivals and slews aside, so set_input_transition does not reach
    # it), while the cells behind the pin slow down with the slew that the level above delivers. Each data
    # input therefore carries the budget (view_input_slew_ps in the level's settings) as its max_transition,
    # which the level above repairs to and its sign-off checks; the flat timing shows what is left between.
    # Clock inputs keep their trees' own slew.
    set data_inputs [all_inputs -no_clocks]
    write_timing_model -library_name ${level}_$corner $out
    add_input_slew_limits $out [lmap port $data_inputs {get_full_name $port}] $view_input_slew_ps
  }
  default {
    utl::error FLW 82 "unknown view kind $::env(VIEW_KIND)"
  }
}
