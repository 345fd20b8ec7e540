// Bank writer: collects the words of its bins in a two-port SRAM and requests their line issue.
module vsc_bank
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

  // Packer queues
  input  logic [SLOTS-1:0]         head_valid,
  input  logic [31:0]              head_word [SLOTS],
  input  logic [SLOTS-1:0]         head_mark,
  input  logic [SLOTS-1:0]         packer_stop,
  output logic [SLOTS-1:0]         pop,

  // Control
  input  logic                     clear,        // pass start
  input  logic                     flush,        // issue partial lines
  input  logic                     rewind,       // write positions to 0 before a state dump
  input  logic                     restore,
  input  logic [2:0]               restore_slot,
  input  logic [4:0]               restore_position,

  // Requests to the arbiter
  output bank_request_t            request,
  input  logic                     request_accept,
  input  logic                     free,
  input  logic [2:0]               free_slot,
  input  logic                     free_line,

  // Read port, driven by the arbiter
  input  logic                     read_enable,
  input  logic [6:0]               read_row,
  output logic [63:0]              read_data,

  // Status
  output logic                     stop,
  output logic                     empty,
  output logic                     idle
);

  // SLOT STATE
  logic [4:0] position      [SLOTS];             // next write, word mod 32
  logic [4:0] issue_position[SLOTS];             // first word not yet accepted for issue
  logic [4:0] mark_position [SLOTS];             // word after the sync mark
  logic [SLOTS-1:0] full;                        // writer has reached the start of the issue line
  logic [1:0] reading       [SLOTS];             // line issued, not yet read out
  logic [SLOTS-1:0] marked;                      // sync mark waits for its snapshot
  logic [SLOTS-1:0] used;
  logic [SLOTS-1:0] eligible;
  logic [SLOTS-1:0] line_ready;
  logic [SLOTS-1:0] stored;
  logic [SLOTS-1:0] quiet_slot;

  // WRITER
  logic [2:0]  pointer;
  logic [SLOTS-1:0] above_pointer;
  logic [SLOTS-1:0] pick;
  logic        picked;
  logic [2:0]  pick_slot;
  logic [31:0] pick_word;
  logic        pick_mark;
  logic        write_valid;
  logic [6:0]  write_row;
  logic        write_upper;
  logic [31:0] write_word;
  logic        read_pending;
  logic [63:0] sram_rdata;

  // REQUEST CHOICE
  logic [SLOTS-1:0] snapshot_candidate;
  logic [SLOTS-1:0] line_candidate;
  logic             choose_snapshot;
  logic [2:0]       choose_slot;
  logic             chosen;
  bank_request_t    request_next;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    if (slot_used(BANK, s, BINS)) begin : g_used
      logic write;
      logic accepted;
      logic [4:0] position_next;

      assign used[s] = 1'b1;
      assign write = pop[s];
      assign accepted = request_accept & ~request.snapshot & (request.slot == 3'(s));
      assign position_next = position[s] + 5'd1;

      always_ff @(posedge clk) begin
        if (rst | clear) begin
          position[s] <= 5'd0;
          issue_position[s] <= 5'd0;
          full[s] <= 1'b0;
        end else if (restore & (restore_slot == 3'(s))) begin
          position[s] <= restore_position;
          issue_position[s] <= restore_position;
          full[s] <= 1'b0;
        end else if (rewind) begin
          position[s] <= 5'd0;
          issue_position[s] <= 5'd0;
          full[s] <= 1'b0;
        end else begin
          if (write)
            position[s] <= position_next;
          if (accepted)
            issue_position[s] <= issue_position[s] + request.count;
          full[s] <= ~accepted & (full[s] | (write & (position_next == {issue_position[s][4], 4'd0})));
        end
      end

      // Each line of a bin is read out whole, so a line in use blocks the
      // writer until the engine has read its last row.
      always_ff @(posedge clk) begin
        if (rst | clear | restore)
          reading[s] <= 2'b00;
        else
          for (int l = 0; l < 2; l++)
            if (accepted & (request.line == 1'(l)))
              reading[s][l] <= 1'b1;
            else if (free & (free_slot == 3'(s)) & (free_line == 1'(l)))
              reading[s][l] <= 1'b0;
      end

      always_ff @(posedge clk) begin
        if (rst | clear | restore)
          marked[s] <= 1'b0;
        else if (write & pick_mark)
          marked[s] <= 1'b1;
        else if (request_accept & request.snapshot & (request.slot == 3'(s)))
          marked[s] <= 1'b0;
      end

      always_ff @(posedge clk) begin
        if (write & pick_mark)
          mark_position[s] <= position_next;
      end

      // After a resume or a flush the first unissued word can lie inside a
      // line. The writer stops at the start of that line rather than at the
      // word, so that a line never holds words of two laps. The unissued
      // words then reach the end of their line once the write position is
      // in the other line, or when the writer has stopped.
      assign line_ready[s] = (position[s][4] ^ issue_position[s][4]) | full[s];
      assign stored[s] = (position[s] != issue_position[s]) | full[s];
      assign eligible[s] = head_valid[s] & ~full[s] & ~reading[s][position[s][4]] & ~(head_mark[s] & marked[s]);
      assign quiet_slot[s] = ~stored[s] & (reading[s] == 2'b00) & ~marked[s] & ~head_valid[s];

      marked_overrun: assert property (@(posedge clk) disable iff (rst)
        !(write && pick_mark && marked[s]));
      room_overrun: assert property (@(posedge clk) disable iff (rst)
        !(write && (full[s] || reading[s][position[s][4]])));
    end else begin : g_unused
      assign used[s] = 1'b0;
      assign position[s] = 5'd0;
      assign issue_position[s] = 5'd0;
      assign mark_position[s] = 5'd0;
      assign full[s] = 1'b0;
      assign reading[s] = 2'b00;
      assign marked[s] = 1'b0;
      assign line_ready[s] = 1'b0;
      assign stored[s] = 1'b0;
      assign eligible[s] = 1'b0;
      assign quiet_slot[s] = 1'b1;
    end
  end

  // WRITE ARBITRATION
  // Round robin from the slot after the last one served.
  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      above_pointer[s] = 3'(s) >= pointer;
  end

  always_comb begin
    logic [SLOTS-1:0] upper;
    logic             found;
    upper = eligible & above_pointer;
    pick = '0;
    found = 1'b0;
    for (int s = 0; s < SLOTS; s++)
      if (upper[s] & ~found) begin
        pick[s] = 1'b1;
        found = 1'b1;
      end
    for (int s = 0; s < SLOTS; s++)
      if (eligible[s] & ~found) begin
        pick[s] = 1'b1;
        found = 1'b1;
      end
  end

  assign pop = pick;
  assign picked = pick != '0;

  always_comb begin
    pick_slot = 3'd0;
    pick_word = 32'd0;
    pick_mark = 1'b0;
    for (int s = 0; s < SLOTS; s++)
      if (pick[s]) begin
        pick_slot = 3'(s);
        pick_word = head_word[s];
        pick_mark = head_mark[s];
      end
  end

  always_ff @(posedge clk) begin
    if (rst | clear)
      pointer <= 3'd0;
    else if (picked)
      pointer <= pick_slot + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      write_valid <= 1'b0;
    else
      write_valid <= picked;
  end

  // The write and read registers load only with a transfer, so each has
  // its own clock gate.
  logic write_clk;
  logic read_clk;

  vsc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (picked),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  vsc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row <= {pick_slot, position[pick_slot][4:1]};
    write_upper <= position[pick_slot][0];
    write_word <= pick_word;
  end

  // SRAM
  vsc_sram_2p u_sram (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (test_mode),
    .we         (write_valid),
    .waddr      (write_row),
    .wdata      ({write_word, write_word}),
    .wmask      (write_upper ? {32'hFFFF_FFFF, 32'd0} : {32'd0, 32'hFFFF_FFFF}),
    .re         (read_enable),
    .raddr      (read_row),
    .rdata      (sram_rdata),
    .mbist      (mbist),
    .mbist_fail (mbist_fail)
  );

  always_ff @(posedge clk) begin
    if (rst)
      read_pending <= 1'b0;
    else
      read_pending <= read_enable;
  end

  always_ff @(posedge read_clk) begin
    read_data <= sram_rdata;
  end

  // REQUESTS
  // A sync mark goes first. A bin with a mark waiting issues no line, so no
  // line can move its live offset between the mark and the snapshot.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      snapshot_candidate[s] = marked[s];
      line_candidate[s] = ~marked[s] & (flush ? stored[s] : line_ready[s]);
    end
  end

  // Lines are offered round the slots, from the one after the last line taken.
  // Lowest slot first kept the older lines of the high slots waiting while the
  // low slots' newer lines went out, and with both lines of every bin full the
  // W channel then ran dry. The turn is kept as a mask so that no compare sits
  // in the choice.
  logic [SLOTS-1:0] in_turn;                     // slots after the last line taken

  always_ff @(posedge clk) begin
    if (rst | clear)
      in_turn <= '1;
    else if (request_accept & ~request.snapshot)
      for (int s = 0; s < SLOTS; s++)
        in_turn[s] <= 3'(s) > request.slot;
  end

  always_comb begin
    logic found;
    choose_snapshot = 1'b0;
    choose_slot = 3'd0;
    found = 1'b0;
    for (int s = 0; s < SLOTS; s++)
      if (snapshot_candidate[s] & ~found) begin
        found = 1'b1;
        choose_snapshot = 1'b1;
        choose_slot = 3'(s);
      end
    for (int s = 0; s < SLOTS; s++)
      if (line_candidate[s] & in_turn[s] & ~found) begin
        found = 1'b1;
        choose_slot = 3'(s);
      end
    for (int s = 0; s < SLOTS; s++)
      if (line_candidate[s] & ~found) begin
        found = 1'b1;
        choose_slot = 3'(s);
      end
    chosen = found;
  end

  // Counts are formed once, for the chosen slot. The words before a mark
  // are never all issued before its snapshot, so an equal position means 32.
  always_comb begin
    logic [4:0] first;
    logic [4:0] last;
    logic [4:0] ahead;
    first = issue_position[choose_slot];
    last = position[choose_slot];
    ahead = mark_position[choose_slot] - first;
    request_next = '0;
    request_next.valid = chosen;
    request_next.snapshot = choose_snapshot;
    request_next.slot = choose_slot;
    request_next.line = first[4];
    request_next.first = first[3:0];
    request_next.count = line_ready[choose_slot] ? 5'd16 - {1'b0, first[3:0]} : {1'b0, last[3:0] - first[3:0]};
    request_next.pending = {ahead == 5'd0, ahead};
  end

  // A request is held until the arbiter takes it, because the accept arrives
  // a cycle later and the bank updates its counts from the held fields. The
  // register is then empty for one cycle, so the next choice sees those counts.
  always_ff @(posedge clk) begin
    if (rst | clear | request_accept)
      request <= '0;
    else if (!request.valid)
      request <= request_next;
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      stop <= 1'b1;
      empty <= 1'b0;
      idle <= 1'b0;
    end else begin
      stop <= |(packer_stop & used);
      empty <= ~|(head_valid & used);
      idle <= (&quiet_slot) & ~write_valid & ~request.valid & ~picked;
    end
  end

endmodule
