include = "signoff/vsc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/vsc.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/vsc_sram_fault_pkg.sv", "tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/vsc_sram_fault_pkg.sv", "tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/vsc_sram_fault_pkg.sv", "tb/models/fakeram7_64x256.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift_comp"
sdc = ["constraints/shift_comp.sdc"]

[[mode]]
name = "shift_bypass"
sdc = ["constraints/shift_bypass.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
