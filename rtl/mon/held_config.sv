// ============================================================================
// held_config.sv -- frame registers and second count held on mon_clk
// ============================================================================

module held_config
  import irc_pkg::*;
#(
  parameter int RECENT_CYCLES = 96,
  parameter int OPEN_CYCLES   = 64,
  parameter int LOAD_DELAY    = 7,
  parameter int PPS_CYCLES    = 8
) (
  // ---------------------------------------------------------------- monitor domain
  input  logic        mon_clk,
  input  logic        pps,
  input  logic        following,
  input  logic        counting,
  input  logic        relock_counting,
  input  logic        relock,
  input  logic        release_low,
  output logic        pps_taken,
  output logic        pps_settled,
  output logic        pps_low,

  // ---------------------------------------------------------------- ctrl domain
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,
  input  logic        frame_write,
  input  logic [73:0] frame_raw,
  output logic        reload,
  output logic [73:0] held_raw,

  // ---------------------------------------------------------------- corr domain
  input  logic        corr_clk,
  input  logic        corr_rst_n,
  input  logic [31:0] second,
  output frame_cfg_t  frame_cfg,
  output logic        relock_corr,
  output logic        second_load,
  output logic [31:0] second_base,
  output logic        pps_start_low
);

  // The raw frame word is {COH_BLOCKS, SEC_INTERVALS, post-shift, pre-shift}.
  localparam logic [73:0] RAW_RESET   = {32'd200, 32'd1000, 5'd10, 5'd6};
  localparam frame_cfg_t  FRAME_RESET = {8'd200, 10'd1000, 5'd6, 5'd10};

  // ---------------------------------------------------------------- reset copies
  (* keep *) logic ctrl_reset;
  (* keep *) logic corr_reset;

  (* keep *)
  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n)
    if (!ctrl_rst_n) ctrl_reset <= 1'b1;
    else             ctrl_reset <= 1'b0;

  (* keep *)
  always_ff @(posedge corr_clk or negedge corr_rst_n)
    if (!corr_rst_n) corr_reset <= 1'b1;
    else             corr_reset <= 1'b0;

  // ==========================================================================
  // Frame registers
  // ==========================================================================

  // ---------------------------------------------------------------- ctrl side of the forward
  // One transfer per served write, never a repeated copy, so the reset
  // values of a ctrl reset alone never reach the held copy. The toggle and
  // the data are kept through a ctrl reset, so a transfer in flight ends.
  logic        forward_req;
  logic        forward_ack;
  logic [1:0]  forward_ack_sync;
  logic        forward_wait;
  logic [73:0] forward_data;
  logic        forward_send;

  initial begin
    forward_req      = 1'b0;
    forward_ack_sync = '0;
    forward_data     = RAW_RESET;
  end

  assign forward_send = forward_wait && forward_req == forward_ack_sync[1];

  always_ff @(posedge ctrl_clk) begin
    forward_ack_sync <= {forward_ack_sync[0], forward_ack};
    if (forward_send) begin
      forward_req  <= !forward_req;
      forward_data <= frame_raw;
    end
  end

  // A write during a send is sent again after the acknowledge.
  always_ff @(posedge ctrl_clk or posedge ctrl_reset)
    if (ctrl_reset)        forward_wait <= 1'b0;
    else if (frame_write)  forward_wait <= 1'b1;
    else if (forward_send) forward_wait <= 1'b0;

  // ---------------------------------------------------------------- held copy
  // Transfers are taken while PLL A is trusted, that is outside a loss and
  // for OPEN_CYCLES after one begins, which covers a write served just
  // before the ctrl domain saw it. Later ones could only come from a ctrl
  // domain on a clock out of range, so they are acknowledged and dropped.
  localparam int OPEN_BITS = $clog2(OPEN_CYCLES + 1);

  logic [1:0]           forward_sync;
  logic [OPEN_BITS-1:0] open_count;
  logic                 taking;
  logic [73:0]          held;

  initial begin
    forward_sync = '0;
    forward_ack  = 1'b0;
    open_count   = '0;
    held         = RAW_RESET;
  end

  assign taking = !counting || open_count != OPEN_BITS'(OPEN_CYCLES);

  always_ff @(posedge mon_clk) begin
    forward_sync <= {forward_sync[0], forward_req};

    if (!counting)                                    open_count <= '0;
    else if (open_count != OPEN_BITS'(OPEN_CYCLES))   open_count <= open_count + 1'b1;

    if (forward_sync[1] != forward_ack) begin
      forward_ack <= forward_sync[1];
      if (taking) held <= forward_data;
    end
  end

  // ---------------------------------------------------------------- applied values for corr
  frame_cfg_t applied;

  initial applied = FRAME_RESET;

  always_ff @(posedge mon_clk) begin
    applied.pre_shift  <= held[4:0];
    applied.post_shift <= held[9:5];

    if (held[73:42] < 32'd8)        applied.coh_blocks <= 8'd8;
    else if (held[73:42] > 32'd200) applied.coh_blocks <= 8'd200;
    else                            applied.coh_blocks <= held[49:42];

    if (held[41:10] < 32'd2)          applied.sec_intervals <= 10'd2;
    else if (held[41:10] > 32'd1000)  applied.sec_intervals <= 10'd1000;
    else                              applied.sec_intervals <= held[19:10];
  end

  // The corr copy keeps its value through a corr reset, so the frame in
  // use never falls back to the reset values while the held copy differs.
  push_link #(.WIDTH($bits(frame_cfg_t)), .RESET_VALUE(FRAME_RESET), .KEEP_DATA(1'b1)) frame_link (
    .src_clk   (mon_clk),
    .src_reset (1'b0),
    .src_data  (applied),
    .dst_clk   (corr_clk),
    .dst_reset (corr_reset),
    .dst_data  (frame_cfg)
  );

  // ---------------------------------------------------------------- refresh of ctrl
  // The ctrl domain refuses writes while the relock level is up and takes
  // the held values when it falls, so every write served before it has
  // reached the held copy by then.
  logic [1:0] reload_sync;

  initial begin
    reload_sync = '0;
    held_raw    = RAW_RESET;
  end

  always_ff @(posedge ctrl_clk) begin
    reload_sync <= {reload_sync[0], relock};
    held_raw    <= held;
  end

  assign reload = reload_sync[1];

  // ==========================================================================
  // Second count
  // ==========================================================================

  // ---------------------------------------------------------------- copy of the corr count
  // The link's source is never reset and sends a count that keeps its value
  // through the relock reset, so a boundary that corr set before that reset
  // still reaches the copy. The corr count holds for a cycle after the
  // reset asserts, so the source sees every boundary set before it. While
  // the relock level is up the source takes only forward steps of up to
  // three and the reloaded count, so the cleared count is refused.
  logic [1:0]  relock_sync;
  logic        loaded;
  logic [31:0] second_source;
  logic [31:0] source_next [1:3];
  logic [31:0] second_copy;

  initial begin
    relock_sync    = '0;
    second_source  = '0;
    source_next[1] = 32'd1;
    source_next[2] = 32'd2;
    source_next[3] = 32'd3;
  end

  // A forward step of one to three is found by equality with the source
  // plus one, two and three, kept beside it. A step of zero loads the
  // value the source holds, so leaving it out changes nothing.
  wire source_load = !relock_sync[1] ||
                     (second == source_next[1]) || (second == source_next[2]) ||
                     (second == source_next[3]) || (loaded && second == second_base);

  always_ff @(posedge corr_clk)
    if (source_load) begin
      second_source  <= second;
      source_next[1] <= second + 32'd1;
      source_next[2] <= second + 32'd2;
      source_next[3] <= second + 32'd3;
    end

  push_link #(.WIDTH(32)) second_link (
    .src_clk   (corr_clk),
    .src_reset (1'b0),
    .src_data  (second_source),
    .dst_clk   (mon_clk),
    .dst_reset (1'b0),
    .dst_data  (second_copy)
  );

  // ---------------------------------------------------------------- PPS on mon_clk
  // A rising edge is taken after PPS_CYCLES low samples and then
  // PPS_CYCLES high ones. Seven periods at the oscillator's fast end
  // (90 ns) are longer than the corr deglitch with corr_clk 20% slow
  // (80 ns), so every edge taken here is one that corr takes too, and a
  // ringing edge counts once. An edge that only corr takes reaches the copy
  // as a boundary that no edge accounts for, and is counted as such.
  localparam int RUN_BITS = $clog2(PPS_CYCLES + 1);

  logic [1:0]          pps_sync;
  logic [RUN_BITS-1:0] low_run, high_run;
  logic                pps_armed;
  logic                pps_rise;

  initial begin
    pps_sync  = '1;
    low_run   = '0;
    high_run  = '0;
    pps_armed = 1'b0;
  end

  assign pps_rise    = pps_armed && high_run == RUN_BITS'(PPS_CYCLES - 1) && pps_sync[1];
  assign pps_taken   = pps_rise;
  assign pps_low     = low_run == RUN_BITS'(PPS_CYCLES);
  assign pps_settled = pps_low || high_run == RUN_BITS'(PPS_CYCLES);

  always_ff @(posedge mon_clk) begin
    pps_sync <= {pps_sync[0], pps};

    if (pps_sync[1]) begin
      low_run <= '0;
      if (high_run != RUN_BITS'(PPS_CYCLES)) high_run <= high_run + 1'b1;
      if (pps_rise)                          pps_armed <= 1'b0;
    end else begin
      high_run <= '0;
      if (low_run != RUN_BITS'(PPS_CYCLES)) low_run <= low_run + 1'b1;
      if (low_run == RUN_BITS'(PPS_CYCLES - 1)) pps_armed <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- held count
  // While following, the count is the corr count. An edge taken in the last
  // RECENT_CYCLES whose boundary has not yet reached the copy is added at
  // the loss. From then until the relock freezes the count, every edge adds
  // one, and so does every boundary of the corr count that no edge accounts
  // for, which the flywheel set without a PPS edge. The first boundary after
  // an edge is taken as that edge's own. Two boundaries can come one slot
  // apart and reach the copy as one step, so steps of 1 to 3 are counted,
  // and larger ones (a corr reset or reload) are not. Steps are counted a
  // cycle late to keep the subtraction off the adder's path, and the one
  // counted in the cycle after the loss is dropped, because the count taken
  // at the loss already holds it. Once the reset step has ended, the copy
  // moves only by the reload, so a reset step restarted after that counts
  // edges alone.
  localparam int RECENT_BITS = $clog2(RECENT_CYCLES + 1);

  logic [RECENT_BITS-1:0] recent;
  logic [31:0]            count_at_edge;
  logic                   was_following;
  logic [31:0]            held_second;
  logic                   edge_unseen;
  logic [31:0]            copy_last;
  logic [31:0]            copy_step;
  logic [1:0]             step_boundaries;
  logic                   entering;
  logic                   steps_closed;
  logic [1:0]             boundaries;
  logic [2:0]             seconds_added;
  logic                   edge_owed;

  initial begin
    recent          = '0;
    was_following   = 1'b1;
    held_second     = '0;
    copy_last       = '0;
    step_boundaries = '0;
    entering        = 1'b0;
    steps_closed    = 1'b0;
    edge_owed       = 1'b0;
  end

  // The count stays open through the relock's arm and reset steps, until
  // the monitor decides the release.
  logic count_open;

  assign count_open    = counting || relock_counting;
  assign edge_unseen   = recent != '0 && second_copy == count_at_edge;
  assign copy_step     = second_copy - copy_last;
  assign boundaries    = entering || steps_closed ? 2'd0 : step_boundaries;
  assign seconds_added = 3'(boundaries) + 3'(pps_rise) - 3'(edge_owed && boundaries != 2'd0);

  always_ff @(posedge mon_clk) begin
    was_following   <= following;
    copy_last       <= second_copy;
    step_boundaries <= copy_step[31:2] == '0 ? copy_step[1:0] : 2'd0;
    entering        <= was_following && counting;

    if (following || counting) steps_closed <= 1'b0;
    else if (!count_open)      steps_closed <= 1'b1;

    if (following && pps_rise) begin
      recent        <= RECENT_BITS'(RECENT_CYCLES);
      count_at_edge <= second_copy;
    end else if (recent != '0) begin
      recent <= recent - 1'b1;
    end

    // edge whose boundary has not yet reached the copy
    if (!count_open)             edge_owed <= 1'b0;
    else if (was_following)      edge_owed <= edge_unseen || pps_rise;
    else if (pps_rise)           edge_owed <= 1'b1;
    else if (boundaries != 2'd0) edge_owed <= 1'b0;

    if (following)
      held_second <= second_copy;
    else if (was_following && counting)
      held_second <= second_copy + 32'(edge_unseen) + 32'(pps_rise);
    else if (count_open)
      held_second <= held_second + 32'(seconds_added);
  end

  // ---------------------------------------------------------------- reload into corr
  // After the relock reset, corr waits LOAD_DELAY cycles for its units to
  // leave reset, then takes the held count once. A reset released with the
  // relock level low (power-up among them) marks the count loaded as soon
  // as the level is seen low, so the level's rise ahead of the next relock
  // reset never loads the held count, which lags the corr count by the
  // crossing, over a boundary that the source has not yet sent.
  localparam int DELAY_BITS = $clog2(LOAD_DELAY + 1);

  logic [1:0]            low_sync;
  logic [DELAY_BITS-1:0] load_count;

  initial low_sync = '0;

  always_ff @(posedge corr_clk) begin
    relock_sync <= {relock_sync[0], relock};
    low_sync    <= {low_sync[0], release_low};
    second_base <= held_second;
  end

  assign relock_corr   = relock_sync[1];
  assign pps_start_low = relock_sync[1] && low_sync[1];

  always_ff @(posedge corr_clk or posedge corr_reset)
    if (corr_reset) begin
      load_count  <= '0;
      loaded      <= 1'b0;
      second_load <= 1'b0;
    end else begin
      second_load <= 1'b0;
      if (load_count != DELAY_BITS'(LOAD_DELAY)) begin
        load_count <= load_count + 1'b1;
      end else if (relock_sync[1] && !loaded) begin
        loaded      <= 1'b1;
        second_load <= 1'b1;
      end

      if (!relock_sync[1]) loaded <= 1'b1;
    end

endmodule
