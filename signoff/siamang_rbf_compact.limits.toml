kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 1.5, fakeram7_64x28 = 0.3 }

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# PORT BUDGETS
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "psum_in_*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "psum_out_*"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "line_start"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# THROUGHPUT AND CASCADE LATENCY
[[goal]]
figure = "bench_beam_sums_per_sample"
min = 4.0

# The compact layout keeps the release latency in cycles, so a cascade can mix slices
[[goal]]
figure = "bench_psum_latency_cycles"
min = 2
max = 2

# OUTLINE
# Bounding box of the rectangular die, about 1.6:1, from 65% starting utilization
[[goal]]
figure = "die_area_um2"
max = 24600

# POWER
# The derivative's goals on the sustained workload; the cells' goal does not rest on the SRAM views
[[goal]]
figure = "standard_cell_power_mw"
value = "sequential_power_mw + clock_power_mw + combinational_power_mw"
max = 14.0

[[goal]]
figure = "power_mw"
max = 35.0
