# core_clk trunks built before the tree builder, and their branches balanced after it

# Cells and spacing
set ::clock_structure_buffer BUFx16f_ASAP7_75t_SL
set ::clock_structure_pad_cell BUFx4_ASAP7_75t_SL
set ::clock_structure_gate ICGx4_ASAP7_75t_SL
set ::clock_structure_tap_sizes {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set ::clock_structure_gate_sizes {ICGx4_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx2_ASAP7_75t_SL}
set ::clock_structure_segment 60.0
set ::clock_structure_trunk_segment 100.0
set ::clock_structure_group_size 16
set ::clock_structure_cells {}
set ::clock_structure_nets {}
set ::clock_structure_taps {}
set ::clock_structure_rows {}

# Geometry, in um
proc clock_structure_um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc clock_structure_dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc clock_structure_centre {box} {
  return [list [clock_structure_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [clock_structure_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Nearest point on a placement row at least 2 um long. Rows stop at macros and partitions, so a buffer aimed
# into one lands beside it instead of wherever the legalizer finds room.
proc clock_structure_free_point {x y} {
  if {![llength $::clock_structure_rows]} {
    foreach row [[ord::get_db_block] getRows] {
      set box [$row getBBox]
      lassign [list [clock_structure_um [$box xMin]] [clock_structure_um [$box yMin]] \
        [clock_structure_um [$box xMax]] [clock_structure_um [$box yMax]]] x0 y0 x1 y1
      if {$x1 - $x0 >= 2.0} {
        lappend ::clock_structure_rows [list [expr {$x0 + 1.0}] $y0 [expr {$x1 - 1.0}] $y1]
      }
    }
  }
  set best {}
  set best_distance 0
  foreach row $::clock_structure_rows {
    lassign $row x0 y0 x1 y1
    set px [expr {max($x0, min($x1, $x))}]
    set py [expr {max($y0, min($y1, $y))}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $px $py]
      set best_distance $distance
    }
  }
  return $best
}

proc clock_structure_length {corners} {
  set length 0.0
  for {set i 1} {$i < [llength $corners]} {incr i} {
    lassign [lindex $corners [expr {$i - 1}]] x0 y0
    lassign [lindex $corners $i] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# Buffers for the longest of several paths, so that all of them get the same number
proc clock_structure_count {paths {segment ""}} {
  if {$segment eq ""} {
    set segment $::clock_structure_segment
  }
  set longest [tcl::mathfunc::max {*}[lmap corners $paths {clock_structure_length $corners}]]
  return [expr {max(1, int(ceil($longest / $segment - 1e-6)))}]
}

# Points at equal steps along a path of corners, ending at its last corner, and with first set also at its start
proc clock_structure_stops {corners count first} {
  set length [clock_structure_length $corners]
  set stops {}
  if {$first} {
    lappend stops [lindex $corners 0]
  }
  for {set n 1} {$n <= $count} {incr n} {
    set left [expr {$length * $n / $count}]
    for {set i 1} {$i < [llength $corners]} {incr i} {
      lassign [lindex $corners [expr {$i - 1}]] x0 y0
      lassign [lindex $corners $i] x1 y1
      set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$left <= $piece + 1e-6 || $i == [llength $corners] - 1} {
        set t [expr {$piece > 0 ? min(1.0, $left / $piece) : 0}]
        lappend stops [list [expr {$x0 + $t * ($x1 - $x0)}] [expr {$y0 + $t * ($y1 - $y0)}]]
        break
      }
      set left [expr {$left - $piece}]
    }
  }
  return $stops
}

# One buffer of the structure at a point; returns its output net
proc clock_structure_cell {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_structure_buffer] $name]
  # A net and a cell of one name make the netlist unreadable
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lassign [clock_structure_free_point $x $y] x y
  $inst setLocation [expr {[clock_structure_dbu $x] - [[$inst getMaster] getWidth] / 2}] [clock_structure_dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::clock_structure_cells $inst
  lappend ::clock_structure_nets $output
  return $output
}

# Buffers along a path from a net; returns the last one's output net
proc clock_structure_chain {net corners prefix count {first 0}} {
  foreach stop [clock_structure_stops $corners $count $first] {
    set net [clock_structure_cell ${prefix}_[incr ::clock_structure_index] {*}$stop $net]
  }
  return $net
}

proc clock_structure_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 130 "[$net getName] has no driver"
}

proc clock_structure_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  utl::error FLW 131 "[$inst getName] drives no net"
}

# The test mux, the one cell on a clock port's net apart from partition pins
proc clock_structure_mux {port} {
  set cells {}
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend cells $iterm
    }
  }
  if {[llength $cells] != 1} {
    utl::error FLW 132 "$port drives [llength $cells] cell pins, not its clock mux alone"
  }
  return [lindex $cells 0]
}

