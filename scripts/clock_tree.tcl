source [file dirname [info script]]/load_design.tcl

set clock [expr {[info exists ::env(TREE_CLOCK)] ? $::env(TREE_CLOCK) : "clk"}]
set repeater {^(BUF|INV|HB)[^_]*_ASAP7}

# TREE PRESENCE
# The tree counts as built when every register of the clock reaches the port
# through at least one buffer or inverter. Clock gates alone do not count.
proc repeaters_to_port {inst} {
  set count 0
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[regexp $::repeater [[$driver getMaster] getName]]} {
      incr count
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
  }
  return $count
}

set sinks {}
set bare 0
foreach inst [$block getInsts] {
  if {[is_register $inst] && [clock_port $inst] eq $clock} {
    lappend sinks $inst
    if {[repeaters_to_port $inst] == 0} {
      incr bare
    }
  }
}
if {[llength $sinks] == 0} {
  puts "Clock tree: no register on $clock"
  puts FAIL
  exit 1
}
if {$bare > 0} {
  puts [format "Clock tree: %d of %d registers on %s have no buffer between them and the port" \
    $bare [llength $sinks] $clock]
  puts "Clock tree: no tree is built"
  puts FAIL
  exit 1
}

# LATENCIES
# The derates of the constraints are taken off, so the figures are those of
# the tree itself at the slow corner.
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]
unset_timing_derate
source $platform_dir/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

set latencies {}
foreach inst $sinks {
  set pin [get_pins -quiet "[get_full_name [get_cells [list [$inst getName]]]]/CLK"]
  lappend latencies [list [get_property $pin arrival_max_rise] [$inst getName]]
}
set latencies [lsort -real -index 0 $latencies]
set values [lmap entry $latencies {lindex $entry 0}]
set least [lindex $latencies 0]
set most [lindex $latencies end]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

# REPORT
puts [format "Clock tree: %s reaches %d registers" $clock [llength $sinks]]
puts [format "Clock tree: latency min %.1f ps at %s" {*}$least]
puts [format "Clock tree: latency max %.1f ps at %s" {*}$most]
puts [format "Clock tree: latency mean %.1f ps" $mean]
set skew [expr {[lindex $most 0] - [lindex $least 0]}]
puts [format "Clock tree: skew %.1f ps" $skew]
if {[lindex $most 0] <= 0} {
  puts "Clock tree: no latency, so the clock is not propagated through a tree"
  puts FAIL
  exit 1
}

# SKEW LIMIT
# Held only where a configuration sets one.
if {[info exists ::env(CLOCK_SKEW_LIMIT_PS)] && $::env(CLOCK_SKEW_LIMIT_PS) ne ""} {
  set skew_limit $::env(CLOCK_SKEW_LIMIT_PS)
  if {$skew > $skew_limit} {
    puts [format "Clock tree: skew %.1f ps above the limit of %.1f ps" $skew $skew_limit]
    puts FAIL
    exit 1
  }
  puts [format "Clock tree: skew within the limit of %.1f ps" $skew_limit]
}
puts PASS
