# Abstract LEF of a level for the level above
# write_abstract_lef -bloat_occupied_layers blocks each layer that the level uses, whole. On the layers in
# open_layers the level's own shapes are blocked instead, each grown by one minimum spacing, so that the level
# above can route over it between them.
proc write_level_abstract {out open_layers {pin_layers {}}} {
  write_abstract_lef -bloat_occupied_layers $out
  if {![llength $open_layers]} {
    return
  }
  set drawn_file $out.drawn
  write_abstract_lef -bloat_factor 1 $drawn_file
  set drawn [obstruction_rects [read_lines $drawn_file] $open_layers]
  file delete $drawn_file

  set lines [read_lines $out]
  set start [lsearch -exact [lmap line $lines {string trim $line}] OBS]
  if {$start < 0} {
    utl::error FLW 90 "no OBS section in $out"
  }
  set kept [lrange $lines 0 $start]
  set layer ""
  foreach line [lrange $lines [expr {$start + 1}] end] {
    set words [string trim $line]
    if {[regexp {^LAYER (\S+) ;$} $words -> layer] && $layer in $open_layers} {
      continue
    }
    if {$words eq "END"} {
      set layer ""
      foreach open_layer $open_layers {
        if {[dict exists $drawn $open_layer]} {
          lappend kept "    LAYER $open_layer ;" {*}[dict get $drawn $open_layer]
        }
      }
      set open_layers {}
    }
    if {$layer in $open_layers && [string match RECT* $words]} {
      continue
    }
    lappend kept $line
  }
  set handle [open $out w]
  puts $handle [join $kept \n]
  close $handle
  foreach open_layer [dict keys $drawn] {
    utl::info FLW 91 "$open_layer in the abstract: [llength [dict get $drawn $open_layer]] drawn shapes"
  }
  if {[llength $pin_layers]} {
    drop_pin_obstructions $out $pin_layers
  }
}

# On the layers in pin_layers every drawn shape is a supply strap that the abstract already gives as a pin, and the
# obstruction over it is dropped. The global router grows a block's obstructions by the layer's spacing, so each
# strap pair, given as an obstruction, would cost the top more M6 than the straps take. The detailed router and sign-off
# still see the straps as the pins' shapes. An obstruction that the pins do not cover, up to one gap of at most
# 0.1 um between two pins, stops the flow.
proc drop_pin_obstructions {out layers} {
  set lines [read_lines $out]
  # Pin rectangles by layer, from the PIN sections
  set pins [dict create]
  set in_pin 0
  set layer ""
  foreach line $lines {
    set words [string trim $line]
    if {[regexp {^PIN (\S+)$} $words]} {
      set in_pin 1
    } elseif {[regexp {^END (\S+)$} $words] && $in_pin && $words ne "END"} {
      set in_pin 0
    } elseif {$in_pin && [regexp {^LAYER (\S+) ;$} $words -> layer]} {
    } elseif {$in_pin && $layer in $layers && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;$} $words -> x1 y1 x2 y2]} {
      dict lappend pins $layer [list $x1 $y1 $x2 $y2]
    }
  }
  set start [lsearch -exact [lmap line $lines {string trim $line}] OBS]
  set kept [lrange $lines 0 $start]
  set layer ""
  set dropped 0
  foreach line [lrange $lines [expr {$start + 1}] end] {
    set words [string trim $line]
    if {[regexp {^LAYER (\S+) ;$} $words -> layer] && $layer in $layers} {
      continue
    }
    if {$layer in $layers && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;$} $words -> x1 y1 x2 y2]} {
      if {![pins_cover [expr {[dict exists $pins $layer] ? [dict get $pins $layer] : {}}] $x1 $y1 $x2 $y2]} {
        utl::error FLW 94 "$out: obstruction $words on $layer is not covered by the pins"
      }
      incr dropped
      continue
    }
    if {$words eq "END"} {
      set layer ""
    }
    lappend kept $line
  }
  set handle [open $out w]
  puts $handle [join $kept \n]
  close $handle
  utl::info FLW 95 "$dropped obstructions on [join $layers {, }] dropped, covered by the supply pins"
}

# Whether pin rectangles that span the obstruction's width cover its height, with gaps of at most 0.1 um
proc pins_cover {pins x1 y1 x2 y2} {
  set spans {}
  foreach pin $pins {
    lassign $pin px1 py1 px2 py2
    if {$px1 <= $x1 + 1e-6 && $px2 >= $x2 - 1e-6 && $py2 > $y1 && $py1 < $y2} {
      lappend spans [list $py1 $py2]
    }
  }
  set reach $y1
  foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if {$low > $reach + 0.1 + 1e-6} {
      return 0
    }
    set reach [expr {max($reach, $high)}]
  }
  return [expr {$reach >= $y2 - 1e-6}]
}

proc read_lines {path} {
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  return $lines
}

# RECT lines of the OBS section, by layer, for the layers named
proc obstruction_rects {lines layers} {
  set start [lsearch -exact [lmap line $lines {string trim $line}] OBS]
  if {$start < 0} {
    utl::error FLW 92 "no OBS section in the drawn abstract"
  }
  set rects {}
  set layer ""
  foreach line [lrange $lines [expr {$start + 1}] end] {
    set words [string trim $line]
    if {$words eq "END"} {
      break
    }
    if {[regexp {^LAYER (\S+) ;$} $words -> layer]} {
      continue
    }
    if {$layer in $layers} {
      if {![regexp {^RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ ;$} $words]} {
        utl::error FLW 93 "unparsed line in the drawn abstract: $words"
      }
      dict lappend rects $layer "     $words"
    }
  }
  return $rects
}
