// ============================================================================
// tb_clock_monitor.sv -- domain resets, relock and held count, four-state
// ============================================================================

`timescale 1ns/1ps

module tb_clock_monitor;

  logic mon_clk = 1'b0, fe_up_clk = 1'b0, fe_dn_clk = 1'b0, ref_10m = 1'b0;
  logic corr_clk = 1'b0, ctrl_clk = 1'b0, sram_clk = 1'b0;
  logic pll_a_lock = 1'b0, pll_b_lock = 1'b0;
  logic up_running = 1'b1;

  logic fe_up_rst_n, fe_dn_rst_n, corr_rst_n, ctrl_rst_n, sram_rst_n, qspi_rst_n;
  logic ref_lost, up_lost, dn_lost;
  logic up_present, dn_present, ref_present, pll_a_locked, pll_b_locked, unlocked, corr_held, ctrl_held;
  logic following, counting, relock_counting, relock, release_low;
  logic pps_taken, pps_settled, pps_low, pps_start_low;
  logic pps = 1'b0;

  always #8.065 mon_clk  = !mon_clk;
  always #12.5  fe_up_clk = up_running ? !fe_up_clk : fe_up_clk;
  always #12.5  fe_dn_clk = !fe_dn_clk;
  always #50.0  ref_10m  = !ref_10m;
  always #4.167 corr_clk = !corr_clk;
  always #8.333 ctrl_clk = !ctrl_clk;
  always #3.75  sram_clk = !sram_clk;

  clock_monitor dut (.*);

  // ---------------------------------------------------------------- held count
  // The corr count is modelled as the alignment keeps it: one step per
  // boundary, cleared by the corr reset and loaded from the held count.
  logic        ctrl_rst_q, corr_rst_q;
  logic        reload, relock_corr, second_load;
  logic [73:0] held_raw;
  logic [31:0] second = '0;
  logic [31:0] second_base;
  irc_pkg::frame_cfg_t frame_cfg;

  held_config held (
    .mon_clk,
    .pps,
    .following,
    .counting,
    .relock_counting,
    .relock,
    .release_low,
    .pps_taken,
    .pps_settled,
    .pps_low,
    .ctrl_clk,
    .ctrl_rst_n,
    .frame_write (1'b0),
    .frame_raw   ('0),
    .reload,
    .held_raw,
    .corr_clk,
    .corr_rst_n,
    .second,
    .frame_cfg,
    .relock_corr,
    .second_load,
    .second_base,
    .pps_start_low
  );

  logic boundary = 1'b0;

  always @(posedge corr_clk or negedge corr_rst_n)
    if (!corr_rst_n)      second <= '0;
    else if (second_load) second <= second_base;
    else if (boundary)    second <= second + 32'd1;

  // boundaries one slot (three corr_clk cycles) apart
  task automatic corr_boundaries(input int count);
    repeat (count) begin
      @(posedge corr_clk) boundary <= 1'b1;
      @(posedge corr_clk) boundary <= 1'b0;
      @(posedge corr_clk);
    end
  endtask

  // PPS edge at once, its boundaries 1 us later (32 slots and the corr deglitch)
  task automatic pps_second(input bit with_edge, input realtime step_after, input int count = 1);
    if (with_edge) begin
      pps = 1'b1;
      #500 pps = 1'b0;
      #(step_after - 500);
    end else begin
      #(step_after);
    end
    corr_boundaries(count);
  endtask

  // A pulse of the given width at a given time before the next mon_clk edge.
  task automatic pps_pulse(input realtime width, input realtime before_edge);
    @(posedge mon_clk);
    #(16.13 - before_edge);
    pps = 1'b1;
    #(width);
    pps = 1'b0;
  endtask

  // The monitor's release of corr after an edge in the relock must wait for
  // PPS to have been low, so the edge's fall and the release are timed.
  realtime     pps_fell   = 0;
  realtime     corr_freed = 0;
  logic [31:0] count_before;

  logic        start_low_freed;

  always @(negedge pps)       pps_fell   = $realtime;
  always @(posedge corr_rst_n) begin
    corr_freed      = $realtime;
    #1 start_low_freed = pps_start_low;
  end

  int passed = 0;
  int failed = 0;

  task automatic report(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      if (failed <= 20) $display("FAIL %t %s", $realtime, what);
    end
  endtask

  // ---------------------------------------------------------------- count source
  // The held copy finds the source's forward step of one to three by
  // equality with its value plus one to three. A shadow of the form by
  // difference (step below four, or the reloaded count) runs beside it and
  // must hold the same value on every corr_clk edge. The steps it refused
  // while the relock level was up are counted, so the check is seen to be
  // exercised.
  logic [31:0] source_shadow = '0;
  int          source_edges = 0, source_mismatch = 0, source_refused = 0;

  always @(posedge corr_clk) begin
    if (source_shadow != held.second_source) source_mismatch++;
    source_edges++;
    if (!held.relock_sync[1] || (second - source_shadow) < 32'd4 ||
        (held.loaded && second == second_base))
      source_shadow <= second;
    else
      source_refused++;
  end

  // ---------------------------------------------------------------- power-up
  // Until the PLLs are up (256 mon_clk cycles, then both locks held for 256
  // cycles) every domain must see its reset asserted on each of its edges.
  realtime plls_up_at = 1.0e9;
  bit      power_up   = 1'b1;

  always @(posedge fe_up_clk) if (power_up) report(fe_up_rst_n === 1'b0, "fe_up_rst_n not asserted at power-up");
  always @(posedge fe_dn_clk) if (power_up) report(fe_dn_rst_n === 1'b0, "fe_dn_rst_n not asserted at power-up");
  always @(posedge corr_clk)  if (power_up) report(corr_rst_n === 1'b0,  "corr_rst_n not asserted at power-up");
  always @(posedge ctrl_clk)  if (power_up) report(ctrl_rst_n === 1'b0,  "ctrl_rst_n not asserted at power-up");
  always @(posedge sram_clk)  if (power_up) report(sram_rst_n === 1'b0,  "sram_rst_n not asserted at power-up");

  task automatic expect_released(input string when);
    report(fe_up_rst_n === 1'b1 && fe_dn_rst_n === 1'b1 && corr_rst_n === 1'b1 &&
           ctrl_rst_n === 1'b1 && sram_rst_n === 1'b1 && qspi_rst_n === 1'b1,
           $sformatf("%s: resets fe_up %b fe_dn %b corr %b ctrl %b sram %b qspi %b", when,
                     fe_up_rst_n, fe_dn_rst_n, corr_rst_n, ctrl_rst_n, sram_rst_n, qspi_rst_n));
  endtask

  // ---------------------------------------------------------------- relock level
  // One rise and one fall, rising at least 3 mon_clk cycles before the corr
  // reset asserts and falling only after corr has loaded the held count.
  int      relock_rises = 0;
  int      relock_falls = 0;
  bit      loaded       = 1'b0;
  realtime relock_rose  = 0;
  bit      corr_forced  = 1'b0;

  always @(posedge relock) begin
    relock_rises++;
    relock_rose = $realtime;
  end

  always @(negedge relock) begin
    relock_falls++;
    report(loaded, "relock level fell before corr loaded the held count");
  end

  always @(negedge corr_rst_n)
    if (!power_up && relock_rises > 0 && !corr_forced)
      report(relock === 1'b1 && $realtime - relock_rose >= 3 * 16.13,
             "relock level not up 3 mon_clk cycles before the relock reset");

  // a load in the arm step is undone by the reset, so only a later one counts
  always @(posedge corr_clk) if (second_load) loaded = 1'b1;
  always @(negedge corr_rst_n) loaded = 1'b0;

  // ---------------------------------------------------------------- reload rule
  // corr takes the held count once after a reset asserted and released with
  // the relock level up. A reset released with the level low, power-up
  // among them, never loads, so the level's rise ahead of the next relock
  // reset must not load either.
  bit relock_reset = 1'b0;
  bit load_taken   = 1'b0;
  int relock_loads = 0;

  always @(negedge corr_rst_n) begin
    relock_reset = relock === 1'b1;
    load_taken   = 1'b0;
  end

  always @(posedge corr_rst_n) relock_reset = relock_reset && relock === 1'b1;

  always @(posedge corr_clk)
    if (second_load === 1'b1) begin
      report(relock_reset && !load_taken,
             $sformatf("second_load %0s (relock level %b, corr_rst_n %b)",
                       relock_reset ? "twice after one relock reset" : "without a relock reset before it",
                       relock, corr_rst_n));
      relock_loads += int'(relock_reset && !load_taken);
      load_taken = 1'b1;
    end

  // ---------------------------------------------------------------- relock trials
  // Each trial loses PLL A for 1 us and places one event against the rise
  // of the relock level, which comes 4 mon_clk cycles before the corr reset.
  // corr's PPS filter runs from the third corr_clk edge after corr_rst_n
  // rises, past the top level's two copies and the unit's own.
  localparam realtime FILTER_RUNS = 3 * 8.333;

  realtime second_stepped = 0;
  int      boundary_checks = 0;
  int      edges_counted   = 0;
  int      edges_live      = 0;
  realtime corr_reset_at  = 0;

  always @(negedge corr_rst_n) corr_reset_at = $realtime;

  task automatic relock_start();
    #2000 pll_a_lock = 1'b0;
    #1000;
    count_before = second_base;
    pll_a_lock = 1'b1;
    wait (pll_a_locked === 1'b1);
  endtask

  task automatic relock_end();
    wait (relock === 1'b1);
    wait (loaded && relock === 1'b0);
    #100;
  endtask

  // A PPS edge from the reset step to after the release must be counted by
  // the monitor, with corr released after it on a high level, or rise once
  // corr's filter runs, started low.
  task automatic edge_trial(input realtime after_relock);
    realtime rose;
    bit      counted, live;
    relock_start();
    wait (relock === 1'b1);
    #(after_relock) pps = 1'b1;
    rose = $realtime;
    relock_end();
    counted = second_base - count_before === 32'd1 && second === second_base &&
              start_low_freed === 1'b0 && corr_freed > rose;
    live    = second_base === count_before && second === second_base &&
              start_low_freed === 1'b1 && rose > corr_freed + FILTER_RUNS;
    edges_counted += int'(counted);
    edges_live    += int'(live);
    report(counted || live,
           $sformatf("edge %0.1f ns after the relock level: held count up by %0d, PPS filter starting %0s, rise %0.1f ns after the corr release; neither counted nor live",
                     after_relock, second_base - count_before, start_low_freed ? "low" : "high", rose - corr_freed));
    #1900 pps = 1'b0;
    #1000;
  endtask

  // A boundary that corr sets at least one corr_clk cycle before its reset
  // must reach the held count, and corr must load it. The arm step follows
  // the held lock by one mon_clk cycle.
  task automatic boundary_trial(input realtime after_lock);
    realtime lead;
    relock_start();
    #(after_lock);
    @(posedge corr_clk) boundary <= 1'b1;
    @(posedge corr_clk) boundary <= 1'b0;
    second_stepped = $realtime;
    relock_end();
    lead = corr_reset_at - second_stepped;
    if (lead >= 8.4) boundary_checks++;
    if (lead >= 8.4)
      report(second_base - count_before === 32'd1 && second === second_base,
             $sformatf("boundary %0.1f ns before the relock reset: held count up by %0d and corr count %0d, expected 1 and %0d",
                       lead, second_base - count_before, second, count_before + 1));
  endtask

  // ---------------------------------------------------------------- registered levels
  // unlocked is the registered OR of the three loss levels
  logic unlocked_expected = 1'b1;

  always @(posedge mon_clk) begin
    if (!power_up)
      report(unlocked === unlocked_expected, "unlocked is not the registered loss of reference or lock");
    unlocked_expected <= !ref_present || !pll_a_locked || !pll_b_locked;
  end

  // the whole sequence takes about 560 us
  initial begin
    #1000000;
    $display("FAIL watchdog: the sequence did not finish within 1000 us");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  initial begin
    // QSPI leaves reset at the first monitor edges
    repeat (3) @(posedge mon_clk);
    report(qspi_rst_n === 1'b1, "qspi_rst_n not released after three mon_clk edges");

    // locks at 2 us, so the power-up count ends first
    #2000 pll_a_lock = 1'b1;
    pll_b_lock = 1'b1;
    repeat (256) @(posedge mon_clk);
    report(corr_rst_n === 1'b0 && sram_rst_n === 1'b0, "released before the locks were held 256 cycles");
    wait (pll_a_locked && pll_b_locked);
    @(posedge mon_clk);
    power_up = 1'b0;
    #1000;
    expect_released("1 us after the locks were held");
    report(up_present === 1'b1 && dn_present === 1'b1 && ref_present === 1'b1, "a running clock reported absent");

    // fe_up_clk stops for 3 us: seen within 1 us, its domain reset, released within 1.5 us of the return
    up_running = 1'b0;
    #1000;
    report(up_present === 1'b0 && fe_up_rst_n === 1'b0, "fe_up_clk stop not seen within 1 us");
    report(corr_rst_n === 1'b1 && ctrl_rst_n === 1'b1, "a front-end stop reset the corr or ctrl domain");
    #2000 up_running = 1'b1;
    #1500;
    expect_released("1.5 us after fe_up_clk returned");

    // PLL B lock lost for 1 us: the sram domain alone is reset, then released after 256 locked cycles
    pll_b_lock = 1'b0;
    repeat (4) @(posedge mon_clk);
    @(posedge sram_clk);
    report(sram_rst_n === 1'b0, "sram_rst_n not asserted 4 mon_clk cycles after PLL B unlocked");
    report(corr_rst_n === 1'b1 && ctrl_rst_n === 1'b1, "a PLL B loss reset the corr or ctrl domain");
    #1000 pll_b_lock = 1'b1;
    repeat (250) @(posedge mon_clk);
    report(sram_rst_n === 1'b0, "sram_rst_n released before PLL B was held locked 256 cycles");
    #1000;
    expect_released("after PLL B returned");

    // PLL A lost 0.3 us after PPS edge 3, before its boundary reaches the
    // held copy. Edge 4 is missing and the flywheel sets that boundary.
    // Edge 5 comes one slot after the flywheel's expected edge, so its
    // boundary follows the flywheel's by one slot. The held count must
    // equal the corr count at the relock.
    pps_second(1'b1, 1000);
    pps_second(1'b1, 1000);
    #18000;
    report(second_base === second, $sformatf("held count %0d while following corr count %0d", second_base, second));
    fork
      pps_second(1'b1, 1000);
      #300 pll_a_lock = 1'b0;
    join
    #19000;
    pps_second(1'b0, 1600);
    #18400;
    pps_second(1'b1, 1000, 2);
    #1000 pll_a_lock = 1'b1;
    wait (relock === 1'b1);
    report(second_base === second, $sformatf("held count %0d at the relock, corr count %0d", second_base, second));
    wait (loaded && relock === 1'b0);
    #100;
    report(second === 32'd6, $sformatf("corr count %0d after the reload, expected 6", second));
    report(relock_rises == 1 && relock_falls == 1,
           $sformatf("relock level rose %0d and fell %0d times", relock_rises, relock_falls));
    expect_released("after the PLL A relock");
    #2000;
    pps_second(1'b1, 1000);
    #1000;
    report(second_base === 32'd7 && second === 32'd7,
           $sformatf("held count %0d and corr count %0d after the follow step, expected 7", second_base, second));

    // PLL A lost again. corr takes a ringing edge as one edge and sets one
    // boundary for it, so the held count must add one. Each check below
    // counts from the held count before its step.
    #2000 pll_a_lock = 1'b0;
    #1000;
    count_before = second_base;
    pps = 1'b1;
    #150 pps = 1'b0;
    #40  pps = 1'b1;
    #310 pps = 1'b0;
    #500;
    corr_boundaries(1);
    #1000;
    report(second_base - count_before === 32'd1,
           $sformatf("held count up by %0d for a ringing edge in the loss, expected 1", second_base - count_before));

    // 55 ns pulses, under corr's 66.7 ns deglitch, at eight phases against
    // mon_clk: corr sets no boundary, so the held count must not move.
    count_before = second_base;
    for (int phase = 0; phase < 8; phase++) begin
      pps_pulse(55.0, 1.0 + 2.0 * phase);
      #1000;
    end
    report(second_base === count_before,
           $sformatf("held count up by %0d for eight 55 ns glitches in the loss, expected 0",
                     second_base - count_before));

    // 70 ns pulses, which corr takes, each with its boundary, whether the
    // monitor takes the pulse as an edge or counts the boundary alone.
    count_before = second_base;
    for (int phase = 0; phase < 4; phase++) begin
      pps_pulse(70.0, 2.0 + 4.0 * phase);
      #930;
      corr_boundaries(1);
      #1000;
    end
    report(second_base - count_before === 32'd4,
           $sformatf("held count up by %0d for four 70 ns pulses and their boundaries, expected 4",
                     second_base - count_before));

    // An edge at the arm step is taken in the reset step, which ends on a
    // settled PPS level. corr sets no boundary for it, so the held count
    // holds it and corr loads it, and corr's PPS filter starts low only
    // after a release on a low level.
    count_before = second_base;
    pll_a_lock = 1'b1;
    wait (relock === 1'b1);
    pps = 1'b1;
    #500 pps = 1'b0;
    wait (loaded && relock === 1'b0);
    #100;
    report(second_base - count_before === 32'd1 && second === second_base,
           $sformatf("held count up by %0d and corr count %0d after an edge at the arm step, expected 1 and %0d",
                     second_base - count_before, second, count_before + 1));
    report(start_low_freed === 1'b0 || corr_freed > pps_fell + 8 * 16.13,
           $sformatf("corr released %0.1f ns after PPS fell with its PPS filter starting low", corr_freed - pps_fell));
    report(corr_freed > pps_fell || start_low_freed === 1'b0,
           "corr released during the PPS pulse with its PPS filter starting low");

    // the same with the edge 50 ns into the relock reset
    #2000 pll_a_lock = 1'b0;
    #2000;
    count_before = second_base;
    pll_a_lock = 1'b1;
    wait (relock === 1'b1);
    @(negedge corr_rst_n);
    #50 pps = 1'b1;
    #500 pps = 1'b0;
    wait (loaded && relock === 1'b0);
    #100;
    report(second_base - count_before === 32'd1 && second === second_base,
           $sformatf("held count up by %0d and corr count %0d after an edge in the relock reset, expected 1 and %0d",
                     second_base - count_before, second, count_before + 1));
    report(start_low_freed === 1'b0 || corr_freed > pps_fell + 8 * 16.13,
           $sformatf("corr released %0.1f ns after PPS fell with its PPS filter starting low", corr_freed - pps_fell));
    report(corr_freed > pps_fell || start_low_freed === 1'b0,
           "corr released during the PPS pulse with its PPS filter starting low");

    // following again, the next edge and its boundary count once
    #2000;
    count_before = second;
    pps_second(1'b1, 1000);
    #1000;
    report(second - count_before === 32'd1 && second_base === second,
           $sformatf("corr count up by %0d and held count %0d after the next edge, expected 1 and %0d",
                     second - count_before, second_base, count_before + 1));

    // corr reset alone, released with the relock level low: the relocks
    // that follow load only after their own resets
    corr_forced = 1'b1;
    force corr_rst_n = 1'b0;
    #1000 release corr_rst_n;
    #10 corr_forced = 1'b0;
    #2000;
    report(corr_rst_n === 1'b1 && relock === 1'b0, "corr reset alone not released, or the relock level raised");

    // edges from the reset step to 0.4 us after the release, one mon_clk
    // period apart
    for (int step = 0; step < 30; step++)
      edge_trial(250.0 + 16.13 * step);

    report(edges_counted > 0 && edges_live > 0,
           $sformatf("edge trials: %0d counted and %0d live, expected both", edges_counted, edges_live));
    $display("edge trials: %0d counted by the monitor, %0d left to corr", edges_counted, edges_live);

    // boundaries from 80 ns before to 10 ns after the relock reset
    for (int step = 0; step < 30; step++) begin
      boundary_trial(5.0 + 3.0 * step);
      #1000;
    end
    report(boundary_checks > 20, $sformatf("only %0d boundaries placed before the relock reset", boundary_checks));
    $display("boundary trials: %0d at least one corr_clk cycle before the relock reset", boundary_checks);

    report(relock_loads > 60, $sformatf("only %0d loads after a relock reset", relock_loads));
    $display("reload rule: %0d loads, each once after a relock reset", relock_loads);

    report(source_mismatch == 0 && source_refused > 0,
           $sformatf("count source: %0d of %0d edges differ from the shadow, %0d steps refused",
                     source_mismatch, source_edges, source_refused));
    $display("count source: %0d corr_clk edges, %0d differ from the shadow, %0d steps refused",
             source_edges, source_mismatch, source_refused);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
