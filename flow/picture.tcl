source [file dirname [info script]]/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply straps are dropped in this session only, so that the placement
# density under them shows.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

save_image -width 900 -display_option {{Heat Maps/Placement Density} true} $::env(PICTURE_PNG)
