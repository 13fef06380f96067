source [file dirname [info script]]/../flow/config.tcl
source [file dirname [info script]]/../flow/corners.tcl

proc fail {message} {
  puts "Hold trace: FAIL $message"
  exit 1
}

foreach name {CHECK_DB CHECK_SPEF SDC_FILE SHIFT_SDC_FILE} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "input $name is missing"
  }
}

# FAST CORNER ONLY
# Only the fast Liberty set is read. With the slow set beside it, the fast
# scene can pick up slow delays and hide hold misses.
read_corner_views {fast}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
set scenes [read_mode_constraints {fast}]
foreach scene $scenes {
  read_spef -corner $scene $::env(CHECK_SPEF)
}
set block [ord::get_db_block]

# CLASS RULES
# The procs of the class report are read from it without running it, so that
# both reports sort the buffers by the same rules.
proc load_procs {file} {
  set handle [open $file]
  set command ""
  foreach line [split [read $handle] "\n"] {
    append command $line "\n"
    if {[info complete $command]} {
      if {[regexp {^(proc|set hold_pattern) } $command]} {
        uplevel #0 $command
      }
      set command ""
    }
  }
  close $handle
}
load_procs [file dirname [info script]]/load_design.tcl
load_procs [file dirname [info script]]/hold_classes.tcl
foreach name {is_hold output_net input_net ends_of source_of end_class clock_port} {
  if {[info procs $name] eq ""} {
    fail "proc $name not found in the class report"
  }
}

array set memory {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set memory([string map {\\ {}} [$inst getName]]) 1
  }
}

# WORST HOLD PATH TO AN END
# Scan shift ends are timed in the shift mode alone, every other end in both
# modes, since shift mode also times the paths between apb_clk and clk.
# Launch is the early clock arrival at the launching clock pin (for a port,
# the arrival at the port) and capture the late one at the capturing clock
# pin, so the skew carries the derates and the hold term the CRPR credit.
proc launch_arrival {path_end start start_arrival} {
  if {[get_property $start is_port]} {
    return $start_arrival
  }
  set pins [[$path_end path] pins]
  set index [lsearch -exact $pins $start]
  set clock_pin [lindex $pins [expr {$index + 1}]]
  if {$index < 0 || $clock_pin eq "" || ![get_property $clock_pin is_register_clock]} {
    fail "no clock pin behind [get_full_name $start]"
  }
  set launch {}
  foreach edge {rise fall} {
    set arrival [get_property $clock_pin arrival_min_$edge]
    if {$arrival ne "" && $arrival <= $start_arrival && ($launch eq {} || $arrival > $launch)} {
      set launch $arrival
    }
  }
  if {$launch eq {}} {
    fail "no launch edge at [get_full_name $clock_pin]"
  }
  return $launch
}

