# Kit views, level settings and thread count for every stage
set level $::env(FLOW_LEVEL)
set results $::env(RESULTS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
source flow/$level/settings.tcl
source $platform/liberty_suppressions.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# One corner a session, SS unless a view is written: placement is repaired at the slow corner
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib*]
  }
}

# The top's back end reads the routed partition's views from CHANNEL_VIEWS, as flow/hte_top/backend.tcl
# does for the stages that load every corner
if {$level eq "hte_top" && [info exists ::env(CHANNEL_VIEWS)]} {
  set block_views [list [list $::env(CHANNEL_VIEWS)/hte_channel.lef $::env(CHANNEL_VIEWS)/hte_channel_$corner.lib]]
}
foreach macro [concat $macro_views $block_views] {
  read_lef [lindex $macro 0]
  read_liberty [lindex $macro 1]
}

set_thread_count $::env(NUM_CORES)
