# Clock trees and repair after them, at SS and FF
source flow/scripts/load_corners.tcl

read_db $results/3_place.odb
set_thread_count $::env(NUM_CORES)
source flow/scripts/checks.tcl
read_sdc_checked $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Clock roots at their pins
# Each clock enters through its test mux, whose output is the root of the tree. Placement pulls the muxes toward
# scan_clk and test_mode, so rclk_b's sat 48 um west of its pin. Each is put on the row beside its pin here, but
# clock_tree_synthesis still moves it into its tree, 31 um up from the south edge for both rclks.
# Synthesis made the muxes AO21x1, which took 85 ps at SS to drive the root buffer, so they are upsized.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach port $clock_roots {
  # A partition's clock pin on the same net is a sink of the tree, not its root
  set sinks [lmap iterm [[[$block findBTerm $port] getNet] getITerms] \
    {expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm}}]
  if {[llength $sinks] != 1} {
    utl::error FLW 20 "$port drives [llength $sinks] cell pins, not its clock mux alone"
  }
  set mux [[lindex $sinks 0] getInst]
  set pin [[$block findBTerm $port] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - 1000, ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - 1000, ([$pin yMin] + [$pin yMax]) / 2))}]
  $mux swapMaster [[ord::get_db] findMaster AO21x2_ASAP7_75t_SL]
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED
  utl::info FLW 21 "$port root [$mux getName] moved to ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
}
detailed_placement

# Steps of the level's own before the tree (flow/LEVEL/backend.tcl)
if {[info procs level_before_tree] ne ""} {
  level_before_tree
}

# Scan controls
# buffer_ports skips inputs under case analysis, and the resizer leaves a constant net alone, so scan_en reached
# the clock tree step as one net of over 10,000 pins. The flow frees scan_en and the scan inputs here (the committed
# SDC holds them for sign-off), so that they get a port buffer and a fanout tree now, and so that hold repair
# also sees each chain's QN-to-SI hop. test_mode stays held, since it selects the clocks, but gets a port buffer.
source flow/scripts/scan_controls.tcl
buffer_scan_controls

# SRAM clock pins
# The tree builder puts SRAMs on the macro tree with the partitions, whose clock pins carry the partitions' own
# insertion, so an SRAM would be clocked far from its registers. Each SRAM's clock pin is taken off before the
# tree and hangs on a tap of its own in the core_clk structure.
source flow/scripts/sram_clocks.tcl
set sram_clock_pins [detach_sram_clocks $sram_masters]

# Clock trees
# The platform estimates clock wires at 51 ohm/um. They are routed from M4 up, so M5 is used instead.
# core_clk runs on the designed structure of flow/scripts/clock_structure.tcl: trunks and taps placed by script,
# and the tree builder builds only below the taps (and from the other roots' muxes and gates). At the top the SRAM
# clock pins hang on taps of their own in the structure.
set_routing_layers -clock $clock_routing_layers
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
source flow/scripts/clock_structure.tcl
if {[llength $block_views]} {
  build_top_clock_structure core_clk $sram_clock_pins
  set sram_clock_pins {}
} else {
  build_partition_clock_structure core_clk
}
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL -clk_nets [clock_structure_tree_nets $clock_roots]
attach_sram_clocks $sram_clock_pins

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
report_clock_structure core_clk
balance_clock_structure core_clk
global_connect
if {[info procs level_after_tree] ne ""} {
  level_after_tree
}
detailed_placement
fix_clock_structure
estimate_parasitics -placement
report_clock_structure core_clk
write_db $results/4_1_cts.odb

# Tree figures
proc report_trees {} {
  global clock_roots
  foreach corner {ss ff} {
    report_clock_latency -clocks $clock_roots -scenes $corner -digits 1
  }
}
report_trees

# Constraints with the tree built
# Port budgets now count from the mean arrival at the registers, and the PHY read inputs from the rclk pin.
set ::clock_tree_built 1
read_sdc_checked $::env(SDC_FILE)
free_scan_controls
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization $repair_utilization
# The read inputs need about a tree insertion of delay each in the pin view, over 600 inputs. With BUFx2 alone that
# took 9,163 hold buffers, so the kit's hold buffers are allowed here although the level's list bars *xp* cells.
# In RVT they are about 2.1 times slower at SS than at FF, against 1.6 for the SLVT tree, so a chain sized for FF
# overshoots at SS and can break setup in the mean view. A setup pass after hold repair takes such buffers back.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_SL}]
repair_timing -hold -hold_margin 10 -setup_margin 15 -max_utilization $repair_utilization -max_buffer_percent 30
repair_timing -setup -repair_tns 100 -max_utilization $repair_utilization
global_connect
check_supplies
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Results
report_trees
report_design_area
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format full_clock_expanded -digits 1
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
write_db $results/4_cts.odb
