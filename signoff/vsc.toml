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

# PORTS AND CLOCKS OUTSIDE THE LOCKED BUDGETS
# The ring and test clocks carry the core clock's uncertainty.
[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.022]

# In the shift modes every port is strobed by the tester at 100 MHz.
[[timing.port]]
name = "*"
modes = ["shift_comp", "shift_bypass"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clocks, resets, straps and test controls.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# COVERAGE
[[coverage.exclude]]
module = "vsc_ckpt"
text = ["if (wait_count != 4'd15)"]
reason = "at 64 bins a bank has written its dump words and shows empty before the wait count reaches its limit, which only more bins per bank can reach"

[[coverage.exclude]]
module = "vsc_ckpt"
text = ["default: begin"]
reason = "the state register holds only the encoded states, so no input reaches the default arm"

[[coverage.exclude]]
module = "vsc_input"
text = ["if (transfer & (occupancy == 2'd2))"]
reason = "prim_ready is registered and low whenever the buffer will hold two entries, so no transfer meets a full buffer; the arm is kept as a guard"
