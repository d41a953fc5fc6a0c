// ============================================================================
// gearbox.sv  Bus word FIFO and 4:1 output gearing of 20 pairs
// ============================================================================

`default_nettype none

module gearbox #(
  parameter int START_DELAY = 8
) (
  // Core side
  input  logic                       clk_core,
  input  logic                       rst_core_n,
  input  logic [159:0]               bus_word,
  input  dp_pkg::lane_tag_t [3:0]    bus_tag,
  input  logic                       bus_align,
  input  logic                       bus_valid,

  // Gear side
  input  logic                       clk_gear,
  input  logic                       rst_gear_n,
  input  logic                       eclk,
  input  logic                       gearing_reset,
  output logic [19:0]                pair,
  output logic [3:0]                 confirm_valid,
  output logic [3:0]                 confirm_applied,
  output logic [3:0][3:0]            confirm_id,
  output logic                       gear_pop,
  output dp_pkg::lane_tag_t [3:0]    gear_tag,

  // Counter copies
  input  logic                       clk_ctrl,
  input  logic                       rst_ctrl_n,
  input  logic                       count_freeze,
  output logic [3:0][31:0]           confirm_count,
  output logic [3:0][31:0]           applied_count,
  output logic                       count_update
);

  import dp_pkg::*;

  localparam int WIDTH = 160 + 4 * $bits(lane_tag_t) + 2;

  // ==========================================================================
  // Crossing FIFO
  // ==========================================================================
  // A word is written every core cycle and read every second gear cycle,
  // and both clocks come from the same VCO, so the level stays where the
  // read side started it. A word that finds the FIFO not ready is dropped,
  // which only happens while the unit comes out of reset.
  logic [WIDTH-1:0] head;
  logic             head_valid;
  logic             pop;

  cdc_fifo #(
    .WIDTH      (WIDTH),
    .DEPTH_LOG2 (4),
    .LUTRAM     (1'b1),
    .EARLY_WORD (1'b1)
  ) u_fifo (
    .wr_clk   (clk_core),
    .wr_rst_n (rst_core_n),
    .wr_en    (1'b1),
    .wr_data  ({bus_valid, bus_align, bus_tag, bus_word}),
    .wr_ready (),
    .rd_clk   (clk_gear),
    .rd_rst_n (rst_gear_n),
    .rd_en    (pop),
    .rd_data  (head),
    .rd_valid (head_valid)
  );

  logic              head_bus_valid;
  logic              head_align;
  lane_tag_t [3:0]   head_tag;
  logic [159:0]      head_word;

  assign {head_bus_valid, head_align, head_tag, head_word} = head;

  // ==========================================================================
  // Read phase
  // ==========================================================================
  // The read side sets the word boundary on the wire. phase runs freely from
  // the gear reset, and phase 0 is the first half of a core cycle: it pops
  // the head and sends bus[8p+3:8p] while bus[8p+7:8p+4] waits for phase 1.
  // Pops start START_DELAY gear cycles after a word shows, which leaves
  // about four words of slack for the pointer synchronizers. An empty FIFO
  // at a pop stops the pops and refills the same way, so the boundary only
  // moves with a gear reset.
  //
  // The pop is decided in the phase 1 cycle before it and comes from a
  // flop, to keep the FIFO read enable and the pair data off a long path.
  // Only a pop removes the head in between. A core reset in that cycle
  // clears the FIFO but leaves its output register, so the decided word is
  // still sent, as if the reset had come one cycle later.
  logic       phase;
  logic       popping;
  logic [3:0] fill;

  always_ff @(posedge clk_gear or negedge rst_gear_n) begin
    if (!rst_gear_n) begin
      phase   <= 1'b0;
      popping <= 1'b0;
      pop     <= 1'b0;
      fill    <= '0;
    end else begin
      phase <= ~phase;
      pop   <= 1'b0;
      if (popping) begin
        if (phase) begin
          if (head_valid) begin
            pop <= 1'b1;
          end else begin
            popping <= 1'b0;
            fill    <= '0;
          end
        end
      end else if (head_valid) begin
        if (fill != 4'(START_DELAY)) begin
          fill <= fill + 1'b1;
        end else if (phase) begin
          popping <= 1'b1;
          pop     <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Pair data
  // ==========================================================================
  // The alignment word 8'h0F replaces the word while bus_align is set. An
  // invalid word, or a pop slot without a pop, sends zeros.
  logic [19:0][3:0] first_half;
  logic [19:0][3:0] second_half;
  logic [19:0][3:0] gear_data;
  logic [19:0][3:0] second_hold;

  always_comb begin
    for (int p = 0; p < 20; p++) begin
      if (!head_bus_valid) begin
        first_half[p]  = 4'h0;
        second_half[p] = 4'h0;
      end else if (head_align) begin
        first_half[p]  = ALIGN_WORD[3:0];
        second_half[p] = ALIGN_WORD[7:4];
      end else begin
        first_half[p]  = head_word[8*p +: 4];
        second_half[p] = head_word[8*p+4 +: 4];
      end
    end
  end

  // The pair registers sit beside the output cells, far from the domain's
  // reset synchronizer, so they take their reset from a flop of their own
  // that the placer can put among them. Its release comes a clock later,
  // when pop is still low from the reset and the registers would load zero
  // anyway.
  logic pair_rst_n;

  always_ff @(posedge clk_gear or negedge rst_gear_n) begin
    if (!rst_gear_n) pair_rst_n <= 1'b0;
    else             pair_rst_n <= 1'b1;
  end

  always_ff @(posedge clk_gear or negedge pair_rst_n) begin
    if (!pair_rst_n) begin
      gear_data   <= '0;
      second_hold <= '0;
    end else if (!phase) begin
      gear_data   <= pop ? first_half : '0;
      second_hold <= pop ? second_half : '0;
    end else begin
      gear_data <= second_hold;
    end
  end

  // ==========================================================================
  // Output gearing
  // ==========================================================================
  // D0 leaves first. Every cell is held in reset with the edge clock, so
  // each pair sits at a static zero while the link is down.
  for (genvar p = 0; p < 20; p++) begin : g_pair
    ODDRX2F #(
      .GSR ("DISABLED")
    ) u_oddr (
      .SCLK (clk_gear),
      .ECLK (eclk),
      .RST  (gearing_reset),
      .D0   (gear_data[p][0]),
      .D1   (gear_data[p][1]),
      .D2   (gear_data[p][2]),
      .D3   (gear_data[p][3]),
      .Q    (pair[p])
    );
  end

  // ==========================================================================
  // Confirmation
  // ==========================================================================
  // An event is confirmed when the word carrying it leaves the FIFO. The
  // event log takes the read and its tags on the same edge, so that no
  // confirmation is lost when the clocks stop right after it.
  assign gear_pop = pop;
  assign gear_tag = head_tag;

  // The totals count from the registered confirmations, a clock after the
  // read, so that the read's enable reaches only the confirmation flops.
  // A clock stop can leave one confirmation pending, which the freeze adds.
  logic [3:0][31:0] confirm_total;
  logic [3:0][31:0] applied_total;

  always_ff @(posedge clk_gear or negedge rst_gear_n) begin
    if (!rst_gear_n) begin
      confirm_valid   <= '0;
      confirm_applied <= '0;
      confirm_id      <= '0;
      confirm_total   <= '0;
      applied_total   <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        confirm_valid[lane]   <= pop & head_tag[lane].valid;
        confirm_applied[lane] <= pop & head_tag[lane].valid & head_tag[lane].applied;
        confirm_id[lane]      <= head_tag[lane].id;
        if (confirm_valid[lane])   confirm_total[lane] <= confirm_total[lane] + 1'b1;
        if (confirm_applied[lane]) applied_total[lane] <= applied_total[lane] + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Counter copies
  // ==========================================================================
  // Snapshots run freely while clk_gear runs. The last one to leave before
  // a stop can miss the last confirmations, so count_freeze reads the
  // totals and the pending confirmations once more, directly. It comes long
  // after clk_gear has stopped, and both are then static. A gear domain in reset holds the
  // handshake in reset too, and snapshot_valid low then keeps the copies.
  logic [3:0][31:0] snapshot_confirm;
  logic [3:0][31:0] snapshot_applied;
  logic             snapshot_valid;
  logic             snapshot_update;
  logic [3:0][31:0] frozen_confirm;
  logic [3:0][31:0] frozen_applied;
  logic             frozen_update;

  handshake_sync #(.WIDTH(256)) u_count_sync (
    .src_clk    (clk_gear),
    .src_rst_n  (rst_gear_n),
    .src_send   (1'b1),
    .src_data   ({applied_total, confirm_total}),
    .src_busy   (),
    .dst_clk    (clk_ctrl),
    .dst_rst_n  (rst_ctrl_n),
    .dst_data   ({snapshot_applied, snapshot_confirm}),
    .dst_valid  (snapshot_valid),
    .dst_update (snapshot_update)
  );

  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n)
    if (!rst_ctrl_n) frozen_update <= 1'b0;
    else             frozen_update <= count_freeze && snapshot_valid;

  always_ff @(posedge clk_ctrl)
    if (count_freeze) begin
      for (int lane = 0; lane < 4; lane++) begin
        frozen_confirm[lane] <= confirm_total[lane] + 32'(confirm_valid[lane]);
        frozen_applied[lane] <= applied_total[lane] + 32'(confirm_applied[lane]);
      end
    end

  assign count_update  = snapshot_update || frozen_update;
  assign confirm_count = frozen_update ? frozen_confirm : snapshot_confirm;
  assign applied_count = frozen_update ? frozen_applied : snapshot_applied;

endmodule

`default_nettype wire
