# Setup misses of a globally routed level grouped by endpoint and by startpoint, bit indices folded
#   FLOW_LEVEL=hte_top RESULTS_DIR=build/backend/hte_top SDC_FILE=constraints/hte_top.func.sdc \
#   CHANNEL_VIEWS=build/backend/hte_channel FLOW_HOME=/opt/orfs/flow REPORT_DB=build/backend/hte_top/5_1_grt.odb \
#     openroad -no_splash -exit scripts/report_setup_groups.tcl
# Parasitics come from a new global route of the database (the stage's own route is not kept in it), at SS.
source flow/scripts/load_corners.tcl
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
source flow/scripts/checks.tcl
read_sdc_checked $::env(SDC_FILE)
source flow/scripts/scan_controls.tcl
free_scan_controls
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
set ends [dict create]
set starts [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -scenes ss]
if {![llength $paths]} {
  utl::warn FLW 120 "no setup misses at SS"
}
foreach path $paths {
  foreach {kind pin} [list ends [get_property $path endpoint] starts [get_property $path startpoint]] {
    regsub -all {\[[0-9]+\]} [get_full_name $pin] {[]} key
    regsub {\$_.*} $key {} key
    dict incr $kind $key
  }
}
puts "[llength $paths] endpoints short of setup at SS"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $ends] { puts [format "end   %6d %s" $count $key] }
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $starts] { puts [format "start %6d %s" $count $key] }
