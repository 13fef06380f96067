source [file dirname [info script]]/lowpower.tcl

# SPARE CELLS
# One cluster for about every 30 by 30 um of core. A cluster holds the gates
# for a term of a decode, a register bit with its load mux (AO22 and an
# inverter, since the library has no mux) and delay for setup and hold repair.
set spare_clusters 1
set spare_pitch 30.0
set spare_search 6.0                    ;# um from the grid point searched for a free span
set spare_clock clk
set spare_mix {
  flop     SDFHx1_ASAP7_75t_R   2
  tie_low  TIELOx1_ASAP7_75t_R  1
  tie_high TIEHIx1_ASAP7_75t_R  1
  nand     NAND2xp5_ASAP7_75t_R 1
  nor      NOR2xp33_ASAP7_75t_R 1
  and      AND2x2_ASAP7_75t_R   1
  or       OR2x2_ASAP7_75t_R    1
  inverter INVx1_ASAP7_75t_R    2
  and_or   AO21x1_ASAP7_75t_R   1
  or_and   OA21x2_ASAP7_75t_R   1
  mux      AO22x1_ASAP7_75t_R   1
  buffer   BUFx4_ASAP7_75t_R    1
  delay    HB1xp67_ASAP7_75t_R  2
}
