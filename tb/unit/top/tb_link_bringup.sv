// ============================================================================
// tb_link_bringup.sv  Link clock bring-up, loss and relock testbench
// ============================================================================

`timescale 1ps/1ps

module tb_link_bringup;

  // ==========================================================================
  // Stimulus clocks
  // ==========================================================================
  // The card clock period can be changed and the clock stopped at any time.
  // A planted fault (+plant=N) breaks one expectation so that the checks can
  // be seen to fail.
  integer  plant;
  real     card_half;
  reg      card_run;
  reg      card_clk;
  reg      osc_25m;
  reg      reset_n;
  realtime last_card_edge;

  initial begin
    if (!$value$plusargs("plant=%d", plant)) plant = 0;
    card_half      = 3703.7;
    card_run       = 1'b0;
    card_clk       = 1'b0;
    osc_25m        = 1'b0;
    reset_n        = 1'b0;
    last_card_edge = 0.0;
  end

  always #20000 osc_25m = ~osc_25m;

  initial begin
    forever begin
      if (card_run) begin
        #(card_half) card_clk = 1'b1;
        last_card_edge = $realtime;
        #(card_half) card_clk = 1'b0;
      end else begin
        #1000;
      end
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  wire       clk_eth_tx;
  wire       clk_eth_tx90;
  wire       clk_sram;
  wire       clk_ctrl;
  wire       sys_lock;
  wire       rst_sram_n;
  wire       rst_ctrl_n;
  reg  [1:0] rate;
  reg        loss_seen_clear;

  wire eclk;
  wire clk_gear;
  wire clk_core;
  wire link_lock;
  wire card_present;
  wire card_loss;
  wire rate_rbr;
  wire pll_reset;
  wire eclk_stop;
  wire gearing_reset;
  wire gear_arst_n;
  wire core_clock_enable;
  wire core_arst_n;
  wire lock_expected;
  wire status_card_clk;
  wire status_pll_lock;
  wire link_up;
  wire loss_seen;
  wire rst_gear_n;
  wire rst_core_n;

  initial begin
    rate            = 2'd1;
    loss_seen_clear = 1'b0;
  end

  sys_clocks u_sys (
    .osc_25m      (osc_25m),
    .clk_eth_tx   (clk_eth_tx),
    .clk_eth_tx90 (clk_eth_tx90),
    .clk_sram     (clk_sram),
    .clk_ctrl     (clk_ctrl),
    .pll_lock     (sys_lock)
  );

  reset_sync u_rst_sram (.clk(clk_sram), .arst_n(reset_n & sys_lock), .rst_n(rst_sram_n));
  reset_sync u_rst_ctrl (.clk(clk_ctrl), .arst_n(reset_n & sys_lock), .rst_n(rst_ctrl_n));

  // Loss wiring of the top level
  wire eclk_hold;
  wire gearing_hold;
  wire core_clock_run;

  assign eclk_hold      = eclk_stop | card_loss;
  assign gearing_hold   = gearing_reset | card_loss;
  assign core_clock_run = core_clock_enable & ~card_loss;

  link_clocks u_link (
    .card_clk          (card_clk),
    .rate_rbr          (rate_rbr),
    .pll_reset         (pll_reset),
    .eclk_stop         (eclk_hold),
    .gearing_reset     (gearing_hold),
    .core_clock_enable (core_clock_run),
    .eclk              (eclk),
    .clk_gear          (clk_gear),
    .clk_core          (clk_core),
    .pll_lock          (link_lock)
  );

  card_clk_monitor u_monitor (
    .card_clk      (card_clk),
    .clk_sram      (clk_sram),
    .rst_sram_n    (rst_sram_n),
    .pll_lock      (link_lock),
    .lock_expected (lock_expected),
    .card_present  (card_present),
    .card_loss     (card_loss)
  );

  link_ctrl u_ctrl (
    .clk_ctrl          (clk_ctrl),
    .rst_ctrl_n        (rst_ctrl_n),
    .card_present      (card_present),
    .card_loss         (card_loss),
    .pll_lock          (link_lock),
    .rate              (rate),
    .log_drained       (1'b1),
    .loss_seen_clear   (loss_seen_clear),
    .hold              (1'b0),
    .rst_gear_n        (rst_gear_n),
    .rst_core_n        (rst_core_n),
    .rate_rbr          (rate_rbr),
    .pll_reset         (pll_reset),
    .eclk_stop         (eclk_stop),
    .gearing_reset     (gearing_reset),
    .gear_arst_n       (gear_arst_n),
    .core_clock_enable (core_clock_enable),
    .core_arst_n       (core_arst_n),
    .lock_expected     (lock_expected),
    .status_card_clk   (status_card_clk),
    .status_pll_lock   (status_pll_lock),
    .link_up           (link_up),
    .loss_seen         (loss_seen)
  );

  reset_sync u_rst_gear (.clk(clk_gear), .arst_n(gear_arst_n), .rst_n(rst_gear_n));
  reset_sync u_rst_core (.clk(clk_core), .arst_n(core_arst_n), .rst_n(rst_core_n));

  // ==========================================================================
  // Checks
  // ==========================================================================
  integer errors;

  initial errors = 0;

  task automatic fail(input [8*80-1:0] text);
    begin
      errors = errors + 1;
      $display("FAIL %0t ps: %0s", $time, text);
    end
  endtask

  // Mean frequency over 256 periods, in MHz
  task automatic measure(input integer which, output real mhz);
    integer  count;
    realtime first;
    begin
      count = 0;
      first = 0.0;
      while (count <= 256) begin
        case (which)
          0: @(posedge eclk);
          1: @(posedge clk_gear);
          2: @(posedge clk_core);
          3: @(posedge clk_sram);
          4: @(posedge clk_ctrl);
          5: @(posedge clk_eth_tx);
          default: @(posedge clk_eth_tx90);
        endcase
        if (count == 0) first = $realtime;
        count = count + 1;
      end
      mhz = 256.0e6 / ($realtime - first);
    end
  endtask

  task automatic expect_mhz(input integer which, input real target, input [8*40-1:0] name);
    real mhz;
    begin
      measure(which, mhz);
      if (plant == 1 && which == 2) target = target * 2.0;
      if (mhz < target * 0.999 || mhz > target * 1.001) begin
        fail({name, " frequency off"});
        $display("     measured %0.2f MHz, expected %0.2f MHz", mhz, target);
      end else begin
        $display("ok   %0s %0.2f MHz", name, mhz);
      end
    end
  endtask

  task automatic wait_link_up(input realtime limit, output reg up);
    realtime stop_time;
    begin
      stop_time = $realtime + limit;
      while (!link_up && $realtime < stop_time) #10000;
      up = link_up;
    end
  endtask

  // Ordering of the alignment sequence, checked on every bring-up
  realtime stop_rise;
  realtime gearing_fall;
  realtime eclk_start;
  realtime gear_release;
  realtime core_release;
  integer  sequence_errors;

  initial begin
    sequence_errors = 0;
    gearing_fall    = 0.0;
    eclk_start      = 0.0;
  end

  always @(negedge gearing_reset) begin
    gearing_fall = $realtime;
    if (!eclk_stop) begin
      sequence_errors = sequence_errors + 1;
      $display("FAIL %0t ps: gearing reset released with the edge clock running", $time);
    end
  end

  always @(negedge eclk_stop) begin
    eclk_start = $realtime;
    if (gearing_reset) begin
      sequence_errors = sequence_errors + 1;
      $display("FAIL %0t ps: edge clock restarted with gearing still in reset", $time);
    end
  end

  always @(posedge rst_core_n) begin
    if (!rst_gear_n) begin
      sequence_errors = sequence_errors + 1;
      $display("FAIL %0t ps: core released before gear", $time);
    end
  end

  // The loss flag may fall only once link control holds the link clocks
  // itself, so the ODDRX2F reset is released only with the edge clock
  // stopped
  always @(negedge card_loss) begin
    if (eclk_stop !== 1'b1 || gearing_reset !== 1'b1 || core_clock_enable !== 1'b0) begin
      sequence_errors = sequence_errors + 1;
      $display("FAIL %0t ps: loss flag fell before link control stopped the link clocks", $time);
    end
  end

  always @(negedge gearing_hold) begin
    if (eclk_hold !== 1'b1) begin
      sequence_errors = sequence_errors + 1;
      $display("FAIL %0t ps: ODDRX2F reset released with the edge clock running", $time);
    end
  end

  // Loss timing
  realtime loss_time;

  initial loss_time = 0.0;
  integer  eclk_edges;
  integer  gear_edges;
  integer  core_edges;

  initial begin
    eclk_edges = 0;
    gear_edges = 0;
    core_edges = 0;
  end

  always @(posedge eclk)     eclk_edges = eclk_edges + 1;
  always @(posedge clk_gear) gear_edges = gear_edges + 1;
  always @(posedge clk_core) core_edges = core_edges + 1;

  always @(posedge card_loss) loss_time = $realtime;

  // Link drops, PLL resets and core resets, for the domain reset checks
  integer link_drops;
  integer pll_resets;
  integer core_resets;

  initial begin
    link_drops  = 0;
    pll_resets  = 0;
    core_resets = 0;
  end

  always @(negedge link_up)    link_drops  = link_drops + 1;
  always @(posedge pll_reset)  pll_resets  = pll_resets + 1;
  always @(negedge rst_core_n) core_resets = core_resets + 1;

  // Phase of the link clocks against the card clock. Every clk_core rise
  // and every other eclk rise fall on a card clock rise.
  reg  phase_watch;
  real phase_worst;

  initial begin
    phase_watch = 1'b0;
    phase_worst = 0.0;
  end

  task automatic check_phase(input real spacing);
    real offset;
    begin
      offset = $realtime - last_card_edge;
      offset = offset - spacing * $floor(offset / spacing + 0.5);
      if (offset < 0.0) offset = -offset;
      if (offset > phase_worst) phase_worst = offset;
    end
  endtask

  always @(posedge clk_core) if (phase_watch) check_phase(2.0 * card_half);
  always @(posedge eclk)     if (phase_watch) check_phase(card_half);

  // The timer path is timed on its own, because the PLL model drops lock
  // sooner than the timer runs out and would hide it.
  realtime absent_time;
  real     worst_ns;

  initial worst_ns = 0.0;

  always @(posedge clk_sram) begin
    if (absent_time == 0.0 && u_monitor.timer == 4'(u_monitor.TIMEOUT))
      absent_time = $realtime;
  end

  task automatic stop_and_check(input integer phase, input real bound_ns);
    realtime stopped;
    realtime limit;
    real     delay_ns;
    integer  eclk_after;
    begin
      while (u_monitor.divider != 3'(phase)) @(posedge card_clk);
      card_run    = 1'b0;
      loss_time   = 0.0;
      absent_time = 0.0;
      @(negedge card_clk);
      stopped = last_card_edge;
      limit   = $realtime + 2.0e6;
      while ((loss_time == 0.0 || absent_time == 0.0) && $realtime < limit) #1000;
      delay_ns = (absent_time + 10000.0 - stopped) / 1000.0;
      if (plant == 2) bound_ns = bound_ns / 4.0;
      if (loss_time == 0.0 || absent_time == 0.0) begin
        fail("loss not flagged within 2 us");
      end else if (delay_ns > bound_ns || (loss_time - stopped) / 1000.0 > bound_ns) begin
        fail("loss flagged after the bound");
        $display("     %0.1f ns after the last card edge, bound %0.1f ns", delay_ns, bound_ns);
      end else begin
        if (delay_ns > worst_ns) worst_ns = delay_ns;
        $display("ok   divider %0d: loss %0.1f ns, timer path %0.1f ns after the last card edge",
                 phase, (loss_time - stopped) / 1000.0, delay_ns);
      end

      // Edge clock and core clock must be quiet shortly after loss
      #100000;
      eclk_after = eclk_edges + gear_edges + core_edges;
      #1000000;
      eclk_after = eclk_edges + gear_edges + core_edges - eclk_after;
      if (eclk_after != 0) fail("link clocks still running after loss");
      if (gearing_reset !== 1'b1 && card_loss !== 1'b1) fail("gearing not held in reset after loss");
      if (rst_gear_n !== 1'b0) fail("gear domain not in reset after loss");
      if (loss_seen !== 1'b1) fail("LOSS_SEEN not set");
    end
  endtask

  task automatic run_rate(input [1:0] code, input real card_mhz, input real eclk_mhz,
                          input [8*16-1:0] name, input reg measure_clocks);
    reg up;
    begin
      $display("---- %0s, card clock %0.1f MHz", name, card_mhz);
      rate      = code;
      card_half = 1.0e6 / card_mhz / 2.0;
      card_run  = 1'b1;
      wait_link_up(200.0e6, up);
      if (!up) begin
        fail({name, " link did not come up"});
      end else begin
        $display("ok   link up at %0t ps", $time);
        if (status_pll_lock !== 1'b1) fail("PLL_LOCK status low while up");
        if (measure_clocks) begin
          expect_mhz(0, eclk_mhz, "eclk");
          expect_mhz(1, eclk_mhz / 2.0, "clk_gear");
          expect_mhz(2, eclk_mhz / 4.0, "clk_core");
        end
      end
    end
  endtask

  // A reset of one domain alone, forced for 2 us while the link is up.
  // Domain 0 is clk_sram, which the link must ride through. Domains 1 and 2
  // (gear, core) must stop the link and realign it without a PLL reset.
  task automatic reset_alone(input integer domain, input [8*8-1:0] name);
    integer drops;
    integer plls;
    integer cores;
    reg     up;
    begin
      drops     = link_drops;
      plls      = pll_resets;
      cores     = core_resets;
      loss_time = 0.0;
      case (domain)
        0:       force u_rst_sram.arst_n = 1'b0;
        1:       force u_rst_gear.arst_n = 1'b0;
        default: force u_rst_core.arst_n = 1'b0;
      endcase
      #2000000;
      case (domain)
        0:       release u_rst_sram.arst_n;
        1:       release u_rst_gear.arst_n;
        default: release u_rst_core.arst_n;
      endcase
      wait_link_up(50.0e6, up);
      #2000000;
      if (loss_time != 0.0 || loss_seen !== 1'b0) begin
        fail({name, " reset declared a card clock loss"});
      end else if (domain == 0 && link_drops != drops) begin
        fail({name, " reset dropped the link"});
      end else if (domain != 0 && link_drops == drops) begin
        fail({name, " reset left the link up without realigning"});
      end else if (domain != 0 && (core_resets == cores || pll_resets != plls)) begin
        fail({name, " reset did not restart both link domains from the alignment"});
        $display("     %0d core resets, %0d PLL resets", core_resets - cores, pll_resets - plls);
      end else if (!up || link_up !== 1'b1) begin
        fail({name, " reset left the link down"});
      end else begin
        $display("ok   %0s reset alone: %0d link drops, %0d core resets, %0d PLL resets", name,
                 link_drops - drops, core_resets - cores, pll_resets - plls);
      end
    end
  endtask

  task automatic expect_no_lock(input [1:0] code, input real card_mhz, input [8*24-1:0] name);
    reg up;
    begin
      $display("---- %0s, card clock %0.1f MHz", name, card_mhz);
      rate      = code;
      card_half = 1.0e6 / card_mhz / 2.0;
      card_run  = 1'b1;
      wait_link_up(100.0e6, up);
      if (plant == 3) up = !up;
      if (up) fail({name, " link came up with the VCO out of range"});
      else if (status_pll_lock !== 1'b0) fail({name, " PLL_LOCK set with the VCO out of range"});
      else $display("ok   no lock after 100 us");
      card_run = 1'b0;
      #5000000;
    end
  endtask

  // The card returns at RBR while LINK_CFG.RATE names HBR, and RBR is
  // written 300 us later. The link must come up within two lock timeouts.
  task automatic rate_written_late;
    reg up;
    begin
      $display("---- HBR selected, card clock 81.0 MHz, RBR written after 300 us");
      rate      = 2'd1;
      card_half = 1.0e6 / 81.0 / 2.0;
      card_run  = 1'b1;
      wait_link_up(300.0e6, up);
      if (up) fail("link came up with the HBR PLL at 81 MHz");
      rate = 2'd0;
      wait_link_up(3.0e9, up);
      if (!up) begin
        fail("link still down 3 ms after RBR was written");
      end else begin
        $display("ok   link up at %0t ps", $time);
        expect_mhz(0, 162.0, "eclk");
      end
      card_run = 1'b0;
      #5000000;
    end
  endtask

  task automatic clear_loss_seen;
    begin
      loss_seen_clear = 1'b1;
      @(posedge clk_ctrl);
      @(posedge clk_ctrl);
      loss_seen_clear = 1'b0;
      @(posedge clk_ctrl);
    end
  endtask

  // A LOCK dip of 2 ns, shorter than a clk_sram period, offset_ps after a
  // clk_ctrl edge. It must either stop the link through link control, with
  // LOSS_SEEN set and a relock, or leave the link alone.
  integer dips_taken;

  initial dips_taken = 0;

  task automatic lock_dip(input integer offset_ps);
    integer drops;
    reg     up;
    begin
      clear_loss_seen();
      drops     = link_drops;
      loss_time = 0.0;
      @(posedge clk_ctrl);
      #(offset_ps);
      force link_lock = 1'b0;
      #2000;
      release link_lock;
      #2000000;
      wait_link_up(50.0e6, up);
      #1000000;
      if (loss_time == 0.0 && link_drops == drops && loss_seen === 1'b0) begin
        $display("ok   dip at %0d ps: not seen", offset_ps);
      end else if (loss_time != 0.0 && link_drops == drops + 1 && loss_seen === 1'b1 &&
                   link_up === 1'b1) begin
        dips_taken = dips_taken + 1;
        $display("ok   dip at %0d ps: link stopped and relocked", offset_ps);
      end else begin
        fail("LOCK dip neither ignored nor taken as a loss by link control");
        $display("     dip at %0d ps: loss flag %0s, %0d link drops, LOSS_SEEN %b, LINK_UP %b",
                 offset_ps, loss_time != 0.0 ? "raised" : "not raised", link_drops - drops,
                 loss_seen, link_up);
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  real mhz;

  initial begin
    #200000;
    reset_n = 1'b1;
    wait (rst_ctrl_n && rst_sram_n);

    $display("---- system clocks");
    expect_mhz(5, 125.0, "clk_eth_tx");
    expect_mhz(6, 125.0, "clk_eth_tx90");
    expect_mhz(3, 100.0, "clk_sram");
    expect_mhz(4, 50.0, "clk_ctrl");
    begin : phase_check
      realtime rise0;
      realtime rise90;
      @(posedge clk_eth_tx);
      rise0 = $realtime;
      @(posedge clk_eth_tx90);
      rise90 = $realtime;
      if (rise90 - rise0 < 1900.0 || rise90 - rise0 > 2100.0) begin
        fail("clk_eth_tx90 not 90 degrees behind clk_eth_tx");
        $display("     lag %0.1f ps", rise90 - rise0);
      end else begin
        $display("ok   clk_eth_tx90 lags by %0.1f ps", rise90 - rise0);
      end
    end

    // Out-of-range VCOs must never lock
    expect_no_lock(2'd0, 135.0, "RBR PLL at 135 MHz");
    expect_no_lock(2'd1, 81.0, "HBR PLL at 81 MHz");
    rate_written_late();

    // Loss at every phase of the card clock divider, then relock, at both
    // link PLLs
    for (int phase = 0; phase < 8; phase++) begin
      run_rate(2'd1, 135.0, 270.0, "HBR", phase == 0);
      stop_and_check(phase, 200.0);
    end
    for (int phase = 0; phase < 8; phase++) begin
      run_rate(2'd0, 81.0, 162.0, "RBR", phase == 0);
      stop_and_check(phase, 200.0);
    end

    run_rate(2'd2, 125.0, 250.0, "UHBR10", 1'b1);

    // No false loss over a long run with the card clock 300 ppm fast, and
    // the link clocks locked to it in phase
    card_half   = card_half / 1.0003;
    loss_time   = 0.0;
    phase_worst = 0.0;
    phase_watch = 1'b1;
    #300000000;
    phase_watch = 1'b0;
    if (loss_time != 0.0) fail("false loss with a running card clock");
    else $display("ok   no false loss in 300 us");
    if (phase_worst > 5.0) begin
      fail("link clocks do not follow the card clock");
      $display("     phase error up to %0.1f ps", phase_worst);
    end else begin
      $display("ok   link clocks follow the card clock within %0.1f ps", phase_worst);
    end

    // LOCK dips at every phase against clk_ctrl
    $display("---- LOCK dips of 2 ns");
    for (int offset = 500; offset < 20000; offset += 1000) lock_dip(offset);
    if (dips_taken == 0) fail("no LOCK dip reached the loss flag");

    // Each domain reset alone in mid-traffic
    loss_seen_clear = 1'b1;
    @(posedge clk_ctrl);
    @(posedge clk_ctrl);
    loss_seen_clear = 1'b0;
    reset_alone(0, "sram");
    reset_alone(1, "gear");
    reset_alone(2, "core");
    stop_and_check(0, 200.0);
    $display("     worst timer path %0.1f ns", worst_ns);

    loss_seen_clear = 1'b1;
    @(posedge clk_ctrl);
    @(posedge clk_ctrl);
    loss_seen_clear = 1'b0;
    @(posedge clk_ctrl);
    if (loss_seen !== 1'b0) fail("LOSS_SEEN not cleared");

    errors = errors + sequence_errors;
    if (errors != 0) $fatal(1, "FAIL tb_link_bringup: %0d errors", errors);
    $display("PASS tb_link_bringup");
    $finish;
  end

  initial begin
    #(5.0e9);
    $fatal(1, "FAIL tb_link_bringup: time-out");
  end

endmodule
