// Reset control for one end of a handshake between two clock domains.
module vsc_handshake_reset (
  input  logic clk,
  input  logic rst,                // own domain, synchronous
  input  logic foreign_rst_n,      // other domain's reset after its synchronizer
  input  logic peer_live,          // from the other end
  input  logic peer_request,
  input  logic peer_acknowledge,
  output logic live,
  output logic request,
  output logic acknowledge,
  output logic hold                // keeps this end's registers in reset
);

  logic foreign_ready;
  logic peer_live_seen;
  logic peer_request_seen;
  logic peer_acknowledge_seen;
  logic hard_reset;

  // FOREIGN RESET AND PEER SIGNALS
  vsc_sync u_foreign_reset_sync (
    .clk (clk),
    .rst (rst),
    .d   (foreign_rst_n),
    .q   (foreign_ready)
  );

  vsc_sync u_live_sync (
    .clk (clk),
    .rst (rst),
    .d   (peer_live),
    .q   (peer_live_seen)
  );

  vsc_sync u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (peer_request),
    .q   (peer_request_seen)
  );

  vsc_sync u_acknowledge_sync (
    .clk (clk),
    .rst (rst),
    .d   (peer_acknowledge),
    .q   (peer_acknowledge_seen)
  );

  // Either domain in reset clears this end. The foreign reset arrives through its
  // synchronizer, so every register of the end clears on the same edge.
  assign hard_reset = rst || !foreign_ready;

  // RESTART
  // After a reset the end asks the other end to clear, with a four-phase
  // request and acknowledge, and only then goes live. An acknowledge still high
  // from an earlier request is waited out first.
  always_ff @(posedge clk) begin
    if (hard_reset) begin
      request <= 1'b0;
      live    <= 1'b0;
    end else if (!live && !request && !peer_acknowledge_seen) begin
      request <= 1'b1;
    end else if (request && peer_acknowledge_seen) begin
      request <= 1'b0;
      live    <= 1'b1;
    end
  end

  // Live falls on the first edge of any reset, together with the end's toggles.
  // The other end sees it through two stages and its toggles through four, so a
  // cleared toggle always reaches a held end, even after a reset too short for
  // the foreign reset synchronizer to see.
  always_ff @(posedge clk) begin
    if (hard_reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= peer_request_seen && !peer_live_seen;
    end
  end

  assign hold = hard_reset || !live || !peer_live_seen;

endmodule