proc trace_end {end class} {
  lassign $end kind item
  if {$kind eq "port"} {
    set to [list -to [get_ports $item]]
  } else {
    set to [list -through [get_pins [[$item getInst] getName]/[[$item getMTerm] getName]]]
  }
  set modes [expr {[string match "scan shift*" $class] ? {shift_fast} : $::scenes}]
  set worst {}
  foreach scene $modes {
    foreach path_end [find_timing_paths {*}$to -path_delay min -scenes $scene] {
      if {$worst eq {} || [get_property $path_end slack] < [get_property [lindex $worst 0] slack]} {
        set worst [list $path_end $scene]
      }
    }
  }
  if {$worst eq {}} {
    return {}
  }
  lassign $worst path_end scene

  set start [get_property $path_end startpoint]
  set endpoint [get_property $path_end endpoint]
  set points [get_property $path_end points]
  set start_arrival [get_property [lindex $points 0] arrival]
  set arrival [get_property $path_end arrival]
  set required [get_property $path_end required]
  set launch [launch_arrival $path_end $start $start_arrival]
  set capture [expr {1e12 * [$path_end target_clk_arrival]}]
  set skew [expr {$capture - $launch}]
  set data [expr {$arrival - $launch}]
  set hold [expr {$required - $capture}]
  set slack [get_property $path_end slack]

  set buffers 0.0
  set previous {}
  foreach point $points {
    set pin [get_property $point pin]
    if {$previous ne {} && ![get_property $pin is_port] && [get_property $pin direction] eq "output"
        && [regexp $::hold_pattern [get_name [get_property $pin instance]]]} {
      set buffers [expr {$buffers + [get_property $point arrival] - [get_property $previous arrival]}]
    }
    set previous $point
  }

  # CAUSE
  # A path from an input port is a port constraint, and one into an SRAM pin
  # that has a hold time is macro hold. Otherwise the data delay less the hold
  # buffers is compared with the hold time and uncertainty, at zero skew (a
  # miss there is a short path) and at the path's skew (a miss only there is
  # skew). A path that meets at its skew without them owes its buffers to the
  # repair margins and the wire estimates of earlier stages.
  set bare [expr {$data - $buffers}]
  set end_name [get_full_name $endpoint]
  if {[get_property $start is_port]} {
    set cause "port constraint"
  } elseif {[info exists ::memory([file dirname $end_name])] && [$path_end margin] > 0} {
    set cause "macro hold"
  } elseif {$bare < $hold} {
    set cause "short path"
  } elseif {$bare < $hold + $skew} {
    set cause "skew"
  } else {
    set cause "margin"
  }
  set unit [expr {[string first . $end_name] > 0 ? [lindex [split $end_name .] 0] : "top"}]
  return [dict create start [get_full_name $start] end $end_name unit $unit mode [expr {$scene eq "fast" ? "func" : "shift"}] \
    launch $launch capture $capture skew $skew data $data buffers $buffers hold $hold slack $slack \
    unbuffered [expr {$slack - $buffers}] cause $cause]
}

