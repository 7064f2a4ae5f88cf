// ============================================================================
// tb_align_loss.sv -- late PPS edge on the decision slot during a loss
// ============================================================================

`timescale 1ps/1ps

module tb_align_loss;

  import irc_pkg::*;

  // clocks and frame as in tb_beam_align
  localparam longint HALF_FE   = 12501;
  localparam longint FE        = 2 * HALF_FE;
  localparam longint HALF_CORR = 4167;
  localparam longint DN_PHASE  = 9300;
  localparam int     COH       = 8;
  localparam int     INTERVALS = 2;
  localparam int     P         = 200 * COH * INTERVALS;
  localparam int     MARKER    = 40;
  localparam int     SECONDS   = 10;

  // The reference is lost from the middle of second 3 for two seconds, so
  // the flywheel waits P/32 slots past the expected edge of PPS edge 4.
  // Edge 4 comes LATE slots late, which puts it on the waiting flywheel's
  // decision slot, where its forced boundary must take over that decision.
  localparam int     LOSS_EDGE = 3;
  localparam int     LATE_EDGE = 4;
  localparam int     LATE      = P / 32 + 24;

  logic fe_up_clk = 1'b0, fe_dn_clk = 1'b0, corr_clk = 1'b0;
  logic fe_up_rst_n = 1'b0, fe_dn_rst_n = 1'b0, corr_rst_n = 1'b0;
  logic [31:0] fe_up_d = '0, fe_dn_d = '0;
  logic pps = 1'b0, ref_lost = 1'b0;
  frame_cfg_t frame_cfg;

  sample_t [3:0] direct, reflected;
  timeline_t     timeline;
  align_status_t [3:0] align_status;
  logic          status_update;
  logic [7:0]    stream_locked;

  initial forever #(HALF_FE) fe_up_clk = !fe_up_clk;
  initial begin #(DN_PHASE); forever #(HALF_FE) fe_dn_clk = !fe_dn_clk; end
  initial forever #(HALF_CORR) corr_clk = !corr_clk;

  beam_align #(.IOLOGIC(1'b0)) dut (
    .fe_up_clk, .fe_up_rst_n, .fe_up_d, .fe_dn_clk, .fe_dn_rst_n, .fe_dn_d, .pps,
    .corr_clk, .corr_rst_n, .frame_cfg, .ref_lost, .up_lost (1'b0), .dn_lost (1'b0),
    .pps_start_low (1'b0), .status_update,
    .direct_strobe (), .direct_slot (), .direct, .direct_realign (), .timeline, .reflected,
    .align_status, .second (), .pps_state (), .stream_locked);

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
  int up_edges = 0, dn_edges = 0;

  always @(posedge fe_up_clk) begin
    up_edges++;
    #2000 fe_up_d = 32'(up_edges - MARKER);
  end

  always @(posedge fe_dn_clk) begin
    dn_edges++;
    #2000 fe_dn_d = 32'(dn_edges - MARKER);
  end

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
      shift = (k == LATE_EDGE) ? longint'(LATE) * FE : 0;
      #(HALF_FE + FE * (MARKER + longint'(k) * P) - 7000 + shift - $time);
      if (k == LOSS_EDGE)
        fork
          begin
            #(FE * P / 2) ref_lost = 1'b1;
            #(FE * P * 2) ref_lost = 1'b0;
          end
        join_none
      pps = 1'b1;
      #2000000 pps = 1'b0;
    end
  end

  // ---------------------------------------------------------------- checks
  // Every second after the acquisition's keeps its markers, so no stream
  // misses a marker or unlocks. The flywheel's second before the late edge
  // takes no marker and counts 0, and the two after it count P + LATE and
  // P - LATE.
  function automatic logic [31:0] expected_count(input int tag);
    if (tag == LATE_EDGE)     return 0;
    if (tag == LATE_EDGE + 1) return P + LATE;
    if (tag == LATE_EDGE + 2) return P - LATE;
    return P;
  endfunction

  int statuses = 0;
  int last_tag = -1;

  always @(posedge corr_clk) if (status_update) begin
    int tag;
    tag = int'(align_status[0].second);
    report(last_tag < 0 || tag == last_tag + 1, $sformatf("tag %0d after tag %0d", tag, last_tag));
    last_tag = tag;
    if (tag >= 1) begin
      for (int track = 0; track < TRACKS; track++) begin
        report(!align_status[track].flags[FLAG_MARKER_MISS] && !align_status[track].flags[FLAG_NOT_LOCKED],
               $sformatf("tag %0d track %0d: flags %h", tag, track, align_status[track].flags));
        if (tag >= 2 && tag <= SECONDS - 2)
          report(align_status[track].m2m_direct == expected_count(tag) &&
                 align_status[track].m2m_reflected == expected_count(tag),
                 $sformatf("tag %0d track %0d: counts %0d and %0d, expected %0d", tag, track,
                           align_status[track].m2m_direct, align_status[track].m2m_reflected,
                           expected_count(tag)));
      end
      statuses++;
    end
  end

  initial begin
    #(HALF_FE + FE * (MARKER + longint'(SECONDS) * P) + 100000);
    report(statuses >= SECONDS - 1, $sformatf("only %0d seconds' status checked", statuses));
    report(stream_locked === 8'hFF, $sformatf("streams locked %b", stream_locked));
    $display("%0d seconds' status checked", statuses);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
