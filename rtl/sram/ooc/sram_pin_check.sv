// ============================================================================
// sram_pin_check.sv -- pad placement check of the SRAM delay line
// ============================================================================

module sram_pin_check
  import irc_pkg::sample_t;
  import irc_pkg::timeline_t;
  import irc_pkg::steer_t;
  import irc_pkg::path_status_t;
(
  input  logic        corr_clk,
  input  logic        sram_clk,
  input  logic        rst_n,
  output logic        status,

  output logic        sram_clk_pin,
  output logic [19:0] sram_a,
  inout  wire  [35:0] sram_dq,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld_n,
  output logic        sram_oe_n,
  output logic [3:0]  sram_bw_n,
  output logic        sram_cen_n,
  output logic        sram_zz,
  output logic        sram_mode
);

  // ---------------------------------------------------------------- resets
  logic corr_rst, sram_rst;

  sram_reset_sync corr_sync (.clk(corr_clk), .async_rst_n(rst_n), .rst(corr_rst));
  sram_reset_sync sram_sync (.clk(sram_clk), .async_rst_n(rst_n), .rst(sram_rst));

  // ---------------------------------------------------------------- stimulus
  // One slot every third cycle, with 200-slot blocks and 1,600-slot intervals.
  logic [1:0]    phase;
  logic [31:0]   slot_count, noise;
  logic          strobe;
  timeline_t     timeline;
  steer_t        steer_next [4];
  sample_t [3:0] direct, reflected;

  assign strobe = phase == 2'd0;

  always_ff @(posedge corr_clk or posedge corr_rst)
    if (corr_rst) begin
      phase      <= '0;
      slot_count <= '0;
      noise      <= 32'h1;
      timeline   <= '0;
    end else begin
      phase <= phase == 2'd2 ? 2'd0 : phase + 1'b1;
      noise <= {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
      timeline.strobe <= phase == 2'd2;
      if (strobe) begin
        slot_count <= slot_count + 1'b1;
        timeline.slot <= timeline.slot == 8'd199 ? 8'd0 : timeline.slot + 1'b1;
        if (timeline.slot == 8'd199) begin
          timeline.block       <= timeline.block == 8'd7 ? 8'd0 : timeline.block + 1'b1;
          timeline.first_block <= timeline.block == 8'd7;
        end
      end
    end

  for (genvar beam = 0; beam < 4; beam++) begin : g_samples
    assign direct[beam]    = {1'b1, noise[8 * beam +: 8]};
    assign reflected[beam] = {1'b1, noise[8 * (3 - beam) +: 8]};
  end

  always_ff @(posedge corr_clk)
    if (strobe && timeline.slot == 8'd0 && timeline.first_block)
      for (int track = 0; track < 4; track++)
        steer_next[track] <= {noise[17:0], noise ^ slot_count, slot_count[15:0]};

  // ---------------------------------------------------------------- unit
  timeline_t          track_timeline;
  sample_t [3:0]      track_refl, track_line;
  steer_t             track_steer [4];
  path_status_t [3:0] path_status;
  logic               path_update;

  sram_delay unit (
    .corr_clk       (corr_clk),
    .corr_rst_n     (!corr_rst),
    .sram_clk       (sram_clk),
    .sram_rst_n     (!sram_rst),
    .direct_strobe  (strobe),
    .direct_slot    (slot_count),
    .direct         (direct),
    .direct_realign (4'b0000),
    .timeline       (timeline),
    .reflected      (reflected),
    .steer_next     (steer_next),
    .track_timeline (track_timeline),
    .track_refl     (track_refl),
    .track_line     (track_line),
    .track_steer    (track_steer),
    .path_status    (path_status),
    .path_update    (path_update),
    .sram_clk_pin   (sram_clk_pin),
    .sram_a         (sram_a),
    .sram_dq        (sram_dq),
    .sram_ce_n      (sram_ce_n),
    .sram_we_n      (sram_we_n),
    .sram_adv_ld_n  (sram_adv_ld_n),
    .sram_oe_n      (sram_oe_n),
    .sram_bw_n      (sram_bw_n),
    .sram_cen_n     (sram_cen_n),
    .sram_zz        (sram_zz),
    .sram_mode      (sram_mode)
  );

  // ---------------------------------------------------------------- observation
  // Every output bit reaches the status pin, so nothing is trimmed.
  logic [$bits(steer_t)-1:0] steer_fold;

  always_comb begin
    steer_fold = '0;
    for (int track = 0; track < 4; track++)
      steer_fold ^= track_steer[track];
  end

  always_ff @(posedge corr_clk)
    status <= ^{track_timeline, track_refl, track_line, steer_fold, path_status, path_update};

endmodule
