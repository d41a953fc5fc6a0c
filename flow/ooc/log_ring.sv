// ============================================================================
// log_ring.sv  Event log and checkpoint ring for OOC timing
// ============================================================================

`default_nettype none

module log_ring (
  // Schedulers and stream place, clk_core
  input  logic                            clk_core,
  input  logic                            rst_core_n,
  input  sched_pkg::sched_retire_t [3:0]  retire,
  output logic [3:0]                      issue_ready,
  input  logic                            take,
  input  logic                            block_start,
  input  logic                            streaming,
  input  logic                            line_start,
  input  logic                            frame_start,
  input  logic [31:0]                     frame,
  input  logic [15:0]                     ystep,
  input  logic                            bank,
  input  logic                            keys_live,
  input  sched_pkg::fetch_key_t [3:0]     head_key,
  input  sched_pkg::fetch_key_t [3:0]     last_key,
  input  logic                            uhbr,
  input  logic [47:0]                     stop_position,

  // Gearbox FIFO read, clk_gear
  input  logic                            clk_gear,
  input  logic                            rst_gear_n,
  input  logic                            gear_pop,
  input  dp_pkg::lane_tag_t [3:0]         gear_tag,

  // Link control and training entries, clk_ctrl
  input  logic                            clk_ctrl,
  input  logic                            rst_ctrl_n,
  input  logic                            schedule_run,
  input  logic                            link_stop,
  input  logic [1:0]                      stop_cause,
  input  logic [1:0]                      rate,
  input  logic                            active_half,
  input  logic [7:0]                      active_gen,
  input  logic [3:0]                      train_done,
  input  logic [3:0][2:0]                 train_status,
  input  logic [3:0][1:0]                 train_lane,
  input  logic [3:0][19:0]                train_offset,
  input  logic [3:0][9:0]                 train_mask,
  output logic                            log_drained,
  output logic [31:0]                     log_dropped,
  output logic                            issue_taken,
  output logic                            issue_taken_half,
  output logic                            issue_idle,
  output logic                            restart_resume,
  output logic [47:0]                     restart_position,
  output sched_pkg::fetch_key_t           restart_key,
  output sched_pkg::fetch_key_t [3:0]     mark_key,
  output logic [31:0]                     resume_frame,
  output logic [11:0]                     resume_line,
  output logic [15:0]                     resume_slot,
  output logic [8:0]                      resume_bs_count,
  output logic [15:0]                     resume_pattern,

  // Host port, clk_eth_tx
  input  logic                            clk_eth_tx,
  input  logic                            rst_eth_tx_n,
  output logic                            log_valid,
  output logic [127:0]                    log_record,
  input  logic                            log_ready
);

  logic                 unconfirmed_valid;
  logic [47:0]          unconfirmed_position;
  logic [3:0]           logged_valid;
  sched_pkg::fetch_key_t [3:0] logged_key;

  event_log u_log (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .retire               (retire),
    .issue_ready          (issue_ready),
    .clk_gear             (clk_gear),
    .rst_gear_n           (rst_gear_n),
    .gear_pop             (gear_pop),
    .gear_tag             (gear_tag),
    .confirm_ready        (),
    .clk_ctrl             (clk_ctrl),
    .rst_ctrl_n           (rst_ctrl_n),
    .link_stop            (link_stop),
    .stop_cause           (stop_cause),
    .stop_rate            (rate),
    .stop_position        (stop_position),
    .resume_run           (restart_resume),
    .resume_rate          (rate),
    .resume_iteration     (restart_key.iteration),
    .resume_index         (restart_key.index),
    .resume_half          (active_half),
    .resume_gen           (active_gen),
    .resume_position      (restart_position),
    .train_done           (train_done),
    .train_status         (train_status),
    .train_lane           (train_lane),
    .train_offset         (train_offset),
    .train_mask           (train_mask),
    .log_drained          (log_drained),
    .log_dropped          (log_dropped),
    .pair_mismatch        (),
    .issue_taken          (issue_taken),
    .issue_taken_half     (issue_taken_half),
    .issue_idle           (issue_idle),
    .unconfirmed_valid    (unconfirmed_valid),
    .unconfirmed_position (unconfirmed_position),
    .logged_valid         (logged_valid),
    .logged_key           (logged_key),
    .clk_eth_tx           (clk_eth_tx),
    .rst_eth_tx_n         (rst_eth_tx_n),
    .log_valid            (log_valid),
    .log_record           (log_record),
    .log_ready            (log_ready)
  );

  checkpoint_ring u_checkpoints (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .take                 (take),
    .block_start          (block_start),
    .streaming            (streaming),
    .line_start           (line_start),
    .frame_start          (frame_start),
    .frame                (frame),
    .ystep                (ystep),
    .bank                 (bank),
    .keys_live            (keys_live),
    .head_key             (head_key),
    .last_key             (last_key),
    .uhbr                 (uhbr),
    .clk_ctrl             (clk_ctrl),
    .rst_ctrl_n           (rst_ctrl_n),
    .schedule_run         (schedule_run),
    .link_stop            (link_stop),
    .log_drained          (log_drained),
    .unconfirmed_valid    (unconfirmed_valid),
    .unconfirmed_position (unconfirmed_position),
    .stop_position        (stop_position),
    .logged_valid         (logged_valid),
    .logged_key           (logged_key),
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
    .mark_key             (mark_key)
  );

endmodule

`default_nettype wire
