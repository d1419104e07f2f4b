# hte_top back-end settings

# Clock trees: each root port reaches its tree through a test mux. The read clocks
# pass straight to the partitions, whose pins are their only sinks.
set clock_roots {core_clk ring_clk}
set sram_masters {fakeram_256x128 fakeram7_64x256}

# Global route
# Over the partitions and SRAMs the top has only M6 across and M7 along, with no pin to reach there, so their
# adjustment is small. At 0.25 on every layer the top kept 348 units of overflow after 10 congestion iterations,
# and at 0.10 on M6 and M7 217, most of it on M5 and M7 over ch1 and ch2.
set global_route_adjustments {M2-M5 0.25 M6-M7 0.05}

# Partition views: the placement stages read the placed partition's; the back end
# reads those of the routed partition, from the folder that CHANNEL_VIEWS names.
if {[info exists ::env(CHANNEL_VIEWS)]} {
  set block_views [list [list $::env(CHANNEL_VIEWS)/hte_channel.lef $::env(CHANNEL_VIEWS)/hte_channel_$corner.lib]]
}

# Ports that feed a partition pin directly
# The partition buffers its own ports, so a top-level port buffer between a top port and the partition pin
# straight across the south band or north strip adds nothing but a detour: the bands are 4 and 17 um high,
# and placement pushed 9,700 such buffers up to 37 um from their ports, into the channels, so that the
# first global route of the top overflowed inside the partitions. Before the tree each one is taken out and
# the port wired to the partition pin.
proc level_before_tree {} {
  set block [ord::get_db_block]
  set removed 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net == "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set buffer [[lindex $iterms 0] getInst]
    set master [[$buffer getMaster] getName]
    if {![regexp {^(input|output)[0-9]+$} [$buffer getName]] || ![string match BUF* $master]} {
      continue
    }
    set inner_pin [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]
    set inner [[$buffer findITerm $inner_pin] getNet]
    if {$inner == "NULL" || [llength [$inner getBTerms]]} {
      continue
    }
    set others [lmap iterm [$inner getITerms] {expr {[$iterm getInst] eq $buffer ? [continue] : $iterm}}]
    if {[llength $others] != 1 || ![[[[lindex $others 0] getInst] getMaster] isBlock]} {
      continue
    }
    set pin [lindex $others 0]
    foreach iterm [$buffer getITerms] {
      $iterm disconnect
    }
    $pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $inner
    $pin connect $net
    incr removed
  }
  utl::info FLW 76 "$removed port buffers between a top port and a partition pin taken out"
}


