# FUNCTIONAL PATCH
# Copies the cones listed by scripts/eco_cones.py into the open database:
# new cells and nets take a prefix, the listed pins of kept registers, gates
# and memories move to the new cones, and old cells that then drive nothing
# are removed. New cells start at the mean place of what they connect to.

proc patch_name {name} {
  return handshake_[regsub -all {[^A-Za-z0-9_]} $name _]
}

proc patch_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "ECO patch: no instance $name in the database"
  }
  return $inst
}

# A port's own net feeds only its input buffer, so a new load goes on the
# buffer's output instead.
proc patch_net {reference} {
  set kind [lindex [split $reference :] 0]
  set rest [string range $reference [expr {[string length $kind] + 1}] end]
  switch $kind {
    new {
      set name [patch_name $rest]_net
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
      }
      return $net
    }
    reg - macro {
      set pin [lindex [split $rest :] end]
      set inst [patch_inst [string range $rest 0 end-[expr {[string length $pin] + 1}]]]
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "ECO patch: $reference has no net"
      }
      return $net
    }
    port {
      set bterm [$::block findBTerm $rest]
      if {$bterm eq "NULL"} {
        error "ECO patch: no port $rest"
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          return [[$buffer findITerm Y] getNet]
        }
      }
      return $net
    }
    default {
      error "ECO patch: cannot read the net $reference"
    }
  }
}

proc patch_removable {inst} {
  if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
    return 0
  }
  return [expr {![regexp {^(DFF|SDF|ICG|DLL|DHL|TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]}]
}

proc patch_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc apply_patch {file} {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle

  # CELLS AND PINS
  set created {}
  set endpoints {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch [lindex $words 0] {
      cell {
        lassign $words - name master_name
        set master [$::db findMaster $master_name]
        if {$master eq "NULL"} {
          error "ECO patch: no master $master_name"
        }
        lappend created [odb::dbInst_create $::block $master [patch_name $name]]
      }
      pin {
        lassign $words - name pin reference
        set inst [$::block findInst [patch_name $name]]
        [$inst findITerm $pin] connect [patch_net $reference]
      }
      endpoint {
        lappend endpoints [lrange $words 1 end]
      }
      "" {}
      default {
        error "ECO patch: cannot read '$line'"
      }
    }
  }

  # END POINTS
  # Freed nets go by name, since a net can be reached twice and is gone after
  # the first visit.
  set freed {}
  foreach entry $endpoints {
    lassign $entry name pin reference
    set iterm [[patch_inst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net $reference]
    if {$old ne "NULL"} {
      lappend freed [$old getName]
    }
  }

  # DEAD CELLS
  set removed {}
  while {[llength $freed] > 0} {
    set net [$::block findNet [lindex $freed end]]
    set freed [lrange $freed 0 end-1]
    if {$net eq "NULL" || [patch_loads $net] > 0} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "NULL" && [patch_removable $driver]} {
      set live 0
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [patch_loads [$iterm getNet]] > 0} {
          set live 1
        }
      }
      if {!$live} {
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend freed [[$iterm getNet] getName]
          }
        }
        lappend removed "[$driver getName] [[$driver getMaster] getName]"
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }

  # START PLACES
  # Each new cell moves to the weighted mean of the nets it connects to, each
  # net at the centre of its other pins, a few rounds over the new cells. A
  # net of many pins, such as the start of an access, says little about where
  # one of its cells belongs, so its weight falls with its size.
  set new_names {}
  foreach inst $created {
    dict set new_names [$inst getName] 1
  }
  set core [$::block getCoreArea]
  set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  foreach inst $created {
    set place($inst) $middle
  }
  for {set round 0} {$round < 12} {incr round} {
    foreach inst $created {
      set sum_x 0.0
      set sum_y 0.0
      set weights 0.0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        set net_x 0.0
        set net_y 0.0
        set pins 0
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          if {[dict exists $new_names [$other_inst getName]]} {
            lassign $place($other_inst) x y
          } else {
            lassign [$other_inst getLocation] x y
          }
          set net_x [expr {$net_x + $x}]
          set net_y [expr {$net_y + $y}]
          incr pins
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          set net_x [expr {$net_x + [$box xMin]}]
          set net_y [expr {$net_y + [$box yMin]}]
          incr pins
        }
        if {$pins == 0} {
          continue
        }
        set weight [expr {$pins <= 4 ? 1.0 : 4.0 / $pins}]
        set sum_x [expr {$sum_x + $weight * $net_x / $pins}]
        set sum_y [expr {$sum_y + $weight * $net_y / $pins}]
        set weights [expr {$weights + $weight}]
      }
      if {$weights > 0} {
        set place($inst) [list [expr {int($sum_x / $weights)}] [expr {int($sum_y / $weights)}]]
      }
    }
  }
  foreach inst $created {
    lassign $place($inst) x y
    $inst setLocation [expr {max([$core xMin], min($x, [$core xMax] - 2000))}] \
      [expr {max([$core yMin], min($y, [$core yMax] - 2000))}]
    $inst setPlacementStatus PLACED
  }

  puts [format "ECO patch: %d cells added, %d end points moved to new cones, %d cells removed" \
    [llength $created] [llength $endpoints] [llength $removed]]
  return [list $created $removed]
}
