// Input stage: two-entry skid buffer, index check and the issue decision (E0).
module vsc_input (
  input  logic        clk,
  input  logic        rst,

  // Primitive link
  input  logic        prim_valid,
  input  logic [63:0] prim_data,
  output logic        prim_ready,                // before the reset gate at the top

  // Pass control
  input  logic        accept,                    // pass open, no preemption, no MBIST
  input  logic        index_load,
  input  logic [31:0] index_value,

  // Flow control
  input  logic        bank_stop,                 // OR of the bank stop flops
  input  logic        bank_empty,                // AND of the bank empty flops
  input  logic        record_done,               // sync record written

  // Issue to the expander (E1)
  output logic        issue,
  output logic [29:0] issue_rectangle,           // {y_max, y_min, x_max, x_min}
  output logic        issue_sync,
  output logic        issue_end_of_pass,

  // Status
  output logic [31:0] expected_index,
  output logic [31:0] marked_index,              // index of the last sync or end of pass issued
  output logic        index_error,
  output logic        end_of_pass_issued,
  output logic        drained                    // buffer empty, pipeline settled, no transfer at this edge
);

  localparam int QUIET_BITS = $clog2(vsc_pkg::QUIET_CYCLES + 1);

  logic [63:0]           head;
  logic [63:0]           second;
  logic [1:0]            occupancy;
  logic                  transfer;
  logic                  leave;
  logic [1:0]            occupancy_next;
  logic                  end_pending;
  logic                  stop_seen;
  logic                  empty_seen;
  logic                  record_open;
  logic                  after_mark;
  logic [QUIET_BITS-1:0] quiet;
  logic                  settled;
  logic                  head_valid;
  logic                  head_matches;
  logic                  head_marked;
  logic                  may_issue;

  // SKID BUFFER
  assign transfer = prim_valid & prim_ready;
  assign head_valid = occupancy != 2'd0;
  assign occupancy_next = occupancy + {1'b0, transfer} - {1'b0, leave};

  always_ff @(posedge clk) begin
    if (rst)
      occupancy <= 2'd0;
    else
      occupancy <= occupancy_next;
  end

  always_ff @(posedge clk) begin
    if (leave) begin
      head <= second;
      if (transfer & (occupancy == 2'd2))
        second <= prim_data;
      if (transfer & (occupancy == 2'd1))
        head <= prim_data;
    end else begin
      if (transfer & (occupancy == 2'd0))
        head <= prim_data;
      if (transfer & (occupancy == 2'd1))
        second <= prim_data;
    end
  end

  // READY
  // prim_ready is a flop, so it is set only when the buffer can take one more
  // primitive after this edge. It also falls right after an end-of-pass
  // transfer, so nothing of a later pass enters a closing one.
  always_ff @(posedge clk) begin
    if (rst)
      prim_ready <= 1'b0;
    else
      prim_ready <= accept & (occupancy_next != 2'd2) & ~end_pending
                  & ~(transfer & prim_data[63]);
  end

  // An end of pass with a wrong index is discarded with its flag, so the link
  // opens again once it has left the buffer.
  always_ff @(posedge clk) begin
    if (rst | index_load)
      end_pending <= 1'b0;
    else if (transfer & prim_data[63])
      end_pending <= 1'b1;
    else if (leave & head[63] & ~head_matches)
      end_pending <= 1'b0;
  end

  // FLOW CONTROL FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      stop_seen <= 1'b1;
      empty_seen <= 1'b0;
    end else begin
      stop_seen <= bank_stop;
      empty_seen <= bank_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | index_load)
      quiet <= QUIET_BITS'(0);
    else if (issue)
      quiet <= QUIET_BITS'(0);
    else if (!settled)
      quiet <= quiet + QUIET_BITS'(1);
  end

  assign settled = quiet == QUIET_BITS'(vsc_pkg::QUIET_CYCLES);

  always_ff @(posedge clk) begin
    if (rst | index_load)
      record_open <= 1'b0;
    else if (issue & issue_sync & ~issue_end_of_pass)
      record_open <= 1'b1;
    else if (record_done)
      record_open <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst | index_load)
      after_mark <= 1'b0;
    else if (issue & head_marked)
      after_mark <= 1'b1;
    else if (settled)
      after_mark <= 1'b0;
  end

  // ISSUE
  // A sync or end of pass waits until the pipeline has settled with every
  // packer queue empty, because it can complete two words in every bin. After
  // it, the input waits until the stop flags include its words.
  assign head_matches = head[31:0] == expected_index;
  assign head_marked = head[62] | head[63];
  assign may_issue = head_marked ? (settled & empty_seen & ~record_open)
                                 : (~stop_seen & ~after_mark);
  assign issue = head_valid & head_matches & may_issue;
  assign leave = head_valid & (~head_matches | may_issue);

  assign issue_rectangle = head[61:32];
  assign issue_sync = head[62];
  assign issue_end_of_pass = head[63];

  // INDEX
  always_ff @(posedge clk) begin
    if (rst)
      expected_index <= 32'd0;
    else if (index_load)
      expected_index <= index_value;
    else if (issue)
      expected_index <= expected_index + 32'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      marked_index <= 32'd0;
    else if (issue & head_marked)
      marked_index <= head[31:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      index_error <= 1'b0;
      end_of_pass_issued <= 1'b0;
    end else begin
      index_error <= head_valid & ~head_matches;
      end_of_pass_issued <= issue & head[63];
    end
  end

  // A transfer at this edge is still to be issued: the link stays open for two
  // edges after a preemption request, so the drain waits for that primitive.
  assign drained = ~head_valid & settled & ~transfer;

  // CHECKS
  buffer_overflow: assert property (@(posedge clk) disable iff (rst)
    !(transfer && occupancy == 2'd2));

endmodule
