source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/corners.tcl

set view $::env(VIEW)
set results $::env(RESULTS_DIR)
set handoff $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
file mkdir $handoff

array set corner_of {ss slow tt typical ff fast abstract slow shift slow}
set corner $corner_of($view)
read_corner_views $corner
read_db $results/7_final.odb

set ::clock_tree_built 1

# SHIFT CONSTRAINTS
# The written constraints hold the port delays as numbers referred to the
# built tree, so they need none of the project's helpers. A constant 1 on
# scan_en reaches the clock gates' test enables, and OpenSTA then drops the
# rising arc of the kit's clock gate, which leaves every gated register
# unclocked. So the view holds the scan flops' enables at 1 instead of the
# port, and the gates pass the clock as under any enable. scan_en then reaches
# the gates' test enables as a tester input with the budget of the others.
if {$view eq "shift"} {
  read_sdc $::env(SHIFT_SDC_FILE)
  unset_case_analysis [get_ports scan_en]
  set scan_enables [get_pins -of_objects [get_cells -filter "ref_name=~SDFH*" *] -filter "name==SE"]
  set_case_analysis 1 $scan_enables
  set_input_delay {*}$core_arrival -max $tester_budget [get_ports scan_en]
  set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]
  write_sdc $handoff/${design}_shift.sdc
  puts "Views: ${design}_shift.sdc with scan_en held at 1 on [llength $scan_enables] scan flop enables"
  exit
}

# LIBERTY
# The driving cell of the clock port would be counted into every arc of the
# model, so the views are timed with set_driving_cell turned off while the
# constraints are read, which also covers a file that they source.
proc read_without_drivers {sdc} {
  rename set_driving_cell views_set_driving_cell
  proc set_driving_cell {args} {}
  read_sdc $sdc
  rename set_driving_cell {}
  rename views_set_driving_cell set_driving_cell
}

if {$view ne "abstract"} {
  read_without_drivers $::env(SDC_FILE)
  source $platform_dir/setRC.tcl
  read_spef [expr {$corner eq "fast" ? "$results/7_final_fast.spef" : "$results/7_final_slow.spef"}]
  write_timing_model -library_name ${design}_$view -cell_name $design $handoff/${design}_$view.lib

  # The SRAMs have typical views only, so every arc through them is an
  # estimate, which the library's comment says.
  set handle [open $handoff/${design}_$view.lib]
  set text [read $handle]
  close $handle
  set note "Arcs through the SRAMs rest on their typical-only timing views, at every corner, and are estimates."
  if {[regsub {comment : "[^"]*";} $text "comment : \"$note\";" text] != 1} {
    error "no comment line in $handoff/${design}_$view.lib"
  }
  set handle [open $handoff/${design}_$view.lib w]
  puts -nonewline $handle $text
  close $handle
  puts "Views: $handoff/${design}_$view.lib at the $corner corner"
  exit
}

# FUNCTIONAL CONSTRAINTS
read_sdc $::env(SDC_FILE)
write_sdc $handoff/${design}_func.sdc

# ABSTRACT
# The block's box covers the notch, which must stay free for the
# deserializer. Every obstruction is clipped to the L, so nothing of the
# abstract lies over the notch. The stream pins sit just inside the notch's
# edges, so each also gets a gap in the obstruction of its layer out to the
# edge, through which the chip's wire reaches it. A layout with no notch
# obstruction on M1 is a rectangle, whose obstructions stay as written and
# whose pins all lie on the die's edges.
write_abstract_lef -bloat_occupied_layers $results/8_views_box.lef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set notch_found 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M1"} {
    set notch_x [expr {double([$box xMin]) / $dbu}]
    set notch_y [expr {double([$box yMin]) / $dbu}]
    set notch_found 1
  }
}
if {$notch_found != ($outline ne "rectangle")} {
  error "the layout settings give the outline $outline, but the database has [expr {$notch_found ? {a} : {no}}] notch"
}
if {$notch_found} {
  set l_parts [list [list 0 0 $die_x1 $notch_y] [list 0 $notch_y $notch_x $die_y1]]
} else {
  set notch_x $die_x1
  set notch_y $die_y1
  set l_parts {}
}

