// ============================================================================
// host_core.sv  Host port logic behind the RGMII cells
// ============================================================================

`default_nettype none

module host_core #(
  parameter int LOG_WAIT_CYCLES = 12500
) (
  // Ethernet domains
  input  logic         clk_eth_tx,
  input  logic         rst_eth_tx_n,
  input  logic         clk_eth_rx,
  input  logic         rst_eth_rx_n,
  input  logic         rx_valid,
  input  logic         rx_error,
  input  logic [7:0]   rx_data,
  output logic         tx_valid,
  output logic [7:0]   tx_data,

  // Control domain
  input  logic         clk_ctrl,
  input  logic         rst_ctrl_n,
  output logic         host_reg_req,
  output logic         host_reg_we,
  output logic [11:0]  host_reg_addr,
  output logic [31:0]  host_reg_wdata,
  input  logic [31:0]  host_reg_rdata,
  input  logic         host_reg_ack,
  input  logic         bank_active,
  input  logic         bank_pending,
  input  logic         bank_settling,
  input  logic [31:0]  bank_swap_count,
  input  logic [31:0]  bank_swap_stream,
  input  logic [31:0]  bank_swap_frame,
  input  logic         bank_swap_taken,
  output logic         bank_swap_request,
  output logic         bank_swap_bank,
  input  logic         sched_single,
  input  logic [1:0]   sched_half_busy,
  input  logic [31:0]  log_dropped,

  // Log records, clk_eth_tx
  input  logic         log_valid,
  input  logic [127:0] log_record,
  output logic         log_ready,

  // Table write port, clk_eth_tx
  output logic         table_valid,
  output logic         table_bank,
  output logic [9:0]   table_address,
  output logic [31:0]  table_data,
  input  logic         table_ready,

  // SRAM host write port, clk_sram
  input  logic         clk_sram,
  input  logic         rst_sram_n,
  output logic         sram_write_req,
  output logic [19:0]  sram_write_addr,
  output logic [35:0]  sram_write_data,
  input  logic         sram_write_ack
);

  import host_pkg::*;

  // ==========================================================================
  // Receive side
  // ==========================================================================
  // The receive logic resets with either Ethernet domain, so no frame is
  // taken while the pipeline behind the request FIFO is in reset. It clears
  // at once with rst_eth_tx_n, together with the slot toggles, but takes a
  // PHY reset only on an RXC edge. The toggles are kept through a PHY reset,
  // and a commit cleared in mid-cycle could toggle them by half.
  logic        rx_rst_n;
  logic [47:0] own_mac;
  logic [31:0] own_ip;
  logic [79:0] rx_address;
  logic        rx_address_valid;
  logic [47:0] rx_mac;
  logic [31:0] rx_ip;

  sync_bits #(.STAGES(3)) u_rx_reset (
    .clk(clk_eth_rx), .rst_n(rst_eth_tx_n), .d(rst_eth_tx_n & rst_eth_rx_n), .q(rx_rst_n)
  );

  handshake_sync #(.WIDTH(80)) u_address_sync (
    .src_clk    (clk_eth_tx),
    .src_rst_n  (rst_eth_tx_n),
    .src_send   (1'b1),
    .src_data   ({own_mac, own_ip}),
    .src_busy   (),
    .dst_clk    (clk_eth_rx),
    .dst_rst_n  (rx_rst_n),
    .dst_data   (rx_address),
    .dst_valid  (rx_address_valid),
    .dst_update ()
  );

  assign rx_mac = rx_address_valid ? rx_address[79:32] : RESET_MAC;
  assign rx_ip  = rx_address_valid ? rx_address[31:0]  : RESET_IP;

  logic [3:0]  free_slots;
  logic        commit;
  logic [1:0]  commit_slot;
  logic        store_write;
  logic [10:0] store_write_address;
  logic [31:0] store_write_data;
  logic        arp_send;
  logic [47:0] arp_send_mac;
  logic [31:0] arp_send_ip;
  logic        arp_busy;

  host_rx u_rx (
    .clk_eth_rx    (clk_eth_rx),
    .rst_n         (rx_rst_n),
    .rx_valid      (rx_valid),
    .rx_error      (rx_error),
    .rx_data       (rx_data),
    .host_mac      (rx_mac),
    .host_ip       (rx_ip),
    .free_slots    (free_slots),
    .commit        (commit),
    .commit_slot   (commit_slot),
    .store_write   (store_write),
    .store_address (store_write_address),
    .store_data    (store_write_data),
    .arp_send      (arp_send),
    .arp_mac       (arp_send_mac),
    .arp_ip        (arp_send_ip),
    .arp_busy      (arp_busy)
  );

  // ==========================================================================
  // Request FIFO
  // ==========================================================================
  logic        request_valid;
  logic [1:0]  request_slot;
  logic        request_pop;
  logic [10:0] store_read_address;
  logic [31:0] store_read_data;
  logic        slot_release;
  logic [1:0]  slot_release_slot;

  host_request_fifo u_request_fifo (
    .clk_eth_rx    (clk_eth_rx),
    .free_slots    (free_slots),
    .commit        (commit),
    .commit_slot   (commit_slot),
    .store_write   (store_write),
    .store_address (store_write_address),
    .store_data    (store_write_data),
    .clk_eth_tx    (clk_eth_tx),
    .rst_eth_tx_n  (rst_eth_tx_n),
    .request_valid (request_valid),
    .request_slot  (request_slot),
    .request_pop   (request_pop),
    .read_address  (store_read_address),
    .read_data     (store_read_data),
    .release_valid (slot_release),
    .release_slot  (slot_release_slot)
  );

  // ==========================================================================
  // ARP requests
  // ==========================================================================
  // An ARP request that finds the crossing busy, or a reply still waiting,
  // is dropped, and the host asks again.
  logic [79:0] arp_crossed;
  logic        arp_update;
  logic        arp_valid;
  logic [79:0] arp_request;
  logic        arp_take;

  handshake_sync #(.WIDTH(80)) u_arp_sync (
    .src_clk    (clk_eth_rx),
    .src_rst_n  (rx_rst_n),
    .src_send   (arp_send),
    .src_data   ({arp_send_mac, arp_send_ip}),
    .src_busy   (arp_busy),
    .dst_clk    (clk_eth_tx),
    .dst_rst_n  (rst_eth_tx_n),
    .dst_data   (arp_crossed),
    .dst_valid  (),
    .dst_update (arp_update)
  );

  always_ff @(posedge clk_eth_tx or negedge rst_eth_tx_n) begin
    if (!rst_eth_tx_n) begin
      arp_valid   <= 1'b0;
      arp_request <= '0;
    end else if (arp_take) begin
      arp_valid <= 1'b0;
    end else if (arp_update && !arp_valid) begin
      arp_valid   <= 1'b1;
      arp_request <= arp_crossed;
    end
  end

  // ==========================================================================
  // Request pipeline
  // ==========================================================================
  logic        ctrl_req;
  ctrl_kind_t  ctrl_kind;
  logic [11:0] ctrl_address;
  logic [31:0] ctrl_wdata;
  logic        ctrl_ack;
  logic [31:0] ctrl_rdata;
  logic        sched_valid;
  logic [19:0] sched_address;
  logic [35:0] sched_data;
  logic        sched_last;
  logic        sched_ready;
  logic        sched_done;
  logic        sched_path_up;
  logic        log_start;
  logic        log_stop;
  logic [47:0] log_start_mac;
  logic [31:0] log_start_ip;
  logic [15:0] log_start_port;
  logic [31:0] log_sequence;
  logic        job_valid;
  job_t        job;
  logic        job_take;
  logic        job_done;
  logic [8:0]  buffer_read_address;
  logic [31:0] buffer_read_data;

  host_pipe u_pipe (
    .clk_eth_tx          (clk_eth_tx),
    .rst_eth_tx_n        (rst_eth_tx_n),
    .request_valid       (request_valid),
    .request_slot        (request_slot),
    .request_pop         (request_pop),
    .store_address       (store_read_address),
    .store_data          (store_read_data),
    .slot_release        (slot_release),
    .slot_release_slot   (slot_release_slot),
    .ctrl_req            (ctrl_req),
    .ctrl_kind           (ctrl_kind),
    .ctrl_address        (ctrl_address),
    .ctrl_wdata          (ctrl_wdata),
    .ctrl_ack            (ctrl_ack),
    .ctrl_rdata          (ctrl_rdata),
    .table_valid         (table_valid),
    .table_bank          (table_bank),
    .table_address       (table_address),
    .table_data          (table_data),
    .table_ready         (table_ready),
    .sched_valid         (sched_valid),
    .sched_address       (sched_address),
    .sched_data          (sched_data),
    .sched_last          (sched_last),
    .sched_ready         (sched_ready),
    .sched_done          (sched_done),
    .sched_path_up       (sched_path_up),
    .log_start           (log_start),
    .log_stop            (log_stop),
    .log_mac             (log_start_mac),
    .log_ip              (log_start_ip),
    .log_port            (log_start_port),
    .log_sequence        (log_sequence),
    .job_valid           (job_valid),
    .job                 (job),
    .job_take            (job_take),
    .job_done            (job_done),
    .buffer_read_address (buffer_read_address),
    .buffer_read_data    (buffer_read_data)
  );

  // ==========================================================================
  // Control domain
  // ==========================================================================
  host_ctrl u_ctrl (
    .clk_eth_tx        (clk_eth_tx),
    .rst_eth_tx_n      (rst_eth_tx_n),
    .ctrl_req          (ctrl_req),
    .ctrl_kind         (ctrl_kind),
    .ctrl_address      (ctrl_address),
    .ctrl_wdata        (ctrl_wdata),
    .ctrl_ack          (ctrl_ack),
    .ctrl_rdata        (ctrl_rdata),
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
    .bank_swap_request (bank_swap_request),
    .bank_swap_bank    (bank_swap_bank),
    .sched_single      (sched_single),
    .sched_half_busy   (sched_half_busy)
  );

  // ==========================================================================
  // Schedule writes
  // ==========================================================================
  host_sram_write u_sram_write (
    .clk_eth_tx      (clk_eth_tx),
    .rst_eth_tx_n    (rst_eth_tx_n),
    .write_valid     (sched_valid),
    .write_address   (sched_address),
    .write_data      (sched_data),
    .write_last      (sched_last),
    .write_ready     (sched_ready),
    .write_done      (sched_done),
    .path_up         (sched_path_up),
    .clk_sram        (clk_sram),
    .rst_sram_n      (rst_sram_n),
    .sram_write_req  (sram_write_req),
    .sram_write_addr (sram_write_addr),
    .sram_write_data (sram_write_data),
    .sram_write_ack  (sram_write_ack)
  );

  // ==========================================================================
  // Log stream
  // ==========================================================================
  // Swaps are at least a frame start apart, far longer than the crossing,
  // so an acknowledgement never finds the handshake busy.
  logic        ack_update;
  logic [98:0] ack_status;
  logic [31:0] dropped;
  logic        log_frame_valid;
  logic        log_frame_ack;
  logic [6:0]  log_frame_count;
  logic [31:0] log_frame_dropped;
  logic [47:0] log_dest_mac;
  logic [31:0] log_dest_ip;
  logic [15:0] log_dest_port;
  logic        log_take;
  logic        log_done;
  logic [8:0]  log_read_address;
  logic [31:0] log_read_data;

  handshake_sync #(.WIDTH(99)) u_ack_sync (
    .src_clk    (clk_ctrl),
    .src_rst_n  (rst_ctrl_n),
    .src_send   (bank_swap_taken),
    .src_data   ({bank_settling, bank_active, bank_pending, bank_swap_count, bank_swap_stream,
                  bank_swap_frame}),
    .src_busy   (),
    .dst_clk    (clk_eth_tx),
    .dst_rst_n  (rst_eth_tx_n),
    .dst_data   (ack_status),
    .dst_valid  (),
    .dst_update (ack_update)
  );

  handshake_sync #(.WIDTH(32)) u_dropped_sync (
    .src_clk    (clk_ctrl),
    .src_rst_n  (rst_ctrl_n),
    .src_send   (1'b1),
    .src_data   (log_dropped),
    .src_busy   (),
    .dst_clk    (clk_eth_tx),
    .dst_rst_n  (rst_eth_tx_n),
    .dst_data   (dropped),
    .dst_valid  (),
    .dst_update ()
  );

  host_log #(
    .WAIT_CYCLES (LOG_WAIT_CYCLES)
  ) u_log (
    .clk_eth_tx      (clk_eth_tx),
    .rst_eth_tx_n    (rst_eth_tx_n),
    .rst_ctrl_n      (rst_ctrl_n),
    .record_valid    (log_valid),
    .record          (log_record),
    .record_ready    (log_ready),
    .dropped         (dropped),
    .ack_update      (ack_update),
    .ack_status      (ack_status),
    .start           (log_start),
    .stop            (log_stop),
    .start_mac       (log_start_mac),
    .start_ip        (log_start_ip),
    .start_port      (log_start_port),
    .sequence_number (log_sequence),
    .logging         (),
    .frame_valid     (log_frame_valid),
    .frame_ack       (log_frame_ack),
    .frame_count     (log_frame_count),
    .frame_dropped   (log_frame_dropped),
    .dest_mac        (log_dest_mac),
    .dest_ip         (log_dest_ip),
    .dest_port       (log_dest_port),
    .frame_take      (log_take),
    .frame_done      (log_done),
    .read_address    (log_read_address),
    .read_data       (log_read_data)
  );

  // ==========================================================================
  // Transmitter
  // ==========================================================================
  host_tx u_tx (
    .clk_eth_tx          (clk_eth_tx),
    .rst_eth_tx_n        (rst_eth_tx_n),
    .arp_valid           (arp_valid),
    .arp_mac             (arp_request[79:32]),
    .arp_ip              (arp_request[31:0]),
    .arp_take            (arp_take),
    .job_valid           (job_valid),
    .job                 (job),
    .job_take            (job_take),
    .job_done            (job_done),
    .buffer_read_address (buffer_read_address),
    .buffer_read_data    (buffer_read_data),
    .log_valid           (log_frame_valid),
    .log_ack             (log_frame_ack),
    .log_count           (log_frame_count),
    .log_sequence        (log_sequence),
    .log_dropped         (log_frame_dropped),
    .log_mac             (log_dest_mac),
    .log_ip              (log_dest_ip),
    .log_port            (log_dest_port),
    .log_take            (log_take),
    .log_done            (log_done),
    .log_read_address    (log_read_address),
    .log_read_data       (log_read_data),
    .own_mac             (own_mac),
    .own_ip              (own_ip),
    .tx_valid            (tx_valid),
    .tx_data             (tx_data)
  );

endmodule

`default_nettype wire
