# CLOCKS
# The tester drives both clocks at the shift rate in phase, so paths between them are timed like any other.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode holds scan_en high, which selects the chains and forces every clock gate open.
set_case_analysis 1 [get_ports scan_en]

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
# The tester drives and samples every pin at the register interface's rate, so each port gets its 4000 ps.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set apb_arrival [at_mean_arrival apb_clk]
set tester_budget 4000

# Core ports
set core_inputs [get_ports -filter "direction == input" {s_axis_* psum_in_* line_start scan_in*}]
set_input_delay {*}$core_arrival -max $tester_budget $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set core_outputs [get_ports -filter "direction == output" {s_axis_* psum_out_* scan_out*}]
set_output_delay {*}$core_arrival -max $tester_budget $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# Register interface
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_arrival -max $tester_budget $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_arrival -max $tester_budget $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs

# ASYNCHRONOUS INPUTS
# rst_n and apb_rst_n reach only the first stages of their reset synchronizers. The wire from the pin, which has an
# unclocked input delay of 0, is bounded to 1000 ps as in functional mode, and hold is skipped because the tester sets
# them apart from the shift clocks.
set_input_delay 0 [get_ports {rst_n apb_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]
