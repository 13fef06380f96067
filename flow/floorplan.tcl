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

# AREA FROM THE NETLIST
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

puts [format "Floorplan: cells %.1f um2 (%d flops, scan growth %.1f um2), macros %.1f um2" \
  $cell_area $flop_count $scan_growth $macro_area]

# CORE SIZE
# The L is three quarters of a box whose width is 1.6 times its height, so its
# area is 1.2 H^2. Cells after the scan swap plus macros fill 52 % of it. The
# first netlist gives 7,837 um2 of cells, 1,153 um2 of scan growth and
# 5,706 um2 of macros, so an L of 28,262 um2 and H = 153.5 um. An arm then
# needs 154.4 um (four banks on a 16.85 um pitch, two 20 um channels, a 14 um
# tap strip and a 2.16 um halo, twice over 1.6), which sets the box at
# 247.1 x 154.4 um and the start at 51.3 %.
set placed_area [expr {$cell_area + $scan_growth + $macro_area}]
set l_area [expr {$placed_area / $core_utilization}]
set core_height [expr {sqrt($l_area / (0.75 * $aspect_ratio))}]

set bank_master [$db findMaster fakeram_256x64]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]

# Bank pins land on M4 tracks only if an upright bank starts on a multiple of
# 0.048 um and a flipped one 0.024 um off it. A core that starts 4 rows up and
# is 4 rows over whole steps of 8 rows tall gives both flush edges that.
set bank_pitch [snap_up $bank_width $macro_x_step]
set arm_macro_span [expr {4 * $bank_pitch + 2 * $bank_channel}]
set least_height [expr {2 * ($arm_macro_span + $tap_row_least + $macro_halo_x) / $aspect_ratio}]
if {$core_height < $least_height} {
  puts [format "Floorplan: box raised from %.3f to %.3f um high to fit four banks in an arm" $core_height $least_height]
  set core_height $least_height
}
set half_step [expr {$macro_grid / 2}]
set core_height [expr {$half_step + [snap_up [expr {$core_height - $half_step}] $macro_grid]}]
set core_width [snap_up [expr {$aspect_ratio * $core_height}] [expr {2 * $macro_x_step}]]

puts [format "Floorplan: L core %.1f um2 at %.0f %%, box %.3f x %.3f um" \
  $l_area [expr {100 * $core_utilization}] $core_width $core_height]

# DIE AND ROWS
set core_x0 $die_margin_x
set core_y0 $die_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $die_margin_x}]
set die_y1 [expr {$core_y1 + $die_margin_y}]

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
set mid_x [expr {$core_x0 + $core_width / 2}]
set mid_y [expr {$core_y0 + round($core_height / 2 / $row_height) * $row_height}]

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

# UPPER ARM
# Banks 0 to 3 from the west edge, flush north. In each pair the west bank is
# mirrored so that both pin edges face the channel between them. A strip left
# over toward the notch that is too narrow for taps goes into the channels.
set quarter_width [expr {$core_width / 2}]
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

# TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $tap_row_least

# PINS ON THE NOTCH
# The notch edges lie inside the die box, where the pin placer does not go, so
# the stream pins are set one by one from the inner corner outward, on the
# west edge up to the bank halo and the rest on the south edge.
proc port_names {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

set pin_depth 0.4
set pin_gap 0.144                  ;# wide-metal spacing to the notch obstruction
set stream_pins [concat {s_axis_tvalid s_axis_tready} [port_names {s_axis_tdest*}] [port_names {s_axis_tdata*}]]
set west_room [expr {int(($upper_y - $macro_halo_y - $mid_y) / $pin_step) - 3}]
set west_count [expr {min($west_room, [llength $stream_pins] / 2)}]
set stream_west [lrange $stream_pins 0 [expr {$west_count - 1}]]
set stream_south [lrange $stream_pins $west_count end]
set y [expr {$mid_y + 2 * $pin_step}]
foreach name $stream_west {
  place_pin -pin_name $name -layer M4 -location [list [expr {$mid_x - $pin_gap - $pin_depth / 2}] $y] \
    -pin_size [list $pin_depth 0.024]
  set y [expr {$y + $pin_step}]
}
set x [expr {$mid_x + 2 * $pin_step}]
foreach name $stream_south {
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$mid_y - $pin_gap - $pin_depth / 2}]] \
    -pin_size [list 0.024 $pin_depth]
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

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

# REPORT
puts [format "Floorplan: die %.3f x %.3f um, notch from (%.3f, %.3f), %d rows, %d taps" \
  $die_x1 $die_y1 $mid_x $mid_y [llength [$block getRows]] \
  [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $tap_master]]]
foreach entry $banks {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  puts [format "Floorplan: bank %d %s at (%.3f, %.3f) %s" [lindex $entry 0] [$inst getName] \
    [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
}

write_db $::env(RESULTS_DIR)/1_floorplan.odb
