# SCAN HELPERS
# Shared by the placement stage, which stitches the chains by location, and the
# clock-tree stage, which stitches them again by clock leaf.
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  return {none {}}
}

# A flop belongs to the port that its clock comes from, through clock gates
# and buffers.
proc clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind eq "none"} {
      break
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  return unknown
}

# Serpentine order over horizontal stripes, so that neighbours in the order
# are neighbours on the die. Each item is an object with its x and y in um.
proc serpentine {items} {
  set keyed {}
  foreach item $items {
    lassign $item object x y
    set stripe [expr {int(floor($y / $::scan_stripe))}]
    set key [expr {$stripe % 2 ? -$x : $x}]
    lappend keyed [list $stripe $key $object]
  }
  set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap entry $ordered {lindex $entry 2}]
}

# The placement stage marks each synchronizer first stage on the instance.
proc first_stage {flop} {
  set property [odb::dbBoolProperty_find $flop scan_first_stage]
  return [expr {$property ne "NULL" && [$property getValue]}]
}

# The last flop of a chain or of a domain's run, which feeds a port or a
# lockup latch, is swapped with the nearest one before it that is no first
# stage.
proc first_stage_off_end {flops} {
  for {set k [expr {[llength $flops] - 1}]} {$k >= 0} {incr k -1} {
    if {![first_stage [lindex $flops $k]]} {
      break
    }
  }
  if {$k < 0} {
    error "a run of scan flops holds only synchronizer first stages"
  }
  return [concat [lreplace $flops $k $k] [list [lindex $flops $k]]]
}

# Chains of equal length within one flop, cut from the order, none ending on a
# first stage.
proc cut_chains {order count} {
  set base [expr {[llength $order] / $count}]
  set longer [expr {[llength $order] % $count}]
  set chains {}
  set start 0
  for {set i 0} {$i < $count} {incr i} {
    set length [expr {$base + ($i < $longer ? 1 : 0)}]
    lappend chains [first_stage_off_end [lrange $order $start [expr {$start + $length - 1}]]]
    incr start $length
  }
  return $chains
}
