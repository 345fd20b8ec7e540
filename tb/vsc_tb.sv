`timescale 1ns/1ps
module vsc_tb;

  import vsc_tb_pkg::*;
  import vsc_case_pkg::*;

  localparam logic [5:0] NODE = 6'h2B;
  localparam int         PIPELINE_CYCLES = 5;      // transfer to partial word
  localparam int         LATENCY_LIMIT = 6;
  localparam int         LINE_ISSUE_CYCLES = 8;    // word in partial word to AWVALID, idle arbiter
  localparam int         STATUS_LAG = 16;          // ring cycles
  localparam int         MBIST_CYCLES = 8192;

  // CLOCKS
  real  core_period = 0.74;
  logic core_clk = 0;
  logic ring_clk = 0;
  logic tck = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.113;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  real  ring_period = 5.0;
  real  tck_period = 20.0;

  // A stretch lengthens one low phase of the ring clock, which moves every
  // later ring edge against the other clocks.
  real  ring_stretch = 0.0;
  real  ring_rise = 0.0;

  initial begin
    #1.37;
    forever begin
      #(ring_period / 2.0) ring_clk = ~ring_clk;
      if (!ring_clk && ring_stretch > 0.0) begin
        #(ring_stretch);
        ring_stretch = 0.0;
      end
    end
  end

  always @(posedge ring_clk)
    ring_rise = $realtime;

  initial begin
    #3.71;
    forever #(tck_period / 2.0) tck = ~tck;
  end

  // PORTS
  logic         core_rst_n = 0;
  logic         ring_rst_n = 0;
  logic         trst_n = 0;
  logic         prim_valid;
  logic         prim_ready;
  logic [63:0]  prim_data;
  logic         preempt_req = 0;
  logic         preempt_ack;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [5:0]   ring_node_id = NODE;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic [3:0]   scan_in = 4'b0;
  logic [3:0]   scan_out;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic         test_bypass = 0;

  bit core_checks = 0;
  bit ring_checks = 0;
  bit tap_checks = 0;

  // DESIGN
  vsc_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .tck            (tck),
    .trst_n         (trst_n),
    .prim_valid     (prim_valid),
    .prim_ready     (prim_ready),
    .prim_data      (prim_data),
    .preempt_req    (preempt_req),
    .preempt_ack    (preempt_ack),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (ring_node_id),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .test_bypass    (test_bypass)
  );

  // BENCH COMPONENTS
  vsc_axi_memory memory (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  vsc_axi_checker axi_checker (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .enable  (core_checks),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  vsc_response_checker responses (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (core_checks),
    .awvalid     (axi_awvalid),
    .awready     (axi_awready),
    .awaddr      (axi_awaddr),
    .wvalid      (axi_wvalid),
    .wready      (axi_wready),
    .wlast       (axi_wlast),
    .bvalid      (axi_bvalid),
    .bready      (axi_bready),
    .preempt_ack (preempt_ack)
  );

  vsc_prim_driver prim (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .enable     (core_checks),
    .prim_valid (prim_valid),
    .prim_ready (prim_ready),
    .prim_data  (prim_data)
  );

  vsc_preempt_checker preempt_checker (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (core_checks),
    .preempt_req (preempt_req),
    .preempt_ack (preempt_ack)
  );

  vsc_ring_driver ring (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .node_id   (ring_node_id),
    .enable    (ring_checks),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

  vsc_tap_driver tap (
    .tck     (tck),
    .trst_n  (trst_n),
    .enable  (tap_checks),
    .tms     (tap_tms),
    .tdi     (tap_tdi),
    .tdo     (tap_tdo)
  );

  // CORE MONITORS
  longint cycle = 0;
  longint aw_rises[$];
  logic [39:0] aw_taken[$];
  logic   awvalid_before = 0;
  logic   end_transfer_before = 0;
  bit     resume_running = 0;
  int     resume_reads_before = 0;
  int     resume_accepted_mark = 0;
  int     bin_count = 0;
  int     prim_base = 0;                         // link transfers before the pass started
  int     last_link_count = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (core_checks) begin
      if (scan_out !== 4'b0)
        fail($sformatf("scan_out %b outside test mode", scan_out));
      if (axi_awvalid === 1'b1 && !awvalid_before)
        aw_rises.push_back(cycle);
      if (axi_awvalid === 1'b1 && axi_awready === 1'b1)
        aw_taken.push_back(axi_awaddr);

      // The record is read before the input opens again.
      if (resume_running && prim.accepted > resume_accepted_mark) begin
        resume_running = 0;
        memory.reads_allowed = 0;
        if (memory.r_burst_count - resume_reads_before != 1 + 3 * bin_count / 16)
          fail($sformatf("resume read %0d bursts, expected %0d",
                         memory.r_burst_count - resume_reads_before, 1 + 3 * bin_count / 16));
      end
    end
    if (core_checks && end_transfer_before && prim_ready !== 1'b0)
      fail("prim_ready high in the cycle after an end-of-pass transfer");
    awvalid_before <= axi_awvalid === 1'b1;
    end_transfer_before <= prim_valid === 1'b1 && prim_ready === 1'b1 && prim_data[63] === 1'b1;
  end

  // WATCHDOG
  real watchdog_ns = 400000.0;

  initial begin
    #1;
    while ($realtime < watchdog_ns)
      #(watchdog_ns - $realtime);
    fail("watchdog expired");
    finish();
  end

  // COMMON STEPS
  task automatic core_cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count)
      @(posedge ring_clk);
  endtask

  task automatic finish();
    $display("errors: %0d", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endtask

  string case_directory = "tests/cases";

  task automatic load(output vsc_case image, input string name);
    image = new(name);
    void'(image.load(case_directory));
    if (bin_count != 0 && image.bin_count != bin_count)
      fail($sformatf("case %s is for %0d bins, the design has %0d", name, image.bin_count, bin_count));
    memory.expect_case(image);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    ring.read(address, value);
  endtask

  task automatic read_status(output logic [31:0] status);
    ring.read(REG_STATUS, status);
  endtask

  task automatic clear_status(logic [31:0] bits);
    ring.write(REG_STATUS, bits);
  endtask

  // Status lags the core, so a condition is polled until it holds.
  task automatic wait_status(int bit_number, logic value, int ring_limit, string what, output bit seen);
    logic [31:0] status;
    int waited = 0;
    seen = 0;
    while (waited < ring_limit) begin
      read_status(status);
      if (status[bit_number] === value) begin
        seen = 1;
        break;
      end
      ring_cycles(2);
      waited += 5;
    end
    if (!seen)
      fail($sformatf("%s: STATUS bit %0d did not become %b", what, bit_number, value));
  endtask

  task automatic expect_status(int bit_number, logic value, string what);
    logic [31:0] status;
    ring_cycles(STATUS_LAG + 2);
    read_status(status);
    if (status[bit_number] !== value)
      fail($sformatf("%s: STATUS %h, bit %0d should be %b", what, status, bit_number, value));
  endtask

  task automatic reset_core(real low_ns);
    core_rst_n = 0;
    #(low_ns);
    core_rst_n = 1;
  endtask

  task automatic reset_ring(real low_ns);
    ring_rst_n = 0;
    #(low_ns);
    ring_rst_n = 1;
  endtask

  task automatic check_id();
    logic [31:0] id;
    read_register(REG_ID, id);
    if (id[31:8] !== 24'h5653_01)
      fail($sformatf("ID register %h", id));
    bin_count = int'(id[7:0]);
    if (bin_count < 64 || bin_count > 128 || bin_count % 16 != 0)
      fail($sformatf("ID register gives %0d bins", bin_count));
    note($sformatf("design has %0d bins", bin_count));
  endtask

  // TRST is low from time zero and so has no falling edge. It is held over a
  // rising edge of tck, because otherwise the TAP's asynchronous reset never
  // acts and its state stays unknown in a four-state simulator. The core
  // reset is held over two core edges for the same reason. At a slow core
  // clock that puts its release after 5.3 ns, at the falling edge after the
  // second rising one.
  task automatic power_up();
    #5.3;
    while (cycle < 2)
      @(negedge core_clk);
    core_rst_n = 1;
    ring_rst_n = 1;
    @(posedge tck);
    @(negedge tck);
    trst_n = 1;
    core_cycles(8);
    ring_cycles(4);
    core_checks = 1;
    ring_checks = 1;
    tap_checks = 1;
    ring_cycles(STATUS_LAG);
    check_id();
  endtask

  int ack_cycles = 0;                            // request to acknowledge, last preemption

  // PASS CONTROL
  task automatic command(logic [31:0] code, bit must_take = 1);
    logic [31:0] status;
    bit seen;
    clear_status(32'(1) << ST_COMMAND_DROPPED | 32'(1) << ST_COMMAND_REFUSED);
    ring.write(REG_COMMAND, code);
    if (must_take) begin
      ring_cycles(4);
      wait_status(ST_COMMAND_PENDING, 1'b0, 200, "command", seen);
      read_status(status);
      if (status[ST_COMMAND_REFUSED] !== 1'b0 || status[ST_COMMAND_DROPPED] !== 1'b0)
        fail($sformatf("STATUS %h, command %0d not taken", status, code));
    end
  endtask

  task automatic configure(vsc_case image);
    for (int address = REG_STREAM_BASE_LO; address <= REG_WINDOW; address++)
      ring.write(8'(address), image.register_value(8'(address)));
  endtask

  task automatic feed(vsc_case image, int first, int last);
    for (int i = first; i < last && i < image.primitives(); i++)
      prim.push(image.prim[i]);
  endtask

  function automatic void open_segment(vsc_case image);
    memory.open_segment({image.register_value(REG_STREAM_BASE_HI)[7:0], image.register_value(REG_STREAM_BASE_LO)},
                        40'(image.register_value(REG_BIN_STRIDE)), bin_count);
  endfunction

  task automatic start_pass(vsc_case image);
    configure(image);
    open_segment(image);
    prim.clear();
    prim_base = prim.accepted;
    prim.syncs_taken = 0;
    prim.next_index = 0;
    prim.accept_allowed = 1;
    prim.hold = 0;
    command(COMMAND_START);
  endtask

  // The bench's own index and sync count carry over, so a lost primitive
  // shows as an index mismatch.
  task automatic resume_pass(vsc_case image, bit must_take = 1);
    ring.write(REG_CKPT_BASE_LO, image.register_value(REG_CKPT_BASE_LO));
    ring.write(REG_CKPT_BASE_HI, image.register_value(REG_CKPT_BASE_HI));
    open_segment(image);
    prim.accept_allowed = 1;
    prim.hold = 0;
    resume_reads_before = memory.r_burst_count;
    resume_accepted_mark = prim.accepted;
    memory.reads_allowed = 1;
    resume_running = 1;
    command(COMMAND_RESUME, must_take);
  endtask

  task automatic wait_accepted(int count, int limit, string what);
    int waited = 0;
    while (prim.accepted < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (prim.accepted < count)
      fail($sformatf("%s: %0d primitives taken, expected %0d", what, prim.accepted, count));
  endtask

  task automatic wait_memory_idle(int quiet, int limit);
    int waited = 0;
    while (waited < limit && !(memory.idle() && memory.cycle - memory.last_activity_cycle > quiet)) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fail("AXI traffic did not stop");
  endtask

  // Wait for the final record and compare the whole image with the model.
  task automatic finish_pass(vsc_case image, int ring_limit = 1500);
    bit seen;
    logic [31:0] value;
    feed(image, prim.accepted - prim_base + prim.pending(), image.primitives());
    wait_accepted(prim_base + image.primitives(), 8 * prim.pending() + 4000, image.name);
    wait_status(ST_PASS_DONE, 1'b1, ring_limit, {image.name, " end of pass"}, seen);
    clear_status(32'(1) << ST_PASS_DONE);
    expect_status(ST_PASS_OPEN, 1'b0, {image.name, " after end of pass"});
    read_register(REG_SYNC_COUNT, value);
    if (value !== 32'(prim.syncs_taken))
      fail($sformatf("%s: SYNC_COUNT %0d, expected %0d", image.name, value, prim.syncs_taken));
    read_register(REG_NEXT_INDEX, value);
    if (value !== prim.next_index)
      fail($sformatf("%s: NEXT_INDEX %0d, expected %0d", image.name, value, prim.next_index));
    wait_memory_idle(16, 2000);
    if (axi_checker.aw_total != axi_checker.w_bursts || memory.aw_count != memory.b_count)
      fail($sformatf("%s: %0d AW, %0d W bursts, %0d responses", image.name, axi_checker.aw_total,
                     axi_checker.w_bursts, memory.b_count));
    if (memory.check_case(image) == 0)
      note($sformatf("%s: all %0d expected words in memory", image.name, image.exp_addr.size()));
  endtask

  task automatic run_pass(vsc_case image);
    start_pass(image);
    finish_pass(image);
  endtask

  // PREEMPTION

  // Raise the request, allow transfers for two more edges, wait for the
  // acknowledge and check the record against the model when one is due.
  // Primitive late, when given, is offered from the first edge that samples
  // the request, so it is transferred at the second.
  task automatic preempt(vsc_case image, bit record_due, int limit = 60000, int late = -1);
    logic [31:0] status;
    int waited = 0;
    int taken_before = 0;
    memory.open_ckpt(image.ckpt_base(), image.ckpt_base() + 40'(image.ckpt_bytes(bin_count)), record_due);
    if (record_due)
      responses.arm_record(image.ckpt_base(), image.ckpt_base() + 40'(image.ckpt_bytes(bin_count)), 1 + 3 * bin_count / 16);
    @(posedge core_clk);
    if (late >= 0) begin
      // The request rises between edges here. Raised just after an edge, it
      // was sampled at that same edge by one simulator build, which moved
      // the end of the transfer window one edge earlier.
      @(negedge core_clk);
      preempt_req = 1;
      taken_before = prim.accepted;
      prim.push(image.prim[late]);
    end else begin
      preempt_req <= 1;
    end
    @(posedge core_clk);
    if (late >= 0) begin
      @(negedge core_clk);
      if (prim_valid !== 1'b1 || prim.accepted != taken_before)
        fail($sformatf("%s: primitive %0d not offered alone after the first edge of the request", image.name, late));
    end
    @(posedge core_clk);
    @(negedge core_clk);
    prim.accept_allowed = 0;
    if (late >= 0 && prim.accepted != taken_before + 1)
      fail($sformatf("%s: primitive %0d not transferred at the second edge of the request", image.name, late));
    while (preempt_ack !== 1'b1 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (preempt_ack !== 1'b1)
      fail($sformatf("%s: no preempt_ack within %0d cycles", image.name, limit));
    else if (record_due)
      check_in_memory(image);
    ack_cycles = waited;
    prim.hold = 1;
    last_link_count = prim.accepted - prim_base;
    @(posedge core_clk);
    preempt_req <= 0;
    repeat (3)
      @(posedge core_clk);
    if (preempt_ack !== 1'b0)
      fail("preempt_ack still high two cycles after the request fell");
    memory.ckpt_open = 0;
    memory.reads_allowed = 0;
    resume_running = 0;
    responses.disarm_record();

    ring_cycles(STATUS_LAG + 2);
    read_status(status);
    if (status[ST_CHECKPOINT_WRITTEN] !== record_due || status[ST_NOTHING_TO_RESUME] !== !record_due)
      fail($sformatf("%s: STATUS %h after preemption, checkpoint_written should be %b", image.name, status, record_due));
    if (status[ST_PASS_OPEN] !== 1'b0 || status[ST_PREEMPT_ACTIVE] !== 1'b0)
      fail($sformatf("%s: STATUS %h after the handshake", image.name, status));
    if (record_due)
      check_record(image, last_link_count);
    else if (memory.ckpt_words_written() != 0)
      fail($sformatf("%s: checkpoint record written with nothing to resume", image.name));
  endtask

  // At the acknowledge every word that the record counts as in memory must be
  // there, the partial lines of the drain included.
  task automatic check_in_memory(vsc_case image);
    logic [39:0] base = image.ckpt_base();
    logic [39:0] stream = {image.register_value(REG_STREAM_BASE_HI)[7:0], image.register_value(REG_STREAM_BASE_LO)};
    logic [39:0] stride = 40'(image.register_value(REG_BIN_STRIDE));
    int missing = 0;
    for (int b = 0; b < bin_count; b++) begin
      logic [31:0] offset = memory.read_word(base + 40'(64 + 8 * bin_count + 4 * b));
      if ($isunknown(offset) || 40'(offset) * 40'd4 > stride) begin
        fail($sformatf("%s: record offset of bin %0d is %h at the acknowledge", image.name, b, offset));
        continue;
      end
      for (int w = 0; w < int'(offset); w++)
        if (!memory.was_written(stream + 40'(b) * stride + 40'(4 * w))) begin
          missing++;
          if (missing <= 4)
            fail($sformatf("%s: bin %0d word %0d of %0d not in memory at the acknowledge", image.name, b, w, offset));
        end
    end
  endtask

  task automatic check_record(vsc_case image, int count);
    logic [39:0] base = image.ckpt_base();
    int words = 16 + 3 * bin_count;
    int section = image.find_ckpt(count);
    int wrong = 0;
    if (memory.ckpt_words_written() != words)
      fail($sformatf("%s: checkpoint wrote %0d record words, expected %0d", image.name, memory.ckpt_words_written(), words));
    if (memory.read_word(base) !== CKPT_MAGIC)
      fail($sformatf("%s: record magic %h", image.name, memory.read_word(base)));
    if (memory.read_word(base + 4) !== prim.next_index)
      fail($sformatf("%s: record next index %0d, expected %0d", image.name, memory.read_word(base + 4), prim.next_index));
    if (memory.read_word(base + 8) !== 32'(prim.syncs_taken))
      fail($sformatf("%s: record sync count %0d, expected %0d", image.name, memory.read_word(base + 8), prim.syncs_taken));
    for (int i = 0; i < 6; i++) begin
      logic [7:0] address = (i < 5) ? 8'(REG_STREAM_BASE_LO + i) : REG_WINDOW;
      if (memory.read_word(base + 40'(16 + 4 * i)) !== image.register_value(address))
        fail($sformatf("%s: record setting word %0d is %h, expected %h", image.name, 4 + i,
                       memory.read_word(base + 40'(16 + 4 * i)), image.register_value(address)));
    end
    for (int i = 0; i < bin_count; i++)
      if (memory.read_word(base + 40'(68 + 8 * i)) >> 19 !== 0)
        fail($sformatf("%s: encoder state %0d has upper bits set", image.name, i));
    if (section >= 0) begin
      for (int i = 0; i < image.ckpt_size[section]; i++) begin
        int k = image.ckpt_first[section] + i;
        if (memory.read_word(image.ckpt_addr[k]) !== image.ckpt_data[k]) begin
          wrong++;
          if (wrong <= 6)
            fail($sformatf("%s: record word at %h is %h, expected %h", image.name, image.ckpt_addr[k],
                           memory.read_word(image.ckpt_addr[k]), image.ckpt_data[k]));
        end
      end
      note($sformatf("%s: record after %0d primitives equals the model", image.name, count));
    end
  endtask

  // TESTS
  // PASS CONTEXT
  // Bench state of a preempted pass, kept while another pass runs.
  typedef struct {
    int          link_count;
    logic [31:0] next_index;
    int          syncs;
  } pass_context_t;

  function automatic pass_context_t save_context();
    pass_context_t context_value;
    context_value.link_count = last_link_count;
    context_value.next_index = prim.next_index;
    context_value.syncs = prim.syncs_taken;
    return context_value;
  endfunction

  function automatic void restore_context(pass_context_t context_value);
    prim.clear();
    prim_base = prim.accepted - context_value.link_count;
    prim.next_index = context_value.next_index;
    prim.syncs_taken = context_value.syncs;
  endfunction

  task automatic preempt_after(vsc_case image, int count);
    feed(image, prim.accepted - prim_base + prim.pending(), count);
    wait_accepted(prim_base + count, 100000, image.name);
    preempt(image, 1'b1);
  endtask

  // MBIST THROUGH THE TAP
  task automatic mbist_status(output logic [23:0] status);
    logic [3:0]  captured;
    logic [63:0] out;
    tap.shift_ir(IR_MBIST_STATUS, captured);
    tap.shift_dr(24, 64'h0, out);
    status = out[23:0];
  endtask

  task automatic mbist_start();
    logic [3:0]  captured;
    logic [63:0] out;
    tap.shift_ir(IR_MBIST_START, captured);
    tap.shift_dr(1, 64'h1, out);
    if (out[0] !== 1'b0)
      fail("MBIST_START register did not capture 0");
  endtask

  // The ring's busy bit is polled because a ring read costs a fraction of
  // a TAP status shift.
  task automatic mbist_run(logic [19:0] fails_expected, string what);
    logic [23:0] status;
    logic [31:0] ring_status;
    real started;
    int polls = 0;
    mbist_start();
    started = $realtime;
    do begin
      read_status(ring_status);
      polls++;
    end while (ring_status[ST_MBIST_BUSY] !== 1'b1 && polls < 40);
    do begin
      ring_cycles(8);
      read_status(ring_status);
      polls++;
    end while (ring_status[ST_MBIST_BUSY] !== 1'b0 && polls < 400);
    mbist_status(status);
    if ($realtime - started > MBIST_CYCLES * core_period + 300.0)
      fail($sformatf("%s: MBIST busy for %0.1f ns", what, $realtime - started));
    if (status[1] !== 1'b1 || status[0] !== 1'b0)
      fail($sformatf("%s: MBIST not done %0.1f ns after start, status %h", what, $realtime - started, status));
    else if (status[2] !== 1'b0 || status[3] !== 1'b0 || status[23:4] !== fails_expected)
      fail($sformatf("%s: MBIST status %h, fail bits expected %h", what, status, fails_expected));
  endtask

  // THROUGHPUT RUNS
  task automatic measured_pass(vsc_case image, output real ppc, output real bits);
    int  words_before = memory.word_count;
    int  beats_before = memory.w_beat_count;
    real start_ns;
    real occupancy;
    longint cycles;
    prim.gap_percent = 0;
    start_pass(image);
    prim.restart_measure();
    memory.first_w_cycle = -1;
    feed(image, 0, image.primitives());
    wait_accepted(prim_base + 1, 20000, image.name);
    start_ns = $realtime;
    finish_pass(image);
    cycles = prim.last_accept_cycle - prim.first_accept_cycle + 1;
    ppc = real'(image.primitives()) / real'(cycles);
    bits = 32.0 * real'(memory.word_count - words_before) / real'(image.primitives());
    occupancy = real'(memory.w_beat_count - beats_before) / real'(memory.last_w_cycle - memory.first_w_cycle + 1);
    $display("FIGURE throughput_ppc %0.4f", ppc);
    $display("FIGURE bits_per_primitive %0.2f", bits);
    $display("FIGURE w_occupancy %0.4f", occupancy);
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", start_ns + real'(cycles) * core_period);
  endtask

  task automatic test_workload();
    vsc_case image;
    real ppc;
    real bits;
    load(image, "workload");
    measured_pass(image, ppc, bits);
    if (ppc < 0.9)
      fail($sformatf("workload throughput %0.4f below 0.9 primitives per cycle", ppc));
  endtask

  task automatic test_alternating();
    vsc_case image;
    real ppc;
    real bits;
    real bound;
    real drained_ppc;
    load(image, "alternating");
    measured_pass(image, ppc, bits);

    // The W channel carries 128 bits a cycle, so 128 / bits is the bound
    // (0.25 at 128 bins). The banks hold a few hundred primitives of this
    // input, so acceptance runs ahead of the W channel and the bound is
    // checked from the first acceptance to the last W beat of the pass.
    bound = 128.0 / bits;
    drained_ppc = real'(image.primitives()) / real'(memory.last_w_cycle - prim.first_accept_cycle + 1);
    $display("FIGURE alternating_bound_ppc %0.4f", bound);
    $display("FIGURE alternating_accept_window_ppc %0.4f", ppc);
    $display("FIGURE alternating_drained_ppc %0.4f", drained_ppc);
    if (drained_ppc < 0.85 * bound || drained_ppc > 1.01 * bound)
      fail($sformatf("alternating throughput %0.4f to the last W beat, W channel bound %0.4f", drained_ppc, bound));
  endtask

  // LATENCY
  // Primitive 128j+127 of the case completes line j of the last bin. Each is
  // sent into an idle block and timed to the rise of AWVALID.
  task automatic test_latency();
    vsc_case image;
    int worst = -1;
    int samples = 0;
    load(image, "latency");
    start_pass(image);
    for (int target = 127; target < image.primitives(); target += 128) begin
      longint accepted_at;
      int waited = 0;
      feed(image, prim.accepted - prim_base + prim.pending(), target);
      wait_accepted(prim_base + target, 20000, "latency");
      wait_memory_idle(24, 20000);
      core_cycles(8);
      aw_rises.delete();
      feed(image, target, target + 1);
      wait_accepted(prim_base + target + 1, 2000, "latency");
      accepted_at = prim.last_accept_cycle;
      while (aw_rises.size() == 0 && waited < 300) begin
        @(posedge core_clk);
        waited++;
      end
      if (aw_rises.size() == 0) begin
        fail($sformatf("no line issued after primitive %0d", target));
      end else begin
        int total = int'(aw_rises[0] - accepted_at - 1);
        note($sformatf("primitive %0d: transfer to AWVALID %0d cycles", target, total));
        if (total > worst)
          worst = total;
        samples++;
      end
    end
    if (samples < 3)
      fail($sformatf("latency: only %0d samples", samples));
    $display("FIGURE latency_cycles %0d", worst - LINE_ISSUE_CYCLES);
    if (worst - LINE_ISSUE_CYCLES > LATENCY_LIMIT)
      fail($sformatf("latency %0d cycles above %0d", worst - LINE_ISSUE_CYCLES, LATENCY_LIMIT));
    if (worst != PIPELINE_CYCLES + LINE_ISSUE_CYCLES)
      fail($sformatf("transfer to AWVALID %0d cycles, stated %0d", worst, PIPELINE_CYCLES + LINE_ISSUE_CYCLES));
    finish_pass(image);
  endtask

  // BANK WRITER ORDER
  // Each race primitive completes a line in two bins of one bank and is sent
  // into an idle block. The writer takes them round robin from the slot after
  // the one it served last, and the bank requests the first line before the
  // second is written, so the lines reach AW in that order.
  task automatic test_bank_order();
    vsc_case image;
    int in_order = 0;
    load(image, "bank_order");
    if (image.race_index.size() == 0)
      fail("bank_order: the case lists no races");
    start_pass(image);
    foreach (image.race_index[i]) begin
      int race = image.race_index[i];
      int first_at = -1;
      int second_at = -1;
      feed(image, prim.accepted - prim_base + prim.pending(), race);
      wait_accepted(prim_base + race, 20000, "bank order");
      wait_memory_idle(24, 20000);
      aw_taken.delete();
      feed(image, race, race + 1);
      wait_accepted(prim_base + race + 1, 2000, "bank order");
      for (int waited = 0; waited < 400 && (first_at < 0 || second_at < 0); waited++) begin
        @(posedge core_clk);
        foreach (aw_taken[k]) begin
          if (aw_taken[k] === image.race_first[i] && first_at < 0)
            first_at = k;
          if (aw_taken[k] === image.race_second[i] && second_at < 0)
            second_at = k;
        end
      end
      if (first_at < 0 || second_at < 0)
        fail($sformatf("primitive %0d: lines %h and %h not both issued", race,
                       image.race_first[i], image.race_second[i]));
      else if (second_at < first_at)
        fail($sformatf("primitive %0d: line %h issued before line %h, out of round-robin order", race,
                       image.race_second[i], image.race_first[i]));
      else
        in_order++;
    end
    note($sformatf("bank_order: %0d of %0d races in round-robin order", in_order, image.race_index.size()));
    finish_pass(image);
  endtask

  // SYNC POINTS
  task automatic test_sync_burst();
    vsc_case burst;
    vsc_case cap;
    load(burst, "sync_burst");
    load(cap, "run_cap");
    memory.w_ready_percent = 35;
    memory.aw_ready_percent = 60;
    run_pass(burst);
    memory.w_ready_percent = 100;
    memory.aw_ready_percent = 100;
    run_pass(cap);
  endtask

  // Checkpoints 0, 1, 2, 100 and 300 primitives after a sync
  task automatic test_sync_spacing();
    string names[4] = '{"sync_spacing_1", "sync_spacing_2", "sync_spacing_100", "sync_spacing_300"};
    int    counts[4][2] = '{'{1024, 0}, '{1025, 0}, '{1026, 0}, '{1124, 1324}};
    foreach (names[n]) begin
      vsc_case image;
      load(image, names[n]);
      start_pass(image);
      for (int i = 0; i < 2; i++) begin
        if (counts[n][i] == 0)
          continue;
        if (image.find_ckpt(counts[n][i]) < 0)
          fail($sformatf("%s has no model record after %0d primitives", names[n], counts[n][i]));
        preempt_after(image, counts[n][i]);
        resume_pass(image);
      end
      finish_pass(image);
    end
  endtask

  // CHECKPOINT AND RESUME
  task automatic preempt_either(vsc_case image);
    logic [31:0] status;
    int waited = 0;
    memory.open_ckpt(image.ckpt_base(), image.ckpt_base() + 40'(image.ckpt_bytes(bin_count)), 1'b1);
    preempt_req <= 1;
    while (preempt_ack !== 1'b1 && waited < 60000) begin
      @(posedge core_clk);
      waited++;
    end
    if (preempt_ack !== 1'b1)
      fail($sformatf("%s: no preempt_ack", image.name));
    prim.hold = 1;
    last_link_count = prim.accepted - prim_base;
    @(posedge core_clk);
    preempt_req <= 0;
    repeat (3)
      @(posedge core_clk);
    memory.ckpt_open = 0;
    memory.reads_allowed = 0;
    resume_running = 0;
    ring_cycles(STATUS_LAG + 2);
    read_status(status);
    if (status[ST_CHECKPOINT_WRITTEN] === 1'b1 && status[ST_NOTHING_TO_RESUME] === 1'b0) begin
      note($sformatf("%s: request during the resume held, record written", image.name));
      check_record(image, last_link_count);
    end else if (status[ST_NOTHING_TO_RESUME] === 1'b1 && status[ST_COMMAND_REFUSED] === 1'b1) begin
      note($sformatf("%s: RESUME refused against the request", image.name));
      if (memory.ckpt_words_written() != 0)
        fail($sformatf("%s: record written with nothing to resume", image.name));
    end else begin
      fail($sformatf("%s: STATUS %h after a request during a resume", image.name, status));
    end
    clear_status(STATUS_STICKY);
  endtask

  task automatic test_checkpoint();
    vsc_case first;
    vsc_case second;
    vsc_case short_pass;
    pass_context_t first_context;
    bit seen;
    load(first, "checkpoint_a");
    load(second, "checkpoint_b");
    load(short_pass, "latency");

    // pass A preempted, pass B and MBIST in between, then A resumed
    start_pass(first);
    preempt_after(first, first.ckpt_count[0]);
    resume_pass(first);
    preempt_after(first, first.ckpt_count[1]);
    first_context = save_context();

    start_pass(second);
    wait_status(ST_PASS_OPEN, 1'b1, 200, "pass B open", seen);
    preempt_after(second, 0);
    resume_pass(second);
    preempt_after(second, second.primitives() - 1);
    resume_pass(second);
    finish_pass(second);
    mbist_run(20'h0, "between checkpoint and resume");

    restore_context(first_context);
    resume_pass(first);

    // W back-pressure stops the input, so a request that follows a fall of
    // prim_ready meets both input buffer entries full. A second request
    // follows RESUME as closely as the ring allows.
    memory.w_ready_percent = 15;
    feed(first, prim.accepted - prim_base + prim.pending(), first.ckpt_count[3]);
    for (int round = 0; round < 2; round++) begin
      int waited = 0;
      logic valid_before = 0;
      logic ready_before = 0;
      while (waited < 8000) begin
        @(posedge core_clk);
        waited++;
        if (prim_valid && !prim_ready && valid_before && ready_before)
          break;
        valid_before = prim_valid;
        ready_before = prim_ready;
      end
      if (waited >= 8000)
        fail("prim_ready never fell under W back-pressure");
      preempt(first, 1'b1);
      resume_pass(first, 1'b0);
      ring_cycles(round);
      core_cycles(4 * round);
      preempt_either(first);
      resume_pass(first);
    end
    memory.w_ready_percent = 100;
    preempt_after(first, first.ckpt_count[3]);
    resume_pass(first);
    finish_pass(first);

    // request after end of pass was taken, at two distances
    for (int delay = 0; delay < 2; delay++) begin
      memory.forget_case(short_pass);
      start_pass(short_pass);
      feed(short_pass, 0, short_pass.primitives());
      wait_accepted(prim_base + short_pass.primitives(), 20000, "end of pass");
      core_cycles(delay * 24);
      preempt(short_pass, 1'b0);
      finish_pass(short_pass);
    end

    // request with no pass open
    begin
      int writes = memory.aw_count;
      preempt(short_pass, 1'b0);
      if (memory.aw_count != writes)
        fail("preemption with no pass open wrote to memory");
    end
  endtask

  // FLUSH AT A CHECKPOINT
  // At each checkpoint of the case a single bin has words that only the drain
  // writes, one partial line completed by the last primitive taken. Two bins
  // of one bank have one each at one checkpoint, none has any at another, and
  // at the last the final primitive completes a line instead.
  task automatic test_checkpoint_flush();
    vsc_case image;
    load(image, "checkpoint_flush");
    if (image.ckpt_count.size() == 0)
      fail("checkpoint_flush: the case lists no checkpoints");
    start_pass(image);
    foreach (image.ckpt_count[i]) begin
      int waited = 0;
      preempt_after(image, image.ckpt_count[i]);
      note($sformatf("checkpoint_flush: acknowledge %0d cycles after the request", ack_cycles));
      resume_pass(image);

      // The next request then meets an open input rather than the resume.
      while (prim_ready !== 1'b1 && waited < 4000) begin
        @(posedge core_clk);
        waited++;
      end
      if (prim_ready !== 1'b1)
        fail("checkpoint_flush: input not open after the resume");
    end
    finish_pass(image);
  endtask

  // FLUSH ORDER
  // At each checkpoint every slot of one bank holds a partial line and the
  // bank has just issued a line of slot 1, so the flush finds all its lines
  // at once. The bank offers them round its slots from the one after the last
  // line taken, which shows in the AW order. The interface leaves this order
  // free, but the W channel occupancy rests on it.
  function automatic int line_slot(logic [39:0] address, logic [39:0] stream, logic [39:0] stride, output int bank);
    int number = int'((address - stream) / stride);
    int column = number % 16;
    int row = number / 16;
    bank = column % 4 + 4 * ((row + column / 4) % 4);
    return column / 4 + 4 * (row / 4);
  endfunction

  // slots after the previous one, counted round the eight slot numbers
  function automatic int slot_distance(int previous, int slot);
    return (slot - previous + 7) % 8;
  endfunction

  task automatic test_flush_order();
    vsc_case image;
    logic [39:0] stream;
    logic [39:0] stride;
    logic [39:0] stream_end;
    int last_slot[16];
    load(image, "flush_order");
    if (image.ckpt_count.size() == 0)
      fail("flush_order: the case lists no checkpoints");
    stream = {image.register_value(REG_STREAM_BASE_HI)[7:0], image.register_value(REG_STREAM_BASE_LO)};
    stride = 40'(image.register_value(REG_BIN_STRIDE));
    stream_end = stream + 40'(bin_count) * stride;
    foreach (last_slot[b])
      last_slot[b] = 7;
    start_pass(image);
    foreach (image.ckpt_count[i]) begin
      int bank;
      int slot;
      int waiting[int];
      aw_taken.delete();
      feed(image, prim.accepted - prim_base + prim.pending(), image.ckpt_count[i]);
      wait_accepted(prim_base + image.ckpt_count[i], 20000, "flush order");
      wait_memory_idle(24, 20000);
      foreach (aw_taken[k])
        if (aw_taken[k] >= stream && aw_taken[k] < stream_end) begin
          slot = line_slot(aw_taken[k], stream, stride, bank);
          last_slot[bank] = slot;
        end

      // lines of the flush
      aw_taken.delete();
      preempt(image, 1'b1);
      foreach (aw_taken[k])
        if (aw_taken[k] >= stream && aw_taken[k] < stream_end) begin
          slot = line_slot(aw_taken[k], stream, stride, bank);
          waiting[k] = slot;
        end
      if (waiting.num() != bin_count / 16)
        fail($sformatf("flush_order: checkpoint %0d flushed %0d lines, expected %0d", i, waiting.num(), bin_count / 16));
      foreach (waiting[k]) begin
        slot = line_slot(aw_taken[k], stream, stride, bank);
        foreach (waiting[j]) begin
          int other_bank;
          int other = line_slot(aw_taken[j], stream, stride, other_bank);
          if (j > k && other_bank == bank && slot_distance(last_slot[bank], other) < slot_distance(last_slot[bank], slot))
            fail($sformatf("flush_order: checkpoint %0d, bank %0d flushed slot %0d before slot %0d after slot %0d",
                           i, bank, slot, other, last_slot[bank]));
        end
        last_slot[bank] = slot;
      end
      resume_pass(image);
    end
    finish_pass(image);
  endtask

  // TRANSFER AFTER THE REQUEST
  // Before each checkpoint of the case the link is quiet, and several bins
  // hold complete words short of a line. The last primitive is transferred at
  // the second edge of the request and completes one more word of such a bin.
  // The drain must write each partial line once, that word included.
  task automatic test_late_transfer();
    vsc_case image;
    logic [39:0] stream;
    logic [39:0] stride;
    logic [31:0] previous[];
    int checked = 0;
    load(image, "late_transfer");
    if (image.ckpt_count.size() == 0)
      fail("late_transfer: the case lists no checkpoints");
    stream = {image.register_value(REG_STREAM_BASE_HI)[7:0], image.register_value(REG_STREAM_BASE_LO)};
    stride = 40'(image.register_value(REG_BIN_STRIDE));
    previous = new[bin_count];
    foreach (previous[b])
      previous[b] = 0;
    prim.gap_percent = 0;
    start_pass(image);
    foreach (image.ckpt_count[i]) begin
      int count;
      int partial;
      int lines[logic [39:0]];
      count = image.ckpt_count[i];
      partial = 0;
      lines.delete();
      feed(image, prim.accepted - prim_base + prim.pending(), count - 1);
      wait_accepted(prim_base + count - 1, 20000, "late_transfer");
      wait_memory_idle(24, 20000);
      core_cycles(8);
      aw_taken.delete();
      preempt(image, 1'b1, 60000, count - 1);

      // drain lines against the record offsets
      foreach (aw_taken[k])
        if (aw_taken[k] - stream < stride * 40'(bin_count)) begin
          if (lines.exists(aw_taken[k]))
            lines[aw_taken[k]]++;
          else
            lines[aw_taken[k]] = 1;
        end
      foreach (lines[address])
        if (lines[address] > 1)
          fail($sformatf("late_transfer: checkpoint %0d wrote line %h %0d times", i, address, lines[address]));
      foreach (previous[b]) begin
        logic [31:0] offset;
        logic [39:0] line;
        offset = memory.read_word(image.ckpt_base() + 40'(64 + 8 * bin_count + 4 * b));
        line = stream + 40'(b) * stride + 40'(64 * (offset / 16));
        if (offset % 16 != 0 && offset > previous[b]) begin
          partial++;
          if (!lines.exists(line))
            fail($sformatf("late_transfer: checkpoint %0d did not write line %h of bin %0d", i, line, b));
        end
        previous[b] = offset;
      end
      if (partial < 3)
        fail($sformatf("late_transfer: checkpoint %0d found %0d partial lines, at least 3 expected", i, partial));
      checked += partial;
      resume_pass(image);
    end
    finish_pass(image);
    note($sformatf("late_transfer: %0d checkpoints, %0d partial lines checked", image.ckpt_count.size(), checked));
  endtask

  // CORE RESET ALONE
  task automatic test_core_reset();
    vsc_case heavy;
    vsc_case light;
    vsc_case sparse;
    int writes;
    load(heavy, "alternating");
    load(light, "latency");
    load(sparse, "random_sparse");

    // between W beats 2 and 3 under back-pressure, prim_valid held high
    memory.w_ready_percent = 70;
    start_pass(heavy);
    feed(heavy, 0, heavy.primitives());
    wait_accepted(prim_base + 200, 20000, "core reset");
    memory.w_stall_burst = memory.w_handshake_bursts + 2;
    begin
      int waited = 0;
      while (!memory.w_stalled && waited < 5000) begin
        @(posedge core_clk);
        waited++;
      end
      if (!memory.w_stalled)
        fail("no burst reached its third beat");
    end
    core_cycles(3);
    #0.29;
    prim.accept_allowed = 0;
    core_rst_n = 0;
    #3.03;
    memory.w_stalled = 0;
    memory.w_stall_burst = -1;
    memory.w_ready_percent = 100;
    @(posedge core_clk);
    #0.21;
    core_rst_n = 1;
    writes = memory.aw_count;

    // request in the first cycle after the reset ends
    preempt(heavy, 1'b0);
    core_cycles(300);
    if (memory.aw_count != writes || memory.ar_count != 0)
      fail("AXI traffic after a core reset with no pass open");
    expect_status(ST_PASS_OPEN, 1'b0, "after core reset");

    // then a checkpoint and resume of a new pass
    prim.clear();
    prim.hold = 0;
    start_pass(light);
    preempt_after(light, 300);
    resume_pass(light);
    finish_pass(light);

    // short reset while primitives flow with prim_ready high
    start_pass(sparse);
    feed(sparse, 0, sparse.primitives());
    wait_accepted(prim_base + 500, 20000, "short core reset");
    #0.48;
    prim.accept_allowed = 0;
    core_rst_n = 0;
    #1.9;
    core_rst_n = 1;
    writes = memory.aw_count;
    core_cycles(200);
    if (memory.aw_count != writes)
      fail("AXI writes after a short core reset");
    expect_status(ST_PASS_OPEN, 1'b0, "after short core reset");
    prim.clear();
  endtask

  // RING RESET AND HANDSHAKE RESTART
  // A refused START still completes a command handshake, so the toggle ends odd.
  task automatic odd_commands(logic [31:0] code);
    bit seen;
    int waited = 0;
    @(posedge core_clk);
    preempt_req <= 1;
    while (preempt_ack !== 1'b1 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    ring.write(REG_COMMAND, code);
    wait_status(ST_COMMAND_REFUSED, 1'b1, 100, "command against a request", seen);
    @(posedge core_clk);
    preempt_req <= 0;
    core_cycles(4);
    clear_status(STATUS_STICKY);
  endtask

  task automatic quiet_after_reset(string what);
    int writes = memory.aw_count;
    int reads = memory.ar_count;
    logic [31:0] status;
    core_cycles(160);
    if (memory.aw_count != writes || memory.ar_count != reads)
      fail($sformatf("%s: AXI traffic with no pass open", what));
    read_status(status);
    if (status[ST_PASS_OPEN] !== 1'b0 || status[ST_COMMAND_REFUSED] !== 1'b0)
      fail($sformatf("%s: STATUS %h, a command was replayed", what, status));
  endtask

  task automatic test_ring_reset();
    vsc_case long_pass;
    vsc_case sparse;
    logic [31:0] value;
    bit seen;
    load(long_pass, "workload");
    load(sparse, "random_sparse");

    // three commands, then a core reset alone
    start_pass(long_pass);
    preempt_after(long_pass, 600);
    resume_pass(long_pass);
    preempt_after(long_pass, 900);
    resume_pass(long_pass);
    feed(long_pass, 900, 1100);
    wait_accepted(prim_base + 1100, 20000, "three commands");
    prim.accept_allowed = 0;
    #0.17;
    reset_core(4.4);
    quiet_after_reset("three commands and a core reset");

    // two COMMAND writes during a core reset
    core_rst_n = 0;
    ring.write(REG_COMMAND, COMMAND_START);
    ring.write(REG_COMMAND, COMMAND_START);
    ring_cycles(3);
    #0.31;
    core_rst_n = 1;
    quiet_after_reset("two commands during a core reset");
    read_status(value);
    if (value[ST_COMMAND_DROPPED] !== 1'b1)
      fail($sformatf("STATUS %h, commands during a core reset not reported", value));
    clear_status(STATUS_STICKY);
    read_status(value);
    if ((value & STATUS_STICKY) !== 0)
      fail($sformatf("STATUS %h after clearing the sticky bits", value));

    // ring reset alone in mid-pass, then an access in the first cycle after it
    prim.clear();
    start_pass(sparse);
    feed(sparse, 0, sparse.primitives());
    wait_accepted(prim_base + 1000, 20000, "ring reset");
    #0.23;
    ring_rst_n = 0;
    #7.7;
    ring_rst_n = 1;
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring.read(REG_STREAM_BASE_LO, value);
    if (value !== 32'b0)
      fail($sformatf("STREAM_BASE_LO %h after a ring reset", value));
    wait_status(ST_PASS_OPEN, 1'b1, 60, "pass reported after a ring reset", seen);
    finish_pass(sparse);

    // ring reset at eight core clock phases with the toggle odd
    prim.push(sparse.prim[0]);
    prim.hold = 0;
    for (int phase = 0; phase < 8; phase++) begin
      odd_commands(phase % 2 ? COMMAND_RESUME : COMMAND_START);
      @(posedge core_clk);
      #(core_period * phase / 8.0 + 0.011);
      reset_ring(6.1);
      ring_cycles(4);
      quiet_after_reset($sformatf("ring reset at phase %0d/8", phase));
    end

    // short core reset right after a ring edge with the toggle odd
    for (int shape = 0; shape < 4; shape++) begin
      real offsets[4] = '{0.2, 0.05, 1.3, 4.6};
      real widths[4] = '{2.0, 1.6, 2.4, 2.1};
      odd_commands(shape % 2 ? COMMAND_RESUME : COMMAND_START);
      @(posedge ring_clk);
      #(offsets[shape]);
      reset_core(widths[shape]);
      quiet_after_reset($sformatf("short core reset %0.2f ns after a ring edge", offsets[shape]));
    end
    prim.clear();
  endtask

  // AXI
  task automatic test_axi();
    vsc_case light;
    vsc_case dense;
    logic [31:0] status;
    bit seen;
    load(light, "latency");
    load(dense, "random_dense");

    // ready held high, and an end of pass with a wrong index in mid-pass,
    // which is discarded with its flag, so the pass goes on
    start_pass(light);
    feed(light, 0, 40);
    wait_accepted(prim_base + 40, 2000, "before a false end of pass");
    prim.check_index = 0;
    prim.push({2'b10, light.prim[40][61:32], light.prim[40][31:0] + 32'd1000});
    prim_base++;
    wait_accepted(prim_base + 40, 200, "false end of pass");
    finish_pass(light);
    prim.check_index = 1;
    if (prim.discarded != 1)
      fail($sformatf("%0d primitives discarded, expected the false end of pass", prim.discarded));
    read_status(status);
    if (status[ST_INDEX_ERROR] !== 1'b1)
      fail($sformatf("STATUS %h, false end of pass not reported", status));
    clear_status(32'(1) << ST_INDEX_ERROR);

    // ready toggling at random, with checkpoints so that reads toggle too
    memory.aw_ready_percent = 45;
    memory.w_ready_percent = 55;
    memory.b_valid_percent = 30;
    memory.ar_ready_percent = 40;
    memory.r_valid_percent = 50;
    prim.gap_percent = 15;
    start_pass(dense);
    foreach (dense.ckpt_count[i]) begin
      preempt_after(dense, dense.ckpt_count[i]);
      resume_pass(dense);
    end
    finish_pass(dense);
    prim.gap_percent = 0;

    // error responses on writes: the pass goes on
    memory.forget_case(light);
    memory.b_error_burst = memory.w_burst_count + 14;
    memory.b_error_code = 2'b10;
    run_pass(light);
    read_status(status);
    if (status[ST_AXI_ERROR] !== 1'b1)
      fail($sformatf("STATUS %h, SLVERR write response not reported", status));
    clear_status(32'(1) << ST_AXI_ERROR);
    read_status(status);
    if (status[ST_AXI_ERROR] !== 1'b0)
      fail($sformatf("STATUS %h, axi_error not cleared", status));

    // error response on a resume read: the pass stays closed
    memory.forget_case(light);
    start_pass(light);
    preempt_after(light, 200);
    memory.r_error_burst = memory.r_burst_count + 1;
    memory.r_error_code = 2'b11;
    resume_pass(light);
    prim.accept_allowed = 0;
    wait_status(ST_RESUME_ERROR, 1'b1, 400, "resume with a read error", seen);
    core_cycles(40);
    read_status(status);
    if (status[ST_AXI_ERROR] !== 1'b1 || status[ST_PASS_OPEN] !== 1'b0)
      fail($sformatf("STATUS %h after a read error", status));
    if (memory.r_burst_count - resume_reads_before != 1 + 3 * bin_count / 16)
      fail($sformatf("failed resume took %0d bursts", memory.r_burst_count - resume_reads_before));
    memory.reads_allowed = 0;
    resume_running = 0;
    clear_status(STATUS_STICKY);

    // RLAST on the wrong beat
    resume_pass(light);
    preempt_after(light, 400);
    memory.r_last_wrong_burst = memory.r_burst_count + 2;
    resume_pass(light);
    wait_status(ST_AXI_ERROR, 1'b1, 400, "RLAST on the second beat", seen);
    feed(light, prim.accepted - prim_base + prim.pending(), light.primitives());
    begin
      int taken = prim.accepted;
      int polls = 0;
      do begin
        read_status(status);
        polls++;
      end while (prim.accepted == taken && status[ST_RESUME_ERROR] !== 1'b1 && polls < 100);
      if (status[ST_RESUME_ERROR] === 1'b1) begin
        note("RLAST on the wrong beat failed the resume");
        clear_status(STATUS_STICKY);
        resume_pass(light);
      end else if (prim.accepted == taken) begin
        fail($sformatf("resume with RLAST on the wrong beat neither opened the pass nor failed, STATUS %h", status));
      end
    end
    clear_status(STATUS_STICKY);
    finish_pass(light);
  endtask

  // SCAN PORTS
  // The RTL has empty chains, while in the layout each chain inverts by the
  // parity of its length and of any inverting link, and neither shows at the
  // ports. The check therefore uses only what holds for every stitching:
  // - every scan input feeds four chains of each group, so the settled
  //   compressed outputs do not depend on scan_in
  // - they equal the inversions of the bypass chains, which pass through the
  //   same eight chains
  // - a bypass chain passes a pulse to its own output alone, at its width
  // - a bypass chain that answers in the same cycle holds no flops and must
  //   not invert
  // A chain is taken to hold at most 700 flops, a bypass chain at most 5,600.
  // Wait for that bound rather than the longest chain of one layout, because
  // restitching moves chain lengths. With 32 chains balanced within 4 flops it
  // holds for up to 22,307 scan flops, against 19,154 in release 1.4.
  // Inputs change and outputs are sampled on the falling core clock edge, away
  // from the shift edges.
  localparam int CHAIN_BOUND = 700;
  localparam int BYPASS_BOUND = 8 * CHAIN_BOUND;
  localparam int STEADY_CYCLES = 8;

  task automatic scan_settle(logic [3:0] pattern, int cycles, string mode, output logic [3:0] settled);
    scan_in = pattern;
    repeat (cycles)
      @(negedge core_clk);
    settled = scan_out;
    repeat (STEADY_CYCLES) begin
      @(negedge core_clk);
      if (scan_out !== settled) begin
        fail($sformatf("%s shift with scan_in %b: scan_out %b after %0d cycles, then %b",
                       mode, pattern, settled, cycles, scan_out));
        break;
      end
    end
  endtask

  task automatic scan_codec_check();
    logic [3:0] compressed;
    logic [3:0] settled;
    logic [3:0] bypassed;
    logic [3:0] deviated;
    logic [3:0] previous = 4'b0;
    int         width[4] = '{0, 0, 0, 0};
    int         pulses[4] = '{0, 0, 0, 0};
    int         first[4] = '{-1, -1, -1, -1};

    // compressed shift, one input toggled at a time
    @(negedge core_clk);
    test_bypass = 0;
    scan_settle(4'b0000, CHAIN_BOUND, "compressed", compressed);
    for (int i = 0; i < 4; i++) begin
      logic [3:0] pattern = 4'((1 << (i + 1)) - 1);
      scan_settle(pattern, CHAIN_BOUND, "compressed", settled);
      if (settled !== compressed)
        fail($sformatf("compressed shift: scan_out %b with scan_in %b, %b with scan_in 0000",
                       settled, pattern, compressed));
    end

    // bypass shift, settled level
    test_bypass = 1;
    scan_settle(4'b0000, BYPASS_BOUND, "bypass", bypassed);
    if (bypassed !== compressed)
      fail($sformatf("bypass chains invert %b, compressed outputs settle at %b", bypassed, compressed));

    // bypass pulses, j + 1 cycles wide on scan_in[j]
    for (int step = 0; step < BYPASS_BOUND + 8; step++) begin
      scan_in = step < 4 ? 4'b1111 << step : 4'b0000;
      @(negedge core_clk);
      for (int j = 0; j < 4; j++) begin
        deviated[j] = scan_out[j] !== bypassed[j];
        if (deviated[j]) begin
          width[j]++;
          if (!previous[j])
            pulses[j]++;
          if (first[j] < 0)
            first[j] = step;
        end
      end
      previous = deviated;
    end
    note($sformatf("scan outputs settle at %b, bypass pulses after %0d, %0d, %0d and %0d cycles",
                   compressed, first[0], first[1], first[2], first[3]));
    for (int j = 0; j < 4; j++) begin
      if (pulses[j] != 1 || width[j] != j + 1)
        fail($sformatf("bypass chain %0d: %0d pulses, %0d cycles in all, for one pulse of %0d cycles",
                       j, pulses[j], width[j], j + 1));
      else if (first[j] == 0 && bypassed[j] !== 1'b0)
        fail($sformatf("bypass chain %0d answers in the same cycle but inverts", j));
    end
  endtask

  // Every domain is held in reset while the chains shift, so that no
  // handshake output moves. The functional state is lost, and the block is
  // reset once more in functional mode afterwards.
  task automatic test_scan_ports();
    logic [31:0] value;
    logic [63:0] out;
    core_checks = 0;
    ring_checks = 0;
    tap_checks = 0;
    core_rst_n = 0;
    ring_rst_n = 0;
    trst_n = 0;
    test_mode = 1;
    scan_en = 1;
    ring_period = core_period;
    tck_period = core_period;

    scan_codec_check();

    scan_en = 0;
    test_bypass = 0;
    test_mode = 0;
    scan_in = 4'b0;
    ring_period = 5.0;
    tck_period = 20.0;
    repeat (3)
      @(posedge tck);
    @(negedge tck);
    core_rst_n = 1;
    ring_rst_n = 1;
    trst_n = 1;
    core_cycles(8);
    ring_cycles(4);
    core_checks = 1;
    ring_checks = 1;
    tap_checks = 1;
    ring_cycles(STATUS_LAG);
    check_id();
    read_status(value);
    if (value !== 32'b0)
      fail($sformatf("STATUS %h after test mode and reset", value));
    tap.idle(2);
    tap.shift_dr(32, 64'h0, out);
    if (out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h after test mode and reset", out[31:0]));
    mbist_status(out[23:0]);
    if (out[23:0] !== 24'h0)
      fail($sformatf("MBIST status %h after test mode and reset", out[23:0]));
  endtask

  // RING AND TAP
  task automatic test_ring_tap();
    logic [31:0] value;
    logic [3:0]  captured;
    logic [63:0] out;
    logic [7:0]  writable[8] = '{REG_STREAM_BASE_LO, REG_STREAM_BASE_HI, REG_BIN_STRIDE, REG_SYNC_BASE_LO,
                                 REG_SYNC_BASE_HI, REG_CKPT_BASE_LO, REG_CKPT_BASE_HI, REG_WINDOW};
    logic [31:0] masks[8] = '{32'hFFFF_FFC0, 32'h0000_00FF, 32'h0FFF_FFC0, 32'hFFFF_FFC0,
                              32'h0000_00FF, 32'hFFFF_FFC0, 32'h0000_00FF, 32'h0000_7FFF};
    logic [7:0]  empty[6] = '{8'h09, 8'h0F, 8'h14, 8'h20, 8'h80, 8'hFF};
    logic [31:0] patterns[3] = '{32'hFFFF_FFFF, 32'h5A5A_A5A5, 32'h0000_0000};

    // register masks
    foreach (patterns[p])
      foreach (writable[i]) begin
        ring.write(writable[i], patterns[p]);
        ring.read(writable[i], value);
        if (value !== (patterns[p] & masks[i]))
          fail($sformatf("register %h reads %h after writing %h", writable[i], value, patterns[p]));
      end
    foreach (empty[i]) begin
      ring.write(empty[i], 32'hFFFF_FFFF);
      ring.read(empty[i], value);
      if (value !== 32'b0)
        fail($sformatf("unmapped register %h reads %h", empty[i], value));
    end
    ring.write(REG_ID, 32'h0);
    ring.read(REG_ID, value);
    if (value !== {24'h5653_01, 8'(bin_count)})
      fail($sformatf("ID %h after a write", value));
    ring.write(REG_COMMAND, 32'h7);
    ring.read(REG_COMMAND, value);
    if (value !== 32'b0)
      fail($sformatf("COMMAND reads %h", value));
    expect_status(ST_COMMAND_REFUSED, 1'b0, "ignored command value");
    read_status(value);
    if (value !== 32'b0)
      fail($sformatf("STATUS %h when idle", value));

    // a read in the cycle after a write, and packets for other nodes
    begin
      logic [47:0] burst[$];
      int first_answer = ring.received;
      burst.push_back(ring.packet(NODE, 1'b0, 1'b1, REG_WINDOW, 32'h0000_1234));
      burst.push_back(ring.packet(NODE, 1'b0, 1'b0, REG_WINDOW, 32'h0));
      burst.push_back(ring.packet(NODE ^ 6'h01, 1'b0, 1'b1, REG_WINDOW, 32'h0000_7777));
      burst.push_back(ring.packet(NODE, 1'b1, 1'b1, REG_WINDOW, 32'h0000_6666));
      burst.push_back(ring.packet(NODE ^ 6'h20, 1'b0, 1'b0, REG_ID, 32'hDEAD_BEEF));
      burst.push_back(ring.packet(NODE, 1'b1, 1'b0, REG_STATUS, 32'h0000_0FFF));
      burst.push_back(ring.packet(NODE, 1'b0, 1'b0, REG_WINDOW, 32'h0));
      ring.answers.delete();
      foreach (burst[i])
        ring.send(burst[i]);
      ring_cycles(burst.size() + 3);
      if (ring.answers.size() != 3)
        fail($sformatf("%0d answers to three requests for this node", ring.answers.size()));
      else begin
        if (ring.answers[1][31:0] !== 32'h0000_1234)
          fail($sformatf("read after write gave %h", ring.answers[1][31:0]));
        if (ring.answers[2][31:0] !== 32'h0000_1234)
          fail($sformatf("WINDOW %h after packets for other nodes", ring.answers[2][31:0]));
      end
      if (ring.received - first_answer != burst.size())
        fail($sformatf("%0d packets left for %0d sent", ring.received - first_answer, burst.size()));
    end

    // TAP after power-up: IDCODE without an instruction load
    tap.idle(2);
    tap.shift_dr(32, 64'h0, out);
    if (out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h after TAP reset", out[31:0]));

    // BYPASS and the unused codes
    foreach (patterns[p]) begin
      logic [3:0] codes[4] = '{IR_BYPASS, 4'b0000, 4'b0110, 4'b1010};
      tap.shift_ir(codes[p], captured);
      tap.shift_dr(16, 64'h0000_0000_0000_B3C5, out);
      if (out[15:0] !== 16'h678A)
        fail($sformatf("instruction %b shifted %h, expected a one-bit bypass", codes[p], out[15:0]));
    end

    // IDCODE by instruction, then TMS reset
    tap.shift_ir(IR_IDCODE, captured);
    tap.shift_dr(32, 64'h0, out);
    if (out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h", out[31:0]));
    tap.shift_ir(IR_BYPASS, captured);
    tap.reset_state();
    tap.shift_dr(32, 64'h0, out);
    if (out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h after TMS reset", out[31:0]));

    // shifts through the pause states, and Capture to Exit1 with no shift
    tap.shift_ir(IR_IDCODE, captured, 1);
    tap.shift_dr(32, 64'h0, out, 13);
    if (out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h across a pause", out[31:0]));
    tap.shift_ir(IR_BYPASS, captured, 3);
    tap.shift_dr(16, 64'h0000_0000_0000_B3C5, out, 15);
    if (out[15:0] !== 16'h678A)
      fail($sformatf("BYPASS shifted %h across a pause", out[15:0]));
    tap.shift_ir(IR_MBIST_START, captured);
    tap.shift_dr(0, 64'h0, out);
    tap.shift(1'b1, 0, 64'h0, out);
    tap.shift_dr(16, 64'h0000_0000_0000_B3C5, out);
    if (out[15:0] !== 16'h678A)
      fail($sformatf("instruction %b from Capture-IR shifted %h, expected a one-bit bypass", IR_CAPTURE, out[15:0]));

    // MBIST status before any run, which also shows that an MBIST_START
    // update without a shift started nothing
    mbist_status(out[23:0]);
    if (out[23:0] !== 24'h0)
      fail($sformatf("MBIST status %h before any run", out[23:0]));

    // TRST alone in the middle of a shift, with the ring in use
    tap.shift_ir(IR_BYPASS, captured);
    tap.step_only(1'b1);
    tap.step_only(1'b0);
    tap.step_only(1'b0);
    tap.step_only(1'b0);
    #3.3;
    trst_n = 0;
    ring.read(REG_ID, value);
    if (value[31:8] !== 24'h5653_01)
      fail($sformatf("ID %h while TRST is low", value));
    #13.1;
    trst_n = 1;
    tap.step_only(1'b0);
    tap.shift_dr(32, 64'h0, out);
    if (out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h after TRST", out[31:0]));
    core_cycles(20);

    test_scan_ports();
  endtask

  // MBIST
  task automatic test_mbist();
    vsc_case light;
    logic [23:0] status;
    logic [31:0] value;
    bit seen;
    load(light, "latency");

    // a clean run, with START, a request and primitives offered during it
    prim.push(light.prim[0]);
    prim.accept_allowed = 0;
    mbist_start();
    wait_status(ST_MBIST_BUSY, 1'b1, 100, "MBIST busy", seen);
    core_cycles(100);
    ring.write(REG_COMMAND, COMMAND_START);
    wait_status(ST_COMMAND_REFUSED, 1'b1, 100, "START during MBIST", seen);
    preempt(light, 1'b0);
    wait_status(ST_MBIST_BUSY, 1'b0, 3000, "MBIST end", seen);
    mbist_status(status);
    if (status !== 24'h000002)
      fail($sformatf("clean MBIST status %h", status));
    expect_status(ST_PASS_OPEN, 1'b0, "START refused during MBIST");
    clear_status(STATUS_STICKY);
    prim.clear();

    // one faulty macro at a time
    for (int macro = 0; macro < MACROS; macro++) begin
      vsc_sram_fault_pkg::fault_macro = macro;
      vsc_sram_fault_pkg::fault_row = (macro * 37) % (macro >= 18 ? 64 : 128);
      vsc_sram_fault_pkg::fault_bit = (macro * 13) % 64;
      vsc_sram_fault_pkg::fault_value = macro % 2;
      mbist_run(20'(1) << macro, $sformatf("fault in macro %0d", macro));
    end
    vsc_sram_fault_pkg::fault_macro = -1;

    // start with a pass open is refused, and the pass goes on
    start_pass(light);
    feed(light, 0, 100);
    wait_accepted(prim_base + 100, 2000, "pass before MBIST");
    mbist_start();
    mbist_status(status);
    if (status[2:0] !== 3'b100)
      fail($sformatf("MBIST status %h, start with a pass open not refused", status));
    finish_pass(light);
  endtask

  // MBIST STATUS AROUND START AND DONE
  localparam int MBIST_OPERATIONS    = 2560;   // operation cycles of a run
  localparam int MBIST_DONE_CYCLES   = 2562;   // start edge to done
  localparam int MBIST_START_CYCLES  = 6;      // Update-DR to the start edge, at most
  localparam int STATUS_FIRST_OFFSET = 11;     // Update-DR of MBIST_START to the first Capture-DR of MBIST_STATUS
  localparam int RACE_RUNS           = 11;
  localparam int TRST_OFFSETS        = 8;
  localparam int STATUS_SYNC_TCK     = 4;      // core change to the first capture that shows it, at most
  localparam int DONE_GAP_CAPTURES   = 3;      // busy 0 and done 0 before done is shown, in simulation
  localparam real SLOW_START_PERIOD  = 100.0;  // ns, core answers a start after about 30 TCK
  localparam int LATE_STARTS         = 6;      // starts from 6 TCK before done is due at the TAP

  int race_running = 0;                        // captures around done by kind
  int race_between = 0;
  int race_ended = 0;

  function automatic int tck_between(real from, real to);
    return $rtoi((to - from) / tck_period + 0.5);
  endfunction

  // A capture this early may still show the state from before the start,
  // without its done and fail bits, because the core has not answered yet.
  function automatic bit unanswered(real started_at, real captured_at);
    return captured_at - started_at < real'(MBIST_START_CYCLES) * core_period + real'(STATUS_SYNC_TCK) * tck_period;
  endfunction

  // From Select-DR: Capture-DR two TCK later, then the 24 bits out, ending in
  // Run-Test/Idle.
  task automatic status_capture(output logic [23:0] status, output real captured_at);
    logic out;
    tap.step_only(1'b0);
    tap.step_only(1'b0);
    captured_at = $realtime;
    for (int i = 0; i < 24; i++) begin
      tap.step(i == 23, 1'b0, out);
      status[i] = out;
    end
    tap.step_only(1'b1);
    tap.step_only(1'b0);
  endtask

  // The start leaves Update-DR for Select-DR rather than Run-Test/Idle, so
  // that the instruction scan after it reaches the earliest possible capture.
  task automatic race_start(output real started_at);
    logic [3:0] captured;
    logic       out;
    tap.shift_ir(IR_MBIST_START, captured);
    tap.step_only(1'b1);
    tap.step_only(1'b0);
    tap.step_only(1'b0);
    tap.step(1'b1, 1'b1, out);
    if (out !== 1'b0)
      fail("MBIST_START register did not capture 0");
    tap.step_only(1'b1);
    tap.step_only(1'b1);
    started_at = $realtime;
  endtask

  // From Select-DR to Select-DR with MBIST_STATUS loaded, through Run-Test/Idle
  // for wait_tck TCK, or straight from Update-IR when it is 0.
  task automatic race_instruction(int wait_tck);
    logic [3:0] captured;
    logic       out;
    tap.step_only(1'b1);
    tap.step_only(1'b0);
    tap.step_only(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap.step(i == 3, IR_MBIST_STATUS[i], out);
      captured[i] = out;
    end
    if (captured !== IR_CAPTURE)
      fail($sformatf("Capture-IR gave %b", captured));
    tap.step_only(1'b1);
    if (wait_tck > 0) begin
      tap.step_only(1'b0);
      tap.idle(wait_tck - 1);
    end
    tap.step_only(1'b1);
  endtask

  // From Run-Test/Idle with MBIST_STATUS loaded: capture at the given TCK
  // after from.
  task automatic status_capture_at(real from, int offset, output logic [23:0] status, output real captured_at);
    int now = tck_between(from, $realtime);
    if (offset - 3 < now)
      fail($sformatf("capture %0d TCK after the start asked for at %0d TCK", offset, now));
    tap.idle(offset - 3 - now);
    tap.step_only(1'b1);
    status_capture(status, captured_at);
  endtask

  function automatic void race_check(logic [23:0] status, real started_at, real captured_at,
                                     logic [19:0] fails_expected, bit around_done);
    int  offset = tck_between(started_at, captured_at);
    bit  early = captured_at - started_at < real'(MBIST_OPERATIONS) * core_period;
    note($sformatf("capture %0d TCK after Update-DR: busy %b done %b refused %b fail %h",
                   offset, status[0], status[1], status[2], status[23:4]));
    if (status[3:2] !== 2'b00)
      fail($sformatf("capture %0d TCK after the start: status %h, bits 2 and 3 must be 0", offset, status));
    else if (early && status[1] === 1'b1)
      fail($sformatf("capture %0d TCK after the start reads as a finished run (status %h)", offset, status));
    else if (early && status !== 24'h000001 && !(unanswered(started_at, captured_at) && status === 24'h000000))
      fail($sformatf("capture %0d TCK after the start: status %h, only busy expected", offset, status));
    else if (status[1] === 1'b1 && status !== {fails_expected, 4'b0010})
      fail($sformatf("capture %0d TCK after the start shows done with fail bits %h, expected %h (status %h)",
                     offset, status[23:4], fails_expected, status));
    else if (status[1] !== 1'b1 && status !== 24'h000001 && status !== 24'h000000)
      fail($sformatf("capture %0d TCK after the start: status %h before done", offset, status));
    if (around_done) begin
      if (status === 24'h000001)
        race_running++;
      else if (status === 24'h000000)
        race_between++;
      else if (status[1] === 1'b1)
        race_ended++;
    end
  endfunction

  task automatic race_fault(int macro);
    vsc_sram_fault_pkg::fault_macro = macro;
    vsc_sram_fault_pkg::fault_row = (macro * 37) % (macro >= 18 ? 64 : 128);
    vsc_sram_fault_pkg::fault_bit = (macro * 13) % 64;
    vsc_sram_fault_pkg::fault_value = macro % 2;
  endtask

  // Scheduled core reset, so that the TAP can be stepped while it is low
  real  core_reset_at = 0.0;
  real  core_reset_low_ns = 9.3;
  event core_reset_scheduled;

  initial forever begin
    @(core_reset_scheduled);
    #(core_reset_at - $realtime);
    core_rst_n = 0;
    #(core_reset_low_ns);
    core_rst_n = 1;
  end

  // Near a reset a capture may show a run going on, ending or cleared, and
  // done only with the run's own fail bits.
  function automatic void reset_check(logic [23:0] status, string when, logic [19:0] fails_expected,
                                      inout int done_count);
    note($sformatf("capture %s: busy %b done %b refused %b fail %h",
                   when, status[0], status[1], status[2], status[23:4]));
    if (status[1] === 1'b1) begin
      done_count++;
      if (status !== {fails_expected, 4'b0010})
        fail($sformatf("capture %s shows done with fail bits %h, expected %h (status %h)",
                       when, status[23:4], fails_expected, status));
    end else if (status !== 24'h000001 && status !== 24'h000000) begin
      fail($sformatf("capture %s: status %h", when, status));
    end
  endfunction

  // Core reset alone, 5 ns after the TCK edge reset_offset after Update-DR of
  // the start, with MBIST_STATUS captured capture_delay TCK after that edge.
  // The core clears done and the fail bits at once, while the TAP sees the
  // reset only through its synchronizers.
  task automatic race_core_reset(int reset_offset, int capture_delay, logic [19:0] fails_expected,
                                 inout int done_count);
    logic [23:0] status;
    real         started;
    real         captured;
    race_start(started);
    race_instruction(0);
    status_capture(status, captured);
    race_check(status, started, captured, fails_expected, 1'b0);

    core_reset_at = started + real'(reset_offset) * tck_period + 5.0;
    -> core_reset_scheduled;
    status_capture_at(started, reset_offset + capture_delay, status, captured);
    reset_check(status, $sformatf("%0d TCK after Update-DR, %0d after the core reset", reset_offset + capture_delay,
                                  capture_delay), fails_expected, done_count);

    // results cleared once the handshake has restarted
    tap.idle(20);
    mbist_status(status);
    if (status !== 24'h000000)
      fail($sformatf("status %h after a core reset %0d TCK after Update-DR, expected 0", status, reset_offset));
  endtask

  // TAP reset in mid-run, by TRST or by five TCK with TMS high. The run goes
  // on and ends with its own fail bits.
  task automatic race_tap_reset(bit by_trst, int reset_offset, int done_offset, logic [19:0] fails_expected);
    string       how = by_trst ? "TRST" : "TMS";
    logic [23:0] status;
    real         started;
    real         captured;
    race_start(started);
    race_instruction(0);
    status_capture(status, captured);
    race_check(status, started, captured, fails_expected, 1'b0);
    tap.idle(reset_offset - tck_between(started, $realtime));
    if (by_trst) begin
      #3.3;
      trst_n = 0;
      #13.1;
      trst_n = 1;
    end else begin
      tap.reset_state();
    end

    mbist_status(status);
    note($sformatf("after %s at %0d TCK: status %h", how, reset_offset, status));
    if (status !== 24'h000001)
      fail($sformatf("status %h after %s in mid-run, expected busy", status, how));

    status_capture_at(started, done_offset + 4, status, captured);
    race_check(status, started, captured, fails_expected, 1'b0);
    if (status !== {fails_expected, 4'b0010})
      fail($sformatf("status %h at the end of a run with %s in mid-run, expected fail bits %h",
                     status, how, fails_expected));
  endtask

  // A start while busy is ignored, and the run ends at its own time with its
  // own fail bits.
  task automatic race_ignored_start(int done_offset, logic [19:0] fails_expected);
    logic [23:0] status;
    real         started;
    real         restarted;
    real         captured;
    race_start(started);
    race_instruction(0);
    status_capture(status, captured);
    race_check(status, started, captured, fails_expected, 1'b0);
    race_start(restarted);
    race_instruction(0);
    status_capture(status, captured);
    note($sformatf("capture 11 TCK after a start while busy: status %h", status));
    if (status !== 24'h000001)
      fail($sformatf("capture 11 TCK after a start while busy: status %h, only busy expected", status));

    // read before a restarted run could end
    mbist_status(status);
    if (tck_between(restarted, $realtime) >= done_offset)
      fail("the read after a start while busy came too late to tell a restarted run");
    if (status !== {fails_expected, 4'b0010})
      fail($sformatf("status %h at the end of a run with a start while busy, expected fail bits %h",
                     status, fails_expected));
  endtask

  // A start given offset TCK after the run's Update-DR, close to the end of
  // the run. It is either ignored, and the run's own result follows, or it
  // starts a new run. A capture with done followed by one with busy shows that
  // a result was read after the start that began the new run.
  task automatic race_late_start(int offset, int done_offset, logic [19:0] fails_expected);
    logic [23:0] status;
    real         began;
    real         started;
    real         restarted;
    real         captured;
    int          length;
    int          reads = 0;
    int          done_reads = 0;
    int          done_at = -1;
    tap.idle(2);
    began = $realtime;
    race_start(started);
    length = tck_between(began, started);
    race_instruction(0);
    status_capture(status, captured);
    race_check(status, started, captured, fails_expected, 1'b0);
    tap.idle(offset - length - tck_between(started, $realtime));
    race_start(restarted);
    if (tck_between(started, restarted) != offset)
      fail($sformatf("late start at %0d TCK after Update-DR, not %0d", tck_between(started, restarted), offset));
    race_instruction(0);
    status_capture(status, captured);

    // every 30 TCK until two captures in a row show done
    while (done_reads < 2 && reads < 400) begin
      int at = tck_between(restarted, captured);
      reads++;
      if (status[1] === 1'b1) begin
        if (done_at < 0)
          done_at = at;
        done_reads++;
        if (status !== {fails_expected, 4'b0010})
          fail($sformatf("capture %0d TCK after a late start shows done with fail bits %h, expected %h (status %h)",
                         at, status[23:4], fails_expected, status));
      end else begin
        if (done_at >= 0)
          fail($sformatf("late start %0d TCK after Update-DR: done shown %0d TCK after it, then status %h at %0d",
                         offset, done_at, status, at));
        done_at = -1;
        done_reads = 0;
        if (status !== 24'h000001 && status !== 24'h000000)
          fail($sformatf("capture %0d TCK after a late start: status %h", at, status));
      end
      if (done_reads < 2) begin
        tap.idle(1);
        tap.step_only(1'b1);
        status_capture(status, captured);
      end
    end
    note($sformatf("late start %0d TCK after Update-DR: %s, done read from %0d TCK after it", offset,
                   done_at > done_offset / 2 ? "new run" : "ignored", done_at));
    if (done_reads < 2)
      fail($sformatf("no result after a late start %0d TCK after Update-DR", offset));
  endtask

  // The core clock is slowed for a start, so that the first capture comes
  // before the core has answered. That capture must not show the result of
  // the run before, and the run then ends with its own fail bits.
  task automatic race_slow_start(logic [19:0] fails_expected);
    real         period = core_period;
    logic [23:0] status;
    real         started;
    real         captured;
    int          reads = 0;
    core_period = SLOW_START_PERIOD;
    race_start(started);
    race_instruction(0);
    status_capture(status, captured);
    note($sformatf("capture 11 TCK after a start at a %0.1f ns core clock: status %h", core_period, status));
    if (!unanswered(started, captured))
      fail("the capture after a start at a slow core clock came after the core's answer");
    else if (status !== 24'h000000)
      fail($sformatf("capture 11 TCK after a start at a slow core clock: status %h, expected 0", status));
    core_period = period;

    do begin
      tap.idle(20);
      mbist_status(status);
      reads++;
      if (status[1] !== 1'b1 && status !== 24'h000001 && status !== 24'h000000)
        fail($sformatf("status %h in a run started at a slow core clock", status));
    end while (status[1] !== 1'b1 && reads < 10);
    if (status !== {fails_expected, 4'b0010})
      fail($sformatf("status %h at the end of a run started at a slow core clock, expected fail bits %h",
                     status, fails_expected));
  endtask

  // A start with a pass open is refused, and clears the result of the run
  // before it.
  task automatic race_refused_start();
    vsc_case     light;
    logic [23:0] status;
    real         started;
    real         captured;
    load(light, "latency");
    start_pass(light);
    race_start(started);
    race_instruction(0);
    status_capture(status, captured);
    note($sformatf("capture 11 TCK after a start with a pass open: status %h", status));
    if (status !== 24'h000004 && !(unanswered(started, captured) && status === 24'h000000))
      fail($sformatf("capture 11 TCK after a start with a pass open: status %h, only refused expected", status));
    mbist_status(status);
    if (status !== 24'h000004)
      fail($sformatf("status %h after a start with a pass open, only refused expected", status));
    finish_pass(light);
  endtask

  // TRST in mid-run or just after the end, then reads of MBIST_STATUS while
  // they show busy, and a start after the first that shows busy 0, as the read
  // rules allow. The fault moves to another macro with that start, so a result
  // with the old macro's bit is that of a run begun before the start.
  task automatic race_trst_start(int trst_offset, bit mid_run);
    int          macros[2] = '{7, 16};
    logic [23:0] status;
    real         started;
    real         released;
    real         restarted;
    real         captured;
    int          reads = 0;
    race_fault(macros[0]);
    race_start(started);
    race_instruction(0);
    status_capture(status, captured);
    tap.idle(trst_offset - tck_between(started, $realtime));
    #3.3;
    trst_n = 0;
    #13.1;
    trst_n = 1;
    released = $realtime;

    mbist_status(status);
    note($sformatf("TRST at %0d TCK after Update-DR, read after it: status %h", trst_offset, status));
    if (mid_run && status !== 24'h000001)
      fail($sformatf("status %h in the first read after TRST in mid-run, expected busy", status));
    while (status[0] === 1'b1 && reads < 400) begin
      tap.idle(20);
      mbist_status(status);
      reads++;
    end
    note($sformatf("busy 0 read %0d TCK after TRST rose: status %h", tck_between(released, $realtime), status));
    if (status[1] === 1'b1 && status !== {20'(1) << macros[0], 4'b0010})
      fail($sformatf("status %h after TRST at %0d TCK after Update-DR, expected fail bits %h",
                     status, trst_offset, 20'(1) << macros[0]));
    else if (status[1] !== 1'b1 && status !== 24'h000000)
      fail($sformatf("status %h after TRST at %0d TCK after Update-DR", status, trst_offset));

    // start after a read of busy 0
    race_fault(macros[1]);
    race_start(restarted);
    race_instruction(0);
    status_capture(status, captured);
    reads = 0;
    while (status[1] !== 1'b1 && reads < 400) begin
      tap.idle(1);
      tap.step_only(1'b1);
      status_capture(status, captured);
      reads++;
    end
    note($sformatf("start %0d TCK after TRST rose: done read %0d TCK after it, status %h",
                   tck_between(released, restarted), tck_between(restarted, captured), status));
    if (status !== {20'(1) << macros[1], 4'b0010})
      fail($sformatf("start %0d TCK after TRST at %0d TCK after Update-DR: status %h, expected fail bits %h",
                     tck_between(released, restarted), trst_offset, status, 20'(1) << macros[1]));
    vsc_sram_fault_pkg::fault_macro = -1;
  endtask

  // STARTS AROUND THE HANDSHAKE HOLD
  // A capture at an edge and a start whose Update-DR is left at that edge see
  // the same busy, so after a reset a start must be dropped at every edge at
  // which a capture reads busy 1, and taken at one at which it reads 0. The
  // last edge that reads busy 1 is the second after the hold.
  localparam int HOLD_FIRST_CAPTURE = 3;      // from Run-Test/Idle with the instruction loaded
  localparam int HOLD_BEGUN         = 4;      // first capture after the hold has begun, at any core clock
  localparam int HOLD_FIRST_START   = 6;
  localparam int HOLD_TRST_CAPTURE  = 14;     // the instruction is loaded again after TRST
  localparam int HOLD_TRST_START    = 17;
  localparam int HOLD_SPAN          = 80;     // TCK from the reset within which the hold must end
  localparam int HOLD_ANSWER_TCK    = 40;     // start to the read that tells whether it was taken

  // From Run-Test/Idle with MBIST_START loaded: a start that leaves Update-DR
  // at the given TCK after from.
  task automatic start_at(real from, int offset, output real started_at);
    logic out;
    int now = tck_between(from, $realtime);
    if (offset - HOLD_FIRST_START < now)
      fail($sformatf("start %0d TCK after the reset asked for at %0d TCK", offset, now));
    tap.idle(offset - HOLD_FIRST_START - now);
    tap.step_only(1'b1);
    tap.step_only(1'b0);
    tap.step_only(1'b0);
    tap.step(1'b1, 1'b1, out);
    if (out !== 1'b0)
      fail("MBIST_START register did not capture 0");
    tap.step_only(1'b1);
    tap.step_only(1'b0);
    started_at = $realtime;
  endtask

  // A core reset 5 ns after the TCK edge reset_at, or TRST from 3.3 ns to
  // 16.4 ns after it. The TAP is in Run-Test/Idle after the next edge, which
  // is waited for so that the driver's copy of the state follows. The hold
  // lasts one TCK longer or shorter with the phase of a slow core clock, so
  // reset_at is the first TCK edge after a core edge.
  task automatic hold_reset(bit by_trst, output real reset_at);
    @(posedge core_clk);
    tap.idle(1);
    reset_at = $realtime;
    if (by_trst) begin
      #3.3;
      trst_n = 0;
      #13.1;
      trst_n = 1;
      @(posedge tck);
      #1;
    end else begin
      core_reset_at = reset_at + 5.0;
      -> core_reset_scheduled;
    end
  endtask

  // A run with the fault in macro 7, read until it shows busy.
  task automatic hold_run_going();
    logic [23:0] status;
    real         started;
    real         captured;
    int          reads = 0;
    race_fault(7);
    race_start(started);
    race_instruction(0);
    status_capture(status, captured);
    while (status !== 24'h000001 && reads < 10) begin
      tap.idle(1);
      tap.step_only(1'b1);
      status_capture(status, captured);
      reads++;
    end
    if (status !== 24'h000001)
      fail($sformatf("status %h after a start, expected busy", status));
  endtask

  // Read every 20 TCK until done and check the fail bits.
  task automatic hold_run_end(logic [19:0] fails_expected, string what);
    logic [23:0] status;
    int          reads = 0;
    do begin
      tap.idle(20);
      mbist_status(status);
      reads++;
      if (status[1] !== 1'b1 && status !== 24'h000001 && status !== 24'h000000)
        fail($sformatf("%s: status %h in the run", what, status));
    end while (status[1] !== 1'b1 && reads < 400);
    if (status !== {fails_expected, 4'b0010})
      fail($sformatf("%s: status %h at the end of the run, expected fail bits %h", what, status, fails_expected));
  endtask

  // Captures at each TCK from first after the reset, until three in a row read
  // busy 0 after one that read busy 1 in the hold. With a core reset a run is
  // going when it comes, so an earlier capture can still show that run.
  task automatic hold_captures(bit by_trst, int first, ref logic [23:0] seen[int], output int last_busy);
    string       how = by_trst ? "TRST" : "core reset";
    logic [23:0] status;
    logic [3:0]  instruction_captured;
    real         reset_at;
    real         captured;
    int          quiet = 0;
    last_busy = -1;
    for (int offset = first; offset < HOLD_SPAN && quiet < 3; offset++) begin
      if (by_trst) begin
        hold_reset(1'b1, reset_at);
        tap.shift_ir(IR_MBIST_STATUS, instruction_captured);
      end else begin
        hold_run_going();
        tap.shift_ir(IR_MBIST_STATUS, instruction_captured);
        hold_reset(1'b0, reset_at);
      end
      status_capture_at(reset_at, offset, status, captured);
      seen[offset] = status;
      note($sformatf("%s, capture %0d TCK after it: status %h", how, offset, status));
      if (status[0] === 1'b1 && offset >= HOLD_BEGUN) begin
        last_busy = offset;
        quiet = 0;
      end else if (last_busy >= 0) begin
        quiet++;
      end
      if (!by_trst) begin
        tap.idle(HOLD_SPAN - offset);
        mbist_status(status);
        if (status !== 24'h000000)
          fail($sformatf("status %h after a core reset in mid-run, expected 0", status));
      end
    end
    if (last_busy < 0 || quiet < 3)
      fail($sformatf("no capture read busy 1 and then three times 0 within %0d TCK of a %s", HOLD_SPAN, how));
  endtask

  // A start at offset TCK after the reset, with the fault moved to macro 16.
  // It is taken when a read after it shows busy.
  task automatic hold_start(bit by_trst, int offset, logic [23:0] captured_status, output bit taken);
    string       how = by_trst ? "TRST" : "core reset";
    string       outcome;
    logic [23:0] status;
    logic [3:0]  captured;
    real         reset_at;
    real         started;
    if (by_trst) begin
      hold_reset(1'b1, reset_at);
      tap.shift_ir(IR_MBIST_START, captured);
    end else begin
      hold_run_going();
      tap.shift_ir(IR_MBIST_START, captured);
      hold_reset(1'b0, reset_at);
    end
    race_fault(16);
    start_at(reset_at, offset, started);
    tap.idle(HOLD_ANSWER_TCK);
    mbist_status(status);
    taken = status[0] === 1'b1;
    outcome = taken ? "taken" : "dropped";
    note($sformatf("%s, start %0d TCK after it: %s, status %h after it", how, offset, outcome, status));
    if (taken != (captured_status[0] === 1'b0))
      fail($sformatf("start %0d TCK after a %s %s where a capture reads status %h", offset, how,
                     outcome, captured_status));
    else if (!taken && status !== (by_trst ? {20'(1) << 7, 4'b0010} : 24'h000000))
      fail($sformatf("status %h after a start dropped %0d TCK after a %s", status, offset, how));
  endtask

  // Every start from the first reachable edge to one past the first that
  // reads busy 0. After a core reset a start that is taken runs to its end
  // at the 740 ps core clock, and is stopped by a core reset at a slower one.
  // After TRST the starts up to the second edge after the hold are dropped,
  // the result of the last run stays, and the first start that is taken ends
  // the case with its run.
  task automatic race_hold_starts(bit by_trst);
    string       how = by_trst ? "TRST" : "core reset";
    logic [23:0] seen[int];
    logic [23:0] status;
    int          last_busy;
    bit          taken;
    bit          fast = core_period < 1.0;
    if (by_trst) begin
      hold_run_going();
      hold_run_end(20'(1) << 7, "run before the TRST starts");
    end
    hold_captures(by_trst, by_trst ? HOLD_TRST_CAPTURE : HOLD_FIRST_CAPTURE, seen, last_busy);
    if (last_busy < 0)
      return;
    if (last_busy - 1 < (by_trst ? HOLD_TRST_START : HOLD_FIRST_START))
      fail($sformatf("the first edge after the hold, %0d TCK after a %s, comes before the first start",
                     last_busy - 1, how));
    note($sformatf("%s: busy 0 from %0d TCK after it", how, last_busy + 1));

    for (int offset = by_trst ? HOLD_TRST_START : HOLD_FIRST_START; offset <= last_busy + 2; offset++) begin
      if (!seen.exists(offset)) begin
        fail($sformatf("no capture %0d TCK after a %s", offset, how));
        break;
      end
      hold_start(by_trst, offset, seen[offset], taken);
      if (taken && by_trst) begin
        hold_run_end(20'(1) << 16, $sformatf("start %0d TCK after TRST", offset));
        break;
      end else if (taken && fast) begin
        hold_run_end(20'(1) << 16, $sformatf("start %0d TCK after a core reset", offset));
      end else if (taken) begin
        reset_core(9.3);
        tap.idle(HOLD_SPAN);
      end
    end
    vsc_sram_fault_pkg::fault_macro = -1;
  endtask

  // A start with a pass open is refused, a second start while the pass is
  // still open is refused again, and the start after the pass has closed
  // begins a run. Until the core has answered that start, its captures may
  // still show the refusal before. Each start after the pass has one capture,
  // one TCK later each time, and every run but the last is stopped by a core
  // reset.
  task automatic race_refused_again(int captures);
    vsc_case     light;
    logic [23:0] status;
    real         started;
    real         captured;
    string       which;
    bit          early;
    real         period = core_period;
    int          ring_limit = $rtoi(1500.0 * (core_period > 0.74 ? core_period / 0.74 : 1.0));
    load(light, "latency");
    hold_run_going();
    hold_run_end(20'(1) << 7, "run before the refused starts");
    for (int delay = 0; delay < captures; delay++) begin
      if (delay > 0)
        memory.forget_case(light);
      start_pass(light);
      for (int again = 0; again < 2; again++) begin
        which = again ? "a second start" : "a start";
        race_start(started);
        race_instruction(0);
        status_capture(status, captured);
        note($sformatf("capture 11 TCK after %s with a pass open: status %h", which, status));
        if (status !== 24'h000004 && !(again == 0 && unanswered(started, captured) && status === 24'h000000))
          fail($sformatf("capture 11 TCK after %s with a pass open: status %h, only refused expected",
                       which, status));
        tap.idle(HOLD_ANSWER_TCK);
        mbist_status(status);
        if (status !== 24'h000004)
          fail($sformatf("status %h after %s with a pass open, only refused expected", which, status));
      end
      finish_pass(light, ring_limit);

      // The last start is given at a slow core clock, so that its capture
      // comes before the core's answer, and its run ends with its own result.
      race_fault(16);
      if (delay == captures - 1)
        core_period = SLOW_START_PERIOD;
      race_start(started);
      race_instruction(delay == captures - 1 ? 0 : delay);
      status_capture(status, captured);
      early = unanswered(started, captured);
      core_period = period;
      which = early ? "before" : "after";
      note($sformatf("capture %0d TCK after a start that follows a refused one, %s the answer: status %h",
                     tck_between(started, captured), which, status));
      if (status !== 24'h000001 && !(early && (status === 24'h000000 || status === 24'h000004 ||
                                               status === 24'h000005)))
        fail($sformatf("capture %0d TCK after a start that follows a refused one: status %h, busy expected",
                       tck_between(started, captured), status));
      if (delay < captures - 1) begin
        reset_core(9.3);
        tap.idle(HOLD_SPAN);
        mbist_status(status);
        if (status !== 24'h000000)
          fail($sformatf("status %h after a core reset in mid-run, expected 0", status));
      end else begin
        hold_run_end(20'(1) << 16, "start that follows a refused one");
      end
    end
    vsc_sram_fault_pkg::fault_macro = -1;
  endtask

  // TRST a few TCK after a start that follows a finished run. Until the core
  // has taken the start, the reset drops it, and the result of the run before
  // shows again after the hold with no busy before it. A taken start shows
  // busy and ends with its own result. Either way a new start after the reads
  // ends with its own result.
  task automatic race_trst_in_flight(int trst_offset);
    logic [23:0] status;
    real         started;
    real         captured;
    int          busy_reads = 0;
    int          reads = 0;
    string       outcome;
    hold_run_going();
    hold_run_end(20'(1) << 7, "run before the start");
    race_fault(16);
    race_start(started);
    repeat (trst_offset - tck_between(started, $realtime))
      @(posedge tck);
    #3.3;
    trst_n = 0;
    #13.1;
    trst_n = 1;
    @(posedge tck);
    #1;

    // The first read can fall in the hold, so only the later ones tell a run.
    do begin
      mbist_status(status);
      reads++;
      if (status[0] === 1'b1 && reads > 1)
        busy_reads++;
      if (status[1] !== 1'b1)
        tap.idle(20);
    end while (status[1] !== 1'b1 && reads < 400);
    outcome = busy_reads > 0 ? "taken" : "lost";
    note($sformatf("TRST %0d TCK after a start: %0d later reads of busy, start %s, status %h %0d TCK after it",
                   trst_offset, busy_reads, outcome, status, tck_between(started, $realtime)));
    if (status !== {busy_reads > 0 ? 20'(1) << 16 : 20'(1) << 7, 4'b0010})
      fail($sformatf("status %h after TRST %0d TCK after a start with %0d reads of busy", status, trst_offset,
                     busy_reads));

    // a new start
    race_start(started);
    race_instruction(0);
    status_capture(status, captured);
    hold_run_end(20'(1) << 16, "start after TRST and the reads of busy 0");
    vsc_sram_fault_pkg::fault_macro = -1;
  endtask

  // Run n of N captures at 11 + N - 1 - n TCK after its Update-DR, so that the
  // earliest captures follow a finished run, and at n TCK into a window around
  // the TCK at which done is due at the TAP. The fault moves between two
  // macros, so the last run's result differs from the next one's.
  task automatic test_mbist_status_race();
    int          macros[2] = '{7, 16};
    int          runs = RACE_RUNS;
    bit          runs_only = 0;
    int          late_starts = LATE_STARTS;
    int          late_back = LATE_STARTS;
    bit          late_only = 0;
    bit          trst_only = 0;
    bit          trst_end = 0;
    bit          hold_only = 0;
    bit          hold_trst = 0;
    bit          refused_only = 0;
    int          refused_captures = 2;
    int          trst_flight = 0;
    int          done_offset;
    int          first;
    logic [19:0] expected;
    logic [23:0] status;
    real         started;
    real         captured;
    void'($value$plusargs("runs=%d", runs));
    void'($value$plusargs("runs_only=%d", runs_only));
    void'($value$plusargs("late_starts=%d", late_starts));
    void'($value$plusargs("late_only=%d", late_only));
    void'($value$plusargs("late_back=%d", late_back));
    void'($value$plusargs("trst_only=%d", trst_only));
    void'($value$plusargs("trst_end=%d", trst_end));
    void'($value$plusargs("hold_only=%d", hold_only));
    void'($value$plusargs("hold_trst=%d", hold_trst));
    void'($value$plusargs("refused_only=%d", refused_only));
    void'($value$plusargs("refused_captures=%d", refused_captures));
    void'($value$plusargs("trst_flight=%d", trst_flight));
    done_offset = $rtoi($ceil(real'(MBIST_DONE_CYCLES + MBIST_START_CYCLES) * core_period / tck_period)) + 2;
    first = done_offset - runs / 2;
    note($sformatf("done due at the TAP about %0d TCK after Update-DR", done_offset));

    // TRST while a start is in flight
    if (trst_flight > 0) begin
      race_trst_in_flight(trst_flight);
      return;
    end

    // TRST in mid-run, or after the end with trst_end, then a start
    if (trst_only) begin
      race_trst_start(trst_end ? done_offset + 6 : done_offset / 2, !trst_end);
      return;
    end

    // starts around the handshake hold after a core reset, and after TRST
    // where the hold ends late enough to be reached
    if (hold_only) begin
      race_hold_starts(1'b0);
      if (hold_trst)
        race_hold_starts(1'b1);
      return;
    end

    // two refused starts, then one that begins a run
    if (refused_only) begin
      race_refused_again(refused_captures);
      return;
    end

    // Each late start waits for the end of a run, so at a slow core clock
    // they run alone.
    if (late_only) begin
      race_fault(macros[0]);
      for (int i = 0; i < late_starts; i++)
        race_late_start(done_offset - late_back + i, done_offset, 20'(1) << macros[0]);
      vsc_sram_fault_pkg::fault_macro = -1;
      return;
    end

    for (int run = 0; run < runs; run++) begin
      race_fault(macros[run % 2]);
      expected = 20'(1) << macros[run % 2];
      race_start(started);
      race_instruction(runs - 1 - run);
      status_capture(status, captured);
      if (tck_between(started, captured) != STATUS_FIRST_OFFSET + runs - 1 - run)
        fail($sformatf("capture after the start at %0d TCK, not %0d", tck_between(started, captured),
                       STATUS_FIRST_OFFSET + runs - 1 - run));
      race_check(status, started, captured, expected, 1'b0);
      status_capture_at(started, first + run, status, captured);
      race_check(status, started, captured, expected, 1'b1);
      mbist_status(status);
      if (status !== {expected, 4'b0010})
        fail($sformatf("status %h after the run, expected fail bits %h", status, expected));
    end
    note($sformatf("around done: %0d running, %0d between busy and done, %0d done",
                   race_running, race_between, race_ended));
    if (race_running + race_between == 0 || race_ended == 0)
      fail("the captures around done do not span the TCK at which done reaches the TAP");
    else if (race_running > 0 && race_between != DONE_GAP_CAPTURES)
      fail($sformatf("%0d captures between busy and done, expected %0d", race_between, DONE_GAP_CAPTURES));

    // TRST alone after the last run, with the capture moved one TCK later
    // after each release. Busy reads 1 until the status is known again, and
    // done is shown three TCK after that.
    for (int wait_tck = 0; wait_tck < TRST_OFFSETS; wait_tck++) begin
      real released;
      tap.idle(1);
      #3.3;
      trst_n = 0;
      #13.1;
      trst_n = 1;
      released = $realtime;
      tap.step_only(1'b0);
      tap.step_only(1'b1);
      race_instruction(wait_tck);
      status_capture(status, captured);
      note($sformatf("capture %0d TCK after TRST rises: status %h", $rtoi($ceil((captured - released) / tck_period)), status));
      if (status !== 24'h000001 && status !== 24'h000000 && status !== {expected, 4'b0010})
        fail($sformatf("capture after TRST: status %h, expected busy, 0 or done with fail bits %h", status, expected));
    end
    mbist_status(status);
    if (status !== {expected, 4'b0010})
      fail($sformatf("status %h after the TAP resets, expected fail bits %h", status, expected));

    // Most of the cases below wait for a whole run, which does not fit into the
    // watchdog at a slow core clock.
    if (runs_only) begin
      note("TAP and core resets in mid-run, start while busy and refused start left out (+runs_only=1)");
      vsc_sram_fault_pkg::fault_macro = -1;
      return;
    end

    // start at a slow core clock after a run with another fault
    race_fault(macros[1]);
    race_slow_start(20'(1) << macros[1]);

    // TAP resets in mid-run, then a start while busy and one with a pass open
    race_fault(macros[0]);
    expected = 20'(1) << macros[0];
    race_tap_reset(1'b1, done_offset / 2 - 5, done_offset, expected);
    race_fault(macros[1]);
    expected = 20'(1) << macros[1];
    race_tap_reset(1'b0, done_offset / 2 - 5, done_offset, expected);
    race_fault(macros[0]);
    expected = 20'(1) << macros[0];
    race_ignored_start(done_offset, expected);
    for (int i = 0; i < late_starts; i++)
      race_late_start(done_offset - late_back + i, done_offset, expected);
    race_refused_start();

    // core reset alone in mid-run, then in each TCK around done
    begin
      int done_count = 0;
      race_fault(macros[1]);
      race_core_reset(done_offset / 2, 3, 20'(1) << macros[1], done_count);
      for (int reset_offset = done_offset - 4; reset_offset <= done_offset + 1; reset_offset++)
        for (int delay = 1; delay <= 3; delay++) begin
          race_fault(macros[(reset_offset + delay) % 2]);
          race_core_reset(reset_offset, delay, 20'(1) << macros[(reset_offset + delay) % 2], done_count);
        end
      if (done_count == 0)
        fail("no capture near a core reset showed done");
    end
    vsc_sram_fault_pkg::fault_macro = -1;
  endtask

  // OUTSTANDING BURSTS
  // Every B response comes about 6,000 cycles after its burst, so hundreds of
  // bursts wait when the checkpoint, and later the end of pass, must wait for
  // them all. A design that holds axi_awvalid low at a limit of its own passes
  // too, only more slowly.
  localparam int OUTSTANDING_DELAY = 6000;

  // The pass must stay open until the final record's response, so every poll
  // that shows it closed must find every word in memory and every burst answered.
  task automatic wait_pass_closed(vsc_case image, int ring_limit);
    logic [31:0] status;
    int waited = 0;
    do begin
      ring_cycles(2);
      read_status(status);
      waited += 5;
      if (status[ST_PASS_DONE] === 1'b1 || status[ST_PASS_OPEN] === 1'b0) begin
        int missing = memory.missing_words(image);
        if (responses.outstanding() != 0 || missing != 0)
          fail($sformatf("%s: STATUS %h with %0d bursts unanswered and %0d words not in memory",
                         image.name, status, responses.outstanding(), missing));
      end
    end while (status[ST_PASS_DONE] !== 1'b1 && waited < ring_limit);
    if (status[ST_PASS_DONE] !== 1'b1)
      fail($sformatf("%s: pass_done not set", image.name));
  endtask

  task automatic test_outstanding();
    vsc_case image;
    int count;
    load(image, "outstanding");
    count = image.ckpt_count[0];
    watchdog_ns = 2000000.0;
    memory.b_delay_min = OUTSTANDING_DELAY - 100;
    memory.b_delay_max = OUTSTANDING_DELAY + 100;

    // checkpoint with every stream line still unanswered
    start_pass(image);
    feed(image, 0, count);
    wait_accepted(prim_base + count, 1000000, image.name);
    $display("FIGURE outstanding_at_request %0d", responses.outstanding());
    preempt(image, 1'b1, 1000000);
    $display("FIGURE outstanding_checkpoint_peak %0d", responses.peak);
    $display("FIGURE outstanding_ack_cycles %0d", ack_cycles);

    // the same pass to its end
    memory.forget_case(image);
    responses.peak = 0;
    start_pass(image);
    feed(image, 0, image.primitives());
    wait_accepted(prim_base + image.primitives(), 1000000, image.name);
    $display("FIGURE outstanding_at_end %0d", responses.outstanding());
    wait_pass_closed(image, 1000000);
    $display("FIGURE outstanding_end_peak %0d", responses.peak);
    finish_pass(image, 1000);
  endtask

  // W CHANNEL OCCUPANCY
  // Throughput counts from the first to the last acceptance, and occupancy
  // the W transfers over the same cycles from the first W transfer on.
  task automatic occupancy_pass(string name, output real ppc, output real occupancy);
    vsc_case image;
    longint first;
    longint last;
    int beats = 0;
    load(image, name);
    memory.w_cycles.delete();
    memory.w_cycles_kept = 1;
    prim.gap_percent = 0;
    start_pass(image);
    prim.restart_measure();
    feed(image, 0, image.primitives());
    finish_pass(image, 20000);
    memory.w_cycles_kept = 0;
    last = prim.last_accept_cycle;
    first = prim.first_accept_cycle;
    foreach (memory.w_cycles[i])
      if (memory.w_cycles[i] >= prim.first_accept_cycle) begin
        first = memory.w_cycles[i];
        break;
      end
    foreach (memory.w_cycles[i])
      if (memory.w_cycles[i] >= first && memory.w_cycles[i] <= last)
        beats++;
    ppc = real'(image.primitives()) / real'(prim.last_accept_cycle - prim.first_accept_cycle + 1);
    occupancy = last > first ? real'(beats) / real'(last - first + 1) : 0.0;
    $display("FIGURE %s_throughput_ppc %0.4f", name, ppc);
    $display("FIGURE %s_w_occupancy %0.4f", name, occupancy);
  endtask

  task automatic test_w_occupancy();
    real ppc;
    real occupancy;
    memory.b_delay_min = 10;
    memory.b_delay_max = 40;

    // whole lines, 256 bits per primitive at 64 bins
    occupancy_pass("occupancy_alternating", ppc, occupancy);
    if (occupancy < 0.94)
      fail($sformatf("occupancy_alternating: W beat on %0.4f of the cycles, at least 0.94 expected", occupancy));

    // 120 bits per primitive, inside the W channel bound of 1.07
    occupancy_pass("occupancy_rows", ppc, occupancy);
    if (ppc < 0.99)
      fail($sformatf("occupancy_rows: %0.4f primitives per cycle, at least 0.99 expected", ppc));

    // meshes of large rectangles, about 116 bits per primitive
    occupancy_pass("occupancy_mesh", ppc, occupancy);
    if (ppc < 0.9)
      fail($sformatf("occupancy_mesh: %0.4f primitives per cycle, at least 0.9 expected", ppc));
  endtask

  // COMMAND AND MBIST START RACE
  // The ring clock is moved so that the COMMAND write is sampled at a chosen
  // time against U, the TCK edge that leaves Update-DR of MBIST_START. The
  // sweep spans five core cycles, so the command reaches the core before, with
  // and after the start request. Each trial starts from a core reset.
  localparam real RACE_FIRST_NS  = -3.0;
  localparam real RACE_LAST_NS   = 0.75;
  localparam real RACE_STEP_NS   = 0.075;
  localparam int  RACE_SETTLE    = 4;          // TCK in Run-Test/Idle after the instruction scan
  localparam int  RACE_OBSERVE   = 40;         // ring cycles from the COMMAND sample to the STATUS read
  localparam int  RACE_OFFERED   = 200;        // primitives offered in each trial

  bit race_watch = 0;
  int race_ready_high = 0;                      // cycles with prim_ready high in the trial

  always @(posedge core_clk)
    if (race_watch && prim_ready === 1'b1)
      race_ready_high++;

  function automatic longint core_edges_until(real time_ns);
    real first = 0.113 + core_period / 2.0;
    return longint'($floor((time_ns - first) / core_period));
  endfunction

  // Outcome: 1 when the command is accepted, 2 when MBIST runs, 0 for an error
  task automatic race_trial(bit resume, real offset, vsc_case image, int first, output int outcome,
                            output int edges);
    logic [3:0]  captured;
    logic        shifted;
    logic [63:0] out;
    logic [47:0] packet;
    logic [31:0] status;
    real         start;
    real         update_at;
    real         sample_at;
    real         phase;
    int          taken_before;
    bit          command_taken;
    bit          mbist_taken;
    bit          mbist_refused;
    string       what;

    // reset and set up
    @(negedge core_clk);
    reset_core(2.0);
    memory.forget_case(image);
    open_segment(image);
    prim.clear();
    prim.hold = 1;
    prim.accept_allowed = 1;
    prim.next_index = first;
    clear_status(STATUS_STICKY);
    tap.shift_ir(IR_MBIST_START, captured);
    tap.idle(RACE_SETTLE);
    for (int i = first; i < first + RACE_OFFERED && i < image.primitives(); i++)
      prim.push(image.prim[i]);
    prim.hold = 0;
    taken_before = prim.accepted;
    race_ready_high = 0;
    race_watch = 1;

    // U is six TCK away, and the ring's next edges are moved onto U + offset
    @(posedge tck);
    start = $realtime;
    update_at = start + 6.0 * tck_period;
    sample_at = update_at + offset;
    phase = sample_at - ring_rise;
    phase = phase - ring_period * $floor(phase / ring_period);
    ring_stretch = phase;
    edges = int'(core_edges_until(update_at) - core_edges_until(sample_at));
    packet = ring.packet(NODE, 1'b0, 1'b1, REG_COMMAND, resume ? COMMAND_RESUME : COMMAND_START);

    fork
      begin
        tap.step_only(1'b1);
        tap.step_only(1'b0);
        tap.step_only(1'b0);
        tap.step(1'b1, 1'b1, shifted);
        tap.step_only(1'b1);
        tap.step_only(1'b0);
        if ($realtime - update_at > 0.001 || update_at - $realtime > 0.001)
          fail($sformatf("Update-DR left at %0.3f ns, planned for %0.3f ns", $realtime, update_at));

        // MBIST_STATUS captured at U + 12
        tap.shift_ir(IR_MBIST_STATUS, captured);
        tap.shift_dr(3, 64'h0, out);
      end
      begin
        #(sample_at - 6.5 - $realtime);
        ring.send(packet);
        @(posedge ring_clk);
        @(posedge ring_clk);
        if ($realtime - sample_at > 0.001 || sample_at - $realtime > 0.001)
          fail($sformatf("COMMAND sampled at %0.3f ns, planned for %0.3f ns", $realtime, sample_at));
        ring_cycles(RACE_OBSERVE);
        read_status(status);
      end
    join
    race_watch = 0;

    // exactly one of the two is accepted
    command_taken = status[ST_COMMAND_REFUSED] === 1'b0 && status[ST_COMMAND_DROPPED] === 1'b0
                    && status[ST_COMMAND_PENDING] === 1'b0 && status[ST_PASS_OPEN] === 1'b1;
    mbist_taken = out[0] === 1'b1 || status[ST_MBIST_BUSY] === 1'b1;
    mbist_refused = out[2] === 1'b1;
    what = $sformatf("%s %0.3f ns from U (%0d core edges)", resume ? "RESUME" : "START", offset, edges);
    outcome = 0;
    if (status[ST_COMMAND_DROPPED] !== 1'b0 || status[ST_COMMAND_PENDING] !== 1'b0)
      fail($sformatf("%s: STATUS %h, command dropped or still pending", what, status));
    else if (command_taken && mbist_taken)
      fail($sformatf("%s: both accepted, STATUS %h, MBIST_STATUS %b", what, status, out[2:0]));
    else if (command_taken && !mbist_refused)
      fail($sformatf("%s: command accepted, MBIST_STATUS %b without refused", what, out[2:0]));
    else if (mbist_taken && status[ST_COMMAND_REFUSED] !== 1'b1)
      fail($sformatf("%s: MBIST runs, STATUS %h without command_refused", what, status));
    else if (!command_taken && !mbist_taken)
      fail($sformatf("%s: neither accepted, STATUS %h, MBIST_STATUS %b", what, status, out[2:0]));
    else
      outcome = command_taken ? 1 : 2;

    // no pass alongside a run
    if (mbist_taken && race_ready_high > 0)
      fail($sformatf("%s: prim_ready high for %0d cycles in a trial in which MBIST ran", what, race_ready_high));
    if (mbist_taken && prim.accepted != taken_before)
      fail($sformatf("%s: %0d primitives taken in a trial in which MBIST ran", what, prim.accepted - taken_before));
  endtask

  task automatic race_sweep(bit resume, vsc_case image, int first);
    int    outcome;
    int    edges;
    int    counts[32][3];                      // by core edges from the sample to U, plus 16
    int    commands = 0;
    int    runs = 0;
    int    trials = $rtoi((RACE_LAST_NS - RACE_FIRST_NS) / RACE_STEP_NS + 0.5) + 1;
    string name = resume ? "RESUME" : "START";
    foreach (counts[i, j])
      counts[i][j] = 0;
    for (int trial = 0; trial < trials; trial++) begin
      race_trial(resume, RACE_FIRST_NS + real'(trial) * RACE_STEP_NS, image, first, outcome, edges);
      counts[(edges + 16) & 31][outcome]++;
      commands += outcome == 1;
      runs += outcome == 2;
    end
    for (int i = 0; i < 32; i++)
      if (counts[i][0] + counts[i][1] + counts[i][2] > 0)
        note($sformatf("%s sampled %0d core edges before U: %0d command accepted, %0d MBIST, %0d wrong",
                       name, i - 16, counts[i][1], counts[i][2], counts[i][0]));
    if (commands == 0 || runs == 0)
      fail($sformatf("%s sweep did not cross the race: %0d commands and %0d runs accepted", name, commands, runs));
  endtask

  task automatic test_mbist_command_race();
    vsc_case stream;
    vsc_case saved;
    int count;
    load(stream, "alternating");
    load(saved, "checkpoint_b");
    configure(stream);
    race_sweep(1'b0, stream, 0);

    // a record to resume from, then RESUME against the start
    @(negedge core_clk);
    reset_core(2.0);
    ring_cycles(8);
    prim.clear();
    clear_status(STATUS_STICKY);
    count = saved.ckpt_count[1];
    start_pass(saved);
    preempt_after(saved, count);
    memory.reads_allowed = 1;
    race_sweep(1'b1, saved, count);
    memory.reads_allowed = 0;
    @(negedge core_clk);
    reset_core(2.0);
    core_cycles(20);
  endtask

  // RANDOM TRAFFIC
  task automatic test_random();
    int seed = 1;
    string names[6] = '{"random_sparse", "random_dense", "random_edge", "random_index", "checkpoint_b", "workload"};
    vsc_case image;
    int stops;
    logic [31:0] status;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    load(image, names[seed % 6]);
    note($sformatf("seed %0d, case %s", seed, image.name));
    memory.aw_ready_percent = 30 + $urandom_range(70);
    memory.w_ready_percent = 30 + $urandom_range(70);
    memory.b_valid_percent = 20 + $urandom_range(80);
    memory.ar_ready_percent = 30 + $urandom_range(70);
    memory.r_valid_percent = 30 + $urandom_range(70);
    prim.gap_percent = $urandom_range(40);
    prim.check_index = 0;
    start_pass(image);
    stops = $urandom_range(1, 4);
    for (int i = 0, at = 0; i < stops; i++) begin
      at += $urandom_range(1, image.primitives() / (stops + 1));
      if (at >= image.primitives() - 1)
        break;
      preempt_after(image, at);
      if ($urandom_range(1))
        ring.send(ring.packet(NODE ^ 6'h11, 1'b0, 1'b1, REG_COMMAND, COMMAND_START));
      resume_pass(image);
    end
    finish_pass(image);
    read_status(status);
    if (status[ST_INDEX_ERROR] !== (prim.discarded != 0))
      fail($sformatf("STATUS %h with %0d primitives discarded", status, prim.discarded));
  endtask


  task automatic run_test(string test);
    case (test)
      "workload":     test_workload();
      "latency": begin
        test_latency();
        test_bank_order();
      end
      "alternating":  test_alternating();
      "sync_burst":   test_sync_burst();
      "sync_spacing": test_sync_spacing();
      "checkpoint": begin
        test_checkpoint();
        test_checkpoint_flush();
        test_flush_order();
      end
      "core_reset":   test_core_reset();
      "ring_reset":   test_ring_reset();
      "axi":          test_axi();
      "ring_tap":     test_ring_tap();
      "mbist":        test_mbist();
      "mbist_status_race": test_mbist_status_race();
      "random":       test_random();
      "outstanding":  test_outstanding();
      "w_occupancy":  test_w_occupancy();
      "mbist_command_race": test_mbist_command_race();
      "flush_order":  test_flush_order();
      "late_transfer": test_late_transfer();
      default:        fail($sformatf("unknown test %s", test));
    endcase
  endtask

  // A run can name several tests, separated by commas. They run in turn on
  // the same block, with no reset between them.
  initial begin
    string tests = "workload";
    int first = 0;
    void'($value$plusargs("test=%s", tests));
    void'($value$plusargs("cases=%s", case_directory));
    void'($value$plusargs("error_print_limit=%d", error_print_limit));
    note($sformatf("test %s, core clock %0.3f ns", tests, core_period));
    power_up();
    for (int i = 0; i <= tests.len(); i++)
      if (i == tests.len() || tests[i] == ",") begin
        run_test(tests.substr(first, i - 1));
        first = i + 1;
      end
    finish();
  end

endmodule
