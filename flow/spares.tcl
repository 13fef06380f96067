# SPARE CELL CLUSTERS
# Sourced by the placement stage after global placement, so that the spare
# flops join the scan stitch and the clock tree like every other flop.

# GRID
# Columns stand in the channels between the banks and halfway between
# channels further apart than two columns. Rows split each arm of the L core
# in equal bands. A grid point inside a macro serves no logic and is dropped.
proc spare_columns {} {
  set banks {}
  foreach inst [$::block getInsts] {
    if {[string match fakeram_* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend banks [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]]]
    }
  }
  set channels {}
  foreach lower {0 1} {
    set arm {}
    foreach bank $banks {
      if {([lindex $bank 2] < $::row_split) == $lower} {
        lappend arm $bank
      }
    }
    set arm [lsort -real -index 0 $arm]
    for {set k 1} {$k < [llength $arm]} {incr k} {
      set left [lindex $arm [expr {$k - 1}] 1]
      set right [lindex $arm $k 0]
      if {$right - $left >= $::bank_channel / 2} {
        lappend channels [expr {($left + $right) / 2}]
      }
    }
  }
  set channels [lsort -real -unique $channels]
  set core [$::block getCoreArea]
  set first [expr {([um [$core xMin]] + [lindex $channels 0]) / 2}]
  set last [expr {([um [$core xMax]] + [lindex $channels end]) / 2}]
  set columns {}
  if {[lindex $channels 0] - [um [$core xMin]] > 0.75 * $::spare_pitch} {
    lappend columns $first
  }
  for {set k 0} {$k < [llength $channels]} {incr k} {
    set x [lindex $channels $k]
    lappend columns $x
    if {$k + 1 < [llength $channels]} {
      set gap [expr {[lindex $channels [expr {$k + 1}]] - $x}]
      set count [expr {int(round($gap / $::spare_pitch))}]
      for {set j 1} {$j < $count} {incr j} {
        lappend columns [expr {$x + $gap * $j / $count}]
      }
    }
  }
  if {[um [$core xMax]] - [lindex $channels end] > 0.75 * $::spare_pitch} {
    lappend columns $last
  }
  return $columns
}

proc inside_macro {x y} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
      set box [$inst getBBox]
      if {$x >= [um [$box xMin]] && $x <= [um [$box xMax]] && $y >= [um [$box yMin]] && $y <= [um [$box yMax]]} {
        return 1
      }
    }
  }
  return 0
}

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
# A rectangle has one span of rows over its whole width, split between its
# bank rows at half height.
if {$outline eq "rectangle"} {
  set row_split [expr {($core_y0 + $core_y1) / 2}]
  set span_x $core_x1
} else {
  set row_split $notch_y
  set span_x $notch_x
}
set bands [expr {max(1, int(round(($core_y1 - $core_y0) / $spare_pitch)))}]
set lower_bands [expr {max(1, int(round(($row_split - $core_y0) / $spare_pitch)))}]
set grid {}
foreach x [spare_columns] {
  set top [expr {$x < $span_x ? $core_y1 : $row_split}]
  set count [expr {$x < $span_x ? $bands : $lower_bands}]
  for {set j 0} {$j < $count} {incr j} {
    set y [expr {$core_y0 + ($top - $core_y0) * ($j + 0.5) / $count}]
    if {![inside_macro $x $y]} {
      lappend grid [list $x $y]
    }
  }
}

# FREE SITES
# A site is free when no fixed cell, macro halo or hard blockage covers it.
# Among free spans near a grid point, the one with the least cell area from
# global placement is taken, so that legalization moves few cells.
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

set hard {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM LOCKED FIXED COVER}} {
    continue
  }
  set box [$inst getBBox]
  set halo_x [expr {[[$inst getMaster] isBlock] ? $macro_halo_x : 0}]
  set halo_y [expr {[[$inst getMaster] isBlock] ? $macro_halo_y : 0}]
  lappend hard [list [expr {[um [$box xMin]] - $halo_x}] [expr {[um [$box yMin]] - $halo_y}] \
    [expr {[um [$box xMax]] + $halo_x}] [expr {[um [$box yMax]] + $halo_y}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend hard [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

proc overlaps {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box a0 b0 a1 b1
    if {$x0 < $a1 - 1e-4 && $x1 > $a0 + 1e-4 && $y0 < $b1 - 1e-4 && $y1 > $b0 + 1e-4} {
      return 1
    }
  }
  return 0
}

set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend placed [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

proc cell_area_in {x0 y0 x1 y1 cells} {
  set area 0.0
  foreach cell $cells {
    lassign $cell a0 b0 a1 b1
    set dx [expr {min($x1, $a1) - max($x0, $a0)}]
    set dy [expr {min($y1, $b1) - max($y0, $b0)}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + $dx * $dy}]
    }
  }
  return $area
}

# CLUSTER CONTENT
# Two rows of cells: the first row's width sets the span searched for.
set spare_masters {}
set first_row_width 0.0
set total_width 0.0
foreach {name master count} $spare_mix {
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "no spare master $master"
  }
  for {set k 0} {$k < $count} {incr k} {
    lappend spare_masters [list ${name}_$k $cell]
    set total_width [expr {$total_width + [um [$cell getWidth]]}]
  }
}
set span [expr {ceil($total_width / 2 / $site_width + 1) * $site_width}]

