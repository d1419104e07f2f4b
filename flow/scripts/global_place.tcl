# Global placement
source flow/scripts/load.tcl
read_db $results/2_scan.odb
source flow/scripts/timing.tcl

buffer_ports
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1
estimate_parasitics -placement

report_design_area
report_worst_slack -max
report_tns
write_db $results/3_1_global_place.odb
