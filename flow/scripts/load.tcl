# Kit views, level settings and thread count for every stage
set level $::env(FLOW_LEVEL)
set results $::env(RESULTS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level/settings.tcl
source $platform/liberty_suppressions.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# SS libraries only: placement is repaired at the slow corner
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_SS_nldm_*]] {
    read_liberty $lib
  }
}

foreach macro $macro_views {
  read_lef [lindex $macro 0]
  read_liberty [lindex $macro 1]
}

set_thread_count $::env(NUM_CORES)
