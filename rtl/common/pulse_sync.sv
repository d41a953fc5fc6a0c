// ============================================================================
// pulse_sync.sv  Toggle pulse crossing between two clocks
// ============================================================================

`default_nettype none

module pulse_sync (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  // Unit reset
  // A reset of either side clears both toggles. Resetting one side alone
  // would leave the toggles unequal and give a spurious pulse.
  //
  // The source toggle is cleared a few destination clocks before the
  // destination enters reset, so no pulse is given while the source is
  // seen in reset. The toggle synchronizer is a stage longer than that of
  // the source's reset, so the cleared toggle never shows first.
  logic src_unit_rst_n;
  logic dst_unit_rst_n;
  logic dst_peer_reset;

  /* verilator lint_off PINCONNECTEMPTY */
  joint_reset u_joint (
    .a_clk       (src_clk),
    .a_rst_n     (src_rst_n),
    .a_request   (1'b0),
    .a_unit_rst_n(src_unit_rst_n),
    .a_peer_reset(),
    .b_clk       (dst_clk),
    .b_rst_n     (dst_rst_n),
    .b_request   (1'b0),
    .b_unit_rst_n(dst_unit_rst_n),
    .b_peer_reset(dst_peer_reset)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Source toggle
  logic src_toggle;

  always_ff @(posedge src_clk or negedge src_unit_rst_n) begin
    if (!src_unit_rst_n) src_toggle <= 1'b0;
    else if (src_pulse)  src_toggle <= ~src_toggle;
  end

  // Destination edge
  logic dst_toggle;
  logic dst_toggle_last;

  sync_bits #(.STAGES(3)) u_toggle_sync (
    .clk(dst_clk), .rst_n(dst_unit_rst_n), .d(src_toggle), .q(dst_toggle)
  );

  always_ff @(posedge dst_clk or negedge dst_unit_rst_n) begin
    if (!dst_unit_rst_n) dst_toggle_last <= 1'b0;
    else                 dst_toggle_last <= dst_toggle;
  end

  assign dst_pulse = (dst_toggle ^ dst_toggle_last) & ~dst_peer_reset;

endmodule

`default_nettype wire
