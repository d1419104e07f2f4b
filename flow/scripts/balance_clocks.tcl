# Clock tree balancing after the tree builder

# Tree below a clock's port. A node is a tree cell (buffer, inverter, clock gate or clock mux), keyed by its
# instance name, or a sink pin, keyed by "instance/pin". Returns dicts of kinds, children, input pins and parents.
proc clock_tree_graph {clock macro_masters} {
  set block [ord::get_db_block]
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set kinds [dict create root cell]
  set children [dict create root {}]
  set inputs [dict create]
  set parents [dict create]
  set queue [list [list [[$block findBTerm $port] getNet] root]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parent
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin_name [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        set node "[$inst getName]/$pin_name"
        dict set kinds $node [expr {[$master getName] in $macro_masters ? "sink" : "block"}]
      } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG|AO21)} [$master getName]]} {
        if {[regexp {^ICG} [$master getName]] && $pin_name ne "CLK"} {
          continue
        }
        set node [$inst getName]
        if {[dict exists $kinds $node]} {
          continue
        }
        dict set kinds $node cell
        dict set inputs $node $pin_name
        dict set children $node {}
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend queue [list [$output getNet] $node]
          }
        }
      } elseif {[$iterm isClocked]} {
        set node "[$inst getName]/$pin_name"
        dict set kinds $node sink
      } else {
        continue
      }
      dict lappend children $parent $node
      dict set parents $node $parent
    }
  }
  return [list $kinds $children $inputs $parents]
}

# Late arrival of every sink at SS, on a fresh estimate (clock_parasitics, flow/scripts/sram_clocks.tcl)
proc clock_sink_arrivals {kinds} {
  clock_parasitics
  set arrivals [dict create]
  dict for {node kind} $kinds {
    if {$kind eq "sink"} {
      dict set arrivals $node [get_property [sta::find_pin $node] arrival_max_rise]
    }
  }
  return $arrivals
}

# Latest sink below each node, and whether a partition pin is below it
proc clock_subtree_latest {node kinds children arrivals latest_name blocked_name} {
  upvar $latest_name latest $blocked_name blocked
  set kind [dict get $kinds $node]
  if {$kind eq "sink"} {
    dict set latest $node [dict get $arrivals $node]
    dict set blocked $node 0
    return
  }
  if {$kind eq "block"} {
    dict set blocked $node 1
    return
  }
  set max {}
  set has_block 0
  foreach child [dict get $children $node] {
    clock_subtree_latest $child $kinds $children $arrivals latest blocked
    if {[dict get $blocked $child]} {
      set has_block 1
    }
    if {[dict exists $latest $child]} {
      set value [dict get $latest $child]
      set max [expr {$max eq "" ? $value : max($max, $value)}]
    }
  }
  if {$max ne ""} {
    dict set latest $node $max
  }
  dict set blocked $node $has_block
}

# Root mux off the partitions' tree
# The tree builder counts the mux as a fifth sink of the partitions' tree, so the whole top started three buffers
# and a 150 um wire below the port, at 221 ps at SS. A buffer of its own at the port feeds it instead.
proc redrive_clock_root {clock macro_masters} {
  set block [ord::get_db_block]
  lassign [clock_tree_graph $clock $macro_masters] kinds children inputs parents
  set queue [dict get $children root]
  set root ""
  while {[llength $queue]} {
    set node [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict get $kinds $node] ne "cell"} {
      continue
    }
    set master [[[$block findInst $node] getMaster] getName]
    if {[regexp {^ICG} $master]} {
      continue
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set root $node
      break
    }
    lappend queue {*}[dict get $children $node]
  }
  if {$root eq ""} {
    return
  }
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set port_net [[$block findBTerm $port] getNet]
  set iterm [[$block findInst $root] findITerm [dict get $inputs $root]]
  if {[$iterm getNet] eq $port_net} {
    return
  }

  set first [$block findInst [lindex [dict get $children root] 0]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] ${clock}_root_buffer]
  set net [odb::dbNet_create $block ${clock}_root]
  $net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}[$first getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 40 "$root fed from ${clock}_root_buffer at the $port port"
  estimate_parasitics -placement
}

