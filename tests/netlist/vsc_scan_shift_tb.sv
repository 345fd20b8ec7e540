`timescale 1ns/1ps
module vsc_scan_shift_tb;

  localparam int  CHAINS = 32;
  localparam int  PORTS  = 4;
  localparam real PERIOD = 10.0;     // shift at 100 MHz
  localparam real STROBE = 0.45;     // of a period after the rising edge, before scan_in changes

  // PORTS OF THE BLOCK
  `include "vsc_top_ports.svh"

  // TESTER CLOCK
  // In the shift modes one tester clock drives all three clock pins, each
  // through its own delay (+core_skew_ps, +ring_skew_ps, +tck_skew_ps). The
  // tester drives scan_in and strobes on its own clock.
  logic    tester_clk;
  bit      clock_running = 1'b1;
  realtime core_delay = 0.0;
  realtime ring_delay = 0.0;
  realtime tck_delay  = 0.0;

  initial begin
    int skew_ps;
    if ($value$plusargs("core_skew_ps=%d", skew_ps))
      core_delay = skew_ps / 1000.0;
    if ($value$plusargs("ring_skew_ps=%d", skew_ps))
      ring_delay = skew_ps / 1000.0;
    if ($value$plusargs("tck_skew_ps=%d", skew_ps))
      tck_delay = skew_ps / 1000.0;
    if (core_delay < 0.0 || ring_delay < 0.0 || tck_delay < 0.0)
      $fatal(1, "clock pin delays must not be negative");
    $display("clock pin delays  core_clk %0d ps, ring_clk %0d ps, tck %0d ps",
             int'(core_delay * 1000.0), int'(ring_delay * 1000.0), int'(tck_delay * 1000.0));
  end

  initial begin
    tester_clk = 1'b0;
    core_clk   = 1'b0;
    ring_clk   = 1'b0;
    tck        = 1'b0;
    forever begin
      #(PERIOD / 2.0);
      if (!clock_running)
        wait (clock_running);
      tester_clk = 1'b1;
      #(PERIOD / 2.0);
      tester_clk = 1'b0;
    end
  end

  always @(tester_clk)
    core_clk <= #(core_delay) tester_clk;
  always @(tester_clk)
    ring_clk <= #(ring_delay) tester_clk;
  always @(tester_clk)
    tck <= #(tck_delay) tester_clk;

  // QUIET INPUTS
  initial begin
    core_rst_n    = 1'b1;
    ring_rst_n    = 1'b1;
    trst_n        = 1'b1;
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

  // FORCED PINS
  // A bad input for the check itself, written by make on request.
`ifdef FORCES
  `include "forces.svh"
`endif

  // CHAIN TAILS
  wire [CHAINS-1:0] chain_tail;
  `include "scan_tails.svh"

  // CHAIN TABLE
  int length [CHAINS];
  bit parity [CHAINS];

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
      parity[number] = chain_parity[0];
    end
    $fclose(file);
  end

  // SPREADER
  // Odd subsets of the scan inputs, one for each chain position in a group
  localparam logic [3:0] SUBSET [8] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0111, 4'b1011, 4'b1101, 4'b1110};

  function automatic string subset_name(int position);
    string name = "";
    for (int bit_index = 0; bit_index < 4; bit_index++)
      if (SUBSET[position][bit_index])
        name = {name, name == "" ? "" : "^", $sformatf("%0d", bit_index)};
    return name;
  endfunction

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

  // SHIFT CONDITIONS
  // At every rising edge of each clock pin during a shift, scan_en,
  // test_mode and the three resets must be high and test_bypass must hold the
  // shift's mode. The shift constraints leave out the hold of scan_en into the
  // ring and of functional D pins from another clock on the strength of this
  // check. With SCAN_ENABLES the SE pin of every scan flop is checked as well,
  // at its own clock pin's edges, and must not change during a shift, which
  // starts at the falling edge before its first rising edge, once scan_en
  // has settled.
  localparam int    PINS = 3;
  localparam string PIN_NAME [PINS] = '{"core_clk", "ring_clk", "tck"};

  bit shifting = 1'b0;
  bit bypass_mode = 1'b0;
  int pin_edges [PINS] = '{0, 0, 0};
  int pin_errors [PINS] = '{0, 0, 0};

`ifdef SCAN_ENABLES
  `include "scan_enables.svh"

  int enable_changes [PINS] = '{0, 0, 0};

  function automatic string enable_faults(int pin);
    logic [ENABLE_LIMIT-1:0] pins;
    logic high;
    case (pin)
      0: high = &scan_enable_core_clk;
      1: high = &scan_enable_ring_clk;
      default: high = &scan_enable_tck;
    endcase
    if (ENABLES[pin] == 0 || high === 1'b1)
      return "";
    case (pin)
      0: pins = ENABLE_LIMIT'(scan_enable_core_clk);
      1: pins = ENABLE_LIMIT'(scan_enable_ring_clk);
      default: pins = ENABLE_LIMIT'(scan_enable_tck);
    endcase
    for (int index = 0; index < ENABLES[pin]; index++)
      if (pins[index] !== 1'b1)
        return $sformatf(" SE pin %0d of %s is %b", index, PIN_NAME[pin], pins[index]);
    return "";
  endfunction

  always @(scan_enable_core_clk)
    if (shifting)
      enable_changes[0]++;
  always @(scan_enable_ring_clk)
    if (shifting)
      enable_changes[1]++;
  always @(scan_enable_tck)
    if (shifting)
      enable_changes[2]++;
`endif

  task automatic check_conditions(int pin);
    string faults = "";
    if (scan_en !== 1'b1)
      faults = {faults, $sformatf(" scan_en %b", scan_en)};
    if (test_mode !== 1'b1)
      faults = {faults, $sformatf(" test_mode %b", test_mode)};
    if (test_bypass !== bypass_mode)
      faults = {faults, $sformatf(" test_bypass %b", test_bypass)};
    if (core_rst_n !== 1'b1)
      faults = {faults, $sformatf(" core_rst_n %b", core_rst_n)};
    if (ring_rst_n !== 1'b1)
      faults = {faults, $sformatf(" ring_rst_n %b", ring_rst_n)};
    if (trst_n !== 1'b1)
      faults = {faults, $sformatf(" trst_n %b", trst_n)};
`ifdef SCAN_ENABLES
    faults = {faults, enable_faults(pin)};
`endif
    pin_edges[pin]++;
    if (faults != "") begin
      if (pin_errors[pin] < 3)
        $display("  %s rising at %0.3f ns during %s shift:%s", PIN_NAME[pin], $realtime,
                 bypass_mode ? "bypass" : "compressed", faults);
      pin_errors[pin]++;
    end
  endtask

  always @(posedge core_clk)
    if (shifting)
      check_conditions(0);
  always @(posedge ring_clk)
    if (shifting)
      check_conditions(1);
  always @(posedge tck)
    if (shifting)
      check_conditions(2);

  task automatic report_conditions();
    for (int pin = 0; pin < PINS; pin++) begin
      string enables = "SE pins not checked";
      int    errors = pin_errors[pin];
`ifdef SCAN_ENABLES
      enables = $sformatf("%0d SE pins, %0d changes", ENABLES[pin], enable_changes[pin]);
      errors += enable_changes[pin];
`endif
      result(errors == 0 && pin_edges[pin] > 0,
             $sformatf("shift conditions at %s  %0d edges, %0d with a fault, %s", PIN_NAME[pin], pin_edges[pin],
                       pin_errors[pin], enables));
    end
  endtask

  // MODE CHANGES
  // test_bypass may change only with the three clock pins low and without an
  // edge at any of them for MODE_WAIT before and after the change. Times are
  // kept in whole picoseconds so that a wait of exactly MODE_WAIT passes.
  localparam longint MODE_WAIT_PS = 10000;

  longint pin_change_ps [PINS] = '{0, 0, 0};
  longint mode_change_ps = 0;
  bit     mode_changed = 1'b0;
  int     mode_changes = 0;
  int     mode_faults = 0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic mode_fault(string text);
    if (mode_faults < 6)
      $display("  test_bypass changed at %0.3f ns, %s", mode_change_ps / 1000.0, text);
    mode_faults++;
  endtask

  task automatic pin_change(int pin, logic value);
    pin_change_ps[pin] = now_ps();
    if (mode_changed && now_ps() - mode_change_ps < MODE_WAIT_PS)
      mode_fault($sformatf("%s %s %0.3f ns after", PIN_NAME[pin], value === 1'b1 ? "rising" : "falling",
                           (now_ps() - mode_change_ps) / 1000.0));
  endtask

  always @(core_clk)
    pin_change(0, core_clk);
  always @(ring_clk)
    pin_change(1, ring_clk);
  always @(tck)
    pin_change(2, tck);

  // The assignment at time 0 sets the first mode and is not a change.
  always @(test_bypass) begin
    logic [PINS-1:0] levels;
    if (now_ps() > 0) begin
      levels = {tck, ring_clk, core_clk};
      mode_change_ps = now_ps();
      mode_changed = 1'b1;
      mode_changes++;
      for (int pin = 0; pin < PINS; pin++) begin
        if (levels[pin] !== 1'b0)
          mode_fault($sformatf("%s at %b", PIN_NAME[pin], levels[pin]));
        if (mode_change_ps - pin_change_ps[pin] < MODE_WAIT_PS)
          mode_fault($sformatf("%s edge %0.3f ns before", PIN_NAME[pin], (mode_change_ps - pin_change_ps[pin]) / 1000.0));
      end
    end
  end

  task automatic report_mode_changes();
    result(mode_changes > 0 && mode_faults == 0,
           $sformatf("test_bypass with core_clk, ring_clk and tck still  %0d changes, %0d faults, %0d ns before and after",
                     mode_changes, mode_faults, MODE_WAIT_PS / 1000));
  endtask

  // The tester clock stops low after a falling edge. The mode changes once
  // the last pin edge is MODE_WAIT old, and the clock starts again with a
  // rising edge MODE_WAIT after the change. +mode_change_running changes the
  // mode at the falling edge with the clock running, a bad input for the
  // check above.
  bit mode_change_running = 1'b0;

  initial
    if ($test$plusargs("mode_change_running")) begin
      mode_change_running = 1'b1;
      $display("bad input: test_bypass changes with the clocks running");
    end

  task automatic change_mode(logic bypass);
    realtime latest = core_delay;
    if (mode_change_running) begin
      test_bypass = bypass;
      return;
    end
    latest = ring_delay > latest ? ring_delay : latest;
    latest = tck_delay > latest ? tck_delay : latest;
    clock_running = 1'b0;
    #(latest + MODE_WAIT_PS / 1000.0);
    test_bypass = bypass;
    #(MODE_WAIT_PS / 1000.0);
    clock_running = 1'b1;
  endtask

  // BAD INPUT
  // +drop_port=NAME drives scan_en or one reset port low for one tester cycle
  // in the middle of the compressed shift, at cycle +drop_cycle (100 unless
  // given), to show the conditions above fail.
  initial begin
    string port;
    int    cycle;
    cycle = 100;
    if ($value$plusargs("drop_port=%s", port)) begin
      void'($value$plusargs("drop_cycle=%d", cycle));
      if (!(port inside {"scan_en", "core_rst_n", "ring_rst_n", "trst_n"}))
        $fatal(1, "+drop_port=%s is not scan_en or a reset port", port);
      $display("bad input: %s low for tester cycle %0d of the compressed shift", port, cycle);
      wait (shifting);
      repeat (cycle) @(negedge tester_clk);
      drive_port(port, 1'b0);
      @(negedge tester_clk);
      drive_port(port, 1'b1);
    end
  end

  task automatic drive_port(string port, logic value);
    case (port)
      "scan_en":    scan_en = value;
      "core_rst_n": core_rst_n = value;
      "ring_rst_n": ring_rst_n = value;
      default:      trst_n = value;
    endcase
  endtask

  // COMPRESSED SHIFT
  // scan_in is driven on the falling edge and the tails are read just before
  // it, which leaves a pin that is 1 ns late and the skew ECO's delay at SS
  // time to settle. After rising edge k the tail of a
  // chain of length L holds what its head took at edge k - L + 1, inverted
  // once for each flop and each inverter on its links.
  task automatic compressed_shift(int cycles);
    logic [3:0] history [] = new[cycles + 1];
    int compared [CHAINS];
    int errors [CHAINS];
    int ones [CHAINS];
    int changes [CHAINS];
    int port_compared [PORTS];
    int port_errors [PORTS];
    bit previous [CHAINS];
    int longest [PORTS];

    foreach (compared[c]) begin
      compared[c] = 0;
      errors[c] = 0;
      ones[c] = 0;
      changes[c] = 0;
    end
    for (int port = 0; port < PORTS; port++) begin
      port_compared[port] = 0;
      port_errors[port] = 0;
      longest[port] = 0;
      for (int c = 8 * port; c < 8 * port + 8; c++)
        longest[port] = length[c] > longest[port] ? length[c] : longest[port];
    end

    bypass_mode = 1'b0;
    for (int k = 1; k <= cycles; k++) begin
      @(negedge tester_clk);
      shifting = 1'b1;
      history[k] = 4'($urandom);
      scan_in = history[k];
      @(posedge tester_clk);
      #(STROBE * PERIOD);
      for (int port = 0; port < PORTS; port++) begin
        logic folded = 1'b0;
        for (int c = 8 * port; c < 8 * port + 8; c++) begin
          int   origin = k - length[c] + 1;
          logic expected;
          if (origin < 1)
            continue;
          expected = ^(history[origin] & SUBSET[c % 8]) ^ parity[c];
          folded ^= expected;
          compared[c]++;
          if (chain_tail[c] !== expected)
            errors[c]++;
          ones[c] += expected;
          if (compared[c] > 1 && expected != previous[c])
            changes[c]++;
          previous[c] = expected;
        end
        if (k >= longest[port]) begin
          port_compared[port]++;
          if (scan_out[port] !== folded) begin
            if (port_errors[port] < 3)
              $display("  scan_out[%0d] is %b after edge %0d, %b expected", port, scan_out[port], k, folded);
            port_errors[port]++;
          end
        end
      end
    end
    @(negedge tester_clk);
    shifting = 1'b0;

    // A single chain's error reaches its XOR output unchanged, so the output
    // shows a stuck, shifted or inverted chain whenever that chain's own
    // expected stream has both values and changes.
    for (int c = 0; c < CHAINS; c++)
      result(errors[c] == 0 && ones[c] > 0 && ones[c] < compared[c] && changes[c] > 0,
             $sformatf("compressed chain %2d  scan_in %s  scan_out[%0d]  length %0d parity %0d  %0d bits, %0d errors, %0d ones, %0d changes",
                       c, subset_name(c % 8), c / 8, length[c], parity[c], compared[c], errors[c], ones[c], changes[c]));
    for (int port = 0; port < PORTS; port++)
      result(port_errors[port] == 0 && port_compared[port] > 0,
             $sformatf("compressed scan_out[%0d]  chains %0d to %0d  %0d bits, %0d errors", port, 8 * port, 8 * port + 7,
                       port_compared[port], port_errors[port]));
  endtask

  // BYPASS SHIFT
  // scan_in[j] feeds chains 8j to 8j+7 in turn, and scan_out[j] shows the
  // tail of chain 8j+7.
  task automatic bypass_shift(int extra);
    int  offset [CHAINS];           // flops from scan_in[j] to the chain's tail
    bit  inverted [CHAINS];
    int  cycles = 0;
    int  compared [CHAINS];
    int  errors [CHAINS];
    int  port_compared [PORTS];
    int  port_errors [PORTS];
    logic [3:0] history [];

    for (int port = 0; port < PORTS; port++) begin
      int total = 0;
      bit total_parity = 1'b0;
      for (int c = 8 * port; c < 8 * port + 8; c++) begin
        total += length[c];
        total_parity ^= parity[c];
        offset[c] = total;
        inverted[c] = total_parity;
        compared[c] = 0;
        errors[c] = 0;
      end
      cycles = total + extra > cycles ? total + extra : cycles;
      port_compared[port] = 0;
      port_errors[port] = 0;
    end
    history = new[cycles + 1];

    bypass_mode = 1'b1;
    for (int k = 1; k <= cycles; k++) begin
      @(negedge tester_clk);
      shifting = 1'b1;
      history[k] = 4'($urandom);
      scan_in = history[k];
      @(posedge tester_clk);
      #(STROBE * PERIOD);
      for (int c = 0; c < CHAINS; c++) begin
        int   port = c / 8;
        int   origin = k - offset[c] + 1;
        logic expected;
        if (origin < 1)
          continue;
        expected = history[origin][port] ^ inverted[c];
        compared[c]++;
        if (chain_tail[c] !== expected)
          errors[c]++;
        if (c % 8 == 7) begin
          port_compared[port]++;
          if (scan_out[port] !== expected) begin
            if (port_errors[port] < 3)
              $display("  scan_out[%0d] is %b after edge %0d, %b expected", port, scan_out[port], k, expected);
            port_errors[port]++;
          end
        end
      end
    end
    @(negedge tester_clk);
    shifting = 1'b0;

    for (int c = 0; c < CHAINS; c++)
      result(errors[c] == 0 && compared[c] > 0,
             $sformatf("bypass chain %2d  from scan_in[%0d] through %0d flops, inverted %0d  %0d bits, %0d errors",
                       c, c / 8, offset[c], inverted[c], compared[c], errors[c]));
    for (int port = 0; port < PORTS; port++)
      result(port_errors[port] == 0 && port_compared[port] > 0,
             $sformatf("bypass scan_in[%0d] to scan_out[%0d]  %0d flops, inverted %0d  %0d bits, %0d errors",
                       port, port, offset[8 * port + 7], inverted[8 * port + 7], port_compared[port], port_errors[port]));
  endtask

  // SEQUENCE
  initial begin
    int seed;
    int longest;
    int compressed_cycles;
    int bypass_extra;
    seed = 1;
    longest = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #1;
    foreach (length[c])
      longest = length[c] > longest ? length[c] : longest;

    // Three loads' worth, so that every chain is compared over two full
    // lengths. +compressed_cycles and +bypass_extra shorten a run; every
    // compared bit has passed through every flop of its chain.
    compressed_cycles = 3 * longest;
    bypass_extra = 2 * longest;
    void'($value$plusargs("compressed_cycles=%d", compressed_cycles));
    void'($value$plusargs("bypass_extra=%d", bypass_extra));
    if (compressed_cycles <= longest || bypass_extra < 1)
      $fatal(1, "+compressed_cycles must exceed the longest chain (%0d) and +bypass_extra must be positive", longest);
    compressed_shift(compressed_cycles);
    change_mode(1'b1);
    bypass_shift(bypass_extra);
    report_conditions();
    report_mode_changes();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "scan shift failed");
    $finish;
  end

endmodule
