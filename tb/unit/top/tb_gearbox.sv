// ============================================================================
// tb_gearbox.sv  Gearbox pair mapping, confirmation and reset testbench
// ============================================================================

`timescale 1ps/1ps

module tb_gearbox;

  import dp_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // eclk and clk_core come from one time base at 4:1, as from one PLL VCO.
  // +plant=N breaks one expectation so that the checks can be seen to fail.
  localparam real ECLK_HALF = 1851.85;

  integer  plant;
  reg      eclk_source;
  reg      clk_core;
  reg      clk_ctrl;

  initial begin
    if (!$value$plusargs("plant=%d", plant)) plant = 0;
    eclk_source = 1'b0;
    clk_core    = 1'b0;
    clk_ctrl    = 1'b0;
  end

  initial begin : eclk_gen
    integer index;
    index = 0;
    forever begin
      #(100000.0 + index * ECLK_HALF - $realtime);
      eclk_source = ~eclk_source;
      index = index + 1;
    end
  end

  initial begin : core_gen
    integer index;
    index = 0;
    forever begin
      #(101000.0 + index * 4.0 * ECLK_HALF - $realtime);
      clk_core = ~clk_core;
      index = index + 1;
    end
  end

  always #10000 clk_ctrl = ~clk_ctrl;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  reg               eclk_stop;
  reg               gearing_reset;
  reg               gear_arst_n;
  reg               core_arst_n;
  reg               rst_ctrl_n;
  reg               count_freeze;
  wire              eclk;
  wire              clk_gear;
  wire              rst_gear_n;
  wire              rst_core_n;
  reg  [159:0]      bus_word;
  lane_tag_t [3:0]  bus_tag;
  reg               bus_align;
  reg               bus_valid;
  wire [19:0]       pair;
  wire [3:0]        confirm_valid;
  wire [3:0]        confirm_applied;
  wire [3:0][3:0]   confirm_id;
  wire [3:0][31:0]  confirm_count;
  wire [3:0][31:0]  applied_count;
  wire              count_update;

  ECLKSYNCB u_eclk_sync (.ECLKI(eclk_source), .STOP(eclk_stop), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) u_divider (.CLKI(eclk), .RST(gearing_reset), .ALIGNWD(1'b0),
                                    .CDIVX(clk_gear));

  reset_sync u_rst_gear (.clk(clk_gear), .arst_n(gear_arst_n), .rst_n(rst_gear_n));
  reset_sync u_rst_core (.clk(clk_core), .arst_n(core_arst_n), .rst_n(rst_core_n));

  gearbox u_dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .bus_word        (bus_word),
    .bus_tag         (bus_tag),
    .bus_align       (bus_align),
    .bus_valid       (bus_valid),
    .clk_gear        (clk_gear),
    .rst_gear_n      (rst_gear_n),
    .eclk            (eclk),
    .gearing_reset   (gearing_reset),
    .pair            (pair),
    .confirm_valid   (confirm_valid),
    .confirm_applied (confirm_applied),
    .confirm_id      (confirm_id),
    .clk_ctrl        (clk_ctrl),
    .rst_ctrl_n      (rst_ctrl_n),
    .count_freeze    (count_freeze),
    .confirm_count   (confirm_count),
    .applied_count   (applied_count),
    .count_update    (count_update)
  );

  // ==========================================================================
  // Core side stimulus
  // ==========================================================================
  // mode 0 sends invalid words, 1 the alignment word, 2 random data with
  // random tags, 3 random data with a tag on every lane. Every word the
  // FIFO takes goes into the expected list, as it should appear on the
  // pairs.
  localparam integer LIMIT = 8192;

  integer          mode;
  reg [159:0]      expected_word [LIMIT];
  reg [23:0]       expected_tag  [LIMIT];
  reg              dropped       [LIMIT];
  integer          written;
  integer          errors;

  function automatic [159:0] random_word();
    reg [159:0] value;
    begin
      for (int k = 0; k < 5; k++) value[32*k +: 32] = $urandom;
      value[0] = 1'b1;
      return value;
    end
  endfunction

  initial begin
    mode      = 0;
    written   = 0;
    errors    = 0;
    bus_word  = '0;
    bus_tag   = '0;
    bus_align = 1'b0;
    bus_valid = 1'b0;
  end

  always @(posedge clk_core) begin
    if (rst_core_n && u_dut.u_fifo.wr_ready && written < LIMIT) begin
      expected_tag[written] = bus_tag;
      dropped[written]      = 1'b0;
      if (!bus_valid)     expected_word[written] = '0;
      else if (bus_align) expected_word[written] = {20{8'h0F}};
      else                expected_word[written] = bus_word;
      written = written + 1;
    end
    #100;
    bus_valid = mode != 0;
    bus_align = mode == 1;
    bus_word  = random_word();
    for (int lane = 0; lane < 4; lane++) begin
      lane_tag_t tag;
      tag.valid     = mode == 3 || (mode == 2 && ($urandom % 3 == 0));
      tag.applied   = $urandom % 2;
      tag.id        = $urandom;
      bus_tag[lane] = tag;
    end
  end

  // ==========================================================================
  // Pair receiver
  // ==========================================================================
  // Each pair is sampled 500 ps after every edge of the edge clock. The word
  // boundary locks to the first one bit on pair 0 after 16 zero bits, as
  // the card locks to the rising edge of the alignment pattern. A gear
  // reset cuts the word on the wire, so the receiver unlocks there.
  reg [7:0]       shift [20];
  integer         bit_count;
  integer         silence;
  integer         boundary;
  reg             locked;
  integer         next_expected;
  integer         matched;
  integer         matched_data;
  integer         lane_confirms [4];
  integer         lane_applied  [4];

  initial begin
    for (int p = 0; p < 20; p++) shift[p] = 8'd0;
    bit_count     = 0;
    silence       = 0;
    boundary      = 0;
    locked        = 1'b0;
    next_expected = 0;
    matched       = 0;
    matched_data  = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_confirms[lane] = 0;
      lane_applied[lane]  = 0;
    end
  end

  task automatic take_word(input [159:0] word);
    begin
      while (next_expected < written && dropped[next_expected]) next_expected = next_expected + 1;
      if (word === '0) begin
        if (next_expected < written && expected_word[next_expected] === '0)
          next_expected = next_expected + 1;
      end else begin
        while (next_expected < written &&
               (dropped[next_expected] || expected_word[next_expected] === '0))
          next_expected = next_expected + 1;
        if (next_expected >= written || expected_word[next_expected] !== word) begin
          errors = errors + 1;
          if (errors < 5) $display("FAIL %0t ps: word %0d on the pairs does not match", $time,
                                   next_expected);
        end else begin
          if (word != {20{8'h0F}}) begin
            matched_data = matched_data + 1;
            for (int lane = 0; lane < 4; lane++) begin
              if (expected_tag[next_expected][6*lane+5]) begin
                lane_confirms[lane] = lane_confirms[lane] + 1;
                if (expected_tag[next_expected][6*lane+4])
                  lane_applied[lane] = lane_applied[lane] + 1;
              end
            end
          end
          matched       = matched + 1;
          next_expected = next_expected + 1;
        end
      end
    end
  endtask

  // Words lost at a unit reset
  // Each side of the FIFO enters its unit reset on its own clock, so the
  // side that enters later still pops or takes words for a few cycles. The
  // FIFO is cleared once both sides are in, and every word then written
  // but not popped is lost, except the head whose pop was already decided.
  // A gear reset also loses the words already popped but not yet sent.
  integer pop_index;

  initial pop_index = 0;

  always @(posedge clk_gear) if (u_dut.pop) pop_index = pop_index + 1;

  task automatic clear_fifo();
    integer keep;
    begin
      // Read the decision of this edge after the flops have settled
      #1;
      keep = u_dut.pop === 1'b1 ? 1 : 0;
      if (plant == 5 && pop_index < written) keep = keep + 1;
      for (int index = pop_index + keep; index < written; index++) dropped[index] = 1'b1;
      pop_index = written - keep;
    end
  endtask

  always @(negedge u_dut.u_fifo.wr_unit_rst_n) if (!u_dut.u_fifo.rd_unit_rst_n) clear_fifo();
  always @(negedge u_dut.u_fifo.rd_unit_rst_n) if (!u_dut.u_fifo.wr_unit_rst_n) clear_fifo();

  always @(negedge rst_gear_n) begin
    for (int index = 0; index < pop_index; index++) dropped[index] = 1'b1;
    locked = 1'b0;
  end

  // Peer side of a domain reset
  // The other side's unit reset must follow, and its port close, within
  // PEER_CLOSE of its own clocks, and both must hold while the domain reset
  // lasts. The handshake takes three.
  localparam integer PEER_CLOSE = 5;

  integer peer_bound;
  integer peer_checks;

  initial begin
    peer_bound  = plant == 6 ? 2 : PEER_CLOSE;
    peer_checks = 0;
  end

  task automatic expect_read_closed();
    integer samples;
    integer open;
    begin
      samples = 0;
      open    = 0;
      repeat (peer_bound) @(posedge clk_gear);
      while (!rst_core_n) begin
        #500;
        samples = samples + 1;
        if (u_dut.u_fifo.rd_unit_rst_n !== 1'b0 || u_dut.head_valid !== 1'b0) open = open + 1;
        @(posedge clk_gear);
      end
      if (samples != 0) peer_checks = peer_checks + 1;
      if (samples == 0 || open != 0) begin
        errors = errors + 1;
        $display("FAIL core reset: read side open in %0d of %0d gear cycles from cycle %0d",
                 open, samples, peer_bound);
      end
    end
  endtask

  task automatic expect_write_closed();
    integer samples;
    integer open;
    begin
      samples = 0;
      open    = 0;
      repeat (peer_bound) @(posedge clk_core);
      while (!rst_gear_n) begin
        #500;
        samples = samples + 1;
        if (u_dut.u_fifo.wr_unit_rst_n !== 1'b0 || u_dut.u_fifo.wr_ready !== 1'b0) open = open + 1;
        @(posedge clk_core);
      end
      if (samples != 0) peer_checks = peer_checks + 1;
      if (samples == 0 || open != 0) begin
        errors = errors + 1;
        $display("FAIL gear reset: write side open in %0d of %0d core cycles from cycle %0d",
                 open, samples, peer_bound);
      end
    end
  endtask

  always @(eclk) begin
    #500;
    for (int p = 0; p < 20; p++) shift[p] = {pair[p], shift[p][7:1]};
    if (!locked && pair[0] && silence >= 16) begin
      locked   = 1'b1;
      boundary = bit_count;
    end
    silence = pair[0] ? 0 : silence + 1;
    if (locked && (bit_count - boundary) % 8 == 7) begin
      reg [159:0] word;
      for (int p = 0; p < 20; p++) word[8*p +: 8] = shift[p];
      if (plant == 1 && matched == 40) word[8*19+7] = ~word[8*19+7];
      take_word(word);
    end
    bit_count = bit_count + 1;
  end

  // Confirmation order per lane, checked against the tags of the words
  // that left the FIFO
  integer confirm_seen [4];

  initial for (int lane = 0; lane < 4; lane++) confirm_seen[lane] = 0;

  always @(posedge clk_gear) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (confirm_valid[lane]) confirm_seen[lane] = confirm_seen[lane] + 1;
    end
  end

  // Confirmations at the FIFO read, as the event log takes them, and the
  // register copies in clk_ctrl
  integer          read_confirms [4];
  integer          read_applied  [4];
  reg [3:0][31:0]  confirm_copy;
  reg [3:0][31:0]  applied_copy;

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      read_confirms[lane] = 0;
      read_applied[lane]  = 0;
    end
    confirm_copy = '0;
    applied_copy = '0;
  end

  always @(posedge clk_gear) begin
    if (u_dut.pop === 1'b1) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (u_dut.head_tag[lane].valid) begin
          read_confirms[lane] = read_confirms[lane] + 1;
          if (u_dut.head_tag[lane].applied) read_applied[lane] = read_applied[lane] + 1;
        end
      end
    end
  end

  always @(negedge rst_gear_n) begin
    for (int lane = 0; lane < 4; lane++) begin
      read_confirms[lane] = 0;
      read_applied[lane]  = 0;
    end
  end

  always @(posedge clk_ctrl) begin
    if (count_update) begin
      confirm_copy <= confirm_count;
      applied_copy <= applied_count;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic core_cycles(input integer count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic check_counts(input [8*40-1:0] name);
    begin
      core_cycles(200);
      for (int lane = 0; lane < 4; lane++) begin
        integer want_confirm;
        integer want_applied;
        want_confirm = lane_confirms[lane];
        want_applied = lane_applied[lane];
        if (plant == 2 && lane == 3) want_applied = want_applied + 1;
        if (confirm_count[lane] !== 32'(want_confirm) || confirm_seen[lane] != want_confirm ||
            applied_count[lane] !== 32'(want_applied)) begin
          errors = errors + 1;
          $display("FAIL %0s lane %0d: CONFIRM %0d APPLIED %0d, pulses %0d, expected %0d and %0d",
                   name, lane, confirm_count[lane], applied_count[lane], confirm_seen[lane],
                   want_confirm, want_applied);
        end
      end
      if (errors == 0) $display("ok   %0s: %0d data words matched, counters agree", name,
                                matched_data);
    end
  endtask

  task automatic expect_quiet(input [8*40-1:0] name);
    integer ones;
    begin
      ones = 0;
      repeat (200) begin
        @(eclk_source);
        #500;
        if (pair !== '0) ones = ones + 1;
      end
      if (plant == 3) ones = ones + 1;
      if (ones != 0) begin
        errors = errors + 1;
        $display("FAIL %0s: pairs not at static zero", name);
      end else begin
        $display("ok   %0s: every pair at static zero", name);
      end
    end
  endtask

  task automatic check_copies(input [8*40-1:0] name, input integer behind);
    integer wrong;
    begin
      wrong = 0;
      for (int lane = 0; lane < 4; lane++) begin
        if (confirm_copy[lane] !== 32'(read_confirms[lane]) || applied_copy[lane] !== 32'(read_applied[lane])) begin
          wrong = wrong + 1;
          $display("FAIL %0s lane %0d: copies CONFIRM %0d APPLIED %0d, read %0d and %0d", name, lane,
                   confirm_copy[lane], applied_copy[lane], read_confirms[lane], read_applied[lane]);
        end
      end
      errors = errors + wrong;
      if (wrong == 0)
        $display("ok   %0s: copies equal the confirmations read, the last snapshot was %0d behind",
                 name, behind);
    end
  endtask

  initial begin
    count_freeze  = 1'b0;
    eclk_stop     = 1'b1;
    gearing_reset = 1'b1;
    gear_arst_n   = 1'b0;
    core_arst_n   = 1'b0;
    rst_ctrl_n    = 1'b0;
    #300000;
    rst_ctrl_n = 1'b1;
    expect_quiet("reset");

    // Bring-up in link_ctrl order
    #100000 gearing_reset = 1'b0;
    #100000 eclk_stop     = 1'b0;
    #100000 gear_arst_n   = 1'b1;
    #100000 core_arst_n   = 1'b1;

    mode = 0; core_cycles(40);
    mode = 1; core_cycles(64);
    mode = 2; core_cycles(1500);
    mode = 0; core_cycles(40);
    if (matched_data < 1400) begin
      errors = errors + 1;
      $display("FAIL start: only %0d data words matched", matched_data);
    end
    check_counts("start");

    // Core reset alone in mid-traffic. The boundary must hold, and no word
    // written ahead of the reset may appear after it.
    begin : core_reset
      integer earlier;
      mode = 2; core_cycles(300);
      earlier = matched_data;
      core_arst_n = 1'b0;
      fork
        expect_read_closed();
        begin
          core_cycles(20);
          core_arst_n = 1'b1;
        end
      join
      mode = 1; core_cycles(16);
      mode = 2; core_cycles(600);
      mode = 0; core_cycles(40);
      if (matched_data < earlier + 550) begin
        errors = errors + 1;
        $display("FAIL core reset: %0d data words matched after it", matched_data - earlier);
      end
      check_counts("core reset alone");
    end

    // Gear reset alone in mid-traffic. The pairs send zeros, the boundary
    // may move, so the receiver relocks on the alignment words.
    begin : gear_reset
      integer earlier;
      mode = 2; core_cycles(300);
      gear_arst_n = 1'b0;
      fork
        expect_write_closed();
        begin
          core_cycles(4);
          expect_quiet("gear reset");
          earlier = matched_data;
          for (int lane = 0; lane < 4; lane++) begin
            lane_confirms[lane] = 0;
            lane_applied[lane]  = 0;
            confirm_seen[lane]  = 0;
          end
          mode = 0;
          gear_arst_n = 1'b1;
        end
      join
      core_cycles(40);
      mode = 1; core_cycles(64);
      mode = 2; core_cycles(600);
      mode = 0; core_cycles(40);
      if (matched_data < earlier + 550) begin
        errors = errors + 1;
        $display("FAIL gear reset: %0d data words matched after it", matched_data - earlier);
      end
      check_counts("gear reset alone");
    end

    // Loss in mid-traffic in link_ctrl order: the edge clock stops with
    // the link domains out of reset, the copies take the frozen totals 16
    // clk_ctrl cycles later, and they hold through the resets that follow.
    // The stop comes four gear cycles after a snapshot has left, with a
    // confirmation on every lane in each word, so the last snapshot is
    // always behind. +plant=4 leaves out the freeze.
    begin : loss
      integer         behind;
      reg [3:0][31:0] held_confirm;
      reg [3:0][31:0] held_applied;
      mode = 2; core_cycles(700);
      mode = 3; core_cycles(20);
      @(u_dut.u_count_sync.request);
      repeat (4) @(posedge clk_gear);
      eclk_stop = 1'b1;
      repeat (16) @(posedge clk_ctrl);
      behind = 0;
      for (int lane = 0; lane < 4; lane++)
        behind = behind + read_confirms[lane] - confirm_copy[lane] + read_applied[lane] - applied_copy[lane];
      if (plant != 4) begin
        @(negedge clk_ctrl) count_freeze = 1'b1;
        @(negedge clk_ctrl) count_freeze = 1'b0;
      end
      repeat (8) @(posedge clk_ctrl);
      check_copies("loss, frozen totals", behind);
      held_confirm  = confirm_copy;
      held_applied  = applied_copy;
      gearing_reset = 1'b1;
      gear_arst_n   = 1'b0;
      core_arst_n   = 1'b0;
      #100000;
      expect_quiet("loss");
      if (confirm_copy !== held_confirm || applied_copy !== held_applied) begin
        errors = errors + 1;
        $display("FAIL loss: copies not held through the link domain resets");
      end
    end

    if (peer_checks != 2) begin
      errors = errors + 1;
      $display("FAIL peer close: %0d of 2 checks ran", peer_checks);
    end else if (errors == 0) begin
      $display("ok   peer close: the other side was in reset within %0d of its cycles", peer_bound);
    end

    if (errors != 0) $fatal(1, "FAIL tb_gearbox: %0d errors", errors);
    $display("PASS tb_gearbox");
    $finish;
  end

  initial begin
    #200000000;
    $fatal(1, "FAIL tb_gearbox: time-out");
  end

endmodule
