// Rectangle expander: clips a primitive to the pass window and registers the coverage vector (E1, E2).
module vsc_expand #(
  parameter int BINS = 128
) (
  input  logic            clk,
  input  logic            rst,
  input  logic [7:0]      window_x0,
  input  logic [6:0]      window_y0,
  input  logic            issue,
  input  logic [29:0]     issue_rectangle,       // {y_max, y_min, x_max, x_min}
  input  logic            issue_sync,
  input  logic            issue_end_of_pass,
  output logic            coverage_valid,
  output logic            coverage_sync,
  output logic            coverage_end_of_pass,
  output logic [BINS-1:0] coverage
);

  localparam int ROWS = BINS / vsc_pkg::COLUMNS;

  logic [7:0]  x_min;
  logic [7:0]  x_max;
  logic [6:0]  y_min;
  logic [6:0]  y_max;
  logic [8:0]  column_low;
  logic [8:0]  column_high;
  logic [7:0]  row_low;
  logic [7:0]  row_high;
  logic [15:0] column_hit;
  logic [ROWS-1:0] row_hit;
  logic [15:0] column_mask;
  logic [ROWS-1:0] row_mask;
  logic        mask_valid;
  logic        mask_sync;
  logic        mask_end_of_pass;

  assign {y_max, y_min, x_max, x_min} = issue_rectangle;

  // CLIP (E1)
  // The rectangle is moved into window coordinates once, so each column and
  // row compares against a constant. Bounds are signed and one bit wider, and
  // a column beyond screen column 255 is never inside x_max.
  assign column_low = {1'b0, x_min} - {1'b0, window_x0};
  assign column_high = {1'b0, x_max} - {1'b0, window_x0};
  assign row_low = {1'b0, y_min} - {1'b0, window_y0};
  assign row_high = {1'b0, y_max} - {1'b0, window_y0};

  always_comb begin
    for (int c = 0; c < 16; c++)
      column_hit[c] = ($signed(column_low) <= $signed(9'(c))) & ($signed(column_high) >= $signed(9'(c)));
    for (int r = 0; r < ROWS; r++)
      row_hit[r] = ($signed(row_low) <= $signed(8'(r))) & ($signed(row_high) >= $signed(8'(r)));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_valid <= 1'b0;
      mask_sync <= 1'b0;
      mask_end_of_pass <= 1'b0;
    end else begin
      mask_valid <= issue;
      mask_sync <= issue & issue_sync;
      mask_end_of_pass <= issue & issue_end_of_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      column_mask <= column_hit;
      row_mask <= row_hit;
    end
  end

  // COVERAGE (E2)
  always_ff @(posedge clk) begin
    if (rst) begin
      coverage_valid <= 1'b0;
      coverage_sync <= 1'b0;
      coverage_end_of_pass <= 1'b0;
    end else begin
      coverage_valid <= mask_valid;
      coverage_sync <= mask_sync;
      coverage_end_of_pass <= mask_end_of_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (mask_valid)
      for (int b = 0; b < BINS; b++)
        coverage[b] <= column_mask[b % 16] & row_mask[b / 16];
  end

endmodule
