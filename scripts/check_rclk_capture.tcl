# PHY read capture against the rclk pin edge (openroad -no_init -exit; RCLK_CAPTURE_DB picks the database)

# Database
set results build/hte_channel/results
set stages {6_final.odb 5_route.odb 4_cts.odb 3_place.odb 1_2_yosys.v}
if {[info exists ::env(RCLK_CAPTURE_DB)]} {
    set database $::env(RCLK_CAPTURE_DB)
} else {
    set database ""
    foreach name $stages {
        if {[file exists $results/$name]} {
            set database $results/$name
            break
        }
    }
}
if {$database eq "" || ![file exists $database]} {
    puts "FAIL rclk capture: no hte_channel database ([expr {$database eq "" ? "none of $stages in $results" : $database}])"
    exit 1
}
set stage 0
regexp {^(\d+)_} [file tail $database] -> stage
set placed [expr {[file extension $database] eq ".odb" && $stage >= 3}]
set tree_built [expr {[file extension $database] eq ".odb" && $stage >= 4}]

# Libraries
set platform $::env(FLOW_HOME)/platforms/asap7
define_corners ss ff
foreach {corner kit_corner} {ss SS ff FF} {
    foreach vt {R L SL} {
        foreach lib [list AO_${vt}VT_${kit_corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${kit_corner}_nldm_220122.lib.gz \
                         OA_${vt}VT_${kit_corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${kit_corner}_nldm_211120.lib.gz \
                         SEQ_${vt}VT_${kit_corner}_nldm_220123.lib] {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$lib
        }
    }
}

# Design
if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_verilog $database
    link_design hte_channel
}
# Parasitics: extracted once routed, else estimated from the global routes or, before them, from
# placement with the flow's clock wires on M5
set routed 0
if {$placed} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
}
set global_routes [expr {$placed && !$routed && [grt::have_routes]}]
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    close [file tempfile spef rclk_capture.spef]
    write_spef $spef
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
    file delete $spef
} elseif {$global_routes} {
    source $platform/setRC.tcl
    estimate_parasitics -global_routing
} elseif {$placed} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Mean-arrival view, as sign-off reads it
if {$tree_built} {
    set ::clock_tree_built 1
}
source constraints/hte_channel.func.sdc

# Pin view: a second clock on each rclk port, with the PHY window counted from the port edge.
# Before the tree is built, both views get the planned rclk insertion delay of 350 ps. The mean
# view then launches after it, as at_mean_arrival would, and the pin view leaves it out.
set planned_insertion 350
foreach group {a b} {
    set clock rclk_$group
    set pin_clock rclk_${group}_pin
    create_clock -name $pin_clock -period [get_property [get_clocks $clock] period] -add [get_ports $clock]
    set_clock_uncertainty -setup 25 [get_clocks $pin_clock]
    set_clock_uncertainty -hold 8 [get_clocks $pin_clock]
    set latency_included {}
    if {$tree_built} {
        set_propagated_clock [get_clocks $pin_clock]
    } else {
        set_clock_latency $planned_insertion [get_clocks [list $clock $pin_clock]]
        set latency_included -network_latency_included
    }
    set read_inputs [get_ports "phy_rd_data_${group}* phy_rd_valid_${group}"]
    set_input_delay -clock $pin_clock -add_delay -max $phy_read_max {*}$latency_included $read_inputs
    set_input_delay -clock $pin_clock -add_delay -min $phy_read_min {*}$latency_included $read_inputs
    set_false_path -from [get_clocks $pin_clock] -to [get_clocks $clock]
    set_false_path -from [get_clocks $clock] -to [get_clocks $pin_clock]
}

# Report
set parasitics [expr {$routed ? "extracted" : ($global_routes ? "global-route" : ($placed ? "placement" : "no"))}]
puts "\nPHY read capture of [file tail $database], [expr {$tree_built ? "propagated tree" : "planned insertion of $planned_insertion ps"}], $parasitics parasitics"
puts "window $phy_read_min to $phy_read_max ps; slack in ps\n"
puts [format "%-5s %-5s %-6s %9s %9s  %s" view group corner setup hold "worst hold endpoint"]
set misses {}
foreach view {mean pin} {
    foreach group {a b} {
        set clock [expr {$view eq "mean" ? "rclk_$group" : "rclk_${group}_pin"}]
        set read_inputs [get_ports "phy_rd_data_${group}* phy_rd_valid_${group}"]
        foreach corner {ss ff} {
            set slack {}
            set endpoint -
            foreach side {max min} {
                set path [lindex [find_timing_paths -from $read_inputs -to [get_clocks $clock] -path_delay $side \
                                      -corner $corner -group_path_count 1] 0]
                if {$path eq ""} {
                    lappend slack none
                    lappend misses "$view $group $corner $side: no timed path"
                    continue
                }
                set value [get_property $path slack]
                lappend slack [format %.1f $value]
                set endpoint [get_full_name [get_property $path endpoint]]
                if {$value < 0} {
                    lappend misses "$view $group $corner [expr {$side eq "max" ? "setup" : "hold"}] [format %.1f $value] ps at $endpoint"
                }
            }
            puts [format "%-5s %-5s %-6s %9s %9s  %s" $view $group $corner {*}$slack $endpoint]
        }
    }
}

if {[llength $misses]} {
    puts "\nFAIL rclk capture: [llength $misses] misses"
    foreach miss $misses {
        puts "  $miss"
    }
    exit 1
}
puts "\nPASS rclk capture"
