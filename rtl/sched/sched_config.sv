// ============================================================================
// sched_config.sv  Schedule registers carried into clk_sram
// ============================================================================

`default_nettype none

module sched_config (
  input  logic        clk_ctrl,
  input  logic        rst_ctrl_n,
  input  logic        cfg_run,
  input  logic        cfg_single,
  input  logic        cfg_next_half,
  input  logic        cfg_switch,
  input  logic [19:0] cfg_count0,
  input  logic [47:0] cfg_period0,
  input  logic [7:0]  cfg_gen0,
  input  logic [18:0] cfg_count1,
  input  logic [47:0] cfg_period1,
  input  logic [7:0]  cfg_gen1,
  output logic        cfg_switch_done,
  output logic        cfg_active_half,

  input  logic        clk_sram,
  input  logic        rst_sram_n,
  output logic        run,
  output logic        single,
  output logic        next_half,
  output logic        switch_pending,
  output logic [19:0] count0,
  output logic [47:0] period0,
  output logic [7:0]  gen0,
  output logic [18:0] count1,
  output logic [47:0] period1,
  output logic [7:0]  gen1,
  input  logic        switch_taken,
  input  logic        active_half
);

  import sched_pkg::*;

  // ==========================================================================
  // Unit reset of the switch toggles
  // ==========================================================================
  // A reset of clk_sram clears the taken toggle a few clk_ctrl cycles
  // before this side enters reset, so no done pulse is given while the
  // clk_sram side is seen in reset. The toggle synchronizer is a stage
  // longer than that of the reset, so the cleared toggle never shows first.
  logic ctrl_unit_rst_n;
  logic ctrl_peer_reset;
  logic sram_unit_rst_n;

  joint_reset u_joint (
    .a_clk       (clk_ctrl),
    .a_rst_n     (rst_ctrl_n),
    .a_request   (1'b0),
    .a_unit_rst_n(ctrl_unit_rst_n),
    .a_peer_reset(ctrl_peer_reset),
    .b_clk       (clk_sram),
    .b_rst_n     (rst_sram_n),
    .b_request   (1'b0),
    .b_unit_rst_n(sram_unit_rst_n),
    .b_peer_reset()
  );

  // ==========================================================================
  // Switch request, clk_ctrl
  // ==========================================================================
  // A request toggles once per SWITCH write. The done pulse clears the
  // register bit, and no new request is made until that bit has been seen
  // low, so one write can never be taken twice.
  logic request_toggle;
  logic taken_toggle;
  logic taken_in_ctrl;
  logic awaiting_clear;
  logic outstanding;
  logic outstanding_last;

  assign outstanding = request_toggle != taken_in_ctrl;

  always_ff @(posedge clk_ctrl or negedge ctrl_unit_rst_n) begin
    if (!ctrl_unit_rst_n) begin
      request_toggle   <= 1'b0;
      awaiting_clear   <= 1'b0;
      outstanding_last <= 1'b0;
      cfg_switch_done  <= 1'b0;
    end else begin
      outstanding_last <= outstanding;
      cfg_switch_done  <= outstanding_last & ~outstanding & ~ctrl_peer_reset;
      if (cfg_switch && !outstanding && !outstanding_last && !awaiting_clear)
        request_toggle <= ~request_toggle;
      if (outstanding_last && !outstanding) awaiting_clear <= 1'b1;
      else if (!cfg_switch)                 awaiting_clear <= 1'b0;
    end
  end

  sync_bits #(.STAGES(3)) u_taken_sync (
    .clk(clk_ctrl), .rst_n(ctrl_unit_rst_n), .d(taken_toggle), .q(taken_in_ctrl)
  );
  sync_bits u_half_sync  (.clk(clk_ctrl), .rst_n(rst_ctrl_n), .d(active_half), .q(cfg_active_half));

  // ==========================================================================
  // Register snapshot
  // ==========================================================================
  sched_config_t snapshot_ctrl;
  sched_config_t snapshot;
  logic          snapshot_valid;

  assign snapshot_ctrl = '{
    run:           cfg_run,
    single:        cfg_single,
    next_half:     cfg_next_half,
    switch_toggle: request_toggle,
    count0:        cfg_count0,
    period0:       cfg_period0,
    gen0:          cfg_gen0,
    count1:        cfg_count1,
    period1:       cfg_period1,
    gen1:          cfg_gen1
  };

  handshake_sync #(.WIDTH($bits(sched_config_t))) u_snapshot (
    .src_clk   (clk_ctrl),
    .src_rst_n (ctrl_unit_rst_n),
    .src_send  (1'b1),
    .src_data  (snapshot_ctrl),
    .src_busy  (),
    .dst_clk   (clk_sram),
    .dst_rst_n (sram_unit_rst_n),
    .dst_data  (snapshot),
    .dst_valid (snapshot_valid),
    .dst_update()
  );

  // ==========================================================================
  // Switch taken, clk_sram
  // ==========================================================================
  always_ff @(posedge clk_sram or negedge sram_unit_rst_n) begin
    if (!sram_unit_rst_n)  taken_toggle <= 1'b0;
    else if (switch_taken) taken_toggle <= ~taken_toggle;
  end

  assign run            = snapshot_valid & snapshot.run;
  assign single         = snapshot.single;
  assign next_half      = snapshot.next_half;
  assign switch_pending = snapshot_valid & (snapshot.switch_toggle != taken_toggle);
  assign count0         = snapshot.count0;
  assign period0        = snapshot.period0;
  assign gen0           = snapshot.gen0;
  assign count1         = snapshot.count1;
  assign period1        = snapshot.period1;
  assign gen1           = snapshot.gen1;

endmodule

`default_nettype wire
