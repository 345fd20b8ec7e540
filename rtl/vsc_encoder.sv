// Run encoder of one bin: keeps the run and registers the codes of each primitive (E4).
module vsc_encoder (
  input  logic        clk,                       // gated per bank group
  input  logic        rst,
  input  logic        clear,                     // pass start
  input  logic        flush_code,                // empty the code register before a state dump
  input  logic        load,
  input  logic        load_kind,
  input  logic [12:0] load_length,
  input  logic        valid,
  input  logic        covered,
  input  logic        sync,
  input  logic        end_of_pass,
  output logic [23:0] code,
  output logic [4:0]  code_length,
  output logic        code_pad,
  output logic        code_mark,
  output logic        kind,
  output logic [12:0] length
);

  localparam int RUN_CAP_LAST = vsc_pkg::RUN_CAP - 1;

  logic        same;
  logic        terminal;
  logic        capped;
  logic        emit;
  logic        second_close;
  logic [12:0] length_next;
  logic [12:0] closed;
  logic [12:0] leading;
  logic [12:0] tail_place;
  logic [3:0]  payload_bits;
  logic [3:0]  code_class;
  logic [11:0] payload;
  logic [7:0]  tail;
  logic [23:0] code_next;
  logic [4:0]  length_bits;

  // RUN UPDATE
  assign same = covered == kind;
  assign terminal = sync | end_of_pass;
  assign length_next = length + 13'd1;
  assign capped = same & (length == 13'(RUN_CAP_LAST));
  assign emit = ~same | terminal | capped;

  // The first code closes the old run on a change of kind, else the extended
  // one (a terminal close or the cap). A terminal primitive then has a second
  // run to close: the one-primitive run after a change (class 0), or the
  // empty run after the cap (class 13).
  assign closed = same ? length_next : length;
  assign second_close = terminal & (~same | capped);

  // LEADING ONE
  always_comb begin
    for (int i = 0; i < 13; i++) begin
      leading[i] = closed[i];
      for (int j = i + 1; j < 13; j++)
        leading[i] = leading[i] & ~closed[j];
    end
  end

  always_comb begin
    payload_bits = 4'd0;
    for (int i = 0; i < 13; i++)
      if (leading[i])
        payload_bits = 4'(i);
  end

  assign code_class = (closed == 13'd0) ? vsc_pkg::CLASS_ZERO : payload_bits;
  assign payload = closed[11:0] & ~leading[11:0];

  // CODE GROUP
  // The second close and the end mark follow the first code. A zero-length
  // run has no payload, so its tail goes where a class 0 tail would.
  always_comb begin
    if (second_close)
      tail = {end_of_pass ? vsc_pkg::CLASS_END : 4'd0, capped ? vsc_pkg::CLASS_ZERO : 4'd0};
    else
      tail = {4'd0, end_of_pass ? vsc_pkg::CLASS_END : 4'd0};
  end

  assign tail_place = (closed == 13'd0) ? 13'd1 : leading;

  always_comb begin
    code_next = {8'd0, payload, code_class};
    for (int p = 0; p < 13; p++)
      for (int i = 0; i < 8; i++)
        if (4 + p + i < 24)
          code_next[4 + p + i] = code_next[4 + p + i] | (tail_place[p] & tail[i]);
  end

  assign length_bits = 5'd4 + {1'b0, payload_bits} + (second_close ? 5'd4 : 5'd0)
                     + (end_of_pass ? 5'd4 : 5'd0);

  // STATE
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      kind <= 1'b0;
      length <= 13'd0;
    end else if (load) begin
      kind <= load_kind;
      length <= load_length;
    end else if (valid) begin
      if (terminal) begin
        kind <= 1'b0;
        length <= 13'd0;
      end else if (capped) begin
        kind <= ~kind;
        length <= 13'd0;
      end else if (same) begin
        length <= length_next;
      end else begin
        kind <= covered;
        length <= 13'd1;
      end
    end
  end

  // CODE REGISTER
  // The code bits are left unmasked when nothing is emitted, because the
  // packer ignores them at a zero length. They are cleared before a state
  // dump, which pushes the partial word through the same insert path.
  always_ff @(posedge clk) begin
    if (rst | clear | flush_code | load)
      code <= 24'd0;
    else if (valid)
      code <= code_next;
  end

  always_ff @(posedge clk) begin
    if (rst | clear | flush_code | load) begin
      code_length <= 5'd0;
      code_pad <= 1'b0;
      code_mark <= 1'b0;
    end else if (valid) begin
      code_length <= emit ? length_bits : 5'd0;
      code_pad <= terminal;
      code_mark <= sync & ~end_of_pass;
    end
  end

endmodule
