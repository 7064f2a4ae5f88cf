// ============================================================================
// tb_beam_align.sv -- sample counters through the alignment of both front ends
// ============================================================================

`timescale 1ps/1ps

module tb_beam_align;

  import irc_pkg::*;

  // One slot is exactly three corr_clk cycles, so the sample clocks run at
  // 25,002 ps and corr_clk at 8,334 ps, and nothing drifts.
  localparam longint HALF_FE   = 12501;
  localparam longint FE        = 2 * HALF_FE;
  localparam longint HALF_CORR = 4167;
  localparam longint DN_PHASE  = 9300;
  localparam int     COH       = 8;
  localparam int     INTERVALS = 2;
  localparam int     P         = 200 * COH * INTERVALS;
  localparam int     MARKER    = 40;
  localparam int     SECONDS   = 10;

  // PPS faults that change no mapping
  localparam int     LATE_EDGE     = 3;
  localparam int     RING_EDGE     = 5;
  localparam int     GLITCH_SECOND = 6;
  localparam int     DECISION_EDGE = 6;
  localparam int     EARLY_EDGE    = 8;

  logic fe_up_clk = 1'b0, fe_dn_clk = 1'b0, corr_clk = 1'b0;
  logic fe_up_rst_n = 1'b0, fe_dn_rst_n = 1'b0, corr_rst_n = 1'b0;
  logic [31:0] fe_up_d = '0, fe_dn_d = '0;
  logic pps = 1'b0;
  frame_cfg_t frame_cfg;

  logic          direct_strobe;
  logic [31:0]   direct_slot;
  sample_t [3:0] direct, reflected;
  logic [3:0]    direct_realign;
  timeline_t     timeline;
  align_status_t [3:0] align_status;
  logic [31:0]   second;
  logic [2:0]    pps_state;
  logic [7:0]    stream_locked;

  initial forever #(HALF_FE) fe_up_clk = !fe_up_clk;
  initial begin #(DN_PHASE); forever #(HALF_FE) fe_dn_clk = !fe_dn_clk; end
  initial forever #(HALF_CORR) corr_clk = !corr_clk;

  beam_align #(.IOLOGIC(1'b0)) dut (
    .fe_up_clk, .fe_up_rst_n, .fe_up_d, .fe_dn_clk, .fe_dn_rst_n, .fe_dn_d, .pps,
    .corr_clk, .corr_rst_n, .frame_cfg, .ref_lost (1'b0), .up_lost (1'b0), .dn_lost (1'b0),
    .pps_start_low (1'b0), .status_update (),
    .direct_strobe, .direct_slot, .direct, .direct_realign, .timeline, .reflected,
    .align_status, .second, .pps_state, .stream_locked);

  int passed = 0;
  int failed = 0;

  task automatic report(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      if (failed <= 20) $display("FAIL %t %s", $realtime, what);
    end
  endtask

  // ---------------------------------------------------------------- stimulus
  // Each front end sends the 32-bit count of its edges since its first
  // marker edge (edge MARKER, the first after the first PPS rise), beam b on
  // bits 8b+7 to 8b, changing 2 ns after each edge.
  int up_edges = 0, dn_edges = 0;

  always @(posedge fe_up_clk) begin
    up_edges++;
    #2000 fe_up_d = 32'(up_edges - MARKER);
  end

  always @(posedge fe_dn_clk) begin
    dn_edges++;
    #2000 fe_dn_d = 32'(dn_edges - MARKER);
  end

  // PPS 7 ns before fe_up edge MARKER + kP, so 16.3 ns before the fe_dn
  // edge. Edge LATE_EDGE comes 15 slots late, edge DECISION_EDGE 24 slots
  // late on the flywheel's decision slot and edge EARLY_EDGE 19 slots
  // early, all outside the window. Edge RING_EDGE rings (high 150 ns, low
  // 30 ns, high again), and second GLITCH_SECOND carries a 30 ns glitch in
  // its middle. Each of them marks samples in the front ends only.
  initial begin
    longint shift;
    frame_cfg               = '0;
    frame_cfg.coh_blocks    = 8'(COH);
    frame_cfg.sec_intervals = 10'(INTERVALS);
    #200000;
    fe_up_rst_n = 1'b1;
    fe_dn_rst_n = 1'b1;
    corr_rst_n  = 1'b1;
    for (int k = 0; k <= SECONDS; k++) begin
      shift = (k == LATE_EDGE) ? 15 * FE : (k == DECISION_EDGE) ? 24 * FE : (k == EARLY_EDGE) ? -19 * FE : 0;
      #(HALF_FE + FE * (MARKER + longint'(k) * P) - 7000 + shift - $time);
      pps = 1'b1;
      if (k == RING_EDGE) begin
        #150000 pps = 1'b0;
        #30000  pps = 1'b1;
        #1820000 pps = 1'b0;
      end else begin
        #2000000 pps = 1'b0;
      end
      if (k == GLITCH_SECOND) begin
        #(FE * P / 2 - 2000000);
        pps = 1'b1;
        #30000 pps = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- checks
  function automatic logic [31:0] word(input sample_t [3:0] samples);
    for (int b = 0; b < 4; b++) word[8*b +: 8] = {samples[b].i, samples[b].q};
  endfunction

  function automatic bit all_valid(input sample_t [3:0] samples);
    return samples[0].valid && samples[1].valid && samples[2].valid && samples[3].valid;
  endfunction

  // direct: value minus slot constant once delivered, so consecutive and never repeated
  bit          have_offset = 1'b0;
  logic [31:0] direct_offset;
  int          direct_count = 0;

  always @(posedge corr_clk) if (direct_strobe && all_valid(direct)) begin
    if (!have_offset) begin
      have_offset   = 1'b1;
      direct_offset = word(direct) - direct_slot;
    end
    report(word(direct) - direct_slot == direct_offset,
           $sformatf("direct %0d at slot %0d, offset %0d", word(direct), direct_slot, $signed(direct_offset)));
    direct_count++;
  end

  // direct marker sample delivered at a boundary: 512 slots before the
  // reflected timeline's second starts
  logic [31:0] marker_slot;
  bit          have_marker = 1'b0;
  int          second_starts = 0;

  always @(posedge corr_clk) if (direct_strobe && all_valid(direct) && word(direct) % P == 0) begin
    marker_slot = direct_slot;
    have_marker = 1'b1;
  end

  function automatic bit outside(input int k);
    return k == LATE_EDGE || k == DECISION_EDGE || k == EARLY_EDGE;
  endfunction

  // status of the second whose decision took marker k: count and flags
  function automatic logic [31:0] expected_count(input int k);
    if (outside(k))                                                        return 0;
    if (k == LATE_EDGE + 1 || k == DECISION_EDGE + 1 || k == EARLY_EDGE + 1) return 2 * P;
    return P;
  endfunction

  int status_checks = 0;

  task automatic check_status(input int k);
    logic [15:0] flags;
    logic [3:0]  state;
    flags = outside(k) ? 16'((1 << FLAG_PPS_MISSING) | (1 << FLAG_ANY)) : 16'd0;
    state = outside(k) ? PPS_OUTSIDE : PPS_LOCKED;
    for (int track = 0; track < TRACKS; track++) begin
      report(align_status[track].m2m_direct == expected_count(k) &&
             align_status[track].m2m_reflected == expected_count(k),
             $sformatf("marker %0d track %0d: counts %0d and %0d, expected %0d", k, track,
                       align_status[track].m2m_direct, align_status[track].m2m_reflected, expected_count(k)));
      report(align_status[track].flags == flags && align_status[track].pps_state == state,
             $sformatf("marker %0d track %0d: flags %h state %0d, expected %h and %0d", k, track,
                       align_status[track].flags, align_status[track].pps_state, flags, state));
    end
    status_checks++;
  endtask

  // reflected: value is the position on the reflected timeline
  int                  reflected_count = 0;
  int                  tag_checks = 0;
  logic [TAG_BITS-1:0] first_tag;
  bit                  have_first_tag = 1'b0;

  always @(posedge corr_clk) if (timeline.strobe && all_valid(reflected)) begin
    int position;
    position = (int'(timeline.interval) * COH + int'(timeline.block)) * 200 + int'(timeline.slot);
    report(word(reflected) % P == position,
           $sformatf("reflected %0d at interval %0d block %0d slot %0d", word(reflected),
                     timeline.interval, timeline.block, timeline.slot));
    // the direct strobe of the same slot comes in the same cycle
    report(direct_strobe && all_valid(direct) && word(direct) - word(reflected) == 32'(REFL_OFFSET),
           $sformatf("direct %0d and reflected %0d are not %0d apart", word(direct), word(reflected), REFL_OFFSET));
    // the status of marker k holds from the second start 512 slots after its boundary
    // every slot of a second carries the tag that its status will give it
    if (position == 0) begin
      first_tag      = timeline.tag;
      have_first_tag = 1'b1;
    end else if (have_first_tag) begin
      report(timeline.tag == first_tag,
             $sformatf("slot %0d carries tag %0d, the second's first slot %0d", position, timeline.tag, first_tag));
    end
    if (position == 100 && align_status[0].second != '0) begin
      report(timeline.tag == TAG_BITS'(align_status[0].second + 32'd1),
             $sformatf("tag %0d after status tag %0d", timeline.tag, align_status[0].second));
      tag_checks++;
    end
    if (position == 100) begin
      int k;
      k = int'(($time - (HALF_FE + FE * MARKER)) / (FE * P));
      if (k >= 2) check_status(k);
    end
    if (position == 0) begin
      report(have_marker && direct_slot - marker_slot == 32'(REFL_OFFSET),
             $sformatf("reflected second starts %0d slots after the direct marker", direct_slot - marker_slot));
      second_starts++;
    end
    reflected_count++;
  end

  initial begin
    #(HALF_FE + FE * (MARKER + longint'(SECONDS) * P) + 100000);
    report(direct_count >= (SECONDS - 3) * P, $sformatf("only %0d direct samples delivered", direct_count));
    report(reflected_count >= (SECONDS - 3) * P, $sformatf("only %0d reflected samples delivered", reflected_count));
    report(second_starts >= SECONDS - 3, $sformatf("only %0d reflected seconds started", second_starts));
    report(stream_locked === 8'hFF, $sformatf("streams locked %b", stream_locked));
    report(status_checks >= SECONDS - 3, $sformatf("only %0d seconds' status checked", status_checks));
    report(tag_checks >= SECONDS - 3, $sformatf("only %0d seconds' tags checked", tag_checks));
    $display("%0d direct and %0d reflected samples, %0d seconds", direct_count, reflected_count, second_starts);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
