source [file dirname [info script]]/load_design.tcl

set limit [expr {[info exists ::env(FANOUT_LIMIT)] ? $::env(FANOUT_LIMIT) : 24}]
set domain [expr {[info exists ::env(FANOUT_CLOCK)] ? $::env(FANOUT_CLOCK) : "clk"}]
set repeater {^(BUF|INV|HB)[^_]*_ASAP7}

# The synchronous resets of both domains and their copies are exempt.
set reset_registers {rst$* rst_* apb_rst$* apb_rst_*}

# Pins that are not counted as sinks: clock pins, the scan chain's own links and
# the scan enable, which no register drives in a correct netlist anyway.
set skipped_pins {CLK SI SE}

# SINK COUNT
# Buffers and inverters that repair or synthesis put on a register's net are
# walked through and their leaves counted, because the limit is on the sinks
# of the register's logical net.
proc count_sinks {net depth} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] in $::skipped_pins} {
      continue
    }
    set inst [$iterm getInst]
    if {$depth < 32 && [regexp $::repeater [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [count_sinks [$output getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      incr count
    }
  }
  return $count
}

set results {}
set exempt 0
set other_domains 0
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  if {[clock_port $inst] ne $domain} {
    incr other_domains
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $reset_registers {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr exempt
    continue
  }
  set sinks 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr sinks [count_sinks [$iterm getNet] 0]
    }
  }
  lappend results [list $sinks $name [[$inst getMaster] getName]]
}

# REPORT
set results [lsort -integer -decreasing -index 0 $results]
puts [format "Fanout: %d registers on %s, %d reset registers exempt, %d on other clocks" \
  [llength $results] $domain $exempt $other_domains]
puts [format "Fanout: %6s  %-24s %s" sinks cell register]
foreach entry [lrange $results 0 9] {
  lassign $entry sinks name master
  puts [format "Fanout: %6d  %-24s %s" $sinks $master $name]
}
set over 0
foreach entry $results {
  if {[lindex $entry 0] > $limit} {
    incr over
  }
}
if {[llength $results] == 0} {
  puts "Fanout: no register found on $domain"
  puts FAIL
  exit 1
}
puts [format "Fanout: worst %d sinks, limit %d, %d registers over it" [lindex $results 0 0] $limit $over]
if {$over > 0} {
  puts FAIL
  exit 1
}
puts PASS
