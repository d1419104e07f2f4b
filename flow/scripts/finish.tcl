# Fill, final database and DEF
source flow/scripts/load_corners.tcl
set_thread_count $::env(NUM_CORES)
source flow/scripts/checks.tcl
read_db [expr {[info exists ::env(FINISH_SOURCE)] ? $::env(FINISH_SOURCE) : "$results/5_2_route.odb"}]

# Fill every free site
# The fillers carry only the rails, so they go in after detailed routing without new wires. Each Vt has its own
# implant layer, and the placer fills beside a cell only with a filler of the same Vt.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_supplies
check_placement -verbose
report_design_area

# The DEF is written before any extraction, which would drop the router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
