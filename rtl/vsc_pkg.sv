// Constants, bin mapping and bank request type of the visibility-stream encoder core.
package vsc_pkg;

  // SIZES
  localparam int COLUMNS    = 16;
  localparam int BANKS      = 16;
  localparam int SLOTS      = 8;                 // slot positions in a bank SRAM
  localparam int LINE_WORDS = 16;
  localparam int RUN_CAP    = 8191;

  // PIPELINE
  // Edges from issue (E1) until a packer's stop request can hold the input
  // again: E1..E5, the bank stop flop and the input stop flop.
  localparam int QUIET_CYCLES = 6;

  // CODES
  localparam logic [3:0] CLASS_ZERO = 4'd13;
  localparam logic [3:0] CLASS_END  = 4'd14;

  // RECORDS
  localparam logic [31:0] CKPT_MAGIC = 32'h5653_4B50;

  // BIN MAPPING
  // Bin (c, r) is in bank (c mod 4) + 4 ((r + c div 4) mod 4), slot
  // (c div 4) + 4 (r div 4). This is the inverse.
  function automatic int bin_at(input int bank, input int slot);
    int column;
    int row;
    column = 4 * (slot % 4) + bank % 4;
    row = 4 * (slot / 4) + ((bank / 4 - slot % 4) % 4 + 4) % 4;
    return COLUMNS * row + column;
  endfunction

  // Slot positions of a bank are not contiguous below 128 bins, so a slot is
  // populated only when its bin lies inside the grid.
  function automatic bit slot_used(input int bank, input int slot, input int bin_count);
    return bin_at(bank, slot) < bin_count;
  endfunction

  // BANK REQUESTS
  typedef struct packed {
    logic       valid;
    logic       snapshot;                        // sync mark, not a line
    logic [2:0] slot;
    logic       line;                            // line of the bin's two in the bank
    logic [3:0] first;                           // first word not yet in memory
    logic [4:0] count;                           // words issued by this request
    logic [5:0] pending;                         // words before the sync mark not yet issued
  } bank_request_t;

endpackage
