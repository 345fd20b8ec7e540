// Simulation model of the kit's single-port 64x256 SRAM.
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];
  int           number;

  initial begin
    for (int row = 0; row < 64; row++) begin
      memory[row] = '0;
    end
    rd_out = '0;
    number = vsc_sram_fault_pkg::macro_number($sformatf("%m"));
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      logic [255:0] word;
      word = memory[addr_in];
      if (vsc_sram_fault_pkg::faulty(number, int'(addr_in))) begin
        word[vsc_sram_fault_pkg::fault_bit] = vsc_sram_fault_pkg::fault_value;
      end
      rd_out <= word;
    end else if (ce_in !== 1'b0) begin
      for (int row = 0; row < 64; row++) begin
        memory[row] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule
