# hte_channel floorplan
source flow/scripts/load.tcl
read_verilog $results/1_2_yosys.v
link_design hte_channel
source flow/scripts/outline.tcl

# Outline
set die [list 0 0 $partition_width $partition_height]
set core [list $partition_margin $partition_margin [expr {$partition_width - $partition_margin}] [expr {$partition_height - $partition_margin}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Ties
repair_tie_fanout -separation 2.0 [get_lib_pins TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 2.0 [get_lib_pins TIEHIx1_ASAP7_75t_L/H]

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

source flow/scripts/checks.tcl
check_macros
report_design_area
write_db $results/2_floorplan.odb
