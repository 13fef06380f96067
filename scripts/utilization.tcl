source [file dirname [info script]]/load_design.tcl

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# REGIONS OR NOTCH
# A rectangle is split into the regions of the floorplan's bank rows. In the L
# the notch is the hard placement blockage that holds the north-east corner of
# the core box.
if {$outline eq "rectangle"} {
  source [file dirname [info script]]/../flow/regions.tcl
  if {[catch {rectangle_regions $block} parts]} {
    puts "Utilization: no regions, $parts"
    puts FAIL
    exit 1
  }
} else {
  set notch {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage getMaxDensity] > 0 || [$blockage isSoft]} {
      continue
    }
    if {[um [$box xMax]] >= $core_x1 && [um [$box yMax]] >= $core_y1 &&
        [um [$box xMin]] < $core_x1 && [um [$box yMin]] < $core_y1} {
      set notch [list [expr {max([um [$box xMin]], $core_x0)}] [expr {max([um [$box yMin]], $core_y0)}]]
    }
  }
  if {$notch eq {}} {
    puts "Utilization: no notch blockage at the north-east corner of the core"
    puts FAIL
    exit 1
  }
  lassign $notch mid_x mid_y

  set quarters [list \
    north-west $core_x0 $mid_y $mid_x $core_y1 \
    south-west $core_x0 $core_y0 $mid_x $mid_y \
    south-east $mid_x $core_y0 $core_x1 $mid_y]
  set parts $quarters
}

# AREAS
# Every instance counts but fill and decap. A placed one counts in each part
# by the part of it that lies there.
proc overlap {box x0 y0 x1 y1} {
  set width [expr {min([um [$box xMax]], $x1) - max([um [$box xMin]], $x0)}]
  set height [expr {min([um [$box yMax]], $y1) - max([um [$box yMin]], $y0)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

array set cells {}
array set macros {}
foreach {name x0 y0 x1 y1} $parts {
  set cells($name) 0.0
  set macros($name) 0.0
}
set total_cells 0.0
set total_macros 0.0
set unplaced 0
set unplaced_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set kind [expr {[$master isBlock] ? "macros" : "cells"}]
  if {$kind eq "macros"} {
    set total_macros [expr {$total_macros + $area}]
  } else {
    set total_cells [expr {$total_cells + $area}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
    set unplaced_area [expr {$unplaced_area + $area}]
    continue
  }
  set box [$inst getBBox]
  foreach {name x0 y0 x1 y1} $parts {
    set ${kind}($name) [expr {[set ${kind}($name)] + [overlap $box $x0 $y0 $x1 $y1]}]
  }
}

# REPORT
# A region's density is its cells over its area less the macros in it. The
# region limit is in percent, and a setting of the layout takes its place
# unless the environment names one.
if {$outline eq "rectangle"} {
  if {[info exists ::env(UTILIZATION_REGION_LIMIT)] && $::env(UTILIZATION_REGION_LIMIT) ne ""} {
    set limit $::env(UTILIZATION_REGION_LIMIT)
  } elseif {[info exists ::region_limit]} {
    set limit $::region_limit
  } else {
    set limit 75
  }
  set band [expr {[info exists ::env(UTILIZATION_BAND)] ? $::env(UTILIZATION_BAND) : $::utilization_band}]
  lassign $band band_low band_high
  puts [format "Utilization: %-18s %10s %10s %10s %8s" part area_um2 cells_um2 macros_um2 percent]
  set over {}
  foreach {name x0 y0 x1 y1} $parts {
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set density [expr {100 * $cells($name) / ($area - $macros($name))}]
    puts [format "Utilization: %-18s %10.1f %10.1f %10.1f %8.1f" $name $area $cells($name) $macros($name) $density]
    if {$density > $limit} {
      lappend over $name
    }
  }
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set start [expr {100 * ($total_cells + $total_macros) / $core_area}]
  puts [format "Utilization: %-18s %10.1f %10.1f %10.1f %8.1f" core $core_area $total_cells $total_macros $start]
  set failed 0
  if {$unplaced > 0} {
    puts [format "Utilization: %d instances of %.1f um2 are not placed" $unplaced $unplaced_area]
    set failed 1
  }
  if {$start < $band_low || $start > $band_high} {
    puts [format "Utilization: the rectangular core starts at %.1f %%, outside %s to %s %%" $start $band_low $band_high]
    set failed 1
  } else {
    puts [format "Utilization: the rectangular core starts at %.1f %%, within %s to %s %%" $start $band_low $band_high]
  }
  if {[llength $over] > 0} {
    puts "Utilization: above $limit % in [join $over {, }]"
    set failed 1
  } else {
    puts "Utilization: every region within $limit %"
  }
  puts [expr {$failed ? "FAIL" : "PASS"}]
  exit $failed
}

# L REPORT
# The band around the 52 % start that the outline was derived from, and the
# quarter limit, come from the flow's settings.
set limit [expr {[info exists ::env(UTILIZATION_QUARTER_LIMIT)] && $::env(UTILIZATION_QUARTER_LIMIT) ne "" ?
                 $::env(UTILIZATION_QUARTER_LIMIT) : 100 * $::quarter_limit}]
set band [expr {[info exists ::env(UTILIZATION_BAND)] ? $::env(UTILIZATION_BAND) : $::utilization_band}]
lassign $band band_low band_high
puts [format "Utilization: %-11s %10s %10s %10s %8s" part area_um2 cells_um2 macros_um2 percent]
set over {}
set l_area 0.0
foreach {name x0 y0 x1 y1} $parts {
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set l_area [expr {$l_area + $area}]
  set percent [expr {100 * ($cells($name) + $macros($name)) / $area}]
  puts [format "Utilization: %-11s %10.1f %10.1f %10.1f %8.1f" $name $area $cells($name) $macros($name) $percent]
  if {$percent > $limit} {
    lappend over $name
  }
}
set start [expr {100 * ($total_cells + $total_macros) / $l_area}]
puts [format "Utilization: %-11s %10.1f %10.1f %10.1f %8.1f" L-core $l_area $total_cells $total_macros $start]
set failed 0
if {$unplaced > 0} {
  puts [format "Utilization: %d instances of %.1f um2 are not placed" $unplaced $unplaced_area]
  set failed 1
}
if {$start < $band_low || $start > $band_high} {
  puts [format "Utilization: the L core starts at %.1f %%, outside %s to %s %%" $start $band_low $band_high]
  set failed 1
} else {
  puts [format "Utilization: the L core starts at %.1f %%, within %s to %s %%" $start $band_low $band_high]
}
if {[llength $over] > 0} {
  puts "Utilization: above $limit % in [join $over {, }]"
  set failed 1
} else {
  puts "Utilization: every quarter within $limit %"
}
puts [expr {$failed ? "FAIL" : "PASS"}]
exit $failed
