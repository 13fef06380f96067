source [file dirname [info script]]/load_design.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

proc say {args} {
  puts "Tree: [join $args]"
}

set clock [setting TREE_CLOCK clk]
say "layout $::env(CHECK_DB), parasitics $::env(CHECK_SPEF), clock $clock"

# LATENCIES
# As in the clock tree check: slow corner, derates off, the layout's own SPEF.
set ::clock_tree_built 1
read_sdc [setting CHECK_SDC constraints/func.sdc]
unset_timing_derate
source $platform_dir/setRC.tcl
read_spef $::env(CHECK_SPEF)

proc arrival {inst pin} {
  set found [get_pins -quiet "[get_full_name [get_cells [list [$inst getName]]]]/$pin"]
  if {$found eq ""} {
    return 0.0
  }
  set value [get_property $found arrival_max_rise]
  return [expr {$value eq "" ? 0.0 : $value}]
}

proc short {master} {
  return [string map {_ASAP7_75t {}} $master]
}

proc wire_length {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? 0.0 : [um [$wire getLength]]}]
}

# TREE WALK
# From the clock port through every buffer, inverter and clock gate. The
# cell on the port net is level 1, and a register's depth is the number of
# cells above it.
set root_net [[$block findBTerm $clock] getNet]
set net_level([$root_net getName]) 0
set net_driver([$root_net getName]) {}
set queue [list $root_net]
set sinks {}
set memories {}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set name [$net getName]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  set net_fanout($name) [llength $loads]
  set net_wire($name) [wire_length $net]
  foreach iterm $loads {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      lappend memories [list $inst $name]
      continue
    }
    if {[is_register $inst]} {
      lassign [$inst getLocation] x y
      lappend sinks [list $inst $name [um $x] [um $y] [arrival $inst $pin]]
      set register_net($name) 1
      continue
    }
    set output {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
        set output $candidate
      }
    }
    if {$output eq {} || $pin ni {A CLK}} {
      continue
    }
    set cell [$inst getName]
    set out_net [[$output getNet] getName]
    lassign [$inst getLocation] x y
    set cell_inst($cell) $inst
    set cell_level($cell) [expr {$net_level($name) + 1}]
    set cell_master($cell) [short [[$inst getMaster] getName]]
    set cell_input($cell) $name
    set cell_output($cell) $out_net
    set cell_place($cell) [list [um $x] [um $y]]
    set cell_in($cell) [arrival $inst $pin]
    set cell_out($cell) [arrival $inst [[$output getMTerm] getName]]
    set net_level($out_net) $cell_level($cell)
    set net_driver($out_net) $cell
    lappend queue [$output getNet]
  }
}

proc path_of {net} {
  if {![info exists ::path($net)]} {
    set driver $::net_driver($net)
    set ::path($net) [expr {$driver eq {} ? {} : [concat [path_of $::cell_input($driver)] [list $driver]]}]
  }
  return $::path($net)
}