# Loads of a net: clock pins of registers and macros, and clock gates
proc clock_structure_loads {net} {
  set sinks {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      lappend gates [$iterm getInst]
    } elseif {[$iterm isClocked] || [$master isBlock]} {
      lappend sinks $iterm
    }
  }
  return [list $sinks $gates]
}

proc clock_structure_box {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [clock_structure_centre [$iterm getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc clock_structure_box_centre {iterms} {
  lassign [clock_structure_box $iterms] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Sinks of a net and of the gates on it, taken off, and the gates moved to a point and upsized
proc clock_structure_take_loads {net x y} {
  lassign [clock_structure_loads $net] sinks gates
  foreach iterm $sinks {
    $iterm disconnect
  }
  set gated {}
  foreach gate $gates {
    [$gate findITerm CLK] disconnect
    $gate swapMaster [[ord::get_db] findMaster $::clock_structure_gate]
    lassign [clock_structure_free_point $x $y] gx gy
    $gate setLocation [expr {[clock_structure_dbu $gx] - [[$gate getMaster] getWidth] / 2}] [clock_structure_dbu $gy]
    $gate setPlacementStatus PLACED
    lappend ::clock_structure_cells $gate
    set output [[$gate findITerm GCLK] getNet]
    lassign [clock_structure_loads $output] gate_sinks
    dict set gated [$gate getName] $gate_sinks
  }
  return [list $sinks $gated]
}

# Partition: the mux beside the clock pin drives a trunk to the centre of the registers. The trunk's last
# buffer there is the tap of the ungated registers, and the clock gate stands beside it on the same input net,
# so both trees spread from the centre.
proc build_partition_clock_structure {port} {
  set ::clock_structure_index 0
  set mux [[clock_structure_mux $port] getInst]
  set mux_net [clock_structure_output $mux]
  lassign [clock_structure_loads $mux_net] sinks gates
  set clocked $sinks
  foreach gate $gates {
    lappend clocked {*}[lindex [clock_structure_loads [[$gate findITerm GCLK] getNet]] 0]
  }
  lassign [clock_structure_free_point {*}[clock_structure_box_centre $clocked]] cx cy
  lassign [clock_structure_centre [$mux getBBox]] mx my
  lassign [clock_structure_take_loads $mux_net $cx $cy] sinks gated

  # The trunk is common to every register of the partition, so its buffers are as far apart as slew allows
  set path [list [list $mx $my] [list $mx $cy] [list $cx $cy]]
  set count [clock_structure_count [list $path] $::clock_structure_trunk_segment]
  set tap [clock_structure_chain $mux_net $path ${port}_trunk $count 1]
  set input [[[clock_structure_driver $tap] findITerm A] getNet]
  foreach iterm $sinks {
    $iterm connect $tap
  }
  set taps [list [$tap getName]]
  foreach gate [dict keys $gated] {
    set inst [[ord::get_db_block] findInst $gate]
    [$inst findITerm CLK] connect $input
    lappend taps [[[$inst findITerm GCLK] getNet] getName]
  }
  dict set ::clock_structure_taps $port $taps
  utl::info FLW 133 [format "%s trunk from (%.1f, %.1f) to the centre (%.1f, %.1f) um, %d cells" \
    $port $mx $my $cx $cy [llength $::clock_structure_cells]]
  return $taps
}

# Point just outside a partition's edge, beside its pin
proc clock_structure_pin_point {iterm offset} {
  lassign [clock_structure_centre [$iterm getBBox]] x y
  set box [[$iterm getInst] getBBox]
  set sides [list [list [expr {abs($x - [clock_structure_um [$box xMin]])}] -$offset 0] \
    [list [expr {abs([clock_structure_um [$box xMax]] - $x)}] $offset 0] \
    [list [expr {abs($y - [clock_structure_um [$box yMin]])}] 0 -$offset] \
    [list [expr {abs([clock_structure_um [$box yMax]] - $y)}] 0 $offset]]
  lassign [lindex [lsort -real -index 0 $sides] 0] distance dx dy
  return [list [expr {$x + $dx}] [expr {$y + $dy}]]
}

# Macro row of the top: the span in y of the macros that are not partitions
proc clock_structure_macro_row {port} {
  set low {}
  set high {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm $port] eq "NULL"} {
      lappend low [clock_structure_um [[$inst getBBox] yMin]]
      lappend high [clock_structure_um [[$inst getBBox] yMax]]
    }
  }
  if {![llength $low]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}

# Macros of the top that are not partitions, as {x0 x1 y0 y1} in um
proc clock_structure_row_macros {port} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm $port] eq "NULL"} {
      set box [$inst getBBox]
      lappend boxes [list [clock_structure_um [$box xMin]] [clock_structure_um [$box xMax]] \
        [clock_structure_um [$box yMin]] [clock_structure_um [$box yMax]]]
    }
  }
  return $boxes
}

