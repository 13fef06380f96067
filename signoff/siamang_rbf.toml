include = "signoff/siamang_rbf.limits.toml"
design = "design.json"

# FILES
[files]
synth = "build/syn/siamang_rbf.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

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
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets high in shift, and the chains pass the synchronizer stages as plain shift flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_toggle", "u_regs.acknowledge_toggle"]
reason = "request and acknowledge toggles of the register handshake, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_address", "u_apb.request_data", "u_regs.response_data", "u_regs.response_error"]
reason = "access words held steady while the toggle that qualifies them is in flight"
