# Slow corner timing for placement and repair
source flow/scripts/checks.tcl
read_sdc_checked $::env(SDC_FILE)
source $platform/setRC.tcl

# The flow repairs at 25 ps setup uncertainty and 5% OCV whatever the SDC says
set_clock_uncertainty -setup 25 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so they carry 10% each way
foreach macro $macro_views {
  set name [file rootname [file tail [lindex $macro 1]]]
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$name]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$name]
}

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

check_constrained