# Span in y of the macro nearest in x to a point: a register lies in the macro row only within the span of the
# macros beside it. The row's span as a whole counted the registers under and over the eye maps (the pattern
# stores reach 6.5 um lower and 5.3 um higher) as the row's, so that one group of the write-back's clock gate
# spread across three channels and two eye maps, with its leaves' arrivals spread as far.
proc clock_structure_local_row {boxes x} {
  set best {}
  foreach box $boxes {
    lassign $box x0 x1 y0 y1
    set distance [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $y0 $y1]
      set best_distance $distance
    }
  }
  return $best
}

# Groups of the top's own clock pins: registers below and above the macro row, each split at the root's x, and
# in each channel between macros, and the macro clock pins of each channel. A group of registers smaller than
# clock_structure_group_size joins the nearest other one. Macro pins keep groups of their own: on a group of
# registers their 25 fF pins came out up to 50 ps before the registers.
proc clock_structure_groups {sinks rx row} {
  set boxes [clock_structure_row_macros core_clk]
  set groups [dict create]
  set middle {}
  set macros {}
  foreach iterm $sinks {
    lassign [clock_structure_centre [$iterm getBBox]] x y
    if {[llength $row]} {
      lassign [clock_structure_local_row $boxes $x] low high
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macros $iterm
    } elseif {![llength $row] || $y < $low} {
      dict lappend groups south_[expr {$x < $rx ? "west" : "east"}] $iterm
    } elseif {$y > $high} {
      dict lappend groups north_[expr {$x < $rx ? "west" : "east"}] $iterm
    } else {
      lappend middle [list $x $iterm]
    }
  }

  # Channels: pins more than 4 um apart in x start a new one, or 10 um for macro pins, which face each other
  # across a channel
  set groups [dict merge $groups [clock_structure_columns $middle channel 4.0]]

  while {[dict size $groups] > 1} {
    set small [lsort -integer -index 1 [lmap {name iterms} $groups {list $name [llength $iterms]}]]
    if {[lindex $small 0 1] >= $::clock_structure_group_size} {
      break
    }
    set name [lindex $small 0 0]
    lassign [clock_structure_box_centre [dict get $groups $name]] x y
    set nearest [clock_structure_nearest_group [dict remove $groups $name] $x $y]
    dict set groups $nearest [concat [dict get $groups $nearest] [dict get $groups $name]]
    dict unset groups $name
  }
  set pins {}
  foreach iterm $macros {
    lappend pins [list [lindex [clock_structure_centre [$iterm getBBox]] 0] $iterm]
  }
  return [dict merge $groups [clock_structure_columns $pins macros 10.0]]
}

