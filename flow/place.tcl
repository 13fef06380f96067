source [file dirname [info script]]/config.tcl

read_views
read_db $::env(RESULTS_DIR)/3_scan.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc inst_area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# DENSITY
# The target sits a fixed margin above the fill of the rows, which the
# floorplan set from the starting utilization.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set movable_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $tap_master} {
    set movable_area [expr {$movable_area + [inst_area $inst]}]
  }
}
set place_density [expr {min(0.9, $movable_area / $row_area + $place_density_margin)}]
puts [format "Place: cells %.1f um2 in rows of %.1f um2, density %.3f" $movable_area $row_area $place_density]

# GLOBAL PLACEMENT
# The timing-driven placer buffers high-fanout nets. scan_en is kept out of
# that, since it gets its own tree once the flops have places.
set_dont_touch scan_en
global_placement -timing_driven -density $place_density

# SPARE CELLS
if {$spare_clusters} {
  source [file dirname [info script]]/spares.tcl
}

# SCAN STITCHING
source [file dirname [info script]]/scan.tcl

# A flop that samples another domain or an asynchronous pin within a few
# gates is taken for the first stage of a synchronizer. Held data qualified
# by a toggle is caught too, which only keeps a few more flops off chain ends.
proc samples_other_domain {flop domain_of} {
  upvar $domain_of domain
  set frontier [list [[$flop findITerm D] getNet]]
  for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      lassign [driver_of $net] kind driver
      if {$kind eq "port"} {
        if {$driver in $::asynchronous_inputs} {
          return 1
        }
        continue
      }
      if {$kind eq "none"} {
        continue
      }
      set inst [$driver getInst]
      if {[info exists domain([$inst getName])]} {
        if {$domain([$inst getName]) ne $domain([$flop getName])} {
          return 1
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return 0
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
    set domain([$inst getName]) [clock_domain $inst]
  }
}
set first_stages {}
foreach flop $flops {
  if {[samples_other_domain $flop domain]} {
    lappend first_stages [$flop getName]
    odb::dbBoolProperty_create $flop scan_first_stage 1
  }
}

set domains [lsort -unique [lmap flop $flops {set domain([$flop getName])}]]
foreach name $domains {
  if {$name ni $scan_clock_order} {
    error "flops clocked from $name, which is no scan clock"
  }
}
set order {}
foreach name $scan_clock_order {
  set points {}
  foreach flop $flops {
    if {$domain([$flop getName]) eq $name} {
      lappend points [concat [list $flop] [inst_center $flop]]
    }
  }
  set order [concat $order [first_stage_off_end [serpentine $points]]]
  puts [format "Scan: %6d flops on %s" [llength $points] $name]
}
puts [format "Scan: %6d flops taken for synchronizer first stages" [llength $first_stages]]

set chains [cut_chains $order $scan_chains]

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

proc move_iterm {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# The RTL ties scan_out low. Those ties go, and each port takes the last
# flop of its chain.
proc free_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

set lockups 0
set lockup_master_cell [$db findMaster $lockup_master]
for {set i 0} {$i < $scan_chains} {incr i} {
  set scan_in [$block findBTerm "scan_in\[$i\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$i\]"]
    $scan_in connect $net
  }
  set previous {}
  foreach flop [lindex $chains $i] {
    # A lockup latch, open while the launching clock is low, holds the data
    # for half a period where the chain passes into another domain.
    if {$previous ne {} && $domain([$previous getName]) ne $domain([$flop getName])} {
      set latch [odb::dbInst_create $block $lockup_master_cell scan_lockup_$i]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [output_net [$latch findITerm Q] scan_lockup_${i}_q]
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr lockups
    }
    move_iterm [$flop findITerm SI] $net
    set net [output_net [$flop findITerm QN] scan_chain_${i}_[$flop getId]]
    set previous $flop
  }
  set scan_out [$block findBTerm "scan_out\[$i\]"]
  free_port $scan_out
  $scan_out connect $net
}

set tie_net [$block findNet scan_tie_low]
if {[llength [$tie_net getITerms]] != 1} {
  error "scan inputs still tied after stitching"
}
odb::dbInst_destroy [$block findInst scan_tie_low]
odb::dbNet_destroy $tie_net

set lengths [lmap chain $chains {llength $chain}]
puts [format "Scan: %d chains of %d to %d flops, %d lockup latches" \
  $scan_chains [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $lockups]

# Chain order, scan_in first, for the shift simulation
set reports $::env(REPORTS_DIR)
file mkdir $reports
set listing [open $reports/4_place_scan_chains.txt w]
for {set i 0} {$i < $scan_chains} {incr i} {
  foreach flop [lindex $chains $i] {
    puts $listing "$i $domain([$flop getName]) [string map {\\ {}} [$flop getName]]"
  }
}
close $listing

# SCAN ENABLE TREE
# Built level by level from spatial groups of loads, and kept from repair,
# which sees scan_en as a constant in the functional mode.
set enable_net [[$block findBTerm scan_en] getNet]
$enable_net setDoNotTouch false
set buffer_cell [$db findMaster $scan_enable_buffer]
set loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set level 0
set tree_buffers {}
while {[llength $loads] > $scan_enable_fanout} {
  set points [lmap iterm $loads {concat [list $iterm] [inst_center [$iterm getInst]]}]
  set ordered [serpentine $points]
  set next {}
  for {set start 0} {$start < [llength $ordered]} {incr start $scan_enable_fanout} {
    set group [lrange $ordered $start [expr {$start + $scan_enable_fanout - 1}]]
    set name scan_enable_${level}_[llength $next]
    set buffer [odb::dbInst_create $block $buffer_cell ${name}_buffer]
    set branch [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect $enable_net
    [$buffer findITerm Y] connect $branch
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $group {
      move_iterm $iterm $branch
      lassign [inst_center [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $group]
    $buffer setLocation [expr {round($sum_x / $count * $dbu)}] [expr {round($sum_y / $count * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend next [$buffer findITerm A]
    lappend tree_buffers $buffer
  }
  set loads $next
  incr level
}
puts [format "Scan: scan_en tree of %d buffers in %d levels" [llength $tree_buffers] $level]

# Supplies of the new cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_dont_touch [lmap buffer $tree_buffers {$buffer getName}]
set_dont_touch [concat scan_en [lmap buffer $tree_buffers {[[$buffer findITerm Y] getNet] getName}]]

# REPAIR AND LEGALIZE
# The channel keep-outs cap density for the global placer only. The legalizer
# and the placement check take any blockage for a hard one, and the taps in the
# channels lie under them, so they go once the cells have their places.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max > $reports/4_place_wns.rpt
report_worst_slack -min >> $reports/4_place_wns.rpt
report_tns >> $reports/4_place_wns.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/4_place_hold.rpt
report_clock_properties > $reports/4_place_clocks.rpt
puts "Place: [string trim [exec cat $reports/4_place_wns.rpt]]"

# UTILIZATION BY QUARTER OR REGION
# A region's density counts the cells over its area less the macros in it.
if {$outline eq "rectangle"} {
  source [file dirname [info script]]/regions.tcl
  set table [open $reports/4_place_utilization.rpt w]
  puts $table [format "%-20s %10s %10s %10s %8s" region area_um2 cells_um2 macros_um2 density]
  foreach {name x0 y0 x1 y1} [rectangle_regions $block] {
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
      lassign [inst_center $inst] x y
      if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        set macros [expr {$macros + [inst_area $inst]}]
      } else {
        set cells [expr {$cells + [inst_area $inst]}]
      }
    }
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    puts $table [format "%-20s %10.1f %10.1f %10.1f %8.1f" $name $area $cells $macros \
      [expr {100 * $cells / ($area - $macros)}]]
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set used [expr {$used + [inst_area $inst]}]
  }
  puts $table [format "%-20s %10.1f %10.1f %10s %8.1f" core $core_area $used - [expr {100 * $used / $core_area}]]
  close $table
} else {
  set core [$block getCoreArea]
  set core_x0 [um [$core xMin]]
  set core_y0 [um [$core yMin]]
  set mid_x [expr {($core_x0 + [um [$core xMax]]) / 2}]
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
      set mid_y [um [[$obstruction getBBox] yMin]]
    }
  }
  set quarters [list \
    north-west $core_x0 $mid_y $mid_x [um [$core yMax]] \
    south-west $core_x0 $core_y0 $mid_x $mid_y \
    south-east $mid_x $core_y0 [um [$core xMax]] $mid_y]
  set table [open $reports/4_place_utilization.rpt w]
  puts $table [format "%-12s %10s %10s %10s %8s" quarter area_um2 cells_um2 macros_um2 percent]
  set l_area 0.0
  set l_used 0.0
  foreach {name x0 y0 x1 y1} $quarters {
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
      lassign [inst_center $inst] x y
      if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        set macros [expr {$macros + [inst_area $inst]}]
      } else {
        set cells [expr {$cells + [inst_area $inst]}]
      }
    }
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set l_area [expr {$l_area + $area}]
    set l_used [expr {$l_used + $cells + $macros}]
    puts $table [format "%-12s %10.1f %10.1f %10.1f %8.1f" $name $area $cells $macros [expr {100 * ($cells + $macros) / $area}]]
  }
  puts $table [format "%-12s %10.1f %10.1f %10s %8.1f" L-core $l_area $l_used - [expr {100 * $l_used / $l_area}]]
  close $table
}
puts [exec cat $reports/4_place_utilization.rpt]

# SAVE
write_db $::env(RESULTS_DIR)/4_place.odb
write_def $::env(RESULTS_DIR)/4_place.def
write_verilog $::env(RESULTS_DIR)/4_place.v
