source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/corners.tcl

set corners {slow fast}
read_corner_views $corners
# A layout change on another design's routed database names it in ECO_INPUT.
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$::env(RESULTS_DIR)/6_route.odb"}]
read_db $input
set ::clock_tree_built 1
set scenes [read_mode_constraints $corners]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set rules $platform_dir/rcx_patterns.rules

# EXTRACTED TIMING
# ASAP7 has one set of extraction rules, so both corners read the same file.
proc extract_and_read {name} {
  extract_parasitics -ext_model_file $::rules
  write_spef $::results/$name.spef
  foreach corner $::corners {
    read_spef -corner $corner $::results/$name.spef
  }
  foreach scene [lmap corner $::corners {string cat shift_ $corner}] {
    read_spef -corner $scene $::results/$name.spef
  }
}

proc worst {side} {
  set value 1e30
  foreach scene $::scenes {
    set value [expr {min($value, 1e12 * [sta::worst_slack_scene [sta::find_corner $scene] $side])}]
  }
  return $value
}

proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

extract_and_read 6_eco_before
report_corner_slack "ECO: routed" $scenes
set setup_before [worst max]
set hold_before [worst min]
set electrical_before [electrical_violations]
puts [format "ECO: routed, setup %.1f ps, hold %.1f ps, %d slew or capacitance violations" \
  $setup_before $hold_before $electrical_before]

# SNAPSHOT
# Cells and connections before any change, to list the changes and to find
# the nets whose wires must go.
proc snapshot {} {
  set cells {}
  foreach inst [$::block getInsts] {
    lassign [$inst getLocation] x y
    dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
    dict set nets [$net getName] $pins
  }
  return [list $cells $nets]
}

# CHANGES
# A list of changes, one a line, goes first: "size INSTANCE CELL",
# "buffer CELL NAME LOAD_PIN..." (a new buffer named NAME ahead of those
# loads), "remove INSTANCE" (a buffer) or "patch FILE" (cones to copy in, as
# written by scripts/eco_cones.py). Then, unless the repair is turned off,
# whatever setup, hold, slew or capacitance misses on extracted wires is
# repaired with margins of its own. With ECO_HOLD_PLACEMENT set, every cell
# of the input database keeps its master and place, so that only new cells
# are sized and legalized.
set change_file [expr {[info exists ::env(ECO_CHANGES)] ? $::env(ECO_CHANGES) : ""}]
set repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : 1}]
set listed {}
if {$change_file ne ""} {
  set handle [open $change_file]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend listed $line
    }
  }
  close $handle
}
set misses [expr {$setup_before < $eco_setup_margin || $hold_before < $eco_hold_margin || $electrical_before > 0}]

if {[llength $listed] == 0 && !($repair && $misses)} {
  puts "ECO: no change: no list of changes, and setup, hold, slew and capacitance are met on extracted wires"
  set report [open $reports/6_eco_changes.rpt w]
  puts $report "no change"
  close $report
  file copy -force $input $results/6_eco.odb
  file mtime $results/6_eco.odb [clock seconds]
  exit 0
}

lassign [snapshot] cells_before nets_before
set hold_placement [expr {[info exists ::env(ECO_HOLD_PLACEMENT)] && $::env(ECO_HOLD_PLACEMENT)}]
remove_fillers
global_route -start_incremental

foreach line $listed {
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    size {
      lassign $words - name cell
      replace_cell [get_cells $name] [get_lib_cells $cell]
    }
    buffer {
      set name [lindex $words 2]
      insert_buffer -buffer_cell [lindex $words 1] -buffer_name $name -net_name ${name}_net \
        -load_pins [get_pins [lrange $words 3 end]]
    }
    remove {
      remove_buffers [lindex $words 1]
    }
    patch {
      source [file dirname [info script]]/eco_patch.tcl
      apply_patch [lindex $words 1]
    }
    default {
      error "ECO: cannot read the change '$line'"
    }
  }
}

set held {}
if {$hold_placement} {
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      lappend held $inst
    }
  }
  set untouched {}
  foreach inst $held {
    if {![$inst isDoNotTouch]} {
      lappend untouched $inst
      $inst setDoNotTouch 1
    }
  }
}
if {[llength $listed] > 0} {
  set misses [expr {[worst max] < $eco_setup_margin || [worst min] < $eco_hold_margin || [electrical_violations] > 0}]
}
if {$repair && $misses} {
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
}
foreach inst $held {
  $inst setPlacementStatus FIRM
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
if {$hold_placement} {
  foreach inst $untouched {
    $inst setDoNotTouch 0
  }
}

# Every net whose pins changed, or that touches a cell that moved or changed
# size, loses its wires and is routed again.
lassign [snapshot] cells_after nets_after
set touched_cells {}
set lines {}
dict for {name entry} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend lines "inserted $name [lindex $entry 0]"
    lappend touched_cells $name
    continue
  }
  set before [dict get $cells_before $name]
  if {[lindex $before 0] ne [lindex $entry 0]} {
    lappend lines "resized $name [lindex $before 0] to [lindex $entry 0]"
    lappend touched_cells $name
  } elseif {$before ne $entry} {
    lappend lines "moved $name"
    lappend touched_cells $name
  }
}
dict for {name entry} $cells_before {
  if {![dict exists $cells_after $name] && ![string match FILLER* [lindex $entry 0]]} {
    lappend lines "removed $name [lindex $entry 0]"
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set redo [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
  if {!$redo} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] in $touched_cells} {
        set redo 1
        break
      }
    }
  }
  if {$redo && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental

# ROUTING
detailed_route -output_drc $reports/6_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
puts "ECO: [check_antennas -report_file $reports/6_eco_antenna.rpt] antenna violations"
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# REPORT
extract_and_read 6_eco_after
report_corner_slack "ECO: repaired" $scenes
set report [open $reports/6_eco_changes.rpt w]
puts $report [join $lines "\n"]
close $report
puts [format "ECO: %d changes from the list, %d cells changed in all, %d nets routed again" \
  [llength $listed] [llength $lines] $rerouted]
puts [format "ECO: setup %.1f to %.1f ps, hold %.1f to %.1f ps, slew or capacitance violations %d to %d" \
  $setup_before [worst max] $hold_before [worst min] $electrical_before [electrical_violations]]

write_db $results/6_eco.odb
