# Flat timing of hte_top with the partition netlists linked in, one mode and corner a session (scripts/report_flat_timing.sh)

proc fail {message} {
    puts "FAIL report_flat_timing: $message"
    exit 1
}

proc setting {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# Mode, corner and files
set mode [setting REPORT_MODE func]
set corner [setting FLOW_CORNER SS]
if {$mode ni {func shift}} {
    fail "unknown mode $mode"
}
if {$corner ni {SS FF}} {
    fail "unknown corner $corner"
}
set top_netlist [setting TOP_NETLIST build/hte_top/results/1_2_yosys.v]
set channel_netlist [setting CHANNEL_NETLIST build/hte_channel/results/1_2_yosys.v]
# A SPEF named for SS stands for its folder: the corner's own file beside it is read
set top_spef [string map [list /SS.spef /$corner.spef] [setting TOP_SPEF ""]]
set channel_spef [string map [list /SS.spef /$corner.spef] [setting CHANNEL_SPEF ""]]
set constraints constraints/hte_top.$mode.sdc
foreach file [concat $top_netlist $channel_netlist $top_spef $channel_spef $constraints] {
    if {![file isfile $file]} {
        fail "no file $file"
    }
}

# Kit and SRAM views at the corner
# The SRAM views are typical only, so they stand in at both corners and the SDC derates them.
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
if {[info commands suppress_message] ne ""} {
    source $platform/liberty_suppressions.tcl
}
foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib*]
    }
}
foreach macro {fakeram_256x128 fakeram7_64x256} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Both netlists, the partition as a module and not as its timing view
read_verilog $top_netlist
read_verilog $channel_netlist
link_design hte_top
# Partition instances by name, since the top's clock delay buffers beside them start with the same prefix
set partitions [lmap cell [get_cells -quiet u_channel*] {expr {[regexp {^u_channel[0-9]+$} [get_full_name $cell]] ? $cell : [continue]}}]
if {[llength $partitions] != 4} {
    fail "hte_top links [llength $partitions] partitions, not 4"
}
foreach partition $partitions {
    if {[get_property $partition is_hierarchical] != 1} {
        fail "[get_full_name $partition] is linked as a leaf cell, not the partition netlist"
    }
}

# Parasitics where given
set parasitics {}
if {$top_spef ne ""} {
    read_spef $top_spef
    lappend parasitics "top $top_spef"
}
if {$channel_spef ne ""} {
    foreach partition $partitions {
        read_spef -path [get_full_name $partition] $channel_spef
    }
    lappend parasitics "partitions $channel_spef"
}
if {![llength $parasitics]} {
    set parasitics "none (no routed SPEF yet, wires not counted)"
} else {
    set parasitics [join $parasitics ", "]
}

# A routed top has its trees, so its clocks are propagated and the port budgets follow them
if {$top_spef ne ""} {
    set ::clock_tree_built 1
}
read_sdc $constraints
# The top's pattern-steering multicycle ends at the partitions' pattern pins, which are endpoints in the
# partition's view and only hierarchical pins here, where the SDC's -to matches nothing (Warning 1551). It is given
# again through those pins, from the same select registers.
if {$mode eq "func"} {
    set engine_selects [get_cells -quiet {u_sequencer.channel_engine*}]
    set pattern_pins [get_pins -quiet {u_channel*/trn_pattern*}]
    if {![llength $engine_selects] || ![llength $pattern_pins]} {
        fail "no engine select registers ([llength $engine_selects]) or pattern pins ([llength $pattern_pins]) in the flat netlist"
    }
    set_multicycle_path 2 -setup -from $engine_selects -through $pattern_pins
    set_multicycle_path 1 -hold -from $engine_selects -through $pattern_pins
}
# The partitions' own crossings, bounded as the partition's SDC bounds them, on the top's clock names
if {$mode eq "func"} {
    foreach partition $partitions {
        regexp {[0-9]+$} [get_full_name $partition] channel
        foreach group {a b} {
            set_max_delay 700 -ignore_clock_latency -from [get_clocks ch${channel}_rclk_$group] -to [get_clocks core_clk]
            set_false_path -hold -from [get_clocks ch${channel}_rclk_$group] -to [get_clocks core_clk]
        }
    }
}
if {$top_spef ne ""} {
    set_propagated_clock [all_clocks]
    set clocks "propagated clocks"
} else {
    set clocks "ideal clocks"
}

# Report
puts "hte_top flat, mode $mode, corner $corner, $clocks"
puts "netlists $top_netlist, $channel_netlist"
puts "parasitics $parasitics\n"
puts [format "%-6s %-6s %-6s %10s %12s %10s  %-7s %s" mode corner check "WNS ps" "TNS ps" violators verdict "worst endpoint"]
set misses 0
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1e20} {
        fail "$mode $corner: no timed $check path"
    }
    set worst [sta::time_sta_ui $worst]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set violators [sta::endpoint_violation_count $side]
    set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
    set endpoint [get_full_name [get_property $path endpoint]]
    set passed [expr {$worst >= 0}]
    incr misses [expr {!$passed}]
    puts [format "%-6s %-6s %-6s %10.1f %12.1f %10d  %-7s %s" $mode $corner $check $worst $total $violators \
              [expr {$passed ? "PASS" : "FAIL"}] $endpoint]
}

puts ""
# REPORT_PATHS=1 prints the worst path of each check, clock paths expanded
if {[setting REPORT_PATHS 0]} {
    foreach side {max min} {
        report_checks -path_delay $side -format full_clock_expanded -fields {fanout cap slew} -digits 1
    }
}
if {$misses} {
    fail "$misses checks fail in $mode at $corner"
}
puts "PASS report_flat_timing $mode $corner"
