# hte_channel pins, placed by edge from the data flow
source flow/scripts/load.tcl
read_db $results/2_floorplan.odb

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Pins go evenly along the span, layer after layer, each on its nearest track
proc place_edge {side names layers} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die xMax] / double($micron)}]
  set height [expr {[$die yMax] / double($micron)}]
  set span [expr {$side in {south north} ? $width : $height}]
  set margin 1.08
  set step [expr {($span - 2 * $margin) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$side in {south north}} {
      set origin [lindex [$grid getGridPatternX 0] 0]
      set pitch [lindex [$grid getGridPatternX 0] 2]
    } else {
      set origin [lindex [$grid getGridPatternY 0] 0]
      set pitch [lindex [$grid getGridPatternY 0] 2]
    }
    set along [expr {$margin + ($index + 0.5) * $step}]
    set track [expr {round(($along * $micron - $origin) / double($pitch))}]
    set along [expr {($origin + $track * $pitch) / double($micron)}]
    switch $side {
      south { set location [list $along 0.096] }
      north { set location [list $along [expr {$height - 0.096}]] }
      west { set location [list 0.096 $along] }
      east { set location [list [expr {$width - 0.096}] $along] }
    }
    set layer_width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($micron)}]
    set size [expr {$side in {south north} ? [list $layer_width 0.192] : [list 0.192 $layer_width]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# South edge, PHY: group a on the west half, b on the east. Each lane keeps
# its read and write bytes together, and the group's clock, reset and
# controls sit at the middle of its span, where its rclk tree starts.
set south {}
foreach group {a b} {
  set lanes {}
  for {set lane 0} {$lane < 38} {incr lane} {
    for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
      lappend lanes "phy_rd_data_$group\[$bit\]" "phy_wr_data_$group\[$bit\]"
    }
  }
  set controls [list phy_rd_valid_$group rclk_${group}_rst_n rclk_$group phy_wr_valid_$group \
    {*}[bus phy_dly_tap_$group 6] phy_wl_step_$group phy_wl_up_$group]
  set middle [expr {[llength $lanes] / 2}]
  lappend south {*}[lrange $lanes 0 [expr {$middle - 1}]] {*}$controls {*}[lrange $lanes $middle end]
}

# North edge, controller: logical lanes of group a over group a, then b
set lanes {}
for {set bit 0} {$bit < 576} {incr bit} {
  lappend lanes "mc_rd_data\[$bit\]" "mc_wr_data\[$bit\]"
}
set controls {mc_rd_valid mc_rd_ready mc_wr_valid mc_wr_ready mc_trn_busy mc_trn_write mc_trn_ack}
set middle [expr {[llength $lanes] / 2}]
set north [list {*}[lrange $lanes 0 [expr {$middle - 1}]] {*}$controls {*}[lrange $lanes $middle end]]

# West edge, facing the centre, from south to north: register bus, clock,
# reset and scan, sweep control, then counts and pattern beside the compare
# registers at the north edge
set west [list {*}[bus reg_addr 6] reg_req reg_write {*}[bus reg_wdata 32] reg_ack {*}[bus reg_rdata 32] \
  {*}[bus scan_in 8] {*}[bus scan_out 8] scan_en test_mode scan_clk core_rst_n core_clk \
  {*}[bus trn_phase 2] {*}[bus trn_words 7] trn_granted trn_done trn_error \
  {*}[bus trn_tap 6] trn_tap_load {*}[bus trn_cmp_pairs 9] trn_cmp_start \
  trn_cnt_valid {*}[bus trn_cnt_a 32] {*}[bus trn_cnt_b 32] trn_advance {*}[bus trn_pattern 304]]

# Every port exactly once
set planned [concat $south $north $west]
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  lappend ports [$bterm getName]
}
set unplanned [lmap port $ports {expr {$port in $planned ? [continue] : $port}}]
set unknown [lmap name $planned {expr {$name in $ports ? [continue] : $name}}]
if {[llength $unplanned] || [llength $unknown] || [llength [lsort -unique $planned]] != [llength $planned]} {
  utl::error FLW 1 "pin plan and ports differ: unplanned {$unplanned}, unknown {$unknown}"
}

place_edge south $south $edge_layers_vertical
place_edge north $north $edge_layers_vertical
place_edge west $west $edge_layers_horizontal

write_db $results/2_pins.odb
