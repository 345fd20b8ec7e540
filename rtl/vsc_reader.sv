// Line read engine: reads one bin's line from a bank SRAM into a beat buffer for the W channel.
module vsc_reader
  import vsc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Job
  input  logic         start,
  input  logic [3:0]   start_bank,
  input  logic [2:0]   start_slot,
  input  logic         start_line,
  output logic         reading,

  // Single-row reads for the checkpoint gather
  input  logic         gather,
  input  logic [3:0]   gather_bank,
  input  logic [6:0]   gather_row,
  output logic         gather_valid,
  output logic [63:0]  gather_data,

  // Bank read port
  output logic         read_valid,
  output logic [3:0]   read_bank,
  output logic [6:0]   read_row,
  input  logic [63:0]  read_data [BANKS],

  // Release of the bank rows once read
  output logic         free_valid,
  output logic [3:0]   free_bank,
  output logic [2:0]   free_slot,
  output logic         free_line,

  // Beats
  output logic         beat_ready,
  output logic [127:0] beat_data,
  input  logic         beat_take
);

  // The buffer holds a line and two beats of the next, so an engine starts
  // its next line while the W channel still waits for the end of the last.
  localparam int ROWS = 12;
  localparam int ROW_BITS = $clog2(ROWS);

  // Rows land three cycles after the read flop is set: bank decode and SRAM
  // access, the bank's read register, then this buffer.
  typedef struct packed {
    logic       valid;
    logic       gather;
    logic       last;
    logic [3:0] bank;
    logic [2:0] slot;
    logic       line;
  } tag_t;

  logic [3:0]          bank;
  logic [2:0]          slot;
  logic                line;
  logic [2:0]          row;
  logic [ROW_BITS:0]   stored;                   // rows in the buffer
  logic [1:0]          in_flight;
  logic                issue;
  tag_t                tag_first;
  tag_t                tag_second;
  tag_t                tag_third;
  logic [63:0]         landing;
  logic [63:0]         buffer [ROWS];
  logic [ROW_BITS-1:0] write_pointer;
  logic [ROW_BITS-2:0] read_pointer;

  // JOB
  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
    end else if (issue & (row == 3'd7)) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      bank <= start_bank;
      slot <= start_slot;
      line <= start_line;
      row <= 3'd0;
    end else if (issue) begin
      row <= row + 3'd1;
    end
  end

  // READ ISSUE
  // A row is read only when the buffer has room for it and for every row
  // still on its way.
  assign issue = reading & (stored + (ROW_BITS + 1)'(in_flight) < (ROW_BITS + 1)'(ROWS));

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_first <= '0;
      tag_second <= '0;
      tag_third <= '0;
    end else begin
      tag_first <= '0;
      if (issue) begin
        tag_first.valid <= 1'b1;
        tag_first.last <= row == 3'd7;
        tag_first.bank <= bank;
        tag_first.slot <= slot;
        tag_first.line <= line;
      end else if (gather) begin
        tag_first.valid <= 1'b1;
        tag_first.gather <= 1'b1;
        tag_first.bank <= gather_bank;
      end
      tag_second <= tag_first;
      tag_third <= tag_second;
    end
  end

  always_ff @(posedge clk) begin
    if (issue)
      read_row <= {slot, line, row};
    else if (gather)
      read_row <= gather_row;
  end

  assign read_valid = tag_first.valid;
  assign read_bank = tag_first.bank;
  assign in_flight = 2'({1'b0, tag_first.valid} + {1'b0, tag_second.valid} + {1'b0, tag_third.valid});

  // LANDING
  always_comb begin
    landing = 64'd0;
    for (int k = 0; k < BANKS; k++)
      if (tag_third.bank == 4'(k))
        landing = read_data[k];
  end

  always_ff @(posedge clk) begin
    if (tag_third.valid & ~tag_third.gather)
      buffer[write_pointer] <= landing;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (tag_third.valid & ~tag_third.gather)
        write_pointer <= (write_pointer == ROW_BITS'(ROWS - 1)) ? '0 : write_pointer + 1'b1;
      if (beat_take)
        read_pointer <= (read_pointer == (ROW_BITS - 1)'(ROWS / 2 - 1)) ? '0 : read_pointer + 1'b1;
      stored <= stored + (ROW_BITS + 1)'(tag_third.valid & ~tag_third.gather) - (beat_take ? (ROW_BITS + 1)'(2) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_valid <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      gather_valid <= tag_third.valid & tag_third.gather;
      free_valid <= tag_third.valid & tag_third.last;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_third.valid & tag_third.gather)
      gather_data <= landing;
  end

  always_ff @(posedge clk) begin
    if (tag_third.valid & tag_third.last) begin
      free_bank <= tag_third.bank;
      free_slot <= tag_third.slot;
      free_line <= tag_third.line;
    end
  end

  // BEATS
  assign beat_ready = stored >= (ROW_BITS + 1)'(2);

  always_comb begin
    beat_data = 128'd0;
    for (int b = 0; b < ROWS / 2; b++)
      beat_data |= {128{read_pointer == (ROW_BITS - 1)'(b)}} & {buffer[2 * b + 1], buffer[2 * b]};
  end

  // CHECKS
  beat_underflow: assert property (@(posedge clk) disable iff (rst) !(beat_take && !beat_ready));
  buffer_overflow: assert property (@(posedge clk) disable iff (rst)
    !(tag_third.valid && !tag_third.gather && stored == (ROW_BITS + 1)'(ROWS) && !beat_take));
  gather_while_reading: assert property (@(posedge clk) disable iff (rst) !(gather && reading));

endmodule
