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

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every burst is INCR of four 16-byte beats, so length, size and type are fixed"

[[allow]]
what = "unread_input"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "OKAY and EXOKAY are both success, so only bit 1 of a response is read"

# CROSSINGS
# Test mode bypasses the reset synchronizers, so scan controls every flop's reset.
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["core_rst_n", "ring_rst_n", "trst_n"]
reason = "test mode passes the reset ports around their synchronizers, and the tester holds them steady through capture"

# The tester does not strobe the scan outputs during capture.
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["u_ring.*"]
to = ["scan_out"]
reason = "a chain that ends in the ring domain reaches the compactor; scan_out is strobed only in the shift modes"

# In the shift modes one tester clock drives all three clock pins and strobes
# the scan outputs.
[[crossing]]
scheme = "other"
modes = ["shift_comp", "shift_bypass"]
from = ["u_ring.*"]
to = ["scan_out"]
reason = "a chain that ends in the ring domain reaches the compactor; in the shift modes the tester's one clock drives ring_clk and core_clk, and the path is timed with both"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stages"]
reason = "core reset port into its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring.u_ring_reset_sync.stages"]
reason = "ring reset port into its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stages[1]", "u_ring.u_ring_reset_sync.stages[1]", "u_tap.u_reset_sync.stages[1]"]
reason = "each domain's synchronized reset is synchronized again, for assertion and release, at the other end of every handshake"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.data_shift", "u_tap.instruction", "u_tap.instruction_shift", "u_tap.state", "u_tap.tdo", "u_tap.u_reset_sync.stages"]
reason = "IEEE 1149.1 resets the TAP controller and instruction register asynchronously by TRST"

[[crossing]]
scheme = "static"
from = ["ring_node_id"]
reason = "strap tied at integration, never changed while the block runs"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.u_core_link.acknowledge", "u_mbist.u_core_link.live", "u_mbist.u_core_link.request", "u_ring.u_core_link.acknowledge", "u_ring.u_core_link.live", "u_ring.u_core_link.request", "u_ring.u_ring_link.acknowledge", "u_ring.u_ring_link.live", "u_ring.u_ring_link.request", "u_tap.u_tap_link.acknowledge", "u_tap.u_tap_link.live", "u_tap.u_tap_link.request"]
reason = "reset request and acknowledge between the two ends of each handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.command_toggle", "u_ring.answer_toggle", "u_ring.status_toggle", "u_ring.status_seen", "u_tap.start_toggle"]
reason = "command, answer, status and MBIST start toggles, four stages each; each chain is cleared while its end of the handshake is not live"
gated_by = ["u_ring.u_ring_link.live", "u_ring.u_ring_link.u_live_sync.later_stages[0]", "u_ring.u_core_link.live", "u_ring.u_core_link.u_live_sync.later_stages[0]", "u_tap.u_tap_link.live", "u_tap.u_tap_link.u_live_sync.later_stages[0]", "u_mbist.u_core_link.live", "u_mbist.u_core_link.u_live_sync.later_stages[0]"]

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.busy", "u_mbist.done", "u_mbist.refused"]
to = ["u_tap.u_status_sync.first_stage"]
reason = "MBIST status levels into the TCK domain; cleared while the TCK end of the handshake is not live"
gated_by = ["u_ring.u_ring_link.live", "u_ring.u_ring_link.u_live_sync.later_stages[0]", "u_ring.u_core_link.live", "u_ring.u_core_link.u_live_sync.later_stages[0]", "u_tap.u_tap_link.live", "u_tap.u_tap_link.u_live_sync.later_stages[0]", "u_mbist.u_core_link.live", "u_mbist.u_core_link.u_live_sync.later_stages[0]"]

[[crossing]]
scheme = "qualified"
from = ["u_ring.cmd_code", "u_ring.cfg_stream_base", "u_ring.cfg_bin_stride", "u_ring.cfg_sync_base", "u_ring.cfg_ckpt_base", "u_ring.cfg_window_x0", "u_ring.cfg_window_y0"]
reason = "command and settings are held from the COMMAND write until the core answers, and taken when the synchronized command toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ring.answer_refused"]
reason = "held until the synchronized answer toggle has been taken"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_levels", "u_ring.status_events", "u_ring.status_sync_count", "u_ring.status_next_index"]
reason = "status snapshot held until the synchronized status toggle has been taken and returned"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail"]
to = ["u_tap.fail_held"]
reason = "fail flags are stable once done is set, and are loaded when the synchronized done is first seen"

# Listed last, so that the reset entries above take the paths into the synchronizers.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n", "trst_n"]
reason = "each reset synchronizer asserts asynchronously and every flop behind it resets synchronously; the reset is held for at least two cycles of its clock, so a flop that samples the asserting edge late is reset on the next edge"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement, so the RTL's codec loopback is replaced by the chains"
