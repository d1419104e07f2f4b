# SRAM clock pins off the tree builder's macro tree and onto the register tree

# Takes each SRAM's clock pin off its net and returns {pin net} pairs
proc detach_sram_clocks {masters} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set pin [$inst findITerm clk]
    if {$pin == "NULL" || [$pin getNet] == "NULL"} {
      utl::error FLW 70 "SRAM [$inst getName] has no connected clk pin"
    }
    lappend detached [list $pin [$pin getNet]]
    $pin disconnect
  }
  utl::info FLW 71 "[llength $detached] SRAM clock pins taken off the clock nets"
  return $detached
}

# Nets below a clock net through the tree's buffers and inverters; a leaf is a net that reaches a register
proc clock_leaves {root} {
  set leaves {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set master [[$inst getMaster] getName]
      # A clock gate's CLK pin is clocked too, but a leaf above gates is on the macro tree
      if {[regexp {^(DFF|SDF)} $master]} {
        incr registers
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && [$iterm isInputSignal]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

# Hangs each detached pin on the register tree beside its nearest leaf. A copy of the leaf's buffer is put next to
# it on the same input net, so that the SRAM sees about the leaf's arrival, and drives the SRAM's pin. The first
# top drove a buffer at the SRAM's pin from that input net, which then ran up to 130 um further, and with
# extracted wires its SRAMs were clocked from 324 to 707 ps at SS against 513 to 680 ps at its registers. Hung
# straight on a leaf, each SRAM's 25 fF pin slowed the leaf as much.
proc attach_sram_clocks {detached} {
  set block [ord::get_db_block]
  set index 0
  foreach pair $detached {
    lassign $pair pin net
    set leaves [lmap leaf [clock_leaves $net] {expr {[string match delaynet* [$leaf getName]] ? [continue] : $leaf}}]
    if {![llength $leaves]} {
      utl::error FLW 72 "no register leaf below [$net getName] for [[$pin getInst] getName]"
    }
    set box [$pin getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    set best_distance 0
    foreach leaf $leaves {
      set location [net_driver_location $leaf]
      if {![llength $location]} {
        continue
      }
      set distance [expr {abs([lindex $location 0] - $px) + abs([lindex $location 1] - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }

    # The leaf's driver and its input net
    set driver {}
    foreach iterm [$best getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set input [[$driver findITerm A] getNet]
    if {$input == "NULL"} {
      utl::error FLW 77 "leaf driver [$driver getName] has no input net"
    }

    set buffer [odb::dbInst_create $block [$driver getMaster] sram_clock_buffer_$index]
    set buffered [odb::dbNet_create $block sram_clock_$index]
    $buffered setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $buffered
    $pin connect $buffered
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    incr index
    utl::info FLW 73 [format "%s clock from %s beside %s, %.1f um away" \
      [[$pin getInst] getName] [[$driver getMaster] getName] [$driver getName] [expr {$best_distance / 1000.0}]]
  }
}

# Parasitics for the clock balancing steps: placement estimates, or the global route's where ::clock_parasitics
# is set to global_routing
proc clock_parasitics {} {
  if {[info exists ::clock_parasitics] && $::clock_parasitics eq "global_routing"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
