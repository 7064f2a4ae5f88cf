// ============================================================================
// align_stream.sv -- FIFO read side and mapping of one front end
// ============================================================================

module align_stream
  import irc_pkg::*;
#(
  parameter int TARGET_DELAY = 0,
  parameter int CLOCK_FLAG   = FLAG_UP_CLOCK,
  parameter int DECIDE_LEAD  = 8
) (
  input  logic          clk,
  input  logic          rst_n,

  // slot timing
  input  logic [1:0]    phase,
  input  logic [11:0]   slot,
  input  logic          decide,
  input  logic          decide_next,
  input  logic          force_acquire,
  input  logic          pps_present,
  input  logic          second_start,
  input  logic          running,

  // front end
  input  logic          lost,
  // The front end's reset is also sampled here as a level, to learn that
  // its domain is in reset.
  /* verilator lint_off SYNCASYNCNET */
  input  logic          fe_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [11:0]   wr_gray,
  input  logic          mark_toggle,
  input  logic [31:0]   mark_stamp,

  // FIFO read port
  output logic [10:0]   rd_addr,
  input  logic [35:0]   rd_data,

  output sample_t [3:0] samples,
  output logic          realign,
  output logic          locked,

  output logic [15:0]   status_flags,
  output logic [1:0]    status_deviation,
  output logic [7:0]    status_deviation_count,
  output logic [31:0]   status_interval
);

  // ---------------------------------------------------------------- constants
  // A marker is taken for a decision if it was reported within the last
  // MARK_WINDOW slots. A second report within REPLACE_AGE slots of the
  // first is edge ringing and is ignored, so the earliest edge wins.
  localparam int          MARK_WINDOW = 48;
  localparam int          REPLACE_AGE = 16;
  localparam logic [11:0] FRESH_LIMIT = 12'd64;
  localparam logic [11:0] FILL_LIMIT  = 12'd2040;
  localparam logic [10:0] TARGET_LEAD = 11'(DECIDE_LEAD - 1 + TARGET_DELAY);
  localparam logic [11:0] TARGET_SLOT = 12'(DECIDE_LEAD + TARGET_DELAY);

  typedef enum logic [1:0] {
    UNLOCKED = 2'd0,
    PENDING  = 2'd1,
    LOCKED   = 2'd2
  } mode_t;

  // ---------------------------------------------------------------- local reset
  // Control state on copy 0, per-second sums on copy 1, reported status on
  // copy 2. Data registers take no reset: each is written before any state
  // that reads it leaves its reset value.
  logic [2:0] reset;

  reset_copy #(.COPIES(3)) local_reset (.clk, .reset_n(rst_n), .reset);

  // phase flags decoded a cycle ahead, so each is a plain flop
  logic at_phase0, at_phase1, slot_end;

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) begin
      at_phase0 <= 1'b1;
      at_phase1 <= 1'b0;
      slot_end  <= 1'b0;
    end else begin
      at_phase0 <= (phase == 2'd2);
      at_phase1 <= (phase == 2'd0);
      slot_end  <= (phase == 2'd1);
    end

  // ---------------------------------------------------------------- front-end status
  logic [1:0] fe_ready;

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) fe_ready <= '0;
    else          fe_ready <= {fe_ready[0], fe_rst_n};

  wire fault = lost | ~fe_ready[1];

  // ---------------------------------------------------------------- write pointer
  // Loaded every cycle, and first read at the phase-0 edge after the
  // release, so the synchronizer runs without a reset.
  logic [11:0] gray_meta, gray_sync, write_ptr;

  always_ff @(posedge clk) begin
    gray_meta <= wr_gray;
    gray_sync <= gray_meta;
    for (int b = 0; b < 12; b++)
      write_ptr[b] <= ^(gray_sync >> b);
  end

  // ---------------------------------------------------------------- marker reports
  // The report is held stable in the fe domain from one marker to the
  // next, so it is caught straight into the candidate registers once the
  // toggle has been synchronized. A candidate moves to the pending marker
  // only at phase 0, so the pending marker is steady for the rest of the
  // slot.
  logic [2:0]  toggle_sync;
  logic        cand_valid, cand_checked, cand_fresh;
  logic [31:0] cand_stamp;
  logic        pend_valid;
  logic [31:0] pend_stamp;
  logic [5:0]  pend_age;

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) toggle_sync <= '0;
    else          toggle_sync <= {toggle_sync[1:0], mark_toggle};

  wire mark_event = toggle_sync[2] ^ toggle_sync[1];

  // Freshness is checked in the cycle after the catch. Only cand_valid is
  // reset, because every catch that sets it also clears cand_checked.
  always_ff @(posedge clk or posedge reset[0])
    if (reset[0])                              cand_valid <= 1'b0;
    else if (mark_event)                       cand_valid <= 1'b1;
    else if (fault)                            cand_valid <= 1'b0;
    else if (!(cand_valid && !cand_checked) && at_phase0) cand_valid <= 1'b0;

  wire cand_check = !mark_event && !fault && cand_valid && !cand_checked;

  always_ff @(posedge clk) begin
    cand_checked <= !mark_event && (cand_checked || (!fault && cand_valid));
    if (mark_event)
      cand_stamp <= mark_stamp;
    if (cand_check)
      cand_fresh <= (write_ptr - cand_stamp[11:0]) <= FRESH_LIMIT;
  end

  wire cand_take = cand_valid && cand_checked && cand_fresh &&
                   (!pend_valid || pend_age > 6'(REPLACE_AGE));

  // The pending stamp and age are read only while pend_valid is set, and
  // every take that sets it loads them.
  always_ff @(posedge clk or posedge reset[0])
    if (reset[0])                     pend_valid <= 1'b0;
    else if (fault)                   pend_valid <= 1'b0;
    else if (at_phase0 && cand_take)  pend_valid <= 1'b1;
    else if (at_phase0 && decide)     pend_valid <= 1'b0;

  wire pend_load = !fault && at_phase0 && cand_take;

  always_ff @(posedge clk) begin
    if (pend_load)
      pend_stamp <= cand_stamp;
    if (pend_load || (!fault && slot_end && pend_age != '1))
      pend_age <= (pend_age + 6'd1) & {6{!pend_load}};
  end

  // ---------------------------------------------------------------- mapping state
  mode_t       mode;
  logic        provisional, have_old;
  logic [11:0] offset, target_index, fill_nominal, return_ptr;
  logic [10:0] target_count;
  logic        fill_known, fault_seen, return_wait;

  // ---------------------------------------------------------------- read pipeline
  // phase 0 edge: read address and the boundary decision of the slot
  // before; phase 1 edge: memory read and range checks; phase 2 edge: data
  // and delivery update
  logic [11:0] read_index, write_snapshot, deviation_base, return_lead;
  logic        target_read, target_zero, in_range, before_target, write_moved;
  logic        marker_ok, dev_zero, dev_small;
  logic [1:0]  dev_low;
  logic [12:0] provisional_diff;
  logic [35:0] lanes;
  logic        realign_q, check_marker;

  wire at_target = (mode == PENDING) && (target_count == '0);

  // The phase-0 and phase-1 stages are loaded at the first two edges after
  // the release, ahead of the first slot end that reads them.
  always_ff @(posedge clk)
    if (at_phase0) begin
      read_index     <= at_target ? target_index : slot - offset;
      target_read    <= at_target;
      write_snapshot <= write_ptr;
      deviation_base <= offset - slot - TARGET_SLOT;
      return_lead    <= write_ptr - return_ptr;
    end

  assign rd_addr = read_index[10:0];

  wire [11:0] fill      = write_snapshot - read_index;
  wire [11:0] to_target = target_index - read_index;

  // the marker lands at slot pend_index + offset under the held mapping
  wire [11:0] pend_index = pend_stamp[11:0];
  wire [11:0] dev_sum    = pend_index + deviation_base;

  always_ff @(posedge clk)
    if (at_phase1) begin
      target_zero      <= (target_count == '0);
      in_range         <= (fill != '0) && (fill <= FILL_LIMIT);
      before_target    <= !to_target[11] && (to_target != '0);
      write_moved      <= write_snapshot != return_ptr;
      marker_ok        <= pend_valid && (pend_age <= 6'(MARK_WINDOW));
      dev_zero         <= (dev_sum == 12'h000);
      dev_small        <= (dev_sum == 12'h000) || (dev_sum == 12'hFFF) || (dev_sum == 12'h001);
      dev_low          <= dev_sum[1:0];
      // fill_nominal - return_lead - 1, the lead of a provisional target
      provisional_diff <= {1'b0, fill_nominal} + {1'b1, ~return_lead};
    end

  wire provisional_ok = !provisional_diff[12] && (provisional_diff != '0);

  // the lanes' marker bits are checked at the slot after a marker target
  wire marker_bad = check_marker && !(lanes[8] && lanes[17] && lanes[26] && lanes[35]);

  // ---------------------------------------------------------------- delivery update
  mode_t       mode_n;
  logic        provisional_n, have_old_n, fill_known_n, fault_seen_n, return_wait_n;
  logic [11:0] offset_n, target_index_n, fill_nominal_n, return_ptr_n;
  logic [10:0] target_count_n;
  logic        deliver, realign_n, check_marker_n;

  always_comb begin
    mode_n         = mode;
    provisional_n  = provisional;
    have_old_n     = have_old;
    offset_n       = offset;
    target_index_n = target_index;
    target_count_n = target_count;
    fill_nominal_n = fill_nominal;
    fill_known_n   = fill_known;
    fault_seen_n   = fault_seen;
    return_wait_n  = return_wait;
    return_ptr_n   = return_ptr;
    deliver        = 1'b0;
    realign_n      = 1'b0;
    check_marker_n = 1'b0;

    if (fault) begin
      mode_n        = UNLOCKED;
      provisional_n = 1'b0;
      have_old_n    = 1'b0;
      fault_seen_n  = 1'b1;
      return_wait_n = 1'b0;
    end else begin
      if (fault_seen) begin
        fault_seen_n  = 1'b0;
        return_wait_n = fill_known && running;
        return_ptr_n  = write_snapshot;
      end

      case (mode)
        LOCKED: begin
          if (in_range && !marker_bad) begin
            deliver = 1'b1;
          end else begin
            mode_n        = UNLOCKED;
            provisional_n = 1'b0;
          end
        end

        PENDING: begin
          if (target_read && target_zero) begin
            if (in_range) begin
              deliver        = 1'b1;
              mode_n         = LOCKED;
              offset_n       = slot - target_index;
              realign_n      = 1'b1;
              check_marker_n = !provisional;
              if (!provisional) begin
                fill_nominal_n = write_snapshot - target_index;
                fill_known_n   = 1'b1;
              end
            end else begin
              mode_n        = UNLOCKED;
              provisional_n = 1'b0;
            end
            have_old_n = 1'b0;
          end else begin
            if (!target_zero)
              target_count_n = target_count - 11'd1;
            if (have_old && !target_read && in_range && before_target)
              deliver = 1'b1;
            else
              have_old_n = 1'b0;
          end
        end

        default: begin
          // a clock that came back is aligned from its first new sample
          if (return_wait && !fault_seen && write_moved) begin
            mode_n         = PENDING;
            provisional_n  = 1'b1;
            have_old_n     = 1'b0;
            target_index_n = return_ptr;
            target_count_n = provisional_diff[10:0] & {11{provisional_ok}};
            return_wait_n  = 1'b0;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- fill check
  // The synchronized write pointer steps once a slot on a cycle that the
  // locked clocks hold still. A step seen at one edge is sampled at the
  // next, two cycles after the step itself, so a synchronizer that
  // resolves one cycle early or late never moves the sample. The edge is
  // chosen when a marker sets the mapping and kept with it, and the fill
  // (write pointer minus slot, with the offset held) is compared at every
  // decision.
  logic        write_bit, fill_take, fill_load, fill_known_map, fill_same;
  logic [2:0]  step_next, fill_edge;
  logic [11:0] fill_lead, fill_lead_map;

  wire        fill_now = |(fill_edge & {slot_end, at_phase1, at_phase0});
  wire [11:0] lead_now = write_ptr - slot;

  always_ff @(posedge clk) begin
    write_bit <= write_ptr[0];
    if (write_bit != write_ptr[0])
      step_next <= {at_phase1, at_phase0, slot_end};
    if (fill_now)
      fill_lead <= lead_now;
    fill_same <= !fill_known_map || (fill_lead == fill_lead_map);
  end

  // last fill change
  // A slip between a marker's write and the mapping that the marker sets
  // is not in the marker's index. The fill before the latest change and
  // the write pointer that saw it are kept, so the mapping can take the
  // fill of its marker and the next decision re-maps the slip. The age
  // covers the reflected target, which comes 520 slots after the decision.
  // The compare is made the cycle after the sample, from registers.
  logic        lead_valid, last_valid, fill_sampled;
  logic [11:0] fill_lead_last, fill_ptr, lead_before, change_ptr;
  logic [9:0]  change_age;
  logic [31:0] taken_stamp;

  wire lead_changed = fill_sampled && last_valid && (fill_lead != fill_lead_last);

  always_ff @(posedge clk) begin
    fill_sampled <= fill_now;
    if (fill_now) begin
      fill_lead_last <= fill_lead;
      fill_ptr       <= write_ptr;
      last_valid     <= lead_valid;
    end

    if (lead_changed) begin
      lead_before <= fill_lead_last;
      change_ptr  <= fill_ptr;
    end

    if (!lead_valid || lead_changed)
      change_age <= {10{!lead_valid}};
    else if (slot_end && change_age != '1)
      change_age <= change_age + 10'd1;
  end

  // ---------------------------------------------------------------- boundary decision
  // Applied at the phase-0 edge after the decide slot, on the state that
  // slot left. A target delivered in that slot changed the offset after the
  // deviation was formed, so it is never confirmed. A changed fill is a
  // slip, so it re-maps the stream even when the marker lies within one
  // slot. A decision uses its marker only when the timing unit took the PPS
  // edge, so a marker of an edge outside the window is ignored.
  //
  // The mapping's part of the confirm test is registered at the slot end
  // from the values that the slot end loads, since the decision comes at
  // the next edge and nothing else changes them in between. The stream is
  // locked after the slot end only if it was locked and kept its delivery,
  // which leaves its provisional flag as it was and sets no realign.
  logic confirm_map;

  wire decision   = (at_phase0) && decide && !fault;
  wire taken      = marker_ok && pps_present;
  wire confirm    = taken && !force_acquire && confirm_map;
  wire reacquire  = taken && !confirm;
  wire missing    = !marker_ok && pps_present;

  // The mapping's fill is taken at the first fill edge after a marker sets
  // the mapping, at the target or by confirming a provisional one.
  wire map_set = (at_phase0 && realign_q && !provisional) || (decision && confirm && provisional);

  // A change seen once the write pointer had passed the marker sample. The
  // marker that set the mapping is the last one that a decision took. The
  // differences from the taken stamp and from the pending one, which a take
  // at this edge makes the taken stamp, are registered, and the fill load
  // picks one by the registered take. The change pointer never moves in the
  // cycle before a fill load.
  logic after_taken, after_pending, took_marker;

  wire [11:0] after_taken_now   = change_ptr - taken_stamp[11:0];
  wire [11:0] after_pending_now = change_ptr - pend_stamp[11:0];

  always_ff @(posedge clk) begin
    after_taken   <= !after_taken_now[11] && (after_taken_now != '0);
    after_pending <= !after_pending_now[11] && (after_pending_now != '0);
    took_marker   <= decision && taken;
  end

  wire after_marker = took_marker ? after_pending : after_taken;
  wire slip_after   = lead_valid && (change_age != '1) && after_marker;

  // fill_load comes with the compare of the take's own sample
  always_ff @(posedge clk)
    if (fill_load)
      fill_lead_map <= slip_after ? lead_before : lead_changed ? fill_lead_last : fill_lead;

  // The edge is reset to none, so that no fill is sampled before the first
  // mapping. A new edge starts the change record afresh.
  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) begin
      fill_edge  <= '0;
      lead_valid <= 1'b0;
    end else begin
      if (map_set)
        fill_edge <= step_next;

      if (fault || (map_set && step_next != fill_edge))
        lead_valid <= 1'b0;
      else if (fill_now)
        lead_valid <= 1'b1;
    end

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) begin
      fill_take      <= 1'b0;
      fill_load      <= 1'b0;
      fill_known_map <= 1'b0;
    end else if (fault || (decision && reacquire)) begin
      fill_take      <= 1'b0;
      fill_load      <= 1'b0;
      fill_known_map <= 1'b0;
    end else if (map_set) begin
      fill_take      <= 1'b1;
      fill_load      <= 1'b0;
      fill_known_map <= 1'b0;
    end else if (fill_now && fill_take) begin
      fill_take      <= 1'b0;
      fill_load      <= 1'b1;
    end else if (fill_load) begin
      fill_load      <= 1'b0;
      fill_known_map <= 1'b1;
    end

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) begin
      mode         <= UNLOCKED;
      provisional  <= 1'b0;
      have_old     <= 1'b0;
      fill_known   <= 1'b0;
      fault_seen   <= 1'b0;
      return_wait  <= 1'b0;
      realign_q    <= 1'b0;
      check_marker <= 1'b0;
    end else if (slot_end) begin
      mode         <= mode_n;
      provisional  <= provisional_n;
      have_old     <= have_old_n;
      fill_known   <= fill_known_n;
      fault_seen   <= fault_seen_n;
      return_wait  <= return_wait_n;
      realign_q    <= realign_n;
      check_marker <= check_marker_n;
    end else if (decision) begin
      if (confirm) begin
        provisional <= 1'b0;
      end else if (reacquire) begin
        have_old     <= (mode == LOCKED) || (mode == PENDING && have_old);
        mode         <= PENDING;
        provisional  <= 1'b0;
        return_wait  <= 1'b0;
      end else if (missing && mode == LOCKED) begin
        mode         <= UNLOCKED;
        provisional  <= 1'b0;
      end
    end

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0])
      confirm_map <= 1'b0;
    else if (slot_end)
      confirm_map <= !fault && (mode == LOCKED) && in_range && !marker_bad &&
                     (provisional ? dev_zero
                                  : dev_small && (!fill_known_map || fill_lead == fill_lead_map));

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (at_phase0 && confirm_map != ((mode == LOCKED) && !realign_q &&
                                     (provisional ? dev_zero : dev_small && fill_same)))
      $error("align_stream: confirm_map %0b differs from the mapping's state", confirm_map);
    if (fill_load && after_marker != (!after_taken_now[11] && after_taken_now != '0))
      $error("align_stream: after_marker %0b differs from the change pointer", after_marker);
  end
`endif

  // Mapping values without a reset. The offset and targets are read only in
  // PENDING and LOCKED, which are entered only where they are loaded, the
  // nominal fill only once fill_known is set, the return pointer only
  // while return_wait is set, and the lanes only under deliver_q or
  // check_marker.
  wire retarget = decision && reacquire;

  always_ff @(posedge clk) begin
    if (slot_end) begin
      offset       <= offset_n;
      target_index <= target_index_n;
      fill_nominal <= fill_nominal_n;
      return_ptr   <= return_ptr_n;
      lanes        <= rd_data;
    end else if (retarget) begin
      target_index <= pend_index;
    end

    if (slot_end || retarget)
      target_count <= (target_count_n & {11{!retarget}}) | (TARGET_LEAD & {11{retarget}});
  end

  // ---------------------------------------------------------------- outputs
  // Only the valid bits are reset. The sample data are masked with the
  // same term, so an invalid sample is zero, and they are first read at
  // the strobe that the first phase-0 edge after the release sets.
  //
  // Each lane pair has its own kept copies of the delivery and of the
  // marker check flag, so its mask is formed from its own registers and the
  // lanes, and shares no decode with the delivery update. The valid bits
  // take the same term from a second pair of kept copies, so the decode
  // that masks the data is not packed beside a valid flip-flop that its
  // loads far away pull across the device.
  (* keep *) logic [1:0] deliver_q, check_copy, valid_deliver, valid_check;
  logic [1:0]            deliver_now, valid_now;

  wire marker_bits = lanes[8] && lanes[17] && lanes[26] && lanes[35];

  for (genvar pair = 0; pair < 2; pair++) begin : g_deliver
    (* keep *)
    always_ff @(posedge clk or posedge reset[0])
      if (reset[0]) begin
        deliver_q[pair]     <= 1'b0;
        check_copy[pair]    <= 1'b0;
        valid_deliver[pair] <= 1'b0;
        valid_check[pair]   <= 1'b0;
      end else if (slot_end) begin
        deliver_q[pair]     <= deliver;
        check_copy[pair]    <= check_marker_n;
        valid_deliver[pair] <= deliver;
        valid_check[pair]   <= check_marker_n;
      end

    assign deliver_now[pair] = deliver_q[pair] && (!check_copy[pair] || marker_bits);
    assign valid_now[pair]   = valid_deliver[pair] && (!valid_check[pair] || marker_bits);
  end

  logic [3:0]      sample_valid;
  logic [3:0][7:0] sample_data;

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) begin
      sample_valid <= '0;
      realign      <= 1'b0;
    end else if (at_phase0) begin
      sample_valid <= {{2{valid_now[1]}}, {2{valid_now[0]}}};
      realign      <= realign_q;
    end

  always_ff @(posedge clk)
    if (at_phase0)
      for (int lane = 0; lane < 4; lane++)
        sample_data[lane] <= lanes[9*lane +: 8] & {8{deliver_now[lane / 2]}};

  for (genvar lane = 0; lane < 4; lane++) begin : g_sample
    assign samples[lane] = {sample_valid[lane], sample_data[lane]};
  end

  assign locked = (mode == LOCKED) && !provisional;

  // ---------------------------------------------------------------- marker-to-marker count
  // The count runs from the stamp of the last marker that a decision took.
  // A 4,096-slot tick count since that marker tells a stamp difference
  // that has wrapped, because the difference alone is modulo 2^32.
  logic        taken_valid, slot_top;
  logic [31:0] stamp_diff;
  logic [20:0] taken_ticks;

  wire take_marker = decision && taken;
  wire tick        = slot_top && !slot[11];
  wire ticks_top   = taken_ticks[20:19] == 2'b11;
  wire ticks_far   = taken_ticks[20] || (taken_ticks[19] && taken_ticks[18]);
  wire count_stop  = ticks_top || (ticks_far && !stamp_diff[31]);

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0])         taken_valid <= 1'b0;
    else if (fault)       taken_valid <= 1'b0;
    else if (take_marker) taken_valid <= 1'b1;

  // The stamp and ticks are read only while taken_valid is set.
  always_ff @(posedge clk) begin
    slot_top <= slot[11];
    if (at_phase1)
      stamp_diff <= pend_stamp - taken_stamp;
    if (take_marker)
      taken_stamp <= pend_stamp;
    if (take_marker || (tick && !ticks_top))
      taken_ticks <= (taken_ticks + 21'd1) & {21{!take_marker}};
  end

  // ---------------------------------------------------------------- per-second status
  // Decision events are held from the phase-0 edge to the slot end, where
  // they join the flags of the slot. An event of a decision marked
  // decide_next waits instead for the next second start and joins the
  // second that starts there.
  logic        event_reacquired, event_miss, event_confirm, event_interval;
  logic        event_next;
  logic [1:0]  event_deviation;
  logic [31:0] event_interval_count;
  logic [15:0] flags_acc, flags_now;
  logic [1:0]  deviation_acc;
  logic [31:0] interval_acc;
  logic [7:0]  deviation_count;
  logic        next_reacquired, next_miss, next_confirm, next_interval;
  logic [1:0]  next_deviation;
  logic [31:0] next_interval_count;

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) begin
      event_reacquired <= 1'b0;
      event_miss       <= 1'b0;
      event_confirm    <= 1'b0;
      event_interval   <= 1'b0;
      event_next       <= 1'b0;
    end else if (decision) begin
      event_reacquired <= reacquire;
      event_miss       <= missing;
      event_confirm    <= confirm && !provisional;
      event_interval   <= taken;
      event_next       <= decide_next;
    end else if (slot_end) begin
      event_reacquired <= 1'b0;
      event_miss       <= 1'b0;
      event_confirm    <= 1'b0;
      event_interval   <= 1'b0;
      event_next       <= 1'b0;
    end

  // the deviation is read only under event_confirm, the interval under
  // event_interval. Both are loaded at every decide edge, a fault too,
  // because a fault leaves those flags clear until the next slot end.
  always_ff @(posedge clk)
    if (at_phase0 && decide) begin
      event_deviation      <= dev_low;
      event_interval_count <= (stamp_diff | {32{count_stop}}) & {32{taken_valid}};
    end

  // events of a decide_next decision, until the second start
  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) begin
      next_reacquired <= 1'b0;
      next_miss       <= 1'b0;
      next_confirm    <= 1'b0;
      next_interval   <= 1'b0;
    end else if (slot_end) begin
      if (event_next && !second_start) begin
        next_reacquired <= event_reacquired;
        next_miss       <= event_miss;
        next_confirm    <= event_confirm;
        next_interval   <= event_interval;
      end else if (second_start) begin
        next_reacquired <= 1'b0;
        next_miss       <= 1'b0;
        next_confirm    <= 1'b0;
        next_interval   <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (slot_end && event_next && !second_start) begin
      next_deviation      <= event_deviation;
      next_interval_count <= event_interval_count;
    end

  // the events that join the slot's flags; a decide_next event in the
  // slot of the second start joins the second that starts there
  logic        join_reacquired, join_miss, join_confirm, join_interval, event_now;
  logic [1:0]  join_deviation;
  logic [31:0] join_interval_count;

  always_comb begin
    event_now           = !event_next || second_start;
    join_reacquired     = event_reacquired && event_now;
    join_miss           = event_miss && event_now;
    join_confirm        = event_confirm && event_now;
    join_interval       = event_interval && event_now;
    join_deviation      = event_deviation;
    join_interval_count = event_interval_count;
    if (second_start && next_confirm && !event_confirm) join_deviation = next_deviation;
    if (second_start && next_interval && !event_interval) join_interval_count = next_interval_count;
    if (second_start) begin
      join_reacquired = join_reacquired || next_reacquired;
      join_miss       = join_miss || next_miss;
      join_confirm    = join_confirm || next_confirm;
      join_interval   = join_interval || next_interval;
    end
  end

  always_comb begin
    flags_now                   = '0;
    flags_now[FLAG_REACQUIRED]  = join_reacquired;
    flags_now[FLAG_PROVISIONAL] = provisional && (mode != UNLOCKED);
    flags_now[FLAG_MARKER_MISS] = join_miss;
    flags_now[CLOCK_FLAG]       = fault;
  end

  wire dev_nonzero = join_confirm && (join_deviation != '0);

  // ---------------------------------------------------------------- not-locked flag
  // Gathered in the cycle after each slot end from the registered delivery,
  // which keeps the delivery update off the flag's input. A second start
  // still splits the slots exactly where it splits the other flags.
  logic not_locked_acc, slot_ended, second_ended;

  always_ff @(posedge clk or posedge reset[1])
    if (reset[1]) begin
      not_locked_acc <= 1'b0;
      slot_ended     <= 1'b0;
      second_ended   <= 1'b0;
    end else begin
      slot_ended <= slot_end;
      if (slot_end)
        second_ended <= second_start;
      if (slot_ended)
        not_locked_acc <= (not_locked_acc && !second_ended) || !deliver_q[0];
    end

  always_ff @(posedge clk or posedge reset[2])
    if (reset[2]) begin
      status_flags           <= '0;
      status_deviation       <= '0;
      status_deviation_count <= '0;
      status_interval        <= '0;
    end else if (slot_end && second_start) begin
      status_flags           <= flags_acc | (16'(not_locked_acc) << FLAG_NOT_LOCKED);
      status_deviation       <= deviation_acc;
      status_deviation_count <= deviation_count;
      status_interval        <= interval_acc;
    end

  always_ff @(posedge clk or posedge reset[1])
    if (reset[1]) begin
      flags_acc       <= '0;
      deviation_acc   <= '0;
      interval_acc    <= '0;
      deviation_count <= '0;
    end else if (slot_end) begin
      if (dev_nonzero)
        deviation_count <= deviation_count + 8'd1;

      if (second_start) begin
        flags_acc              <= flags_now;
        deviation_acc          <= join_confirm ? join_deviation : '0;
        interval_acc           <= join_interval ? join_interval_count : '0;
      end else begin
        flags_acc <= flags_acc | flags_now;
        if (join_confirm)
          deviation_acc <= join_deviation;
        if (join_interval)
          interval_acc <= join_interval_count;
      end
    end

endmodule
