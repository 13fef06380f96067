source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/corners.tcl

set design $::env(DESIGN_NAME)
set mode $::env(READBACK_MODE)
set sdc $::env(READBACK_SDC)
set scenes {slow fast}
array set spef_of [list slow $::env(READBACK_SLOW_SPEF) fast $::env(READBACK_FAST_SPEF)]
set faults {}

# READ
# The SRAM Liberty is typical only, so the same file serves both scenes.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners {*}$scenes
foreach scene $scenes {
  foreach lib $corner_libs($scene) {
    read_liberty -corner $scene $lib
  }
}
read_verilog $::env(READBACK_NETLIST)
link_design $design
read_sdc $sdc
foreach scene $scenes {
  read_spef -corner $scene $spef_of($scene)
}
puts "Timing: $mode: read [file tail $::env(READBACK_NETLIST)], [file tail $sdc],\
  [join [lmap scene $scenes {string cat $scene " " [file tail $spef_of($scene)]}] {, }]"

# PARASITICS
# A driver without parasitics is only acceptable where its net has no load,
# such as an unused SRAM read bit or an open carry output.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set loaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  incr unannotated
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend faults "driver $name without parasitics is not found in the netlist"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr loaded
    lappend faults "driver $name has a load but no parasitics"
  }
}
puts "Timing: $mode: drivers without parasitics $unannotated, of them with loads $loaded"

# REFERENCE PINS
# The hand-off constraints refer every port delay to the clock arrival at one
# register clock pin of the built tree.
set reference_pins {}
set source [open $sdc]
foreach name [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} [read $source]] {
  regexp {\{([^\}]+)\}} $name -> pin_name
  if {$pin_name ni $reference_pins} {
    lappend reference_pins $pin_name
  }
}
close $source
foreach pin_name $reference_pins {
  if {[get_pins -quiet $pin_name] eq ""} {
    lappend faults "reference pin $pin_name is not in the netlist"
    continue
  }
  set times {}
  foreach scene $scenes {
    with_output_to_variable text [list report_arrival -scene $scene -digits 2 [get_pins $pin_name]]
    if {[regexp {\(([a-z_]+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
      lappend times "$scene $early to $late ps ($clock)"
    } else {
      lappend faults "no clock arrival at reference pin $pin_name in scene $scene: [string trim $text]"
    }
  }
  puts "Timing: $mode: reference pin $pin_name at [join $times {, }]"
}

# CLOCKS
foreach scene $scenes {
  with_output_to_variable text [list report_clock_latency -scenes $scene -digits 2]
  set clock {}
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
      set rise_done 0
    }
    if {$clock ne "" && !$rise_done && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency} $line -> low high]} {
      puts "Timing: $mode: $scene $clock insertion $low to $high ps"
      set rise_done 1
    }
  }
}

# SLACK
foreach scene $scenes {
  set scene_object [sta::find_scene $scene]
  set setup [expr {1e12 * [sta::worst_slack_scene $scene_object max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene $scene_object min]}]
  set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene_object max]}]
  puts [format "Timing: %s: %s worst setup %+.1f ps, hold %+.1f ps, setup TNS %.1f ps" $mode $scene $setup $hold $tns]
  foreach {min_max check} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $min_max -scenes $scene -sort_by_slack] 0]
    puts [format "Timing: %s: %s worst %s path %s to %s" $mode $scene $check \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  if {$setup < 0 || $hold < 0} {
    lappend faults [format "%s misses timing: setup %+.1f ps, hold %+.1f ps" $scene $setup $hold]
  }
}

# PORT GROUPS
proc group_slack {scene min_max direction ports} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths -path_delay $min_max -scenes $scene $option $ports]
  if {$paths eq ""} {
    return "none"
  }
  return [format "%+.1f" [get_property [lindex $paths 0] slack]]
}

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
set groups {}
foreach port [get_ports *] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  set group [regsub {\[\d+\]$} [get_full_name $port] {}]
  dict lappend groups $group $port
}
foreach group [lsort [dict keys $groups]] {
  set ports [dict get $groups $group]
  set direction [get_property [lindex $ports 0] direction]
  puts [format "Timing: %s: port group %-14s %-6s setup at slow %8s ps, hold at fast %8s ps" $mode $group $direction \
    [group_slack slow max $direction $ports] [group_slack fast min $direction $ports]]
}

# CONSTRAINT CHECK
# The only endpoints left unconstrained should be those reached from the
# asynchronous reset pins alone, which the constraints bound by set_max_delay.
set asynchronous {}
set source [open $::env(READBACK_PORTS)]
foreach line [split [read $source] \n] {
  if {[lindex $line 2] eq "setup_only"} {
    lappend asynchronous [lindex $line 0]
  }
}
close $source

with_output_to_variable text {check_setup -verbose}
set unconstrained {}
foreach line [split $text \n] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend unconstrained $name
  }
}
set unexpected {}
set accepted {}
foreach name $unconstrained {
  set others 0
  set starts {}
  set endpoint [get_pins -quiet $name]
  if {$endpoint eq ""} {
    set endpoint [get_ports -quiet $name]
  }
  if {$endpoint ne ""} {
    set starts [get_fanin -to $endpoint -flat -startpoints_only]
  }
  foreach start $starts {
    if {[get_full_name $start] ni $asynchronous} {
      incr others
    }
  }
  if {$starts eq "" || $others} {
    lappend unexpected $name
    if {[llength $unexpected] >= 20} {
      break
    }
  } else {
    lappend accepted $name
  }
}
puts "Timing: $mode: unconstrained endpoints [llength $unconstrained]"
foreach name $accepted {
  puts "Timing: $mode: unconstrained $name, reached from [join $asynchronous { or }] only"
}
if {[llength $unexpected]} {
  lappend faults "[llength $unconstrained] endpoints are unconstrained, such as [join [lrange $unexpected 0 4] {, }]"
}

# VERDICT
foreach fault $faults {
  puts "Timing: $mode: FAULT $fault"
}
if {[llength $faults]} {
  puts "Timing: $mode: [llength $faults] faults"
  exit 1
}
puts "Timing: $mode: read and timed"
