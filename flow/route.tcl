source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/corners.tcl

set corners {slow fast}
read_corner_views $corners
read_db $::env(RESULTS_DIR)/5_cts.odb
set ::clock_tree_built 1
set scenes [read_mode_constraints $corners]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# GLOBAL ROUTE
# A quarter of each layer is held back for the detailed router's pin access,
# as the platform does. Overflow stops the stage here.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $reports/6_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack "Route: global" $scenes

# REPAIR ON GLOBAL ROUTES
# A hold margin just under zero repairs only the ends that miss, without the
# padding that the repair otherwise keeps in hand for the wires to come. The
# ECO stage repairs hold on extracted wires, which needed a fifth of the
# buffers that padding here had added.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin -0.1
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slack "Route: repaired" $scenes

# DETAILED ROUTE
# M1 stays with the cells: router wire on it next to their V0 cuts breaks
# the V0 to M1 width rule of the deck.
detailed_route -output_drc $reports/6_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
puts "Route: [check_antennas -report_file $reports/6_antenna.rpt] antenna violations"

# FILLERS
# Plain fillers only, since decap cells carry M1 that can clash with wires
# laid before them.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_route.odb
