source [file dirname [info script]]/config.tcl

read_views
read_db $::env(RESULTS_DIR)/1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc strap {layer values} {
  lassign $values width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap M5 $strap_m5
strap M6 $strap_m6
strap M7 $strap_m7
strap M8 $strap_m8
strap M9 $strap_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# MACRO GRIDS
# The SRAM supply pins are horizontal M4 bars in every orientation used, so
# the core M5 straps cross them and only the M4 to M5 vias are added here.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_64x28} \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

write_db $::env(RESULTS_DIR)/2_pdn.odb
