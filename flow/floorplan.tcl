source [file dirname [info script]]/config.tcl

# READ DESIGN
read_views
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# STARTING UTILIZATION
# The outline is fixed, so the netlist only reports how full it starts: cells
# with the scan flops swapped in, and the macros, over the L-shaped core.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flop_count 0
array set twin_of $scan_pairs
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_(.*)$} [$master getName] -> flop vt]} {
    set twin [$db findMaster $twin_of($flop)_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
    incr flop_count
  }
}

# OUTLINE
# A rectangle's width follows from the starting utilization of its fixed core
# height, with the spare clusters counted at one for each square of the spare
# pitch.
if {$outline eq "rectangle"} {
  set spare_area 0.0
  set clusters 0
  if {$spare_clusters} {
    set cluster_area 0.0
    foreach {role master count} $spare_mix {
      set cluster_area [expr {$cluster_area + $count * [master_area [$db findMaster $master]]}]
    }
    set core_width 0.0
    for {set pass 0} {$pass < 3} {incr pass} {
      set clusters [expr {round($core_width * $core_height / $spare_pitch / $spare_pitch)}]
      set spare_area [expr {$clusters * $cluster_area}]
      set core_width [snap_up [expr {($cell_area + $scan_growth + $spare_area + $macro_area) / $core_utilization \
        / $core_height}] $macro_x_step]
    }
  }
  set die_width [expr {$core_width + 2 * $die_margin_x}]
  set die_height [expr {$core_height + 2 * $die_margin_y}]
}
set core_x0 $die_margin_x
set core_y0 $die_margin_y
set die_x1 $die_width
set die_y1 $die_height
set core_x1 [expr {$die_x1 - $die_margin_x}]
set core_y1 [expr {$die_y1 - $die_margin_y}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "Floorplan: cells %.1f um2 (%d flops, scan growth %.1f um2), macros %.1f um2" \
  $cell_area $flop_count $scan_growth $macro_area]
if {$outline eq "rectangle"} {
  set mid_x [expr {($core_x0 + $core_x1) / 2}]
  set mid_y [expr {($core_y0 + $core_y1) / 2}]
  set core_area [expr {$core_width * $core_height}]
  set start [expr {100 * ($cell_area + $scan_growth + $spare_area + $macro_area) / $core_area}]
  puts [format "Floorplan: spares %.1f um2 (%d clusters), rectangular core %.1f um2 of %.3f x %.3f um, starting at %.1f %%" \
    $spare_area $clusters $core_area $core_width $core_height $start]
  puts [format "Floorplan: die %.3f x %.3f um, %.1f um2 against a limit of %.0f um2" \
    $die_x1 $die_y1 [expr {$die_x1 * $die_y1}] $die_area_limit]
  if {$die_x1 * $die_y1 > $die_area_limit} {
    puts "Floorplan: the die is over its area limit"
  }
} else {
  set mid_x $notch_x
  set mid_y $notch_y
  set l_area [expr {$core_width * $core_height - ($core_x1 - $mid_x) * ($core_y1 - $mid_y)}]
  set start [expr {100 * ($cell_area + $scan_growth + $macro_area) / $l_area}]
  puts [format "Floorplan: L core %.1f um2 of a %.3f x %.3f um box, starting at %.1f %%" \
    $l_area $core_width $core_height $start]
}
lassign $utilization_band band_low band_high
if {$start < $band_low || $start > $band_high} {
  error [format "the netlist starts the fixed outline at %.1f %%, outside %s to %s %%" $start $band_low $band_high]
}

