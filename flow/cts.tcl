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
#
# Where each SRAM is clocked through a gate in its wrapper, the gate is the
# SRAM's clock entry. Its clock input leaves the net instead, and the SRAM
# stays on the gate's output.
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set entry $pin
  if {$sram_clock_gates} {
    set gate [driver_inst [$pin getNet]]
    if {$gate eq {} || ![string match ICG* [[$gate getMaster] getName]]} {
      error "SRAM [$inst getName] is not clocked by a gate of its own"
    }
    set entry [$gate findITerm CLK]
  }
  lappend memory_clocks [list $entry [$entry getNet] $pin]
  $entry disconnect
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
# Each SRAM gets a buffer of its own, the largest tree buffer since the pin
# alone loads it with 25 fF. It is fed from the tree two levels above the
# leaf buffer nearest its clock pin, so that it is clocked about 40 ps ahead
# of the registers around it. Its inputs need 50 ps of hold against their
# 400 ps of setup slack, and its read data, whose setup is the tighter side,
# gains the same time.
proc center_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

#
# A wrapper gate takes the tap in the SRAM's place, sram_tap_levels counting
# its own delay, and drives the SRAM pin through the buffer.
#
# Where sram_branch is set, every entry hangs on a branch of its own: one
# root buffer beside the tree's root, fed from the clock port's net. An entry
# on a net of the register tree lengthens that net after the builder has
# balanced it: nine wrapper gates on the root net stretch it to about 500 um
# and spread the arrivals at its level 2 buffers by about 20 ps, which the
# tree carries to the registers. The port's net alone cannot take the nine
# gates: with the constraints' port driver their clock edges reach 335 ps at
# SS, against the 320 ps limit.
proc branch_net {port} {
  global block db
  set name clock_sram_branch_$port
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  set port_net [[$block findBTerm $port] getNet]
  set root {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set root [$iterm getInst]
    }
  }
  if {$root eq {}} {
    error "no root buffer on the net of clock port $port"
  }
  set buffer [odb::dbInst_create $block [$root getMaster] clock_buffer_sram_branch_$port]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$root getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: SRAM branch %s of %s beside %s" [$buffer getName] [[$root getMaster] getName] [$root getName]]
  return $net
}

set twin_master [$db findMaster [lindex $tree_buffers end]]
foreach entry $memory_clocks {
  lassign $entry pin old_net sram_pin
  set root [clock_root $old_net]
  lassign [center_of [$sram_pin getBBox]] pin_x pin_y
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
  set tap_net [[$nearest findITerm A] getNet]
  for {set level 0} {$level < $sram_tap_levels} {incr level} {
    set driver [driver_inst $tap_net]
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set tap_net [[$driver findITerm A] getNet]
  }
  if {$sram_branch} {
    set tap_net [branch_net $root]
  }
  set memory [$sram_pin getInst]
  set name [string map {. _ \\ {} [ {} ] {}} [$memory getName]]
  set twin [odb::dbInst_create $block $twin_master clock_buffer_$name]
  set net [odb::dbNet_create $block clock_$name]
  $net setSigType CLOCK
  if {$sram_clock_gates} {
    $pin connect $tap_net
    set gated [$sram_pin getNet]
    $sram_pin disconnect
    [$twin findITerm A] connect $gated
  } else {
    [$twin findITerm A] connect $tap_net
  }
  [$twin findITerm Y] connect $net
  $sram_pin connect $net
  $twin setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $twin setPlacementStatus PLACED
  if {$sram_branch} {
    puts [format "Clock tree: %s on %s from %s, nearest leaf %s %.1f um away" [$memory getName] $root \
      [$tap_net getName] [$nearest getName] [expr {$best / $dbu}]]
  } else {
    puts [format "Clock tree: %s on %s from %s, %d levels above %s, %.1f um away" [$memory getName] $root \
      [$tap_net getName] $level [$nearest getName] [expr {$best / $dbu}]]
  }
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

# SCAN ORDER BY CLOCK LEAF
# A scan link is a flop output straight into the next scan input. Between two
# flops on one leaf net of the tree it meets hold at FF with about 20 ps to
# spare, but between two branches the timing derates on the branches' own
# parts take most of that. Chains stitched by location before the tree
# crossed between branches at two links in three, and 41 % of those
# crossings needed hold buffers, against 0.2 % of the links within one leaf.
# So the chains are stitched again now that the leaves are known: the flops of
# each clock domain, in the domains' scan order, are gathered by leaf net, the
# leaves taken in a serpentine over their centres and the flops of a leaf
# nearest first, and the order is cut into chains of equal length as before.
# The ports, their buffers and the lockup latch stay, and no chain or run
# ends on a synchronizer's first stage, which the placement stage marked.
source [file dirname [info script]]/scan.tcl

proc nearest_first {items x y} {
  set ordered {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance 1e30
    for {set k 0} {$k < [llength $items]} {incr k} {
      lassign [lindex $items $k] item ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $k
      }
    }
    lassign [lindex $items $best] item x y
    set items [lreplace $items $best $best]
    lappend ordered $item
  }
  return $ordered
}

