source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/corners.tcl

set corners {slow fast}
read_corner_views $corners
read_db $::env(RESULTS_DIR)/4_place.odb
read_sdc -mode func $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

# CLOCK WIRES
# The tree runs on M4 to M7 and mostly on M5, whose 19 ohm/um is well below
# the platform's blanket clock estimate of 51 ohm/um.
set_wire_rc -clock -layer M5

# PORT BUFFERS
# Every switching port gets a buffer of its own, so that no port pin meets
# logic directly, of the strength that the constraints assume outside. The
# clock ports and scan_en, which has its tree, are left out.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# SCAN ENABLE TREE
# The upper levels of the scan_en tree each drive up to 24 buffers spread over
# half the die, which leaves 350 ps edges at SS against a limit of 320. Those
# buffers become BUFx12f, which brings the edges under 180 ps. The tree is
# under dont_touch, so the swap goes past it.
set strong_buffer [$db findMaster BUFx12f_ASAP7_75t_R]
set level [list [[$block findBTerm scan_en] getNet]]
set upsized 0
while {[llength $level] > 0} {
  set next {}
  foreach net $level {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      lappend next $output
      foreach load [$output getITerms] {
        if {[string match BUF* [[[$load getInst] getMaster] getName]] && ![$load isOutputSignal]} {
          $inst setDoNotTouch 0
          $inst swapMaster $strong_buffer
          $inst setDoNotTouch 1
          incr upsized
          break
        }
      }
    }
  }
  set level $next
}
puts "Clock tree: $upsized scan_en tree buffers upsized"

# SRAM CLOCK PINS
# The builder would put the nine SRAMs on a macro tree of their own, clocked
# well before the flops that talk to them. Their clock pins leave the net
# here and join the register tree once it stands.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend memory_clocks [list $pin [$pin getNet]]
  $pin disconnect
}

# CLOCK TREES
# One tree for clk and one for apb_clk. LVT buffers keep the insertion delay
# down without touching the SLVT budget. The skew bound of 30 ps keeps the
# port registers well inside the 50 ps around the mean arrival that sign-off
# allows. Gate clones are barred so that every clock gate keeps its RTL name.
set tree_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_L \
  -max_skew 30 -sink_clustering_size 20 -sink_clustering_max_diameter 15 -no_gate_clones

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own, fed from the net that feeds the leaf
# buffer of its clock nearest its clock pin, so that it sits at the depth of
# the flops around it. It is the largest tree buffer, since the pin alone
# loads it with 25 fF.
proc center_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# A clock gate on the way up ends the search, since an SRAM must never hang
# on a gated branch.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_inst $net]
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

proc drives_registers {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential] && ![$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

array set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]] && [$inst getSourceType] eq "TIMING" \
      && [drives_registers $inst]} {
    lappend leaf_buffers([clock_root [[$inst findITerm A] getNet]]) $inst
  }
}

set twin_master [$db findMaster [lindex $tree_buffers end]]
foreach entry $memory_clocks {
  lassign $entry pin old_net
  set root [clock_root $old_net]
  lassign [center_of [$pin getBBox]] pin_x pin_y
  set nearest {}
  set best 1e30
  foreach buffer $leaf_buffers($root) {
    lassign [center_of [$buffer getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $buffer
    }
  }
  set memory [$pin getInst]
  set name [string map {. _ \\ {} [ {} ] {}} [$memory getName]]
  set twin [odb::dbInst_create $block $twin_master clock_buffer_$name]
  set net [odb::dbNet_create $block clock_$name]
  $net setSigType CLOCK
  [$twin findITerm A] connect [[$nearest findITerm A] getNet]
  [$twin findITerm Y] connect $net
  $pin connect $net
  $twin setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $twin setPlacementStatus PLACED
  puts [format "Clock tree: %s on %s beside %s, %.1f um away" [$memory getName] $root [$nearest getName] \
    [expr {$best / $dbu}]]
}

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
detailed_placement

# PROPAGATED CLOCKS
# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again now that it exists, shift mode with them.
set ::clock_tree_built 1
set scenes [read_mode_constraints $corners]
estimate_parasitics -placement
report_corner_slack "Clock tree: built" $scenes

# REPAIR
# Hold is padded 15 ps past zero at both corners, to cover the gap between
# these estimates and extraction and the SRAM inputs' hold at FF.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_corner_slack "Clock tree: repaired" $scenes
report_clock_skew > $reports/5_cts_skew.rpt
foreach corner $corners {
  report_clock_latency -scenes $corner >> $reports/5_cts_skew.rpt
}
report_cts -out_file $reports/5_cts_tree.rpt
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/5_cts_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 > $reports/5_cts_hold_$corner.rpt
}
report_design_area
puts [exec cat $reports/5_cts_skew.rpt]

write_db $::env(RESULTS_DIR)/5_cts.odb
