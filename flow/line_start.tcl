source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/corners.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set patched_def $results/6_line_start_patched.def
set routed_def $results/6_line_start_routed.def
set eco_def $results/6_line_start.def
set change_file $results/6_line_start_changes.tcl
set held_spef $results/6_line_start_held.spef
set estimated_list $results/6_line_start_estimated.txt
set routed_list $results/6_line_start_routed.txt
set changed_list $results/6_line_start_changed.txt
set unchanged_spef $results/6_line_start_unchanged.spef
set splice [file normalize [file dirname [info script]]/../scripts/eco_splice.py]

# The change is made on the routed spare-cell base in this session. The
# changed nets are routed in a second session, in which every other wire is
# held as special wiring, and their wiring is spliced into the patched DEF,
# which a third session reads and times.
set step [expr {[info exists ::env(LINE_START_STEP)] ? $::env(LINE_START_STEP) : "change"}]

# LINE-START PATHS
proc line_start_ends {} {
  return [get_pins -hierarchical -filter "name == D" u_sequencer.start_seen*]
}

proc worst_slack {side scenes args} {
  set worst Inf
  foreach scene $scenes {
    foreach path [find_timing_paths {*}$args -path_delay $side -scenes $scene] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

proc line_start_slacks {to} {
  set slacks {}
  foreach corner {slow fast} {
    foreach side {max min} {
      lappend slacks [worst_slack $side $corner -from [get_ports line_start] -to $to]
    }
  }
  return $slacks
}

proc report_line_start {file to} {
  set handle [open $file w]
  close $handle
  foreach corner {slow fast} {
    foreach side {max min} {
      report_checks -from [get_ports line_start] -to $to -path_delay $side -scenes $corner -format end \
        -group_path_count 20 >> $file
      report_checks -from [get_ports line_start] -to $to -path_delay $side -scenes $corner -fields {slew cap} \
        -digits 1 >> $file
    }
  }
}

proc slack_line {label slacks} {
  lassign $slacks slow_setup slow_hold fast_setup fast_hold
  return [format "ECO: %s: SS setup %.1f ps, hold %.1f ps; FF setup %.1f ps, hold %.1f ps" \
    $label $slow_setup $slow_hold $fast_setup $fast_hold]
}

if {$step eq "route"} {
  # SCRATCH SESSION
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $patched_def
  source $change_file
  set block [ord::get_db_block]

  # HELD WIRING
  # Every routed net but the changed ones becomes special, with each wire
  # segment and via as a special box, so that the router can neither move
  # nor reroute it. Clock nets lose their wider spacing rule here, which no
  # design rule asks for.
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set held 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [$net getName] in $changed_nets} {
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        continue
      }
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  puts "ECO: $held nets held as special wiring"

  # ROUTING
  # The changed nets keep to the change's layer range, so that every mask
  # outside it stays the base's.
  set change_layers [expr {[info exists ::env(LINE_START_LAYERS)] ? $::env(LINE_START_LAYERS) : $signal_layers}]
  lassign [split $change_layers -] change_bottom change_top
  puts "ECO: changed nets routed on $change_bottom to $change_top"
  set_routing_layers -signal $change_layers -clock $clock_layers
  global_route
  detailed_route -output_drc $reports/6_line_start_drc.rpt -bottom_routing_layer $change_bottom \
    -top_routing_layer $change_top -no_timing -verbose 1
  write_def $routed_def
  exit
}

if {$step eq "load"} {
  # SPLICED DESIGN
  set corners {slow fast}
  read_corner_views $corners
  read_def $eco_def
  source $change_file
  set block [ord::get_db_block]
  foreach name $dont_touch_insts {
    [$block findInst $name] setDoNotTouch 1
  }
  foreach name $dont_touch_nets {
    [$block findNet $name] setDoNotTouch 1
  }

  # SUPPLY PINS
  # The DEF gives the supply pins first, while the base made them after the
  # signal pins. They are made again at the end, so that the abstract lists
  # its pins in release 1.1's order.
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set io_type [$bterm getIoType]
    set sig_type [$bterm getSigType]
    set special [$bterm isSpecial]
    set pins {}
    foreach bpin [$bterm getBPins] {
      set boxes [lmap box [$bpin getBoxes] {list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
      lappend pins [list [$bpin getPlacementStatus] $boxes]
    }
    odb::dbBTerm_destroy $bterm
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType $io_type
    $bterm setSigType $sig_type
    if {$special} {
      $bterm setSpecial
    }
    foreach pin $pins {
      lassign $pin status boxes
      set bpin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        odb::dbBox_create $bpin {*}$box
      }
      $bpin setPlacementStatus $status
    }
  }

  # The database is written before extraction, which drops the router's patches.
  write_db $results/6_eco.odb

  # WIRING CHECKS
  set faults [check_wiring]
  set antennas [check_antennas -report_file $reports/6_line_start_antenna.rpt]
  # The check covers every signal layer of the design, not only the change's.
  set_routing_layers -signal $signal_layers -clock $clock_layers
  detailed_route -check_only -output_drc $reports/6_line_start_check_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer M7
  set violations 0
  set handle [open $reports/6_line_start_check_drc.rpt]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $handle

  # TIMING AFTER THE CHANGE
  # Unchanged nets keep the base's parasitics. The changed nets are
  # extracted from their new wiring.
  set ::clock_tree_built 1
  set scenes [read_mode_constraints $corners]
  source $platform_dir/setRC.tcl
  set handle [open $changed_list w]
  puts $handle [join $changed_nets "\n"]
  close $handle
  exec python3 $splice spef [file rootname $::env(LINE_START_BASE)]_slow.spef $changed_list $unchanged_spef \
    >@ stdout 2>@ stderr
  foreach scene $scenes {
    read_spef -corner $scene $unchanged_spef
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef -nets [get_nets $changed_nets] $results/6_line_start_changed.spef
  foreach scene $scenes {
    read_spef -corner $scene $results/6_line_start_changed.spef
  }

  set ends [line_start_ends]
  set flop_data [get_pins $new_flop/D]
  set first [get_nets $first_net]
  report_line_start $reports/6_line_start_after.rpt $ends
  set file $reports/6_line_start_flop.rpt
  report_checks -from [get_ports line_start] -to $flop_data -path_delay min -scenes fast -fields {slew cap} \
    -digits 1 > $file
  report_checks -from [get_ports line_start] -to $flop_data -path_delay max -scenes slow -fields {slew cap} \
    -digits 1 >> $file
  report_checks -from [get_pins $new_flop/CLK] -through $first -path_delay min -scenes fast -digits 1 >> $file
  report_checks -from [get_pins $new_flop/CLK] -through $first -path_delay max -scenes slow -digits 1 >> $file

  set after [line_start_slacks $ends]
  set flop_hold [worst_slack min $scenes -from [get_ports line_start] -to $flop_data]
  set flop_setup [worst_slack max $scenes -from [get_ports line_start] -to $flop_data]
  set previous_hold [worst_slack min $scenes -from [get_pins $new_flop/CLK] -through $first]
  set previous_setup [worst_slack max $scenes -from [get_pins $new_flop/CLK] -through $first]
  puts "ECO: spares used: [join $spares_used {, }]"
  puts "ECO: [llength $changed_nets] nets changed: [join $changed_nets {, }]"
  puts "ECO: [llength $routed_nets] nets routed again: [join $routed_nets {, }]"
  puts "ECO: $violations routing violations, $faults wiring faults, $antennas antenna violations"
  puts [slack_line "line_start to start_seen before" $before]
  puts [slack_line "line_start to start_seen after" $after]
  puts [format "ECO: line_start to %s/D: setup %.1f ps, hold %.1f ps" $new_flop $flop_setup $flop_hold]
  puts [format "ECO: %s to start_seen: setup %.1f ps, hold %.1f ps" $new_flop $previous_setup $previous_hold]
  report_corner_slack "ECO: design" $scenes

  if {$violations > 0 || $faults > 0 || $antennas > 0} {
    error "ECO: the changed nets did not route clean"
  }
  if {[lindex [lsort -real [concat $after $flop_hold $flop_setup $previous_hold $previous_setup]] 0] < 0} {
    error "ECO: a line_start path misses after routing"
  }
  exit
}

# BASE
set corners {slow fast}
read_corner_views $corners
set base $::env(LINE_START_BASE)
read_db $base
set ::clock_tree_built 1
set scenes [read_mode_constraints $corners]
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach corner $corners {
  foreach scene [list $corner shift_$corner] {
    read_spef -corner $scene [file rootname $base]_$corner.spef
  }
}

set ends [line_start_ends]
report_line_start $reports/6_line_start_before.rpt $ends
set before [line_start_slacks $ends]
puts [slack_line "line_start to start_seen before" $before]

# PIN NET AND LOADS
# The port feeds only its input buffer, so the pin net is the buffer's
# output. The loads to move are those inside the fan-in of start_seen.
set port_net [[$block findBTerm line_start] getNet]
set port_loads [$port_net getITerms]
if {[llength $port_loads] != 1} {
  error "ECO: line_start has [llength $port_loads] loads, not one input buffer"
}
set input_buffer [[lindex $port_loads 0] getInst]
if {![get_property [lindex [get_lib_cells */[[$input_buffer getMaster] getName]] 0] is_buffer]} {
  error "ECO: line_start feeds [$input_buffer getName], which is not a buffer"
}
foreach iterm [$input_buffer getITerms] {
  if {[$iterm isOutputSignal]} {
    set pin_net [$iterm getNet]
  }
}

set start_flops {}
foreach inst [$block getInsts] {
  if {[string match u_sequencer.start_seen* [$inst getName]]} {
    lappend start_flops $inst
  }
}
set cone {}
set frontier [lmap inst $start_flops {$inst findITerm D}]
while {[llength $frontier] > 0} {
  set net [[lindex $frontier end] getNet]
  set frontier [lrange $frontier 0 end-1]
  if {$net eq "NULL"} {
    continue
  }
  foreach driver [$net getITerms] {
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || [[$inst getMaster] isSequential] || [dict exists $cone $inst]} {
      continue
    }
    dict set cone $inst 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend frontier $input
      }
    }
  }
}
set moved_loads {}
foreach iterm [$pin_net getITerms] {
  if {[$iterm isInputSignal] && [dict exists $cone [$iterm getInst]]} {
    lappend moved_loads $iterm
  }
}
if {[llength $moved_loads] == 0} {
  error "ECO: no load of [$pin_net getName] lies in the fan-in of start_seen"
}

