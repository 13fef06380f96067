source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/corners.tcl

set corners {slow fast}
read_corner_views $corners
read_db $::env(RESULTS_DIR)/6_eco.odb
set ::clock_tree_built 1
set scenes [read_mode_constraints $corners]
source $platform_dir/setRC.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# FINAL DATABASE
# Both are written before extraction, which drops the router's patches.
write_db $results/7_final.odb
write_def $results/7_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $results/7_final.v

# PARASITICS
# ASAP7 has one set of extraction rules, so the slow and the fast SPEF hold
# the same values under their corner's name.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $corners {
  write_spef $results/7_final_$corner.spef
}
read_spef $results/7_final_slow.spef

# SIGN-OFF ESTIMATE
report_corner_slack "Finish: extracted" $scenes
report_clock_skew > $reports/7_final_skew.rpt
foreach corner $corners {
  report_clock_latency -scenes $corner >> $reports/7_final_skew.rpt
  report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/7_final_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 > $reports/7_final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_final_electrical.rpt
report_design_area