proc clock_structure_columns {pins prefix gap} {
  set columns [dict create]
  set column 0
  set last {}
  foreach pair [lsort -real -index 0 $pins] {
    lassign $pair x iterm
    if {$last ne "" && $x - $last > $gap} {
      incr column
    }
    set last $x
    dict lappend columns ${prefix}_$column $iterm
  }
  return $columns
}

proc clock_structure_nearest_group {groups x y} {
  set nearest {}
  foreach {name iterms} $groups {
    lassign [clock_structure_box_centre $iterms] gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $name
      set nearest_distance $distance
    }
  }
  return $nearest
}

# Path from a root to a group, along the band below the macro row or the strip above it, whichever is nearer
# to the group, and then along the group's channel, so that its buffers find rows
proc clock_structure_path {rx ry gx gy row} {
  if {![llength $row]} {
    return [list [list $rx $ry] [list $rx $gy] [list $gx $gy]]
  }
  set core [[ord::get_db_block] getCoreArea]
  set way [expr {$gy < $ry ? ([clock_structure_um [$core yMin]] + [lindex $row 0]) / 2
    : ([lindex $row 1] + [clock_structure_um [$core yMax]]) / 2}]
  return [list [list $rx $ry] [list $rx $way] [list $gx $way] [list $gx $gy]]
}

# From a branch root to a tap at the centre of each of its groups, with as many buffers on each path
proc clock_structure_fanout {net groups prefix row} {
  lassign [clock_structure_centre [[clock_structure_driver $net] getBBox]] rx ry
  set paths [dict create]
  dict for {name iterms} $groups {
    lassign [clock_structure_free_point {*}[clock_structure_box_centre $iterms]] gx gy
    dict set paths $name [clock_structure_path $rx $ry $gx $gy $row]
  }
  set count [clock_structure_count [dict values $paths]]
  set taps {}
  dict for {name iterms} $groups {
    set tap [clock_structure_chain $net [dict get $paths $name] ${prefix}_$name $count]
    foreach iterm $iterms {
      $iterm connect $tap
    }
    lappend taps [$tap getName]
  }
  return $taps
}

