source [file dirname [info script]]/config.tcl

read_views
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "Check: FAIL $message"
  incr ::failures
}

# CONSTRAINTS BY MODE
# A pin that check_setup calls unconstrained passes only if a path to it is
# still timed, which is the case behind a set_max_delay from an unclocked
# asynchronous input.
foreach sdc $::env(CHECK_SDC) {
  sta::with_output_to_variable sdc_report { read_sdc $sdc }
  foreach line [split $sdc_report "\n"] {
    if {[regexp {not found|does nothing|matches no|no objects} $line]} {
      fail "$sdc: $line"
    }
  }
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  sta::with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
  set listing 0
  foreach line [split $setup_report "\n"] {
    if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoint} $line]} {
      set listing 1
      continue
    }
    if {[regexp {^Warning:} $line]} {
      set listing 0
      fail "$sdc: $line"
      continue
    }
    set pin [string trim $line]
    if {!$listing || $pin eq ""} {
      continue
    }
    set endpoint [get_pins -quiet $pin]
    if {[llength $endpoint] == 0} {
      set endpoint [get_ports -quiet $pin]
    }
    sta::with_output_to_variable path_report { report_checks -to $endpoint -format end }
    if {![regexp {\-?[0-9.]+\s+\-?[0-9.]+\s+\-?[0-9.]+\s+\((MET|VIOLATED)\)} $path_report]} {
      fail "$sdc: unconstrained endpoint $pin"
    }
  }
  puts "Check: constraints $sdc read"
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
puts "Check: [llength $macros] macros"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 5} {
  fail "[expr {$unconnected - 5}] more supply pins unconnected"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      fail "supply net [$net getName]: $message"
    }
  }
}

if {$failures > 0} {
  puts "Check: $failures failed"
  exit 1
}
puts "Check: PASS"
