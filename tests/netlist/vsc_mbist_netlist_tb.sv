`timescale 1ns/1ps
module vsc_mbist_netlist_tb;

  localparam logic [31:0] IDCODE = 32'h10A7_C001;
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_START  = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0101;
  localparam int          MBIST_CYCLES    = 8192;   // interface limit for a run

  // PORTS OF THE BLOCK
  `include "vsc_top_ports.svh"

  vsc_top u_dut (.*);

  // FORCED PINS
  // A bad input for the check itself, written by make on request.
`ifdef FORCES
  `include "forces.svh"
`endif

  // CLOCKS
  real core_period = 0.74;
  real ring_period = 5.0;
  real tck_period  = 20.0;

  initial begin
    void'($value$plusargs("core_period_ns=%f", core_period));
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    tck = 1'b0;
    forever #(tck_period / 2.0) tck = ~tck;
  end

  // QUIET INPUTS
  initial begin
    core_rst_n    = 1'b0;
    ring_rst_n    = 1'b0;
    trst_n        = 1'b0;
    prim_valid    = 1'b0;
    prim_data     = '0;
    preempt_req   = 1'b0;
    axi_awready   = 1'b1;
    axi_wready    = 1'b1;
    axi_bvalid    = 1'b0;
    axi_bresp     = '0;
    axi_arready   = 1'b1;
    axi_rvalid    = 1'b0;
    axi_rdata     = '0;
    axi_rresp     = '0;
    axi_rlast     = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    ring_node_id  = 6'd1;
    tap_tms       = 1'b1;
    tap_tdi       = 1'b0;
    scan_in       = '0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    test_bypass   = 1'b0;
  end

  // RESET RELEASE
  // Each reset rises a set time after a rising edge of its own clock, clear of
  // the recovery and removal window of the flops that it resets. With
  // +reset_release=edge all three rise on a rising edge of tck instead.
  real   trst_release_ps = 5000.0;
  real   core_release_ps = 530.0;
  real   ring_release_ps = 2500.0;
  string reset_release   = "stated";

  task automatic report_release(string port, string clock, real after_ps);
    $display("%s released at %0d ps, %0.0f ps after %s rises", port, longint'($realtime * 1000.0), after_ps, clock);
  endtask

  // TAP REGISTERS
  // Written by make from the netlist, for the case of the release on the edge.
`ifdef TAP_REGISTERS
  logic [3:0]  tap_state;
  logic [3:0]  tap_instruction;
  logic [3:0]  tap_instruction_shift;
  logic [31:0] tap_data_shift;
  logic [0:0]  tap_tdo_register;
  logic [1:0]  tap_reset_stages;
  logic [0:0]  tap_start_toggle;
  logic [0:0]  tap_done_seen_before;
  logic [19:0] tap_fail_held;
  logic [2:0]  tap_status_first;
  logic [2:0]  tap_status_later;

  `include "tap_registers.svh"
`endif

  // CONTROL OUTPUTS
  logic watch_controls = 1'b0;
  int   control_samples = 0;
  int   unknown_samples = 0;
  real  first_unknown = 0.0;

  function automatic logic [12:0] controls();
    return {prim_ready, preempt_ack, axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready,
            ring_out_valid, tap_tdo, scan_out};
  endfunction

  always @(negedge core_clk) begin
    if (watch_controls) begin
      control_samples++;
      if ($isunknown(controls())) begin
        if (unknown_samples == 0)
          first_unknown = $realtime;
        unknown_samples++;
      end
    end
  end

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic result(bit ok, string line);
    if (ok) begin
      passed++;
      $display("PASS %s", line);
    end else begin
      failed++;
      $display("FAIL %s", line);
    end
  endtask

  // TAP
  // TMS and TDI change on the falling edge of tck and TDO is taken on the
  // rising edge.
  task automatic tap_step(logic mode, logic data, output logic out);
    @(negedge tck);
    tap_tms = mode;
    tap_tdi = data;
    @(posedge tck);
    out = tap_tdo;
  endtask

  task automatic tap_move(logic mode);
    logic ignored;
    tap_step(mode, 1'b0, ignored);
  endtask

  // From Run-Test/Idle through Shift-IR or Shift-DR back to Run-Test/Idle
  task automatic tap_shift(bit instruction, int length, logic [31:0] data_in, output logic [31:0] data_out);
    logic out;
    data_out = '0;
    tap_move(1'b1);
    if (instruction)
      tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic shift_ir(logic [3:0] instruction);
    logic [31:0] captured;
    tap_shift(1'b1, 4, 32'(instruction), captured);
    if (captured[3:0] !== IR_CAPTURE)
      result(1'b0, $sformatf("Capture-IR gave %b before instruction %b", captured[3:0], instruction));
  endtask

  task automatic read_status(output logic [23:0] status);
    logic [31:0] out;
    shift_ir(IR_MBIST_STATUS);
    tap_shift(1'b0, 24, 32'h0, out);
    status = out[23:0];
  endtask

  // RELEASE ON THE TCK EDGE
  // Five TCK with TMS high must leave the TAP in Test-Logic-Reset with every
  // register at its reset value, whichever edge took the release. The
  // handshake with the core takes longer than that, so the registers that it
  // holds must still be clear.
  logic [3:0] reset_instruction = IR_IDCODE;

  task automatic release_on_edge();
    logic [31:0] out;
    void'($value$plusargs("expect_instruction=%b", reset_instruction));
    watch_controls = 1'b1;
    repeat (5) tap_move(1'b1);
    @(negedge tck);
    watch_controls = 1'b0;

`ifdef TAP_REGISTERS
    result(tap_state === 4'h0, $sformatf("TAP state after 5 TCK with TMS high  %b, 0000 (Test-Logic-Reset) expected", tap_state));
    result(tap_instruction === reset_instruction,
           $sformatf("instruction register  %b, %b expected", tap_instruction, reset_instruction));
    result(tap_instruction_shift === 4'h0, $sformatf("instruction shift register  %b, 0000 expected", tap_instruction_shift));
    result(tap_data_shift === 32'h0, $sformatf("data shift register  %h, 00000000 expected", tap_data_shift));
    result(tap_tdo_register === 1'b0 && tap_tdo === 1'b0,
           $sformatf("TDO register %b and tap_tdo %b, 0 expected", tap_tdo_register, tap_tdo));
    result(tap_reset_stages === 2'b11, $sformatf("TAP reset synchronizer  %b, 11 expected", tap_reset_stages));
    result({tap_start_toggle, tap_done_seen_before, tap_fail_held, tap_status_first, tap_status_later} === '0,
           $sformatf("start toggle %b, done seen %b, fail bits %h, status synchronizer %b %b, all 0 expected",
                     tap_start_toggle, tap_done_seen_before, tap_fail_held, tap_status_first, tap_status_later));
`else
    result(1'b0, "TAP registers not mapped (TAP_REGISTERS not defined), release on the edge not checked");
`endif
    result(control_samples > 0 && unknown_samples == 0,
           $sformatf("13 control outputs known in %0d core cycles from the release  %0d unknown%s", control_samples,
                     unknown_samples, unknown_samples > 0 ? $sformatf(", first at %0.3f ns", first_unknown) : ""));

    tap_move(1'b0);
    tap_shift(1'b0, 32, 32'h0, out);
    result(out === IDCODE, $sformatf("IDCODE after the release  %h, %h expected", out, IDCODE));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "the release on the tck edge left the TAP in a wrong state");
    $finish;
  endtask

  // STATUS AROUND DONE
  // One MBIST run for each TCK of a window, run n capturing MBIST_STATUS at
  // U + n, where U is the tck edge that leaves Update-DR of MBIST_START. The
  // TCK at which done reaches the TAP is read from the TAP's done
  // synchronizer.
  int status_first = 0;
  int status_last  = -1;
  real done_reached = 0.0;

`ifdef TAP_REGISTERS
  always @(posedge tap_status_later[1])
    done_reached = $realtime;
`endif

  function automatic int tck_between(real from, real to);
    return $rtoi((to - from) / tck_period + 0.5);
  endfunction

  // From Run-Test/Idle with MBIST_STATUS loaded, back to Run-Test/Idle
  task automatic status_capture_at(real started, int offset, output logic [23:0] status, output int captured);
    logic out;
    int   now = tck_between(started, $realtime);
    repeat (offset - 3 - now) tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    captured = tck_between(started, $realtime);
    for (int i = 0; i < 24; i++) begin
      tap_step(i == 23, 1'b0, out);
      status[i] = out;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic status_window(logic [19:0] expected);
    logic [23:0] status;
    logic [23:0] captures[$];
    logic [31:0] out;
    logic [23:0] done_status = {expected, 4'b0010};
    int          offsets[$];
    int          reached[$];
    int          captured;
    int          done_at = -1;
    int          between = 0;
    int          busy_after = 0;
    int          late = 0;
    bit          legal = 1'b1;
    real         started;

    for (int offset = status_first; offset <= status_last; offset++) begin
      shift_ir(IR_MBIST_START);
      tap_shift(1'b0, 1, 32'h1, out);
      started = $realtime;
      done_reached = 0.0;
      shift_ir(IR_MBIST_STATUS);
      if (tck_between(started, $realtime) + 3 > offset) begin
        result(1'b0, $sformatf("capture at U + %0d asked for, the earliest is U + %0d", offset,
                               tck_between(started, $realtime) + 3));
        continue;
      end
      status_capture_at(started, offset, status, captured);
      if (captured != offset)
        result(1'b0, $sformatf("capture at U + %0d, not U + %0d", captured, offset));

      // the end of the run, before the next start
      repeat (8) tap_move(1'b0);
      offsets.push_back(captured);
      captures.push_back(status);
      reached.push_back(done_reached > started ? tck_between(started, done_reached) : -1);
    end

    // Each capture alone: busy, 0, or done with the run's fail bits
    foreach (captures[i]) begin
      status = captures[i];
      $display("capture at U + %0d  status %h  busy %b done %b refused %b fail bits %h", offsets[i], status, status[0],
               status[1], status[2], status[23:4]);
      if (status !== done_status && status !== 24'h000001 && status !== 24'h000000) begin
        legal = 1'b0;
        result(1'b0, $sformatf("capture at U + %0d  status %h, %s expected", offsets[i], status,
                               status[1] === 1'b1 ? $sformatf("done with fail bits %h", expected) : "busy or 0"));
      end
    end
    result(legal, $sformatf("every capture shows busy, 0, or done with fail bits %h", expected));

    // The order: busy, then busy 0 and done 0, then done in every capture
    foreach (captures[i]) begin
      if (done_at >= 0 && captures[i] !== done_status)
        late++;
      if (captures[i] === done_status && done_at < 0)
        done_at = offsets[i];
      if (done_at < 0 && captures[i] === 24'h000000)
        between++;
      if (done_at < 0 && between > 0 && captures[i] === 24'h000001)
        busy_after++;
    end
    result(done_at >= 0 && late == 0,
           done_at < 0 ? "no capture shows done with the run's fail bits"
                       : $sformatf("done shown from U + %0d on, %0d later captures without it", done_at, late));
    result(busy_after == 0 && between >= 2 && between <= 4,
           $sformatf("%0d captures with busy 0 and done 0 before done (2 to 4 allowed), %0d with busy after them",
                     between, busy_after));

    // The window must hold a capture before done reaches the TAP, the one
    // right after, and the six after that.
    foreach (reached[i]) begin
      if (reached[i] != reached[0])
        result(1'b0, $sformatf("done reached the TAP at U + %0d in the run of U + %0d, at U + %0d in the first run",
                               reached[i], offsets[i], reached[0]));
    end
`ifdef TAP_REGISTERS
    result(reached.size() > 0 && reached[0] > 0 && status_first < reached[0] && status_last >= reached[0] + 7,
           $sformatf("captures from U + %0d to U + %0d, done reached the TAP at U + %0d", status_first, status_last,
                     reached.size() > 0 ? reached[0] : -1));
`else
    result(1'b0, "TAP registers not mapped (TAP_REGISTERS not defined), the TCK at which done reaches the TAP unknown");
`endif

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "MBIST_STATUS around done failed");
    $finish;
  endtask

  // SEQUENCE
  initial begin
    int          fault_macro;
    logic [19:0] expected;
    logic [31:0] out;
    logic [23:0] status;
    logic [23:0] first_status;
    real         started;
    real         finished;
    int          polls;

    fault_macro = -1;
    void'($value$plusargs("fault_macro=%d", fault_macro));
    vsc_sram_fault_pkg::fault_macro = fault_macro;
    if (fault_macro >= 0) begin
      vsc_sram_fault_pkg::fault_row   = (fault_macro * 37) % (fault_macro >= 18 ? 64 : 128);
      vsc_sram_fault_pkg::fault_bit   = (fault_macro * 13) % 64;
      vsc_sram_fault_pkg::fault_value = fault_macro % 2;
    end
    expected = fault_macro >= 0 ? 20'(1) << fault_macro : 20'h0;

    void'($value$plusargs("reset_release=%s", reset_release));
    void'($value$plusargs("trst_release_ps=%f", trst_release_ps));
    void'($value$plusargs("core_release_ps=%f", core_release_ps));
    void'($value$plusargs("ring_release_ps=%f", ring_release_ps));
    void'($value$plusargs("status_first=%d", status_first));
    void'($value$plusargs("status_last=%d", status_last));

    // TRST is held over a rising edge of tck, so that the TAP's asynchronous
    // reset acts even though the port starts low.
    repeat (4) @(posedge tck);
    $display("timing checks from %0d ps", longint'($realtime * 1000.0));

    if (reset_release == "edge") begin
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      trst_n     = 1'b1;
      report_release("trst_n, core_rst_n and ring_rst_n", "tck", 0.0);
      release_on_edge();
    end

    fork
      begin
        @(posedge tck);
        #(trst_release_ps / 1000.0) trst_n = 1'b1;
        report_release("trst_n", "tck", trst_release_ps);
      end
      begin
        @(posedge core_clk);
        #(core_release_ps / 1000.0) core_rst_n = 1'b1;
        report_release("core_rst_n", "core_clk", core_release_ps);
      end
      begin
        @(posedge ring_clk);
        #(ring_release_ps / 1000.0) ring_rst_n = 1'b1;
        report_release("ring_rst_n", "ring_clk", ring_release_ps);
      end
    join
    repeat (4) @(posedge tck);
    tap_move(1'b0);

    // IDCODE after reset
    tap_shift(1'b0, 32, 32'h0, out);
    result(out === IDCODE, $sformatf("IDCODE after TAP reset  %h, %h expected", out, IDCODE));
    if (status_last >= status_first)
      status_window(expected);

    // Start, then busy, then done
    shift_ir(IR_MBIST_START);
    tap_shift(1'b0, 1, 32'h1, out);
    started = $realtime;
    result(out[0] === 1'b0, $sformatf("MBIST_START captured %b", out[0]));
    read_status(first_status);
    result(first_status[0] === 1'b1 && first_status[1] === 1'b0,
           $sformatf("MBIST busy %0.0f ns after start  status %h", $realtime - started, first_status));

    polls = 0;
    do begin
      repeat (8) @(posedge tck);
      read_status(status);
      polls++;
    end while (status[1] !== 1'b1 && $realtime - started < 4.0 * MBIST_CYCLES * core_period);
    finished = $realtime;

    // Done is seen at the first status read after the run ends, so two reads
    // of slack are allowed.
    result(status[1] === 1'b1 && status[0] === 1'b0 && finished - started <= MBIST_CYCLES * core_period + 80 * tck_period,
           $sformatf("MBIST done within %0.0f ns of start (%0d core cycles allowed)  status %h", finished - started,
                     MBIST_CYCLES, status));
    result(status[2] === 1'b0 && status[3] === 1'b0, $sformatf("MBIST not refused  status %h", status));
    result(status[23:4] === expected,
           $sformatf("MBIST fail bits %h, %h expected (%s)", status[23:4], expected,
                     fault_macro >= 0 ? $sformatf("fault in macro %0d", fault_macro) : "no fault"));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "MBIST on the netlist failed");
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "MBIST on the netlist did not finish in 200 us");
  end

endmodule
