// Visibility-stream encoder and checkpoint unit of the binning pass.
module vsc_top
  import vsc_pkg::*;
#(
  parameter int BINS = 64
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         tck,
  input  logic         trst_n,

  // Primitive link and preemption
  input  logic         prim_valid,
  output logic         prim_ready,
  input  logic [63:0]  prim_data,
  input  logic         preempt_req,
  output logic         preempt_ack,

  // AXI4 master
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // Register ring
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
  input  logic [5:0]   ring_node_id,

  // Test access
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         test_bypass
);

  // ==========================================================================
  // CORE RESET
  // ==========================================================================
  logic core_rst_sync_n;
  logic rst;

  vsc_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  assign rst = ~core_rst_sync_n;

  // ==========================================================================
  // SIGNALS
  // ==========================================================================
  vsc_test_pkg::mbist_bus_t mbist;
  logic [vsc_test_pkg::MACROS-1:0] mbist_fail;
  logic              mbist_busy;

  // Ring
  logic              cmd_valid;
  logic [1:0]        cmd_code;
  logic              cmd_done;
  logic              cmd_refused;
  logic [39:6]       cfg_stream_base;
  logic [27:6]       cfg_bin_stride;
  logic [39:6]       cfg_sync_base;
  logic [39:6]       cfg_ckpt_base;
  logic [7:0]        cfg_window_x0;
  logic [6:0]        cfg_window_y0;

  // Pass settings
  logic [33:0]       stream_base;
  logic [21:0]       bin_stride;
  logic [33:0]       sync_base;
  logic [7:0]        window_x0;
  logic [6:0]        window_y0;

  // Input and expander
  logic              input_ready;
  logic              accept;
  logic              index_load;
  logic [31:0]       index_value;
  logic              issue;
  logic [29:0]       issue_rectangle;
  logic              issue_sync;
  logic              issue_end_of_pass;
  logic [31:0]       expected_index;
  logic [31:0]       marked_index;
  logic              index_error;
  logic              end_of_pass_issued;
  logic              drained;
  logic              coverage_valid;
  logic              coverage_sync;
  logic              coverage_end_of_pass;
  logic [BINS-1:0]   coverage;

  // Bank groups
  bank_request_t     request [BANKS];
  logic [BANKS-1:0]  request_accept;
  logic [BANKS-1:0]  free;
  logic [2:0]        free_slot [BANKS];
  logic [BANKS-1:0]  free_line;
  logic [BANKS-1:0]  read_enable;
  logic [6:0]        read_row [BANKS];
  logic [63:0]       read_data [BANKS];
  logic [BANKS-1:0]  bank_stop;
  logic [BANKS-1:0]  bank_empty;
  logic [BANKS-1:0]  bank_idle;
  logic              banks_empty;
  logic              banks_idle;

  // Checkpoint control
  logic              clear;
  logic              flush;
  logic              dump_prepare;
  logic              dump;
  logic              restore_state;
  logic              restore_position;
  logic [3:0]        restore_bank;
  logic [2:0]        restore_slot;
  logic [63:0]       restore_data;

  // Arbiter and checkpoint unit
  logic              sweep_start;
  logic              sweep_restore;
  logic              sweep_offset_valid;
  logic [29:0]       sweep_offset;
  logic              sweep_offset_ready;
  logic              sweep_busy;
  logic              record_done;
  logic [31:0]       sync_count_value;
  logic [31:0]       sync_count;
  logic              final_start;
  logic              final_done;
  logic              table_read;
  logic [6:0]        table_bin;
  logic              table_valid;
  logic [29:0]       table_data;
  logic              gather;
  logic [3:0]        gather_bank;
  logic [6:0]        gather_row;
  logic              gather_valid;
  logic [63:0]       gather_data;
  logic              direct_line;
  logic [33:0]       direct_address;
  logic              direct_line_ready;
  logic              direct_beat;
  logic [127:0]      direct_data;
  logic              direct_beat_ready;
  logic              arbiter_idle;
  logic              responses_done;
  logic              write_error;
  logic              read_error;
  logic              awvalid;
  logic              wvalid;
  logic              bready;
  logic              arvalid;
  logic              rready;
  logic              ack;

  // Status
  logic              pass_open;
  logic              pass_busy;
  logic              checkpoint_written;
  logic              nothing_to_resume;
  logic              preempt_active;
  logic              pass_done;
  logic              resume_error;

  // ==========================================================================
  // INPUT STAGE AND EXPANDER
  // ==========================================================================
  vsc_input u_input (
    .clk                (core_clk),
    .rst                (rst),
    .prim_valid         (prim_valid),
    .prim_data          (prim_data),
    .prim_ready         (input_ready),
    .accept             (accept),
    .index_load         (index_load),
    .index_value        (index_value),
    .bank_stop          (|bank_stop),
    .bank_empty         (&bank_empty),
    .record_done        (record_done),
    .issue              (issue),
    .issue_rectangle    (issue_rectangle),
    .issue_sync         (issue_sync),
    .issue_end_of_pass  (issue_end_of_pass),
    .expected_index     (expected_index),
    .marked_index       (marked_index),
    .index_error        (index_error),
    .end_of_pass_issued (end_of_pass_issued),
    .drained            (drained)
  );

  vsc_expand #(
    .BINS (BINS)
  ) u_expand (
    .clk                  (core_clk),
    .rst                  (rst),
    .window_x0            (window_x0),
    .window_y0            (window_y0),
    .issue                (issue),
    .issue_rectangle      (issue_rectangle),
    .issue_sync           (issue_sync),
    .issue_end_of_pass    (issue_end_of_pass),
    .coverage_valid       (coverage_valid),
    .coverage_sync        (coverage_sync),
    .coverage_end_of_pass (coverage_end_of_pass),
    .coverage             (coverage)
  );

  // ==========================================================================
  // BANK GROUPS
  // ==========================================================================
  for (genvar k = 0; k < BANKS; k++) begin : g_group
    vsc_group #(
      .BANK (k),
      .BINS (BINS)
    ) u_group (
      .clk                  (core_clk),
      .rst                  (rst),
      .test_mode            (test_mode),
      .scan_en              (scan_en),
      .mbist                (mbist),
      .mbist_fail           (mbist_fail[k]),
      .coverage_valid       (coverage_valid),
      .coverage_sync        (coverage_sync),
      .coverage_end_of_pass (coverage_end_of_pass),
      .coverage             (coverage),
      .clear                (clear),
      .flush                (flush),
      .dump_prepare         (dump_prepare),
      .dump                 (dump),
      .restore_state        (restore_state & (restore_bank == 4'(k))),
      .restore_position     (restore_position & (restore_bank == 4'(k))),
      .restore_slot         (restore_slot),
      .restore_data         (restore_data),
      .request              (request[k]),
      .request_accept       (request_accept[k]),
      .free                 (free[k]),
      .free_slot            (free_slot[k]),
      .free_line            (free_line[k]),
      .read_enable          (read_enable[k]),
      .read_row             (read_row[k]),
      .read_data            (read_data[k]),
      .stop                 (bank_stop[k]),
      .empty                (bank_empty[k]),
      .idle                 (bank_idle[k])
    );
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      banks_empty <= 1'b0;
      banks_idle <= 1'b0;
    end else begin
      banks_empty <= &bank_empty;
      banks_idle <= &bank_idle;
    end
  end

  // ==========================================================================
  // ARBITER
  // ==========================================================================
  vsc_arbiter #(
    .BINS (BINS)
  ) u_arbiter (
    .clk                 (core_clk),
    .rst                 (rst),
    .test_mode           (test_mode),
    .mbist               (mbist),
    .live_mbist_fail     (mbist_fail[16]),
    .snapshot_mbist_fail (mbist_fail[17]),
    .stream_base         (stream_base),
    .bin_stride          (bin_stride),
    .sync_base           (sync_base),
    .request             (request),
    .request_accept      (request_accept),
    .free                (free),
    .free_slot           (free_slot),
    .free_line           (free_line),
    .read_enable         (read_enable),
    .read_row            (read_row),
    .read_data           (read_data),
    .sweep_start         (sweep_start),
    .sweep_restore       (sweep_restore),
    .sweep_offset_valid  (sweep_offset_valid),
    .sweep_offset        (sweep_offset),
    .sweep_offset_ready  (sweep_offset_ready),
    .sweep_busy          (sweep_busy),
    .marked_index        (marked_index),
    .record_done         (record_done),
    .sync_count_value    (sync_count_value),
    .sync_count          (sync_count),
    .final_start         (final_start),
    .final_done          (final_done),
    .table_read          (table_read),
    .table_bin           (table_bin),
    .table_valid         (table_valid),
    .table_data          (table_data),
    .gather              (gather),
    .gather_bank         (gather_bank),
    .gather_row          (gather_row),
    .gather_valid        (gather_valid),
    .gather_data         (gather_data),
    .direct_line         (direct_line),
    .direct_address      (direct_address),
    .direct_line_ready   (direct_line_ready),
    .direct_beat         (direct_beat),
    .direct_data         (direct_data),
    .direct_beat_ready   (direct_beat_ready),
    .idle                (arbiter_idle),
    .responses_done      (responses_done),
    .axi_error           (write_error),
    .axi_awvalid         (awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_wlast           (axi_wlast),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (bready),
    .axi_bresp           (axi_bresp)
  );

  // ==========================================================================
  // CHECKPOINT UNIT
  // ==========================================================================
  vsc_ckpt #(
    .BINS (BINS)
  ) u_ckpt (
    .clk                (core_clk),
    .rst                (rst),
    .test_mode          (test_mode),
    .mbist              (mbist),
    .state_mbist_fail   (mbist_fail[18]),
    .offset_mbist_fail  (mbist_fail[19]),
    .cmd_valid          (cmd_valid),
    .cmd_code           (cmd_code),
    .cmd_done           (cmd_done),
    .cmd_refused        (cmd_refused),
    .cfg_stream_base    (cfg_stream_base),
    .cfg_bin_stride     (cfg_bin_stride),
    .cfg_sync_base      (cfg_sync_base),
    .cfg_ckpt_base      (cfg_ckpt_base),
    .cfg_window_x0      (cfg_window_x0),
    .cfg_window_y0      (cfg_window_y0),
    .mbist_busy         (mbist_busy),
    .preempt_req        (preempt_req),
    .preempt_ack        (ack),
    .stream_base        (stream_base),
    .bin_stride         (bin_stride),
    .sync_base          (sync_base),
    .window_x0          (window_x0),
    .window_y0          (window_y0),
    .accept             (accept),
    .index_load         (index_load),
    .index_value        (index_value),
    .expected_index     (expected_index),
    .drained            (drained),
    .end_of_pass_issued (end_of_pass_issued),
    .clear              (clear),
    .flush              (flush),
    .dump_prepare       (dump_prepare),
    .dump               (dump),
    .restore_state      (restore_state),
    .restore_position   (restore_position),
    .restore_bank       (restore_bank),
    .restore_slot       (restore_slot),
    .restore_data       (restore_data),
    .banks_empty        (banks_empty),
    .banks_idle         (banks_idle),
    .sweep_start        (sweep_start),
    .sweep_restore      (sweep_restore),
    .sweep_offset_valid (sweep_offset_valid),
    .sweep_offset       (sweep_offset),
    .sweep_offset_ready (sweep_offset_ready),
    .sweep_busy         (sweep_busy),
    .sync_count_value   (sync_count_value),
    .sync_count         (sync_count),
    .final_start        (final_start),
    .final_done         (final_done),
    .table_read         (table_read),
    .table_bin          (table_bin),
    .table_valid        (table_valid),
    .table_data         (table_data),
    .gather             (gather),
    .gather_bank        (gather_bank),
    .gather_row         (gather_row),
    .gather_valid       (gather_valid),
    .gather_data        (gather_data),
    .direct_line        (direct_line),
    .direct_address     (direct_address),
    .direct_line_ready  (direct_line_ready),
    .direct_beat        (direct_beat),
    .direct_data        (direct_data),
    .direct_beat_ready  (direct_beat_ready),
    .arbiter_idle       (arbiter_idle),
    .responses_done     (responses_done),
    .axi_arvalid        (arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .pass_open          (pass_open),
    .pass_busy          (pass_busy),
    .checkpoint_written (checkpoint_written),
    .nothing_to_resume  (nothing_to_resume),
    .preempt_active     (preempt_active),
    .pass_done          (pass_done),
    .resume_error       (resume_error),
    .read_error         (read_error)
  );

  // ==========================================================================
  // RING NODE
  // ==========================================================================
  vsc_ring #(
    .BINS (BINS)
  ) u_ring (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .test_mode          (test_mode),
    .ring_node_id       (ring_node_id),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .core_clk           (core_clk),
    .core_rst_sync_n    (core_rst_sync_n),
    .cmd_valid          (cmd_valid),
    .cmd_code           (cmd_code),
    .cmd_done           (cmd_done),
    .cmd_refused        (cmd_refused),
    .cfg_stream_base    (cfg_stream_base),
    .cfg_bin_stride     (cfg_bin_stride),
    .cfg_sync_base      (cfg_sync_base),
    .cfg_ckpt_base      (cfg_ckpt_base),
    .cfg_window_x0      (cfg_window_x0),
    .cfg_window_y0      (cfg_window_y0),
    .pass_open          (pass_open),
    .checkpoint_written (checkpoint_written),
    .nothing_to_resume  (nothing_to_resume),
    .mbist_busy         (mbist_busy),
    .preempt_active     (preempt_active),
    .sync_count         (sync_count),
    .next_index         (expected_index),
    .axi_error          (write_error | read_error),
    .index_error        (index_error),
    .pass_done          (pass_done),
    .resume_error       (resume_error)
  );

  // ==========================================================================
  // TEST ACCESS
  // ==========================================================================
  logic                            tap_rst_sync_n;
  logic                            tap_live;
  logic                            tap_request;
  logic                            tap_acknowledge;
  logic                            core_live;
  logic                            core_request;
  logic                            core_acknowledge;
  logic                            mbist_start_toggle;
  logic                            mbist_run_busy;
  logic                            mbist_done;
  logic                            mbist_refused;
  logic [vsc_test_pkg::MACROS-1:0] mbist_result;
  logic [31:0]                     chain_si;
  logic [31:0]                     chain_so;

  vsc_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .test_mode        (test_mode),
    .tms              (tap_tms),
    .tdi              (tap_tdi),
    .tdo              (tap_tdo),
    .core_rst_sync_n  (core_rst_sync_n),
    .tap_rst_sync_n   (tap_rst_sync_n),
    .tap_live         (tap_live),
    .tap_request      (tap_request),
    .tap_acknowledge  (tap_acknowledge),
    .core_live        (core_live),
    .core_request     (core_request),
    .core_acknowledge (core_acknowledge),
    .start_toggle     (mbist_start_toggle),
    .busy             (mbist_run_busy),
    .done             (mbist_done),
    .refused          (mbist_refused),
    .fail             (mbist_result)
  );

  vsc_mbist u_mbist (
    .clk              (core_clk),
    .rst              (rst),
    .tap_rst_sync_n   (tap_rst_sync_n),
    .tap_live         (tap_live),
    .tap_request      (tap_request),
    .tap_acknowledge  (tap_acknowledge),
    .core_live        (core_live),
    .core_request     (core_request),
    .core_acknowledge (core_acknowledge),
    .start_toggle     (mbist_start_toggle),
    .busy             (mbist_run_busy),
    .done             (mbist_done),
    .refused          (mbist_refused),
    .fail             (mbist_result),
    .pass_busy        (pass_busy),
    .mbist_busy       (mbist_busy),
    .mbist            (mbist),
    .mbist_fail       (mbist_fail)
  );

  // The chains are stitched after placement, so until then each chain head
  // returns straight to the compactor.
  assign chain_so = chain_si;

  vsc_scan_codec u_scan_codec (
    .test_mode   (test_mode),
    .test_bypass (test_bypass),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .chain_si    (chain_si),
    .chain_so    (chain_so)
  );

  // ==========================================================================
  // PORTS
  // ==========================================================================
  // Handshake outputs fall with the raw reset, so no transfer completes while
  // the logic behind them is held in reset.
  assign prim_ready = input_ready & core_rst_n;
  assign preempt_ack = ack & core_rst_n;
  assign axi_awvalid = awvalid & core_rst_n;
  assign axi_wvalid = wvalid & core_rst_n;
  assign axi_bready = bready & core_rst_n;
  assign axi_arvalid = arvalid & core_rst_n;
  assign axi_rready = rready & core_rst_n;

  assign axi_awlen = 8'd3;
  assign axi_awsize = 3'd4;
  assign axi_awburst = 2'd1;
  assign axi_arlen = 8'd3;
  assign axi_arsize = 3'd4;
  assign axi_arburst = 2'd1;

  // CHECKS
  pass_during_mbist: assert property (@(posedge core_clk) disable iff (rst)
    !(mbist_busy && pass_open));
  mbist_start_in_preemption: assert property (@(posedge core_clk) disable iff (rst)
    !(mbist_busy && !mbist_run_busy && preempt_active));

endmodule
