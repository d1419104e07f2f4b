# hte_top stage settings

# Views
set macro_views [list \
  [list $platform/lef/fakeram_256x128.lef $platform/lib/NLDM/fakeram_256x128.lib] \
  [list $platform/lef/fakeram7_64x256.lef $platform/lib/NLDM/fakeram7_64x256.lib]]
set channel_views [file dirname [file dirname $results]]/hte_channel/results
set block_views [list [list $channel_views/hte_channel.lef $channel_views/hte_channel_$corner.lib]]

# Floorplan
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins
set edge_layers_vertical {M5}
set edge_layers_horizontal {M4}

# Power grid
set supply_pin_layer M9

# Scan: scan_in and scan_out bits of each clock root's chains
set scan_chains {core_clk {32 33 34} ring_clk {35}}

# Routing
set min_routing_layer M2
set max_routing_layer M7
set clock_routing_layers M4-M6
set abstract_open_layers {}
set abstract_pin_layers {}

# Placement
# Repair may fill the core up to 95%. The resizer counts the partitions and SRAMs as used area, which put
# the top at 80% at placement, so the limit of 80% stopped repair after the tree (RSZ-0025).
set repair_utilization 95
# Repair aims 20% under the slew limit, since the wires that cross a partition come out longer once routed than
# the global route estimates them.
set repair_slew_margin 20
set place_density 0.70
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQ* DFFLQ* SDFL* DHL* DLL*}

# Legalization reach
# Repair buffers can land inside the macro row, 96 um high with gaps between the macros too narrow for rows, and
# the legalizer's default reach (500 sites, 100 rows) then leaves them unplaced (DPL-0036 on a buffer between the
# two pattern stores). Every legalization at the top may move a cell 1,000 um across and 250 um up or down (the
# limits are in microns), enough from anywhere in the row or over a partition.
# The band and the strip over a partition are for its port paths
# Repair puts a repeater where the wire's Steiner point falls, and over a partition the legalizer takes it to the
# nearest row, which is often the band or the strip, and global route then runs its net along the band on M2 and
# M3, several times its distance (a repeater of ch3's reg_ack in the band under ch2). After each legalization every
# movable cell in the band or the strip over a partition that joins anything but that partition, its port buffers
# and the cells beside them is moved to the channel on the side of its other pins, at their mean height, and
# legalized again. The port buffers, the hold buffers of the port paths and the clock structure stay.
if {[info commands default_detailed_placement] eq ""} {
  rename detailed_placement default_detailed_placement
  proc detailed_placement {args} {
    default_detailed_placement -max_displacement {1000 250} {*}$args
    for {set round 0} {$round < 3} {incr round} {
      set moved [move_out_of_band]
      if {$moved == 0} {
        break
      }
      default_detailed_placement -max_displacement {1000 250} {*}$args
    }
    set left [llength [band_strangers]]
    if {$round > 0 || $left} {
      utl::info FLW 149 "cells moved out of the band and the strip in $round rounds, $left left there"
    }
  }
}

proc over_partition {box part} {
  return [expr {[$box xMax] > [$part xMin] && [$box xMin] < [$part xMax]
    && ([$box yMax] <= [$part yMin] || [$box yMin] >= [$part yMax])}]
}

# Movable cells in the band or the strip over a partition with a signal pin on another partition or on a cell
# elsewhere, each with its partition and the mean of those other pins
proc band_strangers {} {
  set block [ord::get_db_block]
  set parts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "hte_channel"} {
      lappend parts $inst
    }
  }
  set strangers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"
        || [string match *_port_buffer [$inst getName]] || [string match core_clk_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set owner ""
    foreach part $parts {
      if {[over_partition $box [$part getBBox]]} {
        set owner $part
      }
    }
    if {$owner eq ""} {
      continue
    }
    set part [$owner getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[[$other_inst getMaster] isBlock] ? $other_inst ne $owner : ![over_partition [$other_inst getBBox] $part]} {
          set other_box [$other getBBox]
          set sum_x [expr {$sum_x + ([$other_box xMin] + [$other_box xMax]) / 2.0}]
          set sum_y [expr {$sum_y + ([$other_box yMin] + [$other_box yMax]) / 2.0}]
          incr count
        }
      }
    }
    if {$count} {
      lappend strangers [list $inst $owner [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  return $strangers
}

# Each stranger goes 3 um past the partition's edge on the side of its other pins, or on the other side where
# the core ends first (the outer edges of ch0 and ch3), at the height of its other pins within the partition's.
proc move_out_of_band {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set step [expr {3 * $micron}]
  set moved 0
  foreach stranger [band_strangers] {
    lassign $stranger inst owner x y
    set part [$owner getBBox]
    set west [expr {[$part xMin] - $step}]
    set east [expr {[$part xMax] + $step}]
    set wide [[$inst getMaster] getWidth]
    set west_ok [expr {$west >= [$core xMin]}]
    set east_ok [expr {$east + $wide <= [$core xMax]}]
    set go_west [expr {$west_ok && (!$east_ok || $x < ([$part xMin] + [$part xMax]) / 2.0)}]
    set new_x [expr {$go_west ? $west - $wide : $east}]
    set new_y [expr {round(max([$part yMin] + $micron, min([$part yMax] - 2 * $micron, $y)))}]
    $inst setLocation [expr {round($new_x)}] $new_y
    incr moved
  }
  return $moved
}

# Input slew budget of this level's timing views (flow/scripts/views.tcl): late paths are written at it, and
# every data input carries it as max_transition for the level above (design plan, Partition port budgets)
set view_input_slew_ps 80
