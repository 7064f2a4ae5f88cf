// ============================================================================
// beam_align.sv -- beam capture and PPS alignment of all eight beams
// ============================================================================

module beam_align
  import irc_pkg::*;
#(
  parameter bit IOLOGIC = 1'b1
) (
  input  logic                 fe_up_clk,
  input  logic                 fe_up_rst_n,
  input  logic [31:0]          fe_up_d,
  input  logic                 fe_dn_clk,
  input  logic                 fe_dn_rst_n,
  input  logic [31:0]          fe_dn_d,
  input  logic                 pps,

  input  logic                 corr_clk,
  input  logic                 corr_rst_n,
  // the shift fields are applied by the power detection, not here
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_cfg_t           frame_cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 ref_lost,
  input  logic                 up_lost,
  input  logic                 dn_lost,
  input  logic                 second_load,
  input  logic [31:0]          second_base,
  input  logic                 pps_start_low,

  output logic                 direct_strobe,
  output logic [31:0]          direct_slot,
  output sample_t [3:0]        direct,
  output logic [3:0]           direct_realign,

  output timeline_t            timeline,
  output sample_t [3:0]        reflected,

  output align_status_t [3:0]  align_status,
  output logic                 status_update,
  output logic [31:0]          second,
  output logic [2:0]           pps_state,
  output logic [7:0]           stream_locked
);

  localparam int DECIDE_LEAD = 8;

  // ---------------------------------------------------------------- corr timing
  logic [1:0]  phase;
  logic [11:0] slot;
  logic [1:0]  decide, decide_next, force_acquire, pps_present;
  logic        second_start, running;
  logic [15:0] common_flags;
  logic [3:0]  common_pps_state;
  logic [31:0] common_second;

  align_timing #(
    .DECIDE_SLOTS (DECIDE_LEAD)
  ) timing (
    .clk              (corr_clk),
    .rst_n            (corr_rst_n),
    .pps              (pps),
    .coh_blocks       (frame_cfg.coh_blocks),
    .sec_intervals    (frame_cfg.sec_intervals),
    .ref_lost         (ref_lost),
    .second_load      (second_load),
    .second_base      (second_base),
    .pps_start_low    (pps_start_low),
    .phase            (phase),
    .slot             (slot),
    .decide           (decide),
    .decide_next      (decide_next),
    .force_acquire    (force_acquire),
    .pps_present      (pps_present),
    .second_start     (second_start),
    .running          (running),
    .strobe           (direct_strobe),
    .strobe_slot      (direct_slot),
    .timeline         (timeline),
    .second           (second),
    .pps_state        (pps_state),
    .status_update    (status_update),
    .status_flags     (common_flags),
    .status_pps_state (common_pps_state),
    .status_second    (common_second)
  );

  // ---------------------------------------------------------------- front ends
  // index 0 is the up-looking (direct) front end, index 1 the down-looking one
  logic [1:0]        fe_clk, fe_rst_n, fe_lost;
  logic [1:0][31:0]  fe_pins;
  logic [1:0]        wr_en;
  logic [1:0][10:0]  wr_addr, rd_addr;
  logic [1:0][35:0]  wr_data, rd_data;
  logic [1:0][11:0]  wr_gray;
  logic [1:0]        mark_toggle;
  logic [1:0][31:0]  mark_stamp;

  sample_t [1:0][3:0] samples;
  logic [1:0]         locked;

  // The reflected stream's realign has no consumer, because only the direct
  // beams are kept in the SRAM rings.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]         realign;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][15:0]   flags;
  logic [1:0][1:0]    deviation;
  logic [1:0][7:0]    deviation_count;
  logic [1:0][31:0]   interval;

  assign fe_clk   = {fe_dn_clk, fe_up_clk};
  assign fe_rst_n = {fe_dn_rst_n, fe_up_rst_n};
  assign fe_lost  = {dn_lost, up_lost};
  assign fe_pins  = {fe_dn_d, fe_up_d};

  for (genvar fe = 0; fe < 2; fe++) begin : g_fe
    align_capture #(
      .IOLOGIC (IOLOGIC)
    ) capture (
      .clk           (fe_clk[fe]),
      .rst_n         (fe_rst_n[fe]),
      .pins          (fe_pins[fe]),
      .pps           (pps),
      .wr_en         (wr_en[fe]),
      .wr_addr       (wr_addr[fe]),
      .wr_data       (wr_data[fe]),
      .wr_gray       (wr_gray[fe]),
      .mark_toggle   (mark_toggle[fe]),
      .mark_stamp    (mark_stamp[fe])
    );

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      align_ram ram (
        .wr_clk  (fe_clk[fe]),
        .wr_en   (wr_en[fe]),
        .wr_addr (wr_addr[fe]),
        .wr_data (wr_data[fe][9*lane +: 9]),
        .rd_clk  (corr_clk),
        .rd_addr (rd_addr[fe]),
        .rd_data (rd_data[fe][9*lane +: 9])
      );
    end

    align_stream #(
      .TARGET_DELAY (fe * REFL_OFFSET),
      .CLOCK_FLAG   (fe == 0 ? FLAG_UP_CLOCK : FLAG_DN_CLOCK),
      .DECIDE_LEAD  (DECIDE_LEAD)
    ) stream (
      .clk                    (corr_clk),
      .rst_n                  (corr_rst_n),
      .phase                  (phase),
      .slot                   (slot),
      .decide                 (decide[fe]),
      .decide_next            (decide_next[fe]),
      .force_acquire          (force_acquire[fe]),
      .pps_present            (pps_present[fe]),
      .second_start           (second_start),
      .running                (running),
      .lost                   (fe_lost[fe]),
      .fe_rst_n               (fe_rst_n[fe]),
      .wr_gray                (wr_gray[fe]),
      .mark_toggle            (mark_toggle[fe]),
      .mark_stamp             (mark_stamp[fe]),
      .rd_addr                (rd_addr[fe]),
      .rd_data                (rd_data[fe]),
      .samples                (samples[fe]),
      .realign                (realign[fe]),
      .locked                 (locked[fe]),
      .status_flags           (flags[fe]),
      .status_deviation       (deviation[fe]),
      .status_deviation_count (deviation_count[fe]),
      .status_interval        (interval[fe])
    );
  end

  // ---------------------------------------------------------------- outputs
  // All four beams of a front end share one clock and one PPS sample, so
  // they share one mapping and every track reports the same status.
  assign direct         = samples[0];
  assign reflected      = samples[1];
  assign direct_realign = {4{realign[0] & direct_strobe}};
  assign stream_locked  = {{4{locked[1]}}, {4{locked[0]}}};

  logic [15:0] raised, track_flags;

  assign raised      = flags[0] | flags[1] | common_flags;
  assign track_flags = raised | (16'(|raised[FLAG_PARTIAL:FLAG_NOT_LOCKED]) << FLAG_ANY);

  for (genvar track = 0; track < TRACKS; track++) begin : g_status
    assign align_status[track].flags              = track_flags;
    assign align_status[track].pps_state          = common_pps_state;
    assign align_status[track].second             = common_second;
    assign align_status[track].dev_direct         = deviation[0];
    assign align_status[track].dev_reflected      = deviation[1];
    assign align_status[track].devcount_direct    = deviation_count[0];
    assign align_status[track].devcount_reflected = deviation_count[1];
    assign align_status[track].m2m_direct         = interval[0];
    assign align_status[track].m2m_reflected      = interval[1];
  end

endmodule
