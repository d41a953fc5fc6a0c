// ============================================================================
// tb_host.sv  Host port with probes for the C++ testbench
// ============================================================================

`default_nettype none

module tb_host #(
  parameter int LOG_WAIT_CYCLES = 12500
) (
  input  logic         clk_eth_tx,
  input  logic         clk_eth_tx90,
  input  logic         rst_eth_tx_n,
  input  logic         clk_eth_rx,
  input  logic         rst_eth_rx_n,
  output logic         rgmii_txc,
  output logic         rgmii_tx_ctl,
  output logic [3:0]   rgmii_txd,
  input  logic         rgmii_rx_ctl,
  input  logic [3:0]   rgmii_rxd,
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
  input  logic         log_valid,
  input  logic [127:0] log_record,
  output logic         log_ready,
  output logic         table_valid,
  output logic         table_bank,
  output logic [9:0]   table_address,
  output logic [31:0]  table_data,
  input  logic         table_ready,
  input  logic         clk_sram,
  input  logic         rst_sram_n,
  output logic         sram_write_req,
  output logic [19:0]  sram_write_addr,
  output logic [35:0]  sram_write_data,
  input  logic         sram_write_ack,

  // Probes
  output logic [15:0]  probe_last_seq,
  output logic         probe_cache_valid,
  output logic         probe_commit_new,
  output logic         probe_frame_commit,
  output logic         probe_logging,
  output logic         probe_decode_stall,
  output logic         probe_buffer_stall,
  output logic         probe_queue_stall
);

  host_port #(
    .LOG_WAIT_CYCLES (LOG_WAIT_CYCLES)
  ) u_host (.*);

  // ==========================================================================
  // Probes
  // ==========================================================================
  assign probe_last_seq     = u_host.u_core.u_pipe.last_seq;
  assign probe_cache_valid  = u_host.u_core.u_pipe.cache_valid;
  assign probe_commit_new   = u_host.u_core.u_pipe.commit_new;
  assign probe_frame_commit = u_host.u_core.commit;
  assign probe_logging      = u_host.u_core.u_log.logging;
  assign probe_decode_stall = u_host.u_core.u_pipe.d_valid && u_host.u_core.u_pipe.x_free &&
                              u_host.u_core.u_pipe.new_ahead;
  assign probe_buffer_stall = u_host.u_core.u_pipe.x_valid &&
                              u_host.u_core.u_pipe.x_state == 5'd1 &&
                              u_host.u_core.u_pipe.x_class == 2'd0 &&
                              u_host.u_core.u_pipe.readers[~u_host.u_core.u_pipe.cache_ptr] != 2'd0;
  assign probe_queue_stall  = u_host.u_core.u_pipe.c_valid && u_host.u_core.u_pipe.queue_full;

endmodule

`default_nettype wire
