// ============================================================================
// cdc_fifo.sv  Asynchronous FIFO with a unit reset
// ============================================================================

`default_nettype none

module cdc_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4,
  parameter bit LUTRAM     = 1'b1,
  parameter bit EARLY_WORD = 1'b0
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid
);

  localparam int A     = DEPTH_LOG2;
  localparam int DEPTH = 1 << A;

  function automatic logic [A:0] to_gray(input logic [A:0] value);
    return value ^ (value >> 1);
  endfunction

  // ==========================================================================
  // Unit reset
  // ==========================================================================
  logic wr_unit_rst_n;
  logic rd_unit_rst_n;
  logic wr_running;
  logic rd_running;
  logic wr_peer_running;
  logic rd_peer_running;

  fifo_unit_reset u_reset (
    .wr_clk          (wr_clk),
    .wr_rst_n        (wr_rst_n),
    .wr_unit_rst_n   (wr_unit_rst_n),
    .wr_running      (wr_running),
    .wr_peer_running (wr_peer_running),
    .rd_clk          (rd_clk),
    .rd_rst_n        (rd_rst_n),
    .rd_unit_rst_n   (rd_unit_rst_n),
    .rd_running      (rd_running),
    .rd_peer_running (rd_peer_running)
  );

  // ==========================================================================
  // Write side
  // ==========================================================================
  logic [A-1:0] wr_address;
  logic [A:0]   wr_binary_plus;
  logic [A:0]   wr_gray;
  logic [A:0]   wr_gray_plus;
  logic [A:0]   wr_rd_gray;
  logic [A:0]   rd_binary;
  logic [A:0]   rd_gray;
  logic [A:0]   rd_wr_gray;
  logic [A:0]   full_gray;
  logic         may_write;
  logic         room_now;
  logic         room_push;
  logic         push;

  // wr_ready is registered from the pointers after this clock's push. The
  // read pointer used is one clock old, which can only hold the port
  // closed one clock longer. The pointers after a push are kept beside the
  // pointers, so the room with and without a push is decided from flops
  // and the push only selects between the two. The running flags and the
  // Gray compare then stay out of the wr_ready loop.
  assign push      = wr_en & wr_ready;
  assign full_gray = {~wr_rd_gray[A:A-1], wr_rd_gray[A-2:0]};
  assign may_write = wr_running & wr_peer_running;
  assign room_now  = may_write & (wr_gray != full_gray);
  assign room_push = may_write & (wr_gray_plus != full_gray);

  always_ff @(posedge wr_clk or negedge wr_unit_rst_n) begin
    if (!wr_unit_rst_n) begin
      wr_address     <= '0;
      wr_binary_plus <= (A + 1)'(1);
      wr_gray        <= '0;
      wr_gray_plus   <= to_gray((A + 1)'(1));
      wr_ready       <= 1'b0;
    end else begin
      if (push) begin
        wr_address     <= wr_binary_plus[A-1:0];
        wr_binary_plus <= wr_binary_plus + 1'b1;
        wr_gray        <= wr_gray_plus;
        wr_gray_plus   <= to_gray(wr_binary_plus + 1'b1);
      end
      wr_ready <= push ? room_push : room_now;
    end
  end

  sync_bits #(.WIDTH(A + 1)) u_rd_gray_sync (
    .clk(wr_clk), .rst_n(wr_unit_rst_n), .d(rd_gray), .q(wr_rd_gray)
  );

  // ==========================================================================
  // Read side
  // ==========================================================================
  logic fetch;
  logic has_word;
  logic held;

  // With EARLY_WORD the pointer compare is registered, against the write
  // pointer as it stood a clock earlier, so a new word shows one clock later
  // and the read enable of a wide head register is one LUT after flops. A
  // word seen against a pointer that the other side has cleared is held
  // two clocks later, after the running flag has dropped.
  generate
    if (EARLY_WORD) begin : g_early_word
      logic [A:0] rd_gray_next;
      logic       word_seen;

      assign rd_gray_next = fetch ? to_gray(rd_binary + 1'b1) : rd_gray;
      assign has_word     = word_seen;

      always_ff @(posedge rd_clk or negedge rd_unit_rst_n) begin
        if (!rd_unit_rst_n) word_seen <= 1'b0;
        else word_seen <= rd_running & rd_peer_running & (rd_gray_next != rd_wr_gray);
      end
    end else begin : g_word
      assign has_word = rd_running & rd_peer_running & (rd_gray != rd_wr_gray);
    end
  endgenerate
  assign rd_valid = held & rd_peer_running;

  always_ff @(posedge rd_clk or negedge rd_unit_rst_n) begin
    if (!rd_unit_rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (fetch) begin
      rd_binary <= rd_binary + 1'b1;
      rd_gray   <= to_gray(rd_binary + 1'b1);
    end
  end

  sync_bits #(.WIDTH(A + 1)) u_wr_gray_sync (
    .clk(rd_clk), .rst_n(rd_unit_rst_n), .d(wr_gray), .q(rd_wr_gray)
  );

  // ==========================================================================
  // Storage and read stages
  // ==========================================================================
  // RAM read registers are left without reset so that they map into the
  // RAM cells.
  generate
    if (LUTRAM) begin : g_lutram
      (* ram_style = "distributed", no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

      assign fetch = has_word & (~held | rd_en);

      always_ff @(posedge wr_clk) begin
        if (push) memory[wr_address] <= wr_data;
      end

      always_ff @(posedge rd_clk) begin
        if (fetch) rd_data <= memory[rd_binary[A-1:0]];
      end

      always_ff @(posedge rd_clk or negedge rd_unit_rst_n) begin
        if (!rd_unit_rst_n) held <= 1'b0;
        else if (fetch)     held <= 1'b1;
        else if (rd_en)     held <= 1'b0;
      end
    end else begin : g_block
      // The EBR output is slow, so the head word is moved into a fabric
      // register before it is used.
      (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];
      logic [WIDTH-1:0] ram_word;
      logic             ram_valid;
      logic             ram_moves;

      assign ram_moves = ram_valid & (~held | rd_en);
      assign fetch     = has_word & (~ram_valid | ram_moves);

      always_ff @(posedge wr_clk) begin
        if (push) memory[wr_address] <= wr_data;
      end

      always_ff @(posedge rd_clk) begin
        if (fetch) ram_word <= memory[rd_binary[A-1:0]];
      end

      always_ff @(posedge rd_clk) begin
        if (ram_moves) rd_data <= ram_word;
      end

      always_ff @(posedge rd_clk or negedge rd_unit_rst_n) begin
        if (!rd_unit_rst_n) begin
          ram_valid <= 1'b0;
          held      <= 1'b0;
        end else begin
          ram_valid <= fetch | (ram_valid & ~ram_moves);
          held      <= ram_moves | (held & ~rd_en);
        end
      end
    end
  endgenerate

endmodule

`default_nettype wire
