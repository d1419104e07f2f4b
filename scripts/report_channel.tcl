# Gray pointer spread and read latency of each channel, one corner a session (scripts/report_channel.sh)

proc fail {message} {
    puts "FAIL report_channel: $message"
    exit 1
}

# Level, corner and design
set level [expr {[info exists ::env(REPORT_LEVEL)] ? $::env(REPORT_LEVEL) : "hte_channel"}]
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
if {$level ni {hte_channel hte_top}} {
    fail "unknown level $level"
}
if {$corner ni {SS FF}} {
    fail "unknown corner $corner"
}
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
source $platform/liberty_suppressions.tcl

if {$level eq "hte_channel"} {
    set database [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "build/hte_channel/results/3_place.odb"}]
    set sources [list $database]
} else {
    set top_netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "build/hte_top/results/1_2_yosys.v"}]
    set channel_netlist [expr {[info exists ::env(CHANNEL_NETLIST)] ? $::env(CHANNEL_NETLIST) : "build/hte_channel/results/1_2_yosys.v"}]
    set sources [list $top_netlist $channel_netlist]
}
foreach source $sources {
    if {![file isfile $source]} {
        fail "no design file $source"
    }
}

foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib*]
    }
}
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 3}]

# The top is read as its netlist with the partition netlist linked in, so the pointers inside the partitions
# can be traced. That view has no placement, so it has no wires and ideal clocks.
if {$level eq "hte_channel"} {
    read_db $database
    set block [ord::get_db_block]
    if {$block eq "NULL" || [$block getName] ne $level} {
        fail "$database holds no $level"
    }
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram_256x128 fakeram7_64x256} {
        read_lef $platform/lef/$macro.lef
        read_liberty $platform/lib/NLDM/$macro.lib
    }
    read_verilog $top_netlist
    read_verilog $channel_netlist
    link_design hte_top
    set block [ord::get_db_block]
}

# Netlist tracing
proc cells_named {pattern expression} {
    set found {}
    foreach cell [get_cells -quiet $pattern] {
        if {[regexp $expression [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}

proc pin_of {cell port} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $port} {
            return $pin
        }
    }
    fail "[get_full_name $cell] has no pin $port"
}

proc clock_of {cell} {
    set names {}
    foreach clock [get_property [pin_of $cell CLK] clocks] {
        lappend names [get_name $clock]
    }
    return [lsort -unique $names]
}

# Registers and output ports that a register's outputs reach through logic alone, scan inputs left out
proc next_stages {cell} {
    set registers {}
    set ports {}
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    foreach endpoint [get_fanout -from $outputs -endpoints_only -flat] {
        set name [get_full_name $endpoint]
        if {[llength [get_ports -quiet $name]]} {
            lappend ports $name
        } elseif {[regexp {/D$} $name]} {
            lappend registers [get_cells -of_objects $endpoint]
        }
    }
    return [list $registers $ports]
}

# Clocks and parasitics
# A tree is taken as built when the write pointer's clock pin is driven by a buffer or an inverter.
proc driven_by_tree {pin} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    return [expr {[llength $driver] && [regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $driver] ref_name]]}]
}