# Bank pins land on M4 tracks only if an upright bank starts on a multiple of
# 0.048 um and a flipped one 0.024 um off it. The core starts 4 rows up and is
# a whole number of 8-row steps tall plus 4 rows, which gives both flush edges
# that.
set bank_master [$db findMaster fakeram_256x64]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set bank_pitch [snap_up $bank_width $macro_x_step]
set arm_macro_span [expr {4 * $bank_pitch + 2 * $bank_channel}]
set row_width [expr {$outline eq "rectangle" ? $core_width : $mid_x - $core_x0}]
if {$row_width < $arm_macro_span + $tap_row_least + $macro_halo_x} {
  error "a bank row of the outline is too narrow for four banks"
}
set rows_over [expr {($core_height - $macro_grid / 2) / $macro_grid}]
if {abs($rows_over - round($rows_over)) > 1e-6} {
  error "the core height puts the north banks off the M4 tracks"
}

# DIE AND ROWS
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# NOTCH
# The notch starts on a row boundary, so every row lies wholly below it or
# beside it. The row just below it ends at the notch too, or its rail would
# run along the south edge inside the notch.
set row_site [[lindex [$block getRows] 0] getSite]
set row_height [um [$row_site getHeight]]
set site_width [um [$row_site getWidth]]
if {$outline ne "rectangle"} {
  if {abs(($mid_y - $core_y0) / $row_height - round(($mid_y - $core_y0) / $row_height)) > 1e-6} {
    error "the notch corner lies off a row boundary"
  }

  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMax]] < $mid_y - 1e-6} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set origin_x [$box xMin]
    set origin_y [$box yMin]
    set sites [expr {int(round(($mid_x - [um $origin_x]) / $site_width))}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites [$site getWidth]
  }

  create_blockage -region [list $mid_x $mid_y $die_x1 $die_y1]
  foreach layer_name $notch_layers {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer_name] \
      [expr {round($mid_x * $dbu)}] [expr {round($mid_y * $dbu)}] \
      [expr {round($die_x1 * $dbu)}] [expr {round($die_y1 * $dbu)}]
  }
}

# BANKS BY LANE
set banks {}
set window_ram {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      if {![regexp {lane[^0-9]*([0-9]+)} [$inst getName] -> lane]} {
        error "bank [$inst getName] names no lane"
      }
      lappend banks [list $lane $inst]
    }
    fakeram7_64x28 {
      lappend window_ram $inst
    }
  }
}
set banks [lsort -integer -index 0 $banks]
if {[lmap entry $banks {lindex $entry 0}] ne {0 1 2 3 4 5 6 7} || [llength $window_ram] != 1} {
  error "expected banks of lanes 0 to 7 and one window memory"
}

proc place_memory {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus LOCKED
}

