source [file dirname [info script]]/../flow/config.tcl
source [file dirname [info script]]/../flow/corners.tcl

proc fail {prefix message} {
  puts "$prefix: $message"
  puts FAIL
  exit 1
}

# INPUTS
foreach name {CHECK_DB CHECK_SPEF CHECK_SDC CHECK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "SRAM clock" "$name is not set"
  }
}
foreach name {CHECK_DB CHECK_SPEF CHECK_SDC} {
  if {![file readable $::env($name)]} {
    fail "SRAM clock" "cannot read $::env($name)"
  }
}
set corner $::env(CHECK_CORNER)
if {$corner ni {slow fast}} {
  fail "SRAM clock" "corner $corner is neither slow nor fast"
}

# ONE CORNER
# Only this corner's Liberty is read. With both corners loaded, the fast scene
# can be timed with the slow delays.
read_corner_views $corner
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
source $platform_dir/setRC.tcl
read_spef $::env(CHECK_SPEF)

# SPEF AGAINST LAYOUT
# A SPEF of another layout leaves nets partly annotated. Unused SRAM read bits
# are the only drivers that may have no parasitics, since they have no load.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "SRAM clock" "cannot read the parasitic annotation report"
}
set loaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
    incr loaded
  }
}
if {$partial > 0 || $loaded > 0} {
  fail "SRAM clock" "[file tail $::env(CHECK_SPEF)] does not fit the layout: $loaded drivers with loads lack\
    parasitics, $partial of them in part"
}

set block [ord::get_db_block]
set most_paths 1000000

# NAMES AND UNITS
# A unit is the first part of a hierarchical name, without its generate
# index. Cells at the top, such as the inferred gates, belong to no unit of
# their own.
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc unit_of {name} {
  set parts [split [plain $name] .]
  if {[llength $parts] < 2} {
    return top
  }
  return [regsub {\[[0-9]+\]$} [lindex $parts 0] {}]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![is_gate $inst]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc sta_pin {inst pin} {
  return [get_pins -quiet -of_objects [get_cells [list [$inst getName]]] -filter "name==$pin"]
}

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc number {value} {
  if {$value eq {}} {
    return -
  }
  return [format %.1f $value]
}

# GATES AND THEIR SINKS
# Each gate's output is followed through clock buffers and inverters to the
# registers, macros and further gates that it clocks.
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          lappend sinks $inst
        }
      }
    }
    set nets $next
  }
  return $sinks
}

set gates {}
set srams {}
array set unit_registers {}
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    lappend gates $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  } elseif {[is_register $inst]} {
    incr unit_registers([unit_of [$inst getName]])
  }
}
if {[llength $gates] == 0} {
  fail "Gating check" "no clock gate in the design"
}

array set gate_class {}
array set gate_unit {}
array set gate_flops {}
array set gate_macros {}
set idle_gates {}
foreach gate $gates {
  set name [plain [$gate getName]]
  set output [[$gate findITerm GCLK] getNet]
  set sinks [expr {$output eq "NULL" ? {} : [clock_sinks $output]}]
  set flops 0
  set macros 0
  array unset flop_units
  foreach sink $sinks {
    if {[[$sink getMaster] isBlock]} {
      incr macros
    } elseif {[is_register $sink]} {
      incr flops
      incr flop_units([unit_of [$sink getName]])
    }
  }
  if {[llength $sinks] == 0} {
    lappend idle_gates $name
  }
  set gate_flops($name) $flops
  set gate_macros($name) $macros
  if {$macros > 0} {
    set gate_class($name) wrapper
  } elseif {[regexp {(^|\.)clockgate} $name]} {
    set gate_class($name) inferred
  } else {
    set gate_class($name) rtl
  }
  set unit [unit_of $name]
  if {$unit eq "top" && [array size flop_units] > 0} {
    set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing [array get flop_units]] 0]
  }
  set gate_unit($name) $unit
}
if {[llength $idle_gates] > 0} {
  fail "Gating check" "[llength $idle_gates] gates clock nothing, first [lindex $idle_gates 0]"
}

# SRAM CLOCKS
# Arrivals are the late arrivals of the rising clock edge at clock pins. The
# registers around an SRAM are the other ends of its timing paths, one level
# of logic away.
if {[llength $srams] == 0} {
  fail "SRAM clock" "no SRAM macro in the design"
}

