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
