include = "signoff/u3a.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/u3a.v"
def = "build/flow/final/u3a.def"
gds = "build/flow/final/u3a.gds"

# modes

[[mode]]
name = "func_gen2x2"
sdc = ["constraints/func_gen2x2.sdc"]

[[mode]]
name = "func_gen2x1"
sdc = ["constraints/func_gen2x1.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# macros

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are inserted by the layout flow after synthesis"
