// ============================================================================
// tb_link_sequencer.sv  Link state sequence and command testbench
// ============================================================================

`timescale 1ps/1ps

module tb_link_sequencer;

  import dp_pkg::*;

  integer plant;
  reg     clk_ctrl;
  reg     clk_core;
  reg     rst_ctrl_n;
  reg     rst_core_n;

  initial begin
    if (!$value$plusargs("plant=%d", plant)) plant = 0;
    clk_ctrl   = 1'b0;
    clk_core   = 1'b0;
    rst_ctrl_n = 1'b0;
    rst_core_n = 1'b0;
  end

  always #10000 clk_ctrl = ~clk_ctrl;
  always #7407  clk_core = ~clk_core;

  reg  [2:0]   command;
  reg          auto_mode;
  reg  [31:0]  align_length;
  reg  [31:0]  tps1_length;
  reg  [31:0]  tps2_length;
  link_state_t state;
  logic        pause;

  link_sequencer u_dut (
    .clk_ctrl     (clk_ctrl),
    .rst_ctrl_n   (rst_ctrl_n),
    .command      (command),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .auto_mode    (auto_mode),
    .align_length (align_length),
    .tps1_length  (tps1_length),
    .tps2_length  (tps2_length),
    .state        (state),
    .pause        (pause)
  );

  // ==========================================================================
  // State run lengths
  // ==========================================================================
  // Every run of a state is recorded in order, with its length in core
  // cycles.
  integer      runs;
  link_state_t run_state  [64];
  integer      run_length [64];
  link_state_t last_state;

  initial begin
    runs       = 0;
    last_state = LINK_IDLE;
  end

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      if (runs == 0 || state != last_state) begin
        run_state[runs]  = state;
        run_length[runs] = 1;
        runs = runs + 1;
      end else begin
        run_length[runs-1] = run_length[runs-1] + 1;
      end
      last_state = state;
    end
  end

  integer errors;

  initial errors = 0;

  task automatic expect_run(input integer index, input link_state_t want, input integer length);
    begin
      if (plant == 1 && index == 1) length = length + 1;
      if (index >= runs || run_state[index] !== want ||
          (length != 0 && run_length[index] != length)) begin
        errors = errors + 1;
        $display("FAIL run %0d: state %0d for %0d cycles, expected state %0d for %0d", index,
                 index < runs ? run_state[index] : 7, index < runs ? run_length[index] : 0,
                 want, length);
      end
    end
  endtask

  task automatic restart_core;
    begin
      rst_core_n = 1'b0;
      repeat (4) @(posedge clk_core);
      runs = 0;
      #100 rst_core_n = 1'b1;
    end
  endtask

  initial begin
    command      = 3'd0;
    auto_mode    = 1'b1;
    align_length = 32'd600;
    tps1_length  = 32'd100;
    tps2_length  = 32'd50;
    #50000;
    rst_ctrl_n = 1'b1;

    // Automatic sequence with exact lengths
    restart_core;
    repeat (900) @(posedge clk_core);
    // IDLE lasts until the first mode and command arrive from clk_ctrl
    expect_run(0, LINK_IDLE, 0);
    if (runs > 0 && run_length[0] > 16) begin
      errors = errors + 1;
      $display("FAIL IDLE after reset lasts %0d cycles", run_length[0]);
    end
    expect_run(1, LINK_ALIGN, 600);
    expect_run(2, LINK_TPS1, 100);
    expect_run(3, LINK_TPS2, 50);
    expect_run(4, LINK_STREAM, 0);
    if (runs != 5) begin
      errors = errors + 1;
      $display("FAIL automatic sequence has %0d runs", runs);
    end
    if (errors == 0) $display("ok   ALIGN 600, TPS1 100, TPS2 50, then STREAM");

    // A TPS length of zero skips that pattern
    tps1_length = 32'd0;
    restart_core;
    repeat (800) @(posedge clk_core);
    expect_run(1, LINK_ALIGN, 600);
    expect_run(2, LINK_TPS2, 50);
    expect_run(3, LINK_STREAM, 0);
    if (errors == 0) $display("ok   TPS1 skipped");

    // Commanded states follow LINK_CMD, IDLE after a core reset
    auto_mode = 1'b0;
    restart_core;
    repeat (20) @(posedge clk_core);
    if (state !== LINK_IDLE) begin
      errors = errors + 1;
      $display("FAIL commanded state after reset is %0d", state);
    end
    for (int code = 1; code <= 7; code++) begin
      link_state_t want;
      command = 3'(code);
      repeat (20) @(posedge clk_core);
      want = code == 7 ? LINK_IDLE : link_state_t'(code);
      if (plant == 2 && code == 4) want = LINK_IDLE;
      if (state !== want) begin
        errors = errors + 1;
        $display("FAIL LINK_CMD %0d gives state %0d", code, state);
      end
    end
    command = 3'd3;
    restart_core;
    #100;
    if (state !== LINK_IDLE) begin
      errors = errors + 1;
      $display("FAIL state not IDLE right after a core reset");
    end
    repeat (20) @(posedge clk_core);
    if (state !== LINK_ALIGN) begin
      errors = errors + 1;
      $display("FAIL state %0d after a core reset under LINK_CMD, not ALIGN", state);
    end
    command = 3'd2;
    repeat (20) @(posedge clk_core);
    if (state !== LINK_TPS1) begin
      errors = errors + 1;
      $display("FAIL new command not taken after the restart in ALIGN");
    end

    // Clearing AUTO hands over to LINK_CMD in one step
    auto_mode = 1'b1;
    restart_core;
    repeat (700) @(posedge clk_core);
    command   = 3'd6;
    auto_mode = 1'b0;
    repeat (20) @(posedge clk_core);
    if (state !== LINK_STREAM) begin
      errors = errors + 1;
      $display("FAIL state %0d after AUTO was cleared with LINK_CMD STREAM", state);
    end
    if (pause !== 1'b0) begin
      errors = errors + 1;
      $display("FAIL pause raised when AUTO was cleared with LINK_CMD STREAM");
    end
    if (errors == 0) $display("ok   commanded states");

    // A running stream that leaves STREAM raises pause and never streams
    // again until the core reset, under LINK_CMD and under AUTO
    command = 3'd1;
    repeat (20) @(posedge clk_core);
    repeat (4) @(posedge clk_ctrl);
    if (state !== LINK_IDLE || pause !== 1'b1) begin
      errors = errors + 1;
      $display("FAIL LINK_CMD ALIGN in STREAM gives state %0d, pause %0d", state, pause);
    end
    command = 3'd6;
    repeat (20) @(posedge clk_core);
    if (state === LINK_STREAM || pause !== 1'b1) begin
      errors = errors + 1;
      $display("FAIL LINK_CMD STREAM after a pause gives state %0d, pause %0d", state, pause);
    end
    command = 3'd1;
    restart_core;
    repeat (4) @(posedge clk_ctrl);
    if (pause !== 1'b0) begin
      errors = errors + 1;
      $display("FAIL pause still raised after the core reset");
    end
    command = 3'd2;
    repeat (20) @(posedge clk_core);
    command = 3'd3;
    repeat (20) @(posedge clk_core);
    command = 3'd1;
    repeat (20) @(posedge clk_core);
    repeat (4) @(posedge clk_ctrl);
    if (state !== LINK_ALIGN || pause !== 1'b0) begin
      errors = errors + 1;
      $display("FAIL training states before STREAM give state %0d, pause %0d", state, pause);
    end
    auto_mode = 1'b1;
    restart_core;
    repeat (700) @(posedge clk_core);
    auto_mode = 1'b0;
    repeat (20) @(posedge clk_core);
    repeat (4) @(posedge clk_ctrl);
    if (state !== LINK_IDLE || pause !== 1'b1) begin
      errors = errors + 1;
      $display("FAIL AUTO cleared in STREAM with LINK_CMD ALIGN gives state %0d, pause %0d", state, pause);
    end
    if (errors == 0) $display("ok   pause of a running stream");

    if (errors != 0) $fatal(1, "FAIL tb_link_sequencer: %0d errors", errors);
    $display("PASS tb_link_sequencer");
    $finish;
  end

  initial begin
    #200000000;
    $fatal(1, "FAIL tb_link_sequencer: time-out");
  end

endmodule
