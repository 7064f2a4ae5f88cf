// ============================================================================
// align_timing.sv -- slots, PPS, flywheel, second count and timeline
// ============================================================================

module align_timing
  import irc_pkg::*;
#(
  parameter int DEGLITCH     = 8,
  parameter int WINDOW       = 4,
  parameter int DECIDE_SLOTS = 8,
  parameter int STREAMS      = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pps,
  input  logic [7:0]  coh_blocks,
  input  logic [9:0]  sec_intervals,
  input  logic        ref_lost,
  input  logic        second_load,
  input  logic [31:0] second_base,
  input  logic        pps_start_low,

  // slot timing for the streams
  output logic [1:0]  phase,
  output logic [11:0] slot,
  output logic [STREAMS-1:0] decide,
  output logic [STREAMS-1:0] decide_next,
  output logic [STREAMS-1:0] force_acquire,
  output logic [STREAMS-1:0] pps_present,
  output logic        second_start,
  output logic        running,

  output logic        strobe,
  output logic [31:0] strobe_slot,
  output timeline_t   timeline,

  output logic [31:0] second,
  output logic [2:0]  pps_state,

  output logic        status_update,
  output logic [15:0] status_flags,
  output logic [3:0]  status_pps_state,
  output logic [31:0] status_second
);

  // ---------------------------------------------------------------- constants
  localparam int          LOAD_SLOTS  = 8;
  localparam int          EDGE_LEAD   = BOUNDARY_OFFSET;
  localparam logic [25:0] WINDOW_LOW  = 26'(EDGE_LEAD - WINDOW);
  localparam logic [25:0] WINDOW_HIGH = 26'(EDGE_LEAD + WINDOW);

  typedef enum logic [1:0] {
    FORCE_ACQUIRE   = 2'd0,
    FORCE_MOVE      = 2'd1,
    FORCE_REFERENCE = 2'd2,
    FORCE_RECOVER   = 2'd3
  } force_t;

  // ---------------------------------------------------------------- local reset
  // Six copies of at most 64 flops each: slot and PPS control, flywheel,
  // period and output stage, timeline counters, per-second sums and
  // reported status. Registers that are loaded before anything reads them
  // take no reset. Their constants are applied with masks rather than
  // muxes, because synthesis would map a mux to a constant onto the flops'
  // set/reset input.
  logic [5:0] reset;

  reset_copy #(.COPIES(6)) local_reset (.clk, .reset_n(rst_n), .reset);

  // ---------------------------------------------------------------- slot count
  // The phase is kept one-hot as well, so every phase flag is a plain flop.
  logic [31:0] slot_count;
  logic        at_phase0, at_phase1, slot_end;

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) begin
      phase      <= '0;
      at_phase0  <= 1'b1;
      at_phase1  <= 1'b0;
      slot_end   <= 1'b0;
      slot_count <= '0;
    end else begin
      phase     <= slot_end ? 2'd0 : phase + 2'd1;
      at_phase0 <= slot_end;
      at_phase1 <= at_phase0;
      slot_end  <= at_phase1;
      if (slot_end) slot_count <= slot_count + 32'd1;
    end

  assign slot = slot_count[11:0];

  // ---------------------------------------------------------------- PPS deglitch
  // The synchronizer and the filtered level reset high, so the first edge
  // needs a real low level after reset. After a relock reset that the
  // monitor released on a low PPS, the level starts low in the first cycle
  // instead, so an edge that rises as soon as the filter runs is taken here.
  // The monitor counts every edge that rises before that (specification
  // 13.5).
  logic [1:0] pps_sync;
  logic [3:0] glitch_count;
  logic       pps_level, pps_edge, pps_flag, pps_now;
  logic       pps_first;

  wire glitch_done = glitch_count == 4'(DEGLITCH - 1);

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) begin
      pps_sync  <= '1;
      pps_level <= 1'b1;
      pps_edge  <= 1'b0;
      pps_first <= 1'b1;
    end else begin
      pps_sync  <= {pps_sync[0], pps};
      pps_edge  <= 1'b0;
      pps_first <= 1'b0;
      if (pps_first && pps_start_low) begin
        pps_level <= 1'b0;
      end else if (pps_sync[1] != pps_level && glitch_done) begin
        pps_level <= pps_sync[1];
        pps_edge  <= pps_sync[1];
      end
    end

  // The synchronizer and the level are equal in reset, which holds the
  // count at zero there.
  always_ff @(posedge clk)
    glitch_count <= (glitch_count + 4'd1) & {4{!(pps_sync[1] == pps_level || glitch_done)}};

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) begin
      pps_flag <= 1'b0;
      pps_now  <= 1'b0;
    end else if (slot_end) begin
      pps_flag <= 1'b0;
      pps_now  <= pps_flag | pps_edge;
    end else if (pps_edge) begin
      pps_flag <= 1'b1;
    end

  // ---------------------------------------------------------------- frame and period
  function automatic logic [7:0] clamp_blocks(logic [7:0] value);
    logic low, high;
    low  = value < 8'd8;
    high = value > 8'd200;
    return (value & {8{!low && !high}}) | (8'd8 & {8{low}}) | (8'd200 & {8{high}});
  endfunction

  function automatic logic [9:0] clamp_intervals(logic [9:0] value);
    logic low, high;
    low  = value < 10'd2;
    high = value > 10'd1000;
    return (value & {10{!low && !high}}) | (10'd2 & {10{low}}) | (10'd1000 & {10{high}});
  endfunction

  logic [25:0] period, period_low, period_high, multiplicand, product;
  logic [9:0]  multiplier;
  logic        multiplier_more, multiply_busy, enter_boundary;

  // frame_cfg is steady, so the clamp and the x200 product are registered.
  // The interval count takes a local register before its clamp, because it
  // comes from the host registers across the device.
  logic [7:0]  clamped_blocks;
  logic [9:0]  intervals_in, clamped_intervals;
  logic [15:0] blocks_x200;

  // The clamps are first read at a boundary or a second start, many slots
  // after the release.
  always_ff @(posedge clk) begin
    intervals_in      <= sec_intervals;
    clamped_blocks    <= clamp_blocks(coh_blocks);
    clamped_intervals <= clamp_intervals(intervals_in);
    blocks_x200       <= {1'b0, clamped_blocks, 7'd0} + {2'b0, clamped_blocks, 6'd0} +
                         {5'b0, clamped_blocks, 3'd0};
  end

  // P = 200 x COH_BLOCKS x SEC_INTERVALS by shift and add, at most 11 cycles
  always_ff @(posedge clk or posedge reset[2])
    if (reset[2]) begin
      period        <= 26'd40_000_000;
      period_low    <= 26'd39_999_999;
      period_high   <= 26'd40_000_001;
      multiply_busy <= 1'b0;
    end else if (slot_end && enter_boundary) begin
      multiply_busy <= 1'b1;
    end else if (multiply_busy && !multiplier_more) begin
      period        <= product;
      period_low    <= product - 26'd1;
      period_high   <= product + 26'd1;
      multiply_busy <= 1'b0;
    end

  // operands, used only while multiply_busy is set
  wire multiply_start = slot_end && enter_boundary;

  // multiplier_more is set while the multiplier is not zero. It is loaded
  // with the multiplier from the value that the multiplier takes, so the
  // step enable does not wait for a 10-bit test.
  always_ff @(posedge clk)
    if (multiply_start || (multiply_busy && multiplier_more)) begin
      multiplicand    <= ((multiplicand << 1) & {26{!multiply_start}}) |
                         ({10'd0, blocks_x200} & {26{multiply_start}});
      multiplier      <= ((multiplier >> 1) & {10{!multiply_start}}) |
                         (clamped_intervals & {10{multiply_start}});
      multiplier_more <= multiply_start ? (clamped_intervals != '0) : (multiplier[9:1] != '0);
      product         <= (product + (multiplicand & {26{multiplier[0]}})) & {26{!multiply_start}};
    end

  // ---------------------------------------------------------------- flywheel
  // The flywheel counts down to its next boundary. A PPS that sets a
  // boundary of its own starts a separate countdown of 32 slots. It cancels
  // the flywheel boundary only when it comes before the expected edge,
  // because a later one would leave the timeline running past the end of
  // its second with no boundary to start the next.
  //
  // While the reference is lost, and until the first PPS after it returns,
  // slots are counted on a free-running clock. An expected edge that passes
  // without a PPS then moves the flywheel boundary P/32 slots later, so a
  // late PPS still comes before it and cancels it.
  logic [25:0] to_boundary;
  logic        flywheel_valid, load_pending, acquired;
  logic [5:0]  force_count;
  logic        force_pending;
  force_t      force_kind;
  logic [2:0]  load_count;
  logic        pps_in_window, pps_outside_seen;
  logic        outside_valid;
  logic [26:0] outside_since;
  logic [2:0]  state;
  logic        ref_recover, relock_taken, deferred, run_on;
  logic [1:0]  window_gone;
  logic [25:0] defer_lead;
  logic [31:0] second_count;

  wire ref_mode = ref_lost || ref_recover;

  // compares for this slot, registered in phase 0
  logic flywheel_decide, flywheel_next, force_decide, force_next, flywheel_first;
  logic in_window, on_edge, before_edge, outside_near;
  logic next_refl_start, natural_end;

  // An age within a slot of P: P - 1 and P + 1 are kept beside P, so the
  // test is three equalities on registers. P is at least 3,200 and below
  // 2^26, so neither neighbour wraps.
  wire outside_at_period = (outside_since == {1'b0, period_low}) ||
                           (outside_since == {1'b0, period}) ||
                           (outside_since == {1'b0, period_high});

  // The age changes only at a slot end, so its saturation test is taken a
  // cycle ahead and the count enable is one LUT from registers.
  logic outside_counting;

  always_ff @(posedge clk)
    outside_counting <= outside_since != '1;

  // deferred countdown, from the expected edge to the next one, read only
  // on a flywheel edge
  always_ff @(posedge clk)
    defer_lead <= 26'(EDGE_LEAD - 1) + {5'd0, period[25:5]};

  // The phase-0 compares and the phase-1 classification are loaded at the
  // first two edges after the release, ahead of the first slot end.
  always_ff @(posedge clk)
    if (at_phase0) begin
      flywheel_decide <= flywheel_valid && (to_boundary == 26'(DECIDE_SLOTS));
      flywheel_next   <= flywheel_valid && (to_boundary == 26'd1);
      force_decide    <= force_pending && (force_count == 6'(DECIDE_SLOTS));
      flywheel_first  <= flywheel_valid && (to_boundary < 26'(DECIDE_SLOTS));
      force_next      <= force_pending && (force_count == 6'd1);
      in_window       <= flywheel_valid && (to_boundary >= WINDOW_LOW) &&
                         (to_boundary <= WINDOW_HIGH);
      on_edge         <= flywheel_valid && (to_boundary == 26'(EDGE_LEAD));
      before_edge     <= !flywheel_valid || (to_boundary > 26'(EDGE_LEAD));
      outside_near    <= outside_valid && outside_at_period;
    end

  // PPS of this slot, classified at the phase-1 edge
  logic   pps_force, pps_record_outside, pps_take_window;
  logic   pps_defer, pps_expire;
  force_t pps_force_kind;

  // In order of precedence: a PPS after the reference returned recovers, a
  // first PPS acquires, one during a reference loss is the boundary on its
  // edge and forced off it, then the window, a move after a second PPS off
  // the window, and otherwise the PPS is recorded as outside. The relock
  // still reports the loss from the release to the follow step, so a first
  // PPS there, which the filter started low can only take then, recovers
  // too (specification 13.5).
  logic pps_taken, class_recover, class_acquire, class_reference, class_normal;
  logic force_reference, force_move, relock_take;

  always_comb begin
    pps_taken       = pps_now && !force_pending;
    class_recover   = ref_recover && (!ref_lost || (pps_start_low && !acquired));
    class_acquire   = !class_recover && !acquired;
    class_reference = !class_recover && acquired && ref_lost;
    class_normal    = !class_recover && acquired && !ref_lost;
    force_reference = class_reference && !on_edge;
    force_move      = class_normal && !in_window && outside_near;
  end

  assign relock_take = pps_force && pps_force_kind == FORCE_RECOVER && ref_lost;

  always_ff @(posedge clk)
    if (at_phase1) begin
      pps_force          <= pps_taken && (class_recover || class_acquire || force_reference || force_move);
      pps_force_kind     <= force_t'({pps_taken && (class_recover || force_reference),
                                      pps_taken && (class_recover || force_move)});
      pps_take_window    <= pps_taken && ((class_reference && on_edge) || (class_normal && in_window));
      pps_record_outside <= pps_taken && class_normal && !in_window && !outside_near;
      pps_defer          <= ref_mode && on_edge && !deferred && !pps_now && !force_pending;
      pps_expire         <= on_edge && deferred;
    end

  // boundaries and decisions of this slot
  wire flywheel_cancel = pps_force && before_edge;
  wire flywheel_enter  = flywheel_next && !flywheel_cancel;
  wire force_enter     = force_next;
  assign enter_boundary = flywheel_enter || force_enter;

  // A flywheel decision is left to the pending PPS boundary. An edge that
  // forces a boundary in the decision slot sets force_pending only at the
  // slot end, so it counts as pending here. Otherwise the flywheel's
  // decision would clear the streams' markers before the forced one. The
  // streams apply a decision at the next phase-0 edge, so they get it
  // registered, each stream from kept registers of its own that the placer
  // can put beside it.
  wire force_held = force_pending || pps_force;
  wire decision   = force_decide || (flywheel_decide && !force_held);

  // A decision whose boundary comes before the reflected timeline has
  // started the second of the boundary before it belongs to the second after
  // the one running there, which is the second that ends 512 slots after
  // its boundary (section 14.2). decide_next marks it. That boundary before
  // it is either pending already or the flywheel's, still to come ahead of
  // a late PPS edge's forced boundary.
  logic pending_start, decide_later;

  assign decide_later = pending_start || (force_decide && flywheel_first);

  for (genvar n = 0; n < STREAMS; n++) begin : g_stream
    (* keep *)
    always_ff @(posedge clk or posedge reset[0])
      if (reset[0]) begin
        decide[n]        <= 1'b0;
        decide_next[n]   <= 1'b0;
        force_acquire[n] <= 1'b0;
        pps_present[n]   <= 1'b0;
      end else if (slot_end) begin
        decide[n]        <= decision;
        decide_next[n]   <= decision && decide_later;
        force_acquire[n] <= force_decide;
        pps_present[n]   <= force_decide || pps_in_window;
      end
  end

  logic [2:0] decided_state;
  logic       move_pending, move_held;

  assign move_pending = force_pending && force_kind == FORCE_MOVE;
  assign move_held    = move_pending || (pps_force && pps_force_kind == FORCE_MOVE);

  // an edge recorded in the decision slot counts for that decision
  always_comb begin
    if (ref_mode || (force_decide && force_kind == FORCE_RECOVER))
      decided_state = 3'(PPS_REFERENCE);
    else if (force_decide)
      decided_state = (force_kind == FORCE_MOVE) ? 3'(PPS_OUTSIDE) : 3'(PPS_LOCKED);
    else if (pps_in_window)
      decided_state = 3'(PPS_LOCKED);
    else if (pps_outside_seen || pps_record_outside || move_held)
      decided_state = 3'(PPS_OUTSIDE);
    else
      decided_state = 3'(PPS_FLYWHEEL);
  end

  // A flywheel boundary whose decision a move takes over still ends its
  // second without an edge in the window, and with one outside it.
  wire pps_missing_event = flywheel_decide && !pps_in_window && (!force_held || move_held);

  wire load_done = load_pending && load_count == 3'(LOAD_SLOTS - 1);

  // A count held through a relock is taken at the next slot end, long
  // before the first boundary after the release.
  logic base_pending;

  always_ff @(posedge clk or posedge reset[1])
    if (reset[1])         base_pending <= 1'b0;
    else if (second_load) base_pending <= 1'b1;
    else if (slot_end)    base_pending <= 1'b0;

  always_ff @(posedge clk or posedge reset[1])
    if (reset[1]) begin
      flywheel_valid   <= 1'b0;
      acquired         <= 1'b0;
      force_pending    <= 1'b0;
      load_pending     <= 1'b0;
      pps_in_window    <= 1'b0;
      pps_outside_seen <= 1'b0;
      outside_valid    <= 1'b0;
      state            <= 3'(PPS_FREE);
      ref_recover      <= 1'b0;
      relock_taken     <= 1'b0;
      window_gone      <= '0;
      deferred         <= 1'b0;
    end else if (slot_end) begin
      if (pps_defer) deferred <= 1'b1;

      if (pps_force) begin
        acquired      <= 1'b1;
        force_pending <= 1'b1;
        outside_valid <= 1'b0;
        if (pps_force_kind == FORCE_ACQUIRE || pps_force_kind == FORCE_RECOVER)
          ref_recover <= 1'b0;
      end

      if (flywheel_cancel) begin
        flywheel_valid <= 1'b0;
        load_pending   <= 1'b0;
        deferred       <= 1'b0;
      end else if (enter_boundary) begin
        flywheel_valid   <= 1'b0;
        deferred         <= 1'b0;
        load_pending     <= 1'b1;
        pps_in_window    <= 1'b0;
        pps_outside_seen <= 1'b0;
        if (force_enter) force_pending <= 1'b0;
      end else if (load_done) begin
        flywheel_valid <= 1'b1;
        load_pending   <= 1'b0;
      end

      if (pps_take_window) begin
        pps_in_window <= 1'b1;
        outside_valid <= 1'b0;
      end

      if (pps_record_outside) begin
        pps_outside_seen <= 1'b1;
        outside_valid    <= 1'b1;
      end

      // A recovery in the relock's window ends the loss for the flywheel.
      // The level that still reports it is ignored until it falls, or until
      // the window has been gone for two slot ends, after which a loss that
      // is still reported is a new one.
      window_gone <= {window_gone[0], !pps_start_low};

      if (relock_take)                      relock_taken <= 1'b1;
      else if (!ref_lost || &window_gone)   relock_taken <= 1'b0;

      if (ref_lost) begin
        state <= 3'(PPS_REFERENCE);
        if (!relock_take && !relock_taken) ref_recover <= 1'b1;
      end else if (decision) begin
        state <= decided_state;
      end
    end

  // ---------------------------------------------------------------- second count
  // A copy of the reset is sampled as a level and clears the count a cycle
  // later, never by its own assertion, so a boundary set at the last edge
  // before a relock reset is held for a full cycle and reaches every reader
  // of the count, the crossing's source among them. The reset clears the
  // slot end that enables every step at once, so the count holds until the
  // clear.
  logic count_reset, count_clear;

  reset_copy count_copy (.clk, .reset_n(rst_n), .reset(count_reset));

  initial begin
    count_clear  = 1'b1;
    second_count = '0;
  end

  always_ff @(posedge clk) begin
    count_clear <= count_reset;
    if (count_clear)
      second_count <= '0;
    else if (slot_end) begin
      if (!flywheel_cancel && enter_boundary) second_count <= second_count + 32'd1;
      if (base_pending)                       second_count <= second_base;
    end
  end

  // Flywheel values without a reset: the countdown is read only while
  // flywheel_valid is set and is loaded where that is set, the force count
  // and kind only while force_pending is set, the load count only while
  // load_pending is set, and the outside age only while outside_valid is
  // set.
  wire load_start = !flywheel_cancel && enter_boundary;
  wire load_step  = !flywheel_cancel && !enter_boundary && load_pending;

  always_ff @(posedge clk)
    if (slot_end) begin
      if (load_step && load_done)
        to_boundary <= period - 26'(LOAD_SLOTS);
      else
        to_boundary <= pps_defer ? defer_lead : to_boundary - 26'd1;

      force_count <= ((force_count - 6'd1) & {6{!pps_force}}) |
                     (6'(EDGE_LEAD - 1) & {6{pps_force}});
      if (pps_force)
        force_kind <= pps_force_kind;

      if (load_start || load_step)
        load_count <= (load_count + 3'd1) & {3{!load_start}};

      if (pps_record_outside || outside_counting)
        outside_since <= (outside_since & {27{!pps_record_outside}}) + 27'd1;
    end

  assign running   = acquired;
  assign second    = second_count;
  assign pps_state = state;

  // ---------------------------------------------------------------- reflected second start
  // Every boundary queues the start of its reflected second 512 slots
  // later. A forced boundary can follow a flywheel one by less than that,
  // so two starts can be in flight; entry 0 is the older one.
  logic [1:0]       refl_valid, refl_forced, shifted_valid;
  logic [1:0][9:0]  refl_count, refl_intervals;
  logic [1:0][7:0]  refl_blocks;
  logic [1:0][31:0] refl_tag;
  logic [31:0]      tag_current;
  logic             free_entry;

  always_comb begin
    shifted_valid = next_refl_start ? {1'b0, refl_valid[1]} : refl_valid;
    free_entry    = shifted_valid[0];
  end

  assign pending_start = refl_valid[0];

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0])                         refl_valid <= '0;
    else if (slot_end && enter_boundary)  refl_valid <= shifted_valid | (2'b01 << free_entry);
    else if (slot_end)                    refl_valid <= shifted_valid;

  // the entries' values are read only while their valid bit is set
  always_ff @(posedge clk)
    if (slot_end) begin
      refl_count[1] <= refl_count[1] - 10'd1;

      if (next_refl_start) begin
        refl_forced[0]    <= refl_forced[1];
        refl_count[0]     <= refl_count[1] - 10'd1;
        refl_intervals[0] <= refl_intervals[1];
        refl_blocks[0]    <= refl_blocks[1];
        refl_tag[0]       <= refl_tag[1];
      end else begin
        refl_count[0]     <= refl_count[0] - 10'd1;
      end

      if (enter_boundary) begin
        refl_forced[free_entry]    <= force_enter;
        refl_count[free_entry]     <= 10'(REFL_OFFSET);
        refl_intervals[free_entry] <= clamped_intervals;
        refl_blocks[free_entry]    <= clamped_blocks;
        refl_tag[free_entry]       <= second_count + 32'd1;
      end
    end

  // ---------------------------------------------------------------- timeline
  // The interval count has a spare bit for the intervals that a deferred
  // boundary adds, up to SEC_INTERVALS / 32 + 1 of them.
  logic [7:0]  tl_slot, tl_block, block_last;
  logic [10:0] tl_interval;
  logic [9:0]  interval_last;
  logic        tl_restart, tl_prepare;
  logic        start_from_boundary;
  logic [31:0] start_tag;

  always_ff @(posedge clk)
    if (at_phase0) begin
      next_refl_start <= refl_valid[0] && (refl_count[0] == 10'd1);
      natural_end     <= (tl_slot == 8'(BLOCK_SLOTS - 1)) && (tl_block == block_last) &&
                         (tl_interval == {1'b0, interval_last}) && !run_on;
    end

  // A deferred boundary keeps the reflected second running past its last
  // interval until the boundary's own start. The deferral comes 544 slots
  // before the natural end, ahead of the last block's first slot, where the
  // lag arrays take the block tags, so the closing block never carries
  // last_interval.
  always_ff @(posedge clk or posedge reset[0])
    if (reset[0])                         run_on <= 1'b0;
    else if (slot_end && pps_defer)       run_on <= 1'b1;
    else if (slot_end && next_refl_start) run_on <= 1'b0;

  wire new_second = next_refl_start || natural_end;

  // the start tag is read only with start_from_boundary
  always_ff @(posedge clk)
    if (slot_end) start_tag <= refl_tag[0];

  always_ff @(posedge clk or posedge reset[3])
    if (reset[3]) begin
      tl_slot             <= '0;
      tl_block            <= '0;
      tl_interval         <= '0;
      block_last          <= 8'd199;
      interval_last       <= 10'd999;
      tl_restart          <= 1'b0;
      tl_prepare          <= 1'b0;
      second_start        <= 1'b0;
      start_from_boundary <= 1'b0;
    end else if (slot_end) begin
      // a deferred flywheel boundary restarts the timeline, so it prepares too
      tl_prepare          <= pps_force || pps_expire;
      tl_restart          <= next_refl_start && (refl_forced[0] || !natural_end);
      second_start        <= new_second;
      start_from_boundary <= next_refl_start;

      if (new_second) begin
        tl_slot     <= '0;
        tl_block    <= '0;
        tl_interval <= '0;
        if (next_refl_start) begin
          block_last    <= refl_blocks[0] - 8'd1;
          interval_last <= refl_intervals[0] - 10'd1;
        end else if (!acquired) begin
          block_last    <= clamped_blocks - 8'd1;
          interval_last <= clamped_intervals - 10'd1;
        end
      end else if (tl_slot != 8'(BLOCK_SLOTS - 1)) begin
        tl_slot <= tl_slot + 8'd1;
      end else begin
        tl_slot <= '0;
        if (tl_block != block_last) begin
          tl_block <= tl_block + 8'd1;
        end else begin
          tl_block    <= '0;
          tl_interval <= tl_interval + 11'd1;
        end
      end
    end

  // ---------------------------------------------------------------- output stage
  // The streams' samples for slot A leave at the phase-0 edge of slot A+1,
  // so the timeline and slot count are staged once to meet them. The first
  // phase-0 edge after the release comes before the first slot end, so the
  // stage's strobe, restart and prepare and the slot count are reset and
  // the first timeline goes out without a strobe. Every unit reads the
  // other timeline fields only under its strobe, so they take no reset.
  // strobe_slot is read only with strobe.
  logic        stage_strobe, stage_restart, stage_prepare;
  logic [7:0]  stage_slot, stage_block;
  logic [9:0]  stage_interval;
  logic        stage_first_block, stage_last_block, stage_first_interval, stage_last_interval;
  logic [TAG_BITS-1:0] stage_tag;
  timeline_t   tl_stage;
  logic [31:0] slot_stage;

  always_ff @(posedge clk or posedge reset[2])
    if (reset[2]) begin
      stage_strobe  <= 1'b0;
      stage_restart <= 1'b0;
      stage_prepare <= 1'b0;
      slot_stage    <= '0;
    end else if (slot_end) begin
      stage_strobe  <= 1'b1;
      stage_restart <= tl_restart;
      stage_prepare <= tl_prepare;
      slot_stage    <= slot_count;
    end

  always_ff @(posedge clk)
    if (slot_end) begin
      stage_slot           <= tl_slot;
      stage_block          <= tl_block;
      stage_interval       <= tl_interval[9:0];
      stage_first_block    <= (tl_block == '0);
      stage_last_block     <= (tl_block == block_last);
      stage_first_interval <= (tl_interval == '0);
      stage_last_interval  <= (tl_interval == {1'b0, interval_last}) && !run_on;
    end

  // The slot staged here takes the tag that tag_current is given at the
  // same slot end, so the first slot of a second carries its own tag.
  always_ff @(posedge clk)
    if (slot_end) begin
      if (base_pending)                              stage_tag <= second_base[TAG_BITS-1:0];
      else if (second_start && start_from_boundary)  stage_tag <= start_tag[TAG_BITS-1:0];
      else                                           stage_tag <= tag_current[TAG_BITS-1:0];
    end

  assign tl_stage = {stage_strobe, stage_slot, stage_block, stage_interval, stage_first_block,
                     stage_last_block, stage_first_interval, stage_last_interval,
                     stage_restart, stage_tag, stage_prepare};

  logic timeline_strobe, timeline_restart, timeline_prepare;

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) begin
      strobe           <= 1'b0;
      timeline_strobe  <= 1'b0;
      timeline_restart <= 1'b0;
      timeline_prepare <= 1'b0;
    end else begin
      strobe           <= at_phase0;
      timeline_strobe  <= at_phase0 && stage_strobe;
      timeline_restart <= at_phase0 && stage_restart;
      timeline_prepare <= at_phase0 && stage_prepare;
    end

  timeline_t timeline_fields;

  always_ff @(posedge clk)
    if (at_phase0) begin
      strobe_slot     <= slot_stage;
      timeline_fields <= tl_stage;
    end

  always_comb begin
    timeline         = timeline_fields;
    timeline.strobe  = timeline_strobe;
    timeline.restart = timeline_restart;
    timeline.prepare = timeline_prepare;
  end

  // ---------------------------------------------------------------- per-second status
  logic [15:0] flags_acc, flags_now;
  logic [2:0]  second_state;

  always_comb begin
    flags_now                   = '0;
    flags_now[FLAG_REFERENCE]   = ref_lost;
    flags_now[FLAG_PPS_MISSING] = pps_missing_event && !decide_later;
  end

  // a decision for the second after the running one, held until it starts
  logic [15:0] flags_next;
  logic [2:0]  state_next;
  logic        state_next_valid;

  always_ff @(posedge clk or posedge reset[4])
    if (reset[4]) begin
      flags_next       <= '0;
      state_next_valid <= 1'b0;
    end else if (slot_end) begin
      if (decision && decide_later) begin
        flags_next[FLAG_PPS_MISSING] <= pps_missing_event;
        state_next_valid             <= 1'b1;
      end else if (second_start) begin
        flags_next       <= '0;
        state_next_valid <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (slot_end && decision && decide_later)
      state_next <= ref_lost ? 3'(PPS_REFERENCE) : decided_state;

  always_ff @(posedge clk or posedge reset[4])
    if (reset[4]) begin
      flags_acc    <= '0;
      second_state <= 3'(PPS_FREE);
      tag_current  <= '0;
    end else if (slot_end) begin
      if ((decision || (flywheel_decide && move_held)) && !decide_later)
        second_state <= ref_lost ? 3'(PPS_REFERENCE) : decided_state;

      if (second_start) begin
        if (start_from_boundary) tag_current <= start_tag;
        flags_acc <= flags_now | flags_next;
        if (state_next_valid) second_state <= state_next;
      end else begin
        flags_acc <= flags_acc | flags_now;
      end

      if (base_pending) tag_current <= second_base;
    end

  always_ff @(posedge clk or posedge reset[5])
    if (reset[5]) begin
      status_update    <= 1'b0;
      status_flags     <= '0;
      status_pps_state <= '0;
      status_second    <= '0;
    end else begin
      status_update <= slot_end && second_start;
      if (slot_end && second_start) begin
        status_flags     <= flags_acc;
        status_pps_state <= {1'b0, second_state};
        status_second    <= tag_current;
      end
    end

endmodule
