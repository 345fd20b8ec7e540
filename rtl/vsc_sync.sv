// Multi-stage synchronizer for single-bit signals from another clock domain.
module vsc_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] later_stages [STAGES-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      first_stage <= '0;
    end else begin
      first_stage <= d;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < STAGES - 1; i++) begin
        later_stages[i] <= '0;
      end
    end else begin
      later_stages[0] <= first_stage;
      for (int i = 1; i < STAGES - 1; i++) begin
        later_stages[i] <= later_stages[i-1];
      end
    end
  end

  assign q = later_stages[STAGES-2];

endmodule