# Top: a root buffer at the port drives equal trunks west and east along the band below the partitions, each to
# a branch point midway between the pins of its side, and from there equal sub-branches to a buffer beside
# each partition pin. The mux, beside the port too, drives a trunk to the centre of the top's own registers,
# where their clock gates and tap stand, and each of these fans out to taps in the groups of its sinks.
# Macro clock pins taken off the nets before (pairs of pin and net) hang on a group of their own.
proc build_top_clock_structure {port {macro_pins {}}} {
  set ::clock_structure_index 0
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  lassign [clock_structure_centre [$bterm getBBox]] px py
  set mux_input [clock_structure_mux $port]
  set mux [$mux_input getInst]
  set pins [lmap iterm [$port_net getITerms] {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}]
  if {![llength $pins]} {
    utl::error FLW 134 "$port reaches no partition pin"
  }

  # Root and band
  set lowest [tcl::mathfunc::min {*}[lmap iterm $pins {[[$iterm getInst] getBBox] yMin}]]
  set band [expr {([clock_structure_um [$core yMin]] + [clock_structure_um $lowest]) / 2}]
  foreach iterm $pins {
    $iterm disconnect
  }
  $mux_input disconnect
  set root [clock_structure_cell ${port}_root $px $band $port_net]
  $mux_input connect $root

  # Partition trunks and sub-branches
  set sides {}
  foreach iterm $pins {
    lassign [clock_structure_pin_point $iterm 2.0] x y
    dict lappend sides [expr {$x < $px ? "west" : "east"}] [list $iterm $x $y]
  }
  set trunks {}
  set branches {}
  dict for {side ends} $sides {
    set xs [lmap end $ends {lindex $end 1}]
    set branch_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    dict set trunks $side [list [list $px $band] [list $branch_x $band]]
    foreach end $ends {
      lassign $end iterm x y
      dict set branches [[$iterm getInst] getName] [list [list $branch_x $band] [list $x $band] [list $x $y]]
    }
  }
  set trunk_count [clock_structure_count [dict values $trunks]]
  set branch_count [clock_structure_count [dict values $branches]]
  set ::clock_structure_heads {}
  dict for {side ends} $sides {
    set first_index [expr {$::clock_structure_index + 1}]
    set branch [clock_structure_chain $root [dict get $trunks $side] ${port}_$side $trunk_count]
    lappend ::clock_structure_heads [$block findInst ${port}_${side}_$first_index]
    foreach end $ends {
      set iterm [lindex $end 0]
      set name [[$iterm getInst] getName]
      $iterm connect [clock_structure_chain $branch [dict get $branches $name] ${port}_$name $branch_count]
    }
  }

  # Top's own tree
  set mux_net [clock_structure_output $mux]
  lassign [clock_structure_loads $mux_net] sinks gates
  set clocked [concat $sinks [lmap pair $macro_pins {lindex $pair 0}]]
  foreach gate $gates {
    lappend clocked {*}[lindex [clock_structure_loads [[$gate findITerm GCLK] getNet]] 0]
  }
  set row [clock_structure_macro_row $port]
  lassign [clock_structure_free_point {*}[clock_structure_box_centre $clocked]] cx cy
  lassign [clock_structure_centre [$mux getBBox]] mx my
  lassign [clock_structure_take_loads $mux_net $cx $cy] sinks gated
  lappend sinks {*}[lmap pair $macro_pins {lindex $pair 0}]
  set path [list [list $mx $my] [list $cx $my] [list $cx $cy]]
  set first_index [expr {$::clock_structure_index + 1}]
  set tap [clock_structure_chain $mux_net $path ${port}_trunk [clock_structure_count [list $path]] 1]
  set ::clock_structure_top_head [$block findInst ${port}_trunk_$first_index]
  set input [[[clock_structure_driver $tap] findITerm A] getNet]
  set taps [clock_structure_fanout $tap [clock_structure_groups $sinks $cx $row] ${port}_registers $row]
  foreach gate [dict keys $gated] {
    set inst [$block findInst $gate]
    [$inst findITerm CLK] connect $input
    set gate_sinks [dict get $gated $gate]
    foreach iterm $gate_sinks {
      $iterm disconnect
    }
    set prefix ${port}_[string map {\\ "" [ _ ] _ . _} [lindex [split $gate .] 0]]
    lappend taps {*}[clock_structure_fanout [[$inst findITerm GCLK] getNet] \
      [clock_structure_groups $gate_sinks $cx $row] $prefix $row]
  }
  dict set ::clock_structure_taps $port $taps
  utl::info FLW 135 [format "%s from the port at %.1f um: %d partition pins on trunks of %d buffers and branches of %d, own tree from (%.1f, %.1f) um to %d taps" \
    $port $px [llength $pins] $trunk_count $branch_count $cx $cy [llength $taps]]
  return $taps
}

