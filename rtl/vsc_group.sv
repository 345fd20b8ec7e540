// Bank group: broadcast register (E3), the run encoders and packers of one bank's bins, and the bank.
module vsc_group
  import vsc_pkg::*;
#(
  parameter int BANK = 0,
  parameter int BINS = 128
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  vsc_test_pkg::mbist_bus_t mbist,
  output logic                     mbist_fail,

  // Coverage (E2)
  input  logic                     coverage_valid,
  input  logic                     coverage_sync,
  input  logic                     coverage_end_of_pass,
  input  logic [BINS-1:0]          coverage,

  // Control
  input  logic                     clear,
  input  logic                     flush,
  input  logic                     dump_prepare, // empty the code registers and rewind the bank
  input  logic                     dump,
  input  logic                     restore_state, // encoder state of one bin
  input  logic                     restore_position, // bank position of one bin
  input  logic [2:0]               restore_slot,
  input  logic [63:0]              restore_data,

  // Arbiter
  output bank_request_t            request,
  input  logic                     request_accept,
  input  logic                     free,
  input  logic [2:0]               free_slot,
  input  logic                     free_line,
  input  logic                     read_enable,
  input  logic [6:0]               read_row,
  output logic [63:0]              read_data,

  // Status
  output logic                     stop,
  output logic                     empty,
  output logic                     idle
);

  logic [SLOTS-1:0] slot_coverage;
  logic             group_valid;
  logic             group_sync;
  logic             group_end_of_pass;
  logic             code_valid;
  logic             encoder_enable;
  logic             encoder_clk;

  logic [SLOTS-1:0] head_valid;
  logic [31:0]      head_word [SLOTS];
  logic [SLOTS-1:0] head_mark;
  logic [SLOTS-1:0] packer_stop;
  logic [SLOTS-1:0] pop;

  // BROADCAST REGISTER (E3)
  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      slot_coverage[s] = slot_used(BANK, s, BINS) ? coverage[bin_at(BANK, s) % BINS] : 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
      group_sync <= 1'b0;
      group_end_of_pass <= 1'b0;
    end else begin
      group_valid <= coverage_valid;
      group_sync <= coverage_sync;
      group_end_of_pass <= coverage_end_of_pass;
    end
  end

  logic [SLOTS-1:0] group_coverage;

  always_ff @(posedge clk) begin
    if (coverage_valid)
      group_coverage <= slot_coverage;
  end

  always_ff @(posedge clk) begin
    if (rst)
      code_valid <= 1'b0;
    else
      code_valid <= group_valid;
  end

  // ENCODER CLOCK
  // The run state and code registers change only with a primitive or a
  // control step, so the group's encoders share one clock gate.
  assign encoder_enable = group_valid | rst | clear | dump_prepare | restore_state;

  vsc_clock_gate u_encoder_gate (
    .clk         (clk),
    .enable      (encoder_enable),
    .test_enable (scan_en),
    .gated_clk   (encoder_clk)
  );

  // BINS
  for (genvar s = 0; s < SLOTS; s++) begin : g_bin
    if (slot_used(BANK, s, BINS)) begin : g_used
      logic [23:0] code;
      logic [4:0]  code_length;
      logic        code_pad;
      logic        code_mark;
      logic        kind;
      logic [12:0] length;
      logic        load;

      assign load = restore_state & (restore_slot == 3'(s));

      vsc_encoder u_encoder (
        .clk         (encoder_clk),
        .rst         (rst),
        .clear       (clear),
        .flush_code  (dump_prepare),
        .load        (load),
        .load_kind   (restore_data[50]),
        .load_length (restore_data[49:37]),
        .valid       (group_valid),
        .covered     (group_coverage[s]),
        .sync        (group_sync),
        .end_of_pass (group_end_of_pass),
        .code        (code),
        .code_length (code_length),
        .code_pad    (code_pad),
        .code_mark   (code_mark),
        .kind        (kind),
        .length      (length)
      );

      vsc_packer u_packer (
        .clk          (clk),
        .test_enable  (scan_en),
        .rst          (rst),
        .clear        (clear),
        .load         (load),
        .load_partial (restore_data[31:0]),
        .load_fill    (restore_data[36:32]),
        .code_valid   (code_valid),
        .code         (code),
        .code_length  (code_length),
        .code_pad     (code_pad),
        .code_mark    (code_mark),
        .dump         (dump),
        .state_kind   (kind),
        .state_length (length),
        .pop          (pop[s]),
        .head_word    (head_word[s]),
        .head_mark    (head_mark[s]),
        .head_valid   (head_valid[s]),
        .stop         (packer_stop[s])
      );
    end else begin : g_unused
      assign head_word[s] = 32'd0;
      assign head_mark[s] = 1'b0;
      assign head_valid[s] = 1'b0;
      assign packer_stop[s] = 1'b0;
    end
  end

  // BANK
  vsc_bank #(
    .BANK (BANK),
    .BINS (BINS)
  ) u_bank (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .mbist            (mbist),
    .mbist_fail       (mbist_fail),
    .head_valid       (head_valid),
    .head_word        (head_word),
    .head_mark        (head_mark),
    .packer_stop      (packer_stop),
    .pop              (pop),
    .clear            (clear),
    .flush            (flush),
    .rewind           (dump_prepare),
    .restore          (restore_position),
    .restore_slot     (restore_slot),
    .restore_position (restore_data[4:0]),
    .request          (request),
    .request_accept   (request_accept),
    .free             (free),
    .free_slot        (free_slot),
    .free_line        (free_line),
    .read_enable      (read_enable),
    .read_row         (read_row),
    .read_data        (read_data),
    .stop             (stop),
    .empty            (empty),
    .idle             (idle)
  );

endmodule
