# hte_top back-end settings

# Clock trees: each root port reaches its tree through a test mux. The read clocks
# pass straight to the partitions, whose pins are their only sinks.
set clock_roots {core_clk ring_clk}
set sram_masters {fakeram_256x128 fakeram7_64x256}

# Global route
# Over the partitions and SRAMs the top has only M6 across and M7 along, and the global router halves a layer
# above a macro's obstruction, so M6 over a partition and M5 over an SRAM keep about half their tracks. The wires
# that cross a partition then spill into the band, the strip and the gaps of the macro row. With 0.25 on M2 to M5
# and 0.05 on M6 and M7 the top kept 92 units of overflow after 10 congestion iterations (122 after 50), all in
# those places; with 0.15 and 0 it had none after 10.
set global_route_adjustments {M2-M5 0.15 M6-M7 0.0}

# Partition views: the placement stages read the placed partition's; the back end
# reads those of the routed partition, from the folder that CHANNEL_VIEWS names.
if {[info exists ::env(CHANNEL_VIEWS)]} {
  set block_views [list [list $::env(CHANNEL_VIEWS)/hte_channel.lef $::env(CHANNEL_VIEWS)/hte_channel_$corner.lib]]
}

# After the tree
# core_clk's branches are balanced in the structure itself (flow/scripts/cts.tcl). The ring node's tree is
# then delayed for shift.
proc level_after_tree {} {
  delay_ring_tree
}

# ring_clk against core_clk for shift
# In shift every register runs on scan_clk through its root's test mux. The ring node's registers sat on a short
# tree of their own, 276 ps against 676 ps for the core_clk registers at SS, which broke the port-register spread
# on scan_clk (400 ps against 250 ps) and the output hold of scan_out[35] (-262.8 ps, runs/top_grt_balance.rst).
# ring_clk is asynchronous in the functional mode and its port budgets count from its registers' mean arrival, so
# its tree is delayed after the test mux until its registers' mean arrival meets that of the top's core_clk
# registers.
proc register_mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 93 "no registers on $clock"
  }
  return [expr {$sum / $count}]
}

proc delay_ring_tree {} {
  set block [ord::get_db_block]
  set mux [[lindex [lmap iterm [[[$block findBTerm ring_clk] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
  set output [[$mux findITerm Y] getNet]
  lassign [$mux getLocation] x y
  set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  estimate_parasitics -placement
  set target [register_mean_arrival core_clk]
  set arrival [register_mean_arrival ring_clk]
  set before $arrival
  set inserted 0
  while {$target - $arrival > 10 && $inserted < 40} {
    set name ring_clk_delay_$inserted
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets [$output getName]] -location $location \
      -buffer_name $name -net_name ${name}_net
    incr inserted
    estimate_parasitics -placement
    set arrival [register_mean_arrival ring_clk]
  }
  detailed_placement
  utl::info FLW 94 [format "ring_clk registers at SS: %.1f ps, now %.1f ps after %d delay buffers, against %.1f ps for core_clk's" \
    $before $arrival $inserted $target]
}
