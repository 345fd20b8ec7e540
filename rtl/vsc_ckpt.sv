// Checkpoint unit: pass control, preemption handshake, state gather, record write and resume.
module vsc_ckpt
  import vsc_pkg::*;
#(
  parameter int BINS = 128
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_mode,
  input  vsc_test_pkg::mbist_bus_t mbist,
  output logic                     state_mbist_fail,
  output logic                     offset_mbist_fail,

  // Commands and settings from the ring
  input  logic                     cmd_valid,
  input  logic [1:0]               cmd_code,
  output logic                     cmd_done,
  output logic                     cmd_refused,
  input  logic [33:0]              cfg_stream_base,
  input  logic [21:0]              cfg_bin_stride,
  input  logic [33:0]              cfg_sync_base,
  input  logic [33:0]              cfg_ckpt_base,
  input  logic [7:0]               cfg_window_x0,
  input  logic [6:0]               cfg_window_y0,
  input  logic                     mbist_busy,

  // Preemption
  input  logic                     preempt_req,
  output logic                     preempt_ack,

  // Pass settings
  output logic [33:0]              stream_base,
  output logic [21:0]              bin_stride,
  output logic [33:0]              sync_base,
  output logic [7:0]               window_x0,
  output logic [6:0]               window_y0,

  // Input stage
  output logic                     accept,
  output logic                     index_load,
  output logic [31:0]              index_value,
  input  logic [31:0]              expected_index,
  input  logic                     drained,
  input  logic                     end_of_pass_issued,

  // Bank groups
  output logic                     clear,
  output logic                     flush,
  output logic                     dump_prepare,
  output logic                     dump,
  output logic                     restore_state,
  output logic                     restore_position,
  output logic [3:0]               restore_bank,
  output logic [2:0]               restore_slot,
  output logic [63:0]              restore_data,
  input  logic                     banks_empty,
  input  logic                     banks_idle,

  // Arbiter
  output logic                     sweep_start,
  output logic                     sweep_restore,
  output logic                     sweep_offset_valid,
  output logic [29:0]              sweep_offset,
  input  logic                     sweep_offset_ready,
  input  logic                     sweep_busy,
  output logic [31:0]              sync_count_value,
  input  logic [31:0]              sync_count,
  output logic                     final_start,
  input  logic                     final_done,
  output logic                     table_read,
  output logic [6:0]               table_bin,
  input  logic                     table_valid,
  input  logic [29:0]              table_data,
  output logic                     gather,
  output logic [3:0]               gather_bank,
  output logic [6:0]               gather_row,
  input  logic                     gather_valid,
  input  logic [63:0]              gather_data,
  output logic                     direct_line,
  output logic [33:0]              direct_address,
  input  logic                     direct_line_ready,
  output logic                     direct_beat,
  output logic [127:0]             direct_data,
  input  logic                     direct_beat_ready,
  input  logic                     arbiter_idle,
  input  logic                     responses_done,

  // AXI read channels
  output logic                     axi_arvalid,
  input  logic                     axi_arready,
  output logic [39:0]              axi_araddr,
  input  logic                     axi_rvalid,
  output logic                     axi_rready,
  input  logic [127:0]             axi_rdata,
  input  logic [1:0]               axi_rresp,
  input  logic                     axi_rlast,

  // Status
  output logic                     pass_open,
  output logic                     pass_busy,    // pass open, resume or preemption
  output logic                     checkpoint_written,
  output logic                     nothing_to_resume,
  output logic                     preempt_active,
  output logic                     pass_done,
  output logic                     resume_error,
  output logic                     read_error
);

  localparam int BIN_BITS = $clog2(BINS);
  localparam int STATE_ROWS = BINS / 4;          // four encoder states to a staging row
  localparam int OFFSET_ROWS = BINS / 8;         // eight offsets to a staging row
  localparam int RECORD_LINES = 1 + 3 * BINS / 16;
  localparam int RECORD_BEATS = 4 * RECORD_LINES;

  typedef enum logic [4:0] {
    IDLE,
    START_SWEEP,
    OPEN,
    END_DRAIN,
    END_FLUSH,
    END_RECORD,
    END_RESPONSES,
    CKPT_DRAIN,
    CKPT_FLUSH,
    CKPT_DUMP_PREPARE,
    CKPT_DUMP,
    CKPT_DUMP_WRITE,
    CKPT_GATHER_STATES,
    CKPT_GATHER_OFFSETS,
    CKPT_HEADER,
    CKPT_LINES,
    CKPT_RESPONSES,
    ACKNOWLEDGE,
    RESUME_READ,
    RESUME_CHECK,
    RESUME_STATES,
    RESUME_OFFSETS
  } state_t;

  state_t        state;
  logic          command_ok;
  logic          command_taken;
  logic          pass_closing;
  logic          preempt_new;
  logic          preempt_waiting;              // request taken while the pass ends
  logic [BIN_BITS:0] step;                     // bins, rows or beats of the current state
  logic [BIN_BITS:0] landed;
  logic [3:0]    wait_count;

  // Staging SRAMs
  logic          stage_ce     [2];
  logic          stage_we     [2];
  logic [5:0]    stage_address[2];
  logic [255:0]  stage_wdata  [2];
  logic [255:0]  stage_rdata  [2];
  logic [1:0]    stage_fail;
  logic [255:0]  assembly;
  logic          row_pending_source;
  logic          row_pending;                  // staging read data on the SRAM outputs

  // Record header fields read back at a resume
  logic [31:0]   header_magic;
  logic [31:0]   header_index;
  logic [31:0]   header_sync_count;
  logic [33:0]   header_stream_base;
  logic [21:0]   header_stride;
  logic [33:0]   header_sync_base;
  logic [14:0]   header_window;
  logic          resume_failed;

  logic [33:0]   ckpt_base;                    // of the current or last command
  logic          resume_fails;
  logic          offset_sweep_started;
  logic          ckpt_written_flag;
  logic          flush_settling;
  logic [1:0]    flush_age;
  logic [6:0]    step_bin;
  logic          gather_issue;
  logic          table_issue;

  // Gather and staging rows
  logic          land;
  logic [63:0]   land_data;
  logic          row_write_pending;
  logic [5:0]    row_write_address;
  logic          row_write_offsets;
  logic          row_read;
  logic          row_source;                   // 1 for the offset SRAM
  logic [5:0]    row_read_address;

  // Record write
  logic          header_beat;
  logic          record_beat;
  logic          line_pushed;                  // address of the current line queued
  logic [BIN_BITS+2:0] lines_pushed;
  logic [1:0]    beat_in_line;
  logic          row_ready;                    // a staging row waits in the assembly register
  logic          row_half;
  logic [5:0]    rows_read;
  logic          ckpt_row_read;
  logic          row_in_flight;
  logic          row_read_done;

  // Resume read and restore
  logic          ar_push;
  logic          ar_space;
  logic [BIN_BITS+2:0] ar_lines;
  logic          r_taken;
  logic [127:0]  r_data;
  logic          r_error;
  logic          r_last;
  logic          bad_read;
  logic [39:0]   ar_out;
  logic [BIN_BITS+2:0] read_beats;
  logic          restore_row_read;
  logic [5:0]    restore_row;
  logic          restore_row_ready;
  logic          restore_states_done;
  logic [2:0]    restore_item;

  // BIN MAPPING
  function automatic logic [3:0] bank_of_bin(input logic [5:0] bin);
    return {bin[5:4] + bin[3:2], bin[1:0]};
  endfunction

  function automatic logic [2:0] slot_of_bin(input logic [6:0] bin);
    return {bin[6], bin[3:2]};
  endfunction

  // ==========================================================================
  // COMMANDS
  // ==========================================================================
  assign command_ok = (state == IDLE) & ~mbist_busy & ~preempt_req & ~preempt_ack;
  assign command_taken = cmd_valid & command_ok & ((cmd_code == 2'd1) | (cmd_code == 2'd2));
  assign preempt_new = preempt_req & ~preempt_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_done <= 1'b0;
      cmd_refused <= 1'b0;
    end else begin
      cmd_done <= cmd_valid;
      cmd_refused <= cmd_valid & ~command_taken;
    end
  end

  // ==========================================================================
  // PASS CONTROL
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      preempt_waiting <= 1'b0;
      step <= '0;
      wait_count <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          preempt_waiting <= 1'b0;
          if (cmd_valid & command_ok & (cmd_code == 2'd1))
            state <= START_SWEEP;
          else if (cmd_valid & command_ok & (cmd_code == 2'd2)) begin
            state <= RESUME_READ;
            step <= '0;
          end else if (preempt_new)
            state <= ACKNOWLEDGE;
        end

        START_SWEEP: begin
          if (~sweep_start & ~sweep_busy)
            state <= OPEN;
        end

        OPEN: begin
          if (end_of_pass_issued)
            state <= END_DRAIN;
          else if (preempt_new)
            state <= CKPT_DRAIN;
        end

        // End of pass: drain the banks, write the final record
        END_DRAIN: begin
          if (preempt_new)
            preempt_waiting <= 1'b1;
          if (drained & banks_empty)
            state <= END_FLUSH;
        end

        END_FLUSH: begin
          if (preempt_new)
            preempt_waiting <= 1'b1;
          if (banks_idle & arbiter_idle & ~flush_settling)
            state <= END_RECORD;
        end

        END_RECORD: begin
          if (preempt_new)
            preempt_waiting <= 1'b1;
          if (final_done)
            state <= END_RESPONSES;
        end

        END_RESPONSES: begin
          if (preempt_new)
            preempt_waiting <= 1'b1;
          if (responses_done & arbiter_idle)
            state <= (preempt_waiting | preempt_new) ? ACKNOWLEDGE : IDLE;
        end

        // Checkpoint: issue what was taken, drain, then gather and write
        CKPT_DRAIN: begin
          if (end_of_pass_issued) begin
            preempt_waiting <= 1'b1;
            state <= END_DRAIN;
          end else if (drained & banks_empty)
            state <= CKPT_FLUSH;
        end

        CKPT_FLUSH: begin
          if (banks_idle & arbiter_idle & responses_done & ~flush_settling)
            state <= CKPT_DUMP_PREPARE;
        end

        CKPT_DUMP_PREPARE: begin
          state <= CKPT_DUMP;
        end

        CKPT_DUMP: begin
          state <= CKPT_DUMP_WRITE;
          wait_count <= 4'd0;
        end

        // The dump words take a few cycles to show in the empty flags.
        CKPT_DUMP_WRITE: begin
          if (wait_count != 4'd15)
            wait_count <= wait_count + 4'd1;
          if (banks_empty & wait_count[3]) begin
            state <= CKPT_GATHER_STATES;
            step <= '0;
          end
        end

        CKPT_GATHER_STATES: begin
          if (gather_issue)
            step <= step + 1'b1;
          if (landed == (BIN_BITS + 1)'(BINS) & ~row_write_pending) begin
            state <= CKPT_GATHER_OFFSETS;
            step <= '0;
          end
        end

        CKPT_GATHER_OFFSETS: begin
          if (table_issue)
            step <= step + 1'b1;
          if (landed == (BIN_BITS + 1)'(BINS) & ~row_write_pending) begin
            state <= CKPT_HEADER;
            step <= '0;
          end
        end

        CKPT_HEADER: begin
          if (header_beat & (step == (BIN_BITS + 1)'(3))) begin
            state <= CKPT_LINES;
            step <= '0;
          end else if (header_beat)
            step <= step + 1'b1;
        end

        CKPT_LINES: begin
          if (record_beat & (step == (BIN_BITS + 1)'(RECORD_BEATS - 5)))
            state <= CKPT_RESPONSES;
          else if (record_beat)
            step <= step + 1'b1;
        end

        CKPT_RESPONSES: begin
          if (responses_done & arbiter_idle)
            state <= ACKNOWLEDGE;
        end

        // A preemption that waited for the end of the pass is over when the
        // acknowledge falls, so it no longer shows in preempt_active.
        ACKNOWLEDGE: begin
          if (~preempt_req & preempt_ack) begin
            state <= IDLE;
            preempt_waiting <= 1'b0;
          end
        end

        // Resume: read the record into the staging SRAMs, then restore
        RESUME_READ: begin
          if (read_beats == (BIN_BITS + 3)'(RECORD_BEATS) & ~row_write_pending)
            state <= RESUME_CHECK;
        end

        RESUME_CHECK: begin
          if (resume_fails)
            state <= IDLE;
          else begin
            state <= RESUME_STATES;
            step <= '0;
          end
        end

        RESUME_STATES: begin
          if (restore_states_done) begin
            state <= RESUME_OFFSETS;
            step <= '0;
          end else if (restore_state)
            step <= step + 1'b1;
        end

        RESUME_OFFSETS: begin
          if (restore_position & (step == (BIN_BITS + 1)'(BINS - 1)))
            state <= START_SWEEP;
          else if (restore_position)
            step <= step + 1'b1;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Flush takes two cycles to reach the bank requests, so the idle flags are
  // read only after that.

  always_ff @(posedge clk) begin
    if (rst | ~flush)
      flush_age <= 2'd0;
    else if (flush_settling)
      flush_age <= flush_age + 2'd1;
  end

  assign flush_settling = flush_age != 2'd3;

  // CONTROL OUTPUTS
  always_ff @(posedge clk) begin
    if (rst) begin
      accept <= 1'b0;
      flush <= 1'b0;
      clear <= 1'b0;
      dump_prepare <= 1'b0;
      dump <= 1'b0;
      sweep_start <= 1'b0;
      sweep_restore <= 1'b0;
      final_start <= 1'b0;
      index_load <= 1'b0;
    end else begin
      accept <= (state == OPEN) & ~preempt_req & ~end_of_pass_issued;
      flush <= (state == END_FLUSH) | (state == CKPT_FLUSH);
      clear <= 1'b0;
      sweep_start <= 1'b0;
      index_load <= 1'b0;
      final_start <= (state == END_FLUSH) & banks_idle & arbiter_idle & ~flush_settling;
      dump_prepare <= (state == CKPT_DUMP_PREPARE);
      dump <= (state == CKPT_DUMP);
      if ((state == IDLE) & cmd_valid & command_ok & (cmd_code == 2'd1)) begin
        clear <= 1'b1;
        sweep_start <= 1'b1;
        sweep_restore <= 1'b0;
        index_load <= 1'b1;
      end
      if ((state == RESUME_CHECK) & ~resume_fails) begin
        clear <= 1'b1;
        index_load <= 1'b1;
      end
      if ((state == RESUME_OFFSETS) & (step == '0) & ~offset_sweep_started) begin
        sweep_start <= 1'b1;
        sweep_restore <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | (state != RESUME_OFFSETS))
      offset_sweep_started <= 1'b0;
    else
      offset_sweep_started <= 1'b1;
  end

  // SETTINGS
  always_ff @(posedge clk) begin
    if (rst) begin
      stream_base <= '0;
      bin_stride <= '0;
      sync_base <= '0;
      window_x0 <= '0;
      window_y0 <= '0;
      ckpt_base <= '0;
      sync_count_value <= '0;
      index_value <= '0;
    end else if ((state == IDLE) & cmd_valid & command_ok) begin
      stream_base <= cfg_stream_base;
      bin_stride <= cfg_bin_stride;
      sync_base <= cfg_sync_base;
      window_x0 <= cfg_window_x0;
      window_y0 <= cfg_window_y0;
      ckpt_base <= cfg_ckpt_base;
      sync_count_value <= 32'd0;
      index_value <= 32'd0;
    end else if ((state == RESUME_CHECK) & ~resume_fails) begin
      stream_base <= header_stream_base;
      bin_stride <= header_stride;
      sync_base <= header_sync_base;
      window_x0 <= header_window[7:0];
      window_y0 <= header_window[14:8];
      sync_count_value <= header_sync_count;
      index_value <= header_index;
    end
  end

  // ==========================================================================
  // GATHER
  // ==========================================================================
  assign step_bin = 7'(step);
  assign gather_issue = (state == CKPT_GATHER_STATES) & (step != (BIN_BITS + 1)'(BINS));
  assign table_issue = (state == CKPT_GATHER_OFFSETS) & (step != (BIN_BITS + 1)'(BINS));
  assign gather = gather_issue;
  assign gather_bank = bank_of_bin(step_bin[5:0]);
  assign gather_row = {slot_of_bin(step_bin), 4'd0};
  assign table_read = table_issue;
  assign table_bin = step_bin;

  // Landed values fill the assembly register, which is written as one
  // staging row once it is full.
  always_comb begin
    land = 1'b0;
    land_data = gather_data;
    if (state == CKPT_GATHER_STATES)
      land = gather_valid;
    else if (state == CKPT_GATHER_OFFSETS) begin
      land = table_valid;
      land_data = {34'd0, table_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst | (state == CKPT_DUMP_WRITE) | (state == IDLE))
      landed <= '0;
    else if ((state == CKPT_GATHER_STATES) & (landed == (BIN_BITS + 1)'(BINS)) & ~row_write_pending)
      landed <= '0;
    else if (land)
      landed <= landed + 1'b1;
  end

  // Every slice is written at a constant index, because one of our RTL front
  // ends writes only the lowest slice of a variable part-select target.
  always_ff @(posedge clk) begin
    if (land) begin
      if (state == CKPT_GATHER_STATES) begin
        for (int slot = 0; slot < 4; slot++)
          if (landed[1:0] == 2'(slot))
            assembly[64 * slot +: 64] <= land_data;
      end else begin
        for (int slot = 0; slot < 8; slot++)
          if (landed[2:0] == 3'(slot))
            assembly[32 * slot +: 32] <= land_data[31:0];
      end
    end else if (r_taken) begin
      for (int half = 0; half < 2; half++)
        if (read_beats[0] == 1'(half))
          assembly[128 * half +: 128] <= r_data;
    end else if (row_pending) begin
      assembly <= row_pending_source ? stage_rdata[1] : stage_rdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_write_pending <= 1'b0;
      row_write_address <= 6'd0;
      row_write_offsets <= 1'b0;
    end else begin
      row_write_pending <= 1'b0;
      if (land & (state == CKPT_GATHER_STATES) & (landed[1:0] == 2'd3)) begin
        row_write_pending <= 1'b1;
        row_write_address <= 6'(landed >> 2);
        row_write_offsets <= 1'b0;
      end else if (land & (state == CKPT_GATHER_OFFSETS) & (landed[2:0] == 3'd7)) begin
        row_write_pending <= 1'b1;
        row_write_address <= 6'(landed >> 3);
        row_write_offsets <= 1'b1;
      end else if (r_taken & read_beats[0] & (read_beats >= (BIN_BITS + 3)'(4))) begin
        row_write_pending <= 1'b1;
        row_write_address <= 6'((read_beats - (BIN_BITS + 3)'(4)) >> 1);
        row_write_offsets <= read_beats >= (BIN_BITS + 3)'(4 + 2 * STATE_ROWS);
        if (read_beats >= (BIN_BITS + 3)'(4 + 2 * STATE_ROWS))
          row_write_address <= 6'((read_beats - (BIN_BITS + 3)'(4 + 2 * STATE_ROWS)) >> 1);
      end
    end
  end

  // ==========================================================================
  // STAGING SRAMS
  // ==========================================================================
  for (genvar i = 0; i < 2; i++) begin : g_stage
    assign stage_ce[i] = (row_write_pending & (row_write_offsets == 1'(i)))
                       | (row_read & (row_source == 1'(i)));
    assign stage_we[i] = row_write_pending & (row_write_offsets == 1'(i));
    assign stage_address[i] = row_write_pending ? row_write_address : row_read_address;
    assign stage_wdata[i] = assembly;

    vsc_sram_1p #(
      .WORDS (64),
      .WIDTH (256)
    ) u_stage (
      .clk        (clk),
      .rst        (rst),
      .test_mode  (test_mode),
      .ce         (stage_ce[i]),
      .we         (stage_we[i]),
      .addr       (stage_address[i]),
      .wdata      (stage_wdata[i]),
      .rdata      (stage_rdata[i]),
      .mbist      (mbist),
      .mbist_fail (stage_fail[i])
    );
  end

  assign state_mbist_fail = stage_fail[0];
  assign offset_mbist_fail = stage_fail[1];

  always_ff @(posedge clk) begin
    if (rst)
      row_pending <= 1'b0;
    else
      row_pending <= row_read;
  end

  always_ff @(posedge clk) begin
    if (row_read)
      row_pending_source <= row_source;
  end

  // ==========================================================================
  // RECORD WRITE
  // ==========================================================================
  // Header, then two beats from each state row, then two from each offset row.
  assign header_beat = (state == CKPT_HEADER) & line_pushed & direct_beat_ready;
  assign record_beat = (state == CKPT_LINES) & line_pushed & direct_beat_ready & row_ready;

  always_comb begin
    direct_data = row_half ? assembly[255:128] : assembly[127:0];
    if (state == CKPT_HEADER) begin
      case (step[1:0])
        2'd0: direct_data = {32'd0, sync_count, expected_index, CKPT_MAGIC};
        2'd1: direct_data = {sync_base[25:0], 6'd0, 4'd0, bin_stride, 6'd0, 24'd0, stream_base[33:26],
                             stream_base[25:0], 6'd0};
        2'd2: direct_data = {64'd0, 17'd0, window_y0, window_x0, 24'd0, sync_base[33:26]};
        default: direct_data = 128'd0;
      endcase
    end
  end

  assign direct_beat = header_beat | record_beat;

  // A line address is queued before its four beats.
  assign direct_line = ((state == CKPT_HEADER) | (state == CKPT_LINES)) & ~line_pushed;
  assign direct_address = ckpt_base + 34'(lines_pushed);

  always_ff @(posedge clk) begin
    if (rst | ((state != CKPT_HEADER) & (state != CKPT_LINES))) begin
      line_pushed <= 1'b0;
      beat_in_line <= 2'd0;
    end else begin
      if (direct_line & direct_line_ready)
        line_pushed <= 1'b1;
      if (direct_beat) begin
        beat_in_line <= beat_in_line + 2'd1;
        if (beat_in_line == 2'd3)
          line_pushed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | (state == IDLE))
      lines_pushed <= '0;
    else if (direct_line & direct_line_ready)
      lines_pushed <= lines_pushed + 1'b1;
  end

  // Staging rows are read one at a time into the assembly register.
  always_ff @(posedge clk) begin
    if (rst | (state != CKPT_LINES)) begin
      rows_read <= 6'd0;
      row_ready <= 1'b0;
      row_half <= 1'b0;
    end else begin
      if (row_pending)
        row_ready <= 1'b1;
      if (record_beat) begin
        row_half <= ~row_half;
        if (row_half)
          row_ready <= 1'b0;
      end
      if (row_read)
        rows_read <= rows_read + 6'd1;
    end
  end

  assign row_in_flight = row_pending | row_ready;
  assign ckpt_row_read = (state == CKPT_LINES) & ~row_in_flight & ~row_read_done;

  assign row_read_done = rows_read == 6'(STATE_ROWS + OFFSET_ROWS);

  // ==========================================================================
  // RESUME READ
  // ==========================================================================
  assign ar_push = (state == RESUME_READ) & ar_space & (ar_lines != (BIN_BITS + 3)'(RECORD_LINES));

  always_ff @(posedge clk) begin
    if (rst | (state == IDLE))
      ar_lines <= '0;
    else if (ar_push)
      ar_lines <= ar_lines + 1'b1;
  end

  vsc_axi_buffer #(
    .WIDTH (40)
  ) u_ar_buffer (
    .clk       (clk),
    .rst       (rst),
    .push      (ar_push),
    .push_data ({ckpt_base + 34'(ar_lines), 6'd0}),
    .space     (ar_space),
    .out_valid (axi_arvalid),
    .out_data  (ar_out),
    .out_ready (axi_arready)
  );

  assign axi_araddr = ar_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_rready <= 1'b0;
      r_taken <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
      r_taken <= axi_rvalid & axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_rvalid & axi_rready) begin
      r_data <= axi_rdata;
      r_error <= axi_rresp[1];
      r_last <= axi_rlast;
    end
  end

  // Every beat is taken, four to a burst, whatever RLAST says. A misplaced
  // RLAST is reported but leaves the data valid, so only an error response
  // fails the resume.
  assign bad_read = r_taken & r_error;
  assign read_error = r_taken & (r_error | (r_last != (read_beats[1:0] == 2'd3)));

  // CHECKS
  ack_without_request: assert property (@(posedge clk) disable iff (rst)
    $rose(preempt_ack) |-> preempt_req);
  ack_fall_with_request: assert property (@(posedge clk) disable iff (rst)
    $fell(preempt_ack) |-> !preempt_req);

  always_ff @(posedge clk) begin
    if (rst | (state == IDLE))
      read_beats <= '0;
    else if (r_taken & (state == RESUME_READ))
      read_beats <= read_beats + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst | (state == IDLE))
      resume_failed <= 1'b0;
    else if (bad_read & (state == RESUME_READ))
      resume_failed <= 1'b1;
  end

  assign resume_fails = resume_failed | (header_magic != CKPT_MAGIC);

  always_ff @(posedge clk) begin
    if (r_taken & (state == RESUME_READ) & (read_beats == '0)) begin
      header_magic <= r_data[31:0];
      header_index <= r_data[63:32];
      header_sync_count <= r_data[95:64];
    end
    if (r_taken & (state == RESUME_READ) & (read_beats == (BIN_BITS + 3)'(1))) begin
      header_stream_base <= {r_data[39:32], r_data[31:6]};
      header_stride <= r_data[91:70];
      header_sync_base[25:0] <= r_data[127:102];
    end
    if (r_taken & (state == RESUME_READ) & (read_beats == (BIN_BITS + 3)'(2))) begin
      header_sync_base[33:26] <= r_data[7:0];
      header_window <= r_data[46:32];
    end
  end

  // ==========================================================================
  // RESTORE
  // ==========================================================================
  // One bin a cycle from the assembly register; a staging row is read ahead
  // whenever the register has been used up.
  always_ff @(posedge clk) begin
    if (rst | ((state != RESUME_STATES) & (state != RESUME_OFFSETS)) | restore_states_done) begin
      restore_row <= 6'd0;
      restore_row_ready <= 1'b0;
    end else begin
      if (restore_row_read)
        restore_row <= restore_row + 6'd1;
      if (row_pending)
        restore_row_ready <= 1'b1;
      else if ((restore_state & (step[1:0] == 2'd3)) | (restore_position & (step[2:0] == 3'd7)))
        restore_row_ready <= 1'b0;
    end
  end

  assign restore_states_done = restore_state & (step == (BIN_BITS + 1)'(BINS - 1));
  assign restore_row_read = ((state == RESUME_STATES) | (state == RESUME_OFFSETS))
                          & ~restore_row_ready & ~row_pending
                          & (restore_row != ((state == RESUME_STATES) ? 6'(STATE_ROWS) : 6'(OFFSET_ROWS)));

  assign restore_item = (state == RESUME_STATES) ? {1'b0, step[1:0]} : step[2:0];
  assign restore_state = (state == RESUME_STATES) & restore_row_ready;
  assign restore_position = (state == RESUME_OFFSETS) & restore_row_ready & sweep_offset_ready;
  assign restore_bank = bank_of_bin(step_bin[5:0]);
  assign restore_slot = slot_of_bin(step_bin);
  assign restore_data = (state == RESUME_STATES) ? assembly[64 * restore_item[1:0] +: 64]
                                                  : {32'd0, assembly[32 * restore_item +: 32]};
  assign sweep_offset_valid = restore_position;
  assign sweep_offset = assembly[32 * restore_item +: 30];

  // Staging row reads for the record write and the restore
  assign row_read = ckpt_row_read | restore_row_read;
  assign row_source = (state == CKPT_LINES) ? (rows_read >= 6'(STATE_ROWS)) : (state == RESUME_OFFSETS);
  assign row_read_address = (state == CKPT_LINES)
                          ? ((rows_read >= 6'(STATE_ROWS)) ? rows_read - 6'(STATE_ROWS) : rows_read)
                          : restore_row;

  // ==========================================================================
  // STATUS
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      preempt_ack <= 1'b0;
      checkpoint_written <= 1'b0;
      nothing_to_resume <= 1'b0;
      pass_done <= 1'b0;
      resume_error <= 1'b0;
    end else begin
      pass_done <= (state == END_RESPONSES) & responses_done & arbiter_idle;
      resume_error <= (state == RESUME_CHECK) & resume_fails;
      if ((state == ACKNOWLEDGE) & ~preempt_ack & preempt_req) begin
        preempt_ack <= 1'b1;
        checkpoint_written <= ckpt_written_flag;
        nothing_to_resume <= ~ckpt_written_flag;
      end else if ((state == ACKNOWLEDGE) & ~preempt_req)
        preempt_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | (state == IDLE))
      ckpt_written_flag <= 1'b0;
    else if (state == CKPT_RESPONSES)
      ckpt_written_flag <= 1'b1;
  end

  assign pass_open = (state == START_SWEEP) | (state == OPEN) | (state == END_DRAIN) | (state == END_FLUSH)
                   | (state == END_RECORD) | (state == END_RESPONSES) | (state == CKPT_DRAIN)
                   | (state == CKPT_FLUSH) | (state == CKPT_DUMP_PREPARE) | (state == CKPT_DUMP)
                   | (state == CKPT_DUMP_WRITE) | (state == CKPT_GATHER_STATES)
                   | (state == CKPT_GATHER_OFFSETS) | (state == CKPT_HEADER) | (state == CKPT_LINES)
                   | (state == CKPT_RESPONSES) | (state == RESUME_READ) | (state == RESUME_CHECK)
                   | (state == RESUME_STATES) | (state == RESUME_OFFSETS);

  // Set and cleared by the transitions out of and into IDLE, so that it holds
  // from the first cycle of a pass or preemption. A copy of pass_open would lag
  // by one cycle, in which an MBIST start would still be taken.
  assign pass_closing = ((state == END_RESPONSES) & responses_done & arbiter_idle & ~preempt_waiting & ~preempt_new)
                      | ((state == ACKNOWLEDGE) & ~preempt_req & preempt_ack)
                      | ((state == RESUME_CHECK) & resume_fails);

  always_ff @(posedge clk) begin
    if (rst)
      pass_busy <= 1'b0;
    else if (state == IDLE)
      pass_busy <= command_taken | preempt_new;
    else if (pass_closing)
      pass_busy <= 1'b0;
  end

  assign preempt_active = (state == CKPT_DRAIN) | (state == CKPT_FLUSH) | (state == CKPT_DUMP_PREPARE)
                        | (state == CKPT_DUMP) | (state == CKPT_DUMP_WRITE) | (state == CKPT_GATHER_STATES)
                        | (state == CKPT_GATHER_OFFSETS) | (state == CKPT_HEADER) | (state == CKPT_LINES)
                        | (state == CKPT_RESPONSES) | (state == ACKNOWLEDGE) | preempt_waiting | preempt_ack;

  // CHECKS
  pass_busy_stale: assert property (@(posedge clk) disable iff (rst)
    pass_busy == (pass_open | preempt_active));

endmodule
