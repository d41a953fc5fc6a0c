// ============================================================================
// host_request_fifo.sv  Two-frame request FIFO from receive to transmit
// ============================================================================

`default_nettype none

module host_request_fifo (
  // Receive side
  input  logic        clk_eth_rx,
  output logic [3:0]  free_slots,
  input  logic        commit,
  input  logic [1:0]  commit_slot,
  input  logic        store_write,
  input  logic [10:0] store_address,
  input  logic [31:0] store_data,

  // Transmit side
  input  logic        clk_eth_tx,
  input  logic        rst_eth_tx_n,
  output logic        request_valid,
  output logic [1:0]  request_slot,
  input  logic        request_pop,
  input  logic [10:0] read_address,
  output logic [31:0] read_data,
  input  logic        release_valid,
  input  logic [1:0]  release_slot
);

  // ==========================================================================
  // Slot memory
  // ==========================================================================
  // Each slot holds one frame, written in clk_eth_rx and read in
  // clk_eth_tx. A slot is written only while it is free on the receive
  // side, so the two ports never meet on one slot. Four slots give the two
  // frames of the FIFO and the requests that D and X hold.
  host_ram #(
    .ADDRESS_BITS (11)
  ) u_memory (
    .write_clk     (clk_eth_rx),
    .write         (store_write),
    .write_address (store_address),
    .write_data    (store_data),
    .read_clk      (clk_eth_tx),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // ==========================================================================
  // Slot state
  // ==========================================================================
  // Every slot has one toggle bit per domain. The receive side flips
  // claimed at the commit of a frame into the slot and the transmit side
  // flips released when the pipeline has read it, so a slot is busy while
  // the two bits differ. Neither bit is cleared by a reset of clk_eth_rx
  // alone, and both are cleared by a reset of clk_eth_tx, so the slots are
  // free again in the first cycle after either reset without a handshake.
  // Commits are at least a minimum frame apart, far longer than the
  // synchronizer, so the transmit side sees them one at a time and in order.
  logic       slot_rst_n;
  logic [3:0] claimed;
  logic [3:0] released;
  logic [3:0] released_rx;

  reset_sync u_slot_reset (.clk(clk_eth_rx), .arst_n(rst_eth_tx_n), .rst_n(slot_rst_n));

  always_ff @(posedge clk_eth_rx or negedge slot_rst_n) begin
    if (!slot_rst_n)  claimed <= '0;
    else if (commit)  claimed[commit_slot] <= ~claimed[commit_slot];
  end

  sync_bits #(.WIDTH(4)) u_released_sync (
    .clk(clk_eth_rx), .rst_n(slot_rst_n), .d(released), .q(released_rx)
  );

  assign free_slots = ~(claimed ^ released_rx);

  // ==========================================================================
  // Committed frames in arrival order
  // ==========================================================================
  logic [3:0]      claimed_tx;
  logic [3:0]      seen;
  logic [3:0]      arrived;
  logic            arrival;
  logic [1:0]      arrival_slot;
  logic [3:0][1:0] queue;
  logic [2:0]      queued;
  logic            pop;

  sync_bits #(.WIDTH(4)) u_claimed_sync (
    .clk(clk_eth_tx), .rst_n(rst_eth_tx_n), .d(claimed), .q(claimed_tx)
  );

  assign arrived = claimed_tx ^ seen;
  assign arrival = |arrived;

  always_comb begin
    arrival_slot = 2'd0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (arrived[slot]) arrival_slot = 2'(slot);
    end
  end

  assign pop          = request_pop & request_valid;
  assign request_slot = queue[0];

  // request_valid is queued != 0 kept in its own flop, because it gates the
  // loads of the whole request in the pipeline.
  always_ff @(posedge clk_eth_tx or negedge rst_eth_tx_n) begin
    if (!rst_eth_tx_n) begin
      seen          <= '0;
      released      <= '0;
      queue         <= '0;
      queued        <= '0;
      request_valid <= 1'b0;
    end else begin
      if (arrival) seen[arrival_slot] <= ~seen[arrival_slot];
      if (release_valid) released[release_slot] <= ~released[release_slot];

      // Queue shift and append
      if (pop) queue <= {2'd0, queue[3:1]};
      if (arrival) queue[2'(queued - 3'(pop))] <= arrival_slot;
      queued        <= queued + 3'(arrival) - 3'(pop);
      request_valid <= queued + 3'(arrival) - 3'(pop) != 3'd0;
    end
  end

endmodule

`default_nettype wire
