`timescale 1ns/1ps
module vsc_axi_checker
  import vsc_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         enable,

  input logic         awvalid,
  input logic         awready,
  input logic [39:0]  awaddr,
  input logic [7:0]   awlen,
  input logic [2:0]   awsize,
  input logic [1:0]   awburst,
  input logic         wvalid,
  input logic         wready,
  input logic [127:0] wdata,
  input logic [15:0]  wstrb,
  input logic         wlast,
  input logic         bvalid,
  input logic         bready,
  input logic         arvalid,
  input logic         arready,
  input logic [39:0]  araddr,
  input logic [7:0]   arlen,
  input logic [2:0]   arsize,
  input logic [1:0]   arburst,
  input logic         rvalid,
  input logic         rready
);

  logic         aw_waiting = 0;
  logic [39:0]  aw_held;
  logic         w_waiting = 0;
  logic [127:0] w_data_held;
  logic [15:0]  w_strb_held;
  logic         w_last_held;
  logic         ar_waiting = 0;
  logic [39:0]  ar_held;
  int           w_beat = 0;
  int           aw_total = 0;
  int           w_bursts = 0;
  bit           reset_seen = 0;

  function automatic bit valid_known();
    return !$isunknown({awvalid, wvalid, bready, arvalid, rready});
  endfunction

  // Handshake outputs are gated by the reset port itself, so they must fall
  // without waiting for a clock edge.
  always @(negedge rst_n) begin
    reset_seen = 1;
    #0.02;
    if (enable && {awvalid, wvalid, bready, arvalid, rready} !== 5'b0)
      fail($sformatf("AXI handshake outputs %b after core reset asserted", {awvalid, wvalid, bready, arvalid, rready}));
  end

  always @(posedge clk) begin
    if (enable) begin
      if (!valid_known())
        fail("AXI valid or ready output unknown");

      // constant burst form
      if (awlen !== 8'd3 || awsize !== 3'd4 || awburst !== 2'd1)
        fail($sformatf("AW burst form len %h size %h burst %h", awlen, awsize, awburst));
      if (arlen !== 8'd3 || arsize !== 3'd4 || arburst !== 2'd1)
        fail($sformatf("AR burst form len %h size %h burst %h", arlen, arsize, arburst));

      if (!rst_n) begin
        if ({awvalid, wvalid, bready, arvalid, rready} !== 5'b0)
          fail("AXI handshake output high during core reset");
      end else begin

        // stability while stalled
        if (aw_waiting && !reset_seen && (awvalid !== 1'b1 || awaddr !== aw_held))
          fail($sformatf("AW changed before it was taken (%h to %h, valid %b)", aw_held, awaddr, awvalid));
        if (w_waiting && !reset_seen && (wvalid !== 1'b1 || wdata !== w_data_held || wstrb !== w_strb_held || wlast !== w_last_held))
          fail("W changed before it was taken");
        if (ar_waiting && !reset_seen && (arvalid !== 1'b1 || araddr !== ar_held))
          fail($sformatf("AR changed before it was taken (%h to %h)", ar_held, araddr));

        // address checks
        if (awvalid === 1'b1 && ($isunknown(awaddr) || awaddr[5:0] !== 6'b0))
          fail($sformatf("AW address %h not aligned to 64 bytes", awaddr));
        if (arvalid === 1'b1 && ($isunknown(araddr) || araddr[5:0] !== 6'b0))
          fail($sformatf("AR address %h not aligned to 64 bytes", araddr));

        // write beats
        if (wvalid === 1'b1) begin
          for (int k = 0; k < 4; k++) begin
            if (wstrb[4*k +: 4] !== 4'h0 && wstrb[4*k +: 4] !== 4'hF)
              fail($sformatf("W strobe %h enables part of a word", wstrb));
            if (wstrb[4*k +: 4] === 4'hF && $isunknown(wdata[32*k +: 32]))
              fail("W data unknown in an enabled word");
          end
          if ($isunknown(wlast) || $isunknown(wstrb))
            fail("W last or strobe unknown");
        end
        if (awvalid === 1'b1 && awready === 1'b1)
          aw_total++;
        if (wvalid === 1'b1 && wready === 1'b1) begin
          if (wlast !== (w_beat == 3))
            fail($sformatf("WLAST %b on beat %0d", wlast, w_beat + 1));
          if (w_beat == 3) begin
            w_beat = 0;
            w_bursts++;
          end else begin
            w_beat++;
          end
        end
      end
    end

    if (!rst_n) begin
      w_beat = 0;
      aw_total = 0;
      w_bursts = 0;
      aw_waiting <= 0;
      w_waiting <= 0;
      ar_waiting <= 0;
    end else begin
      aw_waiting <= awvalid === 1'b1 && awready !== 1'b1;
      aw_held <= awaddr;
      w_waiting <= wvalid === 1'b1 && wready !== 1'b1;
      w_data_held <= wdata;
      w_strb_held <= wstrb;
      w_last_held <= wlast;
      ar_waiting <= arvalid === 1'b1 && arready !== 1'b1;
      ar_held <= araddr;
    end
    reset_seen = 0;
  end

endmodule
