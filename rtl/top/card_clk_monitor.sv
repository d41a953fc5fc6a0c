// ============================================================================
// card_clk_monitor.sv  Card clock presence and loss detector
// ============================================================================

`default_nettype none

module card_clk_monitor #(
  parameter int TIMEOUT       = 11,
  parameter int PRESENT_EDGES = 16
) (
  input  logic card_clk,

  input  logic clk_sram,
  input  logic rst_sram_n,
  input  logic pll_lock,
  input  logic lock_expected,
  output logic card_present,
  output logic card_loss
);

  // ==========================================================================
  // Card clock divider
  // ==========================================================================
  logic       rst_card_n;
  logic [2:0] divider;

  reset_sync u_rst_card (.clk(card_clk), .arst_n(rst_sram_n), .rst_n(rst_card_n));

  always_ff @(posedge card_clk or negedge rst_card_n) begin
    if (!rst_card_n) divider <= '0;
    else             divider <= divider + 1'b1;
  end

  // ==========================================================================
  // Edge timer
  // ==========================================================================
  // divider[2] changes every 4 card cycles, at most 49.4 ns apart (RBR,
  // 81 MHz). An edge becomes visible here at most 3 cycles (30 ns) later and
  // the timer then runs 11 cycles (110 ns), so loss is flagged at most
  // 49.4 + 30 + 110 + 10 = 200 ns after the last card clock edge. While the
  // clock runs, edges arrive no more than 60 ns apart, well inside the
  // timeout.
  logic       toggle;
  logic       toggle_last;
  logic       edge_seen;
  logic [3:0] timer;
  logic [4:0] edges;
  logic       timed_out;
  logic       lock;
  logic       armed;

  sync_bits u_toggle_sync (.clk(clk_sram), .rst_n(rst_sram_n), .d(divider[2]), .q(toggle));
  sync_bits u_lock_sync   (.clk(clk_sram), .rst_n(rst_sram_n), .d(pll_lock), .q(lock));
  sync_bits u_armed_sync  (.clk(clk_sram), .rst_n(rst_sram_n), .d(lock_expected), .q(armed));

  assign edge_seen = toggle ^ toggle_last;

  always_ff @(posedge clk_sram or negedge rst_sram_n) begin
    if (!rst_sram_n) begin
      toggle_last  <= 1'b0;
      timer        <= '0;
      edges        <= '0;
      timed_out    <= 1'b0;
      card_present <= 1'b0;
    end else begin
      toggle_last <= toggle;

      if (edge_seen) begin
        timer <= '0;
      end else if (timer != 4'(TIMEOUT)) begin
        timer <= timer + 1'b1;
      end

      if (timer == 4'(TIMEOUT)) begin
        edges        <= '0;
        timed_out    <= 1'b1;
        card_present <= 1'b0;
      end else if (edge_seen && edges != 5'(PRESENT_EDGES)) begin
        edges <= edges + 1'b1;
      end else if (edges == 5'(PRESENT_EDGES)) begin
        timed_out    <= 1'b0;
        card_present <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Loss flag
  // ==========================================================================
  // Only the selected PLL's lock is looked at, and only once the link
  // sequencer expects it. Absence counts only after a timeout. A reset of
  // clk_sram alone restarts the edge count while the link runs on, and the
  // 16 toggles that it takes to report the card present again must not read
  // as a loss.
  //
  // The flag holds until lock_expected falls, whatever set it. Link control
  // lowers lock_expected in the same cycle as it stops the link clocks
  // itself, so a LOCK dip of one clk_sram cycle cannot release the clock
  // primitives before link control has seen the loss.
  always_ff @(posedge clk_sram or negedge rst_sram_n) begin
    if (!rst_sram_n) card_loss <= 1'b0;
    else             card_loss <= armed & (card_loss | (timer == 4'(TIMEOUT)) | timed_out | ~lock);
  end

endmodule

`default_nettype wire
