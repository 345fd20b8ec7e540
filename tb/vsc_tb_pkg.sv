`timescale 1ns/1ps
package vsc_tb_pkg;

  // REGISTER MAP
  localparam logic [7:0] REG_ID             = 8'h00;
  localparam logic [7:0] REG_STREAM_BASE_LO = 8'h01;
  localparam logic [7:0] REG_STREAM_BASE_HI = 8'h02;
  localparam logic [7:0] REG_BIN_STRIDE     = 8'h03;
  localparam logic [7:0] REG_SYNC_BASE_LO   = 8'h04;
  localparam logic [7:0] REG_SYNC_BASE_HI   = 8'h05;
  localparam logic [7:0] REG_CKPT_BASE_LO   = 8'h06;
  localparam logic [7:0] REG_CKPT_BASE_HI   = 8'h07;
  localparam logic [7:0] REG_WINDOW         = 8'h08;
  localparam logic [7:0] REG_COMMAND        = 8'h10;
  localparam logic [7:0] REG_STATUS         = 8'h11;
  localparam logic [7:0] REG_SYNC_COUNT     = 8'h12;
  localparam logic [7:0] REG_NEXT_INDEX     = 8'h13;

  localparam logic [31:0] COMMAND_START  = 32'd1;
  localparam logic [31:0] COMMAND_RESUME = 32'd2;

  // STATUS BITS
  localparam int ST_PASS_OPEN          = 0;
  localparam int ST_COMMAND_PENDING    = 1;
  localparam int ST_CHECKPOINT_WRITTEN = 2;
  localparam int ST_NOTHING_TO_RESUME  = 3;
  localparam int ST_COMMAND_DROPPED    = 4;
  localparam int ST_COMMAND_REFUSED    = 5;
  localparam int ST_AXI_ERROR          = 6;
  localparam int ST_INDEX_ERROR        = 7;
  localparam int ST_MBIST_BUSY         = 8;
  localparam int ST_PASS_DONE          = 9;
  localparam int ST_RESUME_ERROR       = 10;
  localparam int ST_PREEMPT_ACTIVE     = 11;
  localparam logic [31:0] STATUS_STICKY = 32'h0000_06F0;

  // TAP
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_START  = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE    = 32'h10A7_C001;
  localparam int          MACROS          = 20;

  // CHECKPOINT RECORD
  localparam logic [31:0] CKPT_MAGIC = 32'h5653_4B50;

  // ERROR COUNT
  int errors = 0;
  int error_print_limit = 40;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_print_limit)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors == error_print_limit)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.3f ns: %s", $realtime, message);
  endfunction

endpackage
