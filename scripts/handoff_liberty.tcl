set design $::env(DESIGN_NAME)
set view $::env(READBACK_VIEW)
set faults {}

# READ
read_liberty $::env(READBACK_LIB)
set cells [get_lib_cells -quiet */$design]
if {[llength $cells] != 1} {
  puts "Liberty: $view: expected one cell $design, found [llength $cells]"
  exit 1
}
set cell [lindex $cells 0]
set library [get_name [$cell liberty_library]]
puts [format "Liberty: %s: library %s, cell %s, area %.1f um2" $view $library $design [get_property $cell area]]

# PINS
array set direction_count {}
set clock_pins {}
set cell_pins {}
foreach pin [get_lib_pins $library/$design/*] {
  if {[$pin is_bus]} {
    continue
  }
  set direction [get_property $pin direction]
  incr direction_count($direction)
  lappend cell_pins [get_name $pin]
  if {[get_property $pin is_clock]} {
    lappend clock_pins [get_name $pin]
  }
}
puts "Liberty: $view: pins [join [lmap name [lsort [array names direction_count]] \
  {string cat $name " " $direction_count($name)}] {, }]"
puts "Liberty: $view: clock pins [lsort $clock_pins]"

# ARCS
array set role_count {}
array set roles_at {}
foreach arc_set [$cell timing_arc_sets] {
  set role [$arc_set role]
  incr role_count($role)
  lappend roles_at([get_name [$arc_set to]]) $role
}
puts "Liberty: $view: arcs [join [lmap role [lsort [array names role_count]] \
  {string cat $role " " $role_count($role)}] {, }]"

# PORTS AGAINST THE NETLIST
# Every port bit of the routed netlist must be a pin of the cell with the arcs
# of its class. Clock pins, inputs held constant in functional mode, unread
# inputs and constant outputs carry no data arcs.
array set needed {
  timed,input {setup hold}
  setup_only,input {setup}
  timed,output {{Reg Clk to Q}}
}
set netlist_ports {}
set source [open $::env(READBACK_PORTS)]
foreach line [split [read $source] \n] {
  if {[llength $line] != 3} {
    continue
  }
  lassign $line name direction class
  lappend netlist_ports $name
  if {$name ni $cell_pins} {
    lappend faults "$name is a port of the netlist but no pin of the cell"
    continue
  }
  if {$class eq "clock" && $name ni $clock_pins} {
    lappend faults "$name is a clock of the constraints but no clock pin of the cell"
  }
  if {![info exists needed($class,$direction)]} {
    continue
  }
  set roles [expr {[info exists roles_at($name)] ? $roles_at($name) : {}}]
  foreach role $needed($class,$direction) {
    if {$role ni $roles} {
      lappend faults "$name ($direction, $class) has no $role arc"
    }
  }
}
close $source
foreach name $cell_pins {
  if {$name ni $netlist_ports && [get_property [get_lib_pins $library/$design/$name] direction] ni {power ground}} {
    lappend faults "$name is a pin of the cell but no port of the netlist"
  }
}

# SAMPLE ARCS
# The cell is linked into a host module and timed with zero port delays. With
# propagated clocks the arcs count from the clock pin. With ideal clocks sta
# takes the model's clock tree path off (the early one at a setup check, the
# late one at a launch), so the differences give that path.
read_verilog $::env(READBACK_HOST)
link_design ${design}_host
array set period {clk 1000 apb_clk 10000}
foreach clock {clk apb_clk} {
  if {[get_ports -quiet $clock] ne ""} {
    create_clock -name $clock -period $period($clock) [get_ports $clock]
  }
}

proc worst_slack {min_max args} {
  set paths [find_timing_paths -path_delay $min_max {*}$args]
  if {$paths eq ""} {
    return {}
  }
  return [expr {[get_property [lindex $paths 0] slack]}]
}

set outputs {}
set inputs {}
foreach {port clock} {psum_out_data[0] clk s_axis_tready clk apb_pready apb_clk} {
  if {[get_ports -quiet $port] ne "" && [get_clocks -quiet $clock] ne ""} {
    set_output_delay 0 -clock $clock [get_ports $port]
    lappend outputs $port $clock
  }
}
foreach {port clock} {line_start clk psum_in_data[0] clk apb_psel apb_clk} {
  if {[get_ports -quiet $port] ne "" && [get_clocks -quiet $clock] ne ""} {
    set_input_delay 0 -clock $clock [get_ports $port]
    lappend inputs $port $clock
  }
}

set_propagated_clock [all_clocks]
set samples {}
foreach {port clock} $outputs {
  set slack [worst_slack max -through [get_pins u_block/$port]]
  if {$slack eq ""} {
    lappend faults "no clock-to-output path through $port"
    continue
  }
  set launch($port) $slack
  lappend samples [format "%s to %s %.1f ps" $clock $port [expr {$period($clock) - $slack}]]
}
foreach {port clock} $inputs {
  set setup [worst_slack max -to [get_pins u_block/$port]]
  set hold [worst_slack min -to [get_pins u_block/$port]]
  if {$setup eq "" || $hold eq ""} {
    lappend faults "no setup or hold check at $port"
    continue
  }
  set capture($port) $setup
  lappend samples [format "%s setup %.1f ps, hold %.1f ps" $port [expr {$period($clock) - $setup}] [expr {-$hold}]]
}
puts "Liberty: $view: sample arcs from the clock pin: [join $samples {; }]"

unset_propagated_clock [all_clocks]
array set tree {}
foreach {port clock} $inputs {
  if {[info exists capture($port)] && ![info exists tree($clock,early)]} {
    set tree($clock,early) [expr {$capture($port) - [worst_slack max -to [get_pins u_block/$port]]}]
  }
}
foreach {port clock} $outputs {
  if {[info exists launch($port)] && ![info exists tree($clock,late)]} {
    set tree($clock,late) [expr {[worst_slack max -through [get_pins u_block/$port]] - $launch($port)}]
  }
}
foreach clock {clk apb_clk} {
  if {[info exists tree($clock,early)] && [info exists tree($clock,late)]} {
    puts [format "Liberty: %s: model clock tree path of %s %.1f ps early, %.1f ps late" \
      $view $clock $tree($clock,early) $tree($clock,late)]
  }
}

# VERDICT
foreach fault $faults {
  puts "Liberty: $view: FAULT $fault"
}
if {[llength $faults]} {
  puts "Liberty: $view: [llength $faults] faults"
  exit 1
}
puts "Liberty: $view: read, [llength $netlist_ports] netlist ports matched"