if {$outline eq "rectangle"} {
  # BANK ROWS
  # Banks 0 to 3 flush north and 4 to 7 flush south, each row as two facing
  # pairs flush with the west and east edges, oriented as in the L's arms so
  # that every rd_out faces the middle band.
  set channel $bank_channel
  set pair_width [expr {2 * $bank_pitch + $channel}]
  set upper_y [expr {$core_y1 - $bank_height}]
  set lower_y $core_y0
  set east_x0 [expr {$core_x1 - $pair_width}]
  set pair_x0 [list $core_x0 $core_x0 $east_x0 $east_x0 $core_x0 $core_x0 $east_x0 $east_x0]
  foreach lane {0 1 2 3 4 5 6 7} orient {MY R0 MY R0 R180 MX R180 MX} {
    set offset [expr {$lane % 2 ? $bank_pitch + $channel : 0}]
    set y [expr {$lane < 4 ? $upper_y : $lower_y}]
    place_memory [lindex $banks $lane 1] [expr {[lindex $pair_x0 $lane] + $offset}] $y $orient
  }
  set gap_x0 [expr {$core_x0 + $pair_width}]
  set gap_x1 $east_x0

  # WINDOW MEMORY
  # Flush south in the gap between the south pairs, toward its east end, with
  # its pins facing west to the weight engine and the middle of the die.
  set window_master [[lindex $window_ram 0] getMaster]
  set window_x [expr {$gap_x1 - $window_offset - [snap_up [um [$window_master getWidth]] $macro_x_step]}]
  place_memory $window_ram $window_x $core_y0 R0

  # CHANNEL KEEP-OUTS
  foreach x0 [list [expr {$core_x0 + $bank_pitch}] [expr {$east_x0 + $bank_pitch}]] {
    foreach y0 [list $upper_y $lower_y] {
      create_blockage -region [list $x0 $y0 [expr {$x0 + $channel}] [expr {$y0 + $bank_height}]] \
        -max_density $channel_density
    }
  }
} else {
  # UPPER ARM
  # Banks 0 to 3 from the west edge, flush north. In each pair the west bank is
  # mirrored so that both pin edges face the channel between them. A strip left
  # over toward the notch that is too narrow for taps goes into the channels.
  set quarter_width [expr {$mid_x - $core_x0}]
  set spare [expr {$quarter_width - $arm_macro_span}]
  set channel $bank_channel
  if {$spare < $tap_row_least + $macro_halo_x - 1e-6} {
    set channel [expr {$bank_channel + floor($spare / 2 / $macro_x_step) * $macro_x_step}]
  }
  set pair_width [expr {2 * $bank_pitch + $channel}]
  set upper_y [expr {$core_y1 - $bank_height}]
  set lower_y $core_y0
  foreach {lane orient offset} [list 0 MY 0 1 R0 [expr {$bank_pitch + $channel}] \
                                     2 MY $pair_width 3 R0 [expr {$pair_width + $bank_pitch + $channel}]] {
    place_memory [lindex $banks $lane 1] [expr {$core_x0 + $offset}] $upper_y $orient
  }

  # LOWER ARM
  # Banks 4 to 7 end flush with the east edge, flush south, turned so that rd_out
  # faces north.
  set lower_x0 [expr {$core_x1 - 2 * $pair_width}]
  foreach {lane orient offset} [list 4 R180 0 5 MX [expr {$bank_pitch + $channel}] \
                                     6 R180 $pair_width 7 MX [expr {$pair_width + $bank_pitch + $channel}]] {
    place_memory [lindex $banks $lane 1] [expr {$lower_x0 + $offset}] $lower_y $orient
  }

  # WINDOW MEMORY
  # Flush south in the corner quarter, a third of the way in from the west,
  # turned so that its pins and rd_out face the weight engine toward the inner
  # corner.
  set window_x [expr {$core_x0 + floor($quarter_width / 3 / $macro_x_step) * $macro_x_step}]
  place_memory $window_ram $window_x $core_y0 R180

  # CHANNEL KEEP-OUTS
  # The bank channels carry the pins of two banks each, so their density is capped.
  foreach x0 [list [expr {$core_x0 + $bank_pitch}] [expr {$core_x0 + $pair_width + $bank_pitch}]] {
    create_blockage -region [list $x0 $upper_y [expr {$x0 + $channel}] $core_y1] -max_density $channel_density
  }
  foreach x0 [list [expr {$lower_x0 + $bank_pitch}] [expr {$lower_x0 + $pair_width + $bank_pitch}]] {
    create_blockage -region [list $x0 $lower_y [expr {$x0 + $channel}] [expr {$lower_y + $bank_height}]] \
      -max_density $channel_density
  }
}

# TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $tap_row_least

# PINS ON THE NOTCH
# The notch edges lie inside the die box, where the pin placer does not go, so
# the stream pins are set one by one from the inner corner outward, on the
# west edge up to the bank halo and the rest on the south edge. Each sits on a
# track of its layer and a track clear of the supply metal that the grid will
# lay there: the M5 straps, and on M4 the via pads where the straps meet the
# rails.
proc port_names {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc track_grid {layer_name} {
  set grid [$::block findTrackGrid [[$::db getTech] findLayer $layer_name]]
  set layer [[$::db getTech] findLayer $layer_name]
  set tracks [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
  return [list [um [lindex $tracks 0]] [um [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]]
}

proc next_track {value layer_name} {
  lassign [track_grid $layer_name] origin pitch
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-9) * $pitch}]
}

