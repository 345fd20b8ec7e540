// Burst arbiter: line issue, offset tables, sync and final records, and the AXI write channels.
module vsc_arbiter
  import vsc_pkg::*;
#(
  parameter int BINS = 128
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_mode,
  input  vsc_test_pkg::mbist_bus_t mbist,
  output logic                     live_mbist_fail,
  output logic                     snapshot_mbist_fail,

  // Pass settings (64-byte line addresses)
  input  logic [33:0]              stream_base,
  input  logic [21:0]              bin_stride,
  input  logic [33:0]              sync_base,

  // Banks
  input  bank_request_t            request [BANKS],
  output logic [BANKS-1:0]         request_accept,
  output logic [BANKS-1:0]         free,
  output logic [2:0]               free_slot [BANKS],
  output logic [BANKS-1:0]         free_line,
  output logic [BANKS-1:0]         read_enable,
  output logic [6:0]               read_row [BANKS],
  input  logic [63:0]              read_data [BANKS],

  // Offset table set-up at START and RESUME
  input  logic                     sweep_start,
  input  logic                     sweep_restore, // offsets come from the record
  input  logic                     sweep_offset_valid,
  input  logic [29:0]              sweep_offset,
  output logic                     sweep_offset_ready,
  output logic                     sweep_busy,

  // Sync and final records
  input  logic [31:0]              marked_index,
  output logic                     record_done,
  input  logic [31:0]              sync_count_value,
  output logic [31:0]              sync_count,
  input  logic                     final_start,
  output logic                     final_done,

  // Checkpoint access to the live table and the bank rows
  input  logic                     table_read,
  input  logic [6:0]               table_bin,
  output logic                     table_valid,
  output logic [29:0]              table_data,
  input  logic                     gather,
  input  logic [3:0]               gather_bank,
  input  logic [6:0]               gather_row,
  output logic                     gather_valid,
  output logic [63:0]              gather_data,

  // Direct lines (checkpoint record)
  input  logic                     direct_line,
  input  logic [33:0]              direct_address,
  output logic                     direct_line_ready,
  input  logic                     direct_beat,
  input  logic [127:0]             direct_data,
  output logic                     direct_beat_ready,

  // Status
  output logic                     idle,         // no line, record or beat in progress
  output logic                     responses_done,
  output logic                     axi_error,

  // AXI write channels
  output logic                     axi_awvalid,
  input  logic                     axi_awready,
  output logic [39:0]              axi_awaddr,
  output logic                     axi_wvalid,
  input  logic                     axi_wready,
  output logic [127:0]             axi_wdata,
  output logic [15:0]              axi_wstrb,
  output logic                     axi_wlast,
  input  logic                     axi_bvalid,
  output logic                     axi_bready,
  input  logic [1:0]               axi_bresp
);

  localparam int RECORD_LINES = 1 + BINS / LINE_WORDS;
  localparam int BIN_BITS = $clog2(BINS);

  // Each read engine gives half a beat a cycle. The third one gives the W
  // channel a reserve for line changes and for engines that wait on it.
  localparam int ENGINES = 3;

  // Bursts without a response. A new address stops at the limit, because
  // responses_done must see every one of them.
  localparam int OUTSTANDING_LIMIT = 255;

  typedef enum logic [1:0] {
    SOURCE_READER0 = 2'd0,
    SOURCE_READER1 = 2'd1,
    SOURCE_READER2 = 2'd2,
    SOURCE_DIRECT  = 2'd3
  } source_t;

  typedef struct packed {
    logic       valid;
    logic       snapshot;
    logic [3:0] bank;
    logic [2:0] slot;
    logic [6:0] bin;
    logic [1:0] reader;
    logic [3:0] first;
    logic [4:0] count;
    logic [5:0] pending;
  } job_t;

  typedef enum logic [2:0] {
    RECORD_IDLE,
    RECORD_HEADER_LINE,
    RECORD_HEADER_BEATS,
    RECORD_OFFSET_LINE,
    RECORD_OFFSET_BEATS,
    RECORD_FINISH
  } record_state_t;

  record_state_t       record_state;
  logic                record_active;
  logic                record_final;
  logic                record_start_sync;
  logic [BIN_BITS:0]   snapshots;
  logic [BIN_BITS:0]   record_bin;
  logic [33:0]         record_line;
  logic [1:0]          record_beat_number;
  logic [2:0]          record_reads;             // table reads for the beat being built
  logic [1:0]          record_word;
  logic                record_read_pending;
  logic                record_words_complete;
  logic [31:0]         record_words [4];
  logic                record_line_request;
  logic                record_table_read;
  logic [6:0]          record_table_bin;
  logic [33:0]         record_base_product;
  logic                record_base_pending;
  logic                sweep_from_record;
  logic                record_beat;
  logic [127:0]        record_beat_data;

  // ==========================================================================
  // LINE ISSUE
  // ==========================================================================
  job_t              job_a;
  job_t              job_b;
  job_t              job_c;
  job_t              job_d;
  logic [63:0]       live_read;
  logic [63:0]       live_row;
  logic [33:0]       line_address;
  logic [15:0]       word_mask;
  logic [31:0]       snapshot_value;

  logic [BANKS-1:0]  candidate;
  logic [BANKS-1:0]  pick;
  logic [3:0]        pick_bank;
  logic              picked;
  logic [3:0]        bank_pointer;
  logic              engine_enable;
  logic [BANKS-1:0]  bank_busy;
  logic [ENGINES-1:0] reader_free;
  logic [ENGINES-1:0] reader_empty;              // free, and no line waiting for W
  logic [BANKS-1:0]  reader_bank [ENGINES];       // one-hot
  logic [ENGINES-1:0] reader_reading;
  logic [BANKS-1:0]  bank_reading;
  logic [1:0]        assigned [ENGINES];
  logic [2:0]        line_jobs_in_flight;
  logic [2:0]        aw_queue_count;
  logic              aw_credit;
  logic [1:0]        pick_reader;
  job_t              job_next;

  // Bin number of a bank slot, the inverse of the bank mapping.
  function automatic logic [6:0] bin_of(input logic [3:0] bank, input logic [2:0] slot);
    logic [3:0] column;
    logic [2:0] row;
    logic [1:0] row_low;
    column = {slot[1:0], bank[1:0]};
    row_low = bank[3:2] - slot[1:0];
    row = {slot[2], row_low};
    return {row, column};
  endfunction

  // A bank whose job is still before stage D shows a stale request, and a
  // line job in stage C writes the live table while a new job would read it.
  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      bank_busy[k] = (job_a.valid & (job_a.bank == 4'(k)))
                   | (job_b.valid & (job_b.bank == 4'(k)))
                   | (job_c.valid & (job_c.bank == 4'(k)));
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      reader_free[e] = ~reader_reading[e] & (assigned[e] != 2'd2);
      reader_empty[e] = ~reader_reading[e] & (assigned[e] == 2'd0);
    end
  end

  // An engine that is reading is never free, so any free engine may take a
  // line of a bank that no engine reads. Each engine keeps its bank one-hot,
  // which keeps a comparator out of the pick path.
  always_comb begin
    bank_reading = '0;
    for (int e = 0; e < ENGINES; e++)
      bank_reading |= {BANKS{reader_reading[e]}} & reader_bank[e];
  end

  assign line_jobs_in_flight = 3'({2'b0, job_a.valid & ~job_a.snapshot} + {2'b0, job_b.valid & ~job_b.snapshot}
                             + {2'b0, job_c.valid & ~job_c.snapshot} + {2'b0, job_d.valid & ~job_d.snapshot});
  // The credit is registered to keep the sum out of the pick path. It counts
  // the job that may be picked meanwhile and keeps one queue entry for a
  // direct line, of which only one is ever waiting.
  always_ff @(posedge clk) begin
    if (rst)
      aw_credit <= 1'b0;
    else
      aw_credit <= {1'b0, aw_queue_count} + {1'b0, line_jobs_in_flight} + {3'd0, picked} < 4'd3;
  end

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      logic line_ok;
      line_ok = aw_credit & (reader_free != '0) & ~bank_reading[k];
      candidate[k] = engine_enable & request[k].valid & ~bank_busy[k]
                   & ~(job_c.valid & ~job_c.snapshot)
                   & (request[k].snapshot | line_ok);
    end
  end

  always_comb begin
    logic [BANKS-1:0] upper;
    logic             found;
    upper = '0;
    for (int k = 0; k < BANKS; k++)
      upper[k] = candidate[k] & (4'(k) >= bank_pointer);
    pick = '0;
    found = 1'b0;
    for (int k = 0; k < BANKS; k++)
      if (upper[k] & ~found) begin
        pick[k] = 1'b1;
        found = 1'b1;
      end
    for (int k = 0; k < BANKS; k++)
      if (candidate[k] & ~found) begin
        pick[k] = 1'b1;
        found = 1'b1;
      end
  end

  always_comb begin
    pick_bank = 4'd0;
    for (int k = 0; k < BANKS; k++)
      if (pick[k])
        pick_bank = 4'(k);
  end

  assign picked = pick != '0;
  // An empty engine starts reading at once, so it goes before one that
  // still holds a line.
  always_comb begin
    logic found;
    pick_reader = 2'd0;
    found = 1'b0;
    for (int e = 0; e < ENGINES; e++)
      if (reader_empty[e] & ~found) begin
        pick_reader = 2'(e);
        found = 1'b1;
      end
    for (int e = 0; e < ENGINES; e++)
      if (reader_free[e] & ~found) begin
        pick_reader = 2'(e);
        found = 1'b1;
      end
  end

  always_comb begin
    bank_request_t chosen;
    chosen = request[pick_bank];
    job_next = '0;
    job_next.valid = picked;
    job_next.snapshot = chosen.snapshot;
    job_next.bank = pick_bank;
    job_next.slot = chosen.slot;
    job_next.bin = bin_of(pick_bank, chosen.slot);
    job_next.reader = pick_reader;
    job_next.first = chosen.first;
    job_next.count = chosen.count;
    job_next.pending = chosen.pending;
  end

  always_ff @(posedge clk) begin
    if (rst)
      bank_pointer <= 4'd0;
    else if (picked)
      bank_pointer <= pick_bank + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_accept <= '0;
      job_a <= '0;
      job_b <= '0;
      job_c <= '0;
      job_d <= '0;
    end else begin
      request_accept <= pick;
      job_a <= job_next;
      job_b <= job_a;
      job_c <= job_b;
      job_d <= job_c;
    end
  end

  // Stage A reads the live table, the row is registered at the end of stage B,
  // stage C computes and stage D writes the table and queues the address.
  always_ff @(posedge clk) begin
    if (job_b.valid)
      live_row <= live_read;
  end

  logic [29:0] offset_d;
  logic [33:0] base_d;

  always_ff @(posedge clk) begin
    if (job_c.valid) begin
      offset_d <= live_row[29:0] + {25'd0, job_c.count};
      base_d <= live_row[63:30];
      line_address <= live_row[63:30] + {8'd0, live_row[29:4]};
      snapshot_value <= {2'b00, live_row[29:0]} + {26'd0, job_c.pending};
      word_mask <= 16'(((17'd1 << job_c.count) - 17'd1) << job_c.first);
    end
  end

  // ==========================================================================
  // OFFSET TABLES
  // ==========================================================================
  logic        live_ce;
  logic        live_we;
  logic [6:0]  live_address;
  logic [63:0] live_wdata;
  logic        snapshot_ce;
  logic        snapshot_we;
  logic [6:0]  snapshot_address;
  logic [63:0] snapshot_read;

  // Sweep
  logic                sweeping;
  logic [BIN_BITS:0]   sweep_bin;
  logic [33:0]         sweep_base;
  logic [21:0]         sweep_stride;
  logic                sweep_write;


  vsc_sram_1p #(
    .WORDS (128),
    .WIDTH (64)
  ) u_live (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (test_mode),
    .ce         (live_ce),
    .we         (live_we),
    .addr       (live_address),
    .wdata      (live_wdata),
    .rdata      (live_read),
    .mbist      (mbist),
    .mbist_fail (live_mbist_fail)
  );

  vsc_sram_1p #(
    .WORDS (128),
    .WIDTH (64)
  ) u_snapshot (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (test_mode),
    .ce         (snapshot_ce),
    .we         (snapshot_we),
    .addr       (snapshot_address),
    .wdata      ({32'd0, snapshot_value}),
    .rdata      (snapshot_read),
    .mbist      (mbist),
    .mbist_fail (snapshot_mbist_fail)
  );

  // Live table port: line jobs, the sweep, final record reads and checkpoint
  // reads never overlap, because each of the others runs only while no line
  // job can be picked.
  always_comb begin
    live_ce = 1'b0;
    live_we = 1'b0;
    live_address = 7'd0;
    live_wdata = {base_d, offset_d};
    if (job_d.valid & ~job_d.snapshot) begin
      live_ce = 1'b1;
      live_we = 1'b1;
      live_address = job_d.bin;
    end else if (job_a.valid) begin
      live_ce = 1'b1;
      live_address = job_a.bin;
    end else if (sweep_write) begin
      live_ce = 1'b1;
      live_we = 1'b1;
      live_address = 7'(sweep_bin);
      live_wdata = {sweep_base, sweep_from_record ? sweep_offset : 30'd0};
    end else if (record_table_read & record_final) begin
      live_ce = 1'b1;
      live_address = record_table_bin;
    end else if (table_read) begin
      live_ce = 1'b1;
      live_address = table_bin;
    end
  end

  assign snapshot_ce = (job_d.valid & job_d.snapshot) | (record_table_read & ~record_final);
  assign snapshot_we = job_d.valid & job_d.snapshot;
  assign snapshot_address = (job_d.valid & job_d.snapshot) ? job_d.bin : record_table_bin;

  // SWEEP
  // Each bin's row holds its stream line address beside its offset, so a
  // line issue needs no multiply.
  assign sweep_write = sweeping & (sweep_offset_valid | ~sweep_from_record);
  assign sweep_offset_ready = sweeping & sweep_from_record;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping <= 1'b0;
      sweep_from_record <= 1'b0;
      sweep_bin <= '0;
    end else if (sweep_start) begin
      sweeping <= 1'b1;
      sweep_from_record <= sweep_restore;
      sweep_bin <= '0;
    end else if (sweep_write) begin
      sweep_bin <= sweep_bin + 1'b1;
      if (sweep_bin == (BIN_BITS + 1)'(BINS - 1))
        sweeping <= 1'b0;
    end
  end

  // The stride is copied at the start, so the adder sees only local flops.
  always_ff @(posedge clk) begin
    if (sweep_start) begin
      sweep_base <= stream_base;
      sweep_stride <= bin_stride;
    end else if (sweep_write) begin
      sweep_base <= sweep_base + {12'd0, sweep_stride};
    end
  end

  assign sweep_busy = sweeping;

  // Checkpoint table reads
  logic table_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_pending <= 1'b0;
      table_valid <= 1'b0;
    end else begin
      table_pending <= table_read;
      table_valid <= table_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (table_pending)
      table_data <= live_read[29:0];
  end

  // ==========================================================================
  // READ ENGINES
  // ==========================================================================
  logic [ENGINES-1:0] reader_start;
  logic [ENGINES-1:0] reader_read_valid;
  logic [3:0]         reader_read_bank [ENGINES];
  logic [6:0]         reader_read_row [ENGINES];
  logic [ENGINES-1:0] reader_free_valid;
  logic [3:0]         reader_free_bank [ENGINES];
  logic [2:0]         reader_free_slot [ENGINES];
  logic [ENGINES-1:0] reader_free_line;
  logic [ENGINES-1:0] reader_beat_ready;
  logic [127:0]       reader_beat_data [ENGINES];
  logic [ENGINES-1:0] reader_beat_take;
  logic [ENGINES-1:0] reader_gather_valid;
  logic [63:0]        reader_gather_data [ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : g_reader
    assign reader_start[e] = picked & ~job_next.snapshot & (job_next.reader == 2'(e));

    always_ff @(posedge clk) begin
      if (reader_start[e])
        reader_bank[e] <= pick;
    end

    vsc_reader u_reader (
      .clk          (clk),
      .rst          (rst),
      .start        (reader_start[e]),
      .start_bank   (pick_bank),
      .start_slot   (job_next.slot),
      .start_line   (request[pick_bank].line),
      .reading      (reader_reading[e]),
      .gather       (e == 0 ? gather : 1'b0),
      .gather_bank  (gather_bank),
      .gather_row   (gather_row),
      .gather_valid (reader_gather_valid[e]),
      .gather_data  (reader_gather_data[e]),
      .read_valid   (reader_read_valid[e]),
      .read_bank    (reader_read_bank[e]),
      .read_row     (reader_read_row[e]),
      .read_data    (read_data),
      .free_valid   (reader_free_valid[e]),
      .free_bank    (reader_free_bank[e]),
      .free_slot    (reader_free_slot[e]),
      .free_line    (reader_free_line[e]),
      .beat_ready   (reader_beat_ready[e]),
      .beat_data    (reader_beat_data[e]),
      .beat_take    (reader_beat_take[e])
    );
  end

  assign gather_valid = reader_gather_valid[0];
  assign gather_data = reader_gather_data[0];

  // Bank ports. No two engines read the same bank at once.
  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      read_enable[k] = 1'b0;
      read_row[k] = 7'd0;
      free[k] = 1'b0;
      free_slot[k] = 3'd0;
      free_line[k] = 1'b0;
      for (int e = 0; e < ENGINES; e++) begin
        if (reader_read_valid[e] & (reader_read_bank[e] == 4'(k))) begin
          read_enable[k] = 1'b1;
          read_row[k] = reader_read_row[e];
        end
        if (reader_free_valid[e] & (reader_free_bank[e] == 4'(k))) begin
          free[k] = 1'b1;
          free_slot[k] = reader_free_slot[e];
          free_line[k] = reader_free_line[e];
        end
      end
    end
  end

  // ==========================================================================
  // AW QUEUE AND BURST ORDER
  // ==========================================================================
  logic [33:0]  aw_queue [4];
  logic [1:0]   aw_read_pointer;
  logic [1:0]   aw_write_pointer;
  logic         aw_push;
  logic [33:0]  aw_push_address;
  logic         aw_buffer_space;
  logic         aw_forward;
  logic [7:0]   outstanding;                     // bursts in the AW buffer or without a response
  logic [39:0]  aw_out;

  source_t      order [8];
  logic [2:0]   order_read_pointer;
  logic [2:0]   order_write_pointer;
  logic [3:0]   order_count;
  source_t      aw_push_source;
  logic         aw_queue_full;
  logic         direct_line_request;
  logic [33:0]  direct_line_address;

  // Strobe masks of each reader's lines, in order
  logic [15:0]        reader_mask [ENGINES][2];
  logic [ENGINES-1:0] mask_write_pointer;
  logic [ENGINES-1:0] mask_read_pointer;

  logic         engine_push;
  logic         direct_push;

  assign engine_push = job_d.valid & ~job_d.snapshot;
  assign direct_push = direct_line_request & ~engine_push;
  assign aw_push = engine_push | direct_push;
  assign aw_push_address = engine_push ? line_address : direct_line_address;
  assign aw_push_source = engine_push ? source_t'(job_d.reader) : SOURCE_DIRECT;

  always_ff @(posedge clk) begin
    if (aw_push)
      aw_queue[aw_write_pointer] <= aw_push_address;
  end

  always_ff @(posedge clk) begin
    if (aw_push)
      order[order_write_pointer] <= aw_push_source;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++)
      if (engine_push & (job_d.reader == 2'(e)))
        reader_mask[e][mask_write_pointer[e]] <= word_mask;
  end

  // A burst is counted as it enters the AW buffer, because from there on
  // axi_awvalid cannot be withdrawn.
  assign aw_forward = (aw_queue_count != 3'd0) & aw_buffer_space & (outstanding != 8'(OUTSTANDING_LIMIT));

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_read_pointer <= 2'd0;
      aw_write_pointer <= 2'd0;
      aw_queue_count <= 3'd0;
      order_write_pointer <= 3'd0;
      mask_write_pointer <= '0;
    end else begin
      if (aw_push)
        aw_write_pointer <= aw_write_pointer + 2'd1;
      if (aw_forward)
        aw_read_pointer <= aw_read_pointer + 2'd1;
      aw_queue_count <= aw_queue_count + {2'd0, aw_push} - {2'd0, aw_forward};
      if (aw_push)
        order_write_pointer <= order_write_pointer + 3'd1;
      for (int e = 0; e < ENGINES; e++)
        if (engine_push & (job_d.reader == 2'(e)))
          mask_write_pointer[e] <= ~mask_write_pointer[e];
    end
  end

  vsc_axi_buffer #(
    .WIDTH (40)
  ) u_aw_buffer (
    .clk       (clk),
    .rst       (rst),
    .push      (aw_forward),
    .push_data ({aw_queue[aw_read_pointer], 6'd0}),
    .space     (aw_buffer_space),
    .out_valid (axi_awvalid),
    .out_data  (aw_out),
    .out_ready (axi_awready)
  );

  assign axi_awaddr = aw_out;

  // ==========================================================================
  // W CHANNEL
  // ==========================================================================
  logic         w_buffer_space;
  logic [1:0]   beat_number;
  source_t      w_source;
  logic         w_have_burst;
  logic         w_beat_ready;
  logic [127:0] w_data;
  logic [15:0]  w_strobe;
  logic         w_push;
  logic [15:0]  w_mask;
  logic [3:0]   w_words;
  logic [144:0] w_out;

  logic         direct_beat_full;
  logic [127:0] direct_beat_data;

  assign w_have_burst = order_count != 4'd0;
  assign w_source = order[order_read_pointer];

  always_comb begin
    w_mask = 16'hFFFF;
    w_beat_ready = 1'b0;
    w_data = direct_beat_data;
    case (w_source)
      SOURCE_READER0: begin
        w_beat_ready = reader_beat_ready[0];
        w_data = reader_beat_data[0];
        w_mask = reader_mask[0][mask_read_pointer[0]];
      end
      SOURCE_READER1: begin
        w_beat_ready = reader_beat_ready[1];
        w_data = reader_beat_data[1];
        w_mask = reader_mask[1][mask_read_pointer[1]];
      end
      SOURCE_READER2: begin
        w_beat_ready = reader_beat_ready[2];
        w_data = reader_beat_data[2];
        w_mask = reader_mask[2][mask_read_pointer[2]];
      end
      default: begin
        w_beat_ready = direct_beat_full;
      end
    endcase
  end

  always_comb begin
    w_words = w_mask[4 * beat_number +: 4];
    for (int i = 0; i < 4; i++)
      w_strobe[4 * i +: 4] = {4{w_words[i]}};
  end

  assign w_push = w_have_burst & w_beat_ready & w_buffer_space;
  always_comb begin
    for (int e = 0; e < ENGINES; e++)
      reader_beat_take[e] = w_push & (w_source == source_t'(e));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_number <= 2'd0;
      order_read_pointer <= 3'd0;
      mask_read_pointer <= '0;
    end else if (w_push) begin
      beat_number <= beat_number + 2'd1;
      if (beat_number == 2'd3) begin
        order_read_pointer <= order_read_pointer + 3'd1;
        for (int e = 0; e < ENGINES; e++)
          if (w_source == source_t'(e))
            mask_read_pointer[e] <= ~mask_read_pointer[e];
      end
    end
  end

  logic burst_done;
  assign burst_done = w_push & (beat_number == 2'd3);

  always_ff @(posedge clk) begin
    if (rst)
      order_count <= 4'd0;
    else
      order_count <= order_count + {3'd0, aw_push} - {3'd0, burst_done};
  end

  vsc_axi_buffer #(
    .WIDTH (145)
  ) u_w_buffer (
    .clk       (clk),
    .rst       (rst),
    .push      (w_push),
    .push_data ({beat_number == 2'd3, w_strobe, w_data}),
    .space     (w_buffer_space),
    .out_valid (axi_wvalid),
    .out_data  (w_out),
    .out_ready (axi_wready)
  );

  assign {axi_wlast, axi_wstrb, axi_wdata} = w_out;

  // Reader assignment count, freed when the reader's burst leaves
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < ENGINES; e++)
        assigned[e] <= 2'd0;
    end else begin
      for (int e = 0; e < ENGINES; e++)
        assigned[e] <= assigned[e] + {1'b0, reader_start[e]}
                     - {1'b0, burst_done & (w_source == source_t'(e))};
    end
  end

  // DIRECT BEATS
  logic direct_beat_push;
  logic direct_in_flight;

  assign direct_beat_push = direct_beat | record_beat;
  assign direct_beat_ready = ~direct_beat_full & ~record_active;

  always_ff @(posedge clk) begin
    if (rst)
      direct_beat_full <= 1'b0;
    else if (direct_beat_push)
      direct_beat_full <= 1'b1;
    else if (w_push & (w_source == SOURCE_DIRECT))
      direct_beat_full <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (direct_beat_push)
      direct_beat_data <= record_beat ? record_beat_data : direct_data;
  end

  always_ff @(posedge clk) begin
    if (rst)
      direct_in_flight <= 1'b0;
    else if (direct_push)
      direct_in_flight <= 1'b1;
    else if (burst_done & (w_source == SOURCE_DIRECT))
      direct_in_flight <= 1'b0;
  end

  // ==========================================================================
  // RECORD WRITER
  // ==========================================================================
  assign record_active = record_state != RECORD_IDLE;
  assign record_start_sync = (record_state == RECORD_IDLE) & (snapshots == (BIN_BITS + 1)'(BINS));

  // Snapshots of the current sync point
  always_ff @(posedge clk) begin
    if (rst | sweep_start | record_start_sync)
      snapshots <= '0;
    else if (job_d.valid & job_d.snapshot)
      snapshots <= snapshots + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_state <= RECORD_IDLE;
      record_final <= 1'b0;
      record_beat_number <= 2'd0;
      record_bin <= '0;
    end else begin
      case (record_state)
        RECORD_IDLE: begin
          if (record_start_sync | final_start) begin
            record_state <= RECORD_HEADER_LINE;
            record_final <= ~record_start_sync;
            record_bin <= '0;
          end
        end
        RECORD_HEADER_LINE: begin
          if (direct_push)
            record_state <= RECORD_HEADER_BEATS;
          record_beat_number <= 2'd0;
        end
        RECORD_HEADER_BEATS: begin
          if (record_beat) begin
            record_beat_number <= record_beat_number + 2'd1;
            if (record_beat_number == 2'd3)
              record_state <= RECORD_OFFSET_LINE;
          end
        end
        RECORD_OFFSET_LINE: begin
          if (direct_push)
            record_state <= RECORD_OFFSET_BEATS;
          record_beat_number <= 2'd0;
        end
        RECORD_OFFSET_BEATS: begin
          if (record_table_read)
            record_bin <= record_bin + 1'b1;
          if (record_beat) begin
            record_beat_number <= record_beat_number + 2'd1;
            if (record_beat_number == 2'd3)
              record_state <= (record_bin == (BIN_BITS + 1)'(BINS)) ? RECORD_FINISH : RECORD_OFFSET_LINE;
          end
        end
        default: begin
          record_state <= RECORD_IDLE;
        end
      endcase
    end
  end

  // Four table rows make a beat. The rows of the next beat are read only
  // after the beat has moved to the direct beat register.
  assign record_table_read = (record_state == RECORD_OFFSET_BEATS) & (record_reads != 3'd4);
  assign record_table_bin = 7'(record_bin);

  always_ff @(posedge clk) begin
    if (rst | (record_state != RECORD_OFFSET_BEATS) | record_beat)
      record_reads <= 3'd0;
    else if (record_table_read)
      record_reads <= record_reads + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_read_pending <= 1'b0;
      record_word <= 2'd0;
      record_words_complete <= 1'b0;
    end else begin
      record_read_pending <= record_table_read;
      if (record_read_pending)
        record_word <= record_word + 2'd1;
      if (record_beat)
        record_words_complete <= 1'b0;
      else if (record_read_pending & (record_word == 2'd3))
        record_words_complete <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (record_read_pending)
      record_words[record_word] <= record_final ? {2'b00, live_read[29:0]} : snapshot_read[31:0];
  end

  always_comb begin
    record_beat = 1'b0;
    record_beat_data = {record_words[3], record_words[2], record_words[1], record_words[0]};
    if (record_state == RECORD_HEADER_BEATS) begin
      record_beat = ~direct_beat_full;
      if (record_beat_number != 2'd0)
        record_beat_data = 128'd0;
      else
        record_beat_data = {32'd0, 31'd0, record_final, marked_index, sync_count};
    end else if (record_state == RECORD_OFFSET_BEATS) begin
      record_beat = ~direct_beat_full & record_words_complete;
    end
  end

  assign record_line_request = (record_state == RECORD_HEADER_LINE) | (record_state == RECORD_OFFSET_LINE);

  // Direct lines come from the record writer or the checkpoint unit, one at a
  // time, and wait while a line job queues its address.
  assign aw_queue_full = {1'b0, aw_queue_count} + {1'b0, line_jobs_in_flight} >= 4'd4;
  assign direct_line_request = ~direct_in_flight & ~aw_queue_full
                             & (record_active ? record_line_request : direct_line);
  assign direct_line_address = record_active ? record_line : direct_address;
  assign direct_line_ready = ~record_active & ~direct_in_flight & ~aw_queue_full & ~engine_push;

  // Record addresses continue from the sync count, so a resumed pass writes
  // its next record after the saved ones.
  always_ff @(posedge clk) begin
    if (sweep_start)
      record_base_product <= 34'(sync_count_value) * 34'(RECORD_LINES);
  end

  always_ff @(posedge clk) begin
    if (rst)
      record_base_pending <= 1'b0;
    else
      record_base_pending <= sweep_start;
  end

  always_ff @(posedge clk) begin
    if (record_base_pending)
      record_line <= sync_base + record_base_product;
    else if (direct_push & record_active)
      record_line <= record_line + 34'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_count <= 32'd0;
      record_done <= 1'b0;
      final_done <= 1'b0;
    end else begin
      record_done <= (record_state == RECORD_FINISH) & ~record_final;
      final_done <= (record_state == RECORD_FINISH) & record_final;
      if (sweep_start)
        sync_count <= sync_count_value;
      else if ((record_state == RECORD_FINISH) & ~record_final)
        sync_count <= sync_count + 32'd1;
    end
  end

  // Line picks stop while the final record reads the live table.
  assign engine_enable = ~sweeping & ~(record_active & record_final);

  // ==========================================================================
  // WRITE RESPONSES
  // ==========================================================================
  logic       b_taken;
  logic       b_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_bready <= 1'b0;
      b_taken <= 1'b0;
      b_error <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      b_taken <= axi_bvalid & axi_bready;
      b_error <= axi_bvalid & axi_bready & axi_bresp[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      outstanding <= 8'd0;
    else
      outstanding <= outstanding + {7'd0, aw_forward} - {7'd0, b_taken};
  end

  assign axi_error = b_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      responses_done <= 1'b0;
      idle <= 1'b0;
    end else begin
      responses_done <= (outstanding == 8'd0) & (aw_queue_count == 3'd0);
      idle <= ~job_a.valid & ~job_b.valid & ~job_c.valid & ~job_d.valid
            & (reader_empty == '1)
            & (order_count == 4'd0) & ~axi_wvalid & ~record_active & (snapshots == '0)
            & ~direct_beat_full & ~picked;
    end
  end

  // CHECKS
  outstanding_overflow: assert property (@(posedge clk) disable iff (rst)
    !(outstanding == 8'(OUTSTANDING_LIMIT) && aw_forward));
  outstanding_underflow: assert property (@(posedge clk) disable iff (rst)
    !(outstanding == 8'd0 && b_taken));
  order_overflow: assert property (@(posedge clk) disable iff (rst)
    !(aw_push && order_count == 4'd8));
  aw_queue_overflow: assert property (@(posedge clk) disable iff (rst)
    !(aw_push && aw_queue_count == 3'd4));
  live_line_start: assert property (@(posedge clk) disable iff (rst)
    !(job_c.valid && !job_c.snapshot && live_row[3:0] != job_c.first));
  table_read_while_picking: assert property (@(posedge clk) disable iff (rst)
    !(table_read && picked));
  snapshot_during_record: assert property (@(posedge clk) disable iff (rst)
    !(job_d.valid && job_d.snapshot && record_active && !record_final));

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine_check
    assigned_overflow: assert property (@(posedge clk) disable iff (rst)
      !(reader_start[e] && assigned[e] == 2'd2));

    for (genvar f = e + 1; f < ENGINES; f++) begin : g_pair
      shared_bank_read: assert property (@(posedge clk) disable iff (rst)
        !(reader_read_valid[e] && reader_read_valid[f] && reader_read_bank[e] == reader_read_bank[f]));
    end
  end

endmodule
