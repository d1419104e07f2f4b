# Timing view of the placed level, one corner a session
source flow/scripts/load.tcl
read_db $results/3_place.odb

# The SDC drives every input with a buffer. Keep it off the clock ports, because
# write_timing_model would count its delay into every arc of the view.
rename set_driving_cell set_driving_cell_on_ports
proc set_driving_cell {args} {
  set data_inputs [all_inputs -no_clocks]
  set ports [lmap port [lindex $args end] {expr {$port in $data_inputs ? $port : [continue]}}]
  set_driving_cell_on_ports {*}[lrange $args 0 end-1] $ports
}
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

# The top derates the view's arcs itself, and source latency stays out of them
unset_timing_derate
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${level}_$corner $results/${level}_$corner.lib

# The clocks are still ideal, but write_timing_model gives the unbuffered
# clock nets' delay (10 to 21 ns) as the clock tree paths, and the top would
# take it as insertion delay. Those arcs are set to 0 until the partition has a tree.
set view $results/${level}_$corner.lib
set handle [open $view]
set lines [split [read $handle] \n]
close $handle
set tree_path 0
set handle [open $view w]
foreach line $lines {
  if {[regexp {timing_type : (min|max)_clock_tree_path;} $line]} {
    set tree_path 1
  } elseif {[regexp {timing_type :} $line]} {
    set tree_path 0
  }
  if {$tree_path} {
    regsub {values\("[^"]*"\)} $line {values("0")} line
  }
  puts $handle $line
}
close $handle
