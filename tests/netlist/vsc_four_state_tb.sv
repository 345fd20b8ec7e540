`timescale 1ns/1ps
module vsc_four_state_tb;

  // PORTS OF THE BLOCK
  `include "vsc_top_ports.svh"

  vsc_top u_dut (.*);

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    forever #0.37 core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #2.5 ring_clk = ~ring_clk;
  end

  initial begin
    tck = 1'b0;
    forever #10 tck = ~tck;
  end

  // QUIET INPUTS
  // Every input is known from time zero and only the block's own state
  // starts unknown.
  initial begin
    core_rst_n    = 1'b0;
    ring_rst_n    = 1'b0;
    trst_n        = 1'b0;
    prim_valid    = 1'b0;
    prim_data     = '0;
    preempt_req   = 1'b0;
    axi_awready   = 1'b0;
    axi_wready    = 1'b0;
    axi_bvalid    = 1'b0;
    axi_bresp     = '0;
    axi_arready   = 1'b0;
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

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 13;

  function automatic logic [OUTPUTS-1:0] controls();
    return {prim_ready, preempt_ack, axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready,
            ring_out_valid, tap_tdo, scan_out};
  endfunction

  function automatic string control_name(int index);
    string names [OUTPUTS] = '{"scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "tap_tdo",
                                 "ring_out_valid", "axi_rready", "axi_bready", "axi_arvalid", "axi_wvalid",
                                 "axi_awvalid", "preempt_ack", "prim_ready"};
    return names[index];
  endfunction

  // SEQUENCE
  // The resets are held over several edges of every clock, released together,
  // and the outputs are then sampled on every core clock edge for 2 us, which
  // is 400 ring and 100 tck cycles.
  int unknown [OUTPUTS];
  real first_unknown [OUTPUTS];
  logic [OUTPUTS-1:0] value_at_end;

  initial begin
    int passed;
    int failed;
    passed = 0;
    failed = 0;
    foreach (unknown[i]) begin
      unknown[i] = 0;
      first_unknown[i] = 0.0;
    end

    #100;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n     = 1'b1;
    #100;

    repeat (2700) begin
      logic [OUTPUTS-1:0] sample;
      @(negedge core_clk);
      sample = controls();
      for (int i = 0; i < OUTPUTS; i++) begin
        if (sample[i] !== 1'b0 && sample[i] !== 1'b1) begin
          if (unknown[i] == 0)
            first_unknown[i] = $realtime;
          unknown[i]++;
        end
      end
      value_at_end = sample;
    end

    for (int i = OUTPUTS - 1; i >= 0; i--) begin
      if (unknown[i] == 0) begin
        passed++;
        $display("PASS %s known after reset, %b at the end", control_name(i), value_at_end[i]);
      end else begin
        failed++;
        $display("FAIL %s unknown in %0d samples, first at %0.2f ns", control_name(i), unknown[i], first_unknown[i]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "a control output is unknown after reset");
    $finish;
  end

endmodule
