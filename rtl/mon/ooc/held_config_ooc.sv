// ============================================================================
// held_config_ooc.sv -- registered shell for out-of-context timing
// ============================================================================

module held_config_ooc
  import irc_pkg::*;
(
  input  logic        mon_clk,
  input  logic        pps,
  input  logic [4:0]  relock_levels,
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,
  input  logic        frame_write,
  input  logic [73:0] frame_raw,
  output logic        reload,
  output logic [73:0] held_raw,
  input  logic        corr_clk,
  input  logic        corr_rst_n,
  input  logic [31:0] second,
  output frame_cfg_t  frame_cfg,
  output logic        relock_corr,
  output logic        second_load,
  output logic [31:0] second_base,
  output logic [2:0]  pps_levels,
  output logic        pps_start_low
);

  // ---------------------------------------------------------------- input registers
  logic [4:0]  relock_levels_q;
  logic        frame_write_q;
  logic [73:0] frame_raw_q;
  logic [31:0] second_q;

  always_ff @(posedge mon_clk)  relock_levels_q <= relock_levels;
  always_ff @(posedge corr_clk) second_q        <= second;

  always_ff @(posedge ctrl_clk) begin
    frame_write_q <= frame_write;
    frame_raw_q   <= frame_raw;
  end

  // ---------------------------------------------------------------- unit
  logic        reload_d;
  logic [73:0] held_raw_d;
  frame_cfg_t  frame_cfg_d;
  logic        relock_corr_d;
  logic        second_load_d;
  logic [31:0] second_base_d;
  logic [2:0]  pps_levels_d;
  logic        pps_start_low_d;

  held_config unit (
    .mon_clk,
    .pps,
    .following    (relock_levels_q[0]),
    .counting     (relock_levels_q[1]),
    .relock       (relock_levels_q[2]),
    .relock_counting (relock_levels_q[3]),
    .release_low  (relock_levels_q[4]),
    .pps_taken    (pps_levels_d[0]),
    .pps_settled  (pps_levels_d[1]),
    .pps_low      (pps_levels_d[2]),
    .ctrl_clk,
    .ctrl_rst_n,
    .frame_write  (frame_write_q),
    .frame_raw    (frame_raw_q),
    .reload       (reload_d),
    .held_raw     (held_raw_d),
    .corr_clk,
    .corr_rst_n,
    .second       (second_q),
    .frame_cfg    (frame_cfg_d),
    .relock_corr  (relock_corr_d),
    .second_load  (second_load_d),
    .second_base  (second_base_d),
    .pps_start_low (pps_start_low_d)
  );

  // ---------------------------------------------------------------- output registers
  always_ff @(posedge ctrl_clk) begin
    reload   <= reload_d;
    held_raw <= held_raw_d;
  end

  always_ff @(posedge corr_clk) begin
    frame_cfg   <= frame_cfg_d;
    relock_corr <= relock_corr_d;
    second_load <= second_load_d;
    second_base <= second_base_d;
    pps_start_low <= pps_start_low_d;
  end

  always_ff @(posedge mon_clk) pps_levels <= pps_levels_d;

endmodule