# SPARE CELLS
# A spare is free while every data input is still on a tie net of its
# cluster. Clusters are ranked by their distance to the input buffer plus
# that to the start_seen flops.
proc center {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $insts]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $insts]}]
  }
  return [list $x $y]
}

proc distance {a b} {
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / $::dbu}]
}

proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_tie_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_([a-z_]+)_\d+$} [$inst getName] - cluster kind]} {
    dict lappend spares $cluster $kind $inst
  }
}

proc free_spare {cluster kind} {
  foreach {spare_kind inst} [dict get $::spares $cluster] {
    if {$spare_kind eq $kind && [spare_free $inst]} {
      return $inst
    }
  }
  return ""
}

proc nearest_free {kind point} {
  set best ""
  set best_distance Inf
  dict for {cluster members} $::spares {
    set inst [free_spare $cluster $kind]
    if {$inst ne "" && [distance [center $inst] $point] < $best_distance} {
      set best $inst
      set best_distance [distance [center $inst] $point]
    }
  }
  return $best
}

set buffer_place [center $input_buffer]
set flops_place [center $start_flops]
set chosen ""
set chosen_cost Inf
dict for {cluster members} $spares {
  if {[free_spare $cluster flop] eq "" || [free_spare $cluster and] eq ""} {
    continue
  }
  set place [center [dict values $members]]
  set cost [expr {[distance $place $buffer_place] + [distance $place $flops_place]}]
  if {$cost < $chosen_cost} {
    set chosen $cluster
    set chosen_cost $cost
  }
}
if {$chosen eq ""} {
  error "ECO: no cluster has a free flop and AND gate"
}
set flop [free_spare $chosen flop]
set gate [free_spare $chosen and]
set new_flop [$flop getName]
puts [format "ECO: cluster %s, %.1f um from the input buffer and %.1f um from the start_seen flops" $chosen \
  [distance [center $flop] $buffer_place] [distance [center $flop] $flops_place]]

