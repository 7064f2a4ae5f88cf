// ============================================================================
// sram_delay.sv -- SRAM delay line with its pads
// ============================================================================

module sram_delay
  import irc_pkg::sample_t;
  import irc_pkg::timeline_t;
  import irc_pkg::steer_t;
  import irc_pkg::path_status_t;
#(
  parameter int LATENCY = 32
) (
  input  logic               corr_clk,
  input  logic               corr_rst_n,
  input  logic               sram_clk,
  input  logic               sram_rst_n,

  input  logic               direct_strobe,
  input  logic [31:0]        direct_slot,
  input  sample_t [3:0]      direct,
  input  logic [3:0]         direct_realign,
  input  timeline_t          timeline,
  input  sample_t [3:0]      reflected,
  input  steer_t             steer_next [4],

  output timeline_t          track_timeline,
  output sample_t [3:0]      track_refl,
  output sample_t [3:0]      track_line,
  output steer_t             track_steer [4],
  output path_status_t [3:0] path_status,
  output logic               path_update,

  output logic               sram_clk_pin,
  output logic [19:0]        sram_a,
  inout  wire  [35:0]        sram_dq,
  output logic               sram_ce_n,
  output logic               sram_we_n,
  output logic               sram_adv_ld_n,
  output logic               sram_oe_n,
  output logic [3:0]         sram_bw_n,
  output logic               sram_cen_n,
  output logic               sram_zz,
  output logic               sram_mode
);

  logic        pad_rst;
  logic [19:0] cmd_addr;
  logic        cmd_ce_n, cmd_we_n;
  logic [35:0] pad_write_data, pad_read_data;
  logic        pad_write_drive;

  sram_core #(.LATENCY(LATENCY)) core (
    .corr_clk        (corr_clk),
    .corr_rst_n      (corr_rst_n),
    .sram_clk        (sram_clk),
    .sram_rst_n      (sram_rst_n),
    .direct_strobe   (direct_strobe),
    .direct_slot     (direct_slot),
    .direct          (direct),
    .direct_realign  (direct_realign),
    .timeline        (timeline),
    .reflected       (reflected),
    .steer_next      (steer_next),
    .track_timeline  (track_timeline),
    .track_refl      (track_refl),
    .track_line      (track_line),
    .track_steer     (track_steer),
    .path_status     (path_status),
    .path_update     (path_update),
    .pad_rst         (pad_rst),
    .cmd_addr        (cmd_addr),
    .cmd_ce_n        (cmd_ce_n),
    .cmd_we_n        (cmd_we_n),
    .pad_write_data  (pad_write_data),
    .pad_write_drive (pad_write_drive),
    .pad_read_data   (pad_read_data)
  );

  sram_pins pins (
    .clk           (sram_clk),
    .rst           (pad_rst),
    .cmd_addr      (cmd_addr),
    .cmd_ce_n      (cmd_ce_n),
    .cmd_we_n      (cmd_we_n),
    .write_data    (pad_write_data),
    .write_drive   (pad_write_drive),
    .read_data     (pad_read_data),
    .sram_clk_pin  (sram_clk_pin),
    .sram_a        (sram_a),
    .sram_dq       (sram_dq),
    .sram_ce_n     (sram_ce_n),
    .sram_we_n     (sram_we_n),
    .sram_adv_ld_n (sram_adv_ld_n),
    .sram_oe_n     (sram_oe_n),
    .sram_bw_n     (sram_bw_n),
    .sram_cen_n    (sram_cen_n),
    .sram_zz       (sram_zz),
    .sram_mode     (sram_mode)
  );

endmodule
