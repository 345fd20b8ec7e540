`timescale 1ns/1ps
module vsc_tap_driver
  import vsc_tb_pkg::*;
(
  input  logic tck,
  input  logic trst_n,
  input  logic enable,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  typedef enum int {
    RESET, IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t state = RESET;

  initial begin
    tms = 1;
    tdi = 0;
  end

  function automatic tap_state_t next_state(tap_state_t current, logic mode);
    case (current)
      RESET:      return mode ? RESET : IDLE;
      IDLE:       return mode ? SELECT_DR : IDLE;
      SELECT_DR:  return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return mode ? SELECT_DR : IDLE;
      SELECT_IR:  return mode ? RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   return mode ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:  return mode ? SELECT_DR : IDLE;
      default:    return RESET;
    endcase
  endfunction

  // TDO is low outside the shift states and changes only on the falling edge.
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= RESET;
    end else begin
      if (enable && (state == SHIFT_DR || state == SHIFT_IR) && $isunknown(tdo))
        fail("tap_tdo unknown in a shift state");
      if (enable && state != SHIFT_DR && state != SHIFT_IR && tdo !== 1'b0)
        fail($sformatf("tap_tdo %b outside the shift states", tdo));
      state <= next_state(state, tms);
    end
  end

  always @(tdo)
    if (enable && trst_n && tck === 1'b1)
      fail("tap_tdo changed while tck was high");

  // STEPS
  // TMS and TDI change on the falling edge and TDO is taken on the rising
  // edge, so each step spans one whole TCK period.
  task automatic step(logic mode, logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic step_only(logic mode);
    logic ignored;
    step(mode, 1'b0, ignored);
  endtask

  // Five TMS ones reach Test-Logic-Reset from any state.
  task automatic reset_state();
    repeat (5)
      step_only(1'b1);
    step_only(1'b0);
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      step_only(1'b0);
  endtask

  // Run-Test/Idle to Run-Test/Idle through the shift state. With pause_after
  // set, the controller goes through Pause after that bit, and returns to
  // Shift, or to Update after the last bit. A length of 0 goes from Capture
  // straight to Exit1.
  task automatic shift(bit instruction, int length, logic [63:0] data_in, output logic [63:0] data_out,
                       input int pause_after = -1);
    logic out;
    data_out = '0;
    if (state == RESET)
      step_only(1'b0);
    step_only(1'b1);
    if (instruction)
      step_only(1'b1);
    step_only(1'b0);
    step_only(length == 0);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1 || i == pause_after, data_in[i], out);
      data_out[i] = out;
      if (i == pause_after) begin
        step_only(1'b0);
        step_only(1'b0);
        step_only(1'b0);
        step_only(1'b1);
        if (i != length - 1)
          step_only(1'b0);
      end
    end
    step_only(1'b1);
    step_only(1'b0);
  endtask

  task automatic shift_ir(logic [3:0] instruction, output logic [3:0] captured, input int pause_after = -1);
    logic [63:0] out;
    shift(1'b1, 4, 64'(instruction), out, pause_after);
    captured = out[3:0];
    if (captured !== IR_CAPTURE)
      fail($sformatf("Capture-IR gave %b", captured));
  endtask

  task automatic shift_dr(int length, logic [63:0] data_in, output logic [63:0] data_out,
                          input int pause_after = -1);
    shift(1'b0, length, data_in, data_out, pause_after);
  endtask

endmodule
