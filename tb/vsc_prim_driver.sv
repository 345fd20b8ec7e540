`timescale 1ns/1ps
module vsc_prim_driver
  import vsc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  output logic        prim_valid,
  input  logic        prim_ready,
  output logic [63:0] prim_data
);

  // SETTINGS
  int  gap_percent   = 0;                        // chance of an idle cycle before each primitive
  bit  hold          = 0;                        // offer nothing while set
  bit  keep_in_reset = 1;                        // keep offering while the core is in reset
  bit  accept_allowed = 0;                       // an acceptance now is an error when clear
  bit  check_index   = 1;
  logic [31:0] next_index = 0;

  // RECORD
  logic [63:0] queue[$];
  longint cycle = 0;
  int     accepted = 0;                       // transfers on the link
  int     taken = 0;                          // transfers with the expected index
  int     discarded = 0;
  int     syncs_taken = 0;
  longint first_accept_cycle = -1;
  longint last_accept_cycle = -1;
  logic [63:0] last_accepted;

  function automatic void push(logic [63:0] data);
    queue.push_back(data);
  endfunction

  function automatic void clear();
    queue.delete();
  endfunction

  function automatic int pending();
    return queue.size();
  endfunction

  function automatic void restart_measure();
    first_accept_cycle = -1;
    last_accept_cycle = -1;
  endfunction

  initial begin
    prim_valid = 0;
    prim_data = '0;
  end

  // Handshake outputs are gated by the reset port itself.
  always @(negedge rst_n) begin
    #0.02;
    if (enable && prim_ready !== 1'b0)
      fail($sformatf("prim_ready %b after core reset asserted", prim_ready));
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (enable) begin
      if ($isunknown(prim_ready))
        fail("prim_ready unknown");
      if (!rst_n && prim_ready !== 1'b0)
        fail("prim_ready high during core reset");
    end

    // acceptance
    if (prim_valid && prim_ready === 1'b1) begin
      if (!accept_allowed)
        fail($sformatf("primitive %h accepted while no pass may take it", prim_data));
      if (prim_data[31:0] === next_index) begin
        next_index = next_index + 1;
        taken++;
        if (prim_data[62] && !prim_data[63])
          syncs_taken++;
        if (prim_data[63])
          accept_allowed = 0;
      end else if (check_index) begin
        fail($sformatf("bench sent index %0d, expected %0d", prim_data[31:0], next_index));
      end else begin
        discarded++;
      end
      accepted++;
      last_accepted = prim_data;
      if (first_accept_cycle < 0)
        first_accept_cycle = cycle;
      last_accept_cycle = cycle;
      void'(queue.pop_front());
      prim_valid <= 0;
    end

    // offer
    if (hold || (!rst_n && !keep_in_reset) || queue.size() == 0) begin
      prim_valid <= 0;
    end else if (!(prim_valid && prim_ready !== 1'b1)) begin
      if (gap_percent == 0 || $urandom_range(99) >= gap_percent) begin
        prim_valid <= 1;
        prim_data <= queue[0];
      end else begin
        prim_valid <= 0;
      end
    end
  end

endmodule