# Tree builder's delay buffers above the latest sink, taken out one at a time
proc trim_clock_delays {clock macro_masters} {
  set block [ord::get_db_block]
  set removed 0
  while 1 {
    lassign [clock_tree_graph $clock $macro_masters] kinds children inputs parents
    set arrivals [clock_sink_arrivals $kinds]
    set latest [lindex [lsort -real -stride 2 -index 1 -decreasing $arrivals] 0]
    set latest_arrival [dict get $arrivals $latest]
    set latest_below [dict create]
    set blocked [dict create]
    clock_subtree_latest root $kinds $children $arrivals latest_below blocked

    set delay ""
    set node $latest
    while {[set node [dict get $parents $node]] ne "root"} {
      if {[string match delaybuf_* $node] && ![dict get $blocked $node]} {
        set delay [$block findInst $node]
        break
      }
    }
    if {$delay eq ""} {
      break
    }
    set input_net [[$delay findITerm A] getNet]
    set output_net [[$delay findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $delay} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    utl::info FLW 41 [format "%s taken out above %s at %.1f ps" [$delay getName] $latest $latest_arrival]
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output_net
    incr removed
  }
  utl::info FLW 42 "$removed delay buffers taken out above the latest $clock sinks"
}

# Delay buffers ahead of early tree cells. Each pass walks the tree from its root and puts one buffer ahead of
# every highest cell whose whole subtree is at least a step before the target, then times the tree again.
# A sink on a leaf net is never delayed alone, but one that hangs on a branch net among tree cells is. The tree
# builder's dummy loads are buffers without sinks, so they do not make a leaf net a branch net.
proc delay_early_clock_cells {clock macro_masters target step passes} {
  set inserted 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    lassign [clock_tree_graph $clock $macro_masters] kinds children inputs parents
    set arrivals [clock_sink_arrivals $kinds]
    set latest [dict create]
    set blocked [dict create]
    clock_subtree_latest root $kinds $children $arrivals latest blocked

    set early {}
    set queue [dict get $children root]
    while {[llength $queue]} {
      set node [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {![dict exists $latest $node]} {
        continue
      }
      set kind [dict get $kinds $node]
      if {$kind eq "sink"} {
        set siblings [dict get $children [dict get $parents $node]]
        set branches [lmap sibling $siblings {expr {[dict get $kinds $sibling] eq "cell" && [dict exists $latest $sibling] ? 1 : [continue]}}]
        if {![llength $branches]} {
          continue
        }
      }
      if {![dict get $blocked $node] && $target - [dict get $latest $node] >= $step} {
        lappend early $node
      } elseif {$kind eq "cell"} {
        lappend queue {*}[dict get $children $node]
      }
    }
    if {![llength $early]} {
      break
    }

    foreach node $early {
      if {[dict get $kinds $node] eq "cell"} {
        set pin [sta::find_pin $node/[dict get $inputs $node]]
      } else {
        set pin [sta::find_pin $node]
      }
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      set name ${clock}_balance_[incr ::clock_balance_index]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [list $pin] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name $name
    }
    incr inserted [llength $early]
    utl::info FLW 43 [format "pass %d: %d delay buffers against %.1f ps" $pass [llength $early] $target]
  }
  return $inserted
}

# Balancing of a clock's top-level sinks (registers and the macros named) at SS
# The tree builder leaves the top's core_clk sinks spread over 155 ps, mostly between the leaves of one gate's
# tree, where the macro row splits the tree between the south and north bands. The mux is fed from the port and
# the tree builder's delay buffers above the latest sinks are taken out, then every early subtree is delayed to
# the latest sink. Partition pins and the cells above them are never touched, so balance_block_clocks follows.
# The tree builder's cells overlap the macros until they are legalized, which moved one by 42 um, so the
# tree is legalized before it is timed. Legalizing moves the new buffers too, so the delays are topped up after it.
proc balance_clock_tree {clock macro_masters {step 12} {passes 16}} {
  if {![info exists ::clock_balance_index]} {
    set ::clock_balance_index 0
  }
  detailed_placement
  redrive_clock_root $clock $macro_masters
  trim_clock_delays $clock $macro_masters

  lassign [clock_tree_graph $clock $macro_masters] kinds children inputs parents
  set values [dict values [clock_sink_arrivals $kinds]]
  set target [tcl::mathfunc::max {*}$values]
  utl::info FLW 44 [format "%s at SS: %d sinks from %.1f to %.1f ps" \
    $clock [llength $values] [tcl::mathfunc::min {*}$values] $target]

  set inserted [delay_early_clock_cells $clock $macro_masters $target $step $passes]
  detailed_placement
  incr inserted [delay_early_clock_cells $clock $macro_masters $target $step 4]

  lassign [clock_tree_graph $clock $macro_masters] kinds children inputs parents
  set values [dict values [clock_sink_arrivals $kinds]]
  utl::info FLW 45 [format "%s at SS: %d sinks from %.1f to %.1f ps after %d delay buffers" \
    $clock [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $inserted]
}
