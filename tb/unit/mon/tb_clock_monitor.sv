// ============================================================================
// tb_clock_monitor.sv -- domain resets from configuration, four-state
// ============================================================================

`timescale 1ns/1ps

module tb_clock_monitor;

  logic mon_clk = 1'b0, fe_up_clk = 1'b0, fe_dn_clk = 1'b0, ref_10m = 1'b0;
  logic corr_clk = 1'b0, ctrl_clk = 1'b0, sram_clk = 1'b0;
  logic pll_a_lock = 1'b0, pll_b_lock = 1'b0;
  logic up_running = 1'b1;

  logic fe_up_rst_n, fe_dn_rst_n, corr_rst_n, ctrl_rst_n, sram_rst_n, qspi_rst_n;
  logic ref_lost, up_lost, dn_lost;
  logic up_present, dn_present, ref_present, pll_a_locked, pll_b_locked, corr_held, ctrl_held;
  logic following, counting, relock;

  always #8.065 mon_clk  = !mon_clk;
  always #12.5  fe_up_clk = up_running ? !fe_up_clk : fe_up_clk;
  always #12.5  fe_dn_clk = !fe_dn_clk;
  always #50.0  ref_10m  = !ref_10m;
  always #4.167 corr_clk = !corr_clk;
  always #8.333 ctrl_clk = !ctrl_clk;
  always #3.75  sram_clk = !sram_clk;

  clock_monitor dut (.*);

  int passed = 0;
  int failed = 0;

  task automatic report(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      if (failed <= 20) $display("FAIL %t %s", $realtime, what);
    end
  endtask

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

  // the whole sequence takes about 22 us
  initial begin
    #100000;
    $display("FAIL watchdog: the sequence did not finish within 100 us");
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

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
