// ============================================================================
// handshake_sync.sv  Multi-bit value transfer by request and acknowledge
// ============================================================================

`default_nettype none

module handshake_sync #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_send,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_valid,
  output logic             dst_update
);

  // Unit reset
  // Both sides reset so that the request and acknowledge toggles always
  // restart equal. The side reset first clears its toggle a few clocks
  // before the other side enters reset. The other side takes no value and
  // accepts no send while it sees the first side in reset, and the toggle
  // synchronizers are a stage longer than those of the reset, so a cleared
  // toggle never shows first.
  logic src_unit_rst_n;
  logic src_peer_reset;
  logic dst_unit_rst_n;
  logic dst_peer_reset;

  joint_reset u_joint (
    .a_clk       (src_clk),
    .a_rst_n     (src_rst_n),
    .a_request   (1'b0),
    .a_unit_rst_n(src_unit_rst_n),
    .a_peer_reset(src_peer_reset),
    .b_clk       (dst_clk),
    .b_rst_n     (dst_rst_n),
    .b_request   (1'b0),
    .b_unit_rst_n(dst_unit_rst_n),
    .b_peer_reset(dst_peer_reset)
  );

  // Source capture
  logic             request;
  logic             acknowledge;
  logic [WIDTH-1:0] hold;

  assign src_busy = (request != acknowledge) | ~src_unit_rst_n | src_peer_reset;

  always_ff @(posedge src_clk or negedge src_unit_rst_n) begin
    if (!src_unit_rst_n) begin
      request <= 1'b0;
      hold    <= '0;
    end else if (src_send && !src_busy) begin
      request <= ~request;
      hold    <= src_data;
    end
  end

  // Destination load
  // hold is stable for two destination clocks before the synced request
  // toggles and until the acknowledge returns, so it is sampled here
  // without a synchronizer.
  logic dst_request;
  logic dst_request_last;
  logic dst_take;

  sync_bits #(.STAGES(3)) u_ack_sync (
    .clk(src_clk), .rst_n(src_unit_rst_n), .d(dst_request_last), .q(acknowledge)
  );
  sync_bits #(.STAGES(3)) u_req_sync (
    .clk(dst_clk), .rst_n(dst_unit_rst_n), .d(request), .q(dst_request)
  );

  assign dst_take = (dst_request ^ dst_request_last) & ~dst_peer_reset;

  always_ff @(posedge dst_clk or negedge dst_unit_rst_n) begin
    if (!dst_unit_rst_n) begin
      dst_request_last <= 1'b0;
      dst_data         <= '0;
      dst_valid        <= 1'b0;
      dst_update       <= 1'b0;
    end else begin
      dst_request_last <= dst_request;
      dst_update       <= dst_take;
      if (dst_take) begin
        dst_data  <= hold;
        dst_valid <= 1'b1;
      end
    end
  end

endmodule

`default_nettype wire
