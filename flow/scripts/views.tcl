# Views of a level with its clock tree, one view a session: abstract LEF, netlist, or Liberty at one corner
# VIEW_SOURCE names the database, VIEW_KIND the view (lef, verilog, lib), VIEW_OUT the file, FLOW_CORNER the corner.
source flow/scripts/load.tcl
read_db $::env(VIEW_SOURCE)
set out $::env(VIEW_OUT)

switch $::env(VIEW_KIND) {
  lef {
    source flow/scripts/abstract.tcl
    write_level_abstract $out $abstract_open_layers
  }
  verilog {
    write_verilog $out
  }
  lib {
    # The SDC drives every input with a buffer. Keep it off the clock ports, because
    # write_timing_model would count its delay into every arc of the view.
    rename set_driving_cell set_driving_cell_on_ports
    proc set_driving_cell {args} {
      set data_inputs [all_inputs -no_clocks]
      set ports [lmap port [lindex $args end] {expr {$port in $data_inputs ? $port : [continue]}}]
      set_driving_cell_on_ports {*}[lrange $args 0 end-1] $ports
    }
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
    write_timing_model -library_name ${level}_$corner $out
  }
  default {
    utl::error FLW 82 "unknown view kind $::env(VIEW_KIND)"
  }
}
