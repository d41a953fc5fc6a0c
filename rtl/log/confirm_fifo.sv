// ============================================================================
// confirm_fifo.sv  Confirmation FIFO with a short gear-side write path
// ============================================================================

`default_nettype none

module confirm_fifo #(
  parameter int WIDTH      = 36,
  parameter int DEPTH_LOG2 = 9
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

  function automatic logic [A:0] to_binary(input logic [A:0] gray);
    logic [A:0] value;
    for (int i = 0; i <= A; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  // The write side converts the synchronized read pointer in two registered
  // steps, so that synthesis cannot share the conversion into one XOR chain
  // of A gates: first the XOR of each Gray bit with the three above it, then
  // the XOR of every fourth of those sums. Together they give to_binary.
  function automatic logic [A:0] gray_sums(input logic [A:0] gray);
    logic [A:0] sums;
    for (int i = 0; i <= A; i++) begin
      sums[i] = 1'b0;
      for (int j = i; j <= A && j < i + 4; j++) sums[i] ^= gray[j];
    end
    return sums;
  endfunction

  function automatic logic [A:0] sums_binary(input logic [A:0] sums);
    logic [A:0] value;
    for (int i = 0; i <= A; i++) begin
      value[i] = 1'b0;
      for (int j = i; j <= A; j += 4) value[i] ^= sums[j];
    end
    return value;
  endfunction

`ifndef SYNTHESIS
  initial
    for (int value = 0; value < 2 * DEPTH; value++)
      assert (sums_binary(gray_sums(to_gray((A + 1)'(value)))) == (A + 1)'(value))
        else $error("confirm_fifo: two-step Gray conversion gives %0d for %0d",
                    sums_binary(gray_sums(to_gray((A + 1)'(value)))), value);
`endif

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
  // The write enable comes straight from the gearbox read, so every choice
  // that depends on it is made between values registered a clock earlier.
  // The room left with and without a push is computed from registers, and
  // the read pointer used is converted in two registered steps after its
  // synchronizer. Both only make the port close a little early.
  logic [A:0] wr_binary;
  logic [A:0] wr_binary_plus;
  logic [A:0] wr_gray;
  logic [A:0] rd_gray;
  logic [A:0] wr_rd_gray;
  logic [A:0] wr_rd_sums;
  logic [A:0] wr_rd_binary;
  logic [A:0] fill_now;
  logic [A:0] fill_push;
  logic       push;
  logic       room_now;
  logic       room_push;
  logic       open;

  sync_bits #(.WIDTH(A + 1)) u_rd_gray_sync (
    .clk(wr_clk), .rst_n(wr_unit_rst_n), .d(rd_gray), .q(wr_rd_gray)
  );

  assign push      = wr_en & wr_ready;
  assign fill_now  = wr_binary - wr_rd_binary;
  assign fill_push = wr_binary_plus - wr_rd_binary;
  assign room_now  = fill_now < (A + 1)'(DEPTH);
  assign room_push = fill_push < (A + 1)'(DEPTH);
  assign open      = wr_running & wr_peer_running;

  always_ff @(posedge wr_clk or negedge wr_unit_rst_n) begin
    if (!wr_unit_rst_n) begin
      wr_binary      <= '0;
      wr_binary_plus <= (A + 1)'(1);
      wr_gray        <= '0;
      wr_rd_sums     <= '0;
      wr_rd_binary   <= '0;
      wr_ready       <= 1'b0;
    end else begin
      wr_rd_sums   <= gray_sums(wr_rd_gray);
      wr_rd_binary <= sums_binary(wr_rd_sums);
      wr_ready     <= open & (push ? room_push : room_now);
      if (push) begin
        wr_binary      <= wr_binary_plus;
        wr_binary_plus <= wr_binary_plus + 1'b1;
        wr_gray        <= to_gray(wr_binary_plus);
      end
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================
  logic [A:0] rd_binary;
  logic [A:0] rd_wr_gray;
  logic       fetch;
  logic       has_word;
  logic       ram_valid;
  logic       ram_moves;
  logic       held;

  sync_bits #(.WIDTH(A + 1)) u_wr_gray_sync (
    .clk(rd_clk), .rst_n(rd_unit_rst_n), .d(wr_gray), .q(rd_wr_gray)
  );

  assign has_word  = rd_running & rd_peer_running & (rd_gray != rd_wr_gray);
  assign ram_moves = ram_valid & (~held | rd_en);
  assign fetch     = has_word & (~ram_valid | ram_moves);
  assign rd_valid  = held & rd_peer_running;

  always_ff @(posedge rd_clk or negedge rd_unit_rst_n) begin
    if (!rd_unit_rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
      ram_valid <= 1'b0;
      held      <= 1'b0;
    end else begin
      if (fetch) begin
        rd_binary <= rd_binary + 1'b1;
        rd_gray   <= to_gray(rd_binary + 1'b1);
      end
      ram_valid <= fetch | (ram_valid & ~ram_moves);
      held      <= ram_moves | (held & ~rd_en);
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================
  (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];
  logic [WIDTH-1:0] ram_word;

  always_ff @(posedge wr_clk) begin
    if (push) memory[wr_binary[A-1:0]] <= wr_data;
  end

  always_ff @(posedge rd_clk) begin
    if (fetch) ram_word <= memory[rd_binary[A-1:0]];
  end

  always_ff @(posedge rd_clk) begin
    if (ram_moves) rd_data <= ram_word;
  end

endmodule

`default_nettype wire
