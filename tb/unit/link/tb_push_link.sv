// ============================================================================
// tb_push_link.sv -- handshake copy across two clocks, each reset alone
// ============================================================================

`timescale 1ns/1ps

module tb_push_link;

  localparam logic [15:0] RESET_VALUE = 16'hA5C3;

  int passed = 0;
  int failed = 0;

  task automatic report(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      if (failed <= 20) $display("FAIL %t %s", $realtime, what);
    end
  endtask

  // ---------------------------------------------------------------- two links
  // fast to slow (corr to ctrl) and slow to fast (ctrl to corr)
  logic        fast_clk = 1'b0, slow_clk = 1'b0;
  logic        fast_reset = 1'b1, slow_reset = 1'b1;
  logic [15:0] fast_data = 16'h1000, slow_data = 16'h2000;
  logic [15:0] to_slow, to_fast;

  always #4.167 fast_clk = !fast_clk;
  always #8.333 slow_clk = !slow_clk;

  push_link #(.WIDTH(16), .RESET_VALUE(RESET_VALUE)) down (
    .src_clk (fast_clk), .src_reset (fast_reset), .src_data (fast_data),
    .dst_clk (slow_clk), .dst_reset (slow_reset), .dst_data (to_slow));

  push_link #(.WIDTH(16), .RESET_VALUE(RESET_VALUE)) up (
    .src_clk (slow_clk), .src_reset (slow_reset), .src_data (slow_data),
    .dst_clk (fast_clk), .dst_reset (fast_reset), .dst_data (to_fast));

  // ---------------------------------------------------------------- sources
  // Each source walks through values that it records as offered; the
  // destination may only show the reset value or an offered one.
  bit offered_fast [65536];
  bit offered_slow [65536];
  bit fast_running = 1'b0, slow_running = 1'b0;

  initial begin
    offered_fast[fast_data] = 1'b1;
    offered_slow[slow_data] = 1'b1;
  end

  always @(posedge fast_clk) if (fast_running && $urandom_range(40) == 0) begin
    fast_data <= fast_data + 16'd1;
    offered_fast[fast_data + 16'd1] = 1'b1;
  end

  always @(posedge slow_clk) if (slow_running && $urandom_range(20) == 0) begin
    slow_data <= slow_data + 16'd1;
    offered_slow[slow_data + 16'd1] = 1'b1;
  end

  // ---------------------------------------------------------------- monitors
  always @(posedge slow_clk) if (!slow_reset) begin
    if (^to_slow === 1'bx) report(0, "to_slow unknown out of reset");
    else if (to_slow != RESET_VALUE && !offered_fast[to_slow])
      report(0, $sformatf("to_slow %h was never offered", to_slow));
  end

  always @(posedge fast_clk) if (!fast_reset) begin
    if (^to_fast === 1'bx) report(0, "to_fast unknown out of reset");
    else if (to_fast != RESET_VALUE && !offered_slow[to_fast])
      report(0, $sformatf("to_fast %h was never offered", to_fast));
  end

  // ---------------------------------------------------------------- reset races
  // Each copy releases its destination at a different time around a source
  // reset that lasts two source cycles only, so no value is ever sent and
  // every destination must keep its reset value.
  localparam int RACES = 24;

  logic [RACES-1:0] race_src_reset = '1, race_dst_reset = '1;
  logic [15:0]      race_out [RACES];

  for (genvar race = 0; race < RACES; race++) begin : g_race
    push_link #(.WIDTH(16), .RESET_VALUE(RESET_VALUE)) link (
      .src_clk (slow_clk), .src_reset (race_src_reset[race]), .src_data (slow_data),
      .dst_clk (fast_clk), .dst_reset (race_dst_reset[race]), .dst_data (race_out[race]));

    initial begin
      #(1000.0 + 2.083 * race) race_dst_reset[race] = 1'b0;
    end

    always @(posedge fast_clk) if (!race_dst_reset[race])
      report(race_out[race] === RESET_VALUE,
             $sformatf("race %0d: %h before any value was sent", race, race_out[race]));
  end

  initial begin
    #1020;
    @(posedge slow_clk) race_src_reset <= '0;
    repeat (2) @(posedge slow_clk);
    race_src_reset <= '1;
  end

  // ---------------------------------------------------------------- checks
  task automatic hold_sources;
    fast_running = 1'b0;
    slow_running = 1'b0;
    repeat (4) @(posedge slow_clk);
  endtask

  task automatic run_sources(input int cycles);
    fast_running = 1'b1;
    slow_running = 1'b1;
    repeat (cycles) @(posedge slow_clk);
    hold_sources();
  endtask

  // with both sources still, each destination shows its source within 40 slow cycles
  task automatic expect_settled(input string when);
    repeat (40) @(posedge slow_clk);
    report(to_slow === fast_data, $sformatf("%s: to_slow %h, source %h", when, to_slow, fast_data));
    report(to_fast === slow_data, $sformatf("%s: to_fast %h, source %h", when, to_fast, slow_data));
  endtask

  task automatic expect_reset_value(input logic [15:0] value, input string when);
    report(value === RESET_VALUE, $sformatf("%s: %h, reset value %h", when, value, RESET_VALUE));
  endtask

  initial begin
    // power-up: slow domain released first while the fast one stays in reset
    #200;
    @(posedge slow_clk) slow_reset <= 1'b0;
    repeat (60) begin
      @(posedge slow_clk);
      expect_reset_value(to_slow, "slow released, fast source in reset");
    end
    @(posedge fast_clk) fast_reset <= 1'b0;
    expect_settled("both released");

    // traffic
    run_sources(400);
    expect_settled("after traffic");

    // fast reset alone in mid-traffic
    fast_running = 1'b1;
    slow_running = 1'b1;
    repeat (50) @(posedge slow_clk);
    @(posedge fast_clk) fast_reset <= 1'b1;
    repeat (30) begin
      @(posedge fast_clk);
      expect_reset_value(to_fast, "fast in reset");
    end
    @(posedge fast_clk) fast_reset <= 1'b0;
    run_sources(300);
    expect_settled("after the fast reset");

    // slow reset alone in mid-traffic, held long enough for the fast side to settle
    fast_running = 1'b1;
    slow_running = 1'b1;
    repeat (50) @(posedge slow_clk);
    @(posedge slow_clk) slow_reset <= 1'b1;
    repeat (30) begin
      @(posedge slow_clk);
      expect_reset_value(to_slow, "slow in reset");
    end
    @(posedge slow_clk) slow_reset <= 1'b0;
    run_sources(300);
    expect_settled("after the slow reset");

    // both in reset, fast released first
    @(posedge slow_clk) begin slow_reset <= 1'b1; end
    @(posedge fast_clk) fast_reset <= 1'b1;
    repeat (10) @(posedge slow_clk);
    @(posedge fast_clk) fast_reset <= 1'b0;
    repeat (60) begin
      @(posedge fast_clk);
      expect_reset_value(to_fast, "fast released, slow source in reset");
    end
    @(posedge slow_clk) slow_reset <= 1'b0;
    expect_settled("both released again");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
