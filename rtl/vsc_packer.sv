// Packer of one bin: inserts codes into the partial word and queues completed words (E5).
module vsc_packer (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst,
  input  logic        clear,                     // pass start
  input  logic        load,
  input  logic [31:0] load_partial,
  input  logic [4:0]  load_fill,
  input  logic        code_valid,
  input  logic [23:0] code,
  input  logic [4:0]  code_length,
  input  logic        code_pad,
  input  logic        code_mark,
  input  logic        dump,                      // queue the partial word and the run state
  input  logic        state_kind,
  input  logic [12:0] state_length,
  input  logic        pop,
  output logic [31:0] head_word,
  output logic        head_mark,
  output logic        head_valid,
  output logic        stop
);

  logic [31:0] partial;
  logic [4:0]  fill;
  logic [31:0] second_word;
  logic        second_mark;
  logic [1:0]  level;

  logic [5:0]  total;
  logic        complete;
  logic        insert;
  logic [63:0] shifted;
  logic [31:0] current;
  logic [31:0] overflow;
  logic        push_one;
  logic        push_two;
  logic [1:0]  kept;
  logic [31:0] state_word;
  logic [31:0] second_queued;
  logic        second_queued_mark;

  logic        partial_clk;
  logic        head_clk;
  logic        second_clk;
  logic        head_load;
  logic        second_load;

  // INSERT
  // The code group is shifted to the fill. Its low 32 bits join the partial
  // word and the rest starts the next word. The bits of the partial word at
  // and above the fill are always zero.
  assign total = {1'b0, fill} + {1'b0, code_length};
  assign complete = total[5];
  assign insert = code_valid & (code_length != 5'd0);
  assign shifted = {40'd0, code} << fill;
  assign current = partial | shifted[31:0];
  assign overflow = shifted[63:32];

  // CLOCK GATES
  // The partial word and the two queue entries load rarely, so each has its
  // own gate in place of a hold multiplexer on every bit.
  vsc_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (rst | clear | load | insert),
    .test_enable (test_enable),
    .gated_clk   (partial_clk)
  );

  vsc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  vsc_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (test_enable),
    .gated_clk   (second_clk)
  );

  // PARTIAL WORD
  always_ff @(posedge partial_clk) begin
    if (rst | clear) begin
      partial <= 32'd0;
      fill <= 5'd0;
    end else if (load) begin
      partial <= load_partial;
      fill <= load_fill;
    end else begin
      if (code_pad) begin
        partial <= 32'd0;
        fill <= 5'd0;
      end else begin
        partial <= complete ? overflow : current;
        fill <= total[4:0];
      end
    end
  end

  // OUTPUT QUEUE
  // Two entries, head first. A sync or end of pass can complete two words,
  // and the input stage issues those only into empty queues.
  assign state_word = {13'd0, state_kind, state_length, fill};
  assign push_one = dump | (insert & (complete | code_pad));
  assign push_two = dump | (insert & code_pad & complete & (total[4:0] != 5'd0));
  assign kept = level - {1'b0, pop};
  assign second_word = dump ? state_word : overflow;
  assign second_mark = code_mark & ~dump;

  assign head_load = (pop & level[1]) | (push_one & (kept == 2'd0));
  assign second_load = (push_one & (kept == 2'd1)) | (push_two & (kept == 2'd0));

  always_ff @(posedge head_clk) begin
    if (pop & level[1]) begin
      head_word <= second_queued;
      head_mark <= second_queued_mark;
    end else begin
      head_word <= current;
      head_mark <= code_mark & ~push_two & ~dump;
    end
  end

  always_ff @(posedge second_clk) begin
    if (kept == 2'd1) begin
      second_queued <= current;
      second_queued_mark <= code_mark & ~dump;
    end else begin
      second_queued <= second_word;
      second_queued_mark <= second_mark;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear)
      level <= 2'd0;
    else
      level <= kept + {1'b0, push_one} + {1'b0, push_two};
  end

  assign head_valid = level != 2'd0;

  // STOP REQUEST
  // Seven primitives can still land after the input sees this request, which
  // add at most 12 + 4*7 bits. A queue with one word and a fill of 16 or more
  // could then need two more entries.
  assign stop = level[1] | (level[0] & fill[4]);

  // CHECKS
  queue_overflow: assert property (@(posedge clk) disable iff (rst)
    {1'b0, kept} + {2'b0, push_one} + {2'b0, push_two} <= 3'd2);
  queue_underflow: assert property (@(posedge clk) disable iff (rst)
    !(pop && level == 2'd0));
  dump_into_busy_queue: assert property (@(posedge clk) disable iff (rst)
    !(dump && level != 2'd0));

endmodule