proc leaf_order {flops} {
  array set leaf {}
  foreach flop $flops {
    lappend leaf([[[$flop findITerm CLK] getNet] getName]) $flop
  }
  set centres {}
  foreach name [array names leaf] {
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $leaf($name) {
      lassign [$flop getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $leaf($name)]
    lappend centres [list $name [expr {$sum_x / $count / $::dbu}] [expr {$sum_y / $count / $::dbu}]]
  }
  set ordered {}
  set x 0
  set y 0
  foreach name [serpentine $centres] {
    set points [lmap flop $leaf($name) {concat [list $flop] [$flop getLocation]}]
    set members [nearest_first $points $x $y]
    lappend ordered {*}$members
    lassign [[lindex $members end] getLocation] x y
  }
  return $ordered
}

# Ends of the chains: the net that feeds the first scan input behind each
# scan_in port and its buffer, and the pin that takes the last flop's output
# ahead of each scan_out port.
set heads {}
set tails {}
for {set i 0} {$i < $scan_chains} {incr i} {
  set net [[$block findBTerm "scan_in\[$i\]"] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  lappend heads $net
  set port [$block findBTerm "scan_out\[$i\]"]
  set tail [list port $port]
  set driver [driver_inst [$port getNet]]
  if {$driver ne {} && [string match BUF* [[$driver getMaster] getName]]} {
    set tail [list pin [$driver findITerm A]]
  }
  lappend tails $tail
}
set latch [$block findInst scan_lockup_0]

set flops {}
array set domain {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
    set domain([$inst getName]) [clock_domain $inst]
    if {$domain([$inst getName]) ni $scan_clock_order} {
      error "no scan clock found for [$inst getName]"
    }
  }
}
set order {}
foreach name $scan_clock_order {
  set members {}
  foreach flop $flops {
    if {$domain([$flop getName]) eq $name} {
      lappend members $flop
    }
  }
  set run [first_stage_off_end [leaf_order $members]]
  set order [concat $order $run]
}

set chains [cut_chains $order $scan_chains]

# Link buffers that placement put on the old links go with them.
set link_buffers {}
foreach flop $flops {
  set driver [driver_inst [[$flop findITerm SI] getNet]]
  if {$driver ne {} && [regexp {^(BUF|HB)} [[$driver getMaster] getName]] &&
      [[[$driver findITerm A] getNet] getBTerms] eq {}} {
    lappend link_buffers $driver
  }
}

set latches 0
for {set i 0} {$i < $scan_chains} {incr i} {
  set net [lindex $heads $i]
  set previous {}
  foreach flop [lindex $chains $i] {
    if {$previous ne {} && $domain([$previous getName]) ne $domain([$flop getName])} {
      if {$latch eq "NULL" || $latches > 0} {
        error "chain $i changes clock domain with no lockup latch left"
      }
      foreach {pin target} [list D $net CLK [[$previous findITerm CLK] getNet]] {
        [$latch findITerm $pin] disconnect
        [$latch findITerm $pin] connect $target
      }
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      set net [[$latch findITerm Q] getNet]
      incr latches
    }
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
    set previous $flop
  }
  set end [lindex $tails $i 1]
  $end disconnect
  $end connect $net
}
if {$latch ne "NULL" && $latches == 0} {
  error "the lockup latch is no longer between two domains"
}

set removed 0
foreach buffer [lsort -unique $link_buffers] {
  set output [[$buffer findITerm Y] getNet]
  if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
}
detailed_placement

set listing [open $reports/5_cts_scan_chains.txt w]
for {set i 0} {$i < $scan_chains} {incr i} {
  foreach flop [lindex $chains $i] {
    puts $listing "$i $domain([$flop getName]) [string map {\\ {}} [$flop getName]]"
  }
}
close $listing
set lengths [lmap chain $chains {llength $chain}]
puts [format "Clock tree: %d chains of %d to %d flops stitched by clock leaf, %d link buffers removed" \
  $scan_chains [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $removed]
estimate_parasitics -placement
report_corner_slack "Clock tree: scan order" $scenes

# REPAIR
# Hold is padded 8 ps past zero at both corners, which is what the last run
# lost between these estimates and global routing. The routing stage pads the
# rest on its own estimates, and the ECO stage on extracted wires.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 8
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
