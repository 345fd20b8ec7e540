// Scan decompressor and compactor for 32 chains on four scan ports, with a bypass.
module vsc_scan_codec (
  input  logic        test_mode,
  input  logic        test_bypass,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  output logic [31:0] chain_si,      // to the chain heads
  input  logic [31:0] chain_so       // from the chain tails
);

  // SPREADER
  // The eight odd subsets of the four inputs, one for each chain of a group of eight
  logic [7:0] spread;

  assign spread[0] = scan_in[0];
  assign spread[1] = scan_in[1];
  assign spread[2] = scan_in[2];
  assign spread[3] = scan_in[3];
  assign spread[4] = scan_in[0] ^ scan_in[1] ^ scan_in[2];
  assign spread[5] = scan_in[0] ^ scan_in[1] ^ scan_in[3];
  assign spread[6] = scan_in[0] ^ scan_in[2] ^ scan_in[3];
  assign spread[7] = scan_in[1] ^ scan_in[2] ^ scan_in[3];

  // CHAIN HEADS
  for (genvar chain = 0; chain < 32; chain++) begin : g_head
    if (chain % 8 == 0) begin : g_first
      assign chain_si[chain] = test_bypass ? scan_in[chain / 8] : spread[0];
    end else begin : g_next
      assign chain_si[chain] = test_bypass ? chain_so[chain - 1] : spread[chain % 8];
    end
  end

  // COMPACTOR AND OUTPUTS
  logic [3:0] compacted;
  logic [3:0] bypassed;

  for (genvar port = 0; port < 4; port++) begin : g_port
    assign compacted[port] = ^chain_so[8 * port +: 8];
    assign bypassed[port]  = chain_so[8 * port + 7];
  end

  assign scan_out = test_mode ? (test_bypass ? bypassed : compacted) : 4'b0;

endmodule