set rows {}
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [$row getOrient] $row]
  dict lappend row_spans [$box yMin] [list [um [$box xMin]] [um [$box xMax]]]
}

proc find_span {x y} {
  set window [expr {$::spare_search + $::span}]
  set near_hard {}
  foreach box $::hard {
    lassign $box a0 b0 a1 b1
    if {$a1 > $x - $window && $a0 < $x + $window && $b1 > $y - $window && $b0 < $y + $window} {
      lappend near_hard $box
    }
  }
  set near_cells {}
  foreach cell $::placed {
    lassign $cell a0 b0 a1 b1
    if {$a1 > $x - $window && $a0 < $x + $window && $b1 > $y - $window && $b0 < $y + $window} {
      lappend near_cells $cell
    }
  }
  set best {}
  set best_score Inf
  foreach row $::rows {
    lassign $row r_x0 r_y0 r_x1
    if {abs($r_y0 + $::row_height - $y) > $::spare_search} {
      continue
    }
    set y1 [expr {$r_y0 + 2 * $::row_height}]
    set row_cells {}
    foreach cell $near_cells {
      if {[lindex $cell 3] > $r_y0 && [lindex $cell 1] < $y1} {
        lappend row_cells $cell
      }
    }
    set start [expr {$r_x0 + ceil(($x - $::spare_search - $::span / 2 - $r_x0) / $::site_width) * $::site_width}]
    for {set x0 [expr {max($start, $r_x0)}]} {$x0 <= $x + $::spare_search - $::span / 2} {set x0 [expr {$x0 + 4 * $::site_width}]} {
      set x1 [expr {$x0 + $::span}]
      if {$x1 > $r_x1 || ![row_covers [expr {$r_y0 + $::row_height}] $x0 $x1]} {
        continue
      }
      if {[overlaps $x0 $r_y0 $x1 $y1 $near_hard]} {
        continue
      }
      set distance [expr {abs($x0 + $::span / 2 - $x) + abs($r_y0 + $::row_height - $y)}]
      set score [expr {[cell_area_in $x0 $r_y0 $x1 $y1 $row_cells] + 0.02 * $distance}]
      if {$score < $best_score} {
        set best_score $score
        set best [list $x0 $r_y0]
      }
    }
  }
  return $best
}

proc row_covers {y x0 x1} {
  set key [expr {round($y * 1000)}]
  if {![dict exists $::row_spans $key]} {
    return 0
  }
  foreach extent [dict get $::row_spans $key] {
    lassign $extent r_x0 r_x1
    if {$x0 >= $r_x0 - 1e-4 && $x1 <= $r_x1 + 1e-4} {
      return 1
    }
  }
  return 0
}

proc row_at {x y} {
  foreach row $::rows {
    lassign $row r_x0 r_y0 r_x1 orient
    if {abs($r_y0 - $y) < 1e-4 && $x >= $r_x0 - 1e-4 && $x < $r_x1} {
      return $orient
    }
  }
  error [format "no row at %.3f %.3f" $x $y]
}

# PLACEMENT AND TIES
# Gate inputs go to the cluster's tie cells: AND-type inputs high, the rest
# low. Flops take D low, SE on scan_en and the free-running clock; the stitch
# gives them SI. Gates and ties are kept from repair, flops are left to the
# tree builder.
set clock_net [[$block findBTerm $spare_clock] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
$enable_net setDoNotTouch false
set spare_gates {}
set spare_nets {}
set cluster_index 0
foreach point $grid {
  lassign $point gx gy
  set origin [find_span $gx $gy]
  if {$origin eq {}} {
    puts [format "Spares: no free span near %.1f %.1f" $gx $gy]
    continue
  }
  lassign $origin x0 y0
  set prefix spare_$cluster_index
  set cells {}
  set x $x0
  set y $y0
  foreach entry $spare_masters {
    lassign $entry name master
    if {$y == $y0 && $x + [um [$master getWidth]] > $x0 + $span + 1e-4} {
      set x $x0
      set y [expr {$y0 + $row_height}]
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$name]
    $inst setOrient [row_at $x $y]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [um [$master getWidth]]}]
    lappend cells $inst
  }

  set low [odb::dbNet_create $block ${prefix}_tie_low]
  set high [odb::dbNet_create $block ${prefix}_tie_high]
  lappend spare_nets ${prefix}_tie_low ${prefix}_tie_high
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} {
      [$inst findITerm L] connect $low
      lappend spare_gates [$inst getName]
    } elseif {[string match TIEHI* $master]} {
      [$inst findITerm H] connect $high
      lappend spare_gates [$inst getName]
    } elseif {[string match SDFH* $master]} {
      [$inst findITerm D] connect $low
      [$inst findITerm SE] connect $enable_net
      [$inst findITerm CLK] connect $clock_net
    } else {
      set tie [expr {[regexp {^(AND|NAND)} $master] ? $high : $low}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie
        }
      }
      lappend spare_gates [$inst getName]
    }
  }
  incr cluster_index
}

add_global_connection -net VDD -inst_pattern {spare_.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {spare_.*} -pin_pattern {^VSS$} -ground
global_connect
set_dont_touch $spare_gates
$enable_net setDoNotTouch true
set_dont_touch $spare_nets
puts [format "Spares: %d clusters of %d cells, %d cells in all, span %.2f um" \
  $cluster_index [llength $spare_masters] [expr {$cluster_index * [llength $spare_masters]}] $span]
