# hte_top floorplan
source flow/scripts/load.tcl
read_verilog $results/1_2_yosys.v
link_design hte_top
source flow/scripts/outline.tcl

# Outline
set die [list 0 0 $block_width $block_height]
set core [list $top_margin $top_margin [expr {$block_width - $top_margin}] [expr {$block_height - $top_margin}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Partitions in a row on the band above the south edge, ch0 and ch1 mirrored
# so that every partition's inner edge faces the centre
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set channel_master [[ord::get_db] findMaster hte_channel]
set channel_width [expr {[$channel_master getWidth] / double($micron)}]
set channel_height [expr {[$channel_master getHeight] / double($micron)}]
set gap [expr {floor($partition_gap / $snap_x) * $snap_x}]
set row_y [expr {ceil(($top_margin + $band_height) / $snap_y) * $snap_y}]
set west_x [expr {ceil($top_margin / $snap_x) * $snap_x}]
set east_x [expr {floor(($block_width - $top_margin) / $snap_x) * $snap_x - 2 * $channel_width - $gap}]
set channel_x [list $west_x [expr {$west_x + $channel_width + $gap}] $east_x [expr {$east_x + $channel_width + $gap}]]
foreach channel {0 1 2 3} orient {MY MY R0 R0} {
  place_macro -macro_name u_channel$channel -location [list [lindex $channel_x $channel] $row_y] -orientation $orient
}

# Macro row in the centre, level with the middle of the partitions, from west
# to east: the eye maps of ch0 and ch1, room for the engines, the pattern
# stores stacked with their pins facing the engines, the eye maps of ch2 and
# ch3. Each channel's two eye maps face each other across a pin channel.
# Pairs of eye maps, and the stores against the ch2 pair, meet at edges without
# pins, at least 0.4 um apart. With halos between them the stores' pin edge stood
# 0.03 um from the ch1 pair, and detailed routing kept 13,800 violations there.
set centre_west [expr {[lindex $channel_x 1] + $channel_width + $centre_gap + $macro_halo}]
set centre_east [expr {[lindex $channel_x 2] - $centre_gap - $macro_halo}]
set middle_y [expr {$row_y + $channel_height / 2}]
set eye_map [[ord::get_db] findMaster fakeram_256x128]
set eye_map_width [expr {[$eye_map getWidth] / double($micron)}]
set eye_map_y [expr {round(($middle_y - [$eye_map getHeight] / double($micron) / 2) / $snap_y) * $snap_y}]
set pair_width [expr {2 * $eye_map_width + $pair_channel}]
set west_pair [expr {ceil($centre_west / $snap_x) * $snap_x}]
set east_pair [expr {floor(($centre_east - $pair_width) / $snap_x) * $snap_x}]
set pair_x [list $west_pair [expr {ceil(($west_pair + $pair_width + 0.5) / $snap_x) * $snap_x}] \
  [expr {floor(($east_pair - $pair_width - 0.5) / $snap_x) * $snap_x}] $east_pair]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] != "fakeram_256x128"} {
    continue
  }
  regexp {g_channel\\\[([0-3])\\\]\.g_group\\\[([01])\\\]} [$inst getName] -> channel group
  set x [expr {[lindex $pair_x $channel] + $group * ($eye_map_width + $pair_channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $eye_map_y] -orientation [expr {$group ? "R0" : "MY"}]
}

# The stores' pins are horizontal, so their x needs only the site grid (8 sites)
set store [[ord::get_db] findMaster fakeram7_64x256]
set store_width [expr {[$store getWidth] / double($micron)}]
set store_height [expr {[$store getHeight] / double($micron)}]
set store_snap 0.432
set store_x [expr {floor(([lindex $pair_x 2] - $store_snap - $store_width) / $store_snap) * $store_snap}]
utl::info FLW 148 [format "pattern stores' pin edge %.3f um from the ch1 eye maps" \
  [expr {$store_x - [lindex $pair_x 1] - $pair_width}]]
# The upper store's first read-data pin lies 48 nm above its edge, against the
# lower store's M4 obstruction, so the two stand one grid step apart
set store_y [expr {round(($middle_y - $store_height) / $snap_y) * $snap_y}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] == "fakeram7_64x256"} {
    regexp {g_engine\\\[([01])\\\]} [$inst getName] -> engine
    place_macro -macro_name [$inst getName] -location [list $store_x [expr {$store_y + $engine * ($store_height + $snap_y)}]] -orientation R0
  }
}

# Ties
repair_tie_fanout -separation 2.0 [get_lib_pins TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 2.0 [get_lib_pins TIEHIx1_ASAP7_75t_L/H]

# Halos: rows cut around the macros, then taps, and placement blockages over
# the halos so that global placement keeps out too
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
set halo [expr {round($macro_halo * $micron)}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}

source flow/scripts/checks.tcl
check_macros
report_design_area
write_db $results/2_floorplan.odb
