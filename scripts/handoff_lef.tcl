set design $::env(DESIGN_NAME)
set faults {}

# READ
read_lef $::env(READBACK_TECH_LEF)
read_lef $::env(READBACK_LEF)
set db [ord::get_db]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  puts "LEF: no macro $design in $::env(READBACK_LEF)"
  exit 1
}
set dbu [[$db getTech] getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
puts [format "LEF: macro %s, class %s, size %.3f x %.3f um" $design [$master getType] $width $height]

# OBSTRUCTIONS
# The notch corner is where the obstruction of the lowest routing layer steps
# in: its boxes reach the top edge only left of the notch and the east edge
# only below it.
array set obstruction_count {}
set notch_x $width
set notch_y $height
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  incr obstruction_count($layer)
  if {$layer eq "M1"} {
    if {abs([microns [$box yMax]] - $height) < 1e-6} {
      set notch_x [expr {min($notch_x, [microns [$box xMax]])}]
    }
    if {abs([microns [$box xMax]] - $width) < 1e-6} {
      set notch_y [expr {min($notch_y, [microns [$box yMax]])}]
    }
  }
}
set layers [lsort -dictionary [array names obstruction_count]]
puts "LEF: obstruction layers [join [lmap layer $layers {string cat $layer " " $obstruction_count($layer)}] {, }]"
set outline [expr {[info exists ::env(READBACK_OUTLINE)] && $::env(READBACK_OUTLINE) ne "" ? $::env(READBACK_OUTLINE) : "L"}]

# A rectangle must show no notch, block the lowest routing layer over its
# whole box and keep every obstruction inside it. Its box must be the die of
# the layout's DEF.
proc union_area {boxes} {
  set xs [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
  set area 0.0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2}]
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2}]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set area [expr {$area + ([lindex $xs $i] - [lindex $xs $i-1]) * ([lindex $ys $j] - [lindex $ys $j-1])}]
          break
        }
      }
    }
  }
  return $area
}

if {$outline eq "rectangle"} {
  if {$notch_x < $width || $notch_y < $height} {
    lappend faults [format "the obstructions show a notch from (%.3f, %.3f), but the outline is a rectangle" \
      $notch_x $notch_y]
  }
  set m1_boxes {}
  set outside 0
  foreach box [$master getObstructions] {
    set shape [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
    lassign $shape x0 y0 x1 y1
    if {$x0 < -1e-6 || $y0 < -1e-6 || $x1 > $width + 1e-6 || $y1 > $height + 1e-6} {
      incr outside
    }
    if {[[$box getTechLayer] getName] eq "M1"} {
      lappend m1_boxes $shape
    }
  }
  set blocked_area [union_area $m1_boxes]
  puts [format "LEF: rectangular outline, M1 blocked over %.1f of %.1f um2, %d obstructions outside the box" \
    $blocked_area [expr {$width * $height}] $outside]
  if {$blocked_area < $width * $height - 1e-3} {
    lappend faults [format "M1 is blocked over %.1f um2 only, not the whole box" $blocked_area]
  }
  if {$outside} {
    lappend faults "$outside obstructions reach outside the box"
  }

  # DIE
  set die_def [expr {[info exists ::env(READBACK_DIE_DEF)] ? $::env(READBACK_DIE_DEF) : ""}]
  set units {}
  set die {}
  if {$die_def ne "" && [file readable $die_def]} {
    set handle [open $die_def]
    while {[gets $handle line] >= 0} {
      regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units
      if {[regexp {^\s*DIEAREA\s} $line]} {
        regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;} $line -> \
          die_x0 die_y0 die_x1 die_y1
        if {[info exists die_x1] && $units ne {}} {
          set die [list [expr {double($die_x1 - $die_x0) / $units}] [expr {double($die_y1 - $die_y0) / $units}]]
        }
        break
      }
    }
    close $handle
  }
  if {$die eq {}} {
    lappend faults "no rectangular die in the layout DEF '$die_def'"
  } else {
    puts [format "LEF: die of %s %.3f x %.3f um" $die_def {*}$die]
    if {abs([lindex $die 0] - $width) > 5e-4 || abs([lindex $die 1] - $height) > 5e-4} {
      lappend faults [format "the abstract's size %.3f x %.3f um differs from the die's %.3f x %.3f um" \
        $width $height {*}$die]
    }
  }

  # PIN MAP
  # Name patterns and edges, the first match counting. Every signal pin must
  # match one and touch its edge.
  set pin_map [expr {[info exists ::env(READBACK_PIN_EDGES)] ? $::env(READBACK_PIN_EDGES) : ""}]
  if {$pin_map eq "" || [llength $pin_map] % 2} {
    lappend faults "no pin map of name patterns and edges for the rectangle"
    set pin_map {}
  }
  set pins_on_map {}
  proc check_pin_edge {name edge distance} {
    foreach {pattern wanted} $::pin_map {
      if {[string match $pattern $name]} {
        if {$edge ne $wanted} {
          lappend ::faults "pin $name lies on the $edge edge, but the pin map puts it on the $wanted edge"
        } elseif {$distance > 1e-3} {
          lappend ::faults [format "pin %s lies %.3f um inside the %s edge" $name $distance $edge]
        } else {
          dict set ::pins_on_map $name 1
        }
        return
      }
    }
    lappend ::faults "pin $name matches no pattern of the pin map"
  }
} else {
  if {$notch_x < $width && $notch_y < $height} {
    puts [format "LEF: L-shaped outline, notch from (%.3f, %.3f) to the north-east corner" $notch_x $notch_y]
  } else {
    lappend faults "the obstructions show no notch"
  }

  set in_notch 0
  foreach box [$master getObstructions] {
    if {[microns [$box xMax]] > $notch_x + 1e-6 && [microns [$box yMax]] > $notch_y + 1e-6} {
      incr in_notch
    }
  }
  puts "LEF: obstructions over the notch $in_notch"
  if {$in_notch} {
    lappend faults "$in_notch obstructions lie over the notch"
  }
}

