`timescale 1ns/1ps
module vsc_response_checker
  import vsc_tb_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        enable,
  input logic        awvalid,
  input logic        awready,
  input logic [39:0] awaddr,
  input logic        wvalid,
  input logic        wready,
  input logic        wlast,
  input logic        bvalid,
  input logic        bready,
  input logic        preempt_ack
);

  // Bursts are numbered in AW order, which is also their W and B order. All
  // counts are of transfers at earlier edges, so a transfer at the current
  // edge is not yet known to the design.
  int aw_done = 0;
  int w_done = 0;                                // W bursts with their last beat taken
  int w_beat = 0;
  int responses = 0;
  int peak = 0;                                  // most bursts waiting for a response

  // CHECKPOINT RECORD
  bit          record_armed = 0;
  logic [39:0] record_low = '0;
  logic [39:0] record_high = '0;
  int          record_bursts = 0;                // bursts of one record
  int          record_first = -1;                // number of the first record burst
  int          record_answered = 0;
  bit          record_early = 0;

  logic [39:0] burst_address [int];
  int          w_start_responses [int];          // responses when the burst's first beat was offered
  bit          ack_before = 0;

  function automatic void arm_record(logic [39:0] low, logic [39:0] high, int bursts);
    record_armed = 1;
    record_low = low;
    record_high = high;
    record_bursts = bursts;
    record_first = -1;
    record_answered = 0;
    record_early = 0;
  endfunction

  function automatic void disarm_record();
    record_armed = 0;
  endfunction

  function automatic int outstanding();
    return aw_done - responses;
  endfunction

  function automatic bit in_record(logic [39:0] address);
    return record_armed && address >= record_low && address < record_high;
  endfunction

  // The first line of the record may be offered, on AW or W, only when every
  // earlier burst has its response.
  function automatic void record_start(int burst, int answered, string channel);
    if (record_first >= 0)
      return;
    record_first = burst;
    if (answered < burst) begin
      record_early = 1;
      fail($sformatf("checkpoint record %s offered with %0d of %0d earlier bursts unanswered",
                     channel, burst - answered, burst));
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      responses = aw_done;
      w_done = aw_done;
      w_beat = 0;
      burst_address.delete();
      w_start_responses.delete();
      ack_before = 0;
    end else if (enable) begin

      // write address
      if (awvalid === 1'b1) begin
        if (in_record(awaddr))
          record_start(aw_done, responses, "AW");
        if (w_start_responses.exists(aw_done) && in_record(awaddr))
          record_start(aw_done, w_start_responses[aw_done], "W");
      end

      // write data before or after its address
      if (wvalid === 1'b1 && w_beat == 0 && !w_start_responses.exists(w_done)) begin
        w_start_responses[w_done] = responses;
        if (burst_address.exists(w_done) && in_record(burst_address[w_done]))
          record_start(w_done, responses, "W");
      end

      // acknowledge after the record's last response
      if (preempt_ack === 1'b1 && !ack_before && record_armed) begin
        if (record_answered != record_bursts || responses != aw_done)
          fail($sformatf("preempt_ack with %0d of %0d record bursts answered and %0d bursts unanswered",
                         record_answered, record_bursts, aw_done - responses));
      end
      ack_before = preempt_ack === 1'b1;

      // A response belongs to the oldest burst whose address and last beat
      // have both been taken.
      if (bvalid === 1'b1 && bready === 1'b1) begin
        if (responses >= aw_done || responses >= w_done)
          fail($sformatf("write response %0d before its burst (%0d AW, %0d W bursts taken)",
                         responses, aw_done, w_done));
        else if (burst_address.exists(responses) && in_record(burst_address[responses]))
          record_answered++;
        burst_address.delete(responses);
        w_start_responses.delete(responses);
        responses++;
      end

      if (awvalid === 1'b1 && awready === 1'b1) begin
        burst_address[aw_done] = awaddr;
        aw_done++;
      end
      if (wvalid === 1'b1 && wready === 1'b1) begin
        if (wlast === 1'b1) begin
          w_done++;
          w_beat = 0;
        end else begin
          w_beat++;
        end
      end
      if (aw_done - responses > peak)
        peak = aw_done - responses;
    end
  end

endmodule
