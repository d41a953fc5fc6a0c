// ============================================================================
// log_fifo.sv  Record FIFO into clk_eth_tx that counts flushed records
// ============================================================================

`default_nettype none

module log_fifo #(
  parameter int WIDTH = 128
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_ready,
  output logic                  flush_valid,
  output logic [9:0]            flush_count,
  output logic [31:0]           flush_lost,

  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  input  logic                  rd_en,
  output logic [WIDTH-1:0]      rd_data,
  output logic                  rd_valid
);

  localparam int A      = 9;
  localparam int SETTLE = 3;

  // An OVERFLOW record carries the count of records lost before it. When a
  // flush throws it away, that count is lost with it, so both sides add up
  // the OVERFLOW records and counts that pass them, and the differences
  // are returned with the flush. The flushed OVERFLOW records themselves
  // are not counted as lost, because their counts are reported again.

  function automatic logic [A:0] to_gray(input logic [A:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [A:0] to_binary(input logic [A:0] gray);
    logic [A:0] value;
    for (int i = 0; i <= A; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  // ==========================================================================
  // Read pointer reset
  // ==========================================================================
  // The read pointers are not cleared by rd_rst_n. They freeze while the
  // read port is closed, so the write side can count exactly the records
  // that a read-side reset throws away before it clears both pointers.
  //
  // wr_rst_n is synchronized without a reset of its own, so the pointers
  // are cleared on an rd_clk edge and the reader never sees rd_valid fall
  // in mid-cycle. rd_clk must run while wr_rst_n is asserted at power-on.
  logic rd_pointer_rst_n;
  logic rd_port_rst_n;

  sync_bits #(.STAGES(3)) u_rd_pointer_reset (
    .clk(rd_clk), .rst_n(1'b1), .d(wr_rst_n), .q(rd_pointer_rst_n)
  );

  assign rd_port_rst_n = rd_rst_n & rd_pointer_rst_n;

  // ==========================================================================
  // Write side
  // ==========================================================================
  typedef enum logic [1:0] {
    W_CLOSED,
    W_OPENING,
    W_OPEN,
    W_CAPTURE
  } write_state_t;

  write_state_t state;
  write_state_t state_next;
  logic [A:0]   wr_binary;
  logic [A:0]   wr_gray;
  logic [A:0]   wr_binary_next;
  logic [A:0]   wr_gray_next;
  logic         wr_open;
  logic [1:0]   settle;
  logic         push;
  logic [A:0]   rd_gray;
  logic         rd_open;
  logic         rd_clear;
  logic [A:0]   wr_rd_gray;
  logic         wr_rd_open;
  logic         wr_rd_clear;
  logic [31:0]  written_lost;
  logic [31:0]  delivered_lost;
  logic [A:0]   written_reports;
  logic [A:0]   delivered_reports;
  logic [31:0]  captured_lost;
  logic [A:0]   captured_reports;

  sync_bits #(.WIDTH(A + 1)) u_rd_gray_sync (
    .clk(wr_clk), .rst_n(wr_rst_n), .d(rd_gray), .q(wr_rd_gray)
  );
  sync_bits #(.WIDTH(2)) u_rd_state_sync (
    .clk(wr_clk), .rst_n(wr_rst_n), .d({rd_open, rd_clear}), .q({wr_rd_open, wr_rd_clear})
  );

  assign push           = wr_en & wr_ready;
  assign wr_binary_next = wr_binary + (A + 1)'(push);
  assign wr_gray_next   = to_gray(wr_binary_next);

  // Port handshake
  // CLOSED waits for the read side to report cleared pointers, OPENING for
  // it to open. A read port that loses its reset while OPENING never opens,
  // so OPENING falls back to CLOSED once neither flag has been seen for
  // SETTLE clocks. CAPTURE lets the read pointer settle before counting,
  // and wr_open stays high through it, because the read side clears its
  // pointers as soon as it sees wr_open low.
  always_comb begin
    state_next = state;
    unique case (state)
      W_CLOSED:  if (wr_rd_clear && !wr_rd_open && wr_rd_gray == '0 && settle == 2'(SETTLE))
                   state_next = W_OPENING;
      W_OPENING: if (wr_rd_open)
                   state_next = W_OPEN;
                 else if (!wr_rd_clear && settle == 2'(SETTLE))
                   state_next = W_CLOSED;
      W_OPEN:    if (!wr_rd_open) state_next = W_CAPTURE;
      W_CAPTURE: if (settle == 2'(SETTLE)) state_next = W_CLOSED;
      default:   state_next = W_CLOSED;
    endcase
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      state           <= W_CLOSED;
      settle          <= '0;
      wr_open         <= 1'b0;
      wr_binary       <= '0;
      wr_gray         <= '0;
      wr_ready        <= 1'b0;
      flush_valid     <= 1'b0;
      flush_count     <= '0;
      flush_lost      <= '0;
      written_lost     <= '0;
      written_reports  <= '0;
      captured_lost    <= '0;
      captured_reports <= '0;
    end else begin
      state       <= state_next;
      flush_valid <= 1'b0;

      if (state_next != state) settle <= '0;
      else if (settle != 2'(SETTLE)) settle <= settle + 1'b1;
      if (state == W_OPENING && wr_rd_clear) settle <= '0;

      wr_open <= state_next != W_CLOSED;

      // The delivered sums have been still since the read port closed, at
      // least SETTLE clocks ago, so they are sampled without a synchronizer,
      // into plain registers first, so that the crossing carries no logic.
      if (state == W_CAPTURE) begin
        captured_lost    <= delivered_lost;
        captured_reports <= delivered_reports;
      end

      if (state == W_CAPTURE && state_next == W_CLOSED) begin
        flush_valid     <= 1'b1;
        flush_count     <= wr_binary - to_binary(wr_rd_gray)
                           - (written_reports - captured_reports);
        flush_lost      <= written_lost - captured_lost;
        written_lost    <= '0;
        written_reports <= '0;
        wr_binary       <= '0;
        wr_gray         <= '0;
      end else begin
        wr_binary <= wr_binary_next;
        wr_gray   <= wr_gray_next;
        if (push && wr_data[127:125] == 3'd4) begin
          written_lost    <= written_lost + wr_data[124:93];
          written_reports <= written_reports + 1'b1;
        end
      end

      wr_ready <= state_next == W_OPEN &&
                  wr_gray_next != {~wr_rd_gray[A:A-1], wr_rd_gray[A-2:0]};
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================
  // rd_clear is raised once the pointers are cleared while the write side is
  // closed, and rd_open only follows it, so a read port that has been reset
  // stays shut until the write side has counted and cleared.
  logic       rd_wr_open;
  logic [A:0] rd_wr_gray;
  logic [A:0] fetch_binary;
  logic [A:0] fetch_gray;
  logic [A:0] fetch_gray_plus;
  logic [A:0] rd_binary;
  logic       fetch;
  logic       has_word;
  logic       ram_valid;
  logic       ram_moves;
  logic       held;
  logic       deliver;

  sync_bits #(.WIDTH(1)) u_wr_open_sync (
    .clk(rd_clk), .rst_n(rd_pointer_rst_n), .d(wr_open), .q(rd_wr_open)
  );
  sync_bits #(.WIDTH(A + 1)) u_wr_gray_sync (
    .clk(rd_clk), .rst_n(rd_pointer_rst_n), .d(wr_gray), .q(rd_wr_gray)
  );

  always_ff @(posedge rd_clk or negedge rd_port_rst_n) begin
    if (!rd_port_rst_n) begin
      rd_open  <= 1'b0;
      rd_clear <= 1'b0;
    end else if (!rd_wr_open) begin
      rd_open  <= 1'b0;
      rd_clear <= 1'b1;
    end else if (rd_clear) begin
      rd_open  <= 1'b1;
      rd_clear <= 1'b0;
    end
  end

  // The host port's ready reaches the EBR clock enable through two LUTs
  // only. has_word is registered from the write pointer of the clock
  // before, which can only be behind.
  assign ram_moves = ram_valid & (~held | rd_en);
  assign fetch     = has_word & rd_open & (~ram_valid | ram_moves);
  assign rd_valid  = held & rd_open;
  assign deliver   = rd_en & rd_valid;

  always_ff @(posedge rd_clk or negedge rd_pointer_rst_n) begin
    if (!rd_pointer_rst_n) begin
      fetch_binary      <= '0;
      fetch_gray        <= '0;
      fetch_gray_plus   <= (A + 1)'(1);
      rd_binary         <= '0;
      rd_gray           <= '0;
      has_word          <= 1'b0;
      delivered_lost    <= '0;
      delivered_reports <= '0;
    end else if (!rd_wr_open) begin
      fetch_binary      <= '0;
      fetch_gray        <= '0;
      fetch_gray_plus   <= (A + 1)'(1);
      rd_binary         <= '0;
      rd_gray           <= '0;
      has_word          <= 1'b0;
      delivered_lost    <= '0;
      delivered_reports <= '0;
    end else begin
      if (deliver && rd_data[127:125] == 3'd4) begin
        delivered_lost    <= delivered_lost + rd_data[124:93];
        delivered_reports <= delivered_reports + 1'b1;
      end
      has_word <= fetch ? fetch_gray_plus != rd_wr_gray : fetch_gray != rd_wr_gray;
      if (fetch) begin
        fetch_binary    <= fetch_binary + 1'b1;
        fetch_gray      <= fetch_gray_plus;
        fetch_gray_plus <= to_gray(fetch_binary + (A + 1)'(2));
      end
      if (deliver) begin
        rd_binary <= rd_binary + 1'b1;
        rd_gray   <= to_gray(rd_binary + 1'b1);
      end
    end
  end

  always_ff @(posedge rd_clk or negedge rd_port_rst_n) begin
    if (!rd_port_rst_n) begin
      ram_valid <= 1'b0;
      held      <= 1'b0;
    end else if (!rd_wr_open) begin
      ram_valid <= 1'b0;
      held      <= 1'b0;
    end else begin
      ram_valid <= fetch | (ram_valid & ~ram_moves);
      held      <= ram_moves | (held & ~rd_en);
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================
  // The first read stage is the EBR array and the second its output
  // register. The full test uses the delivered pointer, so a fetched record
  // keeps its slot until the host port has taken it.
  log_ram #(.WIDTH(WIDTH)) u_ram (
    .write_clk     (wr_clk),
    .write_en      (push),
    .write_address (wr_binary[A-1:0]),
    .write_data    (wr_data),
    .read_clk      (rd_clk),
    .read_en       (fetch),
    .read_address  (fetch_binary[A-1:0]),
    .out_en        (ram_moves),
    .read_data     (rd_data)
  );

endmodule

`default_nettype wire
