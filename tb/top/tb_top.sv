// ============================================================================
// tb_top.sv  Top-level testbench around dp_top
// ============================================================================

`timescale 1ps / 1fs
`default_nettype none

// ============================================================================
// Hierarchy used by the back door and the forced events
// ============================================================================
`ifndef TB_CLK_CTRL
`define TB_CLK_CTRL     u_dut.clk_ctrl
`endif
`ifndef TB_REG_REQ
`define TB_REG_REQ      u_dut.host_reg_req
`endif
`ifndef TB_REG_WE
`define TB_REG_WE       u_dut.host_reg_we
`endif
`ifndef TB_REG_ADDR
`define TB_REG_ADDR     u_dut.host_reg_addr
`endif
`ifndef TB_REG_WDATA
`define TB_REG_WDATA    u_dut.host_reg_wdata
`endif
`ifndef TB_REG_RDATA
`define TB_REG_RDATA    u_dut.host_reg_rdata
`endif
`ifndef TB_REG_ACK
`define TB_REG_ACK      u_dut.host_reg_ack
`endif
`ifndef TB_CPU_REQ
`define TB_CPU_REQ      u_dut.cpu_reg_req
`endif
`ifndef TB_CPU_WE
`define TB_CPU_WE       u_dut.cpu_reg_we
`endif
`ifndef TB_CPU_ADDR
`define TB_CPU_ADDR     u_dut.cpu_reg_addr
`endif
`ifndef TB_CPU_ACK
`define TB_CPU_ACK      u_dut.cpu_reg_ack
`endif
`ifndef TB_RST_CORE
`define TB_RST_CORE     u_dut.rst_core_n
`endif
`ifndef TB_CLK_CORE
`define TB_CLK_CORE     u_dut.clk_core
`endif
`ifndef TB_LINK_STATE
`define TB_LINK_STATE   u_dut.state
`endif
`ifndef TB_TRAIN_ARMED
`define TB_TRAIN_ARMED  u_dut.u_regs.armed
`endif
`ifndef TB_TRAIN_FIELDS
`define TB_TRAIN_FIELDS(e) {u_dut.train_lane[e], u_dut.train_pattern[e], u_dut.train_offset[e], u_dut.train_mask[e]}
`endif
`ifndef TB_ARST_CORE
`define TB_ARST_CORE    u_dut.u_rst_core.arst_n
`endif
`ifndef TB_ARST_GEAR
`define TB_ARST_GEAR    u_dut.u_rst_gear.arst_n
`endif
`ifndef TB_ARST_SRAM
`define TB_ARST_SRAM    u_dut.u_rst_sram.arst_n
`endif
`ifndef TB_ARST_CTRL
`define TB_ARST_CTRL    u_dut.u_rst_ctrl.arst_n
`endif
`ifndef TB_SCHED_READY
`define TB_SCHED_READY  u_dut.u_sched.u_path.crossing_ready
`endif
`ifndef TB_ARST_ETH_TX
`define TB_ARST_ETH_TX  u_dut.u_rst_eth_tx.arst_n
`endif
`ifndef TB_ARST_ETH_RX
`define TB_ARST_ETH_RX  u_dut.u_rst_eth_rx.arst_n
`endif
`ifndef TB_RST_ETH_TX
`define TB_RST_ETH_TX   u_dut.rst_eth_tx_n
`endif
`ifndef TB_RST_ETH_RX
`define TB_RST_ETH_RX   u_dut.rst_eth_rx_n
`endif
`ifndef TB_RST_CTRL
`define TB_RST_CTRL     u_dut.rst_ctrl_n
`endif
`ifndef TB_MDIO_OE
`define TB_MDIO_OE      u_dut.mdio_oe
`endif
`ifndef TB_PATH_CORE_RST
`define TB_PATH_CORE_RST u_dut.u_sched.path_core_rst_n
`endif
`ifndef TB_PATH_SRAM_RST
`define TB_PATH_SRAM_RST u_dut.u_sched.path_sram_rst_n
`endif

module tb_top;

  import "DPI-C" function int  tb_card_quarter(input real now, output bit level,
                                               output real quarter, output real phase);
  import "DPI-C" function void tb_card_sample(input int unsigned bits);
  import "DPI-C" function void tb_card_transition(input real now);
  import "DPI-C" function real tb_osc_half_period();
  import "DPI-C" function real tb_board_reset_time();
  import "DPI-C" function void tb_ctrl_tick(input bit ack, input int unsigned rdata,
                                            output bit req, output bit we,
                                            output int unsigned addr, output int unsigned wdata,
                                            output int unsigned forces);
  import "DPI-C" function void tb_core_start(input int unsigned idle_cycles);
  import "DPI-C" function void tb_ctrl_monitor(input bit cpu_write, input int unsigned cpu_addr,
                                               input bit host_req, input bit host_ack, input bit host_write,
                                               input int unsigned host_addr,
                                               input bit core_running, input int unsigned armed,
                                               input longint fields0, input longint fields1,
                                               input longint fields2, input longint fields3);
  import "DPI-C" function bit  tb_back_door();
  import "DPI-C" function real tb_rxc_half_period();
  import "DPI-C" function void tb_eth_rx_edge(input bit rising, input real now, input bit phy_running,
                                              input bit rst_rx_n, input bit rst_tx_n,
                                              output bit ctl, output int unsigned data);
  import "DPI-C" function void tb_eth_tx_edge(input bit rising, input bit ctl,
                                              input int unsigned data, input real now);
  import "DPI-C" function void tb_ctrl_release(input real now);
  import "DPI-C" function void tb_mdc_rising(input real now, input bit mdio, output bit change,
                                             output bit drive, output bit level, output real delay);
  import "DPI-C" function void tb_phy_reset(input bit asserted, input real now);
  import "DPI-C" function void tb_phy_ctrl_reset();
  import "DPI-C" function void tb_mdio_contention(input real now);
  import "DPI-C" function void tb_aux_pins(input real now, input bit oe, input bit level);
  import "DPI-C" function void tb_sink_pins(input real now, output bit aux, output bit hpd,
                                            output real hold);
  import "DPI-C" function void tb_link_state(input int unsigned cycle, input int unsigned state);

  // ==========================================================================
  // Board
  // ==========================================================================
  logic        card_clk;
  logic        osc_25m;
  logic        reset_n;
  wire  [19:0] bus_p;
  wire         card_sck;
  wire         card_mosi;
  wire         card_cs_n;
  wire         aux_tx;
  wire         aux_oe;
  wire         aux_rx;
  logic        sink_aux;
  logic        hpd;
  logic        rgmii_rxc;
  logic        rgmii_rx_ctl;
  logic [3:0]  rgmii_rxd;
  wire         rgmii_txc;
  wire         rgmii_tx_ctl;
  wire  [3:0]  rgmii_txd;
  wire         mdc;
  wire         mdio;
  wire         phy_reset_n;
  wire  [35:0] sram_dq;
  wire  [19:0] sram_a;
  wire  [3:0]  sram_bw_n;
  wire         sram_clk;
  wire         sram_adv_n;
  wire         sram_we_n;
  wire         sram_ce_n;
  wire         sram_oe_n;
  wire         sram_cen_n;
  wire         sram_zz;
  wire         sram_mode;

  // The PHY reset pulse is cut from 10 ms to 5 us and the link poll from
  // 1 ms to 100 us to keep the cases short. The synthesized netlist has no
  // parameters and keeps both.
`ifndef TB_DUT_PARAMETERS
`define TB_DUT_PARAMETERS #(.PHY_RESET_CYCLES (250), .PHY_POLL_CYCLES (5000))
`endif
  dp_top `TB_DUT_PARAMETERS u_dut (
    .card_clk_p   (card_clk),
    .bus_p        (bus_p),
    .card_sck     (card_sck),
    .card_mosi    (card_mosi),
    .card_miso    (1'b1),
    .card_cs_n    (card_cs_n),
    .aux_tx       (aux_tx),
    .aux_rx       (aux_rx),
    .aux_oe       (aux_oe),
    .hpd          (hpd),
    .osc_25m      (osc_25m),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .mdc          (mdc),
    .mdio         (mdio),
    .phy_reset_n  (phy_reset_n),
    .sram_dq      (sram_dq),
    .sram_bw_n    (sram_bw_n),
    .sram_clk     (sram_clk),
    .sram_a       (sram_a),
    .sram_adv_n   (sram_adv_n),
    .sram_we_n    (sram_we_n),
    .sram_ce_n    (sram_ce_n),
    .sram_oe_n    (sram_oe_n),
    .sram_cen_n   (sram_cen_n),
    .sram_zz      (sram_zz),
    .sram_mode    (sram_mode),
    .reset_n      (reset_n)
  );

  tb_sram u_sram (
    .clk   (sram_clk),
    .a     (sram_a),
    .dq    (sram_dq),
    .bw_n  (sram_bw_n),
    .we_n  (sram_we_n),
    .adv_n (sram_adv_n),
    .ce_n  (sram_ce_n),
    .oe_n  (sram_oe_n),
    .cen_n (sram_cen_n),
    .zz    (sram_zz),
    .mode  (sram_mode)
  );

  // ==========================================================================
  // Sink on AUX and hot-plug detect
  // ==========================================================================
  // The card's transceiver echoes the request while it drives the line
  assign aux_rx = aux_oe ? aux_tx : sink_aux;

  initial begin
    sink_aux = 1'b0;
    hpd      = 1'b0;
  end

  always begin : sink_pins
    bit  aux_level;
    bit  hpd_level;
    real hold;
    tb_sink_pins($realtime, aux_level, hpd_level, hold);
    sink_aux = aux_level;
    hpd      = hpd_level;
    #(hold);
  end

  always @(aux_tx or aux_oe)
    tb_aux_pins($realtime, aux_oe, aux_tx);

  // ==========================================================================
  // Card clock and card sampling
  // ==========================================================================
  // The harness hands out the clock a quarter period at a time, with the
  // card's sampling point inside that quarter, so drift and stops stay in C++.
  initial card_clk = 1'b0;

  always begin : card_clock
    bit  level;
    real quarter;
    real phase;
    if (tb_card_quarter($realtime, level, quarter, phase) != 0) begin
      card_clk = level;
      #(phase);
      tb_card_sample({12'd0, bus_p});
      #(quarter - phase);
    end else begin
      card_clk = 1'b0;
      #(quarter);
    end
  end

  always @(bus_p)
    tb_card_transition($realtime);

  // ==========================================================================
  // Oscillator and board reset
  // ==========================================================================
  real osc_half;

  initial begin
    osc_25m  = 1'b0;
    osc_half = 0.0;
  end

  always begin : oscillator
    if (osc_half == 0.0)
      osc_half = tb_osc_half_period();
    #(osc_half);
    osc_25m = ~osc_25m;
  end

  initial begin
    reset_n = 1'b0;
    #(tb_board_reset_time());
    reset_n = 1'b1;
  end

  // ==========================================================================
  // Ethernet PHY
  // ==========================================================================
  // The PHY runs with its receive delay off, so RXD and RX_CTL change within
  // TskewT of each RXC edge. The behavioural IDDRX1F cells have no clock
  // insertion delay, so RXC reaches dp_top t_g (2.5 ns) late, as the primary
  // clock net would deliver it to the top-edge I/O logic.
  localparam real RX_SKEW      = 500.0;
  localparam real RX_INSERTION = 2500.0;

  logic phy_rxc;
  real  rxc_half;

  assign #(RX_INSERTION) rgmii_rxc = phy_rxc;

  initial begin
    phy_rxc      = 1'b0;
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd    = 4'd0;
    rxc_half     = 0.0;
  end

  always begin : phy_receive
    bit          ctl;
    int unsigned data;
    if (rxc_half == 0.0)
      rxc_half = tb_rxc_half_period();
    #(rxc_half);
    phy_rxc = ~phy_rxc;
    tb_eth_rx_edge(phy_rxc, $realtime, phy_reset_n, `TB_RST_ETH_RX, `TB_RST_ETH_TX, ctl, data);
    rgmii_rx_ctl <= #(RX_SKEW) ctl;
    rgmii_rxd    <= #(RX_SKEW) data[3:0];
  end

  // The PHY samples TXD and TX_CTL on both TXC edges
  always @(posedge rgmii_txc)
    tb_eth_tx_edge(1'b1, rgmii_tx_ctl, {28'd0, rgmii_txd}, $realtime);

  always @(negedge rgmii_txc)
    tb_eth_tx_edge(1'b0, rgmii_tx_ctl, {28'd0, rgmii_txd}, $realtime);

  // Log timestamps count from this release
  always @(posedge `TB_RST_CTRL)
    tb_ctrl_release($realtime);

  // ==========================================================================
  // PHY management
  // ==========================================================================
  // MDIO has the board's pull-up. The PHY changes its drive a clause 22
  // output delay after a rising MDC edge, and lets go at once in reset.
  logic phy_mdio_oe;
  logic phy_mdio_out;

  pullup (mdio);
  assign mdio = phy_mdio_oe ? phy_mdio_out : 1'bz;

  initial begin
    phy_mdio_oe  = 1'b0;
    phy_mdio_out = 1'b1;
  end

  always @(posedge mdc) begin : phy_management
    bit  change;
    bit  drive;
    bit  level;
    real delay;
    tb_mdc_rising($realtime, mdio, change, drive, level, delay);
    if (change) begin
      phy_mdio_oe  <= #(delay) drive & phy_reset_n;
      phy_mdio_out <= #(delay) level;
    end
  end

  always @(phy_reset_n) begin
    tb_phy_reset(!phy_reset_n, $realtime);
    if (!phy_reset_n)
      phy_mdio_oe = 1'b0;
  end

  always @(negedge `TB_RST_CTRL)
    tb_phy_ctrl_reset();

  always @(`TB_MDIO_OE or phy_mdio_oe)
    if (`TB_MDIO_OE && phy_mdio_oe)
      tb_mdio_contention($realtime);

  // ==========================================================================
  // Core cycles from the reset release to the first state after IDLE
  // ==========================================================================
  // The 128b/132b lane bits count from the core reset release, which the
  // card cannot see, so the testbench reports it.
  // Every state change is reported too, because under LINK_CMD the phase
  // lengths are known only once the firmware has trained the link.
  int unsigned         core_cycles;
  bit                  core_started;
  dp_pkg::link_state_t core_state;

  always @(posedge `TB_CLK_CORE or negedge `TB_RST_CORE) begin
    if (!`TB_RST_CORE) begin
      core_cycles  <= 0;
      core_started <= 1'b0;
      core_state   <= dp_pkg::LINK_IDLE;
    end else begin
      core_cycles <= core_cycles + 1;
      if (!core_started && `TB_LINK_STATE != dp_pkg::LINK_IDLE) begin
        core_started <= 1'b1;
        tb_core_start(core_cycles);
      end
      if (`TB_LINK_STATE != core_state) begin
        core_state <= dp_pkg::link_state_t'(`TB_LINK_STATE);
        tb_link_state(core_cycles, 32'(`TB_LINK_STATE));
      end
    end
  end

  // ==========================================================================
  // Checkpoint ring and resume point
  // ==========================================================================
  // The netlist keeps no names inside the ring, so the gate-level run leaves
  // this probe out.
`ifndef TB_NO_CHECKPOINTS
  import "DPI-C" function void tb_checkpoint(input longint position, input int unsigned frame,
                                             input int unsigned line, input int unsigned slot,
                                             input int unsigned bs_count, input bit key_valid,
                                             input int unsigned iteration, input int unsigned index);
  import "DPI-C" function void tb_resume_point(input bit found, input bit from_event,
                                               input longint position, input longint checkpoint,
                                               input longint stop_position, input int unsigned marked,
                                               input longint mark0, input longint mark1,
                                               input longint mark2, input longint mark3);

  // A mark is passed as its fetch key, iteration above a 19-bit index
  function automatic longint mark_of(input int lane);
    return longint'({u_dut.u_checkpoints.mark_key[lane].iteration, u_dut.u_checkpoints.mark_key[lane].index});
  endfunction

  bit resume_seen;

  import "DPI-C" function void tb_ring_scan_write();

  always @(posedge `TB_CLK_CTRL) begin
    if (u_dut.u_checkpoints.ring_write && u_dut.u_checkpoints.scanning)
      tb_ring_scan_write();
    if (u_dut.u_checkpoints.ring_write)
      tb_checkpoint(longint'(u_dut.u_checkpoints.crossed.position), u_dut.u_checkpoints.crossed.frame,
                    32'(u_dut.u_checkpoints.crossed.line), 32'(u_dut.u_checkpoints.crossed.slot),
                    32'(u_dut.u_checkpoints.crossed.bs_count), u_dut.u_checkpoints.crossed.key.valid,
                    u_dut.u_checkpoints.crossed.key.iteration, 32'(u_dut.u_checkpoints.crossed.key.index));
    resume_seen <= u_dut.u_checkpoints.resume_valid;
    if (u_dut.u_checkpoints.resume_valid && !resume_seen)
      tb_resume_point(u_dut.u_checkpoints.resume_found, u_dut.u_checkpoints.resume_from_event,
                      longint'(u_dut.u_checkpoints.resume_position),
                      longint'(u_dut.u_checkpoints.resume_checkpoint),
                      longint'(u_dut.u_checkpoints.resume_stop_position),
                      32'({u_dut.u_checkpoints.mark_key[3].valid, u_dut.u_checkpoints.mark_key[2].valid,
                           u_dut.u_checkpoints.mark_key[1].valid, u_dut.u_checkpoints.mark_key[0].valid}),
                      mark_of(0), mark_of(1), mark_of(2), mark_of(3));
  end

  // ==========================================================================
  // Resume marker delay
  // ==========================================================================
  // dp_top marks the word before the first resumed stream word by a copy of
  // link_lanes' flag latency, so an ALIGN flag delayed as far must match
  // the lanes' own bus_align in every core cycle.
  import "DPI-C" function void tb_marker_delay(input bit agree);

  bit [u_dut.FLAG_DELAY-1:0] align_line;

  always @(posedge u_dut.clk_core) begin
    if (!u_dut.rst_core_n) begin
      align_line <= '0;
    end else begin
      align_line <= {align_line[u_dut.FLAG_DELAY-2:0], u_dut.lanes_state == dp_pkg::LINK_ALIGN};
      tb_marker_delay(align_line[u_dut.FLAG_DELAY-1] == u_dut.lanes_align);
    end
  end

  // ==========================================================================
  // Restart key crossing
  // ==========================================================================
  // The prefetch reads the restart key from clk_ctrl without a synchronizer
  // while it seeks, so the key must hold from the release of the prefetch
  // reset until the prefetch starts reading.
  import "DPI-C" function void tb_seek_check(input bit held, input longint seen, input longint previous);
  import "DPI-C" function void tb_seek_probe();

  initial tb_seek_probe();

  sched_pkg::fetch_key_t seek_key;
  bit                    seeking;

  always @(posedge u_dut.clk_sram) begin
    if (u_dut.u_sched.u_prefetch.rst_n && !u_dut.u_sched.u_prefetch.started) begin
      if (seeking)
        tb_seek_check(u_dut.u_sched.restart_key == seek_key, longint'(u_dut.u_sched.restart_key),
                      longint'(seek_key));
      seeking  <= 1'b1;
      seek_key <= u_dut.u_sched.restart_key;
    end else begin
      seeking <= 1'b0;
    end
  end

  // ==========================================================================
  // Lane mark copies
  // ==========================================================================
  // A copy may change only while the clk_core side of the path reset is
  // asserted, in the cycle before and the cycle after its edge, or with
  // rst_core_n. Values read at a clock edge are those before it.
  import "DPI-C" function void tb_mark_copy(input bit held, input int unsigned lane,
                                            input longint previous, input longint current);
  import "DPI-C" function void tb_mark_answer(input bit live, input int unsigned lane,
                                              input longint written, input longint taken);

  sched_pkg::fetch_key_t [3:0] copy_last;
  bit                          copy_held_last;
  bit                          copy_core_last;

  always @(posedge u_dut.clk_core) begin
    for (int lane = 0; lane < 4; lane++)
      if (copy_core_last && `TB_RST_CORE && u_dut.u_sched.u_path.mark_key[lane] != copy_last[lane])
        tb_mark_copy(copy_held_last && !`TB_PATH_CORE_RST, lane, longint'(copy_last[lane]),
                     longint'(u_dut.u_sched.u_path.mark_key[lane]));
    copy_last      <= u_dut.u_sched.u_path.mark_key;
    copy_held_last <= !`TB_PATH_CORE_RST;
    copy_core_last <= `TB_RST_CORE;
  end

  // Issue entries written in clk_core and taken by the builder, per lane,
  // counted from the last reset of the FIFO's read side, when both restart
  // at zero. An entry written in the cycle of the request counts as before
  // it. Every answer, live or void, must find each lane's entries taken.
  longint written [4];
  longint written_at_request [4];
  longint taken [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_issue_count
    always @(posedge u_dut.clk_core) begin
      if (!u_dut.u_log.g_issue[lane].u_issue.rd_unit_rst_n) written[lane] <= 0;
      else if (u_dut.u_log.g_issue[lane].u_issue.push)      written[lane] <= written[lane] + 1;
      if (u_dut.u_sched.u_marks.request_send)
        written_at_request[lane] <= written[lane] + longint'(u_dut.u_log.g_issue[lane].u_issue.push);
    end

    always @(posedge u_dut.clk_ctrl) begin
      if (!u_dut.u_log.g_issue[lane].u_issue.rd_unit_rst_n) taken[lane] <= 0;
      else if (u_dut.u_log.issue_pop[lane])                 taken[lane] <= taken[lane] + 1;
      if (u_dut.u_sched.u_marks.answer_send)
        tb_mark_answer(!u_dut.u_sched.u_marks.answer_void, lane, written_at_request[lane],
                       taken[lane] + longint'(u_dut.u_log.issue_pop[lane]));
    end
  end
`endif

  // ==========================================================================
  // Schedule path reset
  // ==========================================================================
  // The lane engines, the issue FIFOs and the SRAM controller sample
  // registers that the path reset clears, and are reset by their domain
  // alone. Each side of the path reset may therefore change only at an edge
  // of its own clock or together with that domain's reset. A change in the
  // time step in which the other side's domain reset changes counts as
  // caused by it, because clk_ctrl and clk_sram edges coincide in the
  // simulation. The check waits 1 ps, so an edge in the same time step
  // counts whatever the event order.
`ifndef TB_NO_CHECKPOINTS
  import "DPI-C" function void tb_path_reset(input int unsigned side, input bit level, input bit at_edge,
                                             input bit domain_reset, input real now);

  realtime path_core_edge = -1.0;
  realtime path_sram_edge = -1.0;

  realtime core_reset_change = -1.0;
  realtime sram_reset_change = -1.0;

  always @(posedge u_dut.u_sched.clk_core) path_core_edge = $realtime;
  always @(posedge u_dut.u_sched.clk_sram) path_sram_edge = $realtime;
  always @(negedge `TB_RST_CORE or posedge `TB_RST_CORE) core_reset_change = $realtime;
  always @(negedge u_dut.rst_sram_n or posedge u_dut.rst_sram_n) sram_reset_change = $realtime;

  always @(`TB_PATH_CORE_RST) begin : path_core_check
    realtime changed;
    bit      level;
    changed = $realtime;
    level   = `TB_PATH_CORE_RST;
    #1;
    tb_path_reset(0, level, path_core_edge == changed && sram_reset_change != changed, !u_dut.u_sched.rst_core_n,
                  changed);
  end

  always @(`TB_PATH_SRAM_RST) begin : path_sram_check
    realtime changed;
    bit      level;
    changed = $realtime;
    level   = `TB_PATH_SRAM_RST;
    #1;
    tb_path_reset(1, level, path_sram_edge == changed && core_reset_change != changed, !u_dut.u_sched.rst_sram_n,
                  changed);
  end
`endif

  // ==========================================================================
  // Table swaps taken by the core
  // ==========================================================================
`ifndef TB_NO_CHECKPOINTS
  import "DPI-C" function void tb_swap_taken(input int unsigned frame, input bit bank);

  always @(posedge `TB_CLK_CORE)
    if (`TB_RST_CORE && u_dut.u_lanes.u_stream.bank_swap_taken)
      tb_swap_taken(u_dut.u_lanes.u_stream.bank_swap_frame, u_dut.u_lanes.u_stream.place_bank);
`endif

  // ==========================================================================
  // Firmware image of a broken copy
  // ==========================================================================
  // Loaded after the RAM's own initial value and long before the board
  // reset ends. The netlist keeps no names inside the units, so the
  // gate-level run leaves this out too.
`ifndef TB_NO_CHECKPOINTS
  initial begin : firmware_image
    string path;
    int    file;
    if ($value$plusargs("firmware=%s", path)) begin
      file = $fopen(path, "r");
      if (file == 0) $fatal(1, "FAIL  top: firmware image %s cannot be read", path);
      $fclose(file);
      #1;
      $readmemh(path, u_dut.u_cpu.u_memory.words);
    end
  end
`endif

`ifdef TB_DUMP
  initial begin
    $dumpfile("tb_top.fst");
    $dumpvars(0, u_dut);
  end
`endif

  // ==========================================================================
  // Lock dip and clock-primitive controls
  // ==========================================================================
`ifndef TB_NO_CHECKPOINTS
  import "DPI-C" function void tb_clock_controls(input real now, input bit eclk_hold, input bit gearing_hold,
                                                 input bit core_clock_run, input bit link_up);
  import "DPI-C" function real tb_lock_dip_width();
  import "DPI-C" function void tb_lock_dip(input real now);

  always @(u_dut.eclk_hold or u_dut.gearing_hold or u_dut.core_clock_run or u_dut.link_up)
    tb_clock_controls($realtime, u_dut.eclk_hold, u_dut.gearing_hold, u_dut.core_clock_run, u_dut.link_up);

  // Centred on the next clk_sram rising edge at which clk_ctrl rises
  // (shared) or falls, and shorter than one clk_sram period
  task automatic lock_dip(input bit shared, input real width);
    @(posedge u_dut.clk_sram);
    #1;
    if (u_dut.clk_ctrl == shared) #(20000.0 - 1.0 - width / 2.0);
    else                          #(10000.0 - 1.0 - width / 2.0);
    if (u_dut.rate_rbr) force u_dut.u_link_clocks.rbr_lock = 1'b0;
    else                force u_dut.u_link_clocks.hbr_lock = 1'b0;
    #(width);
    release u_dut.u_link_clocks.rbr_lock;
    release u_dut.u_link_clocks.hbr_lock;
    tb_lock_dip($realtime);
  endtask
`endif

  // ==========================================================================
  // Register back door and forced events
  // ==========================================================================
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] forced;

  // Over Ethernet the host port is the register master, so nothing is forced
  initial begin
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    forced    = '0;
    if (tb_back_door()) begin
      force `TB_REG_REQ   = reg_req;
      force `TB_REG_WE    = reg_we;
      force `TB_REG_ADDR  = reg_addr;
      force `TB_REG_WDATA = reg_wdata;
    end
  end

  // Driven on the falling edge, so every DUT register samples a settled value
  always @(negedge `TB_CLK_CTRL) begin : control_tick
    bit          req;
    bit          we;
    int unsigned addr;
    int unsigned wdata;
    int unsigned forces;
    tb_ctrl_monitor(`TB_CPU_REQ && `TB_CPU_WE && `TB_CPU_ACK, {20'd0, `TB_CPU_ADDR},
                    `TB_REG_REQ, `TB_REG_ACK, `TB_REG_WE, {20'd0, `TB_REG_ADDR},
                    `TB_RST_CORE && `TB_LINK_STATE != dp_pkg::LINK_IDLE,
                    {28'd0, `TB_TRAIN_ARMED},
                    64'(`TB_TRAIN_FIELDS(0)), 64'(`TB_TRAIN_FIELDS(1)),
                    64'(`TB_TRAIN_FIELDS(2)), 64'(`TB_TRAIN_FIELDS(3)));
    tb_ctrl_tick(`TB_REG_ACK, `TB_REG_RDATA, req, we, addr, wdata, forces);
    reg_req   = req;
    reg_we    = we;
    reg_addr  = addr[11:0];
    reg_wdata = wdata;

    if (forces[0] != forced[0]) begin
      if (forces[0]) force `TB_ARST_CORE = 1'b0;
      else           release `TB_ARST_CORE;
    end
    if (forces[1] != forced[1]) begin
      if (forces[1]) force `TB_ARST_GEAR = 1'b0;
      else           release `TB_ARST_GEAR;
    end
    if (forces[2] != forced[2]) begin
      if (forces[2]) force `TB_ARST_SRAM = 1'b0;
      else           release `TB_ARST_SRAM;
    end
    if (forces[3] != forced[3]) begin
      if (forces[3]) force `TB_ARST_CTRL = 1'b0;
      else           release `TB_ARST_CTRL;
    end
    if (forces[4] != forced[4]) begin
      if (forces[4]) force `TB_SCHED_READY = 1'b0;
      else           release `TB_SCHED_READY;
    end
    if (forces[5] != forced[5]) begin
      if (forces[5]) force `TB_ARST_ETH_TX = 1'b0;
      else           release `TB_ARST_ETH_TX;
    end
    if (forces[6] != forced[6]) begin
      if (forces[6]) force `TB_ARST_ETH_RX = 1'b0;
      else           release `TB_ARST_ETH_RX;
    end
`ifndef TB_NO_CHECKPOINTS
    if (forces[7] && !forced[7]) begin
      fork
        lock_dip(forces[8], tb_lock_dip_width());
      join_none
    end
`endif
    forced = forces;
  end

endmodule

`default_nettype wire
