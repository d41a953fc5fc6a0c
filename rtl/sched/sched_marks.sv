// ============================================================================
// sched_marks.sv  Lane mark copies loaded from clk_ctrl
// ============================================================================

`default_nettype none

module sched_marks
  import sched_pkg::*;
(
  // Lane side, clk_core
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic              path_core_rst_n,
  input  logic              peer_reset,
  output logic              hold_path,
  output fetch_key_t [3:0]  lane_mark,

  // Logged marks, clk_ctrl
  input  logic              clk_ctrl,
  input  logic              rst_ctrl_n,
  input  logic              schedule_run,
  input  logic              log_idle,
  input  fetch_key_t [3:0]  logged_mark,
  output logic              mark_void
);

  // ==========================================================================
  // Load state, clk_core
  // ==========================================================================
  // The copies are loaded once per path reset, and the path is held in reset
  // on this side until they are. A reset asked by the clk_sram side after
  // the request has been sent makes the answer stale, because RUN may have
  // been cleared after clk_ctrl chose it, so the answer is dropped and
  // asked for again.
  logic             loaded;
  logic             pending;
  logic             stale;
  logic             request_send;
  logic             request_busy;
  logic             answer_update;
  fetch_key_t [3:0] answer_core;

  assign hold_path    = ~loaded;
  assign request_send = ~path_core_rst_n & ~loaded & ~pending & ~peer_reset & ~request_busy;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      loaded    <= 1'b0;
      pending   <= 1'b0;
      stale     <= 1'b0;
      lane_mark <= '0;
    end else begin
      if (pending && answer_update) begin
        pending <= 1'b0;
        stale   <= 1'b0;
        if (!stale && !peer_reset) begin
          loaded    <= 1'b1;
          lane_mark <= answer_core;
        end
      end else if (request_send) begin
        pending <= 1'b1;
      end else if (pending && peer_reset) begin
        stale <= 1'b1;
      end

      if (peer_reset) loaded <= 1'b0;
    end
  end

  // ==========================================================================
  // Request into clk_ctrl
  // ==========================================================================
  // The request is sent a clock after the path reset has cleared the lanes'
  // retire registers, and its synchronizer is a stage longer than the write
  // pointer synchronizers of the issue FIFOs. Every issue entry written
  // before it is therefore at the read side when clk_ctrl sees it.
  logic request_seen;

  /* verilator lint_off PINCONNECTEMPTY */
  handshake_sync #(.WIDTH(1)) u_request (
    .src_clk   (clk_core),
    .src_rst_n (rst_core_n),
    .src_send  (request_send),
    .src_data  (1'b0),
    .src_busy  (request_busy),
    .dst_clk   (clk_ctrl),
    .dst_rst_n (rst_ctrl_n),
    .dst_data  (),
    .dst_valid (),
    .dst_update(request_seen)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Answer, clk_ctrl
  // ==========================================================================
  // The answer waits until the builder has taken every issue entry and the
  // last taken key has reached the logged marks, which lag issue_pop by two
  // clocks, so log_idle must hold for two clocks. The marks are void if
  // RUN has been clear since the last answer given with RUN set, because
  // the list then restarts at 0/0, and the logged marks are voided with
  // that answer. A core stop drops a request still waiting.
  logic             core_running;
  logic             waiting;
  logic             idle_last;
  logic             list_restarted;
  logic             answer_void;
  logic             answer_send;
  logic             answer_busy;
  fetch_key_t [3:0] answer_ctrl;

  sync_bits u_core_sync (.clk(clk_ctrl), .rst_n(rst_ctrl_n), .d(rst_core_n), .q(core_running));

  assign answer_void = list_restarted | ~schedule_run;
  assign answer_send = waiting & core_running & log_idle & idle_last & ~answer_busy;
  assign answer_ctrl = answer_void ? '0 : logged_mark;
  assign mark_void   = answer_send & answer_void;

  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      waiting        <= 1'b0;
      idle_last      <= 1'b0;
      list_restarted <= 1'b1;
    end else begin
      idle_last <= log_idle;

      if (!core_running)     waiting <= 1'b0;
      else if (request_seen) waiting <= 1'b1;
      else if (answer_send)  waiting <= 1'b0;

      if (!schedule_run)    list_restarted <= 1'b1;
      else if (answer_send) list_restarted <= 1'b0;
    end
  end

  // ==========================================================================
  // Answer into clk_core
  // ==========================================================================
  /* verilator lint_off PINCONNECTEMPTY */
  handshake_sync #(.WIDTH($bits(answer_ctrl))) u_answer (
    .src_clk   (clk_ctrl),
    .src_rst_n (rst_ctrl_n),
    .src_send  (answer_send),
    .src_data  (answer_ctrl),
    .src_busy  (answer_busy),
    .dst_clk   (clk_core),
    .dst_rst_n (rst_core_n),
    .dst_data  (answer_core),
    .dst_valid (),
    .dst_update(answer_update)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule

`default_nettype wire