set values [lsort -real [lmap sink $sinks {lindex $sink 4}]]
say [format "%s: %d registers, %d clock cells, latency %.1f to %.1f ps, skew %.1f ps" $clock [llength $sinks] \
  [array size cell_level] [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]

# MAP BY 40 UM TILE
set tile 40.0
array set tile_sum {}
array set tile_count {}
foreach sink $sinks {
  lassign $sink inst net x y value
  set key [expr {int($x / $tile)}],[expr {int($y / $tile)}]
  set tile_sum($key) [expr {[info exists tile_sum($key)] ? $tile_sum($key) + $value : $value}]
  incr tile_count($key)
}
set die [$block getDieArea]
for {set row [expr {int([um [$die yMax]] / $tile)}]} {$row >= 0} {incr row -1} {
  set line {}
  for {set column 0} {$column <= int([um [$die xMax]] / $tile)} {incr column} {
    set key $column,$row
    lappend line [expr {[info exists tile_count($key)] ? [format %6.1f [expr {$tile_sum($key) / $tile_count($key)}]] : "     -"}]
  }
  say [format "map y %3.0f  %s" [expr {$row * $tile}] [join $line]]
}

# EARLY AND LATE REGIONS
# Each region is the box of the 5th to 95th percentile in x and in y of the
# earliest or the latest 5% of the registers. TREE_EARLY_BOX and
# TREE_LATE_BOX (x0 y0 x1 y1) give another layout's boxes instead.
proc percentile {values share} {
  set values [lsort -real $values]
  return [lindex $values [expr {int($share * ([llength $values] - 1))}]]
}

set ordered [lsort -real -index 4 $sinks]
set tail [expr {[llength $ordered] / 20}]
foreach region {early late} part [list [lrange $ordered 0 [expr {$tail - 1}]] [lrange $ordered end-[expr {$tail - 1}] end]] {
  set xs [lmap sink $part {lindex $sink 2}]
  set ys [lmap sink $part {lindex $sink 3}]
  set found [lmap value [list [percentile $xs 0.05] [percentile $ys 0.05] [percentile $xs 0.95] [percentile $ys 0.95]] {
    format %.0f $value
  }]
  say [format "%s 5%%: %.1f to %.1f ps, box x %s to %s, y %s to %s" [expr {$region eq "early" ? "earliest" : "latest"}] \
    [lindex $part 0 4] [lindex $part end 4] {*}[lindex $found 0] [lindex $found 2] [lindex $found 1] [lindex $found 3]]
  set box($region) [setting TREE_[string toupper $region]_BOX $found]
}
say "regions: early box $box(early), late box $box(late)"

proc region_of {x y} {
  foreach region {early late} {
    lassign $::box($region) x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $region
    }
  }
  return rest
}

# LEVELS BY REGION
# Each level lists the distinct cells that the region's registers hang
# from, their masters, and the fan-out, wire, and input and output arrival of
# those cells, each weighted by the registers below it.
foreach region {early late} {
  array unset weight
  array unset depths
  set count 0
  set total 0.0
  set region_values {}
  foreach sink $sinks {
    lassign $sink inst net x y value
    if {[region_of $x $y] ne $region} {
      continue
    }
    incr count
    set total [expr {$total + $value}]
    lappend region_values $value
    set cells [path_of $net]
    incr depths([llength $cells])
    for {set level 1} {$level <= [llength $cells]} {incr level} {
      set cell [lindex $cells [expr {$level - 1}]]
      set key $level,$cell
      set weight($key) [expr {[info exists weight($key)] ? $weight($key) + 1 : 1}]
    }
  }
  set mean($region) [expr {$total / $count}]
  set spread 0.0
  foreach value $region_values {
    set spread [expr {$spread + ($value - $mean($region)) ** 2}]
  }
  set region_values [lsort -real $region_values]
  say [format "%s region: %d registers, mean %.1f ps, %.1f to %.1f ps, deviation %.1f ps, depth %s" $region $count \
    $mean($region) [lindex $region_values 0] [lindex $region_values end] [expr {sqrt($spread / $count)}] \
    [join [lmap depth [lsort -integer [array names depths]] {string cat $depth: $depths($depth)}] ", "]]
  for {set level 1} {[llength [array names weight $level,*]] > 0} {incr level} {
    array unset masters
    set sum_weight 0
    set sum_fanout 0.0
    set sum_wire 0.0
    set sum_in 0.0
    set sum_out 0.0
    foreach key [array names weight $level,*] {
      set cell [string range $key [string length $level,] end]
      set w $weight($key)
      incr masters($cell_master($cell))
      incr sum_weight $w
      set sum_fanout [expr {$sum_fanout + $w * $net_fanout($cell_output($cell))}]
      set sum_wire [expr {$sum_wire + $w * $net_wire($cell_output($cell))}]
      set sum_in [expr {$sum_in + $w * $cell_in($cell)}]
      set sum_out [expr {$sum_out + $w * $cell_out($cell)}]
    }
    set mix [lrange [lsort -integer -decreasing -stride 2 -index 1 [array get masters]] 0 5]
    set out_mean($region,$level) [expr {$sum_out / $sum_weight}]
    say [format "%s L%d: %4d cells, fan-out %5.1f, wire %6.1f um, in %6.1f ps, out %6.1f ps, %s" $region $level \
      [llength [array names weight $level,*]] [expr {$sum_fanout / $sum_weight}] [expr {$sum_wire / $sum_weight}] \
      [expr {$sum_in / $sum_weight}] [expr {$sum_out / $sum_weight}] [join [lmap {master n} $mix {string cat $master " " $n}] ", "]]
  }
}
set steps {}
for {set level 1} {[info exists out_mean(early,$level)] && [info exists out_mean(late,$level)]} {incr level} {
  lappend steps [format "L%d %+.1f" $level [expr {$out_mean(late,$level) - $out_mean(early,$level)}]]
}
say "late less early, output arrival by level (ps): [join $steps {, }], registers [format %+.1f [expr {$mean(late) - $mean(early)}]]"

