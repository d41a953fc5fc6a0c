// ============================================================================
// host_log.sv  Log frame assembly and swap acknowledgements
// ============================================================================

`default_nettype none

module host_log #(
  parameter int WAIT_CYCLES = 12500
) (
  input  logic         clk_eth_tx,
  input  logic         rst_eth_tx_n,
  input  logic         rst_ctrl_n,

  // Records from the log FIFO
  input  logic         record_valid,
  input  logic [127:0] record,
  output logic         record_ready,
  input  logic [31:0]  dropped,

  // Swap acknowledgements
  input  logic         ack_update,
  input  logic [98:0]  ack_status,

  // Stream control
  input  logic         start,
  input  logic         stop,
  input  logic [47:0]  start_mac,
  input  logic [31:0]  start_ip,
  input  logic [15:0]  start_port,
  output logic [31:0]  sequence_number,
  output logic         logging,

  // Transmitter
  output logic         frame_valid,
  output logic         frame_ack,
  output logic [6:0]   frame_count,
  output logic [31:0]  frame_dropped,
  output logic [47:0]  dest_mac,
  output logic [31:0]  dest_ip,
  output logic [15:0]  dest_port,
  input  logic         frame_take,
  input  logic         frame_done,
  input  logic [8:0]   read_address,
  output logic [31:0]  read_data
);

  localparam int RECORDS = 88;

  // ==========================================================================
  // Stream state
  // ==========================================================================
  always_ff @(posedge clk_eth_tx or negedge rst_eth_tx_n) begin
    if (!rst_eth_tx_n) begin
      logging   <= 1'b0;
      dest_mac  <= '0;
      dest_ip   <= '0;
      dest_port <= '0;
    end else if (start) begin
      logging   <= 1'b1;
      dest_mac  <= start_mac;
      dest_ip   <= start_ip;
      dest_port <= start_port;
    end else if (stop) begin
      logging <= 1'b0;
    end
  end

  // ==========================================================================
  // Record intake
  // ==========================================================================
  // A record is written as four words, bits 127:96 first. No record is
  // taken while the buffer is being sent or while the stream is off, so the
  // log FIFO ahead of the port fills and counts what it cannot take.
  //
  // The buffer is emptied only by frame_done, and its fill state resets
  // with clk_ctrl, not with clk_eth_tx. Records that a reset of clk_eth_tx
  // finds in the buffer, or in a frame that it cuts, are therefore sent in
  // the first frame after the next LOG_START instead of being lost
  // uncounted, because the log FIFO counts only the records it still holds.
  //
  // rst_ctrl_n is synchronized without a reset of its own, so the buffer
  // enters reset on a clk_eth_tx edge and the frame logic around it never
  // sees it cleared in mid-cycle. clk_eth_tx runs from the system PLL while
  // rst_ctrl_n is asserted, so the buffer is reset at power-on as well.
  logic buffer_rst_n;

  sync_bits #(.STAGES(3)) u_buffer_reset (
    .clk(clk_eth_tx), .rst_n(1'b1), .d(rst_ctrl_n), .q(buffer_rst_n)
  );

  logic [6:0]   count;
  logic         sending;
  logic         writing;
  logic [1:0]   write_word;
  logic [127:0] holding;
  logic [13:0]  timer;
  logic         expired;
  logic         sending_ack;

  // record_ready is registered from the state that the next cycle will
  // have, so it never reaches back into the log FIFO's read logic. It is
  // never high together with frame_valid, and no frame is offered in the
  // cycle of an accept. A record taken while the transmitter takes the
  // frame would otherwise lie behind the frame's count and be cleared with
  // the buffer at frame_done.
  logic accept;
  logic finishing;
  logic offer;

  assign accept    = record_valid & record_ready;
  assign finishing = writing & (write_word == 2'd3);

  always_ff @(posedge clk_eth_tx or negedge rst_eth_tx_n) begin
    if (!rst_eth_tx_n) record_ready <= 1'b0;
    else record_ready <= logging & ~stop & ~sending & ~frame_take & ~accept & ~offer &
                         (~writing | finishing) & (count + 7'(finishing) != 7'(RECORDS));
  end

  logic [31:0] memory_word;

  host_ram #(
    .ADDRESS_BITS (9)
  ) u_memory (
    .write_clk     (clk_eth_tx),
    .write         (writing),
    .write_address ({count, write_word}),
    .write_data    (holding[127:96]),
    .read_clk      (clk_eth_tx),
    .read_address  (read_address),
    .read_data     (memory_word)
  );

  always_ff @(posedge clk_eth_tx or negedge buffer_rst_n) begin
    if (!buffer_rst_n) begin
      count      <= '0;
      writing    <= 1'b0;
      write_word <= '0;
      holding    <= '0;
    end else begin
      if (accept) begin
        writing    <= 1'b1;
        write_word <= '0;
        holding    <= record;
      end else if (writing) begin
        holding    <= holding << 32;
        write_word <= write_word + 2'd1;
        if (write_word == 2'd3) begin
          writing <= 1'b0;
          count   <= count + 7'd1;
        end
      end

      if (frame_done && !sending_ack) count <= '0;
    end
  end

  always_ff @(posedge clk_eth_tx or negedge rst_eth_tx_n) begin
    if (!rst_eth_tx_n) begin
      timer   <= '0;
      expired <= 1'b0;
    end else begin
      // Wait of the first record. An acknowledgement frame leaves the
      // records in the buffer, so it must not restart their wait.
      if (count == '0 || (sending && !sending_ack)) begin
        timer   <= 14'(WAIT_CYCLES - 1);
        expired <= 1'b0;
      end else if (timer != '0) begin
        timer <= timer - 14'd1;
      end else begin
        expired <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Acknowledgements
  // ==========================================================================
  // An acknowledgement that arrives while the stream is off is dropped, as
  // no frame is built then.
  logic        ack_pending;
  logic [98:0] ack_waiting;
  logic [98:0] ack_sent;

  always_ff @(posedge clk_eth_tx or negedge rst_eth_tx_n) begin
    if (!rst_eth_tx_n) begin
      ack_pending <= 1'b0;
      ack_waiting <= '0;
      ack_sent    <= '0;
    end else begin
      if (frame_take && frame_ack) begin
        ack_pending <= 1'b0;
        ack_sent    <= ack_waiting;
      end
      if (ack_update && logging) begin
        ack_pending <= 1'b1;
        ack_waiting <= ack_status;
      end
    end
  end

  // ==========================================================================
  // Frames
  // ==========================================================================
  assign offer = logging & ~sending & ~frame_take & ~accept &
                 (ack_pending | (~writing & count != '0 & (count == 7'(RECORDS) | expired)));

  // frame_valid is registered. It can stay high for the cycle after a take,
  // when the transmitter has already left its idle state.
  always_ff @(posedge clk_eth_tx or negedge rst_eth_tx_n) begin
    if (!rst_eth_tx_n) frame_valid <= 1'b0;
    else frame_valid <= offer;
  end

  assign frame_ack   = ack_pending;
  assign frame_count   = ack_pending ? 7'd0 : count;
  assign frame_dropped = dropped;

  always_ff @(posedge clk_eth_tx or negedge rst_eth_tx_n) begin
    if (!rst_eth_tx_n) begin
      sequence_number <= '0;
      sending         <= 1'b0;
      sending_ack     <= 1'b0;
    end else begin
      if (frame_take) begin
        sequence_number <= sequence_number + 32'd1;
        sending         <= 1'b1;
        sending_ack     <= frame_ack;
      end
      if (frame_done) sending <= 1'b0;
    end
  end

  // The acknowledgement words are the bank status words: ACTIVE, PENDING and
  // SETTLING, SWAP_COUNT, SWAP_STREAM and SWAP_FRAME.
  logic [31:0] ack_word;

  always_comb begin
    unique case (read_address[1:0])
      2'd0:    ack_word = {22'd0, ack_sent[98], ack_sent[96], 7'd0, ack_sent[97]};
      2'd1:    ack_word = ack_sent[95:64];
      2'd2:    ack_word = ack_sent[63:32];
      default: ack_word = ack_sent[31:0];
    endcase
  end

  // The acknowledgement words are delayed as the RAM's read is.
  logic [1:0][31:0] ack_read;

  always_ff @(posedge clk_eth_tx) begin
    ack_read <= {ack_read[0], ack_word};
  end

  assign read_data = sending_ack ? ack_read[1] : memory_word;

endmodule

`default_nettype wire
