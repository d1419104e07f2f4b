# The placed partition with trn_advance moved from the inner edge to the north edge
source flow/scripts/load.tcl
read_db $results/3_place.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set north [expr {[[$block getDieArea] yMax] / double($micron) - 0.096}]
place_pin -pin_name trn_advance -layer M5 -location [list 50.0 $north] -pin_size {0.024 0.192} -force_to_die_boundary
write_db $::env(CASE_DATABASE)
