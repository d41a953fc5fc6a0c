// ============================================================================
// host_sram_write.sv  Schedule words to the SRAM host write port
// ============================================================================

`default_nettype none

module host_sram_write (
  // Transmit domain
  input  logic        clk_eth_tx,
  input  logic        rst_eth_tx_n,
  input  logic        write_valid,
  input  logic [19:0] write_address,
  input  logic [35:0] write_data,
  input  logic        write_last,
  output logic        write_ready,
  output logic        write_done,
  output logic        path_up,

  // SRAM domain
  input  logic        clk_sram,
  input  logic        rst_sram_n,
  output logic        sram_write_req,
  output logic [19:0] sram_write_addr,
  output logic [35:0] sram_write_data,
  input  logic        sram_write_ack
);

  // ==========================================================================
  // Entry queue
  // ==========================================================================
  // Two registered entries in front of the FIFO keep its write logic apart
  // from the pipeline, and write_ready is registered from their count. The
  // entries are dropped while the SRAM side is down, because the request is
  // then written again from its first event, and a stale last word would
  // end it early.
  logic [1:0][56:0] entries;
  logic [1:0]       count;
  logic             head;
  logic             tail;
  logic             push;
  logic             fifo_ready;
  logic             fifo_write;

  assign push = write_valid & write_ready;

  always_ff @(posedge clk_eth_tx or negedge rst_eth_tx_n) begin
    if (!rst_eth_tx_n) begin
      count       <= '0;
      head        <= 1'b0;
      tail        <= 1'b0;
      write_ready <= 1'b0;
      fifo_write  <= 1'b0;
    end else begin
      if (push) tail <= ~tail;
      if (fifo_write && fifo_ready) head <= ~head;
      count       <= count + {1'b0, push} - {1'b0, fifo_write & fifo_ready};
      write_ready <= count + {1'b0, push} - {1'b0, fifo_write & fifo_ready} != 2'd2;
      fifo_write  <= count + {1'b0, push} - {1'b0, fifo_write & fifo_ready} != 2'd0;
      if (!path_up) begin
        count      <= '0;
        head       <= tail;
        fifo_write <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_eth_tx) begin
    if (push) entries[tail] <= {write_last, write_address, write_data};
  end

  // ==========================================================================
  // Write FIFO
  // ==========================================================================
  logic [56:0] fifo_head;
  logic        head_valid;
  logic        head_taken;

  host_write_fifo #(
    .WIDTH      (57),
    .DEPTH_LOG2 (4)
  ) u_fifo (
    .wr_clk   (clk_eth_tx),
    .wr_rst_n (rst_eth_tx_n),
    .wr_en    (fifo_write),
    .wr_data  (entries[head]),
    .wr_ready (fifo_ready),
    .rd_clk   (clk_sram),
    .rd_rst_n (rst_sram_n),
    .rd_en    (head_taken),
    .rd_data  (fifo_head),
    .rd_valid (head_valid)
  );

  // ==========================================================================
  // Controller port
  // ==========================================================================
  // The controller acknowledges a write in the clock after it issues it,
  // and issues none in that clock, so the head is popped before it could
  // be written again.
  assign sram_write_req  = head_valid;
  assign sram_write_addr = fifo_head[55:36];
  assign sram_write_data = fifo_head[35:0];
  assign head_taken      = head_valid & sram_write_ack;

  // ==========================================================================
  // Completion
  // ==========================================================================
  // One pulse per request, because the next request starts only after it.
  logic done_pulse;

  pulse_sync u_done (
    .src_clk   (clk_sram),
    .src_rst_n (rst_sram_n),
    .src_pulse (head_taken & fifo_head[56]),
    .dst_clk   (clk_eth_tx),
    .dst_rst_n (rst_eth_tx_n),
    .dst_pulse (done_pulse)
  );

  always_ff @(posedge clk_eth_tx or negedge rst_eth_tx_n) begin
    if (!rst_eth_tx_n) write_done <= 1'b0;
    else               write_done <= done_pulse;
  end

  // ==========================================================================
  // SRAM side state
  // ==========================================================================
  // path_up falls within three clocks of a clk_sram reset, which loses the
  // words in the FIFO, and rises once that side runs again.
  logic sram_running;

  always_ff @(posedge clk_sram or negedge rst_sram_n) begin
    if (!rst_sram_n) sram_running <= 1'b0;
    else             sram_running <= 1'b1;
  end

  sync_bits u_path_sync (.clk(clk_eth_tx), .rst_n(rst_eth_tx_n), .d(sram_running), .q(path_up));

endmodule

`default_nettype wire
