// ============================================================================
// track_dsp_ooc.sv -- registered shell for out-of-context timing
// ============================================================================

module track_dsp_ooc #(
  parameter int LAGS = 128
) (
  input  logic                   corr_clk,
  input  logic                   corr_rst_n,
  input  logic                   hold_rst_n,
  input  logic                   ctrl_clk,
  input  logic                   ctrl_rst_n,
  input  irc_pkg::frame_cfg_t    frame_cfg,
  input  irc_pkg::lagsum_t       lagsum,
  input  irc_pkg::align_status_t align_status,
  input  irc_pkg::path_status_t  path_status,
  input  logic                   status_update,
  input  logic                   path_update,
  input  logic                   relock,
  input  logic [1:0]             direct_second,
  input  logic                   map_rd,
  input  logic [11:0]            map_addr,
  output logic [31:0]            map_data
);

  irc_pkg::frame_cfg_t    frame_cfg_q;
  irc_pkg::lagsum_t       lagsum_q;
  irc_pkg::align_status_t align_status_q;
  irc_pkg::path_status_t  path_status_q;
  logic                   status_update_q, path_update_q;
  logic                   relock_q;
  logic [1:0]             direct_second_q;
  logic                   map_rd_q;
  logic [11:0]            map_addr_q;
  logic [31:0]            map_data_d;

  always_ff @(posedge corr_clk) begin
    frame_cfg_q    <= frame_cfg;
    lagsum_q       <= lagsum;
    align_status_q <= align_status;
    path_status_q  <= path_status;
    status_update_q <= status_update;
    path_update_q  <= path_update;
    relock_q       <= relock;
    direct_second_q <= direct_second;
  end

  always_ff @(posedge ctrl_clk) begin
    map_rd_q   <= map_rd;
    map_addr_q <= map_addr;
    map_data   <= map_data_d;
  end

  track_dsp #(
    .TRACK (1),
    .LAGS  (LAGS)
  ) u_dsp (
    .corr_clk     (corr_clk),
    .corr_rst_n   (corr_rst_n),
    .hold_rst_n   (hold_rst_n),
    .ctrl_clk     (ctrl_clk),
    .ctrl_rst_n   (ctrl_rst_n),
    .frame_cfg    (frame_cfg_q),
    .lagsum       (lagsum_q),
    .align_status (align_status_q),
    .path_status  (path_status_q),
    .status_update (status_update_q),
    .path_update  (path_update_q),
    .relock       (relock_q),
    .direct_second (direct_second_q),
    .map_rd       (map_rd_q),
    .map_addr     (map_addr_q),
    .map_data     (map_data_d)
  );

endmodule
