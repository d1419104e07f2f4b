# Timing set-up of the flow on the partition's global placement, with the SDC in SDC_FILE
source flow/scripts/load.tcl
read_db $results/3_1_global_place.odb
source flow/scripts/timing.tcl
