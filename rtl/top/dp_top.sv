// ============================================================================
// dp_top.sv  Board top level of the compliance source
// ============================================================================

`default_nettype none

module dp_top #(
  parameter int PHY_RESET_CYCLES = 500_000,
  parameter int PHY_POLL_CYCLES  = 50_000
) (
  // Card
  input  logic        card_clk_p,
  output logic [19:0] bus_p,
  output logic        card_sck,
  output logic        card_mosi,
  input  logic        card_miso,
  output logic        card_cs_n,
  output logic        aux_tx,
  input  logic        aux_rx,
  output logic        aux_oe,
  input  logic        hpd,

  // Oscillator and reset button
  input  logic        osc_25m,
  input  logic        reset_n,

  // Ethernet PHY
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_reset_n,

  // SRAM
  output logic        sram_clk,
  output logic [19:0] sram_a,
  inout  wire  [35:0] sram_dq,
  output logic [3:0]  sram_bw_n,
  output logic        sram_we_n,
  output logic        sram_adv_n,
  output logic        sram_ce_n,
  output logic        sram_oe_n,
  output logic        sram_cen_n,
  output logic        sram_zz,
  output logic        sram_mode
);

  import dp_pkg::*;

  // ==========================================================================
  // System clocks and resets
  // ==========================================================================
  logic clk_eth_tx;
  logic clk_eth_tx90;
  logic clk_sram;
  logic clk_ctrl;
  logic sys_lock;
  logic rst_sram_n;
  logic rst_ctrl_n;

  sys_clocks u_sys_clocks (
    .osc_25m      (osc_25m),
    .clk_eth_tx   (clk_eth_tx),
    .clk_eth_tx90 (clk_eth_tx90),
    .clk_sram     (clk_sram),
    .clk_ctrl     (clk_ctrl),
    .pll_lock     (sys_lock)
  );

  reset_sync u_rst_sram (.clk(clk_sram), .arst_n(reset_n & sys_lock), .rst_n(rst_sram_n));
  reset_sync u_rst_ctrl (.clk(clk_ctrl), .arst_n(reset_n & sys_lock), .rst_n(rst_ctrl_n));

  // Ethernet domains
  logic clk_eth_rx;
  logic rst_eth_tx_n;
  logic rst_eth_rx_n;

  assign clk_eth_rx = rgmii_rxc;

  reset_sync u_rst_eth_tx (.clk(clk_eth_tx), .arst_n(reset_n & sys_lock), .rst_n(rst_eth_tx_n));
  reset_sync u_rst_eth_rx (.clk(clk_eth_rx), .arst_n(reset_n & sys_lock & phy_reset_n),
                           .rst_n(rst_eth_rx_n));

  // ==========================================================================
  // Ethernet PHY reset and management
  // ==========================================================================
  // The PHY is held in reset for PHY_RESET_CYCLES of clk_ctrl after the
  // system PLL locks. The counter has a reset of its own, so that a reset of
  // clk_ctrl alone does not reset the PHY.
  localparam int PHY_COUNT_BITS = $clog2(PHY_RESET_CYCLES + 1);

  logic                      rst_phy_n;
  logic [PHY_COUNT_BITS-1:0] phy_count;
  logic                      mdio_oe;
  logic                      mdio_out;

  reset_sync u_rst_phy (.clk(clk_ctrl), .arst_n(reset_n & sys_lock), .rst_n(rst_phy_n));

  always_ff @(posedge clk_ctrl or negedge rst_phy_n) begin
    if (!rst_phy_n) begin
      phy_count   <= '0;
      phy_reset_n <= 1'b0;
    end else if (!phy_reset_n) begin
      phy_count   <= phy_count + 1'b1;
      phy_reset_n <= phy_count == PHY_COUNT_BITS'(PHY_RESET_CYCLES - 1);
    end
  end

  logic             mdio_write;
  logic [1:0]       mdio_index;
  logic [31:0]      mdio_wdata;
  logic [3:0][31:0] mdio_read;

  mdio_master #(
    .POLL_CYCLES (PHY_POLL_CYCLES)
  ) u_mdio (
    .clk_ctrl     (clk_ctrl),
    .rst_ctrl_n   (rst_ctrl_n),
    .reg_write    (mdio_write),
    .reg_index    (mdio_index),
    .reg_wdata    (mdio_wdata),
    .reg_read     (mdio_read),
    .phy_in_reset (~phy_reset_n),
    .mdc          (mdc),
    .mdio_oe      (mdio_oe),
    .mdio_out     (mdio_out),
    .mdio_in      (mdio)
  );

  assign mdio = mdio_oe ? mdio_out : 1'bz;

  // ==========================================================================
  // Register bus masters
  // ==========================================================================
  logic        host_reg_req;
  logic        host_reg_we;
  logic [11:0] host_reg_addr;
  logic [31:0] host_reg_wdata;
  logic [31:0] host_reg_rdata;
  logic        host_reg_ack;
  logic        cpu_reg_req;
  logic        cpu_reg_we;
  logic [11:0] cpu_reg_addr;
  logic [31:0] cpu_reg_wdata;
  logic [31:0] cpu_reg_rdata;
  logic        cpu_reg_ack;

  // ==========================================================================
  // Link clocking and bring-up
  // ==========================================================================
  logic       eclk;
  logic       clk_gear;
  logic       clk_core;
  logic       link_lock;
  logic       card_present;
  logic       card_loss;
  logic       rate_rbr;
  logic       pll_reset;
  logic       eclk_stop;
  logic       gearing_reset;
  logic       gear_arst_n;
  logic       core_clock_enable;
  logic       core_arst_n;
  logic       lock_expected;
  logic       status_card_clk;
  logic       status_pll_lock;
  logic       link_up;
  logic       loss_seen;
  logic       loss_seen_clear;
  logic [1:0] rate;
  logic       rst_gear_n;
  logic       rst_core_n;

  // Loss acts on the link clocks straight from the monitor, without waiting
  // for link_ctrl, so the pairs go quiet within the detection bound. The
  // flag holds until link_ctrl asserts the same controls, so only link_ctrl
  // releases them.
  logic eclk_hold;
  logic gearing_hold;
  logic core_clock_run;

  assign eclk_hold      = eclk_stop | card_loss;
  assign gearing_hold   = gearing_reset | card_loss;
  assign core_clock_run = core_clock_enable & ~card_loss;

  link_clocks u_link_clocks (
    .card_clk          (card_clk_p),
    .rate_rbr          (rate_rbr),
    .pll_reset         (pll_reset),
    .eclk_stop         (eclk_hold),
    .gearing_reset     (gearing_hold),
    .core_clock_enable (core_clock_run),
    .eclk              (eclk),
    .clk_gear          (clk_gear),
    .clk_core          (clk_core),
    .pll_lock          (link_lock)
  );

  card_clk_monitor u_card_monitor (
    .card_clk      (card_clk_p),
    .clk_sram      (clk_sram),
    .rst_sram_n    (rst_sram_n),
    .pll_lock      (link_lock),
    .lock_expected (lock_expected),
    .card_present  (card_present),
    .card_loss     (card_loss)
  );

  logic       link_stop;
  logic [1:0] stop_cause;
  logic       log_drained;
  logic       link_hold;

  link_ctrl u_link_ctrl (
    .clk_ctrl          (clk_ctrl),
    .rst_ctrl_n        (rst_ctrl_n),
    .card_present      (card_present),
    .card_loss         (card_loss),
    .pll_lock          (link_lock),
    .rate              (rate),
    .log_drained       (log_drained),
    .loss_seen_clear   (loss_seen_clear),
    .hold              (link_hold),
    .rst_gear_n        (rst_gear_n),
    .rst_core_n        (rst_core_n),
    .rate_rbr          (rate_rbr),
    .pll_reset         (pll_reset),
    .eclk_stop         (eclk_stop),
    .gearing_reset     (gearing_reset),
    .gear_arst_n       (gear_arst_n),
    .core_clock_enable (core_clock_enable),
    .core_arst_n       (core_arst_n),
    .lock_expected     (lock_expected),
    .status_card_clk   (status_card_clk),
    .status_pll_lock   (status_pll_lock),
    .link_up           (link_up),
    .loss_seen         (loss_seen),
    .link_stop         (link_stop),
    .stop_cause        (stop_cause)
  );

  // The gear domain is not reset by the loss flag itself. Its word count and
  // the write side of the confirmation FIFO must stay as they froze until
  // the event log has drained them, and link control resets it after that.
  reset_sync u_rst_gear (.clk(clk_gear), .arst_n(gear_arst_n), .rst_n(rst_gear_n));
  reset_sync u_rst_core (.clk(clk_core), .arst_n(core_arst_n), .rst_n(rst_core_n));

  // ==========================================================================
  // Register file
  // ==========================================================================
  logic                fec_enable;
  logic                auto_mode;
  logic [2:0]          link_command;

  // LINK_CMD 7 under the firmware stops the link as a loss does, without
  // LOSS_SEEN, until another command is written. So does any command that
  // takes a running stream out of STREAM, until the core has been reset.
  logic link_pause;

  assign link_hold = (!auto_mode && link_command == 3'd7) || link_pause;
  logic [31:0]         align_length;
  logic [31:0]         tps1_length;
  logic [31:0]         tps2_length;
  logic [3:0][10:0]    skew;
  logic                sched_run;
  logic                sched_single;
  logic                sched_next_half;
  logic                sched_switch;
  logic                sched_switch_done;
  logic                sched_active_half;
  logic [1:0]          sched_half_busy;
  logic [19:0]         sched_count0;
  logic [47:0]         sched_period0;
  logic [7:0]          sched_gen0;
  logic [18:0]         sched_count1;
  logic [47:0]         sched_period1;
  logic [7:0]          sched_gen1;
  logic [3:0][31:0]    confirm_count;
  logic [3:0][31:0]    applied_count;
  logic                count_update;
  link_state_t         state;
  logic [3:0]          train_arm;
  logic [3:0][1:0]     train_lane;
  logic [3:0][2:0]     train_pattern;
  logic [3:0][19:0]    train_offset;
  logic [3:0][9:0]     train_mask;
  logic [3:0]          train_done;
  logic [3:0][2:0]     train_status;
  logic [3:0]          train_logged;
  logic [3:0][2:0]     train_logged_status;

  ctrl_regs u_regs (
    .clk_ctrl          (clk_ctrl),
    .rst_ctrl_n        (rst_ctrl_n),
    .host_req          (host_reg_req),
    .host_we           (host_reg_we),
    .host_addr         (host_reg_addr),
    .host_wdata        (host_reg_wdata),
    .host_rdata        (host_reg_rdata),
    .host_ack          (host_reg_ack),
    .cpu_req           (cpu_reg_req),
    .cpu_we            (cpu_reg_we),
    .cpu_addr          (cpu_reg_addr),
    .cpu_wdata         (cpu_reg_wdata),
    .cpu_rdata         (cpu_reg_rdata),
    .cpu_ack           (cpu_reg_ack),
    .status_card_clk   (status_card_clk),
    .status_pll_lock   (status_pll_lock),
    .link_up           (link_up),
    .loss_seen         (loss_seen),
    .loss_seen_clear   (loss_seen_clear),
    .rate              (rate),
    .fec_enable        (fec_enable),
    .auto_mode         (auto_mode),
    .link_command      (link_command),
    .align_length      (align_length),
    .tps1_length       (tps1_length),
    .tps2_length       (tps2_length),
    .skew              (skew),
    .sched_run         (sched_run),
    .sched_single      (sched_single),
    .sched_next_half   (sched_next_half),
    .sched_switch      (sched_switch),
    .sched_switch_done (sched_switch_done),
    .sched_active_half (sched_active_half),
    .sched_half_busy   (sched_half_busy),
    .sched_count0      (sched_count0),
    .sched_period0     (sched_period0),
    .sched_gen0        (sched_gen0),
    .sched_count1      (sched_count1),
    .sched_period1     (sched_period1),
    .sched_gen1        (sched_gen1),
    .confirm_count     (confirm_count),
    .applied_count     (applied_count),
    .count_update      (count_update),
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .core_state        (state),
    .train_arm         (train_arm),
    .train_lane        (train_lane),
    .train_pattern     (train_pattern),
    .train_offset      (train_offset),
    .train_mask        (train_mask),
    .train_done          (train_done),
    .train_status        (train_status),
    .train_logged        (train_logged),
    .train_logged_status (train_logged_status),
    .mdio_write          (mdio_write),
    .mdio_index          (mdio_index),
    .mdio_wdata          (mdio_wdata),
    .mdio_read           (mdio_read)
  );

  // ==========================================================================
  // Core domain
  // ==========================================================================
  // LINK_CFG.RATE changes only while the link domains are held in reset, so
  // the coding mode is a static select like LINK_CFG.FEC.
  localparam logic [1:0] RATE_UHBR10 = 2'd2;

  logic            uhbr;
  link_state_t     lanes_state;
  link_state_t     builder_state;
  uhbr_inj_t [3:0] sched_inj;
  inj_t [3:0]      inj;
  logic            step;

  assign uhbr = rate == RATE_UHBR10;

  // The 8b/10b lanes take a registered copy of the state, so the mode select
  // leaves the long fanout path from the sequencer, and their schedulers take
  // the same delayed copy to stay aligned. The 128b/132b builder samples the
  // state directly, because its step pattern counts from the reset release.
  link_state_t state_delayed;
  link_state_t sched_state;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state_delayed <= LINK_IDLE;
      lanes_state   <= LINK_IDLE;
    end else begin
      state_delayed <= state;
      lanes_state   <= uhbr ? LINK_IDLE : state;
    end
  end

  assign builder_state = uhbr ? state : LINK_IDLE;
  assign sched_state   = uhbr ? state : state_delayed;

  always_comb
    for (int lane = 0; lane < 4; lane++)
      inj[lane] = '{valid: sched_inj[lane].valid && !uhbr, slot: sched_inj[lane].slot[1:0],
                    point: sched_inj[lane].point, mask: sched_inj[lane].mask,
                    id: sched_inj[lane].id};

  link_sequencer u_sequencer (
    .clk_ctrl     (clk_ctrl),
    .rst_ctrl_n   (rst_ctrl_n),
    .command      (link_command),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .auto_mode    (auto_mode),
    .align_length (align_length),
    .tps1_length  (tps1_length),
    .tps2_length  (tps2_length),
    .state        (state),
    .pause        (link_pause)
  );

  logic [19:0]                    sram_addr;
  logic [35:0]                    sram_dq_o;
  logic [35:0]                    sram_dq_oe;
  logic [35:0]                    sram_dq_i;
  logic                           sram_write_req;
  logic [19:0]                    sram_write_addr;
  logic [35:0]                    sram_write_data;
  logic                           sram_write_ack;
  sched_pkg::sched_retire_t [3:0] retire;
  logic                           keys_live;
  sched_pkg::fetch_key_t [3:0]    head_key;
  sched_pkg::fetch_key_t [3:0]    last_key;
  logic [3:0]                     issue_ready;
  logic                           restart_resume;
  logic [47:0]                    restart_position;
  sched_pkg::fetch_key_t          restart_key;
  logic [31:0]                    record_iteration;
  logic [18:0]                    record_index;
  sched_pkg::fetch_key_t [3:0]    mark_key;
  logic                           mark_void;
  logic [31:0]                    resume_frame;
  logic [11:0]                    resume_line;
  logic [15:0]                    resume_slot;
  logic [8:0]                     resume_bs_count;
  logic [15:0]                    resume_pattern;
  logic                           issue_taken;
  logic                           issue_taken_half;
  logic                           issue_idle;

  sched_top u_sched (
    .clk_ctrl          (clk_ctrl),
    .rst_ctrl_n        (rst_ctrl_n),
    .cfg_run           (sched_run),
    .cfg_single        (sched_single),
    .cfg_next_half     (sched_next_half),
    .cfg_switch        (sched_switch),
    .cfg_count0        (sched_count0),
    .cfg_period0       (sched_period0),
    .cfg_gen0          (sched_gen0),
    .cfg_count1        (sched_count1),
    .cfg_period1       (sched_period1),
    .cfg_gen1          (sched_gen1),
    .cfg_switch_done   (sched_switch_done),
    .cfg_active_half   (sched_active_half),
    .cfg_half_busy     (sched_half_busy),
    .log_taken         (issue_taken),
    .log_taken_half    (issue_taken_half),
    .log_idle          (issue_idle),
    .mark_key          (mark_key),
    .mark_void         (mark_void),
    .clk_sram          (clk_sram),
    .rst_sram_n        (rst_sram_n),
    .host_write_req    (sram_write_req),
    .host_write_addr   (sram_write_addr),
    .host_write_data   (sram_write_data),
    .host_write_ack    (sram_write_ack),
    .sram_addr         (sram_addr),
    .sram_dq_o         (sram_dq_o),
    .sram_dq_oe        (sram_dq_oe),
    .sram_dq_i         (sram_dq_i),
    .sram_bw_n         (sram_bw_n),
    .sram_we_n         (sram_we_n),
    .sram_adv_n        (sram_adv_n),
    .sram_ce_n         (sram_ce_n),
    .sram_oe_n         (sram_oe_n),
    .sram_cen_n        (sram_cen_n),
    .sram_zz           (sram_zz),
    .sram_mode         (sram_mode),
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .uhbr              (uhbr),
    .state             (sched_state),
    .step              (step),
    .restart_position  (restart_position),
    .restart_key       (restart_key),
    .inj               (sched_inj),
    .retire            (retire),
    .retire_ready      (issue_ready),
    .late_count        (),
    .malformed_count   (),
    .keys_live         (keys_live),
    .head_key          (head_key),
    .last_key          (last_key)
  );

  // Lane position of slot 0 of the last word that the schedulers saw in
  // STREAM, counted as they count it. The event log reads it for the GAP
  // record once clk_core has stopped. Both start at the restart position,
  // which is 0 unless the run resumes from a checkpoint.
  logic [47:0] next_position;
  logic [47:0] stop_position;
  logic        position_loaded;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      next_position   <= '0;
      stop_position   <= '0;
      position_loaded <= 1'b0;
    end else if (!position_loaded) begin
      next_position   <= restart_position;
      stop_position   <= restart_position;
      position_loaded <= 1'b1;
    end else if (sched_state == LINK_STREAM && (!uhbr || step)) begin
      next_position <= next_position + (uhbr ? 48'd34 : 48'd4);
      stop_position <= next_position;
    end
  end

  // ==========================================================================
  // Table banks
  // ==========================================================================
  logic        bank_active;
  logic        bank_pending;
  logic        bank_settling;
  logic [31:0] bank_swap_count;
  logic [31:0] bank_swap_stream;
  logic [31:0] bank_swap_frame;
  logic        bank_swap_taken;
  logic        bank_swap_request;
  logic        bank_swap_bank;
  logic        table_valid;
  logic        table_bank;
  logic [9:0]  table_address;
  logic [31:0] table_data;
  logic        table_ready;
  logic        table_write;
  logic        table_write_bank;
  logic [9:0]  table_write_address;
  logic [31:0] table_write_data;
  logic        bank_load;
  logic        bank_load_pending;
  logic        bank_swap;
  logic        bank_stream_start;
  logic        bank_core_swap_taken;
  logic [31:0] bank_core_swap_frame;
  logic        bank_settled;

  table_bank_ctrl u_banks (
    .clk_ctrl               (clk_ctrl),
    .rst_ctrl_n             (rst_ctrl_n),
    .core_arst_n            (core_arst_n),
    .swap_request           (bank_swap_request),
    .swap_bank              (bank_swap_bank),
    .bank_active            (bank_active),
    .bank_pending           (bank_pending),
    .bank_settling          (bank_settling),
    .bank_swap_count        (bank_swap_count),
    .bank_swap_stream       (bank_swap_stream),
    .bank_swap_frame        (bank_swap_frame),
    .bank_swap_taken        (bank_swap_taken),
    .clk_eth_tx             (clk_eth_tx),
    .rst_eth_tx_n           (rst_eth_tx_n),
    .table_valid            (table_valid),
    .table_bank             (table_bank),
    .table_address          (table_address),
    .table_data             (table_data),
    .table_ready            (table_ready),
    .table_write            (table_write),
    .table_write_bank       (table_write_bank),
    .table_write_address    (table_write_address),
    .table_write_data       (table_write_data),
    .clk_core               (clk_core),
    .rst_core_n             (rst_core_n),
    .core_bank_load         (bank_load),
    .core_bank_load_pending (bank_load_pending),
    .core_swap              (bank_swap),
    .core_stream_start      (bank_stream_start),
    .core_swap_taken        (bank_core_swap_taken),
    .core_swap_frame        (bank_core_swap_frame),
    .core_settled           (bank_settled)
  );

  // ==========================================================================
  // 8b/10b lanes and the 128b/132b builder
  // ==========================================================================
  // Both share the stream sequencer inside link_lanes. The unit that is not
  // selected sees LINK_IDLE and no training arm, so it stays quiet.
  logic [159:0]                          lanes_word;
  lane_tag_t [3:0]                       lanes_tag;
  logic                                  lanes_align;
  logic                                  lanes_valid;
  logic [3:0]                            lanes_train_done;
  logic [3:0][2:0]                       lanes_train_status;
  logic                                  stream_run;
  logic [1:0]                            stream_take;
  logic [1:0]                            stream_take_next;
  coding_pkg::stream_sym_t [1:0][3:0][3:0] stream_head;
  logic                                  place_take;
  logic                                  place_block_start;
  logic                                  place_streaming;
  logic                                  place_line_start;
  logic                                  place_frame_start;
  logic [31:0]                           place_frame;
  logic [15:0]                           place_ystep;
  logic                                  place_bank;

  link_lanes u_lanes (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .fec_enable          (fec_enable),
    .skew                (skew),
    .state               (lanes_state),
    .inj                 (inj),
    .train_arm           (train_arm & {4{!uhbr}}),
    .train_lane          (train_lane),
    .train_pattern       (train_pattern),
    .train_offset        (train_offset),
    .train_mask          (train_mask),
    .train_done          (lanes_train_done),
    .train_status        (lanes_train_status),
    .uhbr                (uhbr),
    .uhbr_run            (stream_run),
    .uhbr_take           (stream_take),
    .uhbr_take_next      (stream_take_next),
    .uhbr_head           (stream_head),
    .bus_word            (lanes_word),
    .bus_tag             (lanes_tag),
    .bus_align           (lanes_align),
    .bus_valid           (lanes_valid),
    .clk_eth_tx          (clk_eth_tx),
    .table_write         (table_write),
    .table_write_bank    (table_write_bank),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .bank_load           (bank_load),
    .bank_load_pending   (bank_load_pending),
    .bank_swap           (bank_swap),
    .bank_stream_start   (bank_stream_start),
    .bank_swap_taken     (bank_core_swap_taken),
    .bank_swap_frame     (bank_core_swap_frame),
    .bank_settled        (bank_settled),
    .place_take          (place_take),
    .place_block_start   (place_block_start),
    .place_streaming     (place_streaming),
    .place_line_start    (place_line_start),
    .place_frame_start   (place_frame_start),
    .place_frame         (place_frame),
    .place_ystep         (place_ystep),
    .place_bank          (place_bank),
    .resume              (restart_resume),
    .resume_frame        (resume_frame),
    .resume_line         (resume_line),
    .resume_slot         (resume_slot),
    .resume_bs_count     (resume_bs_count),
    .resume_pattern      (resume_pattern)
  );

  logic [159:0]    builder_word;
  lane_tag_t [3:0] builder_tag;
  logic            builder_align;
  logic            builder_valid;
  logic [3:0]      builder_train_done;
  logic [3:0][2:0] builder_train_status;

  uhbr_builder u_uhbr (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .state            (builder_state),
    .step             (step),
    .inj              (sched_inj),
    .stream_run       (stream_run),
    .stream_take      (stream_take),
    .stream_take_next (stream_take_next),
    .stream_head      (stream_head),
    .train_arm        (train_arm & {4{uhbr}}),
    .train_lane       (train_lane),
    .train_pattern    (train_pattern),
    .train_offset     (train_offset),
    .train_mask       (train_mask),
    .train_done       (builder_train_done),
    .train_status     (builder_train_status),
    .bus_word         (builder_word),
    .bus_tag          (builder_tag),
    .bus_align        (builder_align),
    .bus_valid        (builder_valid)
  );

  logic [159:0]    bus_word;
  lane_tag_t [3:0] bus_tag;
  logic            bus_align;
  logic            bus_valid;

  // Resume marker
  // The bus flags of link_lanes follow its state input by 14 core cycles
  // (state register, stage 0 and the 12-stage output line). The word before
  // the first stream word of a resumed run carries lane 0's tag with applied
  // set and valid clear, which only the event log reads. That word is a
  // training word and never carries an event tag.
  localparam int FLAG_DELAY = 14;

  logic [FLAG_DELAY-1:0] stream_line;
  logic                  resume_marker;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) stream_line <= '0;
    else             stream_line <= {stream_line[FLAG_DELAY-2:0], lanes_state == LINK_STREAM};
  end

  assign resume_marker = restart_resume && stream_line[FLAG_DELAY-2] && !stream_line[FLAG_DELAY-1];

  always_comb begin
    bus_tag = uhbr ? builder_tag : lanes_tag;
    if (!uhbr && resume_marker) bus_tag[0].applied = 1'b1;
  end

  assign bus_word     = uhbr ? builder_word : lanes_word;
  assign bus_align    = uhbr ? builder_align : lanes_align;
  assign bus_valid    = uhbr ? builder_valid : lanes_valid;
  assign train_done   = uhbr ? builder_train_done : lanes_train_done;
  assign train_status = uhbr ? builder_train_status : lanes_train_status;

  // ==========================================================================
  // Gearbox
  // ==========================================================================
  logic            gear_pop;
  lane_tag_t [3:0] gear_tag;

  gearbox u_gearbox (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .bus_word        (bus_word),
    .bus_tag         (bus_tag),
    .bus_align       (bus_align),
    .bus_valid       (bus_valid),
    .clk_gear        (clk_gear),
    .rst_gear_n      (rst_gear_n),
    .eclk            (eclk),
    .gearing_reset   (gearing_hold),
    .pair            (bus_p),
    .confirm_valid   (),
    .confirm_applied (),
    .confirm_id      (),
    .gear_pop        (gear_pop),
    .gear_tag        (gear_tag),
    .clk_ctrl        (clk_ctrl),
    .rst_ctrl_n      (rst_ctrl_n),
    .count_freeze    (link_stop),
    .confirm_count   (confirm_count),
    .applied_count   (applied_count),
    .count_update    (count_update)
  );

  // ==========================================================================
  // Event log
  // ==========================================================================
  logic         log_valid;
  logic [127:0] log_record;
  logic         log_ready;
  logic [31:0]  log_dropped;
  logic         unconfirmed_valid;
  logic [47:0]  unconfirmed_position;
  logic [3:0]   logged_valid;
  sched_pkg::fetch_key_t [3:0] logged_key;

  event_log u_log (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .retire           (retire),
    .issue_ready      (issue_ready),
    .clk_gear         (clk_gear),
    .rst_gear_n       (rst_gear_n),
    .gear_pop         (gear_pop),
    .gear_tag         (gear_tag),
    .confirm_ready    (),
    .clk_ctrl         (clk_ctrl),
    .rst_ctrl_n       (rst_ctrl_n),
    .link_stop        (link_stop),
    .stop_cause       (stop_cause),
    .stop_rate        (rate),
    .stop_position    (stop_position),
    .resume_run       (restart_resume),
    .resume_rate      (rate),
    .resume_iteration (record_iteration),
    .resume_index     (record_index),
    .resume_half      (sched_active_half),
    .resume_gen       (sched_active_half ? sched_gen1 : sched_gen0),
    .resume_position  (restart_position),
    .train_done       (train_logged),
    .train_status     (train_logged_status),
    .train_lane       (train_lane),
    .train_offset     (train_offset),
    .train_mask       (train_mask),
    .log_drained      (log_drained),
    .log_dropped      (log_dropped),
    .pair_mismatch    (),
    .issue_taken      (issue_taken),
    .issue_taken_half (issue_taken_half),
    .issue_idle       (issue_idle),
    .unconfirmed_valid    (unconfirmed_valid),
    .unconfirmed_position (unconfirmed_position),
    .logged_valid     (logged_valid),
    .logged_key       (logged_key),
    .clk_eth_tx       (clk_eth_tx),
    .rst_eth_tx_n     (rst_eth_tx_n),
    .log_valid        (log_valid),
    .log_record       (log_record),
    .log_ready        (log_ready)
  );

  // ==========================================================================
  // Checkpoints and the resume point
  // ==========================================================================
  // The restart position is static while the core runs, because it changes
  // only when a stop has been drained, and the restart key is void from RUN
  // cleared on. The marks move with every logged record, and the schedule
  // path loads its own copies of them by a handshake while it is in reset.
  checkpoint_ring u_checkpoints (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .take                 (place_take),
    .block_start          (place_block_start),
    .streaming            (place_streaming),
    .line_start           (place_line_start),
    .frame_start          (place_frame_start),
    .frame                (place_frame),
    .ystep                (place_ystep),
    .bank                 (place_bank),
    .keys_live            (keys_live),
    .head_key             (head_key),
    .last_key             (last_key),
    .uhbr                 (uhbr),
    .clk_ctrl             (clk_ctrl),
    .rst_ctrl_n           (rst_ctrl_n),
    .schedule_run         (sched_run),
    .link_stop            (link_stop),
    .log_drained          (log_drained),
    .unconfirmed_valid    (unconfirmed_valid),
    .unconfirmed_position (unconfirmed_position),
    .stop_position        (stop_position),
    .logged_valid         (logged_valid),
    .logged_key           (logged_key),
    .mark_void            (mark_void),
    .ring_write           (),
    .scanning             (),
    .resume_valid         (),
    .resume_found         (),
    .resume_from_event    (),
    .resume_position      (),
    .resume_stop_position (),
    .resume_checkpoint    (),
    .resume_frame         (resume_frame),
    .resume_line          (resume_line),
    .resume_slot          (resume_slot),
    .resume_bs_count      (resume_bs_count),
    .resume_pattern       (resume_pattern),
    .resume_bank          (),
    .resume_key           (),
    .restart_resume       (restart_resume),
    .restart_position     (restart_position),
    .restart_key          (restart_key),
    .record_iteration     (record_iteration),
    .record_index         (record_index),
    .mark_key             (mark_key)
  );

  // ==========================================================================
  // Ethernet host port
  // ==========================================================================
  host_port u_host (
    .clk_eth_tx        (clk_eth_tx),
    .clk_eth_tx90      (clk_eth_tx90),
    .rst_eth_tx_n      (rst_eth_tx_n),
    .clk_eth_rx        (clk_eth_rx),
    .rst_eth_rx_n      (rst_eth_rx_n),
    .rgmii_txc         (rgmii_txc),
    .rgmii_tx_ctl      (rgmii_tx_ctl),
    .rgmii_txd         (rgmii_txd),
    .rgmii_rx_ctl      (rgmii_rx_ctl),
    .rgmii_rxd         (rgmii_rxd),
    .clk_ctrl          (clk_ctrl),
    .rst_ctrl_n        (rst_ctrl_n),
    .host_reg_req      (host_reg_req),
    .host_reg_we       (host_reg_we),
    .host_reg_addr     (host_reg_addr),
    .host_reg_wdata    (host_reg_wdata),
    .host_reg_rdata    (host_reg_rdata),
    .host_reg_ack      (host_reg_ack),
    .bank_active       (bank_active),
    .bank_pending      (bank_pending),
    .bank_settling     (bank_settling),
    .bank_swap_count   (bank_swap_count),
    .bank_swap_stream  (bank_swap_stream),
    .bank_swap_frame   (bank_swap_frame),
    .bank_swap_taken   (bank_swap_taken),
    .bank_swap_request (bank_swap_request),
    .bank_swap_bank    (bank_swap_bank),
    .sched_single      (sched_single),
    .sched_half_busy   (sched_half_busy),
    .log_dropped       (log_dropped),
    .log_valid         (log_valid),
    .log_record        (log_record),
    .log_ready         (log_ready),
    .table_valid       (table_valid),
    .table_bank        (table_bank),
    .table_address     (table_address),
    .table_data        (table_data),
    .table_ready       (table_ready),
    .clk_sram          (clk_sram),
    .rst_sram_n        (rst_sram_n),
    .sram_write_req    (sram_write_req),
    .sram_write_addr   (sram_write_addr),
    .sram_write_data   (sram_write_data),
    .sram_write_ack    (sram_write_ack)
  );

  // ==========================================================================
  // SRAM pins
  // ==========================================================================
  // The clock leaves through an output DDR cell so that it has the same
  // output path as the address and data registers.
  ODDRX1F #(
    .GSR ("DISABLED")
  ) u_sram_clk (
    .SCLK (clk_sram),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (sram_clk)
  );

  assign sram_a    = sram_addr;
  assign sram_dq_i = sram_dq;

  for (genvar bit_index = 0; bit_index < 36; bit_index++) begin : g_sram_dq
    assign sram_dq[bit_index] = sram_dq_oe[bit_index] ? sram_dq_o[bit_index] : 1'bz;
  end

  // ==========================================================================
  // Control processor
  // ==========================================================================
  cpu_unit u_cpu (
    .clk_ctrl   (clk_ctrl),
    .rst_ctrl_n (rst_ctrl_n),
    .reg_req    (cpu_reg_req),
    .reg_we     (cpu_reg_we),
    .reg_addr   (cpu_reg_addr),
    .reg_wdata  (cpu_reg_wdata),
    .reg_rdata  (cpu_reg_rdata),
    .reg_ack    (cpu_reg_ack),
    .card_sck   (card_sck),
    .card_mosi  (card_mosi),
    .card_miso  (card_miso),
    .card_cs_n  (card_cs_n),
    .aux_tx     (aux_tx),
    .aux_rx     (aux_rx),
    .aux_oe     (aux_oe),
    .hpd        (hpd),
    .cpu_halted (),
    .cpu_trap   ()
  );

endmodule

`default_nettype wire
