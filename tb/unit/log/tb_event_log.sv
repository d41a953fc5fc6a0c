// ============================================================================
// tb_event_log.sv  Self-checking testbench of the event log
// ============================================================================

`timescale 1ns/1ps
`default_nettype none

module tb_event_log;

  import dp_pkg::*;
  import sched_pkg::*;

  // The timestamp counts clk_ctrl cycles instead of microseconds, so TIME
  // records come every 32,768 cycles and a run of a few milliseconds sees
  // several of them.
  parameter int CYCLES_PER_US = 1;

  localparam longint TIME_WRAP = 32768;

  // ==========================================================================
  // Clocks with drift
  // ==========================================================================
  // Each half period wanders by about 1% around its nominal value. clk_core
  // and clk_gear can be stopped, as the card does.
  logic clk_core   = 1'b0;
  logic clk_gear   = 1'b0;
  logic clk_ctrl   = 1'b0;
  logic clk_eth_tx = 1'b0;
  real  core_half  = 7.407;
  real  gear_half  = 3.704;
  real  ctrl_half  = 10.0;
  real  eth_half   = 4.0;
  real  core_step  = 0.0009;
  real  gear_step  = -0.0005;
  real  ctrl_step  = 0.0011;
  real  eth_step   = -0.0007;
  bit   core_stopped = 1'b0;
  bit   gear_stopped = 1'b0;

  always begin
    #(core_half) clk_core = core_stopped ? 1'b0 : ~clk_core;
    core_half = core_half + core_step;
    if (core_half > 7.48 || core_half < 7.33) core_step = -core_step;
  end

  always begin
    #(gear_half) clk_gear = gear_stopped ? 1'b0 : ~clk_gear;
    gear_half = gear_half + gear_step;
    if (gear_half > 3.741 || gear_half < 3.667) gear_step = -gear_step;
  end

  always begin
    #(ctrl_half) clk_ctrl = ~clk_ctrl;
    ctrl_half = ctrl_half + ctrl_step;
    if (ctrl_half > 10.1 || ctrl_half < 9.9) ctrl_step = -ctrl_step;
  end

  always begin
    #(eth_half) clk_eth_tx = ~clk_eth_tx;
    eth_half = eth_half + eth_step;
    if (eth_half > 4.04 || eth_half < 3.96) eth_step = -eth_step;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic                  rst_core_n   = 1'b0;
  logic                  rst_gear_n   = 1'b0;
  logic                  rst_ctrl_n   = 1'b0;
  logic                  rst_eth_tx_n = 1'b0;

  sched_retire_t [3:0]   retire       = '0;
  logic [3:0]            issue_ready;
  logic                  gear_pop     = 1'b0;
  lane_tag_t [3:0]       gear_tag     = '0;
  logic                  confirm_ready;

  logic                  link_stop        = 1'b0;
  logic [1:0]            stop_cause       = '0;
  logic [1:0]            stop_rate        = '0;
  logic [47:0]           stop_position    = '0;
  logic                  resume_run       = 1'b0;
  logic [1:0]            resume_rate      = '0;
  logic [31:0]           resume_iteration = '0;
  logic [18:0]           resume_index     = '0;
  logic                  resume_half      = 1'b0;
  logic [7:0]            resume_gen       = '0;
  logic [47:0]           resume_position  = '0;
  logic [3:0]            train_done       = '0;
  logic [3:0][2:0]       train_status     = '0;
  logic [3:0][1:0]       train_lane       = '0;
  logic [3:0][19:0]      train_offset     = '0;
  logic [3:0][9:0]       train_mask       = '0;
  logic                  log_drained;
  logic [31:0]           log_dropped;
  logic                  pair_mismatch;
  logic                  issue_taken;
  logic                  issue_taken_half;
  logic                  issue_idle;
  logic                  unconfirmed_valid;
  logic [47:0]           unconfirmed_position;
  logic [3:0]            logged_valid;
  fetch_key_t [3:0]      logged_key;

  logic                  log_valid;
  logic [127:0]          log_record;
  logic                  log_ready = 1'b0;

  event_log #(.CYCLES_PER_US(CYCLES_PER_US)) dut (.*);

  // ==========================================================================
  // Reporting
  // ==========================================================================
  int errors = 0;

  bit tracing = 1'b0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 25) $display("ERROR %0t: %s", $realtime, what);
  endtask

  task automatic note(input string what);
    if (tracing) $display("trace %0t: %s", $realtime, what);
  endtask

  // ==========================================================================
  // Timestamp model
  // ==========================================================================
  // The specification counts microseconds from the release of rst_ctrl_n.
  // Every window below allows two units either side for the clock in which
  // the release and the sampling fall.
  longint ctrl_cycles = 0;

  always @(posedge clk_ctrl) begin
    if (rst_ctrl_n) ctrl_cycles++;
  end

  function automatic longint now_us();
    return ctrl_cycles / CYCLES_PER_US;
  endfunction

  function automatic bit time_in(input logic [14:0] stamp, input longint low, input longint high);
    longint from;
    from = low - 2;
    return ((longint'(stamp) - from) & (TIME_WRAP - 1)) <= (high + 2 - from);
  endfunction

  // ==========================================================================
  // Record layouts, from the Event Log tables of the specification
  // ==========================================================================
  function automatic logic [127:0] event_bits(
    input logic [2:0] status, input logic [1:0] lane, input logic [2:0] point,
    input logic [9:0] mask, input logic [15:0] tag, input logic [18:0] index,
    input logic half, input logic [7:0] gen, input logic [47:0] pos);
    logic [127:0] r;
    r = '0;
    r[124:122] = status;
    r[121:120] = lane;
    r[119:117] = point;
    r[116:107] = mask;
    r[106:91]  = tag;
    r[90:72]   = index;
    r[71]      = half;
    r[70:63]   = gen;
    r[62:15]   = pos;
    return r;
  endfunction

  function automatic logic [127:0] gap_bits(
    input logic [1:0] cause, input logic [1:0] rate, input int uncertain, input int listed,
    input logic [47:0] stop_pos);
    logic [127:0] r;
    r = '0;
    r[127:125] = 3'd2;
    r[124:123] = cause;
    r[122:121] = rate;
    r[119:112] = uncertain > 255 ? 8'd255 : 8'(uncertain);
    r[111:104] = 8'(listed);
    r[62:15]   = stop_pos;
    return r;
  endfunction

  function automatic logic [127:0] resume_bits(
    input logic [1:0] rate, input logic [31:0] iteration, input logic [18:0] index,
    input logic half, input logic [7:0] gen, input logic [47:0] position);
    logic [127:0] r;
    r = '0;
    r[127:125] = 3'd3;
    r[124:123] = rate;
    r[122:91]  = iteration;
    r[90:72]   = index;
    r[71]      = half;
    r[70:63]   = gen;
    r[62:15]   = position;
    return r;
  endfunction

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================
  typedef struct {
    int          lane;
    bit          issued;
    logic [2:0]  status;
    logic [47:0] pos;
    logic [1:0]  point;
    logic [9:0]  mask;
    logic [15:0] tag;
    logic [18:0] index;
    logic        half;
    logic [7:0]  gen;
    bit          confirmed;
    bit          applied;
    longint      word;
    longint      ready_us;
    realtime     confirm_after;
    int          run;
    bit          received;
    logic [14:0] stamp;
  } entry_t;

  typedef struct {
    logic [127:0] bits;
    longint       low_us;
    longint       high_us;
    bit           exact_high;
    int           source;
  } expect_t;

  entry_t          entries [int];
  int              next_serial = 0;
  int              lane_expect [4][$];
  int              lane_inflight [4][$];
  int              run_confirmed [$];
  expect_t         train_expect [4][$];
  expect_t         control_expect [$];
  longint          next_time_k = 1;
  int              run_id = 0;

  longint          lost_reported = 0;
  longint          skipped = 0;
  bit              expect_gap3_first = 1'b1;
  int              uncertain_left = 0;

  // Coverage
  int              records_by_type [8];
  int              overflow_records = 0;
  int              stops = 0;
  int              max_uncertain = 0;
  int              eth_resets = 0;
  int              ctrl_resets = 0;
  int              issue_backpressure = 0;
  int              wrap_stops = 0;
  longint          max_drain_cycles = 0;

  function automatic bit emittable(input int serial);
    return !entries[serial].issued || entries[serial].confirmed;
  endfunction

  function automatic logic [127:0] entry_bits(input int serial);
    entry_t e;
    e = entries[serial];
    return event_bits(e.issued ? (e.applied ? 3'd0 : 3'd1) : e.status, 2'(e.lane),
                      {1'b0, e.point}, e.mask, e.tag, e.index, e.half, e.gen, e.pos);
  endfunction

  // ==========================================================================
  // Record checks
  // ==========================================================================
  task automatic receive_lane(input logic [127:0] r, input longint at_us);
    int lane;
    int found;
    lane  = int'(r[121:120]);
    found = -1;
    foreach (lane_expect[lane][i]) begin
      if (entry_bits(lane_expect[lane][i]) == {r[127:15], 15'd0}) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("lane %0d record %h matches no expected record", lane, r));
      return;
    end
    if (found > 0) note($sformatf("lane %0d skips %0d", lane, found));
    for (int i = 0; i < found; i++) begin
      if (!emittable(lane_expect[lane][i]))
        fail($sformatf("lane %0d record index %0d passes unconfirmed index %0d", lane,
                       r[90:72], entries[lane_expect[lane][i]].index));
      skipped++;
    end
    begin
      int serial;
      serial = lane_expect[lane][found];
      if (!emittable(serial))
        fail($sformatf("lane %0d index %0d logged before its confirmation", lane, r[90:72]));
      if (!time_in(r[14:0], entries[serial].ready_us, at_us))
        fail($sformatf("lane %0d index %0d TIME %0d outside %0d..%0d", lane, r[90:72], r[14:0],
                       entries[serial].ready_us, at_us));
      entries[serial].received = 1'b1;
      entries[serial].stamp    = r[14:0];
    end
    repeat (found + 1) void'(lane_expect[lane].pop_front());
  endtask

  task automatic receive_training(input logic [127:0] r, input longint at_us);
    int entry;
    int found;
    entry = int'(r[90:72]);
    found = -1;
    if (entry > 3) begin
      fail($sformatf("training record with entry %0d", entry));
      return;
    end
    foreach (train_expect[entry][i]) begin
      if (train_expect[entry][i].bits == {r[127:15], 15'd0}) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("training record %h matches no expected record", r));
      return;
    end
    if (!time_in(r[14:0], train_expect[entry][found].low_us, at_us))
      fail($sformatf("training entry %0d TIME %0d outside window", entry, r[14:0]));
    skipped += found;
    if (found > 0) note($sformatf("training skips %0d", found));
    repeat (found + 1) void'(train_expect[entry].pop_front());
  endtask

  // GAP, UNCERTAIN and RESUME records come in one fixed order. A record
  // dropped at the full FIFO is skipped and counted.
  task automatic receive_control(input logic [127:0] r, input longint at_us);
    int found;
    found = -1;
    foreach (control_expect[i]) begin
      if (control_expect[i].bits[127:15] == r[127:15]) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("control record %h matches no expected record", r));
      return;
    end
    begin
      expect_t e;
      e = control_expect[found];
      if (e.source >= 0) begin
        if (entries[e.source].received && r[14:0] != entries[e.source].stamp)
          fail($sformatf("UNCERTAIN TIME %0d differs from its EVENT record's %0d", r[14:0],
                         entries[e.source].stamp));
        else if (!time_in(r[14:0], e.low_us, e.high_us))
          fail($sformatf("UNCERTAIN TIME %0d outside window", r[14:0]));
      end else if (!time_in(r[14:0], e.low_us, e.exact_high ? e.high_us : at_us)) begin
        fail($sformatf("type %0d record TIME %0d outside %0d..%0d", r[127:125], r[14:0], e.low_us,
                       e.exact_high ? e.high_us : at_us));
      end
    end
    skipped += found;
    if (found > 0) note($sformatf("control skips %0d", found));
    repeat (found + 1) void'(control_expect.pop_front());
  endtask

  task automatic receive_time(input logic [127:0] r, input longint at_us);
    longint now_field;
    longint k;
    now_field = longint'(r[62:15]);
    k         = now_field / TIME_WRAP;
    if (r[124:63] != '0 || r[29:15] != '0)
      fail($sformatf("TIME record %h has stray bits", r));
    else if (k < next_time_k)
      fail($sformatf("TIME record NOW %0d repeats or goes back", now_field));
    else if (now_field > at_us + 2)
      fail($sformatf("TIME record NOW %0d lies after its arrival at %0d", now_field, at_us));
    else begin
      skipped    += k - next_time_k;
      next_time_k = k + 1;
      if (!time_in(r[14:0], now_field, at_us))
        fail($sformatf("TIME record TIME %0d outside window", r[14:0]));
    end
  endtask

  task automatic receive(input logic [127:0] r);
    longint at_us;
    note($sformatf("record %h", r));
    at_us = now_us();
    records_by_type[r[127:125]]++;

    if (expect_gap3_first) begin
      if (r[127:125] != 3'd2 || r[124:123] != 2'd3)
        fail($sformatf("first record after the control reset is %h, not a GAP with cause 3", r));
      expect_gap3_first = 1'b0;
    end

    if (uncertain_left > 0 && r[127:125] != 3'd1 && r[127:125] != 3'd4)
      fail($sformatf("record type %0d between a GAP and its UNCERTAIN records", r[127:125]));

    unique case (r[127:125])
      3'd0: begin
        if (r[119:117] == 3'd4) receive_training(r, at_us);
        else                    receive_lane(r, at_us);
      end
      3'd1: begin
        receive_control(r, at_us);
        if (uncertain_left > 0) uncertain_left--;
      end
      3'd2: begin
        receive_control(r, at_us);
        if (r[124:123] != 2'd3) begin
          uncertain_left = int'(r[111:104]);
          // Every lane record of the stopped run was logged before the GAP,
          // so what is still expected was dropped.
          for (int lane = 0; lane < 4; lane++)
            while (lane_expect[lane].size() != 0 &&
                   entries[lane_expect[lane][0]].run < run_id) begin
              void'(lane_expect[lane].pop_front());
              skipped++;
              note($sformatf("lane %0d record dropped before the GAP", lane));
            end
        end
      end
      3'd3: receive_control(r, at_us);
      3'd4: begin
        overflow_records++;
        lost_reported += longint'(r[124:93]);
        note($sformatf("OVERFLOW lost %0d, %0d in all, %0d missing so far", r[124:93],
                       lost_reported, skipped));
        if (r[92:63] != '0 || r[14:0] != r[29:15] || longint'(r[62:15]) > at_us + 2)
          fail($sformatf("OVERFLOW record %h malformed", r));
      end
      3'd5: receive_time(r, at_us);
      default: fail($sformatf("record of reserved type %0d", r[127:125]));
    endcase
  endtask

  // ==========================================================================
  // Host port model, clk_eth_tx
  // ==========================================================================
  int ready_percent = 80;
  bit eth_hold      = 1'b0;

  always @(posedge clk_eth_tx) begin
    if (rst_eth_tx_n && log_valid && log_ready) receive(log_record);
    #0.1;
    log_ready = !eth_hold && $urandom_range(99) < ready_percent;
  end

  // ==========================================================================
  // Scheduler model, clk_core
  // ==========================================================================
  int      offer_percent  = 5;
  int      issued_percent = 85;
  bit      core_hold      = 1'b0;
  int      single_lane    = -1;
  bit      late_storm     = 1'b0;
  entry_t  offered [4];
  bit      offering [4];
  longint  lane_pos [4];
  int      lane_index [4];
  realtime latency_min    = 150.0;
  realtime latency_span   = 450.0;

  always @(posedge clk_core) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (offering[lane] && rst_core_n && rst_ctrl_n) begin
        if (!issue_ready[lane]) begin
          fail($sformatf("lane %0d retirement offered while issue_ready is low", lane));
        end else begin
          entry_t e;
          e          = offered[lane];
          e.run      = run_id;
          e.ready_us = now_us();
          entries[next_serial] = e;
          lane_expect[lane].push_back(next_serial);
          if (e.issued) lane_inflight[lane].push_back(next_serial);
          next_serial++;
          lane_index[lane]++;
        end
      end
    end

    #0.1;
    for (int lane = 0; lane < 4; lane++) begin
      bit want;
      bit offer;
      bit single;
      single = single_lane == lane;
      want   = single || (!core_hold && (late_storm || $urandom_range(99) < offer_percent));
      offer  = want && rst_core_n && rst_ctrl_n && issue_ready[lane];
      if (want && rst_core_n && rst_ctrl_n && !issue_ready[lane]) issue_backpressure++;
      offering[lane] = offer;
      retire[lane]   = '0;
      if (offer) begin
        entry_t e;
        if (single) single_lane = -1;
        e.lane          = lane;
        e.issued        = single || (!late_storm && $urandom_range(99) < issued_percent);
        e.status        = e.issued ? STATUS_APPLIED
                                   : ($urandom_range(1) ? STATUS_LATE : STATUS_MALFORMED);
        lane_pos[lane] += 1 + $urandom_range(3000);
        e.pos           = 48'(lane_pos[lane]);
        e.point         = 2'($urandom_range(3));
        e.mask          = 10'($urandom_range(1023));
        e.tag           = 16'($urandom_range(65535));
        e.index         = 19'(lane_index[lane]);
        e.half          = 1'($urandom_range(1));
        e.gen           = 8'($urandom_range(255));
        e.confirmed     = 1'b0;
        e.applied       = 1'b0;
        e.word          = 0;
        e.confirm_after = $realtime + latency_min + real'($urandom_range(int'(latency_span)));
        e.received      = 1'b0;
        e.stamp         = '0;
        offered[lane]   = e;

        retire[lane].valid                = 1'b1;
        retire[lane].issued               = e.issued;
        retire[lane].status               = event_status_t'(e.status);
        retire[lane].event_data.pos       = e.pos;
        retire[lane].event_data.lane      = 2'(lane);
        retire[lane].event_data.point     = e.point;
        retire[lane].event_data.mask      = e.mask;
        retire[lane].event_data.tag       = e.tag;
        retire[lane].event_data.index     = e.index;
        retire[lane].event_data.half      = e.half;
        retire[lane].event_data.gen       = e.gen;
        retire[lane].event_data.malformed = e.status == STATUS_MALFORMED;
      end
    end
  end

  // ==========================================================================
  // Gearbox read model, clk_gear
  // ==========================================================================
  // A word is read every second gear clock, the first in the clock after
  // rst_gear_n is released. A lane confirms the oldest event it has issued
  // once that event's pipeline delay has passed. A confirmation counts
  // only at the edge that samples it, so a clock stop loses nothing the
  // model believes confirmed.
  int      confirm_percent = 70;
  bit      tag_hold        = 1'b0;
  longint  tag_word        = -1;
  longint  stop_at_word    = -1;
  longint  words           = 0;
  bit      gear_phase      = 1'b0;
  int      tag_serial [4]  = '{-1, -1, -1, -1};
  bit      marker_due      = 1'b0;
  bit      marker_sent     = 1'b0;

  always @(posedge clk_gear) begin
    if (rst_gear_n && rst_ctrl_n && gear_pop) begin
      words++;
      if (marker_sent && !(gear_tag[0].applied && !gear_tag[0].valid)) begin
        marker_sent = 1'b0;
        expect_resume();
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (tag_serial[lane] >= 0) begin
          int serial;
          serial = tag_serial[lane];
          entries[serial].confirmed = 1'b1;
          entries[serial].applied   = gear_tag[lane].applied;
          entries[serial].word      = words;
          if (now_us() > entries[serial].ready_us) entries[serial].ready_us = now_us();
          void'(lane_inflight[lane].pop_front());
          run_confirmed.push_back(serial);
        end
      end
      if (words == stop_at_word) begin
        gear_stopped = 1'b1;
        core_stopped = 1'b1;
      end
    end

    #0.1;
    gear_pop = 1'b0;
    gear_tag = '0;
    tag_serial = '{-1, -1, -1, -1};
    if (rst_gear_n && rst_ctrl_n) begin
      gear_phase = ~gear_phase;
      gear_pop   = gear_phase;
      if (gear_pop && marker_due && rst_core_n) begin
        gear_tag[0].applied = 1'b1;
        marker_due  = 1'b0;
        marker_sent = 1'b1;
      end else if (gear_pop && confirm_ready && !tag_hold && (tag_word < 0 || tag_word == words + 1)) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (lane_inflight[lane].size() != 0) begin
            int serial;
            serial = lane_inflight[lane][0];
            if (entries[serial].confirm_after <= $realtime &&
                $urandom_range(99) < confirm_percent) begin
              tag_serial[lane]       = serial;
              gear_tag[lane].valid   = 1'b1;
              gear_tag[lane].applied = $urandom_range(99) < 80;
              gear_tag[lane].id      = entries[serial].index[3:0];
            end
          end
        end
      end
    end else begin
      gear_phase = 1'b0;
    end
  end

  // ==========================================================================
  // Ports closed while their logic is in reset
  // ==========================================================================
  // Checked a little after each edge, and only for a reset seen at the edge
  // too, because a reset asserted in the same time step is a race.
  always @(posedge clk_core) begin
    bit in_reset;
    in_reset = !rst_core_n || !rst_ctrl_n;
    #0.05;
    if (in_reset && (!rst_core_n || !rst_ctrl_n) && issue_ready != '0)
      fail($sformatf("issue_ready %b during a core or control reset", issue_ready));
  end

  always @(posedge clk_gear) begin
    bit in_reset;
    in_reset = !rst_gear_n || !rst_ctrl_n;
    #0.05;
    if (in_reset && (!rst_gear_n || !rst_ctrl_n) && confirm_ready)
      fail("confirm_ready during a gear or control reset");
  end

  always @(posedge clk_eth_tx) begin
    bit in_reset;
    in_reset = !rst_eth_tx_n;
    #0.05;
    if (in_reset && !rst_eth_tx_n && log_valid)
      fail("log_valid during an eth_tx reset");
  end

  // The read side enters a control reset on its own clock
  localparam int READ_CLOSE = 4;

  int read_close_checks = 0;

  always @(negedge rst_ctrl_n) begin
    repeat (READ_CLOSE - 1) @(posedge clk_eth_tx);
    while (!rst_ctrl_n) begin
      @(posedge clk_eth_tx) #0.05;
      if (rst_ctrl_n) break;
      read_close_checks++;
      if (log_valid) fail($sformatf("log_valid later than %0d clk_eth_tx cycles into a control reset",
                                    READ_CLOSE));
    end
  end

  always @(posedge clk_ctrl) begin
    if (rst_ctrl_n && pair_mismatch) fail("pair_mismatch asserted");
  end

  // ==========================================================================
  // Drained flag
  // ==========================================================================
  // Low while the core runs and no stop has been drained, high from the end
  // of the drain until the core is released again.
  bit     stop_requested = 1'b0;
  longint core_release_cycle = 0;

  always @(posedge clk_ctrl) begin
    if (rst_ctrl_n && rst_core_n && !stop_requested && ctrl_cycles > core_release_cycle + 12 &&
        core_release_cycle != 0 && log_drained)
      fail("log_drained high while the link runs");
  end

  // ==========================================================================
  // Control-side stimulus
  // ==========================================================================
  bit     training_enable = 1'b1;
  longint train_last [4];

  task automatic pulse_training(input int entry);
    expect_t e;
    logic [2:0]  status;
    logic [1:0]  lane;
    logic [19:0] offset;
    logic [9:0]  mask;
    status = $urandom_range(1) ? STATUS_APPLIED : STATUS_NOT_REACHED;
    lane   = 2'($urandom_range(3));
    offset = 20'($urandom);
    mask   = 10'($urandom);
    train_done[entry]   = 1'b1;
    train_status[entry] = status;
    train_lane[entry]   = lane;
    train_offset[entry] = offset;
    train_mask[entry]   = mask;
    e.bits       = event_bits(status, lane, 3'd4, mask, 16'd0, 19'(entry), 1'b0, 8'd0, 48'(offset));
    e.low_us     = now_us();
    e.high_us    = 0;
    e.exact_high = 1'b0;
    e.source     = -1;
    train_expect[entry].push_back(e);
    train_last[entry] = ctrl_cycles;
  endtask

  always @(posedge clk_ctrl) begin
    #0.1;
    train_done = '0;
    if (rst_ctrl_n && training_enable) begin
      for (int entry = 0; entry < 4; entry++)
        if (ctrl_cycles > train_last[entry] + 400 && $urandom_range(999) == 0)
          pulse_training(entry);
    end
  end

  task automatic ctrl_cycles_wait(input int count);
    repeat (count) @(posedge clk_ctrl);
  endtask

  task automatic wait_us(input int count);
    #(count * 1000.0);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic release_gear();
    @(posedge clk_gear);
    #0.05 rst_gear_n = 1'b1;
    words = 0;
    run_confirmed.delete();
  endtask

  task automatic release_core();
    @(posedge clk_core);
    #0.05 rst_core_n = 1'b1;
    core_release_cycle = ctrl_cycles;
  endtask

  task automatic expect_gap3();
    expect_t e;
    e.bits       = gap_bits(2'd3, 2'd0, 0, 0, 48'd0);
    e.low_us     = 0;
    e.high_us    = 0;
    e.exact_high = 1'b0;
    e.source     = -1;
    control_expect.push_back(e);
    expect_gap3_first = 1'b1;
  endtask

  task automatic forget_expectations();
    for (int lane = 0; lane < 4; lane++) begin
      lane_expect[lane].delete();
      lane_inflight[lane].delete();
      train_expect[lane].delete();
    end
    control_expect.delete();
    run_confirmed.delete();
    uncertain_left = 0;
  endtask

  // The control reset takes link control with it, and link control holds
  // both link domains in reset while it is reset itself. Everything in
  // flight is lost without a count, apart from the records that the read
  // side still passes before it enters the reset on its own clock.
  // Training is pulsed in the first control cycle after the release.
  task automatic control_reset();
    #0.3;
    rst_ctrl_n = 1'b0;
    rst_core_n = 1'b0;
    rst_gear_n = 1'b0;
    ctrl_resets++;
    if (lost_reported > skipped + longint'(lane_expect[0].size() + lane_expect[1].size() +
                                           lane_expect[2].size() + lane_expect[3].size()) + 64)
      fail($sformatf("LOST %0d exceeds what can have been dropped before the control reset",
                     lost_reported));
    repeat (READ_CLOSE) @(posedge clk_eth_tx);
    forget_expectations();
    lost_reported = 0;
    skipped       = 0;
    run_id++;
    ctrl_cycles_wait(20);
    @(posedge clk_ctrl);
    #0.05 rst_ctrl_n = 1'b1;
    ctrl_cycles        = 0;
    next_time_k        = 1;
    core_release_cycle = 0;
    expect_gap3();
    #0.1 pulse_training(int'($urandom_range(3)));
    ctrl_cycles_wait(60);
    release_gear();
    ctrl_cycles_wait(5);
    release_core();
  endtask

  // The second reset, when asked for, falls a few clk_ctrl cycles after the
  // first release, while the write side may be waiting for the read side
  // to open.
  task automatic eth_reset(input int fill_cycles, input bit again);
    eth_hold = 1'b1;
    ctrl_cycles_wait(fill_cycles);
    #0.3 rst_eth_tx_n = 1'b0;
    eth_resets++;
    repeat (5 + $urandom_range(30)) @(posedge clk_eth_tx);
    #0.05 rst_eth_tx_n = 1'b1;
    if (again) begin
      ctrl_cycles_wait(3 + $urandom_range(12));
      #0.3 rst_eth_tx_n = 1'b0;
      eth_resets++;
      repeat (3 + $urandom_range(5)) @(posedge clk_eth_tx);
      #0.05 rst_eth_tx_n = 1'b1;
    end
    eth_hold = 1'b0;
    ready_percent = 100;
    ctrl_cycles_wait(50);
    ready_percent = 80;
  endtask

  // ==========================================================================
  // Link stop
  // ==========================================================================
  // Called with both link clocks stopped. The expected drain is worked out
  // from the model: per lane every entry up to the first issued entry
  // without a confirmation, then the GAP and copies of the last confirmed
  // events within 24 words of the last word read.
  task automatic link_stop_sequence(input bit resume_during_drain);
    logic [1:0]  cause;
    logic [1:0]  rate;
    logic [47:0] position;
    int          uncertain;
    int          listed;
    longint      stop_us;
    longint      started;
    expect_t     e;

    ctrl_cycles_wait(5);
    for (int lane = 0; lane < 4; lane++) begin
      int keep;
      keep = lane_expect[lane].size();
      foreach (lane_expect[lane][i]) begin
        if (!emittable(lane_expect[lane][i])) begin
          keep = i;
          break;
        end
      end
      while (lane_expect[lane].size() > keep) void'(lane_expect[lane].pop_back());
      lane_inflight[lane].delete();
    end
    run_id++;

    uncertain = 0;
    foreach (run_confirmed[i])
      if (words - entries[run_confirmed[i]].word < 24) uncertain++;
    listed = uncertain > 32 ? 32 : uncertain;
    note($sformatf("stop after word %0d, %0d uncertain, %0d listed", words, uncertain, listed));
    if (uncertain > max_uncertain) max_uncertain = uncertain;

    cause    = 2'($urandom_range(2));
    rate     = 2'($urandom_range(2));
    position = {$urandom, $urandom};

    @(posedge clk_ctrl);
    #0.1;
    stop_us       = now_us();
    resume_run    = 1'b0;
    marker_due    = 1'b0;
    marker_sent   = 1'b0;
    link_stop     = 1'b1;
    stop_cause    = cause;
    stop_rate     = rate;
    stop_position = position;
    stop_requested = 1'b1;
    started       = ctrl_cycles;

    e.bits       = gap_bits(cause, rate, uncertain, listed, position);
    e.low_us     = stop_us;
    e.high_us    = stop_us;
    e.exact_high = 1'b1;
    e.source     = -1;
    control_expect.push_back(e);
    for (int i = run_confirmed.size() - listed; i < run_confirmed.size(); i++) begin
      int serial;
      serial       = run_confirmed[i];
      e.bits       = entry_bits(serial);
      e.bits[127:125] = 3'd1;
      e.low_us     = entries[serial].ready_us;
      e.high_us    = stop_us + 500;
      e.exact_high = 1'b1;
      e.source     = serial;
      control_expect.push_back(e);
    end

    @(posedge clk_ctrl);
    #0.1 link_stop = 1'b0;
    if (resume_during_drain) arm_resume();

    fork
      wait (log_drained);
      begin
        ctrl_cycles_wait(400);
        fail("log_drained not raised within 400 clk_ctrl cycles of the stop");
      end
    join_any
    disable fork;
    if (ctrl_cycles - started > max_drain_cycles) max_drain_cycles = ctrl_cycles - started;
    stops++;

    // Link control resets both link domains once the log has drained, then
    // restarts the clocks and releases the gear side first.
    ctrl_cycles_wait(3);
    #0.3 rst_core_n = 1'b0;
    ctrl_cycles_wait(2);
    #0.3 rst_gear_n = 1'b0;
    ctrl_cycles_wait(10);
    if (!log_drained) fail("log_drained fell while the link was held in reset");
    core_stopped = 1'b0;
    gear_stopped = 1'b0;
    stop_at_word = -1;
    ctrl_cycles_wait(10);
    release_gear();
    ctrl_cycles_wait(8);
    stop_requested = 1'b0;
    if (!resume_during_drain) arm_resume();
    release_core();
    wait_us(2 + $urandom_range(5));
    marker_due = 1'b1;
  endtask

  // The resumed run is armed before the core is released, and its RESUME
  // record is due once the word after the marker has been read
  task automatic arm_resume();
    @(posedge clk_ctrl);
    #0.1;
    resume_run       = 1'b1;
    resume_rate      = 2'($urandom_range(2));
    resume_iteration = $urandom;
    resume_index     = 19'($urandom);
    resume_half      = 1'($urandom_range(1));
    resume_gen       = 8'($urandom);
    resume_position  = {$urandom, $urandom};
  endtask

  task automatic expect_resume();
    expect_t e;
    e.bits       = resume_bits(resume_rate, resume_iteration, resume_index, resume_half,
                               resume_gen, resume_position);
    note("RESUME due");
    e.low_us     = now_us();
    e.high_us    = 0;
    e.exact_high = 1'b0;
    e.source     = -1;
    control_expect.push_back(e);
  endtask

  task automatic stop_clocks();
    #($urandom_range(15000) / 1000.0);
    gear_stopped = 1'b1;
    #($urandom_range(3000) / 1000.0);
    core_stopped = 1'b1;
  endtask

  task automatic quiesce();
    core_hold = 1'b1;
    confirm_percent = 100;
    wait_us(4);
    confirm_percent = 70;
  endtask

  // One event on a lane, confirmed on the first word whose number is
  // target modulo 4,096, then the clocks stop on the word distance later.
  task automatic single_event_stop(input int lane, input longint target, input longint distance);
    longint base;
    longint word;
    quiesce();
    tag_hold        = 1'b1;
    confirm_percent = 100;
    single_lane     = lane;
    wait (lane_inflight[lane].size() != 0);
    wait_us(1);
    base            = words + 20;
    word            = base + ((target - base) % 4096 + 4096) % 4096;
    tag_word        = word;
    stop_at_word    = word + distance;
    tag_hold        = 1'b0;
    wait (gear_stopped);
    #($urandom_range(3000) / 1000.0);
    tag_word        = -1;
    confirm_percent = 70;
    core_hold       = 1'b0;
    wrap_stops++;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    tracing = $test$plusargs("trace");
    $timeformat(-9, 1, " ns", 0);
    for (int lane = 0; lane < 4; lane++) begin
      lane_pos[lane]   = 0;
      lane_index[lane] = 0;
      offering[lane]   = 1'b0;
      train_last[lane] = 0;
    end

    // Power-on
    #100;
    @(posedge clk_eth_tx);
    #0.05 rst_eth_tx_n = 1'b1;
    @(posedge clk_ctrl);
    #0.05 rst_ctrl_n = 1'b1;
    expect_gap3();
    #0.1 pulse_training(0);
    ctrl_cycles_wait(40);
    release_gear();
    ctrl_cycles_wait(5);
    release_core();

    // Traffic and a control reset in the middle of it
    wait_us(120);
    control_reset();
    wait_us(80);

    // Overflow: the host port stops taking records
    eth_hold = 1'b1;
    wait_us(60);
    eth_hold = 1'b0;
    wait_us(40);

    // eth_tx reset with records held
    eth_reset(300 + $urandom_range(300), 1'b0);
    wait_us(40);
    repeat (3) begin
      eth_reset(100 + $urandom_range(200), 1'b1);
      wait_us(10);
    end

    // Stop in mid-traffic, once with the resume requested during the drain
    stop_clocks();
    link_stop_sequence(1'b0);
    wait_us(40);
    stop_clocks();
    link_stop_sequence(1'b1);
    wait_us(30);

    // Dense stop: 16 events a lane held back and confirmed in 16 words
    tag_hold = 1'b1;
    offer_percent = 100;
    issued_percent = 100;
    wait_us(2);
    core_hold = 1'b1;
    latency_min = 0.0;
    confirm_percent = 100;
    wait_us(1);
    tag_hold = 1'b0;
    #(20 * 14.8);
    gear_stopped = 1'b1;
    core_stopped = 1'b1;
    link_stop_sequence(1'b0);
    core_hold = 1'b0;
    offer_percent = 5;
    issued_percent = 85;
    latency_min = 150.0;
    confirm_percent = 70;
    wait_us(30);

    // Window edges and count wraps
    single_event_stop(0, 100, 4096 + 5);
    link_stop_sequence(1'b0);
    single_event_stop(1, 4090, 10);
    link_stop_sequence(1'b0);
    single_event_stop(2, 200, 23);
    link_stop_sequence(1'b0);
    single_event_stop(3, 300, 24);
    link_stop_sequence(1'b0);
    single_event_stop(0, 4095, 1);
    link_stop_sequence(1'b0);
    wait_us(20);

    // Retirement storm against issue_ready
    late_storm = 1'b1;
    wait_us(30);
    late_storm = 1'b0;
    wait_us(20);

    // Idle stop
    quiesce();
    stop_clocks();
    link_stop_sequence(1'b0);
    core_hold = 1'b0;

    // A second overflow and more traffic to pass a TIME wrap
    wait_us(200);
    eth_hold = 1'b1;
    wait_us(40);
    eth_hold = 1'b0;
    wait_us(500);

    // Drain everything
    core_hold = 1'b1;
    training_enable = 1'b0;
    confirm_percent = 100;
    ready_percent = 100;
    wait_us(30);
    finish_checks();
  end

  // A broken unit can stall a wait of the sequence above for good.
  initial begin
    #3_000_000;
    fail("sequence did not finish within 3 ms");
    $display("FAIL (%0d errors)", errors);
    $finish;
  end

  task automatic finish_checks();
    int left;
    left = 0;
    for (int lane = 0; lane < 4; lane++) begin
      foreach (lane_expect[lane][i])
        if (!emittable(lane_expect[lane][i]))
          fail($sformatf("lane %0d entry still unconfirmed at the end", lane));
      left += lane_expect[lane].size() + train_expect[lane].size();
    end
    left += control_expect.size();
    if ((now_us() - 50) / TIME_WRAP >= next_time_k)
      left += int'((now_us() - 50) / TIME_WRAP - next_time_k + 1);
    skipped += left;
    note($sformatf("%0d records still expected at the end", left));

    if (lost_reported != skipped)
      fail($sformatf("OVERFLOW records report %0d lost, %0d records are missing", lost_reported,
                     skipped));
    if (longint'(log_dropped) != lost_reported)
      fail($sformatf("log_dropped %0d differs from the %0d reported lost", log_dropped,
                     lost_reported));

    // Coverage that the checks above depend on
    if (overflow_records < 2)     fail("fewer than two OVERFLOW records");
    if (records_by_type[5] < 1)   fail("no TIME record");
    if (records_by_type[1] < 33)  fail("too few UNCERTAIN records");
    if (records_by_type[3] < 3)   fail("too few RESUME records");
    if (max_uncertain <= 32)      fail("no stop with more than 32 uncertain events");
    if (eth_resets < 1 || ctrl_resets < 1) fail("a reset was not exercised");
    if (read_close_checks < 1)    fail("the read port was not checked in a control reset");
    if (issue_backpressure == 0)  fail("issue_ready never held a scheduler");
    if (wrap_stops < 5)           fail("a window-edge stop was left out");

    $display("event_log seed %0d: %0d EVENT %0d UNCERTAIN %0d GAP %0d RESUME %0d OVERFLOW %0d TIME",
             seed, records_by_type[0], records_by_type[1], records_by_type[2],
             records_by_type[3], records_by_type[4], records_by_type[5]);
    $display("event_log seed %0d: lost %0d, stops %0d, uncertain up to %0d, drain up to %0d cycles",
             seed, lost_reported, stops, max_uncertain, max_drain_cycles);
    if (errors == 0) $display("PASS");
    else             $display("FAIL (%0d errors)", errors);
    $finish;
  endtask

endmodule

`default_nettype wire
