// ============================================================================
// align_pins.sv -- both front-end captures on board pins, IOLOGIC check
// ============================================================================

module align_pins (
  input  logic        fe_up_clk,
  input  logic [31:0] fe_up_d,
  input  logic        fe_dn_clk,
  input  logic [31:0] fe_dn_d,
  input  logic        pps,

  input  logic [1:0]  check_rst_n,
  input  logic        check_clk,
  input  logic [10:0] check_addr,
  output logic [71:0] check_data,
  output logic [1:0]  check_toggle
);

  logic [1:0]       fe_clk;
  logic [1:0][31:0] fe_d;

  assign fe_clk = {fe_dn_clk, fe_up_clk};
  assign fe_d   = {fe_dn_d, fe_up_d};

  for (genvar fe = 0; fe < 2; fe++) begin : g_fe
    logic        wr_en;
    logic [10:0] wr_addr;
    logic [35:0] wr_data;

    /* verilator lint_off PINCONNECTEMPTY */
    align_capture capture (
      .clk           (fe_clk[fe]),
      .rst_n         (check_rst_n[fe]),
      .pins          (fe_d[fe]),
      .pps           (pps),
      .wr_en         (wr_en),
      .wr_addr       (wr_addr),
      .wr_data       (wr_data),
      .wr_gray       (),
      .mark_toggle   (check_toggle[fe]),
      .mark_stamp    ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      align_ram ram (
        .wr_clk  (fe_clk[fe]),
        .wr_en   (wr_en),
        .wr_addr (wr_addr),
        .wr_data (wr_data[9*lane +: 9]),
        .rd_clk  (check_clk),
        .rd_addr (check_addr),
        .rd_data (check_data[36*fe + 9*lane +: 9])
      );
    end
  end

endmodule
