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
set partition_file $report_dir/clocks_hte_channel.tcl

# Partition figures, written by the partition's own run
if {$level eq "hte_top"} {
    if {![file isfile $partition_file]} {
        fail "no partition figures in $partition_file: run the partition first"
    }
    source $partition_file
    foreach derates {with_derates without_derates} {
        if {![info exists partition_database] || [catch {dict get $partition_core_clk $derates} triple]
            || [llength $triple] != 3 || [lsearch -not [lmap value $triple {string is double -strict $value}] 1] >= 0} {
            fail "$partition_file lacks the partition's core_clk early, late and credited skew [string map {_ " "} $derates]: run the partition again"
        }
    }
}

foreach {name value} [list FLOW_LEVEL $level RESULTS_DIR build/$level/results FLOW_HOME /opt/orfs/flow NUM_CORES 3 FLOW_CORNER SS] {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}
source flow/scripts/load.tcl
source flow/scripts/clock_structure.tcl
read_db $database

# Trees and parasitics
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    fail "$database holds no $level"
}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
set root_port [$block findBTerm core_clk]
if {$root_port eq "NULL" || [$root_port getNet] eq "NULL"} {
    fail "$database has no core_clk port on a net"
}
if {[[$root_port getNet] getWire] ne "NULL"} {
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

# core_clk over the registers given, and its skew with common-path credit from the port. At the top that skew
# leaves the partition pins out, and a second walk counts them with the partition's own {early late skew}.
proc core_clk_figures {registers partition} {
    lassign [sink_figures core_clk $registers] early late sinks spread
    set figures [dict create sinks $sinks early $early late $late spread $spread]
    set credited [clock_structure_skew core_clk]
    if {[llength $credited] != 3} {
        fail "core_clk reaches no sink from its port"
    }
    dict set figures credit [lindex $credited 2]
    if {[llength $partition]} {
        foreach channel {0 1 2 3} {
            set pin [get_pins -quiet u_channel$channel/core_clk]
            if {![llength $pin]} {
                fail "no pin u_channel$channel/core_clk"
            }
            dict set figures pins u_channel$channel [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
        }
        set both [clock_structure_skew core_clk $partition]
        if {[llength $both] != 3} {
            fail "core_clk reaches no sink of either level from its port"
        }
        dict set figures both $both
    }
    return $figures
}

# Table
# Skew is the latest late arrival less the earliest early one (l-e), so it holds the 5% OCV spread of the
# whole tree, as report_clock_latency counts it. The credited skew takes off the late-early spread at the
# last pin that each pair of sinks shares.
proc print_row {name sinks values {target ""} {passed ""}} {
    set line [format "%-26s %6s" $name $sinks]
    foreach value $values width {9 9 8 8 9 8 9 9} {
        if {$value eq "-"} {
            append line [format "%${width}s" -]
        } else {
            append line [format "%${width}.1f" $value]
        }
    }
    set verdict [expr {$passed eq "" ? "" : $passed ? "PASS" : "FAIL"}]
    puts [string trimright [format "%s   %-20s %s" $line $target $verdict]]
}

proc core_clk_row {name sinks with without target_insertion target_skew} {
    lassign $with early late spread credit
    lassign $without plain_early plain_late plain_credit
    set passed [expr {$late <= $target_insertion && $credit <= $target_skew}]
    print_row $name $sinks [list $early $late [expr {$late - $early}] $spread $credit \
        [expr {$plain_late - $plain_early}] $plain_credit $plain_late] "$target_insertion ps, skew $target_skew ps" $passed
    return $passed
}

# Registers of the level
if {$level eq "hte_channel"} {
    set registers [all_registers -clock core_clk -clock_pins]
    set partition_with {}
    set partition_without {}
} else {
    set registers {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {![string match u_channel* [get_full_name $pin]]} {
            lappend registers $pin
        }
    }
    set partition_with [dict get $partition_core_clk with_derates]
    set partition_without [dict get $partition_core_clk without_derates]
}

# With the derates of the constraints
set with [core_clk_figures $registers $partition_with]
set read_clocks {}
if {$level eq "hte_channel"} {
    foreach clock {rclk_a rclk_b} {
        dict set read_clocks $clock [sink_figures $clock [all_registers -clock $clock -clock_pins]]
    }
}

# Without them
unset_timing_derate
set without [core_clk_figures $registers $partition_without]

puts "$level from $database, corner $corner, propagated clocks, parasitics $parasitics"
if {$level eq "hte_top"} {
    puts "partition's own core_clk tree from $partition_database"
}
puts ""
puts [format "%-33s %-42s %s" "" "with derates, ps" "without derates, ps"]
puts [format "%-26s %6s%9s%9s%8s%8s%9s%8s%9s%9s   %-20s %s" clock sinks early late l-e spread credited l-e credited late \
          "target insertion" verdict]
set misses 0
set registers_with [lmap key {early late spread credit} {dict get $with $key}]
set registers_without [lmap key {early late credit} {dict get $without $key}]
if {$level eq "hte_channel"} {
    # The partition holds the plan's share of core_clk, 350 ps and 60 ps of the 600 ps and 100 ps
    incr misses [expr {![core_clk_row "core_clk (partition share)" [dict get $with sinks] $registers_with $registers_without 350 60]}]
    dict for {clock figures} $read_clocks {
        lassign $figures early late sinks spread
        set skew [expr {$late - $early}]
        set passed [expr {$late <= 350 && $skew <= 80}]
        print_row $clock $sinks [list $early $late $skew $spread - - - -] "350 ps, skew 80 ps" $passed
        incr misses [expr {!$passed}]
    }

    file mkdir $report_dir
    set handle [open $partition_file w]
    puts $handle "# Partition's own core_clk tree: early, late and skew with common-path credit, ps"
    puts $handle [list set partition_database $database]
    puts $handle [list set partition_core_clk [dict create with_derates [lmap key {early late credit} {dict get $with $key}] \
        without_derates $registers_without]]
    close $handle
} else {
    incr misses [expr {![core_clk_row "core_clk top registers" [dict get $with sinks] $registers_with $registers_without 600 100]}]
    dict for {channel pin_figures} [dict get $with pins] {
        lassign $pin_figures early late
        print_row "$channel/core_clk pin" - [list $early $late - - - - - [lindex [dict get $without pins $channel] 1]]
    }
    lassign [dict get $with both] early late credit
    lassign [dict get $without both] plain_early plain_late plain_credit
    incr misses [expr {![core_clk_row "core_clk both levels" - [list $early $late - $credit] \
        [list $plain_early $plain_late $plain_credit] 600 100]}]
}

puts ""
if {$misses} {
    fail "$misses of the reported clocks miss their target"
}
puts "PASS report_clocks"