# TOP OF THE TREE
# The buffers of levels 1 to 3 with the registers below each.
array set below_count {}
foreach sink $sinks {
  lassign $sink inst net x y value
  foreach cell [lrange [path_of $net] 0 2] {
    if {![info exists below_count($cell)]} {
      set below_count($cell) 0
      set below_sum($cell) 0.0
      set below_box($cell) [list $x $y $x $y]
    }
    incr below_count($cell)
    set below_sum($cell) [expr {$below_sum($cell) + $value}]
    lassign $below_box($cell) x0 y0 x1 y1
    set below_box($cell) [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
}
set top_cells [lsort -command {apply {{a b} {
  expr {$::cell_level($a) != $::cell_level($b) ? $::cell_level($a) - $::cell_level($b) : $::below_count($b) - $::below_count($a)}
}}} [array names below_count]]
foreach cell $top_cells {
  if {![string match BUF* $cell_master($cell)]} {
    continue
  }
  set output $cell_output($cell)
  lassign $below_box($cell) x0 y0 x1 y1
  say [format "top L%d %s %s at %.1f %.1f from %s: fan-out %d, wire %.1f um, in %.1f ps, out %.1f ps; %d registers in x %.0f to %.0f, y %.0f to %.0f, mean %.1f ps" \
    $cell_level($cell) [string map {\\ {}} $cell] $cell_master($cell) {*}$cell_place($cell) $cell_input($cell) \
    $net_fanout($output) $net_wire($output) $cell_in($cell) $cell_out($cell) $below_count($cell) $x0 $x1 $y0 $y1 \
    [expr {$below_sum($cell) / $below_count($cell)}]]
}

# SRAM CLOCK ENTRIES
# The tree stage hangs each SRAM's wrapper gate, which drives the SRAM
# through a buffer, on the built tree. It counts the tap up from the leaf
# buffer nearest the SRAM's clock pin among the leaves with no clock gate
# above them, so that leaf and its level are listed with the tap.
proc sram_gate {net} {
  return $::net_driver($::cell_input($::net_driver($net)))
}

proc centre {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set leaf_buffers {}
foreach net [array names register_net] {
  set cells [path_of $net]
  set path_masters [lmap cell $cells {set cell_master($cell)}]
  if {[lsearch -not -glob $path_masters BUF*] < 0} {
    lappend leaf_buffers [lindex $cells end]
  }
}
foreach entry $memories {
  lassign $entry memory net
  lassign [centre [[$memory findITerm clk] getBBox]] pin_x pin_y
  set nearest {}
  set best 1e9
  foreach leaf $leaf_buffers {
    lassign [centre [$cell_inst($leaf) getBBox]] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) < $best} {
      set best [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      set nearest $leaf
    }
  }
  set gate [sram_gate $net]
  set tap $net_driver($cell_input($gate))
  if {$tap eq ""} {
    say [format "SRAM %s: gate on %s, driven by the clock port at level 0; nearest leaf %s at level %d; SRAM clock %.1f ps" \
      [string map {\\ {}} [$memory getName]] $cell_input($gate) $nearest $cell_level($nearest) [arrival $memory clk]]
    continue
  }
  say [format "SRAM %s: gate on %s, driven by %s %s at level %d (%.1f %.1f); nearest leaf %s at level %d; SRAM clock %.1f ps" \
    [string map {\\ {}} [$memory getName]] $cell_input($gate) [string map {\\ {}} $tap] $cell_master($tap) \
    $cell_level($tap) {*}$cell_place($tap) $nearest $cell_level($nearest) [arrival $memory clk]]
}

# SPARE FLOPS
# Each spare flop with its leaf net, the level and cell of the leaf buffer,
# its distance from that buffer, the functional registers on the same leaf,
# and the nearest functional register anywhere.
set spare_pattern [setting TREE_SPARE_PATTERN {^spare_[0-9]+_flop_}]
set bucket 5.0
array set grid {}
array set leaf_spares {}
array set leaf_functional {}
foreach sink $sinks {
  lassign $sink inst net x y value
  if {[regexp $spare_pattern [$inst getName]]} {
    lappend leaf_spares($net) $sink
  } else {
    incr leaf_functional($net)
    lappend grid([expr {int($x / $bucket)}],[expr {int($y / $bucket)}]) [list $x $y]
  }
}

proc nearest_functional {x y} {
  set best 1e9
  for {set ring 0} {$ring < 20 && $best > ($ring - 1) * $::bucket} {incr ring} {
    set column [expr {int($x / $::bucket)}]
    set row [expr {int($y / $::bucket)}]
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
        if {max(abs($i - $column), abs($j - $row)) != $ring || ![info exists ::grid($i,$j)]} {
          continue
        }
        foreach point $::grid($i,$j) {
          set best [expr {min($best, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
        }
      }
    }
  }
  return $best
}

set spare_count 0
set shared 0
set own 0
array set spare_levels {}
array set spare_branches {}
set distances {}
set neighbours {}
foreach net [lsort -dictionary [array names leaf_spares]] {
  set leaf $net_driver($net)
  set functional [expr {[info exists leaf_functional($net)] ? $leaf_functional($net) : 0}]
  incr [expr {$functional > 0 ? "shared" : "own"}]
  set cells [path_of $net]
  set branch [string map {\\ {}} [lindex $cells 1]]
  lassign $cell_place($leaf) leaf_x leaf_y
  foreach sink $leaf_spares($net) {
    lassign $sink inst - x y value
    incr spare_count
    incr spare_levels([llength $cells])
    incr spare_branches($branch)
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    set neighbour [nearest_functional $x $y]
    lappend distances $distance
    lappend neighbours $neighbour
    say [format "spare %s: leaf %s %s at level %d, %.1f um from it, %d functional registers on the leaf, nearest functional register %.1f um, %s region, %.1f ps" \
      [$inst getName] $net $cell_master($leaf) [llength $cells] $distance $functional $neighbour [region_of $x $y] $value]
  }
}
if {$spare_count > 0} {
  say [format "spare flops: %d on %d leaf nets, %d shared with functional registers, %d with spare flops alone" \
    $spare_count [array size leaf_spares] $shared $own]
  say [format "spare flops: depth %s; %.1f um from the leaf buffer at most (mean %.1f); nearest functional register %.1f um median, %.1f um at most" \
    [join [lmap level [lsort -integer [array names spare_levels]] {string cat $level: $spare_levels($level)}] ", "] \
    [tcl::mathfunc::max {*}$distances] [expr {[tcl::mathop::+ {*}$distances] / $spare_count}] \
    [percentile $neighbours 0.5] [tcl::mathfunc::max {*}$neighbours]]
  say "spare flops by level-2 branch: [join [lmap {branch n} [array get spare_branches] {string cat $branch " " $n}] {, }]"
} else {
  say "spare flops: none named by $spare_pattern"
}

# LEAF CLUSTERS BY REGION
array set leaf_count {}
array set leaf_sinks {}
foreach net [array names leaf_functional] {
  set leaf $net_driver($net)
  set region [region_of {*}$cell_place($leaf)]
  incr leaf_count($region)
  incr leaf_sinks($region) $leaf_functional($net)
}
foreach region {early late rest} {
  say [format "leaves %s: %d leaf nets, %.1f functional registers each" $region $leaf_count($region) \
    [expr {double($leaf_sinks($region)) / $leaf_count($region)}]]
}

# AGAINST A REFERENCE LAYOUT
# With TREE_REFERENCE_DEF and TREE_REFERENCE_NETLIST, each functional
# register is compared with its place and its leaf net in the reference: how
# many moved, and how many keep exactly the same functional companions on
# their leaf, by distance to the nearest spare flop.
if {[setting TREE_REFERENCE_DEF ""] ne "" && [setting TREE_REFERENCE_NETLIST ""] ne ""} {
  set handle [open $::env(TREE_REFERENCE_DEF)]
  set units 1000.0
  set inside 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> value]} {
      set units [expr {double($value)}]
    } elseif {[string match COMPONENTS* $line]} {
      set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$inside && [regexp {^\s*- (\S+) \S+ .*PLACED \( (-?\d+) (-?\d+) \)} $line -> name x y]} {
      set reference_place([string map {\\ {}} $name]) [list [expr {$x / $units}] [expr {$y / $units}]]
    }
  }
  close $handle

  set handle [open $::env(TREE_REFERENCE_NETLIST)]
  set current {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s+(\S+)\s+\\?(\S+)\s+\(} $line -> master name]} {
      set current [expr {[string match ICG* $master] ? {} : $name}]
    }
    if {$current ne {} && [regexp {\.CLK\(([^)]+)\)} $line -> net] && ![regexp $spare_pattern $current]} {
      lappend reference_members($net) $current
      set reference_leaf($current) $net
    }
  }
  close $handle

  array set members {}
  foreach sink $sinks {
    set name [string map {\\ {}} [[lindex $sink 0] getName]]
    if {![regexp $spare_pattern $name]} {
      lappend members([lindex $sink 1]) $name
    }
  }
  set spare_points {}
  foreach net [array names leaf_spares] {
    foreach sink $leaf_spares($net) {
      lappend spare_points [lrange $sink 2 3]
    }
  }
  set moved 0
  set moved_far 0
  set moved_most 0.0
  array set compared {}
  array set kept {}
  foreach sink $sinks {
    lassign $sink inst net x y
    set name [string map {\\ {}} [$inst getName]]
    if {![info exists reference_leaf($name)] || ![info exists reference_place($name)]} {
      continue
    }
    lassign $reference_place($name) reference_x reference_y
    set shift [expr {abs($x - $reference_x) + abs($y - $reference_y)}]
    incr moved [expr {$shift > 0.01}]
    incr moved_far [expr {$shift > 1.0}]
    set moved_most [expr {max($moved_most, $shift)}]
    set same [expr {[lsort $members($net)] eq [lsort $reference_members($reference_leaf($name))]}]
    set nearest 1e9
    foreach point $spare_points {
      set nearest [expr {min($nearest, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
    }
    set band [expr {min(int($nearest / 10) * 10, 20)}]
    foreach key [list all [expr {$shift > 0.01 ? "moved" : "in place"}] $band] {
      incr compared($key)
      incr kept($key) $same
    }
  }
  say [format "reference: %d of %d functional registers moved, %d by more than 1 um, %.1f um at most" \
    $moved $compared(all) $moved_far $moved_most]
  foreach key {all moved "in place" 0 10 20} label {all moved "in place" "0 to 10 um from a spare flop"
                                                   "10 to 20 um from a spare flop" "20 um or more from a spare flop"} {
    if {[info exists compared($key)]} {
      say [format "reference: same leaf companions, %s: %d of %d (%.1f%%)" $label $kept($key) $compared($key) \
        [expr {100.0 * $kept($key) / $compared($key)}]]
    }
  }
}

# HOLD BUFFERS BY REGION
# Read from the chain lines of the hold trace (TREE_HOLD_TRACE): each hold
# buffer by the cause and class of its chain, against the region of the
# capturing register, and by launching and capturing region.
if {[setting TREE_HOLD_TRACE ""] ne ""} {
  array set place {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      lassign [$inst getLocation] x y
      set place([string map {\\ {}} [$inst getName]]) [region_of [um $x] [um $y]]
    }
  }
  proc place_region {pin} {
    set name [file dirname $pin]
    return [expr {[info exists ::place($name)] ? $::place($name) : "port"}]
  }
  foreach sink $sinks {
    set sink_arrival([string map {\\ {}} [[lindex $sink 0] getName]]) [lindex $sink 4]
  }
  array set by_end {}
  array set by_path {}
  array set chain_skews {}
  set handle [open $::env(TREE_HOLD_TRACE)]
  while {[gets $handle line] >= 0} {
    if {[regexp {^Chain: \S+ head (\d) (.*?) \| (.*?) \| .* \| (\S+) -> (\S+)$} $line -> head class cause start end]} {
      set to [place_region $end]
      incr by_end($cause,$to)
      incr by_end($class,$to)
      incr by_end(all,$to)
      incr by_path([place_region $start],$to)
      set from_name [file dirname $start]
      set to_name [file dirname $end]
      if {$head && [info exists sink_arrival($from_name)] && [info exists sink_arrival($to_name)]} {
        lappend chain_skews($cause,$to) [expr {$sink_arrival($to_name) - $sink_arrival($from_name)}]
      }
    }
  }
  close $handle
  say [format "hold %-24s %6s %6s %6s %6s" "buffers by capture" early late rest port]
  foreach key {"short path" skew "macro hold" "port constraint" margin
               "scan shift, same clock" "scan shift, two clocks" "SRAM inputs" "port inputs" functional mixed all} {
    set row [lmap to {early late rest port} {expr {[info exists by_end($key,$to)] ? $by_end($key,$to) : 0}}]
    if {[tcl::mathop::+ {*}$row] > 0 || $key eq "all"} {
      say [format "hold %-24s %6d %6d %6d %6d" $key {*}$row]
    }
  }
  # Clock skew of a chain between two clk registers, capture less launch, at
  # SS on the routed wires and without derates, so the tree's own part.
  foreach cause {skew margin} {
    set medians [lmap to {early late rest} {
      expr {[info exists chain_skews($cause,$to)] ? [format "%s %.1f (%d)" $to [percentile $chain_skews($cause,$to) 0.5] \
        [llength $chain_skews($cause,$to)]] : [continue]}
    }]
    say "hold $cause chains, median tree skew at SS in ps (chains): [join $medians {, }]"
  }
  say "hold buffers by launch and capture region: [join [lmap key [lsort [array names by_path]] {
    string cat [string map {, { to }} $key] " " $by_path($key)
  }] {, }]"
}

