# INPUTS
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count 4

# LIBRARIES
# The first file sets the units, so a standard-cell library (ps, fF) leads and the SRAM views (ns, pF) come last.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_64x28.lib]

# CELL CHOICE
# The platform's own bars on the fractional sizes stay, and scan flops are swapped in after the floorplan. Flops are
# limited to the rising-edge DFFHQN sizes, whose scan twins are the SDFH cells; DFFHQx4 has no twin.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*]

# REGISTERS
# Registers keep the names and values of the RTL, so that the sign-off's register comparison can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n apb_rst_n}

# A choice whose arms agree gives that value in a four-state simulation of the RTL even while its select is still
# unknown after reset. Build the netlist so that its own simulation shows the same values.
set_design_rules -needed_arms

# DESIGN
read_rtl -top siamang_rbf -ignore_assertions $rtl_files
link_design siamang_rbf

# CONSTRAINTS
# A grade's constraints set its period and read the base file from their own folder.
read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc_file] $sdc_file

# The clock gates are instances of the kit's cell, and one that is always enabled would otherwise go.
set_dont_touch [get_cells -hierarchical *u_icg]

# CLOCK GATING
# The low-power derivative turns load enables of eight bits or more into gates of the kit's ICG cell. Without
# -max_bits the tool split the sets by drive and left 4 to 8 flops a gate (392 gates); with it every gate clocks
# 8 to 52 (175 gates for the same 2,396 bits).
if {[info exists env(SYNTH_CLOCK_GATING)] && $env(SYNTH_CLOCK_GATING)} {
    set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8 -max_bits 64
}

# SYNTHESIS
# Synthesis times paths 5% longer than the constraints' derate, to leave room for what placement and the clock tree
# add. On this design the margin cost no area.
set_layout_estimate -figures {derate 0.05}
synthesize -effort high -stages $out_dir/stages

# NETLIST
write_netlist $out_dir/siamang_rbf.v
write_register_record $out_dir/registers.tsv

# REPORTS
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 10 -format end > $out_dir/worst_endpoints.txt
report_checks -path_count 10 > $out_dir/worst_paths.txt
report_check_types > $out_dir/design_rules.txt

# Vt mix and buffers
set flavours [dict create LVT 0 RVT 0 SLVT 0 macros 0]
set buffers 0
set inverters 0
set total 0
foreach cell [get_cells *] {
    incr total
    switch -glob -- [get_property $cell ref_name] {
        *_ASAP7_75t_L { dict incr flavours LVT }
        *_ASAP7_75t_R { dict incr flavours RVT }
        *_ASAP7_75t_SL { dict incr flavours SLVT }
        default { dict incr flavours macros }
    }
    if {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[get_property $cell is_inverter]} {
        incr inverters
    }
}
set mix [open $out_dir/vt_mix.txt w]
puts $mix [format "%-12s %8s %7s" cells count share]
dict for {flavour count} $flavours {
    puts $mix [format "%-12s %8d %6.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts $mix [format "%-12s %8d" total $total]
puts $mix [format "%-12s %8d" buffers $buffers]
puts $mix [format "%-12s %8d" inverters $inverters]
puts $mix [format "%-12s %8d" unbuffered [expr {$total - $buffers}]]
close $mix
