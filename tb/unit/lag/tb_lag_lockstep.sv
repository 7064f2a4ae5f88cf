// ============================================================================
// tb_lag_lockstep.sv -- lag correlator RTL, netlist and block sums
// ============================================================================

`timescale 1ns/1ps

module tb_lag_lockstep #(
  parameter int LAGS = 128
);
  import irc_pkg::*;

  // ---------------------------------------------------------------- frame and plan
  localparam int COH_BLOCKS    = 8;
  localparam int SEC_INTERVALS = 2;
  localparam int CELLS         = (LAGS + 2) / 3;
  localparam int READS         = 3 * CELLS;
  localparam int READ_DELAY    = 19;
  localparam int BOUND         = 25600;

  // Edges after the strobe of slot 199 that bound the cells' dump and the
  // buffer writes, and the last read
  localparam int WRITE_FIRST   = 6;
  localparam int WRITE_LAST    = 9 + 3 * (CELLS - 1) + 8;
  localparam int READ_LAST     = READ_DELAY + 4 * (READS - 1);

  // Slot 0 of the first whole block is slot 50 of the plan.
  localparam int FIRST_BLOCK   = 50;
  localparam int RESTART_MID   = FIRST_BLOCK + 6 * BLOCK_SLOTS + 117;
  localparam int RESTART_LATE  = RESTART_MID + 5 * BLOCK_SLOTS + 199;
  localparam int RESTART_EDGE  = RESTART_LATE + 4 * BLOCK_SLOTS;
  localparam int EXTREME_FIRST = RESTART_EDGE + 2 * BLOCK_SLOTS;
  localparam int EXTREMES      = 4;
  localparam int RESET_LONG    = EXTREME_FIRST + 9 * BLOCK_SLOTS;
  localparam int RESET_SHORT   = RESET_LONG + 3 * BLOCK_SLOTS + 90;
  localparam int RESET_WRITE   = RESET_LONG + 5 * BLOCK_SLOTS + 23;
  localparam int READ_CUT      = (READ_DELAY + 4 * (READS - 6)) / 3;
  localparam int RESET_READ    = RESET_LONG + 8 * BLOCK_SLOTS + READ_CUT - 1;
  // The plan ends at slot 198 of the block after the last one read, so
  // strobes keep their cadence until the last readout ends.
  localparam int SLOTS         = RESET_LONG + 11 * BLOCK_SLOTS - 1;
  localparam int CYCLES        = 3 * SLOTS;
  localparam int PREPARE_LEAD  = 520;

  // ---------------------------------------------------------------- devices
  logic      corr_clk   = 1'b0;
  logic      corr_rst_n = 1'b1;
  timeline_t timeline   = '0;
  sample_t   refl       = '0;
  sample_t   line       = '0;
  steer_t    steer      = '0;
  lagsum_t   rtl_sum, net_sum;

  lag_correlator #(.LAGS(LAGS)) u_rtl (
    .corr_clk   (corr_clk),
    .corr_rst_n (corr_rst_n),
    .timeline   (timeline),
    .refl       (refl),
    .line       (line),
    .steer      (steer),
    .lagsum     (rtl_sum)
  );

  lag_correlator_netlist u_netlist (
    .corr_clk   (corr_clk),
    .corr_rst_n (corr_rst_n),
    .timeline   (timeline),
    .refl       (refl),
    .line       (line),
    .steer      (steer),
    .lagsum     (net_sum)
  );

  // ---------------------------------------------------------------- random source
  // A local xorshift keeps the stimulus the same in every simulator.
  logic [31:0] seed = 32'h2545_F491;

  function automatic logic [31:0] draw();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic sample_t random_sample();
    logic [31:0] bits;
    sample_t     sample;
    bits = draw();
    sample = '0;
    if (bits[2:0] != 3'd0) begin
      sample.valid = 1'b1;
      sample.i     = bits[11:8];
      sample.q     = bits[15:12];
    end
    return sample;
  endfunction

  function automatic steer_t random_steer();
    steer_t value;
    value.window  = 18'(draw() % 160001);
    value.doppler = draw();
    value.seq_num = draw() >> 16;
    return value;
  endfunction

  function automatic sample_t constant_sample(input int i, input int q);
    sample_t sample;
    sample.valid = 1'b1;
    sample.i     = 4'(i);
    sample.q     = 4'(q);
    return sample;
  endfunction

  // ---------------------------------------------------------------- plan
  timeline_t plan_timeline [SLOTS];
  steer_t    plan_steer    [SLOTS];
  sample_t   plan_refl     [SLOTS];
  sample_t   plan_line     [SLOTS];
  int        reset_from [$];
  int        reset_to   [$];

  function automatic bit is_restart(input int position);
    return position == RESTART_MID || position == RESTART_LATE || position == RESTART_EDGE;
  endfunction

  task automatic build_plan();
    int     slot, block, interval, second;
    steer_t current;
    sample_t refl_pattern [EXTREMES];
    sample_t line_pattern [EXTREMES];

    slot     = 150;
    block    = 5;
    interval = 1;
    second   = 6;
    current  = random_steer();

    for (int position = 0; position < SLOTS; position++) begin
      timeline_t tag;
      if (is_restart(position)) begin
        slot     = 0;
        block    = 0;
        interval = 0;
        second++;
      end
      if (slot == 0 && block == 0) current = random_steer();

      tag                = '0;
      tag.strobe         = 1'b1;
      tag.slot           = 8'(slot);
      tag.block          = 8'(block);
      tag.interval       = 10'(interval);
      tag.first_block    = block == 0;
      tag.last_block     = block == COH_BLOCKS - 1;
      tag.first_interval = interval == 0;
      tag.last_interval  = interval == SEC_INTERVALS - 1;
      tag.restart        = is_restart(position);
      tag.tag            = TAG_BITS'(second);
      tag.prepare        = is_restart(position + PREPARE_LEAD);

      plan_timeline[position] = tag;
      plan_steer[position]    = current;
      plan_refl[position]     = random_sample();
      plan_line[position]     = random_sample();

      slot++;
      if (slot == BLOCK_SLOTS) begin
        slot = 0;
        block++;
        if (block == COH_BLOCKS) begin
          block = 0;
          interval = (interval + 1) % SEC_INTERVALS;
          if (interval == 0) second++;
        end
      end
    end

    // Extreme constant blocks, every second block. The line holds each
    // pattern from LAGS slots before its block to the block's end, so every
    // lag sees the pattern alone. The reflected samples of the block after
    // the first are all invalid.
    refl_pattern[0] = constant_sample(-8, -8);  line_pattern[0] = constant_sample(-8, -8);
    refl_pattern[1] = constant_sample(-8, -8);  line_pattern[1] = constant_sample(-8,  7);
    refl_pattern[2] = constant_sample(-8,  7);  line_pattern[2] = constant_sample(-8, -8);
    refl_pattern[3] = constant_sample(-8, -8);  line_pattern[3] = constant_sample( 7,  7);

    for (int index = 0; index < EXTREMES; index++) begin
      int start;
      start = EXTREME_FIRST + 2 * index * BLOCK_SLOTS;
      for (int position = start; position < start + BLOCK_SLOTS; position++)
        plan_refl[position] = refl_pattern[index];
      for (int position = start - LAGS; position < start + BLOCK_SLOTS; position++)
        plan_line[position] = line_pattern[index];
    end
    for (int position = EXTREME_FIRST + BLOCK_SLOTS; position < EXTREME_FIRST + 2 * BLOCK_SLOTS; position++)
      plan_refl[position] = '0;

    // Resets in cycles, low from the first to before the second. Each
    // releases onto a strobe, the long one onto the first slot of a block.
    // The last two start on a strobe and one cycle before a strobe, 72
    // cycles into the dump and five reads before the readout ends.
    reset_from.push_back(0);                            reset_to.push_back(9);
    reset_from.push_back(3 * (RESET_LONG - 40) + 1);    reset_to.push_back(3 * RESET_LONG);
    reset_from.push_back(3 * RESET_SHORT + 1);          reset_to.push_back(3 * RESET_SHORT + 3);
    reset_from.push_back(3 * RESET_WRITE);              reset_to.push_back(3 * RESET_WRITE + 3);
    reset_from.push_back(3 * RESET_READ + 2);           reset_to.push_back(3 * RESET_READ + 6);
  endtask

  function automatic bit in_reset(input int cycle);
    foreach (reset_from[index])
      if (cycle >= reset_from[index] && cycle < reset_to[index]) return 1'b1;
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------- reference sums
  // Accepted slots since the start, with the line as the array sees it.
  sample_t     seen_refl [SLOTS];
  sample_t     seen_line [SLOTS];
  int          seen_count;
  int          line_base;
  bit          block_open;
  int          block_start;
  lagsum_t     block_tags;

  // Expected reads by the edge that registers them
  localparam int MAX_BLOCKS = 64;
  localparam int MAX_RESETS = 8;
  localparam int WRITE_CASE = 3;
  localparam int READ_CASE  = 4;

  bit          expected_here  [CYCLES];
  lagsum_t     expected_value [CYCLES];
  int          expected_block [CYCLES];
  int          blocks;
  int          overrun;
  int          block_reads   [MAX_BLOCKS];
  int          block_matched [2][MAX_BLOCKS];
  int          lag_order     [READS];

  // Per reset: the edge and number of the last block closed before it, the
  // block whose reads it cancelled and the first block to start after it
  int          last_close;
  int          pending_reset;
  int          reset_close [MAX_RESETS];
  int          reset_last  [MAX_RESETS];
  int          reset_cut   [MAX_RESETS];
  int          reset_next  [MAX_RESETS];

  function automatic void build_order();
    for (int round = 0; round < 3; round++)
      for (int cell_index = 0; cell_index < CELLS; cell_index++)
        lag_order[round * CELLS + cell_index] = 3 * cell_index + 2 - round;
  endfunction

  // Returns {real, imaginary}
  function automatic logic [63:0] block_sum(input int first, input int last, input int lag);
    int real_part, imag_part;
    real_part = 0;
    imag_part = 0;
    for (int position = first; position <= last; position++) begin
      sample_t r, x;
      r = seen_refl[position];
      x = (position - lag >= line_base) ? seen_line[position - lag] : '0;
      real_part += $signed(r.i) * $signed(x.i) + $signed(r.q) * $signed(x.q);
      imag_part += $signed(r.q) * $signed(x.i) - $signed(r.i) * $signed(x.q);
    end
    return {real_part, imag_part};
  endfunction

  function automatic void accept(input int position, input int cycle);
    timeline_t tag;
    tag = plan_timeline[position];
    seen_refl[seen_count] = plan_refl[position];
    seen_line[seen_count] = plan_line[position];

    if (tag.slot == 8'd0) begin
      if (pending_reset >= 0) reset_next[pending_reset] = blocks;
      pending_reset             = -1;
      block_open                = 1'b1;
      block_start               = seen_count;
      block_tags                = '0;
      block_tags.valid          = 1'b1;
      block_tags.block          = tag.block;
      block_tags.interval       = tag.interval;
      block_tags.first_block    = tag.first_block;
      block_tags.last_block     = tag.last_block;
      block_tags.first_interval = tag.first_interval;
      block_tags.last_interval  = tag.last_interval;
      block_tags.restart        = tag.restart;
      block_tags.tag            = tag.tag;
      block_tags.steer          = plan_steer[position];
    end

    if (tag.slot == 8'(BLOCK_SLOTS - 1) && block_open && blocks < MAX_BLOCKS) begin
      for (int read = 0; read < READS; read++) begin
        lagsum_t value;
        int      real_part, imag_part, edge_index;
        if (lag_order[read] < LAGS) begin
          {real_part, imag_part} = block_sum(block_start, seen_count, lag_order[read]);
          value       = block_tags;
          value.lag   = 8'(lag_order[read]);
          value.i     = 16'(real_part);
          value.q     = 16'(imag_part);
          edge_index  = cycle + READ_DELAY + 4 * read;
          if (edge_index < CYCLES) begin
            expected_here[edge_index]  = 1'b1;
            expected_value[edge_index] = value;
            expected_block[edge_index] = blocks;
            block_reads[blocks]++;
          end else begin
            overrun++;
          end
        end
      end
      last_close = cycle;
      blocks++;
    end

    seen_count++;
  endfunction

  // A reset clears the line and the open block, and cuts the readout.
  function automatic void reset_model(input int cycle);
    int index;
    index = 0;
    foreach (reset_from[number])
      if (reset_from[number] == cycle) index = number;
    reset_close[index] = last_close;
    reset_last[index]  = blocks - 1;
    pending_reset      = index;

    line_base  = seen_count;
    block_open = 1'b0;
    for (int edge_index = cycle; edge_index < CYCLES; edge_index++)
      if (expected_here[edge_index]) begin
        if (reset_cut[index] < 0) reset_cut[index] = expected_block[edge_index];
        block_reads[expected_block[edge_index]]--;
        expected_here[edge_index] = 1'b0;
      end
  endfunction

  // The reset starts within the window after the last close, cuts that
  // block's readout, and the next block is complete on both sides.
  function automatic bit reset_case_held(input int index, input int first, input int last);
    int offset, cut, next;
    offset = reset_from[index] - reset_close[index];
    cut    = reset_cut[index];
    next   = reset_next[index];
    return offset >= first && offset <= last &&
           cut >= 0 && cut == reset_last[index] &&
           block_reads[cut] > 0 && block_reads[cut] < LAGS &&
           next >= 0 && next < blocks && block_reads[next] == LAGS &&
           block_matched[0][next] == LAGS && block_matched[1][next] == LAGS;
  endfunction

  // ---------------------------------------------------------------- checks
  localparam int LOCKSTEP  = 0;
  localparam int RTL_SUMS  = 1;
  localparam int NET_SUMS  = 2;
  localparam int RTL_BLOCK = 3;
  localparam int NET_BLOCK = 4;
  localparam int COVERAGE  = 5;
  localparam int GROUPS    = 6;
  localparam int SHOWN     = 12;

  string group_name [GROUPS] = '{"lockstep cycles", "rtl lag sums", "netlist lag sums",
                                 "rtl blocks", "netlist blocks", "coverage points"};
  int    passed [GROUPS];
  int    failed [GROUPS];

  function automatic void tally(input int group, input bit ok, input string message);
    if (ok) begin
      passed[group]++;
    end else begin
      failed[group]++;
      if (failed[group] <= SHOWN) $display("FAIL %s: %s", group_name[group], message);
    end
  endfunction

  function automatic string describe(input lagsum_t value);
    return $sformatf("valid %b lag %0d I %0d Q %0d block %0d interval %0d flags %b%b%b%b%b tag %0d steer %h",
                     value.valid, value.lag, $signed(value.i), $signed(value.q), value.block,
                     value.interval, value.first_block, value.last_block, value.first_interval,
                     value.last_interval, value.restart, value.tag, value.steer);
  endfunction

  function automatic string differences(input lagsum_t a, input lagsum_t b);
    string fields;
    fields = "";
    if (a.valid !== b.valid)           fields = {fields, " valid"};
    if (a.lag !== b.lag)               fields = {fields, " lag"};
    if (a.i !== b.i)                   fields = {fields, " I"};
    if (a.q !== b.q)                   fields = {fields, " Q"};
    if (a.block !== b.block || a.interval !== b.interval) fields = {fields, " counters"};
    if ({a.first_block, a.last_block, a.first_interval, a.last_interval, a.restart} !==
        {b.first_block, b.last_block, b.first_interval, b.last_interval, b.restart})
      fields = {fields, " flags"};
    if (a.tag !== b.tag)               fields = {fields, " tag"};
    if (a.steer !== b.steer)           fields = {fields, " steer"};
    if ($isunknown(a) || $isunknown(b)) fields = {fields, " unknown"};
    return fields;
  endfunction

  // Coverage of the extremes and the special blocks
  bit seen_real_max [2][LAGS];
  bit seen_imag_max [2], seen_imag_min [2], seen_real_min [2];

  // The output fields other than valid have no reset, so they are compared
  // only while valid is set.
  function automatic bit outputs_match();
    if ($isunknown(rtl_sum.valid) || rtl_sum.valid !== net_sum.valid) return 1'b0;
    return !rtl_sum.valid || (rtl_sum === net_sum && !$isunknown(rtl_sum));
  endfunction

  function automatic void check_cycle(input int cycle);
    tally(LOCKSTEP, outputs_match(),
          $sformatf("cycle %0d:%s\n  rtl     %s\n  netlist %s", cycle,
                    differences(rtl_sum, net_sum), describe(rtl_sum), describe(net_sum)));

    for (int side = 0; side < 2; side++) begin
      int      group;
      lagsum_t got;
      group = side == 0 ? RTL_SUMS : NET_SUMS;
      got   = side == 0 ? rtl_sum : net_sum;
      if (expected_here[cycle]) begin
        lagsum_t want;
        bit      ok;
        want = expected_value[cycle];
        ok   = got === want;
        tally(group, ok, $sformatf("cycle %0d block %0d:%s\n  got  %s\n  want %s", cycle,
                                   expected_block[cycle], differences(got, want),
                                   describe(got), describe(want)));
        if (ok) begin
          block_matched[side][expected_block[cycle]]++;
          if ($signed(want.i) == BOUND)   seen_real_max[side][want.lag] = 1'b1;
          if ($signed(want.i) == -22400)  seen_real_min[side] = 1'b1;
          if ($signed(want.q) == 24000)   seen_imag_max[side] = 1'b1;
          if ($signed(want.q) == -24000)  seen_imag_min[side] = 1'b1;
        end
      end else if (got.valid !== 1'b0) begin
        tally(group, 1'b0, $sformatf("cycle %0d: unexpected output %s", cycle,
                                     describe(got)));
      end
    end

    expected_here[cycle] = 1'b0;
  endfunction

  // ---------------------------------------------------------------- run
  int long_reset_block;

  initial begin
    int cut_blocks;

    // Seed zero would stall the xorshift
    void'($value$plusargs("seed=%h", seed));
    if (seed == 32'd0) $fatal(1, "lockstep: seed must be nonzero");
    $display("seed %h", seed);

    build_plan();
    build_order();
    seen_count       = 0;
    blocks           = 0;
    overrun          = 0;
    line_base        = 0;
    block_open       = 1'b0;
    long_reset_block = -1;
    last_close       = -1;
    pending_reset    = -1;
    for (int index = 0; index < MAX_RESETS; index++) begin
      reset_close[index] = -1;
      reset_last[index]  = -1;
      reset_cut[index]   = -1;
      reset_next[index]  = -1;
    end

    #1 corr_rst_n = 1'b0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      int  position;
      bit  reset_now;

      // Outputs of the previous edge first
      if (cycle > 0) check_cycle(cycle - 1);

      reset_now = in_reset(cycle);
      if (reset_now && corr_rst_n) reset_model(cycle);
      corr_rst_n = !reset_now;

      // Inputs for this edge. Between strobes and after the plan every
      // input is noise.
      position = cycle / 3;
      if (cycle % 3 == 0 && position < SLOTS) begin
        timeline = plan_timeline[position];
        refl     = plan_refl[position];
        line     = plan_line[position];
        steer    = plan_steer[position];
        if (!reset_now) begin
          if (timeline.slot == 8'd0 && in_reset(cycle - 1))
            long_reset_block = blocks;
          accept(position, cycle);
        end
      end else begin
        timeline        = timeline_t'($bits(timeline_t)'({draw(), draw()}));
        timeline.strobe = 1'b0;
        refl            = sample_t'(9'(draw()));
        line            = sample_t'(9'(draw()));
        steer           = steer_t'(66'({draw(), draw(), draw()}));
      end

      #4 corr_clk = 1'b1;
      #4 corr_clk = 1'b0;
    end
    check_cycle(CYCLES - 1);

    // Reads owed beyond the end are missing
    tally(COVERAGE, overrun == 0, $sformatf("%0d reads fall beyond the end of the run", overrun));

    // Blocks complete on both sides
    for (int block = 0; block < blocks; block++)
      if (block_reads[block] > 0)
        for (int side = 0; side < 2; side++)
          tally(side == 0 ? RTL_BLOCK : NET_BLOCK,
                block_matched[side][block] == block_reads[block],
                $sformatf("block %0d: %0d of %0d lag sums correct", block,
                          block_matched[side][block], block_reads[block]));

    // Coverage points
    for (int side = 0; side < 2; side++) begin
      string name;
      bit    every_lag;
      name = side == 0 ? "rtl" : "netlist";
      every_lag = 1'b1;
      for (int lag = 0; lag < LAGS; lag++) every_lag &= seen_real_max[side][lag];
      tally(COVERAGE, every_lag,
            $sformatf("%s: I = +%0d not reached on every lag", name, BOUND));
      tally(COVERAGE, seen_real_min[side], $sformatf("%s: I = -22400 not reached", name));
      tally(COVERAGE, seen_imag_max[side], $sformatf("%s: Q = +24000 not reached", name));
      tally(COVERAGE, seen_imag_min[side], $sformatf("%s: Q = -24000 not reached", name));
      tally(COVERAGE, long_reset_block >= 0 && long_reset_block < blocks &&
                      block_reads[long_reset_block] == LAGS &&
                      block_matched[side][long_reset_block] == LAGS,
            $sformatf("%s: block started in the first cycle after a reset not complete", name));
    end
    tally(COVERAGE, blocks >= 30, $sformatf("only %0d blocks closed", blocks));

    // Every mid-traffic reset falls inside a readout
    cut_blocks = 0;
    for (int block = 0; block < blocks; block++)
      if (block_reads[block] > 0 && block_reads[block] < LAGS) cut_blocks++;
    tally(COVERAGE, cut_blocks == reset_from.size() - 1,
          $sformatf("%0d readouts cut by a reset, not %0d", cut_blocks, reset_from.size() - 1));

    // Resets in the dump and in the read window
    tally(COVERAGE, reset_case_held(WRITE_CASE, WRITE_FIRST, WRITE_LAST),
          $sformatf("reset at e + %0d: dump not cut, or block %0d after it not complete",
                    reset_from[WRITE_CASE] - reset_close[WRITE_CASE], reset_next[WRITE_CASE]));
    tally(COVERAGE, reset_case_held(READ_CASE, WRITE_LAST + 1, READ_LAST),
          $sformatf("reset at e + %0d: readout not cut, or block %0d after it not complete",
                    reset_from[READ_CASE] - reset_close[READ_CASE], reset_next[READ_CASE]));

    // Summary
    begin
      int total_passed, total_failed;
      total_passed = 0;
      total_failed = 0;
      for (int group = 0; group < GROUPS; group++) begin
        $display("%8d passed %6d failed  %s", passed[group], failed[group], group_name[group]);
        total_passed += passed[group];
        total_failed += failed[group];
        if (passed[group] + failed[group] == 0) begin
          $display("FAIL %s: nothing checked", group_name[group]);
          total_failed++;
        end
      end
      $display("%0d passed, %0d failed", total_passed, total_failed);
      if (total_failed != 0) $fatal(1, "lockstep: failures");
    end
    $finish;
  end

endmodule
