kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram7_128x64 = 1.0
macro_mw.fakeram7_64x256 = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "mbist"]
period_ns = 0.740
uncertainty_ns = [0.010, 0.022]

[[timing.clock]]
name = "core_clk"
modes = ["shift_comp", "shift_bypass"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.022]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "capture", "mbist"]
period_ns = 5.0

[[timing.clock]]
name = "tck"
modes = ["func", "capture", "mbist"]
period_ns = 20.0

[[timing.clock]]
name = "*"
modes = ["shift_comp", "shift_bypass"]
period_ns = 10.0

[[timing.port]]
name = "prim_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "preempt_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tap_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift_comp", "shift_bypass"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_throughput_ppc"
min = 0.9

[[goal]]
figure = "bench_latency_cycles"
max = 6

[[goal]]
figure = "die_area_um2"
max = 39400