# Nets that the tree builder builds from: each structured clock's taps, and for every other root the output of
# its mux and of the gates on it. The names go as one plain string, because the tree builder splits it at
# spaces and looks each word up as written (with the backslashes of escaped brackets).
proc clock_structure_tree_nets {roots} {
  set nets {}
  foreach port $roots {
    if {[dict exists $::clock_structure_taps $port]} {
      lappend nets {*}[dict get $::clock_structure_taps $port]
      continue
    }
    set net [clock_structure_output [[clock_structure_mux $port] getInst]]
    lappend nets [$net getName]
    foreach gate [lindex [clock_structure_loads $net] 1] {
      lappend nets [[[$gate findITerm GCLK] getNet] getName]
    }
  }
  return [join $nets " "]
}

# Sinks below a net through tree cells: register, macro and partition clock pins
proc clock_structure_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$iterm isClocked] && ![string match ICG* [$master getName]]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]} {
        # The tree builder's dummy loads drive nothing
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# Late mid-range of each branch, keyed by its tap, with its earliest early and late arrivals and latest late
proc clock_structure_branches {port} {
  set branches {}
  foreach name [dict get $::clock_structure_taps $port] {
    set late {}
    set early {}
    foreach sink [clock_structure_sinks [[ord::get_db_block] findNet $name]] {
      set pin [sta::find_pin $sink]
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
    set low [tcl::mathfunc::min {*}$late]
    set high [tcl::mathfunc::max {*}$late]
    dict set branches $name [list [tcl::mathfunc::min {*}$early] $low $high [expr {($low + $high) / 2}]]
  }
  return $branches
}

# Insertion of a partition's own tree from its Liberty view, the min and max clock tree path of the pin in ps
proc clock_structure_view_insertion {master pin} {
  foreach view $::block_views {
    set handle [open [lindex $view 1]]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$pin\")" $text]
    if {![regexp "cell \\(\"?$master\"?\\)" $text] || $start < 0} {
      continue
    }
    set text [string range $text $start [expr {$start + 2000}]]
    if {[regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> low]
        && [regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> high]} {
      return [list $low $high]
    }
  }
  utl::error FLW 136 "no clock tree path of $master/$pin in the partition views"
}

# A pad buffer ahead of a tap, beside it; returns the pad
proc clock_structure_pad {inst name} {
  lassign [clock_structure_centre [$inst getBBox]] x y
  set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  set pin [sta::find_pin "[$inst getName]/$input"]
  insert_buffer -buffer_cell $::clock_structure_pad_cell -load_pins [list $pin] -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  # insert_buffer may add a number to the names that it is given
  set net [[$inst findITerm $input] getNet]
  set pad [clock_structure_driver $net]
  lappend ::clock_structure_cells $pad
  lappend ::clock_structure_nets $net
  return $pad
}

# Late mid-range of each branch, and at the top of the partitions as one more branch: their pins' mean late
# arrival plus the mid-range of the insertion in their view, late derated
proc clock_structure_mids {port pins inner} {
  set mids [dict create]
  dict for {tap figures} [clock_structure_branches $port] {
    dict set mids $tap [lindex $figures 3]
  }
  if {[llength $pins]} {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    dict set mids partitions [expr {$sum / [llength $pins] + $inner}]
  }
  return $mids
}

# Branches padded at their taps toward the latest mid-range at the start, in passes, each pad beside its tap.
# A branch gets a pad while it is early by more than about half of one. At the top the partitions count as a
# branch, and their trunks get a pad west and east alike, and the top's own branches first share pads ahead of
# their trunk as long as every one of them is early.
proc balance_clock_structure {port {passes 24}} {
  set block [ord::get_db_block]
  set pins {}
  set inner 0
  foreach pin [get_pins -quiet */$port -filter "direction == input"] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend pins [get_full_name $pin]
    }
  }
  if {[llength $pins]} {
    set master [[[sta::sta_to_db_inst [get_cells -of_objects [get_pins [lindex $pins 0]]]] getMaster] getName]
    lassign [clock_structure_view_insertion $master $port] low high
    set inner [expr {1.05 * ($low + $high) / 2}]
    utl::info FLW 137 [format "%s partitions' own insertion %.1f to %.1f ps in their view" $port $low $high]
  }
  clock_parasitics
  set mids [clock_structure_mids $port $pins $inner]
  set target [tcl::mathfunc::max {*}[dict values $mids]]
  set step 20.0
  set pads 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set early [lmap {tap mid} $mids {expr {$target - $mid > 0.6 * $step ? $tap : [continue]}}]
    set own [lsearch -all -inline -not -exact [dict keys $mids] partitions]
    set shared [expr {[llength $pins] && [info exists ::clock_structure_top_head]
      && [llength [lsearch -all -inline -not -exact $early partitions]] == [llength $own]}]
    utl::info FLW 138 [format "%s pass %d: %d of %d branches early against %.1f ps%s" \
      $port $pass [llength $early] [dict size $mids] $target [expr {$shared ? ", pad shared by the top's own" : ""}]]
    if {![llength $early]} {
      break
    }
    if {$shared} {
      clock_structure_pad $::clock_structure_top_head ${port}_pad_[incr pads]
      set early [lsearch -all -inline -not -exact $early partitions]
    } else {
      foreach tap $early {
        if {$tap eq "partitions"} {
          foreach head $::clock_structure_heads {
            clock_structure_pad $head ${port}_pad_[incr pads]
          }
        } else {
          clock_structure_pad [clock_structure_driver [$block findNet $tap]] ${port}_pad_[incr pads]
        }
      }
    }
    clock_parasitics
    set after [clock_structure_mids $port $pins $inner]
    set step [expr {max(5.0, [tcl::mathfunc::min {*}[lmap tap $early {expr {[dict get $after $tap] - [dict get $mids $tap]}}]])}]
    set mids $after
  }

  # What is left of each lead, less than a pad, is trimmed by the size of the branch's tap. A swapped cell's nets
  # lose their estimated wires until the next estimate, so the delay of each size is measured once on one tap
  # of each kind, with an estimate each time, and the sizes are then chosen from that table.
  set tables [dict create]
  set trimmed 0
  foreach tap [lsearch -all -inline -not -exact [dict keys $mids] partitions] {
    set driver [clock_structure_driver [$block findNet $tap]]
    set kind [expr {[string match ICG* [[$driver getMaster] getName]] ? "gate" : "tap"}]
    if {![dict exists $tables $kind]} {
      dict set tables $kind [clock_structure_size_table $driver [set ::clock_structure_${kind}_sizes] \
        [lmap sink [clock_structure_sinks [$block findNet $tap]] {sta::find_pin $sink}]]
    }
    set lead [expr {$target - [dict get $mids $tap]}]
    set best {}
    dict for {size delay} [dict get $tables $kind] {
      if {$best eq "" || abs($lead - $delay) < $best_miss} {
        set best $size
        set best_miss [expr {abs($lead - $delay)}]
      }
    }
    if {$best ne [[$driver getMaster] getName]} {
      $driver swapMaster [[ord::get_db] findMaster $best]
      incr trimmed
    }
  }
  clock_parasitics
  set values [dict values [clock_structure_mids $port $pins $inner]]
  utl::info FLW 139 [format "%s: %d pads and %d taps resized, branch mid-ranges from %.1f to %.1f ps" $port $pads \
    $trimmed [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Delay of each size of a cell against its own, at the mid-range of the sinks given
proc clock_structure_size_table {inst sizes sinks} {
  set own [[$inst getMaster] getName]
  set table [dict create]
  foreach size [concat [list $own] $sizes] {
    $inst swapMaster [[ord::get_db] findMaster $size]
    clock_parasitics
    set late [lmap pin $sinks {get_property $pin arrival_max_rise}]
    set mid [expr {([tcl::mathfunc::min {*}$late] + [tcl::mathfunc::max {*}$late]) / 2}]
    if {$size eq $own} {
      set base $mid
    }
    dict set table $size [expr {$mid - $base}]
  }
  $inst swapMaster [[ord::get_db] findMaster $own]
  utl::info FLW 143 "sizes of [$inst getName]: [join [lmap {size delay} $table {format "%s %+.1f" $size $delay}] ", "] ps"
  return $table
}

# Cells of the structure stay where they are and keep their size, and its nets keep their buffers
# A clock gate stays movable by repair, which must be able to buffer its enable (RSZ-3006 at the top's global route).
proc fix_clock_structure {} {
  foreach inst $::clock_structure_cells {
    $inst setPlacementStatus FIRM
    if {![string match ICG* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $::clock_structure_nets {
    $net setDoNotTouch 1
  }
  utl::info FLW 140 "[llength $::clock_structure_cells] cells and [llength $::clock_structure_nets] nets of the clock structure fixed"
}

# Figures of each branch, and of each partition pin at the top
proc report_clock_structure {port} {
  dict for {tap figures} [clock_structure_branches $port] {
    lassign $figures early low high
    utl::info FLW 141 [format "%s tap %s: early from %.1f ps, late %.1f to %.1f ps" $port $tap $early $low $high]
  }
  foreach pin [get_pins -quiet */$port -filter "direction == input"] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      utl::info FLW 142 [format "%s: early %.1f ps, late %.1f ps" [get_full_name $pin] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
  }
}

# Skew over every sink below a port with the common path's pessimism removed: for each pair of sinks, the later
# one's late arrival less the other's early arrival, less the late-early spread at the last pin that both paths
# share. A partition pin stands for the partition's sinks, given as {early late skew} of its own tree.
proc clock_structure_skew {port {partition {}}} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  lassign [clock_structure_walk $net 0.0 0.0 $port $partition] late early skew
  return [list $early $late $skew]
}

proc clock_structure_walk {net driver_late driver_early port partition} {
  set credit [expr {$driver_late - $driver_early}]
  set subtrees {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[$master isBlock] && [[$iterm getMTerm] getName] eq $port} {
      if {![llength $partition]} {
        continue
      }
      lassign $partition inner_early inner_late inner_skew
      lappend subtrees [list [expr {[get_property $pin arrival_max_rise] + $inner_late}] \
        [expr {[get_property $pin arrival_min_rise] + $inner_early}] $inner_skew]
    } elseif {[$master isBlock] || [$iterm isClocked] && ![string match ICG* [$master getName]]} {
      lappend subtrees [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] 0.0]
    } else {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        set out [sta::find_pin "[$inst getName]/[[$output getMTerm] getName]"]
        set late [get_property $out arrival_max_rise]
        if {$late eq "" || abs($late) > 1e20} {
          continue
        }
        set subtree [clock_structure_walk [$output getNet] $late [get_property $out arrival_min_rise] $port $partition]
        if {[llength $subtree]} {
          lappend subtrees $subtree
        }
      }
    }
  }
  if {![llength $subtrees]} {
    return {}
  }
  set skew [tcl::mathfunc::max {*}[lmap subtree $subtrees {lindex $subtree 2}]]
  set index 0
  set by_late [lsort -real -decreasing -index 0 [lmap subtree $subtrees {list [lindex $subtree 0] [incr index]}]]
  set index 0
  set by_early [lsort -real -index 0 [lmap subtree $subtrees {list [lindex $subtree 1] [incr index]}]]

  # The latest late and the earliest early of two different subtrees
  if {[llength $subtrees] > 1} {
    lassign [lindex $by_late 0] late_a a
    lassign [lindex $by_early 0] early_b b
    if {$a != $b} {
      set pair [expr {$late_a - $early_b}]
    } else {
      set pair [expr {max($late_a - [lindex $by_early 1 0], [lindex $by_late 1 0] - $early_b)}]
    }
    set skew [expr {max($skew, $pair - $credit)}]
  }
  return [list [lindex $by_late 0 0] [lindex $by_early 0 0] $skew]
}
