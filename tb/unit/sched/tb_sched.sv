// ============================================================================
// tb_sched.sv  Self-checking testbench of the schedule path
// ============================================================================

`timescale 1ns/1ps
`default_nettype none

module tb_sched;

  import dp_pkg::*;
  import sched_pkg::*;

  parameter int QUEUE_DEPTH_LOG2 = 9;
  parameter int STAGES           = 4;
  parameter bit UHBR             = 1'b0;

  // Positions of a decided word, or of a step of two 128b/132b blocks
  localparam int WIDTH = UHBR ? 34 : 4;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // clk_sram and clk_core drift inside a band around 100 MHz and 67.5 MHz
  // (62.5 MHz in 128b/132b mode).
  localparam real CORE_HALF = UHBR ? 8.0 : 7.407;

  logic clk_ctrl = 1'b0;
  logic clk_sram = 1'b0;
  logic clk_core = 1'b0;
  real  sram_half = 5.0;
  real  core_half = CORE_HALF;
  real  sram_step = 0.0011;
  real  core_step = -0.0017;

  always #10.0 clk_ctrl = ~clk_ctrl;

  always begin
    #(sram_half) clk_sram = ~clk_sram;
    sram_half = sram_half + sram_step;
    if (sram_half > 5.05 || sram_half < 4.95) sram_step = -sram_step;
  end

  always begin
    #(core_half) clk_core = ~clk_core;
    core_half = core_half + core_step;
    if (core_half > CORE_HALF + 0.045 || core_half < CORE_HALF - 0.045) core_step = -core_step;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic        rst_ctrl_n = 1'b1;
  logic        rst_sram_n = 1'b1;
  logic        rst_core_n = 1'b1;

  initial begin
    #1;
    rst_ctrl_n = 1'b0;
    rst_sram_n = 1'b0;
    rst_core_n = 1'b0;
  end

  logic        cfg_run       = 1'b0;
  logic        cfg_single    = 1'b0;
  logic        cfg_next_half = 1'b0;
  logic        cfg_switch    = 1'b0;
  logic [19:0] cfg_count0    = '0;
  logic [47:0] cfg_period0   = '0;
  logic [7:0]  cfg_gen0      = '0;
  logic [18:0] cfg_count1    = '0;
  logic [47:0] cfg_period1   = '0;
  logic [7:0]  cfg_gen1      = '0;
  logic        cfg_switch_done;
  logic        cfg_active_half;

  logic        host_write_req  = 1'b0;
  logic [19:0] host_write_addr = '0;
  logic [35:0] host_write_data = '0;
  logic        host_write_ack;

  logic [19:0] sram_addr;
  logic [35:0] sram_dq_o;
  logic [35:0] sram_dq_oe;
  logic [35:0] sram_dq_i;
  logic [3:0]  sram_bw_n;
  logic        sram_we_n, sram_adv_n, sram_ce_n, sram_oe_n, sram_cen_n, sram_zz, sram_mode;

  logic                  uhbr = UHBR;
  link_state_t           state = LINK_IDLE;
  logic                  step;
  uhbr_inj_t [3:0]       inj;
  sched_retire_t [3:0]   retire;
  logic [3:0][31:0]      late_count;
  logic [3:0][31:0]      malformed_count;
  logic [3:0]            retire_ready   = '1;
  logic [1:0]            cfg_half_busy;
  logic                  log_taken      = 1'b0;
  logic                  log_taken_half = 1'b0;
  logic                  log_idle       = 1'b1;
  logic [47:0]           restart_position = '0;
  fetch_key_t            restart_key      = '0;
  fetch_key_t [3:0]      mark_key         = '0;
  logic                  mark_void;
  logic                  keys_live;
  fetch_key_t [3:0]      head_key;
  fetch_key_t [3:0]      last_key;

  sched_top #(.STAGES(STAGES), .QUEUE_DEPTH_LOG2(QUEUE_DEPTH_LOG2)) dut (.*);

  zbt_sram_model sram (
    .clk(clk_sram), .addr(sram_addr), .dq_from_fpga(sram_dq_o), .dq_oe(sram_dq_oe),
    .dq_to_fpga(sram_dq_i), .bw_n(sram_bw_n), .we_n(sram_we_n), .adv_n(sram_adv_n),
    .ce_n(sram_ce_n), .oe_n(sram_oe_n), .cen_n(sram_cen_n), .zz(sram_zz), .mode(sram_mode),
    .controller_rst_n(rst_sram_n)
  );

  // ==========================================================================
  // Schedule lists
  // ==========================================================================
  typedef struct {
    longint unsigned pos;
    int              lane;
    int              point;
    int              mask;
    int              tag;
    int              reserved;
  } list_event_t;

  list_event_t     lists [2][$];
  int              lane_events [2][4][$];
  longint unsigned periods [2];
  int              gens [2];

  function automatic void add_event(int list, longint unsigned pos, int lane, int reserved);
    list_event_t e;
    e.pos      = pos;
    e.lane     = lane;
    e.point    = $urandom_range(3);
    e.mask     = $urandom_range(1023);
    e.tag      = $urandom_range(65535);
    e.reserved = reserved;
    lane_events[list][lane].push_back(lists[list].size());
    lists[list].push_back(e);
  endfunction

  // Densest spacing, one event per 1,024 slots on every lane. List 0 also
  // holds a malformed event, two events at the position of their
  // predecessor (one of them the malformed event), and two events closer
  // than the spacing. In list 1 lanes share positions, and a malformed event
  // is followed by one below it.
  task automatic build_lists();
    periods[0] = 24 * 1024;
    for (int j = 0; j < 24; j++) begin
      for (int lane = 0; lane < 4; lane++) begin
        add_event(0, j * 1024 + lane * 257, lane, (lane == 2 && j == 5) ? 1 : 0);
        if (lane == 2 && j == 5)  add_event(0, j * 1024 + lane * 257, lane, 0);
        if (lane == 1 && j == 7)  add_event(0, j * 1024 + lane * 257, lane, 0);
        if (lane == 3 && j == 9)  add_event(0, j * 1024 + lane * 257 + 1, lane, 0);
        if (lane == 0 && j == 11) add_event(0, j * 1024 + 8, lane, 0);
      end
    end
    gens[0] = 8'h11;

    periods[1] = 20 * 1024 + 512;
    for (int j = 0; j < 20; j++) begin
      for (int lane = 0; lane < 4; lane++) begin
        add_event(1, j * 1024 + 100 + (lane / 2) * 3, lane, (lane == 0 && j == 13) ? 2 : 0);
        if (lane == 0 && j == 13) add_event(1, j * 1024 + 90, lane, 0);
      end
    end
    gens[1] = 8'h22;

    for (int list = 0; list < 2; list++) begin
      for (int i = 0; i < lists[list].size(); i++) begin
        list_event_t e = lists[list][i];
        logic [19:0] word_address = 20'((list << 19) + 2 * i);
        sram.memory[word_address]      = e.pos[35:0];
        sram.memory[word_address + 1]  = {e.tag[15:0], e.reserved[1:0], e.mask[9:0], e.point[1:0],
                                          e.lane[1:0], e.pos[39:36]};
      end
    end
  endtask

  // ==========================================================================
  // Register file model, clk_ctrl
  // ==========================================================================
  int switch_done_count = 0;

  always @(posedge clk_ctrl) begin
    if (cfg_switch_done) begin
      switch_done_count++;
      #0.1 cfg_switch = 1'b0;
    end
  end

  // ==========================================================================
  // Expected sequence per lane
  // ==========================================================================
  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $realtime, what);
  endtask

  int              expect_list [4];
  longint unsigned expect_base [4];
  longint unsigned expect_iteration [4];
  int              expect_member [4];
  longint unsigned previous_position [4];
  bit              previous_valid [4];
  longint unsigned highest_position [4];
  bit              highest_valid [4];
  bit              strict [4];
  bit              switch_requested = 1'b0;
  bit              switch_seen      = 1'b0;
  longint unsigned switch_base;

  int issued [4];
  int late [4];
  int late_order [4];
  int late_close [4];
  int malformed [4];
  int late_since_reset [4];
  int malformed_since_reset [4];
  int issued_since_restart [4];
  int restarts = 0;

  task automatic restart_expect();
    restarts++;
    for (int lane = 0; lane < 4; lane++) begin
      expect_list[lane]          = cfg_single ? 0 : int'(cfg_next_half);
      expect_base[lane]          = 0;
      expect_iteration[lane]     = 0;
      expect_member[lane]        = 0;
      previous_valid[lane]       = 1'b0;
      highest_valid[lane]        = 1'b0;
      strict[lane]               = 1'b0;
      issued_since_restart[lane] = 0;
    end
  endtask

  // A reset of either domain restarts the list. A cleared RUN does too,
  // once it has reached the path, which is seen at the path reset.
  int run_restarts = 0;

  initial restart_expect();

  always @(negedge rst_core_n or negedge rst_sram_n) restart_expect();

  always @(negedge dut.path_core_rst_n) begin
    if (rst_core_n && rst_sram_n) begin
      run_restarts++;
      restart_expect();
    end
  end

  // ==========================================================================
  // Step pattern of the 128b/132b builder
  // ==========================================================================
  // A step of 33 bytes whenever a gearbox that drains 20 a clock holds
  // fewer than 20, counted from the core reset release
  logic [5:0] gear_fill;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      gear_fill <= '0;
      step      <= 1'b1;
    end else begin
      gear_fill <= gear_fill + (step ? 6'd33 : 6'd0) - 6'd20;
      step      <= gear_fill + (step ? 6'd33 : 6'd0) - 6'd20 < 6'd20;
    end
  end

  // ==========================================================================
  // Stream clock
  // ==========================================================================
  // The word or step sampled with STREAM in clock t is at stage 0 in clock
  // t+2, and its index is the number of STREAM samples before it. The count
  // holds while the state is not STREAM and restarts with clk_core.
  longint stream_samples = 0;
  longint sampled_cycle [2] = '{-1, -1};
  bit     sampled_stream [2] = '{1'b0, 1'b0};
  longint stage_cycle = -1;
  bit     stage_stream = 1'b0;

  function automatic longint present_cycle();
    return stage_stream ? stage_cycle : -1000;
  endfunction

  // ==========================================================================
  // Checks at every core clock
  // ==========================================================================
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stream_samples = 0;
      sampled_stream = '{1'b0, 1'b0};
      stage_stream   = 1'b0;
    end else begin
      stage_cycle       = sampled_cycle[1];
      stage_stream      = sampled_stream[1];
      sampled_cycle[1]  = sampled_cycle[0];
      sampled_stream[1] = sampled_stream[0];
      sampled_cycle[0]  = stream_samples;
      sampled_stream[0] = state == LINK_STREAM && (!UHBR || step);
      if (sampled_stream[0]) stream_samples++;
      for (int lane = 0; lane < 4; lane++) check_lane(lane);
    end
  end

  task automatic check_lane(int lane);
    sched_retire_t   r = retire[lane];
    uhbr_inj_t       j = inj[lane];
    list_event_t     e;
    int              list, index;
    longint unsigned position;
    bit              out_of_order;

    if (j.valid && !(r.valid && r.issued))
      fail($sformatf("lane %0d: injection without an issued event", lane));
    if (!r.valid) return;

    // A first event of the other half ends the current list at an
    // iteration boundary, identical on every lane.
    list = expect_list[lane];
    if (int'(r.event_data.half) != list) begin
      longint unsigned new_base;
      new_base = r.event_data.pos - lists[1 - list][r.event_data.index].pos;
      if (!switch_requested)
        fail($sformatf("lane %0d: half %0d event without a switch", lane, r.event_data.half));
      if (expect_member[lane] != 0 ||
          new_base != expect_base[lane] + expect_iteration[lane] * periods[list])
        fail($sformatf("lane %0d: switch to base %0d, expected end of iteration %0d at %0d",
                       lane, new_base, expect_iteration[lane] - 1,
                       expect_base[lane] + expect_iteration[lane] * periods[list]));
      if (switch_seen && new_base != switch_base)
        fail($sformatf("lane %0d: switch base %0d differs from %0d", lane, new_base, switch_base));
      switch_seen             = 1'b1;
      switch_base             = new_base;
      list                    = 1 - list;
      expect_list[lane]       = list;
      expect_base[lane]       = new_base;
      expect_iteration[lane]  = 0;
      expect_member[lane]     = 0;
      previous_valid[lane]    = 1'b0;
    end

    index    = lane_events[list][lane][expect_member[lane]];
    e        = lists[list][index];
    position = expect_base[lane] + expect_iteration[lane] * periods[list] + e.pos;

    if (r.event_data.pos != position || int'(r.event_data.index) != index ||
        int'(r.event_data.lane) != lane || int'(r.event_data.point) != e.point ||
        int'(r.event_data.mask) != e.mask || int'(r.event_data.tag) != e.tag ||
        r.event_data.malformed != (e.reserved != 0) || int'(r.event_data.half) != list ||
        int'(r.event_data.gen) != gens[list])
      fail($sformatf("lane %0d: retired pos %0d index %0d half %0d gen %h, expected pos %0d index %0d half %0d gen %h",
                     lane, r.event_data.pos, r.event_data.index, r.event_data.half, r.event_data.gen,
                     position, index, list, gens[list]));

    // Late takes precedence over malformed, and only handled events raise
    // the highest position of the lane.
    out_of_order = highest_valid[lane] && position <= highest_position[lane];

    if (out_of_order) begin
      if (r.issued || r.status != STATUS_LATE)
        fail($sformatf("lane %0d: event %0d not above the highest handled position was not late", lane, index));
      late[lane]++;
      late_order[lane]++;
      late_since_reset[lane]++;
    end else if (r.status == STATUS_LATE && !r.issued) begin
      if (longint'(position / WIDTH) >= present_cycle())
        fail($sformatf("lane %0d: event %0d late at cycle %0d before its cycle %0d",
                       lane, index, present_cycle(), position / WIDTH));
      if (strict[lane] && previous_valid[lane] && position - previous_position[lane] >= 1024)
        fail($sformatf("lane %0d: event %0d late at the specified spacing", lane, index));
      if (previous_valid[lane] && position - previous_position[lane] < 1024) late_close[lane]++;
      late[lane]++;
      late_since_reset[lane]++;
    end else if (e.reserved != 0) begin
      if (r.issued || r.status != STATUS_MALFORMED || j.valid)
        fail($sformatf("lane %0d: malformed event %0d retired issued=%b status %0d", lane, index, r.issued, r.status));
      if (longint'(position / WIDTH) != present_cycle())
        fail($sformatf("lane %0d: malformed event %0d at cycle %0d retired in cycle %0d",
                       lane, index, position / WIDTH, present_cycle()));
      malformed[lane]++;
      malformed_since_reset[lane]++;
      highest_position[lane] = position;
      highest_valid[lane]    = 1'b1;
    end else if (r.issued && r.status == STATUS_APPLIED) begin
      if (!j.valid || j.slot != 6'(position % WIDTH) || j.point != point_t'(e.point) ||
          j.mask != 10'(e.mask) || j.id != 4'(index))
        fail($sformatf("lane %0d: injection valid %0d slot %0d point %0d mask %h id %0d does not match event %0d at %0d", lane, j.valid, j.slot, j.point, j.mask, j.id, index, position));
      if (longint'(position / WIDTH) != present_cycle())
        fail($sformatf("lane %0d: event %0d at cycle %0d injected in cycle %0d",
                       lane, index, position / WIDTH, present_cycle()));
      issued[lane]++;
      issued_since_restart[lane]++;
      strict[lane]           = 1'b1;
      highest_position[lane] = position;
      highest_valid[lane]    = 1'b1;
    end else begin
      fail($sformatf("lane %0d: event %0d retired issued=%b status %0d", lane, index, r.issued, r.status));
    end

    previous_position[lane] = position;
    previous_valid[lane]    = 1'b1;
    expect_member[lane]++;
    if (expect_member[lane] == lane_events[list][lane].size()) begin
      expect_member[lane] = 0;
      expect_iteration[lane]++;
    end
  endtask

  // ==========================================================================
  // Host writes into a free region
  // ==========================================================================
  logic [35:0] host_expected [logic [19:0]];
  bit          host_enable = 1'b0;
  int          host_writes = 0;

  // A write is taken at the edge that ends its acknowledge clock, and the
  // request holds until then.
  always @(posedge clk_sram) begin
    bit taken;
    taken = host_write_req && host_write_ack;
    if (taken) begin
      host_expected[host_write_addr] = host_write_data;
      host_writes++;
    end
    #0.1;
    if (!host_write_req || taken) begin
      host_write_req  = host_enable && rst_sram_n && $urandom_range(99) < 20;
      host_write_addr = 20'h7F000 + 20'($urandom_range(255));
      host_write_data = {4'($urandom), 32'($urandom)};
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic start_stream();
    wait_core(300);
    #0.1 state = LINK_TPS1;
    wait_core(200);
    #0.1 state = LINK_STREAM;
  endtask

  task automatic wait_issued(int count, int limit, string phase);
    int cycles = 0;
    while (cycles < limit) begin
      bit done = 1'b1;
      for (int lane = 0; lane < 4; lane++)
        if (issued_since_restart[lane] < count) done = 1'b0;
      if (done) return;
      wait_core(64);
      cycles += 64;
    end
    fail($sformatf("%s: fewer than %0d events issued on a lane within %0d cycles", phase, count, limit));
  endtask

  int core_resets = 0;
  int sram_resets = 0;
  int run_stops   = 0;
  int pauses      = 0;
  int expected_counts_ok = 1;

  task automatic check_counters(string phase);
    for (int lane = 0; lane < 4; lane++) begin
      if (late_count[lane] != 32'(late_since_reset[lane]) ||
          malformed_count[lane] != 32'(malformed_since_reset[lane]))
        fail($sformatf("%s: lane %0d counters late %0d malformed %0d, expected %0d and %0d", phase, lane,
                       late_count[lane], malformed_count[lane], late_since_reset[lane], malformed_since_reset[lane]));
    end
  endtask

  initial begin
    automatic int unsigned seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);

    build_lists();

    #100 rst_ctrl_n = 1'b1;
    @(posedge clk_sram) #0.2 rst_sram_n = 1'b1;
    @(posedge clk_core) #0.2 rst_core_n = 1'b1;

    // Both halves loaded, half 0 first
    @(posedge clk_ctrl) #0.1;
    cfg_count0  = 20'(lists[0].size());
    cfg_period0 = periods[0];
    cfg_gen0    = 8'(gens[0]);
    cfg_count1  = 19'(lists[1].size());
    cfg_period1 = periods[1];
    cfg_gen1    = 8'(gens[1]);
    cfg_run     = 1'b1;
    host_enable = 1'b1;

    start_stream();
    wait_issued(60, 40000, "half 0");

    // Switch to half 1 at a loop end
    @(posedge clk_ctrl) #0.1;
    cfg_next_half    = 1'b1;
    cfg_switch       = 1'b1;
    switch_requested = 1'b1;
    wait (switch_seen);
    for (int lane = 0; lane < 4; lane++) issued_since_restart[lane] = 0;
    wait_issued(50, 40000, "half 1");
    if (switch_done_count != 1 || cfg_switch || !cfg_active_half)
      fail($sformatf("switch not acknowledged: done %0d, pending %b, active half %b",
                     switch_done_count, cfg_switch, cfg_active_half));
    check_counters("before core reset");

    // clk_core reset alone, the link restarts
    wait_core($urandom_range(300, 50));
    #($urandom_range(900) * 0.01);
    rst_core_n = 1'b0;
    state = LINK_IDLE;
    core_resets++;
    for (int lane = 0; lane < 4; lane++) begin
      late_since_reset[lane]      = 0;
      malformed_since_reset[lane] = 0;
    end
    wait_core(20);
    #0.2 rst_core_n = 1'b1;
    start_stream();
    wait_issued(50, 60000, "after core reset");

    // clk_sram reset alone, the stream goes on
    wait_core($urandom_range(300, 50));
    #($urandom_range(900) * 0.01);
    rst_sram_n = 1'b0;
    sram_resets++;
    repeat (12) @(posedge clk_sram);
    #0.2 rst_sram_n = 1'b1;
    wait_issued(50, 60000, "after sram reset");

    // RUN cleared and set again
    @(posedge clk_ctrl) #0.1 cfg_run = 1'b0;
    run_stops++;
    wait_core(2000);
    @(posedge clk_ctrl) #0.1 cfg_run = 1'b1;
    wait_issued(50, 60000, "after run restart");

    // STREAM left and entered again without a reset
    for (int pause = 0; pause < 3; pause++) begin
      wait_core($urandom_range(3000, 500));
      #0.1 state = LINK_TPS1;
      wait_core($urandom_range(700, 1));
      #0.1 state = LINK_STREAM;
      pauses++;
    end
    for (int lane = 0; lane < 4; lane++) issued_since_restart[lane] = 0;
    wait_issued(20, 60000, "after pauses");
    host_enable = 1'b0;
    wait_core(100);
    check_counters("end");

    // No event lost
    for (int lane = 0; lane < 4; lane++) begin
      automatic list_event_t e;
      automatic longint unsigned next_position;
      e = lists[expect_list[lane]][lane_events[expect_list[lane]][lane][expect_member[lane]]];
      next_position = expect_base[lane] + expect_iteration[lane] * periods[expect_list[lane]] + e.pos;
      if (longint'(next_position / WIDTH) < present_cycle() - 4)
        fail($sformatf("lane %0d: event at cycle %0d never retired, now %0d", lane, next_position / WIDTH, present_cycle()));
    end

    // Host writes
    foreach (host_expected[address])
      if (!sram.undefined.exists(address) && sram.memory[address] !== host_expected[address])
        fail($sformatf("host word %h reads %h, expected %h", address, sram.memory[address], host_expected[address]));

    // Coverage of the cases
    for (int lane = 0; lane < 4; lane++)
      if (issued[lane] < 200) fail($sformatf("lane %0d: only %0d events issued", lane, issued[lane]));
    if (late_order[0] == 0 || late_order[1] == 0 || late_order[2] == 0)
      fail("no event at or below the highest handled position");
    if (late_close[3] == 0 && issued[3] == 0) fail("no close event on lane 3");
    if (malformed[2] == 0 || malformed[0] == 0) fail("no malformed event");
    if (host_writes < 10)      fail("too few host writes");
    if (sram.errors != 0)      fail($sformatf("%0d SRAM model errors", sram.errors));
    if (core_resets != 1 || sram_resets != 1 || run_stops != 1 || run_restarts != 1)
      fail($sformatf("resets %0d %0d %0d, restarts by RUN %0d", core_resets, sram_resets, run_stops, run_restarts));

    $display("sched QUEUE_DEPTH_LOG2=%0d STAGES=%0d UHBR=%0d seed=%0d: issued %0d %0d %0d %0d, late %0d %0d %0d %0d (order %0d %0d %0d, close %0d %0d), malformed %0d %0d %0d %0d, switch base %0d, host writes %0d, sram reads %0d",
             QUEUE_DEPTH_LOG2, STAGES, UHBR, seed, issued[0], issued[1], issued[2], issued[3],
             late[0], late[1], late[2], late[3], late_order[0], late_order[1], late_order[2], late_close[0], late_close[3],
             malformed[0], malformed[1], malformed[2], malformed[3], switch_base, host_writes, sram.reads);
    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

  // Time limit
  initial begin
    #50ms;
    $fatal(1, "FAIL: time limit");
  end

endmodule

`default_nettype wire
