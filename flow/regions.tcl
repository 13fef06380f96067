# REGIONS OF THE RECTANGLE
# The bank rows are found from the banks flush with the north and south edges
# of the core. Each row splits into its two channels, the gap between its
# pairs and any strip over 1 um left at either end, and the band between the
# rows runs the full width.
proc rectangle_regions {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}] \
    core_x0 core_y0 core_x1 core_y1
  set rows {north {} south {}}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
      continue
    }
    set box [$inst getBBox]
    set box [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    if {abs([lindex $box 3] - $core_y1) < 1e-3} {
      dict lappend rows north $box
    } elseif {abs([lindex $box 1] - $core_y0) < 1e-3} {
      dict lappend rows south $box
    } else {
      error "bank [$inst getName] is flush with neither the north nor the south edge"
    }
  }

  set regions {}
  foreach side {north south} {
    set banks [lsort -real -index 0 [dict get $rows $side]]
    if {[llength $banks] != 4} {
      error "expected four banks flush with the $side edge, found [llength $banks]"
    }
    set y0 [tcl::mathfunc::min {*}[lmap box $banks {lindex $box 1}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $banks {lindex $box 3}]]
    foreach k {0 1 2} name [list $side-west-channel $side-gap $side-east-channel] {
      lappend regions $name [lindex $banks $k 2] $y0 [lindex $banks [expr {$k + 1}] 0] $y1
    }
    if {[lindex $banks 0 0] - $core_x0 > 1.0} {
      lappend regions $side-west-strip $core_x0 $y0 [lindex $banks 0 0] $y1
    }
    if {$core_x1 - [lindex $banks 3 2] > 1.0} {
      lappend regions $side-east-strip [lindex $banks 3 2] $y0 $core_x1 $y1
    }
    set row_$side [list $y0 $y1]
  }
  lappend regions middle-band $core_x0 [lindex $row_south 1] $core_x1 [lindex $row_north 0]
  return $regions
}
