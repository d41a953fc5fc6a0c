// ============================================================================
// joint_reset.sv  Unit reset of two clock sides by handshake
// ============================================================================

`default_nettype none

module joint_reset (
  input  logic a_clk,
  input  logic a_rst_n,
  input  logic a_request,
  output logic a_unit_rst_n,
  output logic a_peer_reset,

  input  logic b_clk,
  input  logic b_rst_n,
  input  logic b_request,
  output logic b_unit_rst_n,
  output logic b_peer_reset
);

  // Each side's unit reset changes only on its own clock edges, or at once
  // with that side's domain reset, so that logic outside the unit never
  // sees a unit flop cleared in mid-cycle by the other clock. A side that
  // starts a reset holds it until the peer has copied the hold back, and
  // the peer leaves reset only after it has seen the hold drop. Both sides
  // are therefore in reset together at some point of every unit reset, and
  // neither leaves before the other has entered.
  //
  // A hold is not raised again until the peer's copy of the last one has
  // dropped, so an acknowledge is never taken from an earlier hold. A
  // request in that time is kept in again, which holds the unit reset.
  //
  // a_rst_n and b_rst_n must be domain resets released on their own clock.
  // peer_reset is the peer's hold as seen on this side.
  logic a_hold;
  logic a_done;
  logic a_again;
  logic a_peer_ack;
  logic b_hold;
  logic b_done;
  logic b_again;
  logic b_peer_ack;

  // ==========================================================================
  // Side A
  // ==========================================================================
  sync_bits u_a_hold_sync (.clk(a_clk), .rst_n(a_rst_n), .d(b_hold),       .q(a_peer_reset));
  sync_bits u_a_ack_sync  (.clk(a_clk), .rst_n(a_rst_n), .d(b_peer_reset), .q(a_peer_ack));

  always_ff @(posedge a_clk or negedge a_rst_n) begin
    if (!a_rst_n) begin
      a_hold  <= 1'b1;
      a_done  <= 1'b0;
      a_again <= 1'b0;
    end else if (a_hold) begin
      if (a_peer_ack && !a_request) begin
        a_hold <= 1'b0;
        a_done <= 1'b1;
      end
    end else if (a_done) begin
      a_again <= a_again | a_request;
      if (!a_peer_ack) begin
        a_done  <= 1'b0;
        a_again <= 1'b0;
        a_hold  <= a_request | a_again;
      end
    end else begin
      a_hold <= a_request;
    end
  end

  always_ff @(posedge a_clk or negedge a_rst_n) begin
    if (!a_rst_n) a_unit_rst_n <= 1'b0;
    else          a_unit_rst_n <= ~(a_request | a_hold | a_again | a_peer_reset);
  end

  // ==========================================================================
  // Side B
  // ==========================================================================
  sync_bits u_b_hold_sync (.clk(b_clk), .rst_n(b_rst_n), .d(a_hold),       .q(b_peer_reset));
  sync_bits u_b_ack_sync  (.clk(b_clk), .rst_n(b_rst_n), .d(a_peer_reset), .q(b_peer_ack));

  always_ff @(posedge b_clk or negedge b_rst_n) begin
    if (!b_rst_n) begin
      b_hold  <= 1'b1;
      b_done  <= 1'b0;
      b_again <= 1'b0;
    end else if (b_hold) begin
      if (b_peer_ack && !b_request) begin
        b_hold <= 1'b0;
        b_done <= 1'b1;
      end
    end else if (b_done) begin
      b_again <= b_again | b_request;
      if (!b_peer_ack) begin
        b_done  <= 1'b0;
        b_again <= 1'b0;
        b_hold  <= b_request | b_again;
      end
    end else begin
      b_hold <= b_request;
    end
  end

  always_ff @(posedge b_clk or negedge b_rst_n) begin
    if (!b_rst_n) b_unit_rst_n <= 1'b0;
    else          b_unit_rst_n <= ~(b_request | b_hold | b_again | b_peer_reset);
  end

endmodule

`default_nettype wire