# CHAINS
# Each buffer takes the class of its own ends, as in the class report, and the
# record of its end that would miss hold by most without the hold buffers.
# A chain is counted at its first buffer.
array set traced {}
set records {}
set untimed 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  lassign [source_of $inst] source_kind source
  set net [output_net $inst]
  if {$net eq "NULL" || $source_kind eq "none"} {
    fail "[$inst getName] has no driver or no load"
  }
  set found {}
  set worst {}
  foreach end [ends_of $net] {
    set class [end_class $end $source_kind $source]
    if {$class ni $found} {
      lappend found $class
    }
    set key [lindex $end 1]
    if {![info exists traced($key)]} {
      set traced($key) [trace_end $end $class]
    }
    set record $traced($key)
    if {$record ne {} && ($worst eq {} || [dict get $record unbuffered] < [dict get $worst unbuffered])} {
      set worst $record
    }
  }
  if {$worst eq {}} {
    puts "Hold trace: [$inst getName] reaches no timed hold check"
    incr untimed
    continue
  }
  set class [expr {[llength $found] == 1 ? [lindex $found 0] : "mixed"}]
  set head 1
  foreach iterm [[input_net $inst] getITerms] {
    if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} {
      set head 0
    }
  }
  lappend records [dict merge $worst [dict create buffer [$inst getName] class $class head $head]]
}
if {[llength $records] == 0} {
  fail "no hold buffers named by $hold_pattern"
}

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count == 0} {
    return 0.0
  }
  return [expr {($count % 2) ? [lindex $values [expr {$count / 2}]]
                : ([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

# CLASS BY CAUSE
set classes {"scan shift, same clock" "scan shift, two clocks" "SRAM inputs" "port inputs" "port outputs"
             "functional" "mixed"}
set causes {"short path" "skew" "macro hold" "port constraint" "margin"}
array set chain_count {}
array set buffer_count {}
array set mode_count {}
foreach record $records {
  set class [dict get $record class]
  set cause [dict get $record cause]
  set head [dict get $record head]
  foreach key [list $class,$cause $class,all all,$cause all,all] {
    incr buffer_count($key)
    incr chain_count($key) $head
  }
  incr mode_count($class,[dict get $record mode]) $head
}
puts [format "Hold trace: %-24s %17s %17s %17s %17s %17s %17s" "chains/buffers" {*}$causes total]
foreach class [concat $classes all] {
  set row {}
  foreach cause [concat $causes all] {
    lappend row [format "%d/%d" [expr {[info exists chain_count($class,$cause)] ? $chain_count($class,$cause) : 0}] \
      [expr {[info exists buffer_count($class,$cause)] ? $buffer_count($class,$cause) : 0}]]
  }
  if {$class eq "all" || [lindex $row end] ne "0/0"} {
    puts [format "Hold trace: %-24s %17s %17s %17s %17s %17s %17s" $class {*}$row]
  }
}

# SKEW BY CLASS
puts [format "Hold trace: %-24s %7s %9s %9s %9s %9s %11s" class chains "skew>20" "skew>40" "med skew" "med data" "func/shift"]
foreach class $classes {
  set skews {}
  set data_delays {}
  set over_20 0
  set over_40 0
  foreach record $records {
    if {[dict get $record head] && [dict get $record class] eq $class} {
      set skew [dict get $record skew]
      lappend skews $skew
      lappend data_delays [dict get $record data]
      incr over_20 [expr {$skew > 20}]
      incr over_40 [expr {$skew > 40}]
    }
  }
  if {[llength $skews] == 0} {
    continue
  }
  set func [expr {[info exists mode_count($class,func)] ? $mode_count($class,func) : 0}]
  set shift [expr {[info exists mode_count($class,shift)] ? $mode_count($class,shift) : 0}]
  puts [format "Hold trace: %-24s %7d %9d %9d %9.1f %9.1f %11s" $class [llength $skews] $over_20 $over_40 \
    [median $skews] [median $data_delays] $func/$shift]
}

# LARGEST GROUPS BY UNIT
proc heads_of {records} {
  set heads {}
  foreach record $records {
    if {[dict get $record head]} {
      lappend heads $record
    }
  }
  return $heads
}

array set groups {}
foreach record $records {
  lappend groups([list [dict get $record class] [dict get $record cause] [dict get $record unit]]) $record
}
set ranked [lsort -integer -decreasing -index 1 [lmap key [array names groups] {list $key [llength $groups($key)]}]]
puts [format "Hold trace: %-24s %-16s %-12s %7s %7s %9s %9s" class cause unit buffers chains "med skew" "med data"]
foreach entry [lrange $ranked 0 14] {
  lassign $entry key count
  lassign $key class cause unit
  set heads [heads_of $groups($key)]
  puts [format "Hold trace: %-24s %-16s %-12s %7d %7d %9.1f %9.1f" $class $cause $unit $count [llength $heads] \
    [median [lmap record $heads {dict get $record skew}]] [median [lmap record $heads {dict get $record data}]]]
}

# LARGEST BUFFER DELAYS
set ranked [lsort -real -decreasing -index 0 [lmap record [heads_of $records] {list [dict get $record buffers] $record}]]
puts "Hold trace: largest hold buffer delay on a chain's worst path (ps)"
foreach entry [lrange $ranked 0 9] {
  set record [lindex $entry 1]
  dict with record {
    puts [format "Hold trace: %6.1f %-16s skew %6.1f data %6.1f hold %5.1f slack %5.1f  %s -> %s" \
      $buffers $cause $skew $data $hold $slack $start $end]
  }
}

# DETAIL
foreach record $records {
  dict with record {
    puts [format "Chain: %s head %d %s | %s | %s | launch %.1f capture %.1f skew %.1f data %.1f buffers %.1f hold %.1f slack %.1f | %s -> %s" \
      $buffer $head $class $cause $mode $launch $capture $skew $data $buffers $hold $slack $start $end]
  }
}
if {$untimed > 0} {
  fail "$untimed hold buffers reach no timed hold check"
}
