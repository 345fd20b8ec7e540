// Two-entry AXI output buffer whose ready input drives only the select and full flops.
module vsc_axi_buffer #(
  parameter int WIDTH = 40
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             space,                // an entry is free at this edge
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  // The select flop is copied, one copy for every 16 output bits and one for
  // the valid output, so that no copy drives a wide fan-out at the edge.
  localparam int COPIES = (WIDTH + 15) / 16;

  logic [WIDTH-1:0]  entry [2];
  logic [1:0]        full;
  logic              select;
  logic [COPIES-1:0] select_copy;
  logic              write_select;
  logic              taken;

  // The writer sees only the full flags, so a taken entry is reused one
  // cycle later. With ready held high the two entries alternate and the
  // channel still carries one transfer a cycle.
  assign space = ~&full;
  assign write_select = full[select] ? ~select : select;
  assign taken = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (push)
      entry[write_select] <= push_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      full <= 2'b00;
      select <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++)
        if (push & (write_select == 1'(i)))
          full[i] <= 1'b1;
        else if (taken & (select == 1'(i)))
          full[i] <= 1'b0;
      if (taken)
        select <= ~select;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      select_copy <= '0;
    else if (taken)
      select_copy <= ~select_copy;
  end

  assign out_valid = select ? full[1] : full[0];

  always_comb begin
    for (int i = 0; i < WIDTH; i++)
      out_data[i] = select_copy[i / 16] ? entry[1][i] : entry[0][i];
  end

  // CHECKS
  push_into_full: assert property (@(posedge clk) disable iff (rst) !(push && &full));
  copies_agree: assert property (@(posedge clk) disable iff (rst) select_copy == {COPIES{select}});

endmodule
