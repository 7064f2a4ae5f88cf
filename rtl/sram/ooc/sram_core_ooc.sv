// ============================================================================
// sram_core_ooc.sv -- registered harness for out-of-context timing
// ============================================================================

module sram_core_ooc
  import irc_pkg::sample_t;
  import irc_pkg::timeline_t;
  import irc_pkg::steer_t;
  import irc_pkg::path_status_t;
(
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
  input  steer_t [3:0]       steer_next,

  output timeline_t          track_timeline,
  output sample_t [3:0]      track_refl,
  output sample_t [3:0]      track_line,
  output steer_t [3:0]       track_steer,
  output path_status_t [3:0] path_status,
  output logic               path_update,

  output logic               pad_rst,
  output logic [19:0]        cmd_addr,
  output logic               cmd_ce_n,
  output logic               cmd_we_n,
  output logic [35:0]        write_data,
  output logic               write_drive,
  input  logic [35:0]        read_data
);

  // ---------------------------------------------------------------- corr_clk inputs
  logic               in_strobe;
  logic [31:0]        in_slot;
  sample_t [3:0]      in_direct, in_refl;
  logic [3:0]         in_realign;
  timeline_t          in_timeline;
  steer_t             in_steer [4];

  always_ff @(posedge corr_clk) begin
    in_strobe   <= direct_strobe;
    in_slot     <= direct_slot;
    in_direct   <= direct;
    in_realign  <= direct_realign;
    in_timeline <= timeline;
    in_refl     <= reflected;
    for (int track = 0; track < 4; track++)
      in_steer[track] <= steer_next[track];
  end

  // ---------------------------------------------------------------- unit
  timeline_t          core_timeline;
  sample_t [3:0]      core_refl, core_line;
  steer_t             core_steer [4];
  path_status_t [3:0] core_status;
  logic               core_path_update;
  logic               core_pad_rst;
  logic [19:0]        core_addr;
  logic               core_ce_n, core_we_n, core_drive;
  logic [35:0]        core_write, pad_read;

  sram_core core (
    .corr_clk        (corr_clk),
    .corr_rst_n      (corr_rst_n),
    .sram_clk        (sram_clk),
    .sram_rst_n      (sram_rst_n),
    .direct_strobe   (in_strobe),
    .direct_slot     (in_slot),
    .direct          (in_direct),
    .direct_realign  (in_realign),
    .timeline        (in_timeline),
    .reflected       (in_refl),
    .steer_next      (in_steer),
    .track_timeline  (core_timeline),
    .track_refl      (core_refl),
    .track_line      (core_line),
    .track_steer     (core_steer),
    .path_status     (core_status),
    .path_update     (core_path_update),
    .pad_rst         (core_pad_rst),
    .cmd_addr        (core_addr),
    .cmd_ce_n        (core_ce_n),
    .cmd_we_n        (core_we_n),
    .pad_write_data  (core_write),
    .pad_write_drive (core_drive),
    .pad_read_data   (pad_read)
  );

  // ---------------------------------------------------------------- corr_clk outputs
  always_ff @(posedge corr_clk) begin
    track_timeline <= core_timeline;
    track_refl     <= core_refl;
    track_line     <= core_line;
    path_status    <= core_status;
    path_update    <= core_path_update;
    for (int track = 0; track < 4; track++)
      track_steer[track] <= core_steer[track];
  end

  // ---------------------------------------------------------------- pad registers
  // Fabric flip-flops stand in for the IOLOGIC registers, which an
  // out-of-context run cannot place.
  assign pad_rst = core_pad_rst;

  always_ff @(posedge sram_clk) begin
    cmd_addr    <= core_addr;
    cmd_ce_n    <= core_ce_n;
    cmd_we_n    <= core_we_n;
    write_data  <= core_write;
    write_drive <= core_drive;
    pad_read    <= read_data;
  end

endmodule
