// ============================================================================
// tb_cdc_fifo.sv  Self-checking testbench of the crossing FIFO
// ============================================================================

`timescale 1ns/1ps
`default_nettype none

module tb_cdc_fifo;

  parameter bit LUTRAM     = 1'b1;
  parameter bit EARLY_WORD = 1'b0;
  parameter int DEPTH_LOG2 = 4;
  parameter int WIDTH      = 36;

  // ==========================================================================
  // Clocks with drift
  // ==========================================================================
  // Each half period wanders inside its own band by a small step every
  // cycle, so the phase of the two clocks sweeps through every relation.
  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  real  wr_half;
  real  rd_half;
  real  wr_step = 0.013;
  real  rd_step = -0.007;
  real  wr_low, wr_high, rd_low, rd_high;

  int unsigned seed = 1;
  int          cycles = 200000;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);
    if ($test$plusargs("rdfast")) begin
      wr_low = 6.9; wr_high = 7.9; rd_low = 4.6; rd_high = 5.3;
    end else begin
      wr_low = 4.6; wr_high = 5.3; rd_low = 6.9; rd_high = 7.9;
    end
    wr_half = wr_low;
    rd_half = rd_high;
  end

  // A stopped clock holds its side in reset after its reset input is
  // released, which must keep the other side's port closed.
  bit wr_stopped = 1'b0;
  bit rd_stopped = 1'b0;

  always begin
    #(wr_half) wr_clk = wr_stopped ? 1'b0 : ~wr_clk;
    wr_half = wr_half + wr_step;
    if (wr_half > wr_high || wr_half < wr_low) wr_step = -wr_step;
  end

  always begin
    #(rd_half) rd_clk = rd_stopped ? 1'b0 : ~rd_clk;
    rd_half = rd_half + rd_step;
    if (rd_half > rd_high || rd_half < rd_low) rd_step = -rd_step;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic             wr_rst_n = 1'b0;
  logic             rd_rst_n = 1'b0;
  logic             wr_en    = 1'b0;
  logic [WIDTH-1:0] wr_data  = '0;
  logic             wr_ready;
  logic             rd_en    = 1'b0;
  logic [WIDTH-1:0] rd_data;
  logic             rd_valid;

  cdc_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .LUTRAM(LUTRAM), .EARLY_WORD(EARLY_WORD)) dut (
    .wr_clk, .wr_rst_n, .wr_en, .wr_data, .wr_ready,
    .rd_clk, .rd_rst_n, .rd_en, .rd_data, .rd_valid
  );

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  logic [WIDTH-1:0] expected [$];
  bit               optional [$];
  int errors     = 0;
  int pushed     = 0;
  int popped     = 0;
  int flushed    = 0;
  int full_seen  = 0;
  int wr_resets  = 0;
  int rd_resets  = 0;
  int first_wr   = 0;
  int first_rd   = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 10) $display("ERROR %0t: %s", $realtime, what);
  endtask

  // Words lost at a reset
  // Each side enters the unit reset on its own clock, so the side reset
  // later can still pass words for a few cycles. Every word in flight when
  // either side's unit reset asserts may therefore be lost, and may also
  // still be read in order. No other word may be lost.
  always @(negedge dut.wr_unit_rst_n or negedge dut.rd_unit_rst_n) begin
    foreach (optional[i]) optional[i] = 1'b1;
  end

  // Ports closed during reset
  // Checked a little after each edge, and only for a reset seen at the edge
  // too, because a reset asserted in the same time step as the edge or the
  // check is a race in simulation. The other side's port is bounded below.
  task automatic check_closed();
    logic wr_in_reset;
    logic rd_in_reset;
    wr_in_reset = !wr_rst_n;
    rd_in_reset = !rd_rst_n;
    #0.05;
    if (wr_in_reset && !wr_rst_n && wr_ready)
      fail("write port open during a write-side reset");
    if (rd_in_reset && !rd_rst_n && rd_valid)
      fail("read port open during a read-side reset");
  endtask

  always @(posedge wr_clk) check_closed();
  always @(posedge rd_clk) check_closed();

  // Unit resets
  // Each side's unit reset changes only in the time step of its own clock
  // edge, or asserts with its own reset input. Neither side leaves its unit
  // reset before the other side has been in reset since it entered.
  realtime wr_edge = -1.0;
  realtime rd_edge = -1.0;
  bit      wr_waits = 1'b0;
  bit      rd_waits = 1'b0;
  int      unit_changes = 0;

  always @(posedge wr_clk) wr_edge = $realtime;
  always @(posedge rd_clk) rd_edge = $realtime;

  always @(dut.wr_unit_rst_n) begin
    unit_changes++;
    if ($realtime != wr_edge && !(wr_rst_n == 1'b0 && dut.wr_unit_rst_n == 1'b0))
      fail("write-side unit reset changed off a write clock edge");
    if (dut.wr_unit_rst_n == 1'b0) wr_waits = dut.rd_unit_rst_n;
    else if (wr_waits) fail("write side left its unit reset before the read side entered");
  end

  always @(dut.rd_unit_rst_n) begin
    unit_changes++;
    if ($realtime != rd_edge && !(rd_rst_n == 1'b0 && dut.rd_unit_rst_n == 1'b0))
      fail("read-side unit reset changed off a read clock edge");
    if (dut.rd_unit_rst_n == 1'b0) rd_waits = dut.wr_unit_rst_n;
    else if (rd_waits) fail("read side left its unit reset before the write side entered");
  end

  always @(negedge dut.rd_unit_rst_n) wr_waits = 1'b0;
  always @(negedge dut.wr_unit_rst_n) rd_waits = 1'b0;

  // The other side's port closes within PEER_CLOSE of its own clocks, and
  // the handshake keeps it closed for longer than that.
  localparam int PEER_CLOSE = 5;

  int peer_checks = 0;

  always @(negedge wr_rst_n) begin
    repeat (PEER_CLOSE) @(posedge rd_clk);
    #0.05;
    if (!rd_stopped && !wr_stopped) begin
      peer_checks++;
      if (rd_valid) fail("read port still open after a write-side reset");
    end
  end

  always @(negedge rd_rst_n) begin
    repeat (PEER_CLOSE) @(posedge wr_clk);
    #0.05;
    if (!rd_stopped && !wr_stopped) begin
      peer_checks++;
      if (wr_ready) fail("write port still open after a read-side reset");
    end
  end

  // Write ready against a full compare
  // The FIFO decides wr_ready from pointers kept one push ahead. It must
  // equal the running flags and the compare of the pointer after the push
  // with the synchronized read pointer, made here from a pointer of its own.
  localparam int A = DEPTH_LOG2;

  function automatic logic [A:0] to_gray(input logic [A:0] value);
    return value ^ (value >> 1);
  endfunction

  logic [A:0] wr_model_binary = '0;
  int         ready_checks    = 0;

  always @(posedge wr_clk) begin
    logic [A:0] next_binary;
    logic [A:0] full_gray;
    logic       expected_ready;
    next_binary    = wr_model_binary + (A + 1)'(wr_en & wr_ready);
    full_gray      = {~dut.wr_rd_gray[A:A-1], dut.wr_rd_gray[A-2:0]};
    expected_ready = dut.wr_unit_rst_n & dut.wr_running & dut.wr_peer_running &
                     (to_gray(next_binary) != full_gray);
    #0.05;
    if (!dut.wr_unit_rst_n) begin
      wr_model_binary = '0;
      if (wr_ready) fail("wr_ready high in the write-side unit reset");
    end else begin
      wr_model_binary = next_binary;
      ready_checks++;
      if (wr_ready !== expected_ready)
        fail($sformatf("wr_ready %b, the full compare gives %b", wr_ready, expected_ready));
    end
  end

  // ==========================================================================
  // Write side
  // ==========================================================================
  int wr_stall = 30;
  int rd_stall = 30;

  always @(posedge wr_clk) begin
    // Every word written is new, so a word lost and a word repeated
    // cannot look alike.
    bit taken;
    taken = wr_rst_n && wr_en && wr_ready;
    if (taken) begin
      expected.push_back(wr_data);
      optional.push_back(1'b0);
      pushed++;
    end
    if (wr_rst_n && !wr_ready && expected.size() >= (1 << DEPTH_LOG2)) full_seen++;

    #0.1;
    if (taken) wr_data = wr_data + 1'b1;
    wr_en = $urandom_range(99) >= wr_stall;
  end

  // ==========================================================================
  // Read side
  // ==========================================================================
  always @(posedge rd_clk) begin
    if (rd_rst_n && rd_en && rd_valid) begin
      while (expected.size() > 1 && optional[0] && rd_data !== expected[0]) begin
        void'(expected.pop_front());
        void'(optional.pop_front());
        flushed++;
      end
      if (expected.size() == 0)
        fail($sformatf("word %h read with nothing expected", rd_data));
      else begin
        if (rd_data !== expected[0])
          fail($sformatf("read %h, expected %h", rd_data, expected[0]));
        void'(expected.pop_front());
        void'(optional.pop_front());
      end
      popped++;
    end

    #0.1;
    rd_en = $urandom_range(99) >= rd_stall;
  end

  // ==========================================================================
  // Resets in mid-traffic
  // ==========================================================================
  // Each reset asserts at a random instant and releases on its own clock,
  // as a reset_sync output would. A transfer is then attempted in the first
  // cycle after release.
  task automatic reset_write_side();
    #($urandom_range(997) * 0.01);
    wr_rst_n = 1'b0;
    wr_resets++;
    repeat ($urandom_range(6, 1)) @(posedge wr_clk);
    #0.2 wr_rst_n = 1'b1;
    wr_en = 1'b1;
    rd_en = 1'b1;
    first_wr++;
  endtask

  task automatic reset_read_side();
    #($urandom_range(997) * 0.01);
    rd_rst_n = 1'b0;
    rd_resets++;
    repeat ($urandom_range(6, 1)) @(posedge rd_clk);
    #0.2 rd_rst_n = 1'b1;
    rd_en = 1'b1;
    wr_en = 1'b1;
    first_rd++;
  endtask

  int stopped_checks = 0;

  task automatic stop_read_clock();
    rd_stopped = 1'b1;
    #20 rd_rst_n = 1'b0;
    rd_resets++;
    #20 rd_rst_n = 1'b1;
    repeat (PEER_CLOSE) @(posedge wr_clk);
    repeat (100) begin
      @(posedge wr_clk) #0.1;
      if (wr_ready) fail("wr_ready high while the read clock is stopped");
      stopped_checks++;
    end
    rd_stopped = 1'b0;
  endtask

  task automatic stop_write_clock();
    wr_stopped = 1'b1;
    #20 wr_rst_n = 1'b0;
    wr_resets++;
    #20 wr_rst_n = 1'b1;
    repeat (PEER_CLOSE) @(posedge rd_clk);
    repeat (100) begin
      @(posedge rd_clk) #0.1;
      if (rd_valid) fail("rd_valid high while the write clock is stopped");
      stopped_checks++;
    end
    wr_stopped = 1'b0;
  endtask

  initial begin
    repeat (4) @(posedge wr_clk);
    #0.2 wr_rst_n = 1'b1;
    repeat (4) @(posedge rd_clk);
    #0.2 rd_rst_n = 1'b1;

    for (int round = 0; round < cycles / 2000; round++) begin
      case (round % 4)
        0: begin wr_stall = 10; rd_stall = 80; end
        1: begin wr_stall = 80; rd_stall = 10; end
        2: begin wr_stall = 30; rd_stall = 30; end
        default: begin wr_stall = 0; rd_stall = 0; end
      endcase
      repeat ($urandom_range(1900, 100)) @(posedge wr_clk);
      if (round % 3 == 1) reset_write_side();
      if (round % 3 == 2) reset_read_side();
      if (round % 37 == 5) stop_read_clock();
      if (round % 37 == 23) stop_write_clock();
    end

    // Drain
    wr_stall = 100;
    rd_stall = 0;
    repeat (200) @(posedge rd_clk);

    while (expected.size() != 0 && optional[0]) begin
      void'(expected.pop_front());
      void'(optional.pop_front());
      flushed++;
    end
    if (expected.size() != 0) fail($sformatf("%0d words never read", expected.size()));
    if (pushed < cycles / 8)  fail($sformatf("only %0d words written", pushed));
    if (full_seen == 0)       fail("FIFO never filled");
    if (wr_resets == 0 || rd_resets == 0) fail("a side was never reset");
    if (flushed == 0)         fail("no reset hit a FIFO holding words");
    if (stopped_checks < 400) fail("stopped clocks not exercised");
    if (peer_checks == 0)     fail("no peer port checked during a reset");
    if (unit_changes == 0)    fail("no unit reset change seen");
    if (ready_checks < cycles / 4) fail("wr_ready checked too rarely");

    $display("cdc_fifo LUTRAM=%0d %s seed=%0d: %0d written, %0d read, %0d flushed, %0d/%0d resets, full %0d cycles, transfers tried in the first cycle after %0d/%0d resets",
             LUTRAM, $test$plusargs("rdfast") ? "rdfast" : "wrfast", seed, pushed, popped, flushed, wr_resets, rd_resets, full_seen, first_wr, first_rd);
    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule

`default_nettype wire
