// ============================================================================
// host_ctrl.sv  Host requests into the control domain
// ============================================================================

`default_nettype none

module host_ctrl (
  // Transmit domain
  input  logic                  clk_eth_tx,
  input  logic                  rst_eth_tx_n,
  input  logic                  ctrl_req,
  input  host_pkg::ctrl_kind_t  ctrl_kind,
  input  logic [11:0]           ctrl_address,
  input  logic [31:0]           ctrl_wdata,
  output logic                  ctrl_ack,
  output logic [31:0]           ctrl_rdata,

  // Control domain
  input  logic                  clk_ctrl,
  input  logic                  rst_ctrl_n,

  // Register bus master
  output logic                  host_reg_req,
  output logic                  host_reg_we,
  output logic [11:0]           host_reg_addr,
  output logic [31:0]           host_reg_wdata,
  input  logic [31:0]           host_reg_rdata,
  input  logic                  host_reg_ack,

  // Bank state
  input  logic                  bank_active,
  input  logic                  bank_pending,
  input  logic                  bank_settling,
  input  logic [31:0]           bank_swap_count,
  input  logic [31:0]           bank_swap_stream,
  input  logic [31:0]           bank_swap_frame,
  output logic                  bank_swap_request,
  output logic                  bank_swap_bank,

  // Schedule regions
  input  logic                  sched_single,
  input  logic [1:0]            sched_half_busy
);

  import host_pkg::*;

  // ==========================================================================
  // Unit reset
  // ==========================================================================
  // Both sides reset, so the toggles restart equal. A request that is
  // still held when the reset ends is sent again. The side reset first
  // clears its toggle a few clocks before the other side enters reset, and
  // the other side acts on no toggle while it sees the first side in
  // reset. The toggle synchronizers are a stage longer than those of the
  // reset, so a cleared toggle never shows first.
  logic eth_rst_n;
  logic eth_peer_reset;
  logic ctrl_unit_rst_n;
  logic ctrl_peer_reset;

  joint_reset u_joint (
    .a_clk       (clk_eth_tx),
    .a_rst_n     (rst_eth_tx_n),
    .a_request   (1'b0),
    .a_unit_rst_n(eth_rst_n),
    .a_peer_reset(eth_peer_reset),
    .b_clk       (clk_ctrl),
    .b_rst_n     (rst_ctrl_n),
    .b_request   (1'b0),
    .b_unit_rst_n(ctrl_unit_rst_n),
    .b_peer_reset(ctrl_peer_reset)
  );

  // ==========================================================================
  // Transmit side
  // ==========================================================================
  logic        request_toggle;
  logic        pending;
  ctrl_kind_t  hold_kind;
  logic [11:0] hold_address;
  logic [31:0] hold_wdata;
  logic        ack_toggle;
  logic        ack_synced;
  logic [31:0] reply;

  sync_bits #(.STAGES(3)) u_ack_sync (.clk(clk_eth_tx), .rst_n(eth_rst_n), .d(ack_toggle), .q(ack_synced));

  always_ff @(posedge clk_eth_tx or negedge eth_rst_n) begin
    if (!eth_rst_n) begin
      request_toggle <= 1'b0;
      pending        <= 1'b0;
      hold_kind      <= CTRL_READ;
      hold_address   <= '0;
      hold_wdata     <= '0;
      ctrl_ack       <= 1'b0;
      ctrl_rdata     <= '0;
    end else begin
      ctrl_ack <= 1'b0;
      if (!pending && ctrl_req && !ctrl_ack) begin
        request_toggle <= ~request_toggle;
        pending        <= 1'b1;
        hold_kind      <= ctrl_kind;
        hold_address   <= ctrl_address;
        hold_wdata     <= ctrl_wdata;
      end else if (pending && ack_synced == request_toggle && !eth_peer_reset) begin
        pending    <= 1'b0;
        ctrl_ack   <= 1'b1;
        ctrl_rdata <= reply;
      end
    end
  end

  // ==========================================================================
  // Control side
  // ==========================================================================
  // The held request and the reply are stable for two clocks of the side
  // that reads them before its synchronized toggle changes, so they cross
  // without synchronizers.
  logic             request_synced;
  logic             seen;
  logic             bus_busy;
  logic             start;
  logic [1:0][31:0] snapshot;
  logic [31:0]      snapshot_frame;
  logic             swap_bank;

  sync_bits #(.STAGES(3)) u_request_sync (
    .clk(clk_ctrl), .rst_n(ctrl_unit_rst_n), .d(request_toggle), .q(request_synced)
  );

  assign start     = (request_synced != seen) && !bus_busy && !ctrl_peer_reset;
  assign swap_bank = hold_wdata[0];

  always_ff @(posedge clk_ctrl or negedge ctrl_unit_rst_n) begin
    if (!ctrl_unit_rst_n) begin
      seen              <= 1'b0;
      ack_toggle        <= 1'b0;
      bus_busy          <= 1'b0;
      reply             <= '0;
      host_reg_req      <= 1'b0;
      host_reg_we       <= 1'b0;
      host_reg_addr     <= '0;
      host_reg_wdata    <= '0;
      bank_swap_request <= 1'b0;
      bank_swap_bank    <= 1'b0;
      snapshot          <= '0;
      snapshot_frame    <= '0;
    end else begin
      bank_swap_request <= 1'b0;

      if (start) begin
        seen <= request_synced;
        unique case (hold_kind)
          CTRL_READ, CTRL_WRITE: begin
            bus_busy       <= 1'b1;
            host_reg_req   <= 1'b1;
            host_reg_we    <= hold_kind == CTRL_WRITE;
            host_reg_addr  <= hold_address;
            host_reg_wdata <= hold_wdata;
          end
          CTRL_BANK: begin
            ack_toggle <= request_synced;
            unique case (hold_address[1:0])
              2'd0: begin
                reply          <= {22'd0, bank_settling, bank_pending, 7'd0, bank_active};
                snapshot       <= {bank_swap_stream, bank_swap_count};
                snapshot_frame <= bank_swap_frame;
              end
              2'd1:    reply <= snapshot[0];
              2'd2:    reply <= snapshot[1];
              default: reply <= snapshot_frame;
            endcase
          end
          CTRL_SWAP: begin
            ack_toggle <= request_synced;
            if (bank_pending || bank_settling) begin
              reply <= {24'd0, ST_REFUSED_PENDING};
            end else if (swap_bank == bank_active) begin
              reply <= {24'd0, ST_REFUSED_ACTIVE};
            end else begin
              reply             <= {24'd0, ST_OK};
              bank_swap_request <= 1'b1;
              bank_swap_bank    <= swap_bank;
            end
          end
          default: begin
            ack_toggle <= request_synced;
            reply      <= {29'd0, sched_single, sched_half_busy};
          end
        endcase
      end

      if (bus_busy && host_reg_ack) begin
        bus_busy     <= 1'b0;
        host_reg_req <= 1'b0;
        reply        <= host_reg_rdata;
        ack_toggle   <= seen;
      end
    end
  end

endmodule

`default_nettype wire
