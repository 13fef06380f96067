# CLOCKS
# A speed grade sets clk_period before it reads this file.
if {![info exists clk_period]} {
    set clk_period 1000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds scan_en low, which also leaves every clock gate under its own enable.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist at the typical corner only, so their delays and setup checks get twice the margin. An early
# check derate below 1 would shrink their hold times, so none is set.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set apb_arrival [at_mean_arrival apb_clk]

# Stream ingress
set ingress [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tdest[*]}]
set_input_delay {*}$core_arrival -max 500 $ingress
set_input_delay {*}$core_arrival -min 0 $ingress
set_output_delay {*}$core_arrival -max 500 [get_ports s_axis_tready]
set_output_delay {*}$core_arrival -min 0 [get_ports s_axis_tready]

# Cascade
set upstream [get_ports {psum_in_valid psum_in_data[*] psum_in_beam[*]}]
set_input_delay {*}$core_arrival -max 400 $upstream
set_input_delay {*}$core_arrival -min 0 $upstream
set downstream [get_ports {psum_out_valid psum_out_data[*] psum_out_beam[*]}]
set_output_delay {*}$core_arrival -max 400 $downstream
set_output_delay {*}$core_arrival -min 0 $downstream

# Line start
set_input_delay {*}$core_arrival -max 550 [get_ports line_start]
set_input_delay {*}$core_arrival -min 0 [get_ports line_start]

# Register interface
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_arrival -max 4000 $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_arrival -max 4000 $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs

# Scan
set_input_delay {*}$core_arrival -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$core_arrival -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_arrival -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {scan_out[*]}]

# ASYNCHRONOUS INPUTS
# rst_n and apb_rst_n reach only the first stages of their reset synchronizers. The wire from the pin, which has an
# unclocked input delay of 0, is bounded to one core period, and hold is skipped because the pins have no timing
# relation to either clock.
set crossing_bound $clk_period
set_input_delay 0 [get_ports {rst_n apb_rst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# CLOCK CROSSINGS
# The register handshake passes request and acknowledge toggles through two-flop synchronizers, and holds address, data,
# read data and error while a toggle is in flight. Bound every path between the two clocks to one core period, so that
# a held word has settled before its toggle can leave the first synchronizer stage, and skip hold, because the clocks
# have no phase relation.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
