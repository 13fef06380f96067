source [file dirname [info script]]/load_design.tcl

# HOLD BUFFERS BY PATH CLASS
# A hold buffer is an instance whose name the repair gave it (hold<n>). Each
# chain of them is followed back to the cell or port that drives it and on to
# the pins it ends on, and the chain is counted in the class of those ends:
#   scan shift, same clock   a scan input fed from a flop or lockup latch of
#                            the same clock, or from a scan_in port
#   scan shift, two clocks   a scan input fed from the other clock's domain
#   SRAM inputs              a pin of a memory macro
#   port inputs              fed from an input port or its port buffer
#   port outputs             ends on an output port or its port buffer
#   functional               any other register or latch input
# A chain whose ends fall in several classes counts as mixed.
set hold_pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : {^hold[0-9]+$}}]

proc is_hold {inst} {
  return [regexp $::hold_pattern [$inst getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The ends of a net: each load pin that is not a hold buffer, and each
# output port, through further hold buffers.
proc ends_of {net} {
  set ends {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_hold $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend ends {*}[ends_of $next]
      }
    } else {
      lappend ends [list pin $iterm]
    }
  }
  return $ends
}

# The driver of a chain: the first driver up the chain that is not a hold
# buffer, or an input port.
proc source_of {inst} {
  for {set depth 0} {$depth < 256} {incr depth} {
    set net [input_net $inst]
    if {$net eq "NULL"} {
      return {none {}}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      return {none {}}
    }
    set inst [$driver getInst]
    if {![is_hold $inst]} {
      return [list pin $driver]
    }
  }
  return {none {}}
}

proc port_buffer_input {inst} {
  if {![regexp {^input[0-9]+$} [$inst getName]]} {
    return ""
  }
  set net [input_net $inst]
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

proc drives_output_port {inst} {
  set net [output_net $inst]
  return [expr {$net ne "NULL" && [llength [lsearch -all -inline [lmap b [$net getBTerms] {$b getIoType}] OUTPUT]] > 0}]
}

proc end_class {end source_kind source} {
  lassign $end kind item
  if {$kind eq "port"} {
    return "port outputs"
  }
  set inst [$item getInst]
  set master [$inst getMaster]
  set pin [[$item getMTerm] getName]
  if {[$master isBlock]} {
    return "SRAM inputs"
  }
  if {[regexp {^output[0-9]+$} [$inst getName]] && [drives_output_port $inst]} {
    return "port outputs"
  }
  set from_port ""
  if {$source_kind eq "port"} {
    set from_port $source
  } elseif {$source_kind eq "pin"} {
    set from_port [port_buffer_input [$source getInst]]
  }
  set scan_end [expr {($pin eq "SI" && [string match SDFH* [$master getName]]) ||
                      ($pin eq "D" && [string match DLL* [$master getName]])}]
  if {$scan_end} {
    if {$from_port ne ""} {
      return "scan shift, same clock"
    }
    if {$source_kind eq "pin"} {
      set from [clock_port [$source getInst]]
      set to [clock_port $inst]
      if {$from ne "" && $to ne "" && $from ne $to} {
        return "scan shift, two clocks"
      }
    }
    return "scan shift, same clock"
  }
  if {$from_port ne ""} {
    return "port inputs"
  }
  return "functional"
}

set classes {"scan shift, same clock" "scan shift, two clocks" "SRAM inputs" "port inputs" "port outputs"
             "functional" "mixed" "unresolved"}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
  set chains($class) 0
}
array set by_master {}
set total 0
set total_area 0.0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set master [$inst getMaster]
  set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  incr total
  set total_area [expr {$total_area + $cell_area}]
  incr by_master([$master getName])
  lassign [source_of $inst] source_kind source
  set net [output_net $inst]
  set found {}
  if {$net ne "NULL" && $source_kind ne "none"} {
    foreach end [ends_of $net] {
      set class [end_class $end $source_kind $source]
      if {$class ni $found} {
        lappend found $class
      }
    }
  }
  set class [expr {[llength $found] == 1 ? [lindex $found 0] : ([llength $found] == 0 ? "unresolved" : "mixed")}]
  incr count($class)
  set area($class) [expr {$area($class) + $cell_area}]
  # The first buffer of a chain is the one its driver feeds directly.
  if {$source_kind ne "none" && [input_net $inst] ne "NULL"} {
    set head 1
    foreach iterm [[input_net $inst] getITerms] {
      if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} {
        set head 0
      }
    }
    incr chains($class) $head
  }
}

puts [format "Hold buffers: %-24s %8s %8s %10s" class buffers chains area_um2]
foreach class $classes {
  puts [format "Hold buffers: %-24s %8d %8d %10.2f" $class $count($class) $chains($class) $area($class)]
}
puts [format "Hold buffers: %-24s %8d %8s %10.2f" total $total "" $total_area]
foreach name [lsort [array names by_master]] {
  puts [format "Hold buffers: master %-22s %8d" $name $by_master($name)]
}
if {$total == 0} {
  puts "Hold buffers: none named by $hold_pattern"
}
if {$count(unresolved) > 0} {
  puts "Hold buffers: $count(unresolved) buffers could not be traced to a driver and an end"
  exit 1
}