# Register tree against the gated trees
# The tree builder delays the root of the ungated register tree to meet the partitions' pins plus their own
# insertion, but the clock gates hang on the partitions' macro tree and are not delayed. The first top came out
# with the ungated registers (register block, SRAMs) about 100 ps after the gated ones at SS and up to 200 ps at
# FF, which broke hold on the scan hops between them. Buffers of the delay chain at the register tree's root are
# taken out, one at a time, until the ungated registers' mean arrival is within 10 ps of the gated ones'.
proc level_after_tree {} {
  set block [ord::get_db_block]
  set root [$block findInst clkbuf_regs_0_core_clk]
  if {$root == "NULL"} {
    utl::warn FLW 78 "no register tree root clkbuf_regs_0_core_clk, so the register tree is not balanced"
    return
  }
  set removed 0
  while 1 {
    estimate_parasitics -placement
    set ungated_names [register_tree_sinks [[$root findITerm Y] getNet]]
    set sums {0.0 0 0.0 0}
    foreach pin [all_registers -clock core_clk -clock_pins] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      set group [expr {[dict exists $ungated_names [$inst getName]] ? 0 : 2}]
      lset sums $group [expr {[lindex $sums $group] + $arrival}]
      lset sums [expr {$group + 1}] [expr {[lindex $sums [expr {$group + 1}]] + 1}]
    }
    lassign $sums ungated_sum ungated_count gated_sum gated_count
    if {$ungated_count == 0 || $gated_count == 0} {
      utl::error FLW 79 "register tree balance: $ungated_count ungated and $gated_count gated registers"
    }
    set ungated_mean [expr {$ungated_sum / $ungated_count}]
    set gated_mean [expr {$gated_sum / $gated_count}]
    utl::info FLW 83 [format "core_clk at SS: %d ungated registers at %.1f ps, %d gated at %.1f ps" \
      $ungated_count $ungated_mean $gated_count $gated_mean]
    if {$ungated_mean - $gated_mean < 10} {
      break
    }

    # The delay buffer that drives the register tree's root
    set input_net [[$root findITerm A] getNet]
    set delay "NULL"
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} {
        set delay [$iterm getInst]
      }
    }
    if {$delay == "NULL"} {
      break
    }
    set upstream [[$delay findITerm A] getNet]
    foreach iterm [$input_net getITerms] {
      if {[$iterm getInst] ne $delay} {
        $iterm disconnect
        $iterm connect $upstream
      }
    }
    utl::info FLW 84 "[$delay getName] taken out of the register tree's root"
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $input_net
    incr removed
  }
  utl::info FLW 85 "$removed delay buffers taken out of the register tree's root"

  # Top sinks against each other
  # The tree builder left the top's own sinks spread over about 155 ps at SS, mostly between leaves of one gate's
  # tree on either side of the macro row. The mux leaves the partitions' tree, and early subtrees are delayed to
  # the latest sink (flow/scripts/balance_clocks.tcl). The mux's old load on the partitions' tree is gone, so
  # their pins are balanced again after it.
  source flow/scripts/balance_clocks.tcl
  balance_clock_tree core_clk $::sram_masters
  balance_block_clocks core_clk
}

# Registers below a clock net, through the tree's buffers and inverters
proc register_tree_sinks {net} {
  set sinks [dict create]
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master]} {
        dict set sinks [$inst getName] 1
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {$output != "NULL" && [$output getNet] != "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $sinks
}

# Clock balance on the global route
# The tree stage balances the top's core_clk sinks and the partition pins on placement estimates: the balanced
# top's tree read its registers from 457.1 to 556.4 ps there, but 460.6 to 647.7 ps with extracted wires once
# routed, and its partition pins 226.4 to 342.4 ps, so the skew across both levels came back from 126.6 ps to
# 193.2 ps (runs/top_balanced.rst). The same two steps run again here on the global route's parasitics, ahead
# of repair: the partition pins to the latest pin, then every early subtree of the top's own sinks to the
# latest of them. Each new buffer sits at its load, so its short net is estimated well before the incremental
# route that places and routes it.
proc level_after_global_route {} {
  source flow/scripts/sram_clocks.tcl
  source flow/scripts/balance_clocks.tcl
  set ::clock_parasitics global_routing
  if {![info exists ::clock_balance_index]} {
    set ::clock_balance_index 0
  }
  global_route -start_incremental
  # insert_buffer legalizes each new buffer with the detailed placer, which this session has not yet set up
  detailed_placement
  balance_block_clocks core_clk
  lassign [clock_tree_graph core_clk $::sram_masters] kinds children inputs parents
  set values [dict values [clock_sink_arrivals $kinds]]
  set target [tcl::mathfunc::max {*}$values]
  utl::info FLW 46 [format "core_clk on the global route at SS: %d sinks from %.1f to %.1f ps" \
    [llength $values] [tcl::mathfunc::min {*}$values] $target]
  set inserted [delay_early_clock_cells core_clk $::sram_masters $target 12 8]
  detailed_placement
  global_route -end_incremental -congestion_report_file $::results/congestion_clock_balance.rpt
  lassign [clock_tree_graph core_clk $::sram_masters] kinds children inputs parents
  set values [dict values [clock_sink_arrivals $kinds]]
  utl::info FLW 47 [format "core_clk on the global route at SS: %d sinks from %.1f to %.1f ps after %d delay buffers" \
    [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $inserted]
  foreach pin [get_pins -quiet u_channel*/core_clk] {
    utl::info FLW 48 [format "%s at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  set ::clock_parasitics placement
}
