// IEEE 1149.1 test access port with IDCODE, BYPASS and the MBIST registers.
module vsc_tap
  import vsc_test_pkg::*;
(
  input  logic              tck,
  input  logic              trst_n,
  input  logic              test_mode,
  input  logic              tms,
  input  logic              tdi,
  output logic              tdo,                // changes on the falling edge

  // HANDSHAKE WITH THE MBIST CONTROLLER
  input  logic              core_rst_sync_n,    // core reset after its synchronizer
  output logic              tap_rst_sync_n,
  output logic              tap_live,
  output logic              tap_request,
  output logic              tap_acknowledge,
  input  logic              core_live,
  input  logic              core_request,
  input  logic              core_acknowledge,
  output logic              start_toggle,
  input  logic              busy,
  input  logic              done,
  input  logic              refused,
  input  logic [MACROS-1:0] fail                // taken only once done is seen
);

  localparam logic [31:0] IDCODE_VALUE = 32'h10A7_C001;

  localparam logic [3:0] INSTRUCTION_IDCODE       = 4'b0001;
  localparam logic [3:0] INSTRUCTION_MBIST_START  = 4'b1000;
  localparam logic [3:0] INSTRUCTION_MBIST_STATUS = 4'b1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t next_state;
  logic [3:0] instruction_shift;
  logic [3:0] instruction;
  logic [31:0] data_shift;
  logic [31:0] data_shifted;
  logic [31:0] data_capture;

  // CONTROLLER
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= '0;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0101;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // DATA REGISTERS
  // One shift register serves every data register. TDI enters at the top bit of
  // the selected register, and TDO always leaves from bit 0.
  logic [MACROS-1:0] fail_held;
  logic              busy_seen;
  logic              done_seen;
  logic              refused_seen;
  logic              busy_shown;
  logic              done_shown;

  always_comb begin
    case (instruction)
      INSTRUCTION_IDCODE:       data_capture = IDCODE_VALUE;
      INSTRUCTION_MBIST_STATUS: data_capture = {8'b0, fail_held & {MACROS{done_shown}}, 1'b0, refused_seen, done_shown, busy_shown};
      default:                  data_capture = '0;
    endcase
  end

  always_comb begin
    data_shifted = {1'b0, data_shift[31:1]};
    case (instruction)
      INSTRUCTION_IDCODE:       data_shifted[31] = tdi;
      INSTRUCTION_MBIST_STATUS: data_shifted[23] = tdi;
      default:                  data_shifted[0]  = tdi;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      data_shift <= data_capture;
    end else if (state == SHIFT_DR) begin
      data_shift <= data_shifted;
    end
  end

  // TEST DATA OUT
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // MBIST HANDSHAKE
  // This end runs on a synchronous reset of its own, so its registers are scan
  // flops like those of the core end.
  logic tap_rst;
  logic tap_hold;

  vsc_reset_sync u_reset_sync (
    .clk       (tck),
    .rst_n_in  (trst_n),
    .test_mode (test_mode),
    .rst_n_out (tap_rst_sync_n)
  );

  assign tap_rst = !tap_rst_sync_n;

  vsc_handshake_reset u_tap_link (
    .clk              (tck),
    .rst              (tap_rst),
    .foreign_rst_n    (core_rst_sync_n),
    .peer_live        (core_live),
    .peer_request     (core_request),
    .peer_acknowledge (core_acknowledge),
    .live             (tap_live),
    .request          (tap_request),
    .acknowledge      (tap_acknowledge),
    .hold             (tap_hold)
  );

  // A start is dropped while busy is shown. At a slow core clock a start that
  // reaches the core just after done would otherwise leave the old result
  // showing after the start until the core answers.
  logic start_taken;

  assign start_taken = state == UPDATE_DR && instruction == INSTRUCTION_MBIST_START && data_shift[0] && !busy_shown;

  always_ff @(posedge tck) begin
    if (tap_hold) begin
      start_toggle <= 1'b0;
    end else if (start_taken) begin
      start_toggle <= !start_toggle;
    end
  end

  // MBIST RESULTS
  logic done_seen_before;

  vsc_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk (tck),
    .rst (tap_hold),
    .d   ({refused, done, busy}),
    .q   ({refused_seen, done_seen, busy_seen})
  );

  always_ff @(posedge tck) begin
    if (tap_hold) begin
      done_seen_before <= 1'b0;
    end else begin
      done_seen_before <= done_seen;
    end
  end

  // STATUS KNOWN
  // The status synchronizers read 0 during the handshake hold and on the first
  // edge after it, whatever the controller is doing. Busy is shown as 1 until
  // they have refilled, so that a TAP reset in mid-run cannot read as no run.
  logic status_filling;
  logic status_known;

  always_ff @(posedge tck) begin
    if (tap_hold) begin
      status_filling <= 1'b0;
      status_known   <= 1'b0;
    end else begin
      status_filling <= 1'b1;
      status_known   <= status_filling;
    end
  end

  assign busy_shown = busy_seen || !status_known;

  // STATUS SHOWN
  // A core reset clears done and the fail bits together, but only done has a
  // synchronizer. Done is therefore shown only once a done sample taken one
  // TCK after the edge that loaded fail_held still reads 1, so the fail bits
  // were stable when they were taken.
  logic done_checked;
  logic done_confirmed;
  logic start_pending;

  always_ff @(posedge tck) begin
    if (tap_hold) begin
      done_checked   <= 1'b0;
      done_confirmed <= 1'b0;
    end else begin
      done_checked   <= done_seen && done_seen_before;
      done_confirmed <= done_seen && done_checked;
    end
  end

  // The previous result stays hidden from a start until the core's answer has
  // been seen, because at a slow core clock that answer can reach the TAP after
  // the first capture of MBIST_STATUS.
  always_ff @(posedge tck) begin
    if (tap_hold) begin
      start_pending <= 1'b0;
    end else if (start_taken) begin
      start_pending <= 1'b1;
    end else if ((busy_seen || refused_seen) && !done_seen) begin
      start_pending <= 1'b0;
    end
  end

  assign done_shown = done_seen && done_confirmed && !start_pending;

  // The fail bits are taken once, when done is first seen. They have been stable
  // since done rose and stay so until the next start, which only this TAP can ask
  // for, or a core reset.
  always_ff @(posedge tck) begin
    if (tap_hold || !done_seen) begin
      fail_held <= '0;
    end else if (!done_seen_before) begin
      fail_held <= fail;
    end
  end

endmodule
