// ============================================================================
// checkpoint_ring.sv  Stream checkpoints and the resume point
// ============================================================================

`default_nettype none

module checkpoint_ring
  import sched_pkg::*;
(
  // Stream place, clk_core
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  take,
  input  logic                  block_start,
  input  logic                  streaming,
  input  logic                  line_start,
  input  logic                  frame_start,
  input  logic [31:0]           frame,
  input  logic [15:0]           ystep,
  input  logic                  bank,
  input  logic                  keys_live,
  input  fetch_key_t [3:0]      head_key,
  input  fetch_key_t [3:0]      last_key,
  input  logic                  uhbr,

  // Ring and resume point, clk_ctrl
  input  logic                  clk_ctrl,
  input  logic                  rst_ctrl_n,
  input  logic                  schedule_run,
  input  logic                  link_stop,
  input  logic                  log_drained,
  input  logic                  unconfirmed_valid,
  input  logic [47:0]           unconfirmed_position,
  input  logic [47:0]           stop_position,
  input  logic [3:0]            logged_valid,
  input  fetch_key_t [3:0]      logged_key,
  input  logic                  mark_void,
  output logic                  ring_write,
  output logic                  scanning,
  output logic                  resume_valid,
  output logic                  resume_found,
  output logic                  resume_from_event,
  output logic [47:0]           resume_position,
  output logic [47:0]           resume_stop_position,
  output logic [47:0]           resume_checkpoint,
  output logic [31:0]           resume_frame,
  output logic [11:0]           resume_line,
  output logic [15:0]           resume_slot,
  output logic [8:0]            resume_bs_count,
  output logic [15:0]           resume_pattern,
  output logic                  resume_bank,
  output fetch_key_t            resume_key,

  // Restart point for the next run, static while the schedule path runs
  output logic                  restart_resume,
  output logic [47:0]           restart_position,
  output fetch_key_t            restart_key,
  output logic [31:0]           record_iteration,
  output logic [18:0]           record_index,

  // Logged marks, loaded into the lanes at a path reset
  output fetch_key_t [3:0]      mark_key
);

  localparam int RING = 8;

  typedef struct packed {
    logic [47:0] position;
    logic [31:0] frame;
    logic [11:0] line;
    logic [15:0] slot;
    logic [8:0]  bs_count;
    logic [15:0] pattern;
    logic        bank;
    fetch_key_t  key;
  } checkpoint_t;

  checkpoint_t chosen;

  function automatic logic key_below(logic [50:0] a, logic [50:0] b);
    return a < b;
  endfunction

  // ==========================================================================
  // Place of the word taken in this cycle
  // ==========================================================================
  // The counters hold the place of the last word taken. A word that starts
  // a line moves to slot 0 of the next line, or of line 0 at a frame start,
  // and the BS count and the pattern row accumulator follow the line.
  logic        started;
  logic [47:0] position;
  logic [11:0] line;
  logic [15:0] slot;
  logic [8:0]  bs_count;
  logic [15:0] pattern;
  logic [11:0] line_now;
  logic [15:0] slot_now;
  logic [8:0]  bs_now;
  logic [15:0] pattern_now;

  always_comb begin
    line_now    = line;
    slot_now    = slot + 16'd4;
    bs_now      = bs_count;
    pattern_now = pattern;
    if (!started && restart_resume) begin
      line_now    = chosen.line;
      slot_now    = chosen.slot;
      bs_now      = chosen.bs_count;
      pattern_now = chosen.pattern;
    end else if (!started) begin
      line_now    = '0;
      slot_now    = '0;
      bs_now      = '0;
      pattern_now = '0;
    end else if (line_start) begin
      line_now    = frame_start ? '0 : line + 12'd1;
      slot_now    = '0;
      bs_now      = bs_count + 9'd1;
      pattern_now = frame_start ? '0 : pattern + ystep;
    end
  end

  logic loaded;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      loaded   <= 1'b0;
      started  <= 1'b0;
      position <= '0;
      line     <= '0;
      slot     <= '0;
      bs_count <= '0;
      pattern  <= '0;
    end else begin
      loaded <= 1'b1;
      if (!loaded)        position <= restart_position;
      else if (streaming) position <= position + 48'd4;
      if (take) begin
        started  <= 1'b1;
        line     <= line_now;
        slot     <= slot_now;
        bs_count <= bs_now;
        pattern  <= pattern_now;
      end
    end
  end

  // ==========================================================================
  // Oldest key the schedulers still need
  // ==========================================================================
  // A head is the oldest event of its lane. The head of the word taken in
  // this cycle is decided in the same cycle, so the keys are sampled in the
  // cycle of the block start. With every lane queue empty, the next key is
  // the one after the latest that left. The comparison takes two more
  // cycles, as a tree of pairs, to keep the key compares out of one clock.
  function automatic fetch_key_t older(fetch_key_t a, fetch_key_t b);
    return (a.valid && (!b.valid || key_below(a[50:0], b[50:0]))) ? a : b;
  endfunction

  function automatic fetch_key_t newer(fetch_key_t a, fetch_key_t b);
    return (a.valid && (!b.valid || key_below(b[50:0], a[50:0]))) ? a : b;
  endfunction

  fetch_key_t [3:0] head_sample;
  fetch_key_t [3:0] last_sample;
  logic             live_sample;
  fetch_key_t [1:0] head_pair;
  fetch_key_t [1:0] last_pair;
  logic             key_pair;
  fetch_key_t       oldest;
  fetch_key_t       newest;

  always_ff @(posedge clk_core) begin
    if (block_start) begin
      head_sample <= head_key;
      last_sample <= last_key;
      live_sample <= keys_live;
    end
    for (int pair = 0; pair < 2; pair++) begin
      head_pair[pair] <= older(head_sample[2 * pair], head_sample[2 * pair + 1]);
      last_pair[pair] <= newer(last_sample[2 * pair], last_sample[2 * pair + 1]);
    end
    key_pair <= live_sample && (|{head_sample[0].valid, head_sample[1].valid, head_sample[2].valid,
                                  head_sample[3].valid, last_sample[0].valid, last_sample[1].valid,
                                  last_sample[2].valid, last_sample[3].valid});
  end

  // An empty queue's head holds whatever its RAM last read, so with no head
  // and no last key the checkpoint holds no key and its fields are zero.
  always_comb begin
    oldest = older(head_pair[0], head_pair[1]);
    newest = newer(last_pair[0], last_pair[1]);
    if (!oldest.valid && newest.valid)
      oldest = '{valid: 1'b1, iteration: newest.iteration, index: newest.index + 19'd1};
    if (!key_pair) oldest = '0;
  end

  // ==========================================================================
  // Checkpoint capture and crossing
  // ==========================================================================
  checkpoint_t capture;
  logic [2:0]  capture_step;
  logic        capture_valid;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) capture_step <= '0;
    else             capture_step <= {capture_step[1:0], block_start};
  end

  assign capture_valid = capture_step[2];

  always_ff @(posedge clk_core) begin
    if (block_start)
      capture <= '{position: position, frame: frame, line: line_now, slot: slot_now, bs_count: bs_now,
                   pattern: pattern_now, bank: bank, key: '0};
    if (capture_step[1])
      capture.key <= oldest;
  end

  checkpoint_t crossed;
  logic        crossed_valid;

  // A checkpoint every 128 core cycles leaves the four entries far from
  // full, so the write side never waits.
  cdc_fifo #(.WIDTH($bits(checkpoint_t)), .DEPTH_LOG2(2), .LUTRAM(1'b1)) u_crossing (
    .wr_clk   (clk_core),
    .wr_rst_n (rst_core_n),
    .wr_en    (capture_valid),
    .wr_data  (capture),
    .wr_ready (),
    .rd_clk   (clk_ctrl),
    .rd_rst_n (rst_ctrl_n),
    .rd_en    (crossed_valid),
    .rd_data  (crossed),
    .rd_valid (crossed_valid)
  );

  // ==========================================================================
  // Ring of the last eight
  // ==========================================================================
  // A run that starts afresh makes the checkpoints of earlier runs useless,
  // so the ring empties when the core starts without a resume. A resumed
  // run keeps the ring, and its first checkpoint is the one it restarted at.
  // The entries are in LUT RAM with an asynchronous read, and the valid
  // flags in flops.
  //
  // A checkpoint taken before RUN was cleared holds a position and a key
  // of the cleared list, so the ring is emptied while RUN is clear and
  // stays shut until the first mark load answered after the clear. A stop
  // whose R lies before the clear therefore finds no checkpoint.
  //
  // Captures go on with a live key for a few cycles after the clear, until
  // the path reset reaches the lanes and keys_live drops. The load is
  // requested at least two clk_sram cycles and one clk_core cycle after
  // that, because the clk_sram side must first drop its hold for the
  // clear, and answered at least six clk_ctrl cycles after the request.
  // The last capture with a live key reaches the ring within three clk_core
  // and four clk_ctrl cycles of the path reset. It therefore finds the
  // ring shut at any core clock above 34 MHz, which every link rate meets.
  (* ram_style = "distributed" *) checkpoint_t ring [RING];
  logic [RING-1:0]        ring_valid;
  logic [2:0]             ring_next;
  logic                   ring_open;
  logic                   core_running;
  logic                   core_running_last;
  logic                   core_start;

  sync_bits u_core_sync (.clk(clk_ctrl), .rst_n(rst_ctrl_n), .d(rst_core_n), .q(core_running));

  assign ring_write = crossed_valid;
  assign core_start = core_running && !core_running_last;

  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      ring_valid        <= '0;
      ring_next         <= '0;
      ring_open         <= 1'b0;
      core_running_last <= 1'b0;
    end else begin
      core_running_last <= core_running;

      if (!schedule_run)  ring_open <= 1'b0;
      else if (mark_void) ring_open <= 1'b1;

      if (!schedule_run || !ring_open || (core_start && !restart_resume)) begin
        ring_valid <= '0;
        ring_next  <= '0;
      end else if (crossed_valid) begin
        ring_valid[ring_next] <= 1'b1;
        ring_next             <= ring_next + 3'd1;
      end
    end
  end

  always_ff @(posedge clk_ctrl)
    if (crossed_valid) ring[ring_next] <= crossed;

  // ==========================================================================
  // Marks
  // ==========================================================================
  // The mark of a lane is the fetch key of the last event that it logged.
  // The builder takes the entries of a lane in fetch order, so the last key
  // is the highest and needs no compare. A position would not do, because
  // an event listed after another can lie below it and retire LATE.
  //
  // These marks move with every logged record while the core runs. The
  // lanes use copies of them, which the schedule path loads while it is in
  // reset and only once every entry issued before that reset is logged.
  //
  // RUN cleared flushes the schedule, and RUN set again starts the list
  // afresh with keys from 0/0, so the marks are void while RUN is clear.
  // Records of the cleared list can still arrive after RUN is set again,
  // so the marks are voided once more with the load that follows the
  // clear (mark_void), when the last of those records has been logged.
  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      mark_key <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++)
        if ((core_start && !restart_resume) || !schedule_run || mark_void) mark_key[lane].valid <= 1'b0;
        else if (logged_valid[lane])                                        mark_key[lane] <= logged_key[lane];
    end
  end

  // ==========================================================================
  // Resume point
  // ==========================================================================
  // Once a stop has been drained and the last checkpoint has left the
  // crossing, R is the lowest position of an unconfirmed event or the stop
  // position. The scan then reads the ring from the newest entry, one a
  // clock, compares the entry read with R in the same clock and keeps the
  // first one at or before R a clock later. The crossing is empty with
  // clk_core stopped, so no checkpoint is written during the scan.
  typedef enum logic [1:0] {R_IDLE, R_STOPPED, R_DRAINING, R_SCAN} resume_state_t;

  resume_state_t state;
  logic [3:0]    scan_count;
  logic [2:0]    scan_entry;
  checkpoint_t   read_entry;
  logic          read_live;
  logic          read_below;

  assign scanning = state == R_SCAN;

  always_ff @(posedge clk_ctrl) begin
    read_entry <= ring[scan_entry];
    read_below <= ring_valid[scan_entry] && ring[scan_entry].position <= resume_position;
  end

  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      state             <= R_IDLE;
      scan_count        <= '0;
      scan_entry        <= '0;
      read_live         <= 1'b0;
      resume_valid      <= 1'b0;
      resume_found      <= 1'b0;
      resume_from_event <= 1'b0;
      resume_position   <= '0;
      resume_stop_position <= '0;
      chosen            <= '0;
    end else begin
      unique case (state)
        R_IDLE:
          if (link_stop) begin
            state        <= R_STOPPED;
            resume_valid <= 1'b0;
          end

        R_STOPPED:
          if (!log_drained) state <= R_DRAINING;

        R_DRAINING:
          if (log_drained && !crossed_valid) begin
            state             <= R_SCAN;
            scan_count        <= '0;
            scan_entry        <= ring_next - 3'd1;
            read_live         <= 1'b0;
            resume_found      <= 1'b0;
            resume_from_event <= unconfirmed_valid;
            resume_position   <= unconfirmed_valid ? unconfirmed_position : stop_position;
            resume_stop_position <= stop_position;
          end

        default: begin
          if (read_live && read_below && !resume_found) begin
            resume_found <= 1'b1;
            chosen       <= read_entry;
          end
          read_live  <= scan_count < 4'(RING);
          scan_entry <= scan_entry - 3'd1;
          scan_count <= scan_count + 4'd1;
          if (scan_count == 4'(RING)) begin
            state        <= R_IDLE;
            resume_valid <= 1'b1;
          end
        end
      endcase

      // Key of a flushed schedule
      // The list restarts at 0/0 after RUN has been cleared. The prefetch
      // and the lanes read the restart key without a synchronizer from the
      // release of the path reset until the first read, so the key is
      // voided only while both sides of the path are held in reset: with
      // the core stopped and RUN clear, and with the first mark load
      // answered after a clear, which the path waits for before it leaves
      // reset. A clear while the core runs leaves the key alone until then.
      if ((!core_running && !schedule_run) || mark_void) chosen.key.valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Restart point
  // ==========================================================================
  // The next run resumes when the last stop found a checkpoint. A stop that
  // comes before the core is released again keeps the same restart point.
  // A rate set to UHBR10 during the stop starts afresh.
  logic resume_valid_last;
  logic resume_armed;

  assign restart_resume = resume_armed && !uhbr;

  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      resume_valid_last <= 1'b0;
      resume_armed      <= 1'b0;
    end else begin
      resume_valid_last <= resume_valid;
      if (resume_valid && !resume_valid_last) resume_armed <= resume_found;
    end
  end

  assign restart_position = restart_resume ? chosen.position : '0;
  assign restart_key      = (restart_resume && chosen.key.valid) ? chosen.key : '0;

  // Key of the RESUME record
  // The record names the restart key only while RUN has stayed set since
  // the scan that chose the checkpoint. A clear while the core runs leaves
  // restart_key alone for the prefetch, but the record of that run then
  // carries no key, whenever it is built.
  logic key_kept;

  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n)                                             key_kept <= 1'b0;
    else if (!schedule_run)                                      key_kept <= 1'b0;
    else if (state == R_DRAINING && log_drained && !crossed_valid) key_kept <= 1'b1;
  end

  assign record_iteration = key_kept ? restart_key.iteration : '0;
  assign record_index     = key_kept ? restart_key.index     : '0;

  assign resume_checkpoint = chosen.position;
  assign resume_frame      = chosen.frame;
  assign resume_line       = chosen.line;
  assign resume_slot       = chosen.slot;
  assign resume_bs_count   = chosen.bs_count;
  assign resume_pattern    = chosen.pattern;
  assign resume_bank       = chosen.bank;
  assign resume_key        = chosen.key;

endmodule

`default_nettype wire
