# Port buffers
# Every signal port gets its own buffer beside its pin, in the band under the partitions or in the strip above
# them, FIRM through global placement, since left unplaced they drift from their pins into the channels. Repair sizes some of them up later, so the legalizer may then move them by
# a few sites (flow/scripts/global_place.tcl). The short net between a buffer and its pin is kept from repair, so
# that no repair step takes the buffer out or buffers that net again; the buffer itself stays free, because the
# resizer stops with an error (RSZ-3006) when a net that it buffers ends on a kept instance. The clock roots are
# left alone, since their trees start at their test muxes. Each rclk gets the same cell as its read data, so that
# the top adds the same delay to a group's strobe and to its data. The scan controls get the BUFx4 that the tree
# stage looks for before it adds a fanout tree.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_roots {core_clk ring_clk scan_clk}
set weak_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set strong_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

# Rows of the band and the strip, and the sites that taps already take
set partition_bottom [$core yMax]
set partition_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hte_channel"} {
    set partition_bottom [expr {min($partition_bottom, [[$inst getBBox] yMin])}]
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
  }
}
set band_rows {}
set strip_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $partition_bottom} {
    lappend band_rows $row
  } elseif {[$box yMin] >= $partition_top} {
    lappend strip_rows $row
  }
}
if {![llength $band_rows] || ![llength $strip_rows]} {
  utl::error FLW 90 "no rows in the band ([llength $band_rows]) or the strip ([llength $strip_rows])"
}

set site_width [[[lindex $band_rows 0] getSite] getWidth]
proc row_key {row} {
  return [[$row getBBox] yMin]
}
foreach row [concat $band_rows $strip_rows] {
  set row_x([row_key $row]) [[$row getBBox] xMin]
  set row_sites([row_key $row]) [expr {[[$row getBBox] dx] / $site_width}]
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach row [concat $band_rows $strip_rows] {
    set key [row_key $row]
    if {[[$row getBBox] yMin] < [$box yMax] && [[$row getBBox] yMax] > [$box yMin]} {
      for {set site [expr {([$box xMin] - $row_x($key)) / $site_width}]} {$site < ([$box xMax] - $row_x($key)) / $site_width} {incr site} {
        set taken($key,$site) 1
      }
    }
  }
}

# The nearest free span of sites to a wanted site in one row, within a reach, or -1
proc free_span {key wanted width reach} {
  global taken row_sites
  for {set step 0} {$step <= $reach} {incr step} {
    foreach start [list [expr {$wanted - $step}] [expr {$wanted + $step}]] {
      if {$start < 0 || $start + $width > $row_sites($key)} {
        continue
      }
      set free 1
      for {set site $start} {$site < $start + $width} {incr site} {
        if {[info exists taken($key,$site)]} {
          set free 0
          break
        }
      }
      if {$free} {
        return $start
      }
    }
  }
  return -1
}

# Supply nets, joined here so that the stage's own check sees every buffer connected
foreach {supply kind} {VDD POWER VSS GROUND} {
  set net [$block findNet $supply]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $supply]
    $net setSpecial
    $net setSigType $kind
  }
  set supply_net($supply) $net
}

# Insert a buffer between a port and everything on its net
proc buffer_port {bterm master} {
  global supply_net
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set safe [string map {[ _ ] _} [$bterm getName]]
  set inner [odb::dbNet_create $block ${safe}_port_net]
  set buffer [odb::dbInst_create $block $master ${safe}_port_buffer]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm VDD] connect $supply_net(VDD)
  [$buffer findITerm VSS] connect $supply_net(VSS)
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  return $buffer
}

# Ports by edge, in order along it
set ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_roots} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend ports [list $bterm $x $y]
}
set ports [lsort -integer -index 1 $ports]

set placed 0
set worst_shift 0
foreach entry $ports {
  lassign $entry bterm x y
  set name [$bterm getName]
  set master [expr {$name in {scan_en test_mode} || [string match scan_in* $name] ? $strong_buffer : $weak_buffer}]
  set width [expr {[$master getWidth] / $site_width}]

  # South pins take the band from the edge up, the others the strip from the edge down or, on the short
  # edges, the rows nearest the pin, each from the short edge inward
  if {$y < [$core yMin]} {
    set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $band_rows]
  } elseif {$y > [$core yMax]} {
    set rows [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $strip_rows]
  } else {
    set rows [lsort -command [list apply {{y a b} {
      expr {abs([[$a getBBox] yMin] - $y) - abs([[$b getBBox] yMin] - $y)}}} $y] $strip_rows]
  }
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]

  set spot {}
  foreach reach {40 200 2000} {
    foreach row $rows {
      set key [row_key $row]
      set start [free_span $key [expr {($x - $row_x($key)) / $site_width}] $width $reach]
      if {$start >= 0} {
        set spot [list $row $key $start]
        break
      }
    }
    if {[llength $spot]} {
      break
    }
  }
  if {![llength $spot]} {
    utl::error FLW 91 "no room for the buffer of port $name"
  }
  lassign $spot row key start
  for {set site $start} {$site < $start + $width} {incr site} {
    set taken($key,$site) 1
  }

  set buffer [buffer_port $bterm $master]
  set location_x [expr {$row_x($key) + $start * $site_width}]
  $buffer setOrient [$row getOrient]
  $buffer setLocation $location_x [[$row getBBox] yMin]
  $buffer setPlacementStatus FIRM
  [$bterm getNet] setDoNotTouch 1
  set worst_shift [expr {max($worst_shift, abs($location_x - $x))}]
  incr placed
}
utl::info FLW 92 [format "%d port buffers placed beside their pins, at most %.2f um along the edge from the pin" \
  $placed [expr {$worst_shift / double($micron)}]]