# CONNECTIONS
# dont_touch on spares and tie nets is lifted only for the edit itself.
set changed {}
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set flags [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
  if {$old ne "NULL"} {
    lappend flags $old [$old isDoNotTouch]
  }
  foreach {object flag} $flags {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::changed [$old getName] 1
  }
  $iterm connect $net
  dict set ::changed [$net getName] 1
  foreach {object flag} $flags {
    $object setDoNotTouch $flag
  }
}

proc pins_of {inst direction} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# The flop holds line_start_previous, and its QN, already on a scan chain,
# is the inverse that the AND gate needs.
set flop_data [$flop findITerm D]
set previous_net [[$flop findITerm QN] getNet]
set first_net [odb::dbNet_create $block line_start_first]
reconnect $flop_data $pin_net
lassign [pins_of $gate input] gate_a gate_b
reconnect $gate_a $pin_net
reconnect $gate_b $previous_net
reconnect [pins_of $gate output] $first_net
foreach iterm $moved_loads {
  reconnect $iterm $first_net
}
set spares_used [list "$new_flop (line_start_previous)" "[$gate getName] (first cycle of a pulse)"]

# ESTIMATED TIMING
# The base's parasitics serve every net that keeps its pins. The pin net,
# the flop's scan net, new nets and every tie net, since a delay cell may
# come from any cluster, are estimated from the placement. The base's slow
# and fast SPEF hold the same values, so one copy serves every scene.
set handle [open $estimated_list w]
puts $handle [join [concat [$pin_net getName] [$previous_net getName] [lsearch -all -inline -glob \
  [lmap net [$block getNets] {$net getName}] spare_*_tie_*]] "\n"]
