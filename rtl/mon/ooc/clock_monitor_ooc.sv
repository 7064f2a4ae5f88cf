// ============================================================================
// clock_monitor_ooc.sv -- registered shell for out-of-context timing
// ============================================================================

module clock_monitor_ooc (
  input  logic        mon_clk,
  input  logic        fe_up_clk,
  input  logic        fe_dn_clk,
  input  logic        ref_10m,
  input  logic        corr_clk,
  input  logic        ctrl_clk,
  input  logic        sram_clk,
  input  logic        pll_a_lock,
  input  logic        pll_b_lock,
  input  logic [2:0]  pps_levels,
  output logic        fe_up_rst_n,
  output logic        fe_dn_rst_n,
  output logic        corr_rst_n,
  output logic        ctrl_rst_n,
  output logic        sram_rst_n,
  output logic        qspi_rst_n,
  output logic [2:0]  lost,
  output logic [12:0] levels
);

  logic [4:0]  rst_d;
  logic        qspi_rst_n_d;
  logic [2:0]  lost_d;
  logic [12:0] levels_d;
  logic [2:0]  pps_levels_q;

  always_ff @(posedge mon_clk) pps_levels_q <= pps_levels;

  clock_monitor unit (
    .mon_clk,
    .fe_up_clk,
    .fe_dn_clk,
    .ref_10m,
    .corr_clk,
    .ctrl_clk,
    .sram_clk,
    .pll_a_lock,
    .pll_b_lock,
    .pps_taken    (pps_levels_q[0]),
    .pps_settled  (pps_levels_q[1]),
    .pps_low      (pps_levels_q[2]),
    .fe_up_rst_n  (rst_d[0]),
    .fe_dn_rst_n  (rst_d[1]),
    .corr_rst_n   (rst_d[2]),
    .ctrl_rst_n   (rst_d[3]),
    .sram_rst_n   (rst_d[4]),
    .qspi_rst_n   (qspi_rst_n_d),
    .ref_lost     (lost_d[0]),
    .up_lost      (lost_d[1]),
    .dn_lost      (lost_d[2]),
    .up_present   (levels_d[0]),
    .dn_present   (levels_d[1]),
    .ref_present  (levels_d[2]),
    .pll_a_locked (levels_d[3]),
    .pll_b_locked (levels_d[4]),
    .corr_held    (levels_d[5]),
    .ctrl_held    (levels_d[6]),
    .following    (levels_d[7]),
    .counting     (levels_d[8]),
    .relock       (levels_d[9]),
    .unlocked     (levels_d[10]),
    .relock_counting (levels_d[11]),
    .release_low  (levels_d[12])
  );

  // ---------------------------------------------------------------- output registers
  always_ff @(posedge fe_up_clk) fe_up_rst_n <= rst_d[0];
  always_ff @(posedge fe_dn_clk) fe_dn_rst_n <= rst_d[1];
  always_ff @(posedge corr_clk)  corr_rst_n  <= rst_d[2];
  always_ff @(posedge ctrl_clk)  ctrl_rst_n  <= rst_d[3];
  always_ff @(posedge sram_clk)  sram_rst_n  <= rst_d[4];
  always_ff @(posedge corr_clk)  lost <= lost_d;

  always_ff @(posedge mon_clk) begin
    qspi_rst_n <= qspi_rst_n_d;
    levels   <= levels_d;
  end

endmodule
