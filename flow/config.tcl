# PLATFORM
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x64.lef \
  $platform_dir/lef/fakeram7_64x28.lef]

set slow_libs {}
foreach vt {R L SL} {
  foreach group {AO_%VT_SS_nldm_211120.lib.gz INVBUF_%VT_SS_nldm_220122.lib.gz OA_%VT_SS_nldm_211120.lib.gz
                 SIMPLE_%VT_SS_nldm_211120.lib.gz SEQ_%VT_SS_nldm_220123.lib} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list %VT ${vt}VT] $group]
  }
}
lappend slow_libs $platform_dir/lib/NLDM/fakeram_256x64.lib $platform_dir/lib/NLDM/fakeram7_64x28.lib

set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tie_low_master TIELOx1_ASAP7_75t_R
set lockup_master DLLx1_ASAP7_75t_R
set scan_enable_buffer BUFx4_ASAP7_75t_R

# FLOORPLAN
# The outline was frozen with the RTL: the die, its core box and the notch's
# inner corner are fixed figures that chip integration plans around.
set outline L
set die_width 254.88
set die_height 158.76
set die_margin_x 2.16             ;# 40 sites, 45 M5 tracks
set die_margin_y 1.08             ;# 4 rows
set notch_x 127.44
set notch_y 79.38
set core_utilization 0.52         ;# start at which the outline was derived
set utilization_band {48 56}      ;# percent of the L core at the start of placement
set quarter_limit 0.60
set macro_grid 2.16               ;# common step of rows and of the M4 and M5 tracks
set macro_x_step 0.432            ;# common step of sites and M5 tracks
set bank_channel 20.0
set tap_row_least 14.0
set macro_halo_x 2.16
set macro_halo_y 1.08
set channel_density 60
set tap_distance 20
set pin_step 0.192                ;# 4 tracks on M4 and M5
set pin_clearance 0.048           ;# one track from supply metal on the pin's layer

# ROUTING
set signal_layers M2-M7             ;# M1 carries only cell pins and rails
set clock_layers M4-M7
set notch_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# ECO
set eco_setup_margin 0.0                ;# ps on extracted wires
set eco_hold_margin 2.0

# POWER GRID
set rail_width 0.018
set strap_m5 {0.12 0.072 5.4 0.3}        ;# width spacing pitch offset
set strap_m6 {0.288 0.096 5.4 0.513}
set strap_m7 {0.544 0.544 10.8 2.16}
set strap_m8 {1.6 1.6 21.6 4.32}
set strap_m9 {1.6 1.6 21.6 8.64}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# SCAN
set scan_chains 32
set scan_pairs {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set asynchronous_inputs {rst_n apb_rst_n}
set scan_clock_order {apb_clk clk}      ;# chains run from the APB domain into the core domain
set scan_enable_fanout 24
set scan_stripe 10.8                    ;# height of the stripes that chains follow

# PLACEMENT
set place_density_margin 0.08

# SPARE CELLS
set spare_clusters 0                    ;# clusters of spare cells placed after global placement

# CLOCK TREE
set sram_tap_levels 2                   ;# tree levels between an SRAM's tap and the nearest leaf
set sram_clock_gates 0                  ;# each SRAM is clocked through a gate in its wrapper
set sram_branch 0                       ;# SRAM entries on a branch of their own from the clock port

# CONFIGURATION
# A derivative's settings file, named by LAYOUT_SETTINGS, is read last and
# overrides the release's values.
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}

# READ VIEWS
proc read_views {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}