# PINS
# Each pin is put on the edge that its shape is closest to. The notch adds two
# inner edges, the notch's west side (x = notch_x) and its south side
# (y = notch_y).
proc edge_of {x0 y0 x1 y1} {
  set distances [list \
    west [expr {$x0}] east [expr {$::width - $x1}] south [expr {$y0}] north [expr {$::height - $y1}]]
  if {$y0 >= $::notch_y} {
    lappend distances notch_west [expr {abs($::notch_x - $x1)}]
  }
  if {$x0 >= $::notch_x} {
    lappend distances notch_south [expr {abs($::notch_y - $y1)}]
  }
  set best {}
  foreach {edge distance} $distances {
    if {$best eq {} || $distance < $best_distance} {
      set best $edge
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# A pin set back from its edge must see no obstruction of its own layer
# between its shape and the edge, or the chip's router cannot reach it.
set obstruction_boxes {}
foreach box [$master getObstructions] {
  lappend obstruction_boxes [list [[$box getTechLayer] getName] \
    {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]]
}

proc blocked {layer x0 y0 x1 y1} {
  foreach box $::obstruction_boxes {
    lassign $box name bx0 by0 bx1 by1
    if {$name eq $layer && $bx0 < $x1 - 1e-6 && $bx1 > $x0 + 1e-6 && $by0 < $y1 - 1e-6 && $by1 > $y0 + 1e-6} {
      return 1
    }
  }
  return 0
}

array set layer_count {}
array set group_place {}
array set group_span {}
set lef_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set pin_layers {}
  set edge {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $pin_layers} {
        lappend pin_layers $layer
      }
      set shape [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
      lassign $shape x0 y0 x1 y1
      if {$x1 > $notch_x + 1e-6 && $y1 > $notch_y + 1e-6} {
        lappend faults "pin $name lies in the notch"
      }
      if {$type in {POWER GROUND}} {
        continue
      }
      lassign [edge_of {*}$shape] edge distance
      if {$outline eq "rectangle"} {
        check_pin_edge $name $edge $distance
      }
      set strip [dict get [list \
        west [list 0 $y0 $x0 $y1] east [list $x1 $y0 $width $y1] \
        south [list $x0 0 $x1 $y0] north [list $x0 $y1 $x1 $height] \
        notch_west [list $x1 $y0 $notch_x $y1] notch_south [list $x0 $y1 $x1 $notch_y]] $edge]
      if {[blocked $layer {*}$strip]} {
        lappend faults "pin $name on $layer is walled off from the $edge edge by an obstruction"
      }
      set along [expr {$edge in {west east notch_west} ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
    }
  }
  if {$pin_layers eq {}} {
    lappend faults "pin $name has no shape"
    continue
  }
  foreach layer $pin_layers {
    incr layer_count($layer)
  }
  if {$type in {POWER GROUND}} {
    lappend supply_pins "$name $type [join $pin_layers /] [llength [[lindex [$mterm getMPins] 0] getGeometry]] shapes"
    continue
  }
  lappend lef_pins $name
  set group [regsub {\[\d+\]$} $name {}]
  set place "$edge [join $pin_layers /]"
  dict incr group_place($group) $place
  if {[info exists group_span($group,$place)]} {
    lassign $group_span($group,$place) low high
    set group_span($group,$place) [list [expr {min($low, $along)}] [expr {max($high, $along)}]]
  } else {
    set group_span($group,$place) [list $along $along]
  }
}
puts "LEF: pins [llength $lef_pins] signal, [llength $supply_pins] supply"
puts "LEF: pins by layer [join [lmap layer [lsort -dictionary [array names layer_count]] \
  {string cat $layer " " $layer_count($layer)}] {, }]"
foreach supply $supply_pins {
  puts "LEF: supply pin $supply"
}
foreach group [lsort [array names group_place]] {
  dict for {place count} $group_place($group) {
    lassign $group_span($group,$place) low high
    set axis [expr {[lindex $place 0] in {west east notch_west} ? "y" : "x"}]
    puts [format "LEF: pin group %-14s %3d on %-18s %s %.3f to %.3f" $group $count $place $axis $low $high]
  }
}

if {$outline eq "rectangle"} {
  puts "LEF: pins on the edge that the pin map names [dict size $pins_on_map]"
}

# PINS AGAINST THE NETLIST
set netlist_ports {}
set source [open $::env(READBACK_PORTS)]
foreach line [split [read $source] \n] {
  if {[llength $line] == 3} {
    lappend netlist_ports [lindex $line 0]
  }
}
close $source
foreach name $netlist_ports {
  if {$name ni $lef_pins} {
    lappend faults "port $name of the netlist has no pin in the abstract"
  }
}
foreach name $lef_pins {
  if {$name ni $netlist_ports} {
    lappend faults "pin $name of the abstract is no port of the netlist"
  }
}

# VERDICT
foreach fault $faults {
  puts "LEF: FAULT $fault"
}
if {[llength $faults]} {
  puts "LEF: [llength $faults] faults"
  exit 1
}
puts "LEF: read, [llength $netlist_ports] netlist ports matched"
