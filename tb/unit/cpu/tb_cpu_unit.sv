// ============================================================================
// tb_cpu_unit.sv  Firmware test bench with sink and card models
// ============================================================================

`timescale 1ns/1ps

module tb_cpu_unit;

  import dp_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk_ctrl   = 1'b0;
  logic clk_core   = 1'b0;
  logic rst_ctrl_n = 1'b0;
  logic rst_core_n = 1'b0;

  always #10    clk_ctrl = ~clk_ctrl;
  always #7.407 clk_core = ~clk_core;

  // ==========================================================================
  // Design under test, register file and link sequencer
  // ==========================================================================
  logic        cpu_req;
  logic        cpu_we;
  logic [11:0] cpu_addr;
  logic [31:0] cpu_wdata;
  logic [31:0] cpu_rdata;
  logic        cpu_ack;
  logic        host_req = 1'b0;
  logic        host_we = 1'b0;
  logic [11:0] host_addr = '0;
  logic [31:0] host_wdata = '0;
  logic [31:0] host_rdata;
  logic        host_ack;
  logic        card_sck;
  logic        card_mosi;
  logic        card_miso;
  logic        card_cs_n;
  logic        aux_tx;
  logic        aux_rx;
  logic        aux_oe;
  logic        hpd = 1'b0;
  logic        cpu_halted;
  logic        cpu_trap;

  cpu_unit #(
    .FIRMWARE ("")
  ) u_dut (
    .clk_ctrl   (clk_ctrl),
    .rst_ctrl_n (rst_ctrl_n),
    .reg_req    (cpu_req),
    .reg_we     (cpu_we),
    .reg_addr   (cpu_addr),
    .reg_wdata  (cpu_wdata),
    .reg_rdata  (cpu_rdata),
    .reg_ack    (cpu_ack),
    .card_sck   (card_sck),
    .card_mosi  (card_mosi),
    .card_miso  (card_miso),
    .card_cs_n  (card_cs_n),
    .aux_tx     (aux_tx),
    .aux_rx     (aux_rx),
    .aux_oe     (aux_oe),
    .hpd        (hpd),
    .cpu_halted (cpu_halted),
    .cpu_trap   (cpu_trap)
  );

  logic             link_up = 1'b0;
  logic             loss_seen = 1'b0;
  logic             loss_seen_clear;
  logic [1:0]       rate;
  logic             fec_enable;
  logic             auto_mode;
  logic [2:0]       link_command;
  logic [31:0]      align_length;
  logic [31:0]      tps1_length;
  logic [31:0]      tps2_length;
  link_state_t      state;
  logic             pause;
  logic [3:0][1:0]  train_lane;
  logic [3:0][2:0]  train_pattern;
  logic [3:0][19:0] train_offset;
  logic [3:0][9:0]  train_mask;

  ctrl_regs u_regs (
    .clk_ctrl          (clk_ctrl),
    .rst_ctrl_n        (rst_ctrl_n),
    .host_req          (host_req),
    .host_we           (host_we),
    .host_addr         (host_addr),
    .host_wdata        (host_wdata),
    .host_rdata        (host_rdata),
    .host_ack          (host_ack),
    .cpu_req           (cpu_req),
    .cpu_we            (cpu_we),
    .cpu_addr          (cpu_addr),
    .cpu_wdata         (cpu_wdata),
    .cpu_rdata         (cpu_rdata),
    .cpu_ack           (cpu_ack),
    .status_card_clk   (1'b1),
    .status_pll_lock   (link_up),
    .link_up           (link_up),
    .loss_seen         (loss_seen),
    .loss_seen_clear   (loss_seen_clear),
    .rate              (rate),
    .fec_enable        (fec_enable),
    .auto_mode         (auto_mode),
    .link_command      (link_command),
    .align_length      (align_length),
    .tps1_length       (tps1_length),
    .tps2_length       (tps2_length),
    .skew              (),
    .sched_run         (),
    .sched_single      (),
    .sched_next_half   (),
    .sched_switch      (),
    .sched_switch_done (1'b0),
    .sched_active_half (1'b0),
    .sched_count0      (),
    .sched_period0     (),
    .sched_gen0        (),
    .sched_count1      (),
    .sched_period1     (),
    .sched_gen1        (),
    .confirm_count     ('0),
    .applied_count     ('0),
    .count_update      (1'b0),
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .core_state        (state),
    .train_arm         (),
    .train_lane        (train_lane),
    .train_pattern     (train_pattern),
    .train_offset      (train_offset),
    .train_mask        (train_mask),
    .train_done        (4'b0000),
    .train_status      ('0)
  );

  link_sequencer u_sequencer (
    .clk_ctrl     (clk_ctrl),
    .rst_ctrl_n   (rst_ctrl_n),
    .command      (link_command),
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
  // Card and sink
  // ==========================================================================
  logic clock_lost  = 1'b0;
  logic defer_two   = 1'b0;
  logic mute_two    = 1'b0;
  logic mute_six    = 1'b0;
  logic drop_status = 1'b0;

  tb_card u_card (
    .card_sck     (card_sck),
    .card_mosi    (card_mosi),
    .card_miso    (card_miso),
    .card_cs_n    (card_cs_n),
    .master_reset_n (rst_ctrl_n),
    .clk_core     (clk_core),
    .core_running (rst_core_n),
    .source_state (state),
    .clock_lost   (clock_lost)
  );

  tb_dp_sink u_sink (
    .aux_tx       (aux_tx),
    .aux_oe       (aux_oe),
    .aux_rx       (aux_rx),
    .source_state (state),
    .defer_two    (defer_two),
    .mute_two     (mute_two),
    .mute_six     (mute_six),
    .drop_status  (drop_status)
  );

  // ==========================================================================
  // Monitors
  // ==========================================================================
  link_state_t states [$];
  realtime     state_times [$];
  link_state_t last_state = LINK_IDLE;
  link_state_t arm_states [$];
  int          cpu_writes = 0;
  int          errors = 0;
  logic        armed_last = 1'b0;
  logic        halt_seen = 1'b0;

  function automatic void fail(input string text);
    errors++;
    $display("%t FAIL %s", $realtime, text);
  endfunction

  // The firmware stops a running stream with HOLD, so no other command may
  // take the stream out of STREAM while the core runs
  always @(posedge pause)
    if (link_command != 3'd7) fail($sformatf("LINK_CMD %0d took the running stream out of STREAM", link_command));

  always @(state) begin
    if (state != last_state) begin
      states.push_back(state);
      state_times.push_back($realtime);
      if (!auto_mode && last_state == LINK_ALIGN && state == LINK_TPS1 && !u_card.word_lock)
        fail("ALIGN left before the card reported word lock");
      if (!auto_mode && last_state == LINK_IDLE && state != LINK_ALIGN)
        fail($sformatf("core restarted in %s, not ALIGN", state.name()));
      last_state = state;
    end
  end

  // Under LINK_CMD the firmware must see every loss before link control can
  // restart the core, at least 7.5 us after LOSS_SEEN is set.
  localparam realtime POLL_LIMIT = 5us;

  realtime last_poll = 0;
  realtime longest_poll = 0;
  realtime loss_time = 0;
  realtime longest_response = 0;
  logic    loss_pending = 1'b0;
  logic    loss_last = 1'b0;

  always @(posedge clk_ctrl) begin
    if (auto_mode) begin
      last_poll = 0;
    end else if (cpu_req && !cpu_we && cpu_ack && cpu_addr == 12'h001) begin
      if (last_poll > 0 && $realtime - last_poll > longest_poll) longest_poll = $realtime - last_poll;
      last_poll = $realtime;
    end
    if (loss_seen && !loss_last) begin
      loss_pending = 1'b1;
      loss_time    = $realtime;
    end
    loss_last = loss_seen;
    if (loss_pending && cpu_req && cpu_we && cpu_ack && cpu_addr == 12'h003 &&
        cpu_wdata == 32'(LINK_ALIGN)) begin
      loss_pending = 1'b0;
      if ($realtime - loss_time > longest_response) longest_response = $realtime - loss_time;
    end
  end

  // Writes to the MDIO registers set the PHY up and leave the link alone
  always @(posedge clk_ctrl) begin
    if (cpu_req && cpu_we && cpu_ack && cpu_addr[11:2] != 10'h012) cpu_writes++;
    if (u_regs.armed[0] && !armed_last) arm_states.push_back(state);
    armed_last <= u_regs.armed[0];
    if (loss_seen_clear) loss_seen <= 1'b0;
    if ((cpu_trap || cpu_halted) && !halt_seen) begin
      halt_seen <= 1'b1;
      fail("processor halted");
    end
  end

  // ==========================================================================
  // Host register access and link control
  // ==========================================================================
  task automatic host_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge clk_ctrl);
    host_req   <= 1'b1;
    host_we    <= 1'b1;
    host_addr  <= address;
    host_wdata <= data;
    do @(posedge clk_ctrl); while (!host_ack);
    host_req <= 1'b0;
    host_we  <= 1'b0;
  endtask

  task automatic link_bring_up();
    repeat (3) @(posedge clk_core);
    link_up    <= 1'b1;
    @(posedge clk_core);
    rst_core_n <= 1'b1;
  endtask

  // LINK_CMD HOLD under the firmware stops the link as link control does,
  // and the next command brings it up again
  logic held = 1'b0;

  initial forever begin
    @(posedge clk_ctrl);
    if (!auto_mode && link_command == 3'd7 && link_up) begin
      link_up    <= 1'b0;
      rst_core_n <= 1'b0;
      held = 1'b1;
      wait (link_command != 3'd7 || !held);
      if (held) begin
        held = 1'b0;
        #8us;
        link_bring_up();
      end
    end
  end

  task automatic card_clock_loss(input logic [2:0] relock_command = 3'(LINK_ALIGN));
    held = 1'b0;
    clock_lost = 1'b1;
    rst_core_n = 1'b0;
    @(posedge clk_ctrl);
    link_up   <= 1'b0;
    loss_seen <= 1'b1;
    #40us;
    clock_lost = 1'b0;
    #8us;
    if (link_command != relock_command) fail($sformatf("LINK_CMD %0d at the relock", link_command));
    if (loss_seen) fail("LOSS_SEEN not taken by the firmware");
    link_bring_up();
  endtask

  task automatic control_reset();
    held = 1'b0;
    rst_ctrl_n = 1'b0;
    rst_core_n = 1'b0;
    link_up    = 1'b0;
    loss_seen  = 1'b0;
    #2us;
    rst_ctrl_n = 1'b1;
  endtask

  task automatic host_train_entry();
    host_write(12'h020, 32'h0000_000A);
    host_write(12'h021, 32'd100);
    host_write(12'h022, 32'h0000_03FF);
  endtask

  task automatic hpd_pulse(input realtime width);
    hpd = 1'b0;
    #(width);
    hpd = 1'b1;
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================
  int state_mark;
  int write_mark;
  int arm_mark;
  int realign_mark;
  int cpu_write_mark;

  task automatic mark();
    state_mark = states.size();
    write_mark = u_sink.write_log.size();
    arm_mark   = arm_states.size();
  endtask

  task automatic wait_training(input string phase);
    realtime start = $realtime;
    while (!(u_sink.write_log.size() > write_mark && u_sink.write_log[$] == "102:00")) begin
      #10us;
      if ($realtime - start > 40ms) begin
        fail({phase, ": training did not finish"});
        return;
      end
    end
    #200us;
  endtask

  function automatic void expect_states(input string phase, input link_state_t expected [$]);
    string seen = "";
    for (int index = state_mark; index < states.size(); index++) seen = {seen, " ", states[index].name()};
    if (states.size() - state_mark != expected.size()) begin
      fail($sformatf("%s: states%s", phase, seen));
      return;
    end
    foreach (expected[index]) begin
      if (states[state_mark + index] != expected[index]) begin
        fail($sformatf("%s: states%s", phase, seen));
        return;
      end
    end
    $display("%t %s: states%s", $realtime, phase, seen);
  endfunction

  function automatic void expect_writes(input string phase, input string expected [$]);
    string seen = "";
    for (int index = write_mark; index < u_sink.write_log.size(); index++)
      seen = {seen, " ", u_sink.write_log[index]};
    if (u_sink.write_log.size() - write_mark != expected.size()) begin
      fail($sformatf("%s: DPCD writes%s", phase, seen));
      return;
    end
    foreach (expected[index]) begin
      if (u_sink.write_log[write_mark + index] != expected[index]) begin
        fail($sformatf("%s: DPCD writes%s", phase, seen));
        return;
      end
    end
    $display("%t %s: DPCD writes%s", $realtime, phase, seen);
  endfunction

  // A restart without a sink holds TPS1 and TPS2 for 100 us each
  function automatic void expect_patterns(input string phase);
    for (int index = state_mark; index + 1 < states.size(); index++) begin
      if ((states[index] == LINK_TPS1 || states[index] == LINK_TPS2) &&
          state_times[index + 1] - state_times[index] < 100us)
        fail($sformatf("%s: %s held for %0.2f us", phase, states[index].name(),
                       (state_times[index + 1] - state_times[index]) / 1us));
    end
  endfunction

  function automatic void expect_armed(input string phase);
    if (arm_states.size() != arm_mark + 1 || arm_states[arm_mark] != LINK_ALIGN)
      fail({phase, ": training entry 0 not armed once during ALIGN"});
  endfunction

  // ==========================================================================
  // Scenario
  // ==========================================================================
  link_state_t training [$] = '{LINK_ALIGN, LINK_TPS1, LINK_TPS2, LINK_STREAM};
  link_state_t restart [$]  = '{LINK_IDLE, LINK_ALIGN, LINK_TPS1, LINK_TPS2, LINK_STREAM};
  string       writes [$]   = '{"100:0a04", "102:2100000000", "103:01010101", "102:2201010101",
                                "103:09090909", "102:00"};
  string       firmware;

  initial begin
    if (!$value$plusargs("firmware=%s", firmware)) $fatal(1, "FAIL no +firmware");
    $readmemh(firmware, u_dut.u_memory.words);

    #1us;
    rst_ctrl_n = 1'b1;
    #4us;
    host_train_entry();
    #25us;
    link_bring_up();

    // Boot without a sink
    mark();
    #3ms;
    expect_states("boot", training);
    if (cpu_writes != 0) fail($sformatf("boot: %0d processor writes with HPD low", cpu_writes));
    if (!auto_mode) fail("boot: AUTO cleared with HPD low");

    // The host clears AUTO while the link streams, and the firmware must
    // still take a loss and bring the link up again without a sink
    mark();
    realign_mark = u_card.realigns;
    host_write(12'h003, 32'(LINK_STREAM));
    host_write(12'h002, 32'h0000_0001);
    #20us;
    card_clock_loss();
    #1.5ms;
    expect_states("host loss", restart);
    expect_patterns("host loss");
    if (u_card.realigns != realign_mark + 1)
      fail($sformatf("host loss: %0d card realigns", u_card.realigns - realign_mark));
    if (link_command != 3'(LINK_STREAM)) fail($sformatf("host loss: LINK_CMD %0d", link_command));

    // A host that holds and trains the link itself is left alone
    mark();
    realign_mark   = u_card.realigns;
    cpu_write_mark = cpu_writes;
    host_write(12'h003, 32'd7);
    #50us;
    host_write(12'h003, 32'(LINK_ALIGN));
    wait (state == LINK_ALIGN);
    #50us;
    host_write(12'h003, 32'(LINK_TPS1));
    #20us;
    host_write(12'h003, 32'(LINK_TPS2));
    #20us;
    host_write(12'h003, 32'(LINK_STREAM));
    #100us;
    expect_states("host hold", restart);
    if (cpu_writes != cpu_write_mark || u_card.realigns != realign_mark)
      fail($sformatf("host hold: %0d processor writes, %0d card realigns", cpu_writes - cpu_write_mark,
                     u_card.realigns - realign_mark));

    // Plug, two deferred requests
    mark();
    defer_two = 1'b1;
    hpd       = 1'b1;
    wait_training("plug");
    expect_states("plug", restart);
    expect_writes("plug", writes);
    expect_armed("plug");
    if (auto_mode) fail("plug: AUTO still set");
    for (int lane = 0; lane < 4; lane++) begin
      if (u_card.registers[4 + lane] != 8'h05) fail($sformatf("plug: card drive %0d", lane));
    end

    // Card clock loss and retraining
    mark();
    card_clock_loss();
    wait_training("loss");
    expect_states("loss", restart);
    expect_writes("loss", writes);
    expect_armed("loss");

    // IRQ with the link lost at the sink
    mark();
    drop_status = 1'b1;
    hpd_pulse(700us);
    wait_training("irq lost");
    expect_states("irq lost", restart);
    expect_writes("irq lost", writes);

    // IRQ with the link intact
    mark();
    hpd_pulse(700us);
    #3ms;
    expect_states("irq intact", '{});
    expect_writes("irq intact", '{});

    // Unplug, then a loss without a sink
    mark();
    hpd = 1'b0;
    #3ms;
    if (link_command != 3'd7) fail($sformatf("unplug: LINK_CMD %0d, not HOLD", link_command));
    card_clock_loss(3'd7);
    #2ms;
    expect_states("unplugged loss", '{LINK_IDLE});
    expect_writes("unplugged loss", '{});

    // Replug, two requests lost
    mark();
    mute_two = 1'b1;
    hpd      = 1'b1;
    wait_training("replug");
    expect_states("replug", training);
    expect_writes("replug", writes);

    // A loss while a failed training waits for its retry. Six lost replies
    // fail the status read after the IRQ and then the capability read, and
    // the firmware must still have LINK_CMD at ALIGN when the link relocks.
    mute_six    = 1'b1;
    drop_status = 1'b1;
    hpd_pulse(700us);
    #6ms;
    card_clock_loss();
    #25ms;
    drop_status = 1'b0;
    mute_six    = 1'b0;

    // Control reset in the middle of a retraining. The link restarts in
    // AUTO, and the firmware boots again and trains on the PLUG event.
    drop_status = 1'b0;
    #10us;
    drop_status = 1'b1;
    hpd_pulse(700us);
    #300us;
    control_reset();
    mark();
    #4us;
    host_train_entry();
    #25us;
    link_bring_up();
    wait_training("control reset");
    expect_states("control reset", '{LINK_ALIGN, LINK_TPS1, LINK_TPS2, LINK_STREAM,
                                     LINK_IDLE, LINK_ALIGN, LINK_TPS1, LINK_TPS2, LINK_STREAM});
    expect_writes("control reset", writes);
    expect_armed("control reset");

    if (longest_poll > POLL_LIMIT) fail($sformatf("STATUS polled only every %0.2f us", longest_poll / 1us));
    $display("cpu_unit longest STATUS poll interval %0.2f us, loss to LINK_CMD ALIGN %0.2f us",
             longest_poll / 1us, longest_response / 1us);
    errors += u_sink.errors + u_card.errors;
    $display("cpu_unit %0d AUX requests, %0d card frames, %0d errors",
             u_sink.requests, u_card.frames, errors);
    if (errors == 0) $display("PASS");
    else             $display("FAIL");
    $finish;
  end

  initial begin
    #120ms;
    $display("FAIL time limit");
    $finish;
  end

endmodule
