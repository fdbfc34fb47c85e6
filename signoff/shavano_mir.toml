include = "signoff/shavano_mir.limits.toml"
design = "design.json"

[files]
synth = "build/shavano_mir/synth/shavano_mir.v"
def   = "build/shavano_mir/final/shavano_mir.def"
gds   = "build/shavano_mir/final/shavano_mir.gds"

[[mode]]
name = "func"
sdc  = ["constraints/shavano_mir_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shavano_mir_shift.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/sram/fakeram7_256x34.sv"]

# Scan ports in functional mode, where the chains hold still
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Scan shift: every port is driven and strobed by the tester at 10 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