lassign $strap_m5 strap_width strap_spacing strap_pitch strap_offset
set strap_centers {}
for {set x [expr {$core_x0 + $strap_offset}]} {$x < $core_x1} {set x [expr {$x + $strap_pitch}]} {
  lappend strap_centers $x [expr {$x + $strap_width + $strap_spacing}]
}
set via_pad_x 0.052
set via_pad_y 0.012

proc near {low high other_low other_high} {
  return [expr {$low < $other_high + $::pin_clearance && $other_low < $high + $::pin_clearance}]
}

proc clear_of_supply {layer_name x0 y0 x1 y1} {
  foreach center $::strap_centers {
    if {$layer_name eq "M5"} {
      if {[near $x0 $x1 [expr {$center - $::strap_width / 2}] [expr {$center + $::strap_width / 2}]]} {
        return 0
      }
      continue
    }
    if {![near $x0 $x1 [expr {$center - $::via_pad_x}] [expr {$center + $::via_pad_x}]]} {
      continue
    }
    set rail [expr {$::core_y0 + round(($y0 + $y1) / 2 / $::row_height - $::core_y0 / $::row_height) * $::row_height}]
    foreach rail_y [list [expr {$rail - $::row_height}] $rail [expr {$rail + $::row_height}]] {
      if {[near $y0 $y1 [expr {$rail_y - $::via_pad_y}] [expr {$rail_y + $::via_pad_y}]]} {
        return 0
      }
    }
  }
  return 1
}

if {$outline eq "rectangle"} {
  # PINS BY EDGE
  # Stream and scan pins on the north edge between the north pairs, the
  # cascade on the west and east edges at the middle band, and the APB, the
  # line strobe, the clocks and the resets on the south edge west of the
  # window memory.
  set clock_x [next_track $mid_x M5]
  place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary

  set edge_x0 [expr {$gap_x0 + $macro_halo_x + 1.0}]
  set edge_x1 [expr {$gap_x1 - $macro_halo_x - 1.0}]
  set stream_x1 [expr {$edge_x0 + $stream_pin_share * ($edge_x1 - $edge_x0)}]
  set band_y0 [expr {$lower_y + $bank_height + $macro_halo_y + 1.0}]
  set band_y1 [expr {$upper_y - $macro_halo_y - 1.0}]
  set_io_pin_constraint -pin_names [port_names {s_axis_*}] -region top:$edge_x0-$stream_x1
  set_io_pin_constraint -pin_names [port_names {scan_*}] -region top:[expr {$stream_x1 + 1.0}]-$edge_x1
  set_io_pin_constraint -pin_names [port_names {psum_in_*}] -region left:$band_y0-$band_y1
  set_io_pin_constraint -pin_names [port_names {psum_out_*}] -region right:$band_y0-$band_y1
  set_io_pin_constraint -pin_names [concat [port_names {apb_*}] {line_start rst_n}] \
    -region bottom:$edge_x0-[expr {$clock_x - 2}]
  place_pins -hor_layers M4 -ver_layers M5
} else {
  set pin_depth 0.4
  set pin_width 0.024
  set pin_gap 0.144                  ;# wide-metal spacing to the notch obstruction
  set stream_pins [concat {s_axis_tvalid s_axis_tready} [port_names {s_axis_tdest*}] [port_names {s_axis_tdata*}]]
  set west_room [expr {int(($upper_y - $macro_halo_y - $mid_y) / $pin_step) - 3}]
  set west_count [expr {min($west_room, [llength $stream_pins] / 2)}]
  set stream_west [lrange $stream_pins 0 [expr {$west_count - 1}]]
  set stream_south [lrange $stream_pins $west_count end]
  lassign [track_grid M4] m4_origin m4_pitch
  lassign [track_grid M5] m5_origin m5_pitch

  set x1 [expr {$mid_x - $pin_gap}]
  set x0 [expr {$x1 - $pin_depth}]
  set y [next_track [expr {$mid_y + 2 * $pin_step}] M4]
  foreach name $stream_west {
    while {![clear_of_supply M4 $x0 [expr {$y - $pin_width / 2}] $x1 [expr {$y + $pin_width / 2}]]} {
      set y [expr {$y + $m4_pitch}]
    }
    if {$y > $upper_y - $macro_halo_y} {
      error "no room on the notch's west edge for $name"
    }
    place_pin -pin_name $name -layer M4 -location [list [expr {($x0 + $x1) / 2}] $y] -pin_size [list $pin_depth $pin_width]
    set y [expr {$y + $pin_step}]
  }

  set y1 [expr {$mid_y - $pin_gap}]
  set y0 [expr {$y1 - $pin_depth}]
  set x [next_track [expr {$mid_x + 2 * $pin_step}] M5]
  foreach name $stream_south {
    while {![clear_of_supply M5 [expr {$x - $pin_width / 2}] $y0 [expr {$x + $pin_width / 2}] $y1]} {
      set x [expr {$x + $m5_pitch}]
    }
    place_pin -pin_name $name -layer M5 -location [list $x [expr {($y0 + $y1) / 2}]] -pin_size [list $pin_width $pin_depth]
    set x [expr {$x + $pin_step}]
  }

  # PINS ON THE DIE EDGES
  set clock_x [expr {$mid_x - 4.0}]
  place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary

  set_io_pin_constraint -pin_names [port_names {psum_in_*}] -region left:$core_y0-[expr {$mid_y - 2}]
  set_io_pin_constraint -pin_names [port_names {psum_out_*}] \
    -region right:[expr {$core_y0 + $bank_height + 2}]-[expr {$mid_y - 2}]
  set_io_pin_constraint -pin_names [concat [port_names {apb_*}] {line_start rst_n}] \
    -region bottom:$core_x0-[expr {$clock_x - 2}]
  set_io_pin_constraint -pin_names [port_names {scan_*}] -region top:$core_x0-[expr {$mid_x - 2}]
  place_pins -hor_layers M4 -ver_layers M5 \
    -exclude top:$mid_x-$die_x1 -exclude right:$mid_y-$die_y1
}