# WITHOUT THE SRAM ENTRIES
# The tree builder balanced the tree before the tree stage hung the SRAM
# gates on it. On placement estimates, the gates that tap the tree below the
# root are taken off first and then all of them, and the regions are timed
# again. This happens in memory only: nothing is written back.
estimate_parasitics -placement

proc region_means {label} {
  array set sum {early 0.0 late 0.0 rest 0.0}
  array set count {early 0 late 0 rest 0}
  set values {}
  foreach sink $::sinks {
    lassign $sink inst net x y
    set value [arrival $inst CLK]
    set region [region_of $x $y]
    set sum($region) [expr {$sum($region) + $value}]
    incr count($region)
    lappend values $value
  }
  set values [lsort -real $values]
  say [format "estimate, %s: early %.1f, late %.1f, rest %.1f ps; latency %.1f to %.1f ps, skew %.1f ps" $label \
    [expr {$sum(early) / $count(early)}] [expr {$sum(late) / $count(late)}] [expr {$sum(rest) / $count(rest)}] \
    [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
  set inputs {}
  foreach cell [lsort [array names ::cell_level]] {
    if {$::cell_level($cell) == 2 && [string match BUF* $::cell_master($cell)]} {
      lappend inputs [format "%s %.1f" $cell [arrival $::cell_inst($cell) A]]
    }
  }
  say "estimate, $label: level-2 buffer inputs at [join $inputs {, }] ps"
}

region_means "as built"
set below_root {}
set at_root {}
foreach entry $memories {
  set gate [sram_gate [lindex $entry 1]]
  set pin [$cell_inst($gate) findITerm CLK]
  set driver $net_driver($cell_input($gate))
  if {$driver ne "" && $cell_level($driver) > 1} {
    lappend below_root $pin
  } else {
    lappend at_root $pin
  }
}
foreach pin $below_root {
  $pin disconnect
}
region_means "without the [llength $below_root] SRAM gates below the root"
foreach pin $at_root {
  $pin disconnect
}
region_means "without any SRAM gate"
