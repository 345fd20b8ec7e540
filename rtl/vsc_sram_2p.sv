// Two-port 128x64 SRAM with its MBIST access and test-mode output masking.
module vsc_sram_2p
  import vsc_test_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,           // 1 writes the bit
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,           // valid the cycle after re, held until the next re
  input  mbist_bus_t  mbist,
  output logic        mbist_fail
);

  localparam logic [63:0] ODD_BITS  = {32{2'b10}};
  localparam logic [63:0] EVEN_BITS = {32{2'b01}};

  logic [63:0] pattern;
  logic [63:0] expected;
  logic        macro_we;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic        macro_re;
  logic [6:0]  macro_raddr;
  logic [63:0] macro_rdata;

  // TEST PATTERNS
  assign pattern  = {64{mbist.value}} ^ ({64{mbist.checkerboard}} & (mbist.address[0] ? EVEN_BITS : ODD_BITS));
  assign expected = {64{mbist.compare_value}} ^ ({64{mbist.compare_checkerboard}} & (mbist.compare_odd ? EVEN_BITS : ODD_BITS));

  // MBIST MULTIPLEXERS
  assign macro_we    = mbist.active ? mbist.write : we;
  assign macro_waddr = mbist.active ? mbist.address : waddr;
  assign macro_wdata = mbist.active ? pattern : wdata;
  assign macro_wmask = mbist.active ? '1 : wmask;
  assign macro_re    = mbist.active ? mbist.read : re;
  assign macro_raddr = mbist.active ? mbist.address : raddr;

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (macro_we),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask),
    .rclk      (clk),
    .ren_in    (macro_re),
    .raddr_in  (macro_raddr),
    .rdata_out (macro_rdata)
  );

  // The comparator sees the masked data too, so no unknown reaches a scan flop.
  assign rdata = macro_rdata & {64{!test_mode}};

  // STICKY FAIL FLAG
  always_ff @(posedge clk) begin
    if (rst || mbist.clear) begin
      mbist_fail <= 1'b0;
    end else if (mbist.compare && rdata != expected) begin
      mbist_fail <= 1'b1;
    end
  end

endmodule