set pin_reach 1.0
array set gaps {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set space [expr {double([$layer getSpacing]) / $dbu}]
      lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}] \
        x0 y0 x1 y1
      if {$x0 >= $notch_x && $y1 <= $notch_y && $notch_y - $y1 < $pin_reach} {
        lappend gaps([$layer getName]) [list [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] $notch_y]
      } elseif {$y0 >= $notch_y && $x1 <= $notch_x && $notch_x - $x1 < $pin_reach} {
        lappend gaps([$layer getName]) [list [expr {$x0 - $space}] [expr {$y0 - $space}] $notch_x [expr {$y1 + $space}]]
      }
    }
  }
}

proc intersect {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x1 > $x0 && $y1 > $y0} {
    return [list $x0 $y0 $x1 $y1]
  }
  return {}
}

proc subtract {rect hole} {
  set cut [intersect $rect $hole]
  if {$cut eq {}} {
    return [list $rect]
  }
  lassign $rect x0 y0 x1 y1
  lassign $cut cx0 cy0 cx1 cy1
  set pieces {}
  foreach piece [list [list $x0 $y0 $x1 $cy0] [list $x0 $cy1 $x1 $y1] \
                      [list $x0 $cy0 $cx0 $cy1] [list $cx1 $cy0 $x1 $cy1]] {
    lassign $piece px0 py0 px1 py1
    if {$px1 > $px0 && $py1 > $py0} {
      lappend pieces $piece
    }
  }
  return $pieces
}

# The chip may run its power on M8 and M9 over the block, so neither layer is
# blocked whole. M8 shows the block's own straps, and M9 holds only the
# supply pins.
set m8_straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend m8_straps [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
          {expr {double($value) / $dbu}}]
      }
    }
  }
}

set source [open $results/8_views_box.lef]
set target [open $handoff/$design.lef w]
set in_obstruction 0
set layer_name {}
set clipped 0
set kept 0
foreach line [split [read $source] \n] {
  set words [string trim $line]
  set word [lindex $words 0]
  if {$word eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && $word eq "END"} {
    set in_obstruction 0
  } elseif {$in_obstruction && $word eq "LAYER"} {
    set layer_name [string trimright [lindex $words 1] ";"]
    if {$layer_name eq "M9"} {
      continue
    }
    if {$layer_name eq "M8"} {
      puts $target $line
      foreach strap $m8_straps {
        puts $target [format "     RECT %.3f %.3f %.3f %.3f ;" {*}$strap]
      }
      continue
    }
  }
  if {$in_obstruction && $layer_name in {M8 M9} && $word eq "RECT"} {
    continue
  }
  if {$in_obstruction && $word eq "RECT"} {
    incr kept
  }
  if {$in_obstruction && $notch_found && [regexp {^(\s*)RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line \
        -> indent x0 y0 x1 y1]} {
    set pieces {}
    foreach part $l_parts {
      set piece [intersect [list $x0 $y0 $x1 $y1] $part]
      if {$piece ne {}} {
        lappend pieces $piece
      }
    }
    if {[info exists gaps($layer_name)]} {
      foreach gap $gaps($layer_name) {
        set remaining {}
        foreach piece $pieces {
          lappend remaining {*}[subtract $piece $gap]
        }
        set pieces $remaining
      }
    }
    foreach piece $pieces {
      puts $target [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent {*}$piece]
    }
    incr clipped
    continue
  }
  puts $target $line
}
close $source
close $target
set gap_count 0
foreach name [array names gaps] {
  incr gap_count [llength $gaps($name)]
}
if {$notch_found} {
  puts [format "Views: %s.lef, %d obstructions clipped to the L, notch from (%.3f, %.3f), %d pin gaps" \
    $design $clipped $notch_x $notch_y $gap_count]
} else {
  puts [format "Views: %s.lef, rectangle %.3f x %.3f um, %d obstructions as written, %d M8 straps" \
    $design $die_x1 $die_y1 $kept [llength $m8_straps]]
}