close $handle
exec python3 $splice spef [file rootname $base]_slow.spef $estimated_list $held_spef >@ stdout 2>@ stderr

proc estimate {} {
  estimate_parasitics -placement
  foreach scene $::scenes {
    read_spef -corner $scene $::held_spef
  }
}
estimate

# HOLD REPAIR
# The flop's D sees line_start with a minimum input delay of 0. Spare delay
# cells, nearest first, go one at a time between its net and D. Placement
# estimates read this hold about 2 ps better than the routed wires did on
# the spare base, so the repair aims at 10 ps rather than the ECO margin.
set flop_hold_target 10.0
set data_pin [get_pins $new_flop/D]
set delay_count 0
while {[set flop_hold [worst_slack min $scenes -from [get_ports line_start] -to $data_pin]] < $flop_hold_target} {
  set delay [nearest_free delay [center $flop]]
  if {$delay eq ""} {
    error "ECO: no spare delay cell is left for the hold of $new_flop/D"
  }
  puts [format "ECO: hold at %s/D %.1f ps, %s goes ahead of it" $new_flop $flop_hold [$delay getName]]
  set delayed_net [odb::dbNet_create $block line_start_delayed_$delay_count]
  reconnect [pins_of $delay input] [$flop_data getNet]
  reconnect [pins_of $delay output] $delayed_net
  reconnect $flop_data $delayed_net
  lappend spares_used "[$delay getName] (hold of $new_flop/D)"
  incr delay_count
  estimate
}

set estimated [line_start_slacks $ends]
set flop_setup [worst_slack max $scenes -from [get_ports line_start] -to $data_pin]
puts [slack_line "line_start to start_seen estimated" $estimated]
puts [format "ECO: line_start to %s/D estimated: setup %.1f ps, hold %.1f ps" $new_flop $flop_setup $flop_hold]
if {[lindex [lsort -real [concat $estimated $flop_setup]] 0] < $eco_setup_margin} {
  error "ECO: a line_start path misses on estimated wires"
}

# PATCHED DEF
# Changed nets lose their wires. Every other net keeps its wiring as it is.
set changed_nets [dict keys $changed]
set routed_nets {}
foreach name $changed_nets {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend routed_nets $name
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_def $patched_def

set dont_touch_insts {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend dont_touch_insts [$inst getName]
  }
}
set dont_touch_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend dont_touch_nets [$net getName]
  }
}
set handle [open $change_file w]
foreach name {changed_nets routed_nets dont_touch_insts dont_touch_nets spares_used new_flop before} {
  puts $handle [list set $name [set $name]]
}
puts $handle [list set first_net [$first_net getName]]
close $handle
set handle [open $routed_list w]
puts $handle [join $routed_nets "\n"]
close $handle
set report [open $reports/6_line_start_changes.rpt w]
puts $report "spares used:\n  [join $spares_used "\n  "]"
puts $report "nets changed:\n  [join $changed_nets "\n  "]"
puts $report "loads moved to [$first_net getName]:\n  [join [lmap iterm $moved_loads {
  string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] "\n  "]"
close $report

# ROUTING AND SPLICE
set threads [ord::thread_count]
set ::env(LINE_START_STEP) route
exec [info nameofexecutable] -threads $threads -no_splash -exit [file normalize [info script]] >@ stdout 2>@ stderr
exec python3 $splice def $patched_def $routed_def $routed_list $eco_def >@ stdout 2>@ stderr
set ::env(LINE_START_STEP) load
exec [info nameofexecutable] -threads $threads -no_splash -exit [file normalize [info script]] >@ stdout 2>@ stderr
