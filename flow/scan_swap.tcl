source [file dirname [info script]]/config.tcl

read_views
read_db $::env(RESULTS_DIR)/2_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

# TEMPORARY SCAN INPUT
# Every SI is held low by one tie cell until the chains are stitched by
# location after global placement.
set tie [odb::dbInst_create $block [$db findMaster $tie_low_master] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# SWAP
# The twins have two more pins, which the database cannot swap in place, so
# each flop is made anew under its own name with its nets.
array set twin_of $scan_pairs
set flops {}
array set swapped {}
set left_over {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_(.*)$} $name -> flop vt]} {
    lappend flops [list $inst $twin_of($flop)_ASAP7_75t_$vt]
    incr swapped($name)
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $name]} {
    lappend left_over "[$inst getName] ($name)"
  }
}

foreach entry $flops {
  lassign $entry inst twin_name
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  [$twin findITerm SI] connect $tie_net
}

# CLOCK GATE TEST ENABLES
# Synthesis ties low the test enable of each gate that it infers from a load
# enable. Those pins go on scan_en, so that every gate is open in shift.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net ne "NULL" && [$net getName] eq [$scan_enable getName]} {
    continue
  }
  set tied 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {!$tied} {
    error "clock gate [$inst getName] has its test enable neither on scan_en nor tied low"
  }
  $pin disconnect
  $pin connect $scan_enable
  incr opened
}
puts [format "Scan swap: %6d clock gate test enables moved from a tie cell to scan_en" $opened]

# REPORT
set total 0
foreach name [lsort [array names swapped]] {
  puts [format "Scan swap: %6d %s" $swapped($name) $name]
  incr total $swapped($name)
}
puts [format "Scan swap: %6d flops now scanned, %d sequential cells left as they were" $total [llength $left_over]]
foreach entry $left_over {
  puts "Scan swap: not scanned $entry"
}
if {[llength $left_over] > 0} {
  error "sequential cells without a scan twin"
}

write_db $::env(RESULTS_DIR)/3_scan.odb
