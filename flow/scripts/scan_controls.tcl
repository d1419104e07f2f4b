# Scan controls in the back end
# The committed SDC holds scan_en and the scan inputs at 0 for the functional mode. The flow frees them after each
# read of the SDC, so that repair buffers them and times each chain's QN-to-SI hop for hold in the functional
# clocks, which reach the flops through the same trees as scan_clk. Sign-off reads the SDC as committed.

proc scan_control_ports {} {
  set ports {}
  foreach name {scan_en test_mode} {
    if {[llength [get_ports -quiet $name]]} {
      lappend ports $name
    }
  }
  foreach port [get_ports -quiet scan_in*] {
    lappend ports [get_full_name $port]
  }
  if {[lsearch $ports scan_en] < 0} {
    utl::error FLW 60 "no scan_en port"
  }
  return $ports
}

# Once the tree is built, scan_in gets the shift mode's minimum so that hold repair sees the hop to the first flop
# of each chain. The shift SDC counts it from scan_clk's mean arrival over every register, and the partition's
# shorter rclk trees put that mean about 15 ps before core_clk's, which left the partition 2.2 ps short of hold at
# FF in shift. The minimum is therefore taken from core_clk's mean less that difference. There is no maximum: at
# the top a chain on ring_clk starts at scan_in, and a core_clk budget there is no setup path.
proc free_scan_controls {} {
  unset_case_analysis [get_ports scan_en]
  set scan_inputs [get_ports -quiet scan_in*]
  if {![llength $scan_inputs]} {
    return
  }
  unset_case_analysis $scan_inputs
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set lead [expr {min(0.0, [scan_register_mean [all_registers -clock_pins]] \
      - [scan_register_mean [all_registers -clock core_clk -clock_pins]])}]
    # At the top a chain on the ring node's clock starts at its own scan input, and timed from core_clk that hop
    # is a crossing that hold repair leaves alone, so such an input is timed from its chain's clock.
    # An input delay with a reference pin cannot be replaced, so each port gets one clock only.
    set chain_inputs [dict create]
    if {[llength $::block_views] && [info exists ::scan_chains]} {
      foreach {clock bits} $::scan_chains {
        if {$clock eq "core_clk" || ![llength [get_clocks -quiet $clock]]} {
          continue
        }
        foreach bit $bits {
          set port [get_ports -quiet "scan_in\[$bit\]"]
          if {[llength $port]} {
            dict set chain_inputs [get_full_name $port] $clock
          }
        }
      }
    }
    set core_inputs [lmap port $scan_inputs {expr {[dict exists $chain_inputs [get_full_name $port]] ? [continue] : $port}}]
    set_input_delay {*}[at_mean_arrival core_clk] -min $lead $core_inputs
    dict for {name clock} $chain_inputs {
      set_input_delay {*}[at_mean_arrival $clock] -min $lead [get_ports $name]
    }
    utl::info FLW 146 [format "scan inputs held from %.1f ps before their clock's mean arrival, %d of them on a clock other than core_clk" \
      [expr {-$lead}] [dict size $chain_inputs]]
  }
}

# Mean late arrival over register clock pins, leaving out partitions and SRAMs
proc scan_register_mean {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 147 "no registers for the scan inputs' reference"
  }
  return [expr {$sum / $count}]
}

# A buffer at each scan control port, beside the pin, then a fanout tree from repair_design
proc buffer_scan_controls {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set buffered 0
  foreach name [scan_control_ports] {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set loads 0
    set buffer_driven 0
    foreach iterm [$net getITerms] {
      incr loads
      if {[[[$iterm getInst] getMaster] getName] eq "BUFx4_ASAP7_75t_R" && [string match *_port_buffer* [[$iterm getInst] getName]]} {
        set buffer_driven 1
      }
    }
    if {$buffer_driven || $loads == 0} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - 1000, ([$box xMin] + [$box xMax]) / 2)) / 1000.0}]
    set y [expr {max([$core yMin], min([$core yMax] - 1000, ([$box yMin] + [$box yMax]) / 2)) / 1000.0}]
    set safe [string map {[ _ ] _} $name]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
      -location [list $x $y] -buffer_name ${safe}_port_buffer -net_name ${safe}_buffered
    incr buffered
  }
  utl::info FLW 61 "$buffered scan control ports buffered"
  free_scan_controls
  estimate_parasitics -placement
  # test_mode stays held for timing, since it selects the clocks, and the resizer leaves a held net alone. At the
  # top its one port buffer would then drive the four partitions and the clock muxes over the whole row, far past
  # the slew limit, so the top releases it for this repair.
  set test_mode [expr {[llength $::block_views] ? [get_ports -quiet test_mode] : {}}]
  if {[llength $test_mode]} {
    unset_case_analysis $test_mode
  }
  repair_design -max_utilization $::repair_utilization
  if {[llength $test_mode]} {
    set_case_analysis 0 $test_mode
  }
  detailed_placement
  foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    set driven [[$iterm getInst] findITerm Y]
    if {$driven != "NULL" && [$driven getNet] != "NULL"} {
      utl::info FLW 62 "scan_en port buffer [[$iterm getInst] getName] drives [llength [[$driven getNet] getITerms]] pins after repair"
    }
  }
}
