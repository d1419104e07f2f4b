# Kit, macro and partition views at SS and FF for the back-end stages
# SS times setup and hold, FF hold. The SRAMs have a typical view only, which serves at both corners under the
# SDC's 10% derate on their cells; a partition has a view for each corner.
set level $::env(FLOW_LEVEL)
set results $::env(RESULTS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner SS
source flow/$level/settings.tcl
source flow/$level/backend.tcl
source $platform/liberty_suppressions.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach view [concat $macro_views $block_views] {
  read_lef [lindex $view 0]
}

define_corners ss ff
foreach {corner_name kit_corner} {ss SS ff FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      read_liberty -corner $corner_name [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$release.lib*]
    }
  }
  foreach view $macro_views {
    read_liberty -corner $corner_name [lindex $view 1]
  }
  foreach view $block_views {
    set view_file [string map [list _SS.lib _$kit_corner.lib] [lindex $view 1]]
    if {![file exists $view_file]} {
      utl::error FLW 63 "no $kit_corner view $view_file"
    }
    read_liberty -corner $corner_name $view_file
  }
}
