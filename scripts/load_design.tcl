source [file dirname [info script]]/../flow/config.tcl

read_views

# A database from the router, a DEF, or a netlist, whichever is given
if {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
} elseif {[info exists ::env(CHECK_DEF)]} {
  read_def $::env(CHECK_DEF)
} elseif {[info exists ::env(CHECK_NETLIST)]} {
  read_verilog $::env(CHECK_NETLIST)
  link_design [expr {[info exists ::env(CHECK_TOP)] ? $::env(CHECK_TOP) : "siamang_rbf"}]
} else {
  error "set CHECK_DB, CHECK_DEF or CHECK_NETLIST"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# CLOCK DOMAINS
# A register belongs to the port that its clock pin reaches back through
# buffers, inverters and clock gates.
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
  }
  return ""
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}
