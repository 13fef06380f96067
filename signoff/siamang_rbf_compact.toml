include = "signoff/siamang_rbf_compact.limits.toml"
design = "build/compact/src/design.json"

# Every step gets four times its default time, so that the RTL comparison
# proves the focus, interpolation and adder-tree registers.
patience = 4

# FILES
[files]
synth = "build/compact/syn/siamang_rbf.v"
def = "build/pnr_compact/final.def"
gds = "build/pnr_compact/final.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORT DRIVERS, LOADS AND TEST BUDGETS
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-stage synchronizer in its own clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_toggle", "u_regs.acknowledge_toggle"]
reason = "request and acknowledge levels of the four-phase register handshake, each into a two-stage synchronizer; the registers keep their release 1.0 names"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_address", "u_apb.request_data", "u_regs.response_data", "u_regs.response_error"]
reason = "access words held steady while the request or acknowledge that qualifies them is high"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into 32 chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch where the scan chain passes from the apb_clk domain to the clk domain"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["psum_out_beam[2]"]
reason = "beam tags run from 0 to NUM_BEAMS - 1 = 3, so the top bit of the 3-bit tag is always 0"

[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]"]
reason = "no register is wider than 16 bits, TDATA bits 63:61 are unused by the stream format, and the slave takes an access in its setup phase, so it needs no apb_penable"
