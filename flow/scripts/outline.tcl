# Outlines of the block and the partitions, from both synthesized areas

# Planned margins of the top, in um
set strip_height 15.0
set band_height 3.0
set top_margin 1.08
set partition_margin 1.08
set partition_gap 12.0
set centre_gap 6.0
set pair_channel 8.0
set macro_halo 2.0
set block_ratio 5.0
set partition_utilization 0.58
set top_utilization 0.52

# The outlines snap to 1.728 um in x and 2.16 um in y, common multiples of the
# site, the row and the M3 to M5 pitches, so that mirrored partitions stay on track.
set snap_x 1.728
set snap_y 2.16

# Cell area as scan flops: every DFFHQN or DFFLQN becomes an SDFH or SDFL of the same height
set scan_growth [expr {[[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth] \
  - [[[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] getWidth]}]
set scan_growth [expr {$scan_growth * 0.27 / [[ord::get_db_tech] getDbUnitsPerMicron]}]

foreach synth_level {hte_channel hte_top} {
  set stat [open [file dirname [file dirname $results]]/$synth_level/results/1_synth_stat.txt]
  set cell_area($synth_level) 0.0
  set macro_area($synth_level) 0.0
  while {[gets $stat line] >= 0} {
    if {[regexp {Chip area for module '\\[^']+': ([0-9.]+)} $line -> area]} {
      set cell_area($synth_level) [expr {$cell_area($synth_level) + $area}]
    } elseif {[regexp {^\s*([0-9]+)\s+\S+\s+DFF[HL]QNx[0-9]_ASAP7} $line -> count]} {
      set cell_area($synth_level) [expr {$cell_area($synth_level) + $count * $scan_growth}]
    } elseif {[regexp {^\s*([0-9]+)\s+\S+\s+(fakeram\S+)} $line -> count master]} {
      set macro [[ord::get_db] findMaster $master]
      if {$macro == "NULL"} {
        read_lef $platform/lef/$master.lef
        set macro [[ord::get_db] findMaster $master]
      }
      set micron [[ord::get_db_tech] getDbUnitsPerMicron]
      set area [expr {$count * [$macro getWidth] * [$macro getHeight] / double($micron * $micron)}]
      set macro_area($synth_level) [expr {$macro_area($synth_level) + $area}]
    }
  }
  close $stat
}
set cell_area(hte_top) [expr {$cell_area(hte_top) - $macro_area(hte_top)}]

# Macro row: four facing pairs of eye maps and a column of stacked pattern stores
set eye_map_width 16.72
set store_width 33.25
set macro_row [expr {8 * $eye_map_width + 4 * $pair_channel + 6 * $macro_halo + $store_width + 2 * $macro_halo}]

# Block area is the partitions plus the top's cells and macros at the top's
# utilization, at 5:1. The partition's height follows from the block's, and the
# centre must hold the macro row, so iterate until both settle.
set partition_core_area [expr {$cell_area(hte_channel) / $partition_utilization}]
set partition_area $partition_core_area
set top_area [expr {($cell_area(hte_top) + $macro_area(hte_top)) / $top_utilization}]
set partition_width 0.0
for {set round 0} {$round < 20} {incr round} {
  set block_width [expr {max(sqrt((4 * $partition_area + $top_area) * $block_ratio),
    2 * $top_margin + 4 * $partition_width + 2 * $partition_gap + 2 * $centre_gap + $macro_row)}]
  set block_height [expr {$block_width / $block_ratio}]
  set partition_height [expr {floor(($block_height - 2 * $top_margin - $strip_height - $band_height) / $snap_y) * $snap_y}]
  set core_height [expr {$partition_height - 2 * $partition_margin}]
  set partition_width [expr {ceil(($partition_core_area / $core_height + 2 * $partition_margin) / $snap_x) * $snap_x}]
  set partition_area [expr {$partition_width * $partition_height}]
  set centre_width [expr {$block_width - 2 * $top_margin - 4 * $partition_width - 2 * $partition_gap - 2 * $centre_gap}]
}
set block_height [expr {ceil($block_width / $block_ratio / $snap_y) * $snap_y}]
set block_width [expr {ceil($block_width / $snap_x) * $snap_x}]

puts [format "outline: partition %.3f x %.3f um, block %.3f x %.3f um, centre %.1f um, macro row %.1f um" \
  $partition_width $partition_height $block_width $block_height $centre_width $macro_row]
puts [format "outline: scan-sized cell area %.1f um2 a partition, %.1f um2 at the top, macros %.1f um2" \
  $cell_area(hte_channel) $cell_area(hte_top) $macro_area(hte_top)]