# RELEASE PINS
# A speed grade keeps the pins of release 1.0, so that either grade's abstract
# fits the chip's floorplan. The pin placer follows the netlist, so each pin is
# moved to the place that the release's pin list gives it.
if {[info exists ::env(FLOORPLAN_PINS)] && $::env(FLOORPLAN_PINS) ne ""} {
  set moved 0
  set pin_list [open $::env(FLOORPLAN_PINS)]
  foreach line [split [read $pin_list] "\n"] {
    if {[string match "#*" $line] || [llength $line] != 6} {
      continue
    }
    lassign $line name layer x0 y0 x1 y1
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin $name of $::env(FLOORPLAN_PINS) is not a port of the design"
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr moved
  }
  close $pin_list
  puts "Floorplan: $moved pins placed from $::env(FLOORPLAN_PINS)"
}

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

# PIN LIST
# Later stages must leave every pin where it is now, which the floorplan
# check holds them to.
file mkdir $::env(REPORTS_DIR)
set listing [open $::env(REPORTS_DIR)/1_floorplan_pins.txt w]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $listing [format "%s %s %.3f %.3f %.3f %.3f" [$bterm getName] [[$box getTechLayer] getName] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
}
close $listing

# REPORT
set tap_count [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $tap_master]]
if {$outline eq "rectangle"} {
  puts [format "Floorplan: die %.3f x %.3f um, rectangle, %d rows, %d taps" $die_x1 $die_y1 \
    [llength [$block getRows]] $tap_count]
} else {
  puts [format "Floorplan: die %.3f x %.3f um, notch from (%.3f, %.3f), %d rows, %d taps" \
    $die_x1 $die_y1 $mid_x $mid_y [llength [$block getRows]] $tap_count]
}
foreach entry $banks {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  puts [format "Floorplan: bank %d %s at (%.3f, %.3f) %s" [lindex $entry 0] [$inst getName] \
    [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
}

write_db $::env(RESULTS_DIR)/1_floorplan.odb
