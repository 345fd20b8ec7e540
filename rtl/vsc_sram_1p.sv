// Single-port SRAM (128x64 or 64x256) with its MBIST access and test-mode output masking.
module vsc_sram_1p
  import vsc_test_pkg::*;
#(
  parameter int WORDS = 128,
  parameter int WIDTH = 64
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_mode,
  input  logic                     ce,
  input  logic                     we,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [WIDTH-1:0]         wdata,
  output logic [WIDTH-1:0]         rdata,   // valid the cycle after a read (ce and not we)
  input  mbist_bus_t               mbist,
  output logic                     mbist_fail
);

  localparam int ADDRESS_BITS = $clog2(WORDS);
  localparam logic [WIDTH-1:0] ODD_BITS  = {(WIDTH/2){2'b10}};
  localparam logic [WIDTH-1:0] EVEN_BITS = {(WIDTH/2){2'b01}};

  logic                    in_range;
  logic                    compare_in_range;
  logic [WIDTH-1:0]        pattern;
  logic [WIDTH-1:0]        expected;
  logic                    macro_ce;
  logic                    macro_we;
  logic [ADDRESS_BITS-1:0] macro_addr;
  logic [WIDTH-1:0]        macro_wdata;
  logic [WIDTH-1:0]        macro_rdata;

  // A 64-word macro takes part only in the lower half of the MBIST address range.
  assign in_range         = WORDS > 64 || !mbist.address[6];
  assign compare_in_range = WORDS > 64 || !mbist.compare_upper;

  // TEST PATTERNS
  assign pattern  = {WIDTH{mbist.value}} ^ ({WIDTH{mbist.checkerboard}} & (mbist.address[0] ? EVEN_BITS : ODD_BITS));
  assign expected = {WIDTH{mbist.compare_value}} ^ ({WIDTH{mbist.compare_checkerboard}} & (mbist.compare_odd ? EVEN_BITS : ODD_BITS));

  // MBIST MULTIPLEXERS
  assign macro_ce    = mbist.active ? (mbist.read || mbist.write) && in_range : ce;
  assign macro_we    = mbist.active ? mbist.write : we;
  assign macro_addr  = mbist.active ? mbist.address[ADDRESS_BITS-1:0] : addr;
  assign macro_wdata = mbist.active ? pattern : wdata;

  if (WORDS == 64 && WIDTH == 256) begin : g_64x256
    fakeram7_64x256 u_macro (
      .clk     (clk),
      .ce_in   (macro_ce),
      .we_in   (macro_we),
      .addr_in (macro_addr),
      .wd_in   (macro_wdata),
      .rd_out  (macro_rdata)
    );
  end else begin : g_128x64
    fakeram7_128x64 u_macro (
      .clk     (clk),
      .ce_in   (macro_ce),
      .we_in   (macro_we),
      .addr_in (macro_addr),
      .wd_in   (macro_wdata),
      .rd_out  (macro_rdata)
    );
  end

  // The comparator sees the masked data too, so no unknown reaches a scan flop.
  assign rdata = macro_rdata & {WIDTH{!test_mode}};

  // STICKY FAIL FLAG
  always_ff @(posedge clk) begin
    if (rst || mbist.clear) begin
      mbist_fail <= 1'b0;
    end else if (mbist.compare && compare_in_range && rdata != expected) begin
      mbist_fail <= 1'b1;
    end
  end

endmodule
