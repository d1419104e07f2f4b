# REPORT_LEVEL=hte_channel REPORT_DB=build/backend/hte_channel/4_cts.odb openroad -no_splash -exit scripts/report_clocks.tcl

proc fail {message} {
    puts "FAIL report_clocks: $message"
    exit 1
}

# Level, database and kit views
set level [expr {[info exists ::env(REPORT_LEVEL)] ? $::env(REPORT_LEVEL) : "hte_channel"}]
if {$level ni {hte_channel hte_top}} {
    fail "unknown level $level"
}
set database [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "build/backend/hte_channel/4_cts.odb"}]
if {![file isfile $database]} {
    fail "no database $database"
}
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/reports"}]
foreach {name value} [list FLOW_LEVEL $level RESULTS_DIR build/$level/results FLOW_HOME /opt/orfs/flow NUM_CORES 3 FLOW_CORNER SS] {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}
source flow/scripts/load.tcl
read_db $database

# Trees and parasitics
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    fail "$database holds no $level"
}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
set root_net [[$block findBTerm core_clk] getNet]
if {[$root_net getWire] ne "NULL"} {
    set parasitics extracted
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    # The extracted wires reach timing only once they are read back as SPEF.
    close [file tempfile spef report_clocks.spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    set parasitics "estimated from placement"
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Sinks
# A register clock pin whose net is driven by a buffer or inverter sits on a built tree. Before CTS every
# sink hangs on its root mux or a clock gate, so the clock counts as having no tree.
proc sink_figures {clock pins} {
    set early {}
    set late {}
    set buffered 0
    foreach pin $pins {
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] && [regexp {^(BUF|INV|HB|CKINV)} [get_property [get_cells -of_objects $driver] ref_name]]} {
            incr buffered
        }
    }
    if {![llength $pins]} {
        fail "$clock reaches no register"
    }
    if {$buffered == 0} {
        fail "no clock tree on $clock: its [llength $pins] sinks hang on muxes and clock gates"
    }
    return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [llength $pins] \
                [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]
}

# Skew is the latest late arrival less the earliest early one, so it holds the 5% OCV spread of the
# tree, as report_clock_latency counts it. The spread of the late arrivals alone is shown beside it.
proc report_line {name sinks early late late_spread target_insertion target_skew} {
    set skew [expr {$late - $early}]
    set passed [expr {$late <= $target_insertion && $skew <= $target_skew}]
    puts [format "%-26s %7s %9.1f %9.1f %7.1f %7s   %-22s %s" $name $sinks $early $late $skew $late_spread \
              "$target_insertion ps, skew $target_skew ps" [expr {$passed ? "PASS" : "FAIL"}]]
    return $passed
}

puts "$level from $database, SS, propagated clocks, parasitics $parasitics\n"
puts [format "%-26s %7s %9s %9s %7s %7s   %-22s %s" clock sinks "early ps" "late ps" skew "late" "target insertion" verdict]
set misses 0
if {$level eq "hte_channel"} {
    # The partition holds the plan's share of core_clk, 350 ps and 60 ps of the 600 ps and 100 ps
    set figures {}
    foreach clock {core_clk rclk_a rclk_b} {
        lassign [sink_figures $clock [all_registers -clock $clock -clock_pins]] early late sinks late_spread
        dict set figures $clock [list $early $late]
        set late_spread [format %.1f $late_spread]
        if {$clock eq "core_clk"} {
            set passed [report_line "$clock (partition share)" $sinks $early $late $late_spread 350 60]
        } else {
            set passed [report_line $clock $sinks $early $late $late_spread 350 80]
        }
        incr misses [expr {!$passed}]
    }
    file mkdir $report_dir
    set handle [open $report_dir/clocks_hte_channel.tcl w]
    puts $handle "# Partition clock insertion, early and late ps, from $database"
    puts $handle [list set partition_insertion $figures]
    close $handle
} else {
    # The whole hierarchy: top sinks, and each partition pin plus the partition's own insertion
    set partition_file $report_dir/clocks_hte_channel.tcl
    if {![file isfile $partition_file]} {
        fail "no partition figures in $partition_file: run the partition first"
    }
    source $partition_file
    lassign [dict get $partition_insertion core_clk] inner_early inner_late
    set top_pins {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {![string match u_channel* [get_full_name $pin]]} {
            lappend top_pins $pin
        }
    }
    lassign [sink_figures core_clk $top_pins] early late sinks late_spread
    set all_early [list $early]
    set all_late [list $late]
    incr misses [expr {![report_line "core_clk top registers" $sinks $early $late [format %.1f $late_spread] 600 100]}]
    foreach channel {0 1 2 3} {
        set pin [get_pins u_channel$channel/core_clk]
        set pin_early [get_property $pin arrival_min_rise]
        set pin_late [get_property $pin arrival_max_rise]
        puts [format "%-26s %7s %9.1f %9.1f" "u_channel$channel/core_clk pin" - $pin_early $pin_late]
        lappend all_early [expr {$pin_early + $inner_early}]
        lappend all_late [expr {$pin_late + $inner_late}]
    }
    set early [tcl::mathfunc::min {*}$all_early]
    set late [tcl::mathfunc::max {*}$all_late]
    incr misses [expr {![report_line "core_clk both levels" - $early $late - 600 100]}]
}

puts ""
if {$misses} {
    fail "$misses of the reported clocks miss their target"
}
puts "PASS report_clocks"
