source [file dirname [info script]]/load_design.tcl

# TIMING SET-UP
if {[info exists ::env(CHECK_CLOCK_TREE)] && $::env(CHECK_CLOCK_TREE)} {
  set ::clock_tree_built 1
}
read_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]
source $platform_dir/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} elseif {[llength [$block getRows]] > 0} {
  estimate_parasitics -placement
}

set clock [expr {[info exists ::env(BALANCE_CLOCK)] ? $::env(BALANCE_CLOCK) : "clk"}]
set period [get_property [get_clocks $clock] period]
set limit [expr {0.25 * $period}]

# LANE PIPELINE STAGES
# A stage holds the registers that a pair reaches at the end of that cycle,
# counted from R, the cycle in which its bank sees the read address.
set stages {
  R+1 {^g_lane\[[0-9]+\]\.u_lane\.blend_}
  R+2 {^g_lane\[[0-9]+\]\.u_lane\.x_(data|slot|valid)}
  R+3 {^u_apodize\.sample}
  R+4 {^u_apodize\.product_}
  R+5 {^u_reduce\.half_}
  R+6 {^u_reduce\.tree_}
  R+7 {^u_reduce\.(accumulator|sum_)}
  R+8 {^u_cascade\.psum_out_}
}

array set endpoints {}
foreach {stage pattern} $stages {
  set endpoints($stage) {}
}
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach {stage pattern} $stages {
    if {[regexp $pattern $name]} {
      set pin [get_pins -quiet "[get_full_name [get_cells -quiet [list [$inst getName]]]]/D"]
      if {$pin ne ""} {
        lappend endpoints($stage) $pin
      }
    }
  }
}

# WORST PATH OF EACH STAGE
# The delay of a stage is the period less the slack of its worst setup path,
# so it holds the clock skew, setup time and uncertainty of that path too.
set delays {}
set missing {}
puts [format "Balance: %-5s %9s %9s %9s  %s" stage registers slack_ps delay_ps "worst path"]
foreach {stage pattern} $stages {
  if {[llength $endpoints($stage)] == 0} {
    lappend missing $stage
    puts [format "Balance: %-5s %9d %9s %9s  no register matches %s" $stage 0 - - $pattern]
    continue
  }
  set worst ""
  foreach path [find_timing_paths -to $endpoints($stage) -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    lappend missing $stage
    puts [format "Balance: %-5s %9d %9s %9s  no timed path" $stage [llength $endpoints($stage)] - -]
    continue
  }
  set slack [get_property $worst slack]
  set delay [expr {$period - $slack}]
  lappend delays $delay
  puts [format "Balance: %-5s %9d %9.1f %9.1f  %s -> %s" $stage [llength $endpoints($stage)] $slack $delay \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

# VERDICT
if {[llength $missing] > 0} {
  puts "Balance: stages without a timed path: [join $missing {, }]"
  puts FAIL
  exit 1
}
set spread [expr {[tcl::mathfunc::max {*}$delays] - [tcl::mathfunc::min {*}$delays]}]
puts [format "Balance: spread %.1f ps, limit %.1f ps (a quarter of the %.0f ps period)" $spread $limit $period]
if {$spread >= $limit} {
  puts FAIL
  exit 1
}
puts PASS
