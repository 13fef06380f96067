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