proc register_clock_pin {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return {}
  }
  return [get_pins -quiet -of_objects [get_property $pin instance] -filter "is_clock==1"]
}

proc worst_slack {paths} {
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc spread {values} {
  if {[llength $values] == 0} {
    return {- -}
  }
  set values [lsort -real $values]
  return [list [number [lindex $values 0]] [number [lindex $values end]]]
}

puts "SRAM clock: corner $corner, late rise arrivals and slacks in ps"
puts [format "SRAM clock: %-30s %-10s %6s %10s %10s %11s %11s %11s %12s %9s %8s %7s %8s %10s" \
  instance unit clk launch_min launch_max launch_regs capture_min capture_max capture_regs setup_out setup_in hold_in \
  gate_clk gate_delay]
foreach sram [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
  set name [plain [$sram getName]]
  set clock_pin [sta_pin $sram clk]
  if {$clock_pin eq {}} {
    fail "SRAM clock" "$name has no clk pin"
  }
  set arrival [late_arrival $clock_pin]
  if {![string is double -strict $arrival] || $arrival <= 0} {
    fail "SRAM clock" "$name/clk has no propagated clock arrival ($arrival)"
  }
  set inputs [get_pins -of_objects [get_cells [list [$sram getName]]] -filter "direction==input && is_clock==0"]

  set into [find_timing_paths -to $inputs -path_delay max -group_path_count $most_paths -endpoint_path_count 1000]
  set out_of [find_timing_paths -from $clock_pin -path_delay max -group_path_count $most_paths -endpoint_path_count 1]
  set hold [find_timing_paths -to $inputs -path_delay min -group_path_count $most_paths -endpoint_path_count 1]
  if {[llength $into] == 0 || [llength $out_of] == 0 || [llength $hold] == 0} {
    fail "SRAM clock" "$name has [llength $into] setup paths in, [llength $out_of] out and [llength $hold] hold paths in"
  }

  set launch [dict create]
  foreach path $into {
    set pin [register_clock_pin [get_property $path startpoint]]
    if {$pin ne {}} {
      dict set launch [get_full_name $pin] [late_arrival $pin]
    }
  }
  set capture [dict create]
  foreach path $out_of {
    set pin [get_property $path endpoint_clock_pin]
    if {$pin ne {} && $pin ne "NULL"} {
      dict set capture [get_full_name $pin] [late_arrival $pin]
    }
  }
  if {[dict size $launch] == 0 || [dict size $capture] == 0} {
    fail "SRAM clock" "$name has [dict size $launch] launching and [dict size $capture] capturing registers"
  }

  # Wrapper gate, where the SRAM clock comes through one
  set gate_arrival {}
  set gate_delay {}
  set net [[$sram findITerm clk] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq {}} {
      break
    }
    if {[is_gate $driver]} {
      set gate_arrival [late_arrival [sta_pin $driver CLK]]
      set gate_delay [expr {$arrival - $gate_arrival}]
      break
    }
    if {![is_repeater $driver]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }

  puts [format "SRAM clock: %-30s %-10s %6.1f %10s %10s %11d %11s %11s %12d %9s %8s %7s %8s %10s" \
    $name [unit_of $name] $arrival {*}[spread [dict values $launch]] [dict size $launch] \
    {*}[spread [dict values $capture]] [dict size $capture] \
    [number [worst_slack $out_of]] [number [worst_slack $into]] [number [worst_slack $hold]] \
    [number $gate_arrival] [number $gate_delay]]
}

# GATING CHECKS
# Setup at the slow corner and hold at the fast one, on the enable pin of
# every gate, one path a gate.
array set check_of {slow {max setup} fast {min hold}}
lassign $check_of($corner) delay check
set enables [get_pins -of_objects [get_cells -filter "ref_name=~ICG*" *] -filter "name==ENA"]
set paths [find_timing_paths -to $enables -path_delay $delay -group_path_count $most_paths -endpoint_path_count 1]
if {[llength $paths] == 0} {
  fail "Gating check" "no $check path ends at the enable of any of [llength $gates] gates"
}

set checks {}
foreach path $paths {
  set end [get_full_name [get_property $path endpoint]]
  set gate [lindex [split $end /] 0]
  if {![info exists gate_class($gate)]} {
    fail "Gating check" "path end $end is not the enable of a known gate"
  }
  lappend checks [list [get_property $path slack] [get_full_name [get_property $path startpoint]] $end $gate]
}
set checks [lsort -real -index 0 $checks]

array set class_count {wrapper 0 rtl 0 inferred 0}
array set timed_count {wrapper 0 rtl 0 inferred 0}
foreach gate [array names gate_class] {
  incr class_count($gate_class($gate))
}
array set worst {}
set timed {}
foreach entry $checks {
  lassign $entry slack start end gate
  if {$gate in $timed} {
    continue
  }
  lappend timed $gate
  incr timed_count($gate_class($gate))
  set key $gate_unit($gate),$gate_class($gate)
  if {![info exists worst($key)]} {
    set worst($key) $slack
  }
}

puts [format "Gating check: corner %s, %s, %d gates (%d wrapper, %d rtl, %d inferred), %d with a timed enable\
  (%d wrapper, %d rtl, %d inferred), slacks in ps" $corner $check [llength $gates] \
  $class_count(wrapper) $class_count(rtl) $class_count(inferred) [llength $timed] \
  $timed_count(wrapper) $timed_count(rtl) $timed_count(inferred)]
puts [format "Gating check: %8s %-9s %-58s %s" slack class startpoint endpoint]
foreach entry [lrange $checks 0 9] {
  lassign $entry slack start end gate
  puts [format "Gating check: %8.1f %-9s %-58s %s" $slack $gate_class($gate) $start $end]
}

set units [lsort -unique [concat [array names unit_registers] [lmap gate [array names gate_unit] {set gate_unit($gate)}]]]
puts [format "Gating check: worst %s slack by unit" $check]
puts [format "Gating check: %-18s %8s %8s %8s" unit wrapper rtl inferred]
foreach unit $units {
  set row {}
  foreach class {wrapper rtl inferred} {
    lappend row [expr {[info exists worst($unit,$class)] ? [number $worst($unit,$class)] : "-"}]
  }
  if {$row ne {- - -}} {
    puts [format "Gating check: %-18s %8s %8s %8s" $unit {*}$row]
  }
}

# GATED REGISTERS BY UNIT
# A gate counts in the unit of its name, and an inferred gate at the top in
# the unit of most of its registers.
array set unit_gates {}
array set unit_gated {}
foreach gate [array names gate_class] {
  set key $gate_unit($gate),$gate_class($gate)
  incr unit_gates($key)
  incr unit_gated($key) [expr {$gate_class($gate) eq "wrapper" ? $gate_macros($gate) : $gate_flops($gate)}]
}
puts "Gating check: gates and the registers they clock by unit (SRAMs for wrapper gates)"
puts [format "Gating check: %-18s %9s %9s %9s %9s %9s %9s %9s %7s" unit registers wrapper srams rtl flops \
  inferred flops gated]
set totals {0 0 0 0 0 0 0}
foreach unit $units {
  set registers [expr {[info exists unit_registers($unit)] ? $unit_registers($unit) : 0}]
  set row [list $registers]
  foreach class {wrapper rtl inferred} {
    foreach table {unit_gates unit_gated} {
      upvar 0 $table counts
      lappend row [expr {[info exists counts($unit,$class)] ? $counts($unit,$class) : 0}]
    }
  }
  set gated [expr {[lindex $row 4] + [lindex $row 6]}]
  set share [expr {$registers > 0 ? [format %.1f%% [expr {100.0 * $gated / $registers}]] : "-"}]
  puts [format "Gating check: %-18s %9d %9d %9d %9d %9d %9d %9d %7s" $unit {*}$row $share]
  set totals [lmap total $totals value $row {expr {$total + $value}}]
}
set gated [expr {[lindex $totals 4] + [lindex $totals 6]}]
puts [format "Gating check: %-18s %9d %9d %9d %9d %9d %9d %9d %6.1f%%" all {*}$totals \
  [expr {100.0 * $gated / [lindex $totals 0]}]]
if {[lindex $totals 4] + [lindex $totals 6] + [lindex $totals 2] == 0} {
  fail "Gating check" "no register or SRAM is clocked through a gate"
}
puts PASS
