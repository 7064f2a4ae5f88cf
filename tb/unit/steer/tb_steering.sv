// ============================================================================
// tb_steering.sv -- zero model after each corr reset, latch of a commit
// ============================================================================

`timescale 1ns/1ps

module tb_steering;

  import irc_pkg::*;

  localparam int COH       = 8;
  localparam int INTERVALS = 3;

  logic corr_clk = 1'b0, ctrl_clk = 1'b0;
  logic corr_rst_n = 1'b0;
  logic relatch = 1'b0;

  timeline_t   timeline;
  logic [3:0]  model_write = '0;
  logic [4:0]  model_addr  [TRACKS];
  logic [31:0] model_data  [TRACKS];
  logic [1:0]  commit_bank [TRACKS];
  logic [3:0]  commit_req = '0;
  logic [3:0]  commit_ack;
  steer_t      steer_next  [TRACKS];

  always #4.167 corr_clk = !corr_clk;
  always #8.333 ctrl_clk = !ctrl_clk;

  steering dut (.*);

  int passed = 0;
  int failed = 0;

  task automatic report(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      if (failed <= 20) $display("FAIL %t %s", $realtime, what);
    end
  endtask

  // ---------------------------------------------------------------- timeline
  // one strobe every third cycle, COH blocks an interval, INTERVALS a second
  int slot = 0, block = 0, interval = 0, phase = 0;
  bit running = 1'b0;

  always @(posedge corr_clk) begin
    timeline <= '0;
    if (running) begin
      phase <= (phase + 1) % 3;
      if (phase == 2) begin
        timeline.strobe         <= 1'b1;
        timeline.slot           <= 8'(slot);
        timeline.block          <= 8'(block);
        timeline.interval       <= 10'(interval);
        timeline.first_block    <= block == 0;
        timeline.last_block     <= block == COH - 1;
        timeline.first_interval <= interval == 0;
        timeline.last_interval  <= interval == INTERVALS - 1;
        if (slot < 199) slot <= slot + 1;
        else begin
          slot <= 0;
          if (block < COH - 1) block <= block + 1;
          else begin
            block    <= 0;
            interval <= (interval + 1) % INTERVALS;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- host
  // delay 1000.25 samples, so the window is 990 with a lead of 10
  logic [31:0] model [8];

  task automatic commit(input int track, input logic [1:0] bank);
    for (int index = 0; index < 8; index++) begin
      @(posedge ctrl_clk);
      model_write[track] <= 1'b1;
      model_addr[track]  <= {bank, 3'(index)};
      model_data[track]  <= model[index];
    end
    @(posedge ctrl_clk);
    model_write[track] <= 1'b0;
    commit_bank[track] <= bank;
    commit_req[track]  <= !commit_req[track];
  endtask

  // ---------------------------------------------------------------- checks
  task automatic expect_result(input int window, input int doppler, input int number, input string when);
    steer_t value;
    for (int track = 0; track < TRACKS; track++) begin
      value = steer_next[track];
      report(value.window === 18'(window) && value.doppler === 32'(doppler) && value.seq_num === 16'(number),
             $sformatf("%s: track %0d window %0d doppler %0d sequence %0d, expected %0d %0d %0d", when, track,
                       value.window, value.doppler, value.seq_num, window, doppler, number));
    end
  endtask

  // returns whether the interval start was a latch slot
  task automatic wait_interval_start(output bit latch);
    do @(posedge corr_clk); while (!(timeline.strobe && timeline.slot == 0 && timeline.block == 0));
    latch = timeline.last_interval;
    repeat (20) @(posedge corr_clk);
  endtask

  task automatic wait_latch;
    do @(posedge corr_clk);
    while (!(timeline.strobe && timeline.slot == 0 && timeline.block == 0 && timeline.last_interval));
    repeat (20) @(posedge corr_clk);
  endtask

  bit latch;

  // the whole sequence takes about 90 us
  initial begin
    #1000000;
    $display("FAIL watchdog: the sequence did not finish within 1 ms");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  initial begin
    model[0] = 32'd65552384;
    model[1] = 32'h0007_0000;
    model[2] = 32'd0;
    model[3] = 32'd0;
    model[4] = 32'd0;
    model[5] = 32'd26844;
    model[6] = 32'd0;
    model[7] = 32'd10;
    for (int track = 0; track < TRACKS; track++) begin
      model_addr[track]  = '0;
      model_data[track]  = '0;
      commit_bank[track] = 2'd0;
    end

    // configuration: the zero model as soon as the first pass ends
    repeat (5) @(posedge corr_clk);
    corr_rst_n <= 1'b1;
    repeat (20) @(posedge corr_clk);
    expect_result(0, 0, 0, "after configuration");
    running = 1'b1;
    wait_interval_start(latch);
    expect_result(0, 0, 0, "first interval, no commit");

    // a commit is latched at the last interval's first slot
    for (int track = 0; track < TRACKS; track++) commit(track, 2'd1);
    wait (commit_ack === commit_req);
    wait_latch();
    expect_result(990, 26844, 7, "after the latch");
    wait_interval_start(latch);
    expect_result(990, 26844, 7, "the interval after the latch");

    // corr reset in mid-run: the zero model again, then the committed one without the host
    @(posedge corr_clk) corr_rst_n <= 1'b0;
    repeat (3) @(posedge corr_clk);
    corr_rst_n <= 1'b1;
    repeat (20) @(posedge corr_clk);
    expect_result(0, 0, 0, "after a corr reset");
    wait_interval_start(latch);
    if (!latch) expect_result(0, 0, 0, "interval after a corr reset");
    wait_latch();
    expect_result(990, 26844, 7, "latch after a corr reset");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
