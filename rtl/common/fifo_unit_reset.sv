// ============================================================================
// fifo_unit_reset.sv  Joint reset and running flags of a FIFO
// ============================================================================

`default_nettype none

module fifo_unit_reset (
  input  logic wr_clk,
  input  logic wr_rst_n,
  output logic wr_unit_rst_n,
  output logic wr_running,
  output logic wr_peer_running,

  input  logic rd_clk,
  input  logic rd_rst_n,
  output logic rd_unit_rst_n,
  output logic rd_running,
  output logic rd_peer_running
);

  // A reset of either side resets both, each on its own clock, and each side
  // opens its port only when the other side reports that it is running.
  // Until the later side enters reset, a pointer cleared by the other side
  // can show through its synchronizer a clock before the running flag
  // drops. A word fetched against it reaches the port a clock later still,
  // when the port is already closed.
  /* verilator lint_off PINCONNECTEMPTY */
  joint_reset u_joint (
    .a_clk       (wr_clk),
    .a_rst_n     (wr_rst_n),
    .a_request   (1'b0),
    .a_unit_rst_n(wr_unit_rst_n),
    .a_peer_reset(),
    .b_clk       (rd_clk),
    .b_rst_n     (rd_rst_n),
    .b_request   (1'b0),
    .b_unit_rst_n(rd_unit_rst_n),
    .b_peer_reset()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Running flags
  always_ff @(posedge wr_clk or negedge wr_unit_rst_n) begin
    if (!wr_unit_rst_n) wr_running <= 1'b0;
    else                wr_running <= 1'b1;
  end

  always_ff @(posedge rd_clk or negedge rd_unit_rst_n) begin
    if (!rd_unit_rst_n) rd_running <= 1'b0;
    else                rd_running <= 1'b1;
  end

  sync_bits u_wr_peer (.clk(wr_clk), .rst_n(wr_unit_rst_n), .d(rd_running), .q(wr_peer_running));
  sync_bits u_rd_peer (.clk(rd_clk), .rst_n(rd_unit_rst_n), .d(wr_running), .q(rd_peer_running));

endmodule

`default_nettype wire
