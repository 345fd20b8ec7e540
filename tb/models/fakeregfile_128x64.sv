// Simulation model of the kit's two-port 128x64 register file.
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];
  int          number;

  initial begin
    for (int row = 0; row < 128; row++) begin
      memory[row] = '0;
    end
    rdata_out = '0;
    number = vsc_sram_fault_pkg::macro_number($sformatf("%m"));
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (int row = 0; row < 128; row++) begin
        memory[row] <= 'x;
      end
    end
  end

  // READ PORT
  // A read of the row being written returns the old data.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in)) begin
      logic [63:0] word;
      word = memory[raddr_in];
      if (vsc_sram_fault_pkg::faulty(number, int'(raddr_in))) begin
        word[vsc_sram_fault_pkg::fault_bit] = vsc_sram_fault_pkg::fault_value;
      end
      rdata_out <= word;
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
