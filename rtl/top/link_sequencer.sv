// ============================================================================
// link_sequencer.sv  Link state in the core clock domain
// ============================================================================

`default_nettype none

module link_sequencer (
  input  logic                clk_ctrl,
  input  logic                rst_ctrl_n,
  input  logic [2:0]          command,
  input  logic                auto_mode,

  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic [31:0]         align_length,
  input  logic [31:0]         tps1_length,
  input  logic [31:0]         tps2_length,
  output dp_pkg::link_state_t state,
  output logic                pause
);

  import dp_pkg::*;

  // ==========================================================================
  // Commanded state
  // ==========================================================================
  // The mode and the command are resent together and continuously, so the
  // core takes a new LINK_CMD or AUTO a few cycles after the write and never
  // sees one without the other.
  logic [2:0] core_command;
  logic       core_auto;
  logic       command_valid;

  handshake_sync #(.WIDTH(4)) u_command_sync (
    .src_clk    (clk_ctrl),
    .src_rst_n  (rst_ctrl_n),
    .src_send   (1'b1),
    .src_data   ({auto_mode, command}),
    .src_busy   (),
    .dst_clk    (clk_core),
    .dst_rst_n  (rst_core_n),
    .dst_data   ({core_auto, core_command}),
    .dst_valid  (command_valid),
    .dst_update ()
  );

  // ==========================================================================
  // Restart in ALIGN
  // ==========================================================================
  // After a core reset under LINK_CMD the card must realign before anything
  // else, so the command found at the reset is shown as ALIGN until the
  // processor writes a new one.
  logic       restart_hold;
  logic       restart_captured;
  logic [2:0] restart_command;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      restart_hold     <= 1'b1;
      restart_captured <= 1'b0;
      restart_command  <= '0;
    end else if (command_valid && restart_hold) begin
      if (!restart_captured) begin
        restart_captured <= 1'b1;
        restart_command  <= core_command;
      end

      if (core_auto || (restart_captured && core_command != restart_command))
        restart_hold <= 1'b0;
    end
  end

  // ==========================================================================
  // Pause of a running stream
  // ==========================================================================
  // A stream that left STREAM would come back at frame 0 while the lane
  // positions and the checkpoints ran on, so after the first exit the link
  // stays in IDLE until the core reset, and link control stops the link as
  // for HOLD. The flag is a register, so its crossing never glitches.
  logic streamed;
  logic paused;
  logic pause_core;

  assign paused = streamed && state != LINK_STREAM;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      streamed   <= 1'b0;
      pause_core <= 1'b0;
    end else begin
      if (state == LINK_STREAM) streamed <= 1'b1;
      pause_core <= paused;
    end
  end

  sync_bits u_pause_sync (.clk(clk_ctrl), .rst_n(rst_ctrl_n), .d(pause_core), .q(pause));

  // ==========================================================================
  // Automatic sequence
  // ==========================================================================
  // Each state lasts exactly its length in core cycles. A TPS length of 0
  // skips that pattern.
  logic [31:0] remaining;
  logic        last;

  assign last = remaining <= 32'd1;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state     <= LINK_IDLE;
      remaining <= '0;
    end else if (paused) begin
      state     <= LINK_IDLE;
      remaining <= '0;
    end else if (!command_valid) begin
      state     <= LINK_IDLE;
      remaining <= '0;
    end else if (!core_auto) begin
      remaining <= '0;
      if (core_command > 3'(LINK_STREAM) || core_command == 3'(LINK_IDLE)) state <= LINK_IDLE;
      else if (restart_hold)                                               state <= LINK_ALIGN;
      else                                                                 state <= link_state_t'(core_command);
    end else begin
      remaining <= remaining - 1'b1;
      unique case (state)
        LINK_IDLE: begin
          state     <= LINK_ALIGN;
          remaining <= align_length;
        end

        LINK_ALIGN: begin
          if (last) begin
            if (tps1_length != '0) begin
              state     <= LINK_TPS1;
              remaining <= tps1_length;
            end else if (tps2_length != '0) begin
              state     <= LINK_TPS2;
              remaining <= tps2_length;
            end else begin
              state <= LINK_STREAM;
            end
          end
        end

        LINK_TPS1: begin
          if (last) begin
            if (tps2_length != '0) begin
              state     <= LINK_TPS2;
              remaining <= tps2_length;
            end else begin
              state <= LINK_STREAM;
            end
          end
        end

        LINK_TPS2: begin
          if (last) state <= LINK_STREAM;
        end

        LINK_STREAM: begin
          remaining <= '0;
        end

        default: begin
          state <= LINK_STREAM;
        end
      endcase
    end
  end

endmodule

`default_nettype wire
