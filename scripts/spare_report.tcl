source [file dirname [info script]]/../flow/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(SPARE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(SPARE_REPORT) w]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc say {line} {
  puts $::report $line
  puts "Spares: $line"
}

# SPARE CELLS BY TYPE
set clusters [dict create]
set by_master [dict create]
set spare_area 0.0
set cell_area 0.0
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[regexp {^spare_(\d+)_} $name -> index]} {
    dict lappend clusters $index [$inst getBBox]
    dict update by_master [$master getName] entry {
      if {![info exists entry]} {
        set entry {0 0.0}
      }
      lassign $entry count sum
      set entry [list [expr {$count + 1}] [expr {$sum + $area}]]
    }
    set spare_area [expr {$spare_area + $area}]
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set box [$inst getBBox]
  lappend logic [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
if {[dict size $clusters] == 0} {
  say "no spare cells in $::env(SPARE_DEF)"
  close $report
  exit 1
}

say [format "%d clusters, %d spare cells, %.2f um2" [dict size $clusters] \
  [tcl::mathop::+ {*}[lmap {master entry} $by_master {lindex $entry 0}]] $spare_area]
say [format "%-24s %6s %10s" master cells area_um2]
foreach master [lsort [dict keys $by_master]] {
  lassign [dict get $by_master $master] count sum
  say [format "%-24s %6d %10.2f" $master $count $sum]
}

# UTILIZATION
# Cell area without fill, taps and decap, over the rows of the L core.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
say [format "cells %.1f um2 in rows of %.1f um2: %.2f%% with the spares, %.2f%% without" \
  $cell_area $row_area [expr {100 * $cell_area / $row_area}] [expr {100 * ($cell_area - $spare_area) / $row_area}]]

# DISTANCE TO THE NEAREST CLUSTER
# From the centre of every logic cell to the centre of the nearest cluster's
# bounding box, straight and along the axes.
set centres {}
dict for {index boxes} $clusters {
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach box $boxes {
    set x0 [expr {min($x0, [um [$box xMin]])}]
    set y0 [expr {min($y0, [um [$box yMin]])}]
    set x1 [expr {max($x1, [um [$box xMax]])}]
    set y1 [expr {max($y1, [um [$box yMax]])}]
  }
  lappend centres [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set bins {5 10 15 20 25 30 40}
set counts [lrepeat [expr {[llength $bins] + 1}] 0]
set straight_max 0.0
set axes_max 0.0
set straight_sum 0.0
set distances {}
foreach point $logic {
  lassign $point x y
  set best Inf
  set best_axes Inf
  foreach centre $centres {
    lassign $centre cx cy
    set dx [expr {abs($x - $cx)}]
    set dy [expr {abs($y - $cy)}]
    set best [expr {min($best, hypot($dx, $dy))}]
    set best_axes [expr {min($best_axes, $dx + $dy)}]
  }
  lappend distances $best
  set straight_sum [expr {$straight_sum + $best}]
  set straight_max [expr {max($straight_max, $best)}]
  set axes_max [expr {max($axes_max, $best_axes)}]
  set k 0
  while {$k < [llength $bins] && $best >= [lindex $bins $k]} {
    incr k
  }
  lset counts $k [expr {[lindex $counts $k] + 1}]
}
set total [llength $logic]
set sorted [lsort -real $distances]
say [format "distance from %d logic cells to the nearest cluster: mean %.1f um, 95%% within %.1f um, 99%% within %.1f um, largest %.1f um (%.1f um along the axes)" \
  $total [expr {$straight_sum / $total}] [lindex $sorted [expr {int(0.95 * $total)}]] \
  [lindex $sorted [expr {int(0.99 * $total)}]] $straight_max $axes_max]
say [format "%-12s %8s %8s" distance_um cells percent]
set low 0
for {set k 0} {$k <= [llength $bins]} {incr k} {
  set high [expr {$k < [llength $bins] ? [lindex $bins $k] : "-"}]
  say [format "%-12s %8d %8.2f" "$low to $high" [lindex $counts $k] [expr {100.0 * [lindex $counts $k] / $total}]]
  set low $high
}
close $report

# PICTURE
# The die at a fixed scale over the placement density, with the supply straps
# dropped in this session, and the clusters' boxes for marking it.
if {[info exists ::env(SPARE_PNG)]} {
  set boxes [open $::env(SPARE_BOXES) w]
  dict for {index cells} $clusters {
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach box $cells {
      set x0 [expr {min($x0, [um [$box xMin]])}]
      set y0 [expr {min($y0, [um [$box yMin]])}]
      set x1 [expr {max($x1, [um [$box xMax]])}]
      set y1 [expr {max($y1, [um [$box yMax]])}]
    }
    puts $boxes [format "%d %.3f %.3f %.3f %.3f" $index $x0 $y0 $x1 $y1]
  }
  close $boxes
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
      }
    }
  }
  set die [$block getDieArea]
  save_image -area [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] -width 900 \
    -display_option {{Heat Maps/Placement Density} true} $::env(SPARE_PNG)
}
