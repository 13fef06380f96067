# CORNERS
# Every Liberty of the slow set has a fast twin of the same name with FF for
# SS. The SRAM views are typical only and serve both corners.
set fast_libs [string map {_SS_ _FF_} $slow_libs]
set typical_libs [string map {_SS_ _TT_} $slow_libs]
array set corner_libs [list slow $slow_libs fast $fast_libs typical $typical_libs]

proc read_corner_views {corners} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# MODES
# The functional constraints time the scenes of read_corner_views. Shift mode
# gets scenes of its own at both corners, so that repairs also see the hold
# checks between apb_clk and clk, which shift mode times and functional mode
# leaves out.
proc read_mode_constraints {corners} {
  read_sdc -mode func $::env(SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  foreach corner $corners {
    if {[sta::find_corner shift_$corner] eq "NULL"} {
      define_scene shift_$corner -mode shift -liberty $::corner_libs($corner)
    }
  }
  set_mode func
  return [concat $corners [lmap corner $corners {string cat shift_ $corner}]]
}

proc report_corner_slack {stage corners} {
  foreach corner $corners {
    set scene [sta::find_corner $corner]
    set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]
    puts [format "%s: %-5s setup WNS %8.1f ps, TNS %10.1f ps, hold WNS %8.1f ps" \
      $stage $corner $setup $tns $hold]
  }
}
