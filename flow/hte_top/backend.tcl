# hte_top back-end settings

# Clock trees: each root port reaches its tree through a test mux. The read clocks
# pass straight to the partitions, whose pins are their only sinks.
set clock_roots {core_clk ring_clk}
set sram_masters {fakeram_256x128 fakeram7_64x256}

# Global route
# Over the partitions and SRAMs the top routes only M6 across and M7 along. The wires that cross a partition
# otherwise spill into the band, the strips and the gaps of the macro row, so M2 to M5 keep 0.85 of their tracks
# and M6 and M7 all of theirs (before the M6 setting below).
set global_route_adjustments {M2-M5 0.15 M6-M7 0.0}

# M6 over the partitions
# The global router takes M6 for a transition layer (the default M5-M6 via is wider than 0.8 of M6's pitch) and
# halves M6's capacity in every gcell over a macro's M5 obstruction, which covers each partition whole. No M5-M6
# via can land there, so over a partition the halving only hides tracks, and the nets across a partition then
# detour through M2 and M3 beside it. Every layer adjustment that a stage sets on a range that holds M6 (the
# global route and each ECO round) therefore sets M6 itself to 2a - 1, which doubles its share, and halves it
# again by region (0.5) everywhere outside the partitions, in the strips under and over them and the gaps between
# them. M6 then keeps a share of 1 - a of its tracks everywhere.
# The strips under and over each partition carry its port paths, and on M2 they offer a straight run along the
# partition at four times M6's resistance. M2 and M4 in those strips keep a fifth of their tracks for the
# global route, so that nets across a partition take M6 over it.
# The router computes some edges at the ends of each region below zero and sets them to 65,535 tracks
# (GRT-0113); its resource table then overstates M6, but its routes follow the regions.

# The strips under and over each partition, in um
proc partition_strips {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set strips {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "hte_channel"} {
      set box [$inst getBBox]
      lappend strips [list [$box xMin] [$die yMin] [$box xMax] [$box yMin]] [list [$box xMin] [$box yMax] [$box xMax] [$die yMax]]
    }
  }
  return [lmap strip $strips {lmap value $strip {expr {$value / double($micron)}}}]
}

proc partition_free_regions {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set parts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "hte_channel"} {
      lappend parts [$inst getBBox]
    }
  }
  if {[llength $parts] != 4} {
    utl::error FLW 150 "[llength $parts] partitions found, not 4"
  }
  set parts [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $parts]
  set low [tcl::mathfunc::max {*}[lmap part $parts {$part yMin}]]
  set high [tcl::mathfunc::min {*}[lmap part $parts {$part yMax}]]
  set regions [list [list [$die xMin] [$die yMin] [$die xMax] $low] [list [$die xMin] $high [$die xMax] [$die yMax]]]
  set x [$die xMin]
  foreach part $parts {
    if {[$part xMin] > $x} {
      lappend regions [list $x $low [$part xMin] $high]
    }
    set x [$part xMax]
  }
  if {$x < [$die xMax]} {
    lappend regions [list $x $low [$die xMax] $high]
  }
  return [lmap region $regions {lmap value $region {expr {$value / double($micron)}}}]
}

if {[info commands level_set_global_routing_layer_adjustment] eq ""} {
  rename set_global_routing_layer_adjustment level_set_global_routing_layer_adjustment
  proc set_global_routing_layer_adjustment {layers adjustment} {
    level_set_global_routing_layer_adjustment $layers $adjustment
    set tech [ord::get_db_tech]
    set ends [lmap name [split $layers -] {[$tech findLayer $name] getRoutingLevel}]
    set m6 [[$tech findLayer M6] getRoutingLevel]
    if {$m6 >= [lindex $ends 0] && $m6 <= [lindex $ends end] && $adjustment >= 0} {
      level_set_global_routing_layer_adjustment M6 [expr {2 * $adjustment - 1}]
      set regions [partition_free_regions]
      foreach region $regions {
        set_global_routing_region_adjustment $region -layer M6 -adjustment 0.5
      }
      set strips [partition_strips]
      foreach strip $strips {
        foreach layer {M2 M4} {
          set_global_routing_region_adjustment $strip -layer $layer -adjustment 0.8
        }
      }
      utl::info FLW 151 [format "M6 kept at %.2f of its tracks, doubled and halved again in %d regions outside the partitions; M2 and M4 at a fifth in %d strips" \
        [expr {1 - $adjustment}] [llength $regions] [llength $strips]]
    }
  }
}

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
# In shift every register runs on scan_clk through its root's test mux. The ring node's registers sit on a short
# tree of their own, so without a delay they would be clocked well before the top's core_clk registers, which
# breaks the port-register spread on scan_clk and the hold of the scan outputs that they drive. ring_clk is
# asynchronous in the functional mode and its port budgets count from its registers' mean arrival, so its tree
# is delayed after the test mux until its registers' mean arrival meets that of the top's core_clk registers.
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
