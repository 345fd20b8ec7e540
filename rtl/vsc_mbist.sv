// March C- memory BIST controller for all 20 SRAMs at core speed.
module vsc_mbist
  import vsc_test_pkg::*;
(
  input  logic              clk,
  input  logic              rst,                // core reset, synchronous

  // HANDSHAKE WITH THE TAP
  input  logic              tap_rst_sync_n,     // TAP reset after its synchronizer
  input  logic              tap_live,
  input  logic              tap_request,
  input  logic              tap_acknowledge,
  output logic              core_live,
  output logic              core_request,
  output logic              core_acknowledge,
  input  logic              start_toggle,       // one change for every start request
  output logic              busy,
  output logic              done,
  output logic              refused,
  output logic [MACROS-1:0] fail,               // stable while done is high

  // CORE
  input  logic              pass_busy,          // pass open, resume or preemption
  output logic              mbist_busy,

  // SRAM WRAPPERS
  output mbist_bus_t        mbist,
  input  logic [MACROS-1:0] mbist_fail
);

  // START REQUESTS
  logic core_hold;
  logic start_arrived;
  logic start_seen;
  logic start_request;
  logic starting;

  vsc_handshake_reset u_core_link (
    .clk              (clk),
    .rst              (rst),
    .foreign_rst_n    (tap_rst_sync_n),
    .peer_live        (tap_live),
    .peer_request     (tap_request),
    .peer_acknowledge (tap_acknowledge),
    .live             (core_live),
    .request          (core_request),
    .acknowledge      (core_acknowledge),
    .hold             (core_hold)
  );

  // Two stages more than the foreign reset, so a toggle cleared by a TAP reset is
  // always masked by that reset.
  vsc_sync #(
    .STAGES (4)
  ) u_start_sync (
    .clk (clk),
    .rst (core_hold),
    .d   (start_toggle),
    .q   (start_arrived)
  );

  always_ff @(posedge clk) begin
    if (core_hold) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= start_arrived;
    end
  end

  assign start_request = start_arrived != start_seen && !core_hold;
  assign starting      = start_request && !busy && !pass_busy;

  // A START or RESUME in the cycle of an MBIST start is refused, because the core
  // sees the start here before busy rises.
  assign mbist_busy = busy || starting;

  // SEQUENCE STATE
  logic       running;
  logic [1:0] drain;                       // cycles until the last compare has landed
  logic       background;                  // 0 solid, 1 checkerboard
  logic [2:0] element;
  logic [6:0] address;
  logic       second;                      // write half of a read-write element
  logic       clear_flags;

  logic       paired;
  logic       down;
  logic       last_address;
  logic       write_now;
  logic       value;

  // March C-: up w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; up r0
  assign paired       = element >= 3'd1 && element <= 3'd4;
  assign down         = element == 3'd3 || element == 3'd4;
  assign last_address = down ? address == 7'd0 : address == 7'd127;
  assign write_now    = element == 3'd0 || second;

  always_comb begin
    case (element)
      3'd1, 3'd3: value = second;
      3'd2, 3'd4: value = !second;
      default:    value = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running     <= 1'b0;
      drain       <= '0;
      background  <= 1'b0;
      element     <= '0;
      address     <= '0;
      second      <= 1'b0;
      clear_flags <= 1'b0;
    end else if (starting) begin
      running     <= 1'b1;
      background  <= 1'b0;
      element     <= '0;
      address     <= '0;
      second      <= 1'b0;
      clear_flags <= 1'b1;
    end else if (running) begin
      clear_flags <= 1'b0;
      if (paired && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!last_address) begin
          address <= down ? address - 7'd1 : address + 7'd1;
        end else if (element != 3'd5) begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? 7'd127 : 7'd0;
        end else if (!background) begin
          background <= 1'b1;
          element    <= '0;
          address    <= '0;
        end else begin
          running <= 1'b0;
          drain   <= 2'd2;
        end
      end
    end else if (drain != 2'd0) begin
      drain <= drain - 2'd1;
    end
  end

  // BROADCAST BUS
  logic compare;
  logic compare_checkerboard;
  logic compare_value;
  logic compare_odd;
  logic compare_upper;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare <= 1'b0;
    end else begin
      compare <= running && !write_now;
    end
  end

  always_ff @(posedge clk) begin
    compare_checkerboard <= background;
    compare_value        <= value;
    compare_odd          <= address[0];
    compare_upper        <= address[6];
  end

  assign mbist = '{
    active:               running,
    clear:                clear_flags,
    write:                running && write_now,
    read:                 running && !write_now,
    address:              address,
    checkerboard:         background,
    value:                value,
    compare:              compare,
    compare_checkerboard: compare_checkerboard,
    compare_value:        compare_value,
    compare_odd:          compare_odd,
    compare_upper:        compare_upper
  };

  // RESULTS
  always_ff @(posedge clk) begin
    if (rst) begin
      busy    <= 1'b0;
      done    <= 1'b0;
      refused <= 1'b0;
      fail    <= '0;
    end else if (start_request && !busy) begin
      busy    <= !pass_busy;
      done    <= 1'b0;
      refused <= pass_busy;
      fail    <= '0;
    end else if (drain == 2'd1) begin
      busy <= 1'b0;
      done <= 1'b1;
      fail <= mbist_fail;
    end
  end

endmodule
