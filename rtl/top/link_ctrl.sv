// ============================================================================
// link_ctrl.sv  Link clock bring-up, alignment and loss handling
// ============================================================================

`default_nettype none

module link_ctrl #(
  parameter int PLL_RESET_CYCLES = 64,
  parameter int LOCK_CYCLES      = 256,
  parameter int LOCK_TIMEOUT     = 65535,
  parameter int STEP_CYCLES      = 8
) (
  input  logic       clk_ctrl,
  input  logic       rst_ctrl_n,

  input  logic       card_present,
  input  logic       card_loss,
  input  logic       pll_lock,
  input  logic [1:0] rate,
  input  logic       log_drained,
  input  logic       loss_seen_clear,
  input  logic       hold,
  input  logic       rst_gear_n,
  input  logic       rst_core_n,

  output logic       rate_rbr,
  output logic       pll_reset,
  output logic       eclk_stop,
  output logic       gearing_reset,
  output logic       gear_arst_n,
  output logic       core_clock_enable,
  output logic       core_arst_n,
  output logic       lock_expected,

  output logic       status_card_clk,
  output logic       status_pll_lock,
  output logic       link_up,
  output logic       loss_seen,

  output logic       link_stop,
  output logic [1:0] stop_cause
);

  localparam logic [1:0] RATE_RBR    = 2'd0;
  localparam logic [1:0] CAUSE_CLOCK = 2'd0;
  localparam logic [1:0] CAUSE_LOCK  = 2'd1;

  // ==========================================================================
  // Inputs from other domains
  // ==========================================================================
  logic present;
  logic loss;
  logic lock;
  logic gear_running;
  logic core_running;

  sync_bits u_present_sync (.clk(clk_ctrl), .rst_n(rst_ctrl_n), .d(card_present), .q(present));
  sync_bits u_loss_sync    (.clk(clk_ctrl), .rst_n(rst_ctrl_n), .d(card_loss), .q(loss));
  sync_bits u_lock_sync    (.clk(clk_ctrl), .rst_n(rst_ctrl_n), .d(pll_lock), .q(lock));
  sync_bits u_gear_sync    (.clk(clk_ctrl), .rst_n(rst_ctrl_n), .d(rst_gear_n), .q(gear_running));
  sync_bits u_core_sync    (.clk(clk_ctrl), .rst_n(rst_ctrl_n), .d(rst_core_n), .q(core_running));

  assign status_card_clk = present;
  assign status_pll_lock = lock;

  // ==========================================================================
  // Bring-up sequence
  // ==========================================================================
  // The edge clock is stopped while CLKDIVF and every ODDRX2F leave reset,
  // then restarted, so the divider and all gearing cells start on the same
  // edge-clock cycle. The gear domain is released first so that the gearbox
  // FIFO read side runs before the core writes into it. Each link domain
  // must be seen out of reset before the next step, so a domain reset from
  // elsewhere holds the sequence until it ends.
  typedef enum logic [3:0] {
    S_DOWN,
    S_PLL_RESET,
    S_LOCK_WAIT,
    S_STOP,
    S_RELEASE,
    S_START,
    S_GEAR,
    S_CORE_CLOCK,
    S_CORE_RUN,
    S_UP,
    S_LOST
  } bringup_t;

  bringup_t    state;
  logic [15:0] count;
  logic [15:0] lock_count;
  logic        step_done;
  logic        step_ready;
  logic        realign_only;
  logic        draining;
  logic        stop_now;
  logic        drain_done;

  function automatic bringup_t next_step(input bringup_t current);
    unique case (current)
      S_STOP:       return S_RELEASE;
      S_RELEASE:    return S_START;
      S_START:      return S_GEAR;
      S_GEAR:       return S_CORE_CLOCK;
      S_CORE_CLOCK: return S_CORE_RUN;
      default:      return S_UP;
    endcase
  endfunction

  assign step_done = count >= 16'(STEP_CYCLES - 1);

  // The stop goes to the event log STOP_CYCLES after the loss was seen.
  // Both link clocks have then been stopped long enough for the frozen
  // values that the log reads to settle, and a stopped card clock has also
  // timed out in the card monitor, so its cause is told from a lost PLL
  // lock, which the PLL can report first. The drain is watched from two
  // cycles later, when log_drained has fallen for this stop.
  localparam int STOP_CYCLES = 16;

  assign stop_now   = state == S_LOST && draining && count == 16'(STOP_CYCLES - 1);
  assign drain_done = count >= 16'(STOP_CYCLES + 2) && log_drained;

  // The link is up STEP_CYCLES after rst_core_n is seen released. Every
  // unit reset between clk_ctrl and clk_core has ended by then, so a
  // training entry armed at LINK_UP is not lost in its crossing.
  always_comb begin
    unique case (state)
      S_GEAR:     step_ready = step_done && gear_running;
      S_CORE_RUN: step_ready = gear_running && core_running && step_done;
      default:    step_ready = step_done;
    endcase
  end

  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      state        <= S_DOWN;
      count        <= '0;
      lock_count   <= '0;
      rate_rbr     <= 1'b0;
      loss_seen    <= 1'b0;
      realign_only <= 1'b0;
      draining     <= 1'b0;
      link_stop    <= 1'b0;
      stop_cause   <= CAUSE_CLOCK;
    end else begin
      if (count != '1) count <= count + 1'b1;

      link_stop <= stop_now;
      if (stop_now) stop_cause <= (realign_only || !present) ? CAUSE_CLOCK : CAUSE_LOCK;

      if (loss_seen_clear) loss_seen <= 1'b0;

      unique case (state)
        S_DOWN: begin
          rate_rbr <= rate == RATE_RBR;
          if (present && step_done) begin
            state <= S_PLL_RESET;
            count <= '0;
          end
        end

        S_PLL_RESET: begin
          lock_count <= '0;
          if (!present) begin
            state <= S_DOWN;
            count <= '0;
          end else if (count == 16'(PLL_RESET_CYCLES - 1)) begin
            state <= S_LOCK_WAIT;
            count <= '0;
          end
        end

        // Lock must hold for LOCK_CYCLES in a row. A PLL that never locks,
        // for example one whose VCO would leave its range, is reset again
        // after LOCK_TIMEOUT cycles. The retry starts from S_DOWN, which
        // takes the rate again, so that a rate written meanwhile selects
        // its own PLL.
        S_LOCK_WAIT: begin
          lock_count <= lock ? lock_count + 1'b1 : '0;
          if (!present) begin
            state <= S_DOWN;
            count <= '0;
          end else if (lock_count == 16'(LOCK_CYCLES - 1)) begin
            state <= S_STOP;
            count <= '0;
          end else if (count == 16'(LOCK_TIMEOUT - 1)) begin
            state <= S_DOWN;
            count <= '0;
          end
        end

        // Once the core has been released, a stop holds both link domains
        // out of reset until the event log has drained them.
        S_STOP, S_RELEASE, S_START, S_GEAR, S_CORE_CLOCK, S_CORE_RUN: begin
          if (loss) begin
            state        <= S_LOST;
            count        <= '0;
            loss_seen    <= 1'b1;
            realign_only <= 1'b0;
            draining     <= state == S_CORE_RUN;
          end else if (step_ready) begin
            state <= next_step(state);
            count <= '0;
          end else if (state == S_CORE_RUN && !core_running) begin
            count <= '0;
          end
        end

        // A link domain found in reset here was reset from elsewhere, and
        // both are stopped and realigned as after a loss.
        S_UP: begin
          draining <= 1'b1;
          if (loss) begin
            state        <= S_LOST;
            count        <= '0;
            loss_seen    <= 1'b1;
            realign_only <= 1'b0;
          end else if (!(gear_running && core_running) || hold) begin
            state        <= S_LOST;
            count        <= '0;
            realign_only <= 1'b1;
          end
        end

        // A stop for a domain reset leaves the PLL running and restarts at
        // the alignment, unless the card clock went away meanwhile.
        S_LOST: begin
          if (loss && realign_only) begin
            loss_seen    <= 1'b1;
            realign_only <= 1'b0;
          end
          if (draining && drain_done) draining <= 1'b0;
          if (!draining && !loss && !hold && step_done) begin
            if (realign_only && present && lock) state <= S_STOP;
            else                                 state <= S_DOWN;
            count <= '0;
          end
        end

        default: begin
          state <= S_DOWN;
          count <= '0;
        end
      endcase
    end
  end

  // ==========================================================================
  // Controls
  // ==========================================================================
  // One row per state: PLL reset, ECLK stop, gearing reset, gear run, core
  // clock, core run, lock expected. After a stop both link domains stay out
  // of reset, with their clocks stopped, until the event log has drained.
  logic [6:0] controls;

  always_comb begin
    unique case (state)
      S_DOWN:       controls = 7'b1110000;
      S_PLL_RESET:  controls = 7'b1110000;
      S_LOCK_WAIT:  controls = 7'b0110000;
      S_STOP:       controls = 7'b0110001;
      S_RELEASE:    controls = 7'b0100001;
      S_START:      controls = 7'b0000001;
      S_GEAR:       controls = 7'b0001001;
      S_CORE_CLOCK: controls = 7'b0001101;
      S_CORE_RUN:   controls = 7'b0001111;
      S_UP:         controls = 7'b0001111;
      S_LOST:       controls = {3'b011, draining, 1'b0, draining, 1'b0};
      default:      controls = 7'b1110000;
    endcase
  end

  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      {pll_reset, eclk_stop, gearing_reset, gear_arst_n, core_clock_enable, core_arst_n,
       lock_expected} <= 7'b1110000;
      link_up <= 1'b0;
    end else begin
      {pll_reset, eclk_stop, gearing_reset, gear_arst_n, core_clock_enable, core_arst_n,
       lock_expected} <= controls;
      link_up <= state == S_UP;
    end
  end

endmodule

`default_nettype wire
