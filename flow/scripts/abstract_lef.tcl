# Abstract of the placed level for the level above
source flow/scripts/load.tcl
read_db $results/3_place.odb

write_abstract_lef -bloat_occupied_layers $results/$level.lef
