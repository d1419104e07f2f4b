# hte_top pins: each partition port straight above or below its partition
# pin, the rest by edge from the data flow
source flow/scripts/load.tcl
read_db $results/2_floorplan.odb

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($micron)}]
set height [expr {[$die yMax] / double($micron)}]

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc pin_size {side layer} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set layer_width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($micron)}]
  return [expr {$side in {south north} ? [list $layer_width 0.192] : [list 0.192 $layer_width]}]
}

# Partition ports: a port that reaches a partition pin on the partition's
# south or north edge takes that pin's track and layer on the same edge of the top
set placed {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] != "hte_channel"} {
      continue
    }
    set box [$iterm getBBox]
    set inst_box [$inst getBBox]
    if {[$box yMin] == [$inst_box yMin]} {
      set side south
      set y 0.096
    } elseif {[$box yMax] == [$inst_box yMax]} {
      set side north
      set y [expr {$height - 0.096}]
    } else {
      continue
    }
    set layer [[[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] getTechLayer]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list $x $y] \
      -pin_size [pin_size $side [$layer getName]] -force_to_die_boundary
    lappend placed [$bterm getName]
    break
  }
}

# Pins go evenly along a stretch of an edge, layer after layer, each on its nearest track
proc place_span {side names layers from to} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die xMax] / double($micron)}]
  set height [expr {[$die yMax] / double($micron)}]
  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set pattern [expr {$side in {south north} ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}]
    lassign $pattern origin lines pitch
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {($origin + round(($along * $micron - $origin) / double($pitch)) * $pitch) / double($micron)}]
    switch $side {
      south { set location [list $along 0.096] }
      north { set location [list $along [expr {$height - 0.096}]] }
      west { set location [list 0.096 $along] }
      east { set location [list [expr {$width - 0.096}] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size [pin_size $side $layer] -force_to_die_boundary
    incr index
  }
}

# North, over the centre: ring clock, test, resets and the top's own chains
set middle [expr {$width / 2}]
set north [list ring_clk ring_rst_n core_rst_n scan_clk scan_en test_mode {*}[lrange [bus scan_in 36] 32 end] \
  {*}[lrange [bus scan_out 36] 32 end]]
place_span north $north $edge_layers_vertical [expr {$middle - 20}] [expr {$middle + 20}]

# North, above each partition's inner edge: that partition's chains, so that a chain end runs up the channel
# or the centre's edge to its port rather than along the strip, where a chain end of ch0 would cross ch1 and
# half the centre. ch0 and ch3 take the channel beside them, ch1 and ch2 the first 10 um of the centre.
foreach channel {0 1 2 3} {
  set box [[$block findInst u_channel$channel] getBBox]
  dict set west $channel [expr {[$box xMin] / double($micron)}]
  dict set east $channel [expr {[$box xMax] / double($micron)}]
}
set scan_spans [list \
  0 [list [expr {[dict get $east 0] + 1}] [expr {[dict get $west 1] - 1}]] \
  1 [list [expr {[dict get $east 1] + 1}] [expr {[dict get $east 1] + 11}]] \
  2 [list [expr {[dict get $west 2] - 11}] [expr {[dict get $west 2] - 1}]] \
  3 [list [expr {[dict get $east 2] + 1}] [expr {[dict get $west 3] - 1}]]]
set scan_ports {}
foreach {channel span} $scan_spans {
  lassign $span from to
  if {$to - $from < 4} {
    utl::error FLW 7 "scan ports of ch$channel: span $from to $to um is too narrow"
  }
  set names [concat [lrange [bus scan_in 36] [expr {8 * $channel}] [expr {8 * $channel + 7}]] \
    [lrange [bus scan_out 36] [expr {8 * $channel}] [expr {8 * $channel + 7}]]]
  place_span north $names $edge_layers_vertical $from $to
  lappend scan_ports {*}$names
}

# South, in the middle: core clock
place_span south {core_clk} $edge_layers_vertical [expr {$middle - 1}] [expr {$middle + 1}]

# Ring in on the west, out on the east, beside the strip above the partitions
set partition_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hte_channel"} {
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax] / double($micron))}]
  }
}
set ring_bottom [expr {$partition_top + 0.5}]
set ring_top [expr {$height - 1.5}]
place_span west [list ring_in_valid {*}[bus ring_in_data 32]] $edge_layers_horizontal $ring_bottom $ring_top
place_span east [list ring_out_valid {*}[bus ring_out_data 32]] $edge_layers_horizontal $ring_bottom $ring_top

# Every port exactly once
set planned [concat $placed $north $scan_ports core_clk ring_in_valid [bus ring_in_data 32] ring_out_valid [bus ring_out_data 32]]
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    dict set ports [$bterm getName] 1
  }
}
foreach name $planned {
  dict incr count $name
}
set unplanned [lmap port [dict keys $ports] {expr {[dict exists $count $port] ? [continue] : $port}}]
set unknown [lmap name [dict keys $count] {expr {[dict exists $ports $name] ? [continue] : $name}}]
if {[llength $unplanned] || [llength $unknown] || [dict size $count] != [llength $planned]} {
  utl::error FLW 1 "pin plan and ports differ: unplanned {$unplanned}, unknown {$unknown}"
}
utl::info FLW 6 "[llength $placed] pins over their partition pins, [dict size $ports] in all"

source flow/hte_top/port_buffers.tcl

write_db $results/2_pins.odb