set prefix [expr {$level eq "hte_top" ? "u_channel0/" : ""}]
set probe [get_cells -quiet "${prefix}u_buffer_a.write_pointer*"]
if {![llength $probe]} {
    fail "no u_buffer_a.write_pointer flops in $level"
}
set tree_built [driven_by_tree [pin_of [lindex $probe 0] CLK]]
if {$tree_built} {
    set ::clock_tree_built 1
}
read_sdc constraints/$level.func.sdc
if {$tree_built} {
    set_propagated_clock [all_clocks]
    set clocks "propagated clocks"
} else {
    set clocks "ideal clocks (no tree yet, launch clock latency 0)"
}
if {$level eq "hte_top"} {
    set parasitics "no wires (netlist)"
} elseif {[[[$block findBTerm core_clk] getNet] getWire] ne "NULL"} {
    set parasitics "extracted parasitics"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    # The extracted wires reach timing only once they are read back as SPEF.
    close [file tempfile spef report_channel.spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    set parasitics "parasitics estimated from placement"
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Longest chain of registers in one clock from cell to a port matching port_pattern, counting cell
# itself. Each register on the way is counted once, so hold loops and queues count at their depth.
# Only registers that carry the word are followed. The read word also reaches write leveling and the
# compare counters, and through them the training state that sets the steering, but that is a change of
# setting and no stage of the word.
set word_path {(^|/)(u_deskew\.|u_read_repair_[ab]\.|mc_rd_data\[)}

proc longest_chain {cell clock port_pattern} {
    global chain_memo chain_open word_path
    set name [get_full_name $cell]
    if {[info exists chain_memo($name)]} {
        return $chain_memo($name)
    }
    if {[info exists chain_open($name)]} {
        return -1
    }
    set chain_open($name) 1
    lassign [next_stages $cell] registers ports
    set best -1
    foreach port $ports {
        if {[string match $port_pattern $port]} {
            set best 1
        }
    }
    foreach register $registers {
        if {![regexp $word_path [get_full_name $register]] || $clock ni [clock_of $register]} {
            continue
        }
        set length [longest_chain $register $clock $port_pattern]
        if {$length > 0 && $length + 1 > $best} {
            set best [expr {$length + 1}]
        }
    }
    unset chain_open($name)
    set chain_memo($name) $best
    return $best
}

# Residency from the plan: the start band ends at SYNC_STAGES + 0.15 cycles, and the buffer holds
# one cycle of wander either way at DEPTH 6 and half a cycle at DEPTH 4.
set wander_by_depth {4 0.5 6 1.0}
set sampling_offset 0.15
set spread_target 120.0
set latency_target 9.0

proc group_figures {prefix group port_pattern} {
    global wander_by_depth sampling_offset chain_memo
    set buffer ${prefix}u_buffer_$group
    set pointer [cells_named "$buffer.write_pointer*" {write_pointer\[\d+\]}]
    set synchronizer [cells_named "$buffer.u_write_pointer_sync.*" {u_write_pointer_sync\.}]
    set entries [cells_named "$buffer.entry_valid*" {entry_valid\[\d+\]}]
    if {![llength $pointer] || ![llength $synchronizer] || ![llength $entries]} {
        fail "$buffer: write pointer, synchronizer or entry flops not found"
    }
    set depth [llength $entries]
    set stages [expr {[llength $synchronizer] / [llength $pointer]}]
    if {![dict exists $wander_by_depth $depth]} {
        fail "$buffer: DEPTH $depth has no wander figure in the plan"
    }
    set read_clock [lindex [clock_of [lindex $synchronizer 0]] 0]

    # Pointer bits into the first stage: launch latency, clock to output and wire, late paths
    set arrivals {}
    foreach bit $pointer {
        set first_stage {}
        foreach register [lindex [next_stages $bit] 0] {
            if {$read_clock in [clock_of $register] && [regexp {u_write_pointer_sync\.} [get_full_name $register]]} {
                lappend first_stage $register
            }
        }
        if {[llength $first_stage] != 1} {
            fail "[get_full_name $bit] reaches [llength $first_stage] first-stage flops, not one"
        }
        set d_pin [pin_of [lindex $first_stage 0] D]
        set path [lindex [find_timing_paths -from $bit -to $d_pin -path_delay max] 0]
        if {$path eq ""} {
            fail "no timed path from [get_full_name $bit] to [get_full_name $d_pin]"
        }
        lappend arrivals [get_property [lindex [get_property $path points] end] arrival]
    }
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]

    # Capture register to buffer entry, in the group's own clock
    set capture [cells_named "${prefix}u_capture_$group.data*" {u_capture_[ab]\.data\[0\]}]
    if {[llength $capture] != 1} {
        fail "${prefix}u_capture_$group: data\[0\] flop not found"
    }
    set write_clock [lindex [clock_of $capture] 0]
    set entry_stages 0
    set front $capture
    set read_register {}
    while {![llength $read_register] && $entry_stages < 4} {
        set following {}
        foreach cell $front {
            foreach register [lindex [next_stages $cell] 0] {
                if {$read_clock in [clock_of $register]} {
                    lappend read_register $register
                } elseif {$write_clock in [clock_of $register]} {
                    lappend following $register
                }
            }
        }
        if {![llength $read_register]} {
            incr entry_stages
            set front $following
        }
    }
    set read_register [lsort -unique $read_register]
    if {[llength $read_register] != 1} {
        fail "${prefix}u_capture_$group data\[0\] reaches [llength $read_register] $read_clock registers, not one read register"
    }

    # Read register to the north port, through the deskew queue at its deepest
    array unset chain_memo
    set chain [longest_chain [lindex $read_register 0] $read_clock $port_pattern]
    if {$chain < 2} {
        fail "[get_full_name [lindex $read_register 0]] reaches no $port_pattern port in $read_clock"
    }
    set north_stages [expr {$chain - 1}]
    set residency [expr {$stages + $sampling_offset + [dict get $wander_by_depth $depth]}]
    set latency [expr {$entry_stages + $residency + $north_stages}]
    return [list $spread $arrivals $depth $stages $entry_stages $residency $north_stages $latency]
}

puts "$level, $corner, $clocks, $parasitics"
puts "spread: late arrival of each write-pointer bit at its first synchronizer stage (ps)"
puts "latency: capture to entry + residency (start band + 0.15 + wander) + read register to north port (cycles)\n"
puts [format "%-12s %-6s %-22s %7s %7s %6s %8s %6s %8s  %s" channel group "arrivals ps" spread DEPTH stages "cap>entry" resid "to north" latency]

if {$level eq "hte_channel"} {
    set channels {{hte_channel "" mc_rd_data*}}
} else {
    set channels {}
    foreach channel {0 1 2 3} {
        lappend channels [list u_channel$channel u_channel$channel/ ch${channel}_mc_rd_data*]
    }
}

set misses 0
foreach entry $channels {
    lassign $entry name prefix port_pattern
    set spreads {}
    set latencies {}
    foreach group {a b} {
        lassign [group_figures $prefix $group $port_pattern] spread arrivals depth stages entry_stages residency north_stages latency
        set shown [join [lmap value $arrivals {format %.1f $value}] " "]
        puts [format "%-12s %-6s %-22s %7.1f %7d %6d %8d %6.2f %8d %6.2f" $name $group $shown $spread $depth $stages $entry_stages $residency $north_stages $latency]
        lappend spreads $spread
        lappend latencies $latency
    }
    set spread [tcl::mathfunc::max {*}$spreads]
    set latency [tcl::mathfunc::max {*}$latencies]
    set passed [expr {$spread <= $spread_target && $latency <= $latency_target}]
    incr misses [expr {!$passed}]
    puts [format "%-12s spread %.1f ps (at most %.0f), read latency %.2f cycles (at most %.0f)   %s" \
              $name $spread $spread_target $latency $latency_target [expr {$passed ? "PASS" : "FAIL"}]]
}

puts ""
if {$misses} {
    fail "$misses of [llength $channels] channels miss a target at $corner"
}
puts "PASS report_channel at $corner"
