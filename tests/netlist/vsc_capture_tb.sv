`timescale 1ns/1ps
module vsc_capture_tb;

  localparam int  CHAINS = 32;
  localparam int  PORTS  = 4;
  localparam real PERIOD = 10.0;     // shift at 100 MHz
  localparam real STROBE = 8.0;      // scan_out is valid from 6 ns after the edge

  // PORTS OF THE BLOCK
  `include "vsc_top_ports.svh"

  // CLOCKS
  // One tester clock drives all three clocks in shift. Capture pulses reach
  // core_clk alone, with ring_clk and tck held low.
  logic shift_clock   = 1'b0;
  logic capture_clock = 1'b0;

  assign core_clk = shift_clock | capture_clock;
  assign ring_clk = shift_clock;
  assign tck      = shift_clock;

  // QUIET INPUTS
  bit trst_high = 1'b0;

  initial begin
    trst_high     = $test$plusargs("trst_high");
    core_rst_n    = 1'b1;
    ring_rst_n    = 1'b1;
    trst_n        = trst_high;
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
    ring_node_id  = '0;
    tap_tms       = 1'b1;
    tap_tdi       = 1'b0;
    scan_in       = '0;
    scan_en       = 1'b1;
    test_mode     = 1'b1;
    test_bypass   = 1'b0;
  end

  vsc_top u_dut (.*);

  // SCAN FLOP STATES
  // Generated from the chain list: FLOPS, and read_flops, which copies the QN
  // of every scan flop into flop_state in chain order.
  `include "capture_flops.svh"

  // CHAIN TABLE
  int length [CHAINS];
  int longest = 0;

  initial begin
    string path;
    int    file;
    int    number;
    int    chain_length;
    int    chain_parity;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    foreach (length[c])
      length[c] = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if ($fscanf(file, "%d %d %d", number, chain_length, chain_parity) != 3)
        $fatal(1, "%s: %0d chains, %0d expected", path, i, CHAINS);
      if (number < 0 || number >= CHAINS || length[number] != 0)
        $fatal(1, "%s: chain %0d given twice or out of range", path, number);
      length[number] = chain_length;
      longest = chain_length > longest ? chain_length : longest;
    end
    $fclose(file);
  end

  // RESPONSE FILE
  int dump;

  // SHIFT CYCLE
  // scan_in changes at the falling edge before the cycle's rising edge, and
  // scan_out is strobed 2 ns before that rising edge.
  task automatic shift_cycle(input logic [3:0] load, output logic [3:0] strobe);
    scan_in = load;
    #(STROBE - PERIOD / 2.0);
    strobe = scan_out;
    #(PERIOD - STROBE);
    shift_clock = 1'b1;
    #(PERIOD / 2.0);
    shift_clock = 1'b0;
  endtask

  // LOAD AND UNLOAD
  // Compressed, one cycle per flop of the longest chain. The bits of each
  // scan input and the strobes of each scan output go to the response file.
  task automatic load_unload(int pattern, bit unload);
    logic [3:0] loaded [] = new[longest + 1];
    logic [3:0] strobed [] = new[longest + 1];
    for (int cycle = 1; cycle <= longest; cycle++) begin
      loaded[cycle] = 4'($urandom);
      shift_cycle(loaded[cycle], strobed[cycle]);
    end
    for (int port = 0; port < PORTS; port++) begin
      $fwrite(dump, "load %0d %0d ", pattern, port);
      for (int cycle = 1; cycle <= longest; cycle++)
        $fwrite(dump, "%b", loaded[cycle][port]);
      $fwrite(dump, "\n");
    end
    if (unload)
      for (int port = 0; port < PORTS; port++) begin
        $fwrite(dump, "unload %0d %0d ", pattern - 1, port);
        for (int cycle = 1; cycle <= longest; cycle++)
          $fwrite(dump, "%b", strobed[cycle][port]);
        $fwrite(dump, "\n");
      end
  endtask

  // CAPTURE
  // The clocks stop low after the last shift edge. scan_en falls one shift
  // period before the first pulse and rises one shift period before the next
  // shift edge, and scan_in is held throughout.
  real pulse_ps = 740.0;

  task automatic capture(int pattern, int pulses);
    read_flops();
    $fdisplay(dump, "loaded %0d %b", pattern, flop_state);
    #(PERIOD / 2.0);
    scan_en = 1'b0;
    #(PERIOD);
    for (int pulse = 0; pulse < pulses; pulse++) begin
      capture_clock = 1'b1;
      #(pulse_ps / 2000.0);
      capture_clock = 1'b0;
      #(pulse_ps / 2000.0);
    end
    #(PERIOD / 2.0);
    read_flops();
    $fdisplay(dump, "pulses %0d %0d %0.0f", pattern, pulses, pulse_ps);
    $fdisplay(dump, "state %0d %b", pattern, flop_state);
    #(PERIOD / 2.0 - pulses * pulse_ps / 1000.0);
    scan_en = 1'b1;
    #(PERIOD / 2.0);
  endtask

  // SEQUENCE
  // Every pattern but the last takes two pulses. The first load unloads
  // unknown state and is not written as an unload.
  initial begin
    int    seed;
    int    patterns;
    string path;
    seed = 1;
    patterns = 16;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("patterns=%d", patterns));
    void'($value$plusargs("pulse_ps=%f", pulse_ps));
    if (!$value$plusargs("dump=%s", path))
      $fatal(1, "no +dump=FILE");
    dump = $fopen(path, "w");
    if (dump == 0)
      $fatal(1, "cannot open %s", path);
    void'($urandom(seed));
    #1;
    $fdisplay(dump, "flops %0d longest %0d patterns %0d trst_n %0d", FLOPS, longest, patterns + 1, trst_high);

    load_unload(0, 1'b0);
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      capture(pattern, pattern < patterns ? 2 : 1);
      load_unload(pattern + 1, 1'b1);
    end

    $fdisplay(dump, "end");
    $fclose(dump);
    $display("PASS capture sequence  %0d loads of %0d cycles, %0d patterns, pulses %0.0f ps apart, response in %s",
             patterns + 2, longest, patterns + 1, pulse_ps, path);
    $display("1 passed, 0 failed");
    $finish;
  end

endmodule
