`timescale 1ns/1ps
module vsc_ring_driver
  import vsc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  node_id,
  input  logic        enable,
  output logic        in_valid,
  output logic [47:0] in_data,
  input  logic        out_valid,
  input  logic [47:0] out_data
);

  // PACKET FIELDS
  function automatic logic [47:0] packet(logic [5:0] node, logic response, logic write,
                                         logic [7:0] address, logic [31:0] data);
    return {node, response, write, address, data};
  endfunction

  function automatic logic [47:0] answer(logic [47:0] request, logic [31:0] data);
    return {request[47:42], 1'b1, request[40:32], data};
  endfunction

  // STATE
  logic [47:0] send_queue[$];
  logic [47:0] answers[$];
  logic        previous_valid = 0;
  logic [47:0] previous_data;
  int          up_cycles = 0;                  // ring edges since the reset port was released
  int          settle_cycles = 2;              // edges after release before every packet must pass
  int          received = 0;
  bit          busy = 0;
  int          timeout_cycles = 64;
  longint      cycle = 0;

  initial begin
    in_valid = 0;
    in_data = '0;
  end

  always @(negedge rst_n) begin
    #0.02;
    if (enable && out_valid !== 1'b0)
      fail("ring_out_valid high after ring reset asserted");
  end

  // Every packet leaves one ring cycle after it arrives. A request for this
  // node leaves as its answer, and every other packet leaves unchanged.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (enable) begin
      if ($isunknown(out_valid))
        fail("ring_out_valid unknown");
      if (!rst_n) begin
        if (out_valid !== 1'b0)
          fail("ring_out_valid high during ring reset");
      end else if (out_valid === 1'b1) begin
        received++;
        if (!previous_valid) begin
          fail($sformatf("ring packet %h leaves with none arriving", out_data));
        end else if (!previous_data[41] && previous_data[47:42] == node_id) begin
          if (out_data[47:32] !== {previous_data[47:42], 1'b1, previous_data[40:32]})
            fail($sformatf("ring answer %h to request %h", out_data, previous_data));
          else if (previous_data[40] && out_data[31:0] !== previous_data[31:0])
            fail($sformatf("ring write answer %h to request %h", out_data, previous_data));
          answers.push_back(out_data);
        end else if (out_data !== previous_data) begin
          fail($sformatf("ring packet %h passed as %h", previous_data, out_data));
        end
      end else if (previous_valid && up_cycles > settle_cycles) begin
        fail($sformatf("ring packet %h lost", previous_data));
      end
    end

    up_cycles = rst_n ? up_cycles + 1 : 0;
    previous_valid = in_valid && rst_n;
    previous_data = in_data;
    if (send_queue.size() > 0) begin
      in_valid <= 1;
      in_data <= send_queue.pop_front();
    end else begin
      in_valid <= 0;
      in_data <= 48'({$urandom, $urandom});
    end
  end

  // TRANSACTIONS
  task automatic send(logic [47:0] data);
    send_queue.push_back(data);
  endtask

  task automatic access(logic write, logic [7:0] address, logic [31:0] data, output logic [31:0] result);
    logic [47:0] request = packet(node_id, 1'b0, write, address, data);
    int waited = 0;
    while (busy)
      @(posedge clk);
    busy = 1;
    answers.delete();
    send(request);
    result = 'x;
    while (waited < timeout_cycles) begin
      @(posedge clk);
      waited++;
      if (answers.size() > 0) begin
        logic [47:0] reply = answers.pop_front();
        if (reply[40:32] == request[40:32]) begin
          result = reply[31:0];
          break;
        end
      end
    end
    if (waited >= timeout_cycles)
      fail($sformatf("no ring answer to %s of register %h", write ? "write" : "read", address));
    busy = 0;
  endtask

  task automatic read(logic [7:0] address, output logic [31:0] data);
    access(1'b0, address, '0, data);
  endtask

  task automatic write(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

endmodule
