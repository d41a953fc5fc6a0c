// ============================================================================
// sched_top.sv  Fault schedule path from SRAM to lane injection
// ============================================================================

`default_nettype none

module sched_top #(
  parameter int STAGES           = 4,
  parameter int QUEUE_DEPTH_LOG2 = 9
) (
  input  logic                            clk_ctrl,
  input  logic                            rst_ctrl_n,
  input  logic                            clk_sram,
  input  logic                            rst_sram_n,
  input  logic                            clk_core,
  input  logic                            rst_core_n,

  // Schedule registers, clk_ctrl
  input  logic                            cfg_run,
  input  logic                            cfg_single,
  input  logic                            cfg_next_half,
  input  logic                            cfg_switch,
  input  logic [19:0]                     cfg_count0,
  input  logic [47:0]                     cfg_period0,
  input  logic [7:0]                      cfg_gen0,
  input  logic [18:0]                     cfg_count1,
  input  logic [47:0]                     cfg_period1,
  input  logic [7:0]                      cfg_gen1,
  output logic                            cfg_switch_done,
  output logic                            cfg_active_half,
  output logic [1:0]                      cfg_half_busy,

  // Event log, clk_ctrl
  input  logic                            log_taken,
  input  logic                            log_taken_half,
  input  logic                            log_idle,

  // Marks of the logged records, clk_ctrl
  input  sched_pkg::fetch_key_t [3:0]     mark_key,
  output logic                            mark_void,

  // Host write port, clk_sram
  input  logic                            host_write_req,
  input  logic [19:0]                     host_write_addr,
  input  logic [35:0]                     host_write_data,
  output logic                            host_write_ack,

  // SRAM pins, clk_sram
  output logic [19:0]                     sram_addr,
  output logic [35:0]                     sram_dq_o,
  output logic [35:0]                     sram_dq_oe,
  input  logic [35:0]                     sram_dq_i,
  output logic [3:0]                      sram_bw_n,
  output logic                            sram_we_n,
  output logic                            sram_adv_n,
  output logic                            sram_ce_n,
  output logic                            sram_oe_n,
  output logic                            sram_cen_n,
  output logic                            sram_zz,
  output logic                            sram_mode,

  // Lanes, clk_core
  input  logic                            uhbr,
  input  dp_pkg::link_state_t             state,
  input  logic                            step,
  input  logic [47:0]                     restart_position,
  input  sched_pkg::fetch_key_t           restart_key,
  output dp_pkg::uhbr_inj_t [3:0]         inj,
  output sched_pkg::sched_retire_t [3:0]  retire,
  input  logic [3:0]                      retire_ready,
  output logic [3:0][31:0]                late_count,
  output logic [3:0][31:0]                malformed_count,
  output logic                            keys_live,
  output sched_pkg::fetch_key_t [3:0]     head_key,
  output sched_pkg::fetch_key_t [3:0]     last_key
);

  import dp_pkg::*;

  // Events counted per half for the busy state
  localparam int COUNT_BITS   = 20;
  localparam int QUIET_CYCLES = 32;

  function automatic logic [COUNT_BITS-1:0] to_gray(input logic [COUNT_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [COUNT_BITS-1:0] to_binary(input logic [COUNT_BITS-1:0] gray);
    logic [COUNT_BITS-1:0] value;
    for (int i = 0; i < COUNT_BITS; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  // ==========================================================================
  // Schedule registers
  // ==========================================================================
  logic        run;
  logic        single;
  logic        next_half;
  logic        switch_pending;
  logic [19:0] count0;
  logic [47:0] period0;
  logic [7:0]  gen0;
  logic [18:0] count1;
  logic [47:0] period1;
  logic [7:0]  gen1;
  logic        switch_taken;
  logic        active_half;

  sched_config u_config (
    .clk_ctrl       (clk_ctrl),
    .rst_ctrl_n     (rst_ctrl_n),
    .cfg_run        (cfg_run),
    .cfg_single     (cfg_single),
    .cfg_next_half  (cfg_next_half),
    .cfg_switch     (cfg_switch),
    .cfg_count0     (cfg_count0),
    .cfg_period0    (cfg_period0),
    .cfg_gen0       (cfg_gen0),
    .cfg_count1     (cfg_count1),
    .cfg_period1    (cfg_period1),
    .cfg_gen1       (cfg_gen1),
    .cfg_switch_done(cfg_switch_done),
    .cfg_active_half(cfg_active_half),
    .clk_sram       (clk_sram),
    .rst_sram_n     (rst_sram_n),
    .run            (run),
    .single         (single),
    .next_half      (next_half),
    .switch_pending (switch_pending),
    .count0         (count0),
    .period0        (period0),
    .gen0           (gen0),
    .count1         (count1),
    .period1        (period1),
    .gen1           (gen1),
    .switch_taken   (switch_taken),
    .active_half    (active_half)
  );

  // ==========================================================================
  // Path reset
  // ==========================================================================
  // The whole path from the prefetch to the lane queues is one reset unit.
  // A reset of clk_sram or clk_core, or RUN cleared, empties it on both
  // sides, and the list then restarts from its first event. Each side
  // enters reset on its own clock edge, or at once with its domain reset,
  // because the SRAM controller and the lane engines sample the path and
  // are not reset with it. The clk_core side holds the reset until the
  // lanes' mark copies have been loaded.
  logic                        run_sram;
  logic                        path_sram_rst_n;
  logic                        path_core_rst_n;
  logic                        path_hold;
  logic                        path_peer_reset;
  sched_pkg::fetch_key_t [3:0] lane_mark;

  always_ff @(posedge clk_sram or negedge rst_sram_n) begin
    if (!rst_sram_n) run_sram <= 1'b0;
    else             run_sram <= run;
  end

  joint_reset u_path_reset (
    .a_clk       (clk_sram),
    .a_rst_n     (rst_sram_n),
    .a_request   (~run_sram),
    .a_unit_rst_n(path_sram_rst_n),
    .a_peer_reset(),
    .b_clk       (clk_core),
    .b_rst_n     (rst_core_n),
    .b_request   (path_hold),
    .b_unit_rst_n(path_core_rst_n),
    .b_peer_reset(path_peer_reset)
  );

  // ==========================================================================
  // Lane marks
  // ==========================================================================
  sched_marks u_marks (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .path_core_rst_n(path_core_rst_n),
    .peer_reset     (path_peer_reset),
    .hold_path      (path_hold),
    .lane_mark      (lane_mark),
    .clk_ctrl       (clk_ctrl),
    .rst_ctrl_n     (rst_ctrl_n),
    .schedule_run   (cfg_run),
    .log_idle       (log_idle),
    .logged_mark    (mark_key),
    .mark_void      (mark_void)
  );

  // ==========================================================================
  // SRAM controller and prefetch
  // ==========================================================================
  logic         read_req;
  logic [19:0]  read_addr;
  logic         read_ready;
  logic         read_data_valid;
  logic [35:0]  read_data;
  logic         prefetch_valid;
  sched_event_t prefetch_event;
  logic         prefetch_pop;
  logic         reading;
  logic         fetched;

  sram_ctrl u_sram (
    .clk_sram       (clk_sram),
    .rst_sram_n     (rst_sram_n),
    .read_req       (read_req),
    .read_addr      (read_addr),
    .read_ready     (read_ready),
    .read_data_valid(read_data_valid),
    .read_data      (read_data),
    .host_write_req (host_write_req),
    .host_write_addr(host_write_addr),
    .host_write_data(host_write_data),
    .host_write_ack (host_write_ack),
    .sram_addr      (sram_addr),
    .sram_dq_o      (sram_dq_o),
    .sram_dq_oe     (sram_dq_oe),
    .sram_dq_i      (sram_dq_i),
    .sram_bw_n      (sram_bw_n),
    .sram_we_n      (sram_we_n),
    .sram_adv_n     (sram_adv_n),
    .sram_ce_n      (sram_ce_n),
    .sram_oe_n      (sram_oe_n),
    .sram_cen_n     (sram_cen_n),
    .sram_zz        (sram_zz),
    .sram_mode      (sram_mode)
  );

  sched_prefetch u_prefetch (
    .clk_sram       (clk_sram),
    .rst_n          (path_sram_rst_n),
    .single         (single),
    .next_half      (next_half),
    .switch_pending (switch_pending),
    .count0         (count0),
    .period0        (period0),
    .gen0           (gen0),
    .count1         (count1),
    .period1        (period1),
    .gen1           (gen1),
    .restart_iteration(restart_key.iteration),
    .restart_index  (restart_key.index),
    .switch_taken   (switch_taken),
    .active_half    (active_half),
    .reading        (reading),
    .fetched        (fetched),
    .read_req       (read_req),
    .read_addr      (read_addr),
    .read_ready     (read_ready),
    .read_data_valid(read_data_valid),
    .read_data      (read_data),
    .out_valid      (prefetch_valid),
    .out_event      (prefetch_event),
    .out_pop        (prefetch_pop)
  );

  // ==========================================================================
  // Busy halves: events fetched from each half, clk_sram
  // ==========================================================================
  // An event counts from the read of its first word. The counts survive a
  // flush of the schedule path, so that events thrown away while the
  // schedule runs stay outstanding until it is stopped.
  //
  // reading_late follows the prefetch a clock later and is not reset with
  // the path. It therefore rises after the half is set and falls after the
  // last count, and it is synchronized one stage deeper than the counts, so
  // clk_ctrl never sees the prefetch stopped before its final count.
  logic [1:0][COUNT_BITS-1:0] fetch_count;
  logic [1:0][COUNT_BITS-1:0] fetch_gray;
  logic                       reading_late;

  always_ff @(posedge clk_sram or negedge rst_sram_n) begin
    if (!rst_sram_n) begin
      fetch_count  <= '0;
      fetch_gray   <= '0;
      reading_late <= 1'b0;
    end else begin
      reading_late <= reading;
      if (fetched) begin
        fetch_count[active_half] <= fetch_count[active_half] + 1'b1;
        fetch_gray[active_half]  <= to_gray(fetch_count[active_half] + 1'b1);
      end
    end
  end

  // ==========================================================================
  // Busy halves: fetched counts into clk_ctrl
  // ==========================================================================
  logic [1:0][COUNT_BITS-1:0] fetch_gray_sync;
  logic [1:0][COUNT_BITS-1:0] fetch_total;
  logic                       reading_sync;
  logic [1:0]                 reading_delay;
  logic                       prefetch_on;

  sync_bits #(.WIDTH(2 * COUNT_BITS)) u_count_sync (
    .clk(clk_ctrl), .rst_n(rst_ctrl_n), .d(fetch_gray), .q(fetch_gray_sync)
  );
  sync_bits u_reading_sync (.clk(clk_ctrl), .rst_n(rst_ctrl_n), .d(reading_late), .q(reading_sync));

  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      fetch_total   <= '0;
      reading_delay <= '0;
    end else begin
      for (int half = 0; half < 2; half++) fetch_total[half] <= to_binary(fetch_gray_sync[half]);
      reading_delay <= {reading_delay[0], reading_sync};
    end
  end

  assign prefetch_on = reading_delay[1];

  // ==========================================================================
  // Busy halves: events logged from each half, clk_ctrl
  // ==========================================================================
  // An event is done when the event log takes its issue entry, confirmed or
  // retired. Once the schedule is stopped, the prefetch is in reset and the
  // log holds no issue entry, every event not logged was flushed and counts
  // as retired, so the logged count is set to the fetched count. RUN cleared
  // reaches the prefetch within about 10 clk_ctrl cycles, and an entry
  // written before the flush shows at the log within 5 more. The 32 quiet
  // cycles cover both, so a prefetch still starting, or an entry still
  // crossing, ends the quiet run before it counts.
  logic [1:0][COUNT_BITS-1:0] logged;
  logic [5:0]                 quiet_count;
  logic                       quiet;
  logic                       settled;

  assign quiet   = ~cfg_run & ~prefetch_on & log_idle;
  assign settled = quiet_count == 6'(QUIET_CYCLES);

  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      quiet_count <= '0;
      logged      <= '0;
    end else begin
      if (!quiet)        quiet_count <= '0;
      else if (!settled) quiet_count <= quiet_count + 1'b1;

      for (int half = 0; half < 2; half++) begin
        if (settled)
          logged[half] <= fetch_total[half];
        else if (log_taken && log_taken_half == 1'(half))
          logged[half] <= logged[half] + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Busy halves for the host port
  // ==========================================================================
  // A half is busy while the prefetch reads it, or will read it when the
  // path restarts, while a switch to it is pending, and while an event
  // fetched from it is not logged. In single mode the region is the whole
  // SRAM and both halves report it.
  logic [1:0] outstanding;
  logic [1:0] read_half;
  logic [1:0] busy;
  logic       region_busy;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      outstanding[half] = fetch_total[half] != logged[half];
      read_half[half]   = prefetch_on ? cfg_active_half == 1'(half)
                                      : cfg_run && cfg_next_half == 1'(half);
      busy[half]        = read_half[half] | (cfg_switch & (cfg_next_half == 1'(half))) |
                          outstanding[half];
    end
    region_busy = cfg_run | prefetch_on | (|outstanding);
  end

  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) cfg_half_busy <= 2'b11;
    else             cfg_half_busy <= cfg_single ? {2{region_busy}} : busy;
  end

  // ==========================================================================
  // Across the die to the lanes
  // ==========================================================================
  sched_path #(.STAGES(STAGES), .QUEUE_DEPTH_LOG2(QUEUE_DEPTH_LOG2)) u_path (
    .clk_sram       (clk_sram),
    .path_sram_rst_n(path_sram_rst_n),
    .in_valid       (prefetch_valid),
    .in_event       (prefetch_event),
    .in_pop         (prefetch_pop),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .path_core_rst_n(path_core_rst_n),
    .uhbr           (uhbr),
    .state          (state),
    .step           (step),
    .restart_position(restart_position),
    .restart_key    (restart_key),
    .mark_key       (lane_mark),
    .inj            (inj),
    .retire         (retire),
    .retire_ready   (retire_ready),
    .late_count     (late_count),
    .malformed_count(malformed_count),
    .head_key       (head_key),
    .last_key       (last_key)
  );

  // Keys are valid while the path runs
  always_ff @(posedge clk_core or negedge path_core_rst_n) begin
    if (!path_core_rst_n) keys_live <= 1'b0;
    else                  keys_live <= 1'b1;
  end

endmodule

`default_nettype wire
