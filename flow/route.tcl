source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/corners.tcl

set corners {slow fast}
read_corner_views $corners
read_db $::env(RESULTS_DIR)/5_cts.odb
set ::clock_tree_built 1
set scenes [read_mode_constraints $corners]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# PIN TRACKS
# The stream pins on the notch's edges come from the floorplan off the M4 and
# M5 tracks, which the detailed router cannot enter on right-way-on-grid
# layers, and some end on a via pad of the grid, which the grid was built
# after. Every signal pin moves onto the nearest track of its layer, and one
# that comes within a pitch of supply metal on its layer moves on along its
# edge, a track at a time, until it is clear.
proc snap {value origin step} {
  return [expr {$origin + round(double($value - $origin) / $step) * $step}]
}

proc overlaps {a b margin} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 + $margin && $bx0 < $ax1 + $margin && $ay0 < $by1 + $margin && $by0 < $ay1 + $margin}]
}

array set supply_shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend supply_shapes([[$box getTechLayer] getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
      }
      lassign [$box getViaXY] via_x via_y
      set via [$box getBlockVia]
      set via_boxes [expr {$via eq "NULL" ? [[$box getTechVia] getBoxes] : [$via getBoxes]}]
      foreach via_box $via_boxes {
        if {[$via_box getTechLayer] eq "NULL"} {
          continue
        }
        lappend supply_shapes([[$via_box getTechLayer] getName]) [list [expr {$via_x + [$via_box xMin]}] \
          [expr {$via_y + [$via_box yMin]}] [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}]]
      }
    }
  }
}

proc clashes {layer_name rect margin} {
  if {![info exists ::supply_shapes($layer_name)]} {
    return 0
  }
  foreach shape $::supply_shapes($layer_name) {
    if {[overlaps $rect $shape $margin]} {
      return 1
    }
  }
  return 0
}

set moved_pins 0
set cleared_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set grid [$block findTrackGrid $layer]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lassign $rect x0 y0 x1 y1
      set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
      set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
      set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
      set center [expr {$vertical ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
      set shift [expr {[snap $center [lindex $tracks 0] $pitch] - $center}]
      set chosen {}
      foreach step {0 1 -1 2 -2} {
        set offset [expr {$shift + $step * $pitch}]
        set candidate [expr {$vertical ? [list [expr {$x0 + $offset}] $y0 [expr {$x1 + $offset}] $y1] \
                                       : [list $x0 [expr {$y0 + $offset}] $x1 [expr {$y1 + $offset}]]}]
        if {![clashes [$layer getName] $candidate $pitch]} {
          set chosen [list $offset $candidate]
          break
        }
      }
      if {$chosen eq {}} {
        puts "Route: no track near [$bterm getName] is clear of supply metal"
        set offset $shift
        set candidate [expr {$vertical ? [list [expr {$x0 + $offset}] $y0 [expr {$x1 + $offset}] $y1] \
                                       : [list $x0 [expr {$y0 + $offset}] $x1 [expr {$y1 + $offset}]]}]
      } elseif {$step != 0} {
        incr cleared_pins
      }
      if {$offset != 0} {
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer {*}$candidate
        incr moved_pins
      }
    }
  }
}
puts "Route: $moved_pins block pins moved onto their tracks, $cleared_pins of them clear of supply metal"

# GLOBAL ROUTE
# A quarter of each layer is held back for the detailed router's pin access,
# as the platform does. Overflow stops the stage here.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $reports/6_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack "Route: global" $scenes

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slack "Route: repaired" $scenes

# DETAILED ROUTE
# M1 stays with the cells: router wire on it next to their V0 cuts breaks
# the V0 to M1 width rule of the deck.
detailed_route -output_drc $reports/6_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
puts "Route: [check_antennas -report_file $reports/6_antenna.rpt] antenna violations"

# FILLERS
# Plain fillers only, since decap cells carry M1 that can clash with wires
# laid before them.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_route.odb
