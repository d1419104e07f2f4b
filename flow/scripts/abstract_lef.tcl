# Abstract of the placed level for the level above
source flow/scripts/load.tcl
read_db $results/3_place.odb

source flow/scripts/abstract.tcl
write_level_abstract $results/$level.lef $abstract_open_layers $abstract_pin_layers
