// ============================================================================
// tb_dsp_fifo.sv -- lag sums into the track DSP's rotator launches
// ============================================================================

`timescale 1ns/1ps

module tb_dsp_fifo;

  import irc_pkg::*;

  localparam int BLOCKS = 10;

  logic corr_clk = 1'b0, ctrl_clk = 1'b0;
  logic corr_rst_n = 1'b0, hold_rst_n = 1'b0, ctrl_rst_n = 1'b0;
  logic relock = 1'b0;
  logic [1:0] direct_second = 2'd0;

  frame_cfg_t    frame_cfg;
  lagsum_t       lagsum;
  align_status_t align_status;
  path_status_t  path_status;
  logic [31:0]   map_data;

  always #4.167 corr_clk = !corr_clk;
  always #8.333 ctrl_clk = !ctrl_clk;

  track_dsp #(.TRACK(0), .LAGS(LAGS)) dut (
    .corr_clk, .corr_rst_n, .hold_rst_n, .ctrl_clk, .ctrl_rst_n,
    .frame_cfg, .lagsum, .align_status, .path_status,
    .status_update (1'b0), .path_update (1'b0),
    .relock, .direct_second,
    .map_rd (1'b0), .map_addr (12'd0), .map_data);

  int passed = 0;
  int failed = 0;

  task automatic report(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      if (failed <= 20) $display("FAIL %t %s", $realtime, what);
    end
  endtask

  // ---------------------------------------------------------------- launches
  // Every lag sum must reach the rotator lanes once, in order, with its lag
  // and value: one launch is the cycle with bin 0.
  logic [39:0] sent     [$];
  int          launched = 0;

  always @(posedge corr_clk) if (dut.launch_valid === 1'b1 && dut.launch_bin === 2'd0) begin
    if (sent.size() == 0) report(0, $sformatf("launch of lag %0d with no lag sum waiting", dut.launch_lag));
    else begin
      logic [39:0] expected;
      expected = sent.pop_front();
      report({dut.launch_lag, dut.launch_i, dut.launch_q} === expected,
             $sformatf("launch %0d: lag %0d i %0d q %0d, expected lag %0d i %0d q %0d", launched,
                       dut.launch_lag, dut.launch_i, dut.launch_q, expected[39:32],
                       $signed(expected[31:16]), $signed(expected[15:0])));
    end
    launched++;
  end

  always @(posedge corr_clk) if (corr_rst_n && (^dut.launch_valid === 1'bx))
    report(0, "launch_valid unknown out of reset");

  // ---------------------------------------------------------------- lag sums
  // One block of 128 lag sums every 600 cycles, one sum every fourth cycle
  // in a lag order that changes with the block.
  initial begin
    frame_cfg               = '0;
    frame_cfg.coh_blocks    = 8'd8;
    frame_cfg.sec_intervals = 10'd2;
    align_status        = '0;
    align_status.second = 32'd5;
    path_status         = '0;
    lagsum              = '0;
    repeat (10) @(posedge corr_clk);
    corr_rst_n <= 1'b1;
    hold_rst_n <= 1'b1;
    ctrl_rst_n <= 1'b1;
    repeat (50) @(posedge corr_clk);

    for (int block = 0; block < BLOCKS; block++) begin
      for (int index = 0; index < LAGS; index++) begin
        logic [7:0] lag;
        lag = 8'((index * 37 + block * 11) % LAGS);
        @(posedge corr_clk);
        lagsum <= '0;
        lagsum.valid          <= 1'b1;
        lagsum.lag            <= lag;
        lagsum.i              <= 16'(block * 1000 + lag * 7 - 500);
        lagsum.q              <= 16'(-(block * 300) + lag * 13);
        lagsum.block          <= 8'(block % 8);
        lagsum.interval       <= 10'(block / 8);
        lagsum.first_block    <= (block % 8) == 0;
        lagsum.last_block     <= (block % 8) == 7;
        lagsum.first_interval <= (block / 8) == 0;
        lagsum.last_interval  <= (block / 8) == 1;
        lagsum.tag            <= TAG_BITS'(6);
        lagsum.steer.window   <= 18'd100;
        lagsum.steer.doppler  <= 32'sd26844;
        lagsum.steer.seq_num  <= 16'd1;
        sent.push_back({lag, 16'(block * 1000 + lag * 7 - 500), 16'(-(block * 300) + lag * 13)});
        @(posedge corr_clk);
        lagsum.valid <= 1'b0;
        repeat (2) @(posedge corr_clk);
      end
      repeat (600 - 4 * LAGS) @(posedge corr_clk);
    end

    repeat (1000) @(posedge corr_clk);
    report(sent.size() == 0, $sformatf("%0d lag sums never launched", sent.size()));
    report(launched == BLOCKS * LAGS, $sformatf("%0d launches for %0d lag sums", launched, BLOCKS * LAGS));

    relock_close();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // ---------------------------------------------------------------- relock close
  // The stream stops in the second's last interval while interval 0's pass
  // runs. The second (tag 6, after status tag 5) has been ended on the
  // direct timeline (count 3), so the relock level must queue one close,
  // and the map must be swapped in through the relock reset of the input
  // side with its own tag, PPS state 4, REFERENCE and PARTIAL.
  int closes = 0;

  always @(posedge corr_clk) if (dut.relock_close === 1'b1) closes++;

  task automatic relock_close();
    logic        shown;
    logic [31:0] word [3];
    int          wait_cycles;

    shown         = dut.u_power.host_sel;
    direct_second <= 2'd3;
    report(dut.u_power.pass_busy != 2'b00, "no pass running when the relock level rises");
    @(posedge corr_clk) relock <= 1'b1;
    repeat (8) @(posedge corr_clk);
    corr_rst_n <= 1'b0;
    repeat (16) @(posedge corr_clk);
    corr_rst_n <= 1'b1;
    repeat (64) @(posedge corr_clk);
    relock <= 1'b0;

    wait_cycles = 0;
    while (dut.u_power.host_sel === shown && wait_cycles < 6000) begin
      @(posedge corr_clk);
      wait_cycles++;
    end
    repeat (2) @(posedge corr_clk);
    for (int w = 0; w < 3; w++) word[w] = dut.u_power.header_store[{dut.u_power.host_sel, 4'(w)}];

    report(closes == 1, $sformatf("%0d relock closes, expected 1", closes));
    report(dut.u_power.host_sel !== shown, "map closed by the relock never swapped in");
    report(word[0] == 32'd6, $sformatf("header word 0 %0d, expected tag 6", word[0]));
    report(word[1][23:20] == PPS_REFERENCE, $sformatf("PPS state %0d, expected 4", word[1][23:20]));
    report(word[2][FLAG_REFERENCE] && word[2][FLAG_PARTIAL] && word[2][FLAG_ANY],
           $sformatf("header word 2 %h, expected REFERENCE and PARTIAL", word[2]));
  endtask

endmodule
