// Register ring node with the block's registers and their handshakes to the core.
module vsc_ring #(
  parameter int BINS = 128
) (
  // RING DOMAIN
  input  logic        ring_clk,
  input  logic        ring_rst_n,            // reset port
  input  logic        test_mode,
  input  logic [5:0]  ring_node_id,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  // CORE DOMAIN
  input  logic        core_clk,
  input  logic        core_rst_sync_n,       // core reset after its synchronizer
  output logic        cmd_valid,             // one cycle
  output logic [1:0]  cmd_code,              // 1 START, 2 RESUME
  input  logic        cmd_done,              // one cycle, once for every cmd_valid
  input  logic        cmd_refused,           // with cmd_done
  output logic [39:6] cfg_stream_base,
  output logic [27:6] cfg_bin_stride,
  output logic [39:6] cfg_sync_base,
  output logic [39:6] cfg_ckpt_base,
  output logic [7:0]  cfg_window_x0,
  output logic [6:0]  cfg_window_y0,
  input  logic        pass_open,
  input  logic        checkpoint_written,
  input  logic        nothing_to_resume,
  input  logic        mbist_busy,
  input  logic        preempt_active,
  input  logic [31:0] sync_count,
  input  logic [31:0] next_index,
  input  logic        axi_error,             // event pulses from here on
  input  logic        index_error,
  input  logic        pass_done,
  input  logic        resume_error
);

  localparam logic [7:0] ADDRESS_ID             = 8'h00;
  localparam logic [7:0] ADDRESS_STREAM_BASE_LO = 8'h01;
  localparam logic [7:0] ADDRESS_STREAM_BASE_HI = 8'h02;
  localparam logic [7:0] ADDRESS_BIN_STRIDE     = 8'h03;
  localparam logic [7:0] ADDRESS_SYNC_BASE_LO   = 8'h04;
  localparam logic [7:0] ADDRESS_SYNC_BASE_HI   = 8'h05;
  localparam logic [7:0] ADDRESS_CKPT_BASE_LO   = 8'h06;
  localparam logic [7:0] ADDRESS_CKPT_BASE_HI   = 8'h07;
  localparam logic [7:0] ADDRESS_WINDOW         = 8'h08;
  localparam logic [7:0] ADDRESS_COMMAND        = 8'h10;
  localparam logic [7:0] ADDRESS_STATUS         = 8'h11;
  localparam logic [7:0] ADDRESS_SYNC_COUNT     = 8'h12;
  localparam logic [7:0] ADDRESS_NEXT_INDEX     = 8'h13;

  localparam int LEVELS = 5;
  localparam int EVENTS = 4;

  // ---------------------------------------------------------------------------
  // RING DOMAIN
  // ---------------------------------------------------------------------------

  logic        ring_rst_sync_n;
  logic        ring_rst;
  logic        ring_live;
  logic        ring_request;
  logic        ring_acknowledge;
  logic        ring_hold;
  logic        core_live;
  logic        core_request;
  logic        core_acknowledge;

  vsc_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_sync_n)
  );

  assign ring_rst = !ring_rst_sync_n;

  vsc_handshake_reset u_ring_link (
    .clk              (ring_clk),
    .rst              (ring_rst),
    .foreign_rst_n    (core_rst_sync_n),
    .peer_live        (core_live),
    .peer_request     (core_request),
    .peer_acknowledge (core_acknowledge),
    .live             (ring_live),
    .request          (ring_request),
    .acknowledge      (ring_acknowledge),
    .hold             (ring_hold)
  );

  // PACKET DECODE
  logic [5:0]  in_node;
  logic        in_response;
  logic        in_write;
  logic [7:0]  in_address;
  logic [31:0] in_data;
  logic        access;
  logic        write_access;

  assign in_node      = ring_in_data[47:42];
  assign in_response  = ring_in_data[41];
  assign in_write     = ring_in_data[40];
  assign in_address   = ring_in_data[39:32];
  assign in_data      = ring_in_data[31:0];
  assign access       = ring_in_valid && !in_response && in_node == ring_node_id;
  assign write_access = access && in_write;

  // CONFIGURATION REGISTERS
  logic [31:6] stream_base_lo;
  logic [7:0]  stream_base_hi;
  logic [27:6] bin_stride;
  logic [31:6] sync_base_lo;
  logic [7:0]  sync_base_hi;
  logic [31:6] ckpt_base_lo;
  logic [7:0]  ckpt_base_hi;
  logic [7:0]  window_x0;
  logic [6:0]  window_y0;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      stream_base_lo <= '0;
      stream_base_hi <= '0;
      bin_stride     <= '0;
      sync_base_lo   <= '0;
      sync_base_hi   <= '0;
      ckpt_base_lo   <= '0;
      ckpt_base_hi   <= '0;
      window_x0      <= '0;
      window_y0      <= '0;
    end else if (write_access) begin
      case (in_address)
        ADDRESS_STREAM_BASE_LO: stream_base_lo <= in_data[31:6];
        ADDRESS_STREAM_BASE_HI: stream_base_hi <= in_data[7:0];
        ADDRESS_BIN_STRIDE:     bin_stride     <= in_data[27:6];
        ADDRESS_SYNC_BASE_LO:   sync_base_lo   <= in_data[31:6];
        ADDRESS_SYNC_BASE_HI:   sync_base_hi   <= in_data[7:0];
        ADDRESS_CKPT_BASE_LO:   ckpt_base_lo   <= in_data[31:6];
        ADDRESS_CKPT_BASE_HI:   ckpt_base_hi   <= in_data[7:0];
        ADDRESS_WINDOW: begin
          window_x0 <= in_data[7:0];
          window_y0 <= in_data[14:8];
        end
        default: ;
      endcase
    end
  end

  // COMMAND
  logic command_write;
  logic command_taken;
  logic command_pending;
  logic command_toggle;
  logic command_answered;
  logic command_lost;

  assign command_write = write_access && in_address == ADDRESS_COMMAND && (in_data == 32'd1 || in_data == 32'd2);
  assign command_taken = command_write && !command_pending && !ring_hold;

  // The core reads the code and this copy of the settings while the command
  // toggle is in flight. They change only when a command is taken, and have no
  // reset, so a ring reset never changes them under a sampling core.
  always_ff @(posedge ring_clk) begin
    if (command_taken) begin
      cmd_code        <= in_data[1:0];
      cfg_stream_base <= {stream_base_hi, stream_base_lo};
      cfg_bin_stride  <= bin_stride;
      cfg_sync_base   <= {sync_base_hi, sync_base_lo};
      cfg_ckpt_base   <= {ckpt_base_hi, ckpt_base_lo};
      cfg_window_x0   <= window_x0;
      cfg_window_y0   <= window_y0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst || ring_hold) begin
      command_toggle <= 1'b0;
    end else if (command_taken) begin
      command_toggle <= !command_toggle;
    end
  end

  // A command in flight when the handshake is held is dropped.
  assign command_lost = command_pending && ring_hold;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      command_pending <= 1'b0;
    end else if (command_taken) begin
      command_pending <= 1'b1;
    end else if (command_answered || command_lost) begin
      command_pending <= 1'b0;
    end
  end

  // ANSWER FROM THE CORE
  logic answer_toggle;
  logic answer_refused;
  logic answer_arrived;
  logic answer_seen;

  // Toggles take two stages more than the foreign reset, so a toggle cleared by
  // the other domain's reset is always masked by that reset.
  vsc_sync #(
    .STAGES (4)
  ) u_answer_sync (
    .clk (ring_clk),
    .rst (ring_hold),
    .d   (answer_toggle),
    .q   (answer_arrived)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_hold) begin
      answer_seen <= 1'b0;
    end else begin
      answer_seen <= answer_arrived;
    end
  end

  assign command_answered = answer_arrived != answer_seen && !ring_hold;

  // STATUS FROM THE CORE
  logic                    status_toggle;
  logic                    status_arrived;
  logic                    status_seen;
  logic                    status_taken;
  logic [LEVELS-1:0]       status_levels;
  logic [EVENTS-1:0]       status_events;
  logic [31:0]             status_sync_count;
  logic [31:0]             status_next_index;
  logic [LEVELS-1:0]       mirror_levels;
  logic [31:0]             mirror_sync_count;
  logic [31:0]             mirror_next_index;

  vsc_sync #(
    .STAGES (4)
  ) u_status_sync (
    .clk (ring_clk),
    .rst (ring_hold),
    .d   (status_toggle),
    .q   (status_arrived)
  );

  assign status_taken = status_arrived != status_seen && !ring_hold;

  always_ff @(posedge ring_clk) begin
    if (ring_hold) begin
      status_seen <= 1'b0;
    end else begin
      status_seen <= status_arrived;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_hold) begin
      mirror_levels     <= '0;
      mirror_sync_count <= '0;
      mirror_next_index <= '0;
    end else if (status_taken) begin
      mirror_levels     <= status_levels;
      mirror_sync_count <= status_sync_count;
      mirror_next_index <= status_next_index;
    end
  end

  // STICKY STATUS BITS
  logic status_write;
  logic dropped_event;
  logic refused_event;
  logic command_dropped;
  logic command_refused;
  logic axi_error_seen;
  logic index_error_seen;
  logic pass_done_seen;
  logic resume_error_seen;

  assign status_write  = write_access && in_address == ADDRESS_STATUS;
  assign dropped_event = command_lost || (command_write && !command_taken);
  assign refused_event = command_answered && answer_refused;

  // An event wins over a clearing write in the same cycle.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      command_dropped   <= 1'b0;
      command_refused   <= 1'b0;
      axi_error_seen    <= 1'b0;
      index_error_seen  <= 1'b0;
      pass_done_seen    <= 1'b0;
      resume_error_seen <= 1'b0;
    end else begin
      command_dropped   <= dropped_event || (command_dropped && !(status_write && in_data[4]));
      command_refused   <= refused_event || (command_refused && !(status_write && in_data[5]));
      axi_error_seen    <= (status_taken && status_events[0]) || (axi_error_seen && !(status_write && in_data[6]));
      index_error_seen  <= (status_taken && status_events[1]) || (index_error_seen && !(status_write && in_data[7]));
      pass_done_seen    <= (status_taken && status_events[2]) || (pass_done_seen && !(status_write && in_data[9]));
      resume_error_seen <= (status_taken && status_events[3]) || (resume_error_seen && !(status_write && in_data[10]));
    end
  end

  // REGISTER READ
  logic [31:0] status_word;
  logic [31:0] read_data;

  assign status_word = {20'b0,
                        mirror_levels[4],      // preempt_active
                        resume_error_seen,
                        pass_done_seen,
                        mirror_levels[3],      // mbist_busy
                        index_error_seen,
                        axi_error_seen,
                        command_refused,
                        command_dropped,
                        mirror_levels[2],      // nothing_to_resume
                        mirror_levels[1],      // checkpoint_written
                        command_pending,
                        mirror_levels[0]};     // pass_open

  always_comb begin
    case (in_address)
      ADDRESS_ID:             read_data = {16'h5653, 8'h01, 8'(BINS)};
      ADDRESS_STREAM_BASE_LO: read_data = {stream_base_lo, 6'b0};
      ADDRESS_STREAM_BASE_HI: read_data = {24'b0, stream_base_hi};
      ADDRESS_BIN_STRIDE:     read_data = {4'b0, bin_stride, 6'b0};
      ADDRESS_SYNC_BASE_LO:   read_data = {sync_base_lo, 6'b0};
      ADDRESS_SYNC_BASE_HI:   read_data = {24'b0, sync_base_hi};
      ADDRESS_CKPT_BASE_LO:   read_data = {ckpt_base_lo, 6'b0};
      ADDRESS_CKPT_BASE_HI:   read_data = {24'b0, ckpt_base_hi};
      ADDRESS_WINDOW:         read_data = {17'b0, window_y0, window_x0};
      ADDRESS_STATUS:         read_data = status_word;
      ADDRESS_SYNC_COUNT:     read_data = mirror_sync_count;
      ADDRESS_NEXT_INDEX:     read_data = mirror_next_index;
      default:                read_data = '0;
    endcase
  end

  // RING OUTPUT
  logic out_valid;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      if (access) begin
        ring_out_data <= {in_node, 1'b1, in_write, in_address, in_write ? in_data : read_data};
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // The reset port gates the handshake output, so it falls as soon as the
  // reset is asserted.
  assign ring_out_valid = out_valid && ring_rst_n;

  // ---------------------------------------------------------------------------
  // CORE DOMAIN
  // ---------------------------------------------------------------------------

  logic core_rst;
  logic core_hold;

  assign core_rst = !core_rst_sync_n;

  vsc_handshake_reset u_core_link (
    .clk              (core_clk),
    .rst              (core_rst),
    .foreign_rst_n    (ring_rst_sync_n),
    .peer_live        (ring_live),
    .peer_request     (ring_request),
    .peer_acknowledge (ring_acknowledge),
    .live             (core_live),
    .request          (core_request),
    .acknowledge      (core_acknowledge),
    .hold             (core_hold)
  );

  // COMMAND TO THE CORE
  logic command_arrived;
  logic command_seen;
  logic command_waiting;
  logic answer_now;

  vsc_sync #(
    .STAGES (4)
  ) u_command_sync (
    .clk (core_clk),
    .rst (core_hold),
    .d   (command_toggle),
    .q   (command_arrived)
  );

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      command_seen <= 1'b0;
    end else begin
      command_seen <= command_arrived;
    end
  end

  assign cmd_valid  = command_arrived != command_seen && !core_hold;
  assign answer_now = cmd_done && (command_waiting || cmd_valid);

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      command_waiting <= 1'b0;
    end else if (answer_now) begin
      command_waiting <= 1'b0;
    end else if (cmd_valid) begin
      command_waiting <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      answer_toggle <= 1'b0;
    end else if (answer_now) begin
      answer_toggle <= !answer_toggle;
    end
  end

  always_ff @(posedge core_clk) begin
    if (answer_now) begin
      answer_refused <= cmd_refused;
    end
  end

  // STATUS TO THE RING
  // A new snapshot is taken whenever the ring has taken the last one. Events
  // between snapshots are collected, and survive a ring reset.
  logic              status_returned;
  logic              status_capture;
  logic [EVENTS-1:0] new_events;
  logic [EVENTS-1:0] events_collected;

  vsc_sync #(
    .STAGES (4)
  ) u_status_return_sync (
    .clk (core_clk),
    .rst (core_hold),
    .d   (status_seen),
    .q   (status_returned)
  );

  assign status_capture = status_returned == status_toggle && !core_hold;
  assign new_events     = {resume_error, pass_done, index_error, axi_error};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      events_collected <= '0;
    end else if (status_capture) begin
      events_collected <= '0;
    end else begin
      events_collected <= events_collected | new_events;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      status_toggle <= 1'b0;
    end else if (status_capture) begin
      status_toggle <= !status_toggle;
    end
  end

  always_ff @(posedge core_clk) begin
    if (status_capture) begin
      status_levels     <= {preempt_active, mbist_busy, nothing_to_resume, checkpoint_written, pass_open};
      status_events     <= events_collected | new_events;
      status_sync_count <= sync_count;
      status_next_index <= next_index;
    end
  end

endmodule
