# Repair and detailed placement
source flow/scripts/load.tcl
read_db $results/3_1_global_place.odb
source flow/scripts/timing.tcl
estimate_parasitics -placement

repair_design {*}[repair_design_margins]
repair_timing -setup -repair_tns 100 -max_utilization $repair_utilization
global_connect
check_supplies

set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring

# Legalization costs a few ps on the tightest paths, so repair once more
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization $repair_utilization
global_connect
check_supplies
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_worst_slack -max
report_tns
utl::info FLW 18 "[sta::endpoint_violation_count max] endpoints fail setup"
write_db $results/3_place.odb
