`timescale 1ns/1ps
module vsc_axi_memory
  import vsc_tb_pkg::*;
  import vsc_case_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic [39:0]  awaddr,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  // READY AND ERROR SETTINGS
  int aw_ready_percent = 100;
  int w_ready_percent  = 100;
  int b_valid_percent  = 100;
  int b_delay_min      = 0;                      // cycles from a burst's last beat to its response
  int b_delay_max      = 0;
  int ar_ready_percent = 100;
  int r_valid_percent  = 100;
  int b_error_burst    = -1;                     // burst number answered with b_error_code
  logic [1:0] b_error_code = 2'b10;
  int r_error_burst    = -1;                     // read burst answered with r_error_code
  logic [1:0] r_error_code = 2'b11;
  int r_last_wrong_burst = -1;                  // read burst with RLAST on its second beat
  int w_stall_burst    = -1;                     // wready held low after w_stall_beats beats of this burst
  int w_stall_beats    = 2;
  bit w_stalled        = 0;
  bit w_stall_release  = 0;

  // CHECKING SETTINGS
  bit          reads_allowed = 0;
  bit          ckpt_open     = 0;
  logic [39:0] ckpt_low      = '0;
  logic [39:0] ckpt_high     = '0;
  bit          ckpt_started  = 0;               // first record burst of this checkpoint taken

  // STORAGE
  logic [31:0] memory   [logic [37:0]];
  logic [31:0] expected [logic [37:0]];
  bit          written  [logic [37:0]];
  bit          ckpt_written [logic [37:0]];

  // COUNTERS
  longint cycle = 0;
  int aw_count = 0;
  int w_beat_count = 0;
  int w_burst_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_burst_count = 0;
  int word_count = 0;
  longint first_w_cycle = -1;
  longint last_w_cycle = -1;
  longint last_activity_cycle = 0;

  logic [39:0] aw_queue[$];
  logic [39:0] ar_queue[$];
  logic [127:0] w_data_queue[$];
  logic [15:0]  w_strb_queue[$];
  logic         w_last_queue[$];
  logic [1:0]   b_queue[$];
  longint       b_due[$];
  bit           w_cycles_kept = 0;
  longint       w_cycles[$];                     // cycles with a W transfer, while kept
  int           write_beat = 0;
  int           read_beat = 0;
  bit           read_error = 0;

  function automatic logic [37:0] word_address(logic [39:0] address);
    return address[39:2];
  endfunction

  // EXPECTED IMAGE
  function automatic void expect_case(vsc_case image);
    foreach (image.exp_addr[i]) begin
      logic [37:0] word = word_address(image.exp_addr[i]);
      if (expected.exists(word) && expected[word] !== image.exp_data[i])
        fail($sformatf("case %s overlaps another case at %h", image.name, image.exp_addr[i]));
      expected[word] = image.exp_data[i];
    end
  endfunction

  // A pass that is run again writes its words once more, into a clean area.
  function automatic void forget_case(vsc_case image);
    foreach (image.exp_addr[i]) begin
      written.delete(word_address(image.exp_addr[i]));
      memory.delete(word_address(image.exp_addr[i]));
    end
  endfunction

  function automatic int check_case(vsc_case image);
    int missing = 0;
    foreach (image.exp_addr[i]) begin
      logic [37:0] word = word_address(image.exp_addr[i]);
      if (!memory.exists(word) || memory[word] !== image.exp_data[i]) begin
        missing++;
        if (missing <= 8)
          fail($sformatf("case %s: word at %h is %s, expected %h", image.name, image.exp_addr[i],
                         memory.exists(word) ? $sformatf("%h", memory[word]) : "never written",
                         image.exp_data[i]));
      end
    end
    if (missing > 8)
      fail($sformatf("case %s: %0d expected words wrong or missing in all", image.name, missing));
    return missing;
  endfunction

  function automatic logic [31:0] read_word(logic [39:0] address);
    logic [37:0] word = word_address(address);
    return memory.exists(word) ? memory[word] : 32'hxxxx_xxxx;
  endfunction

  function automatic int missing_words(vsc_case image);
    int missing = 0;
    foreach (image.exp_addr[i])
      if (!memory.exists(word_address(image.exp_addr[i])) || memory[word_address(image.exp_addr[i])] !== image.exp_data[i])
        missing++;
    return missing;
  endfunction

  function automatic bit was_written(logic [39:0] address);
    return memory.exists(word_address(address));
  endfunction

  // Writes to the record area are allowed only while a record is due.
  function automatic void open_ckpt(logic [39:0] low, logic [39:0] high, bit allowed);
    ckpt_low = low;
    ckpt_high = high;
    ckpt_open = allowed;
    ckpt_started = 0;
    ckpt_written.delete();
  endfunction

  function automatic int ckpt_words_written();
    return ckpt_written.num();
  endfunction

  function automatic bit idle();
    return aw_queue.size() == 0 && w_data_queue.size() == 0 && b_queue.size() == 0 && !bvalid
        && ar_queue.size() == 0 && !rvalid && aw_count == b_count;
  endfunction

  // The record of a checkpoint goes out only after every earlier write has
  // its response, and no stream or sync record line follows it.
  function automatic void record_order(logic [39:0] address);
    bit in_record = address >= ckpt_low && address < ckpt_high;
    if (!ckpt_open)
      return;
    if (in_record && !ckpt_started) begin
      ckpt_started = 1;
      if (aw_count != b_count)
        fail($sformatf("checkpoint record issued with %0d earlier writes unanswered", aw_count - b_count));
    end else if (!in_record && ckpt_started) begin
      fail($sformatf("line %h issued after the checkpoint record began", address));
    end
  endfunction

  // STREAM LINE ORDER
  // A segment runs from START or RESUME to its record. Within it every line
  // of a bin is written once and in increasing address order, so each AW to
  // a stream must go past the last line of its bin.
  logic [39:0] segment_stream = '0;
  logic [39:0] segment_stride = '0;
  int          segment_bins   = 0;
  longint      segment_line [int];

  function automatic void open_segment(logic [39:0] stream, logic [39:0] stride, int count);
    segment_stream = stream;
    segment_stride = stride;
    segment_bins = count;
    segment_line.delete();
  endfunction

  function automatic void line_order(logic [39:0] address);
    logic [39:0] offset = address - segment_stream;
    int bin;
    longint line;
    if (segment_bins == 0 || segment_stride == 0 || offset >= segment_stride * 40'(segment_bins))
      return;
    bin = int'(offset / segment_stride);
    line = longint'((offset - 40'(bin) * segment_stride) >> 6);
    if (segment_line.exists(bin) && line == segment_line[bin])
      fail($sformatf("bin %0d line %0d at %h written twice in one segment", bin, line, address));
    else if (segment_line.exists(bin) && line < segment_line[bin])
      fail($sformatf("bin %0d line %0d at %h written after its line %0d", bin, line, address, segment_line[bin]));
    segment_line[bin] = line;
  endfunction

  // WORD WRITE
  function automatic void write_word(logic [39:0] address, logic [31:0] data);
    logic [37:0] word = word_address(address);
    word_count++;
    if (address >= ckpt_low && address < ckpt_high) begin
      if (!ckpt_open)
        fail($sformatf("checkpoint area written at %h outside a checkpoint", address));
      ckpt_written[word] = 1;
    end else if (!expected.exists(word)) begin
      fail($sformatf("write to %h (data %h) that no case expects", address, data));
    end else begin
      if (expected[word] !== data)
        fail($sformatf("word at %h written as %h, expected %h", address, data, expected[word]));
      if (written.exists(word))
        fail($sformatf("word at %h written twice", address));
      written[word] = 1;
    end
    memory[word] = data;
  endfunction

  function automatic void write_beat_data(logic [39:0] address, logic [127:0] data, logic [15:0] strobe);
    for (int k = 0; k < 4; k++)
      if (strobe[4*k +: 4] == 4'hF)
        write_word(address + 40'(4 * k), data[32*k +: 32]);
  endfunction

  // CHANNELS
  int w_handshake_bursts = 0;
  int w_handshake_beats = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      aw_queue.delete();
      ar_queue.delete();
      w_data_queue.delete();
      w_strb_queue.delete();
      w_last_queue.delete();
      b_queue.delete();
      b_due.delete();
      write_beat = 0;
      read_beat = 0;
      w_handshake_beats = 0;
      b_count = aw_count;
      ckpt_started = 0;
      segment_line.delete();
      bvalid <= 0;
      bresp <= 2'b00;
      rvalid <= 0;
      rlast <= 0;
      rresp <= 2'b00;
      awready <= ($urandom_range(99) < aw_ready_percent);
      wready <= ($urandom_range(99) < w_ready_percent) && !w_stalled;
      arready <= ($urandom_range(99) < ar_ready_percent);
    end else begin

      // accepted transfers
      if (awvalid && awready) begin
        record_order(awaddr);
        line_order(awaddr);
        aw_queue.push_back(awaddr);
        aw_count++;
        last_activity_cycle = cycle;
      end
      if (wvalid && wready) begin
        w_data_queue.push_back(wdata);
        w_strb_queue.push_back(wstrb);
        w_last_queue.push_back(wlast);
        w_beat_count++;
        if (w_cycles_kept)
          w_cycles.push_back(cycle);
        if (first_w_cycle < 0)
          first_w_cycle = cycle;
        last_w_cycle = cycle;
        last_activity_cycle = cycle;
        w_handshake_beats++;
        if (wlast) begin
          w_handshake_bursts++;
          w_handshake_beats = 0;
        end
      end
      if (bvalid && bready) begin
        b_count++;
        bvalid <= 0;
        last_activity_cycle = cycle;
      end
      if (arvalid && arready) begin
        if (!reads_allowed)
          fail($sformatf("AXI read from %h while no resume is running", araddr));
        ar_queue.push_back(araddr);
        ar_count++;
        last_activity_cycle = cycle;
      end
      if (rvalid && rready) begin
        rvalid <= 0;
        rlast <= 0;
        last_activity_cycle = cycle;
        if (read_beat == 3) begin
          void'(ar_queue.pop_front());
          r_burst_count++;
          read_beat = 0;
        end else begin
          read_beat++;
        end
      end

      // beats meet their addresses in order
      while (aw_queue.size() > 0 && w_data_queue.size() > 0) begin
        automatic logic last = w_last_queue.pop_front();
        write_beat_data(aw_queue[0] + 40'(16 * write_beat), w_data_queue.pop_front(), w_strb_queue.pop_front());
        if (last || write_beat == 3) begin
          void'(aw_queue.pop_front());
          b_queue.push_back(w_burst_count == b_error_burst ? b_error_code : 2'b00);
          b_due.push_back(b_delay_max > 0 ? cycle + longint'($urandom_range(b_delay_max, b_delay_min)) : cycle);
          w_burst_count++;
          write_beat = 0;
        end else begin
          write_beat++;
        end
      end

      // write response
      if ((!bvalid || bready) && b_queue.size() > 0 && b_due[0] <= cycle && $urandom_range(99) < b_valid_percent) begin
        bvalid <= 1;
        bresp <= b_queue.pop_front();
        void'(b_due.pop_front());
      end

      // read data
      if ((!rvalid || rready) && ar_queue.size() > 0 && $urandom_range(99) < r_valid_percent) begin
        automatic logic [37:0] word = word_address(ar_queue[0]) + 38'(4 * read_beat);
        rvalid <= 1;
        for (int k = 0; k < 4; k++)
          rdata[32*k +: 32] <= memory.exists(word + 38'(k)) ? memory[word + 38'(k)] : 32'h0;
        rlast <= (r_burst_count == r_last_wrong_burst) ? (read_beat == 1) : (read_beat == 3);
        rresp <= (r_burst_count == r_error_burst) ? r_error_code : 2'b00;
      end

      // ready
      if (w_stall_burst >= 0 && w_handshake_bursts == w_stall_burst && w_handshake_beats >= w_stall_beats)
        w_stalled = 1;
      if (w_stall_release) begin
        w_stalled = 0;
        w_stall_burst = -1;
        w_stall_release = 0;
      end
      awready <= ($urandom_range(99) < aw_ready_percent);
      arready <= ($urandom_range(99) < ar_ready_percent);
      wready <= ($urandom_range(99) < w_ready_percent) && !w_stalled;
    end
  end

endmodule
