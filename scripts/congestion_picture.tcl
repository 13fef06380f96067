source [file dirname [info script]]/../flow/config.tcl

# GLOBAL ROUTE
# The tree stage's layout is routed globally as the routing stage does it,
# and the congestion map is drawn over the layout without the supply straps.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CONGESTION_DEF)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -verbose

foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
save_image -width 900 -display_option {{Heat Maps/Routing Congestion} true} $::env(CONGESTION_PNG)
puts "Congestion: $::env(CONGESTION_PNG)"
