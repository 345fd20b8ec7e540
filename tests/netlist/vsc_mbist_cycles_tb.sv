`timescale 1ns/1ps
// Cycle counts of an MBIST run started and read through the TAP, on the RTL.
module vsc_mbist_cycles_tb;

  vsc_mbist_netlist_tb u_bench ();

  // EVENTS
  realtime reset_released = -1;
  realtime tap_live = -1;
  realtime core_live = -1;
  realtime toggled = -1;
  realtime started = -1;
  realtime finished = -1;
  realtime done_seen = -1;
  realtime fails_held = -1;                // the TAP takes the fail bits
  int running_cycles = 0;
  int core_cycles = 0;
  int tck_cycles = 0;
  int stale_fail_cycles = 0;                // done seen, fail bits not yet taken

  always @(posedge u_bench.trst_n) reset_released = $realtime;

  // Samples are taken just after each edge, so they show what the edge stored.
  always @(posedge u_bench.core_clk) begin
    #0.01;
    if (started >= 0 && finished < 0) core_cycles++;
    if (u_bench.u_dut.u_mbist.running === 1'b1) running_cycles++;
    if (core_live < 0 && u_bench.u_dut.u_mbist.core_hold === 1'b0) core_live = $realtime;
    if (started < 0 && u_bench.u_dut.u_mbist.running === 1'b1) started = $realtime;
    if (finished < 0 && started >= 0 && u_bench.u_dut.u_mbist.done === 1'b1) finished = $realtime;
  end

  always @(posedge u_bench.tck) begin
    #0.01;
    if (toggled >= 0 && fails_held < 0) tck_cycles++;
    if (tap_live < 0 && u_bench.u_dut.u_tap.tap_hold === 1'b0) tap_live = $realtime;
    if (toggled < 0 && u_bench.u_dut.u_tap.start_toggle === 1'b1) toggled = $realtime;
    if (done_seen < 0 && toggled >= 0 && u_bench.u_dut.u_tap.done_seen === 1'b1) done_seen = $realtime;
    if (fails_held < 0 && toggled >= 0 && u_bench.u_dut.u_tap.done_seen_before === 1'b1) fails_held = $realtime;
    if (u_bench.u_dut.u_tap.done_seen === 1'b1 && u_bench.u_dut.u_tap.fail_held !== u_bench.u_dut.u_mbist.fail)
      stale_fail_cycles++;
  end

  final begin
    real tck_period;
    real core_period;
    tck_period = u_bench.tck_period;
    core_period = u_bench.core_period;
    $display("FIGURE mbist_tap_live_tck %0.0f", (tap_live - reset_released) / tck_period);
    $display("FIGURE mbist_core_live_ns %0.1f", core_live - reset_released);
    $display("FIGURE mbist_start_core_cycles %0.1f", (started - toggled) / core_period);
    $display("FIGURE mbist_running_cycles %0d", running_cycles);
    $display("FIGURE mbist_start_to_done_core_cycles %0d", core_cycles);
    $display("FIGURE mbist_done_seen_tck %0.0f", (done_seen - toggled) / tck_period);
    $display("FIGURE mbist_fails_held_tck %0.0f", (fails_held - toggled) / tck_period);
    $display("FIGURE mbist_stale_fail_tck %0d", stale_fail_cycles);
  end

endmodule
