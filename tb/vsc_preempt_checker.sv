`timescale 1ns/1ps
module vsc_preempt_checker
  import vsc_tb_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic enable,
  input logic preempt_req,
  input logic preempt_ack
);

  logic request_before = 0;
  logic ack_before = 0;
  int   rises = 0;

  always @(negedge rst_n) begin
    #0.02;
    if (enable && preempt_ack !== 1'b0)
      fail("preempt_ack high after core reset asserted");
  end

  always @(posedge clk) begin
    if (enable) begin
      if ($isunknown(preempt_ack))
        fail("preempt_ack unknown");
      else if (!rst_n && preempt_ack)
        fail("preempt_ack high during core reset");
      else if (rst_n && preempt_ack && !ack_before) begin
        rises++;
        if (!request_before)
          fail("preempt_ack rose without a request");
      end else if (rst_n && !preempt_ack && ack_before && request_before)
        fail("preempt_ack fell while the request was still high");
    end
    request_before <= preempt_req;
    ack_before <= preempt_ack === 1'b1 && rst_n;
  end

endmodule
