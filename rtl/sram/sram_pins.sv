// ============================================================================
// sram_pins.sv -- SRAM pads and their IOLOGIC registers
// ============================================================================

module sram_pins (
  input  logic        clk,
  input  logic        rst,

  input  logic [19:0] cmd_addr,
  input  logic        cmd_ce_n,
  input  logic        cmd_we_n,
  input  logic [35:0] write_data,
  input  logic        write_drive,
  output logic [35:0] read_data,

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

  // ---------------------------------------------------------------- static pins
  assign sram_adv_ld_n = 1'b0;
  assign sram_oe_n     = 1'b0;
  assign sram_bw_n     = 4'b0000;
  assign sram_cen_n    = 1'b0;
  assign sram_zz       = 1'b0;
  assign sram_mode     = 1'b0;

  // ---------------------------------------------------------------- forwarded clock
  // D0 = 0 and D1 = 1 put the SRAM's rising edge half a cycle after ours,
  // in the middle of every command and write data bit.
  ODDRX1F clock_out (
    .SCLK(clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sram_clk_pin)
  );

  // ---------------------------------------------------------------- command
  // A path reset deselects the SRAM at an sram_clk edge, never between
  // edges, because a change inside its setup or hold window can start a
  // write at a garbage address. The address needs no reset, since the SRAM
  // ignores it while deselected.
  for (genvar bit_index = 0; bit_index < 20; bit_index++) begin : g_addr
    OFS1P3IX addr_reg (
      .SCLK(clk), .SP(1'b1), .CD(1'b0), .D(cmd_addr[bit_index]), .Q(sram_a[bit_index])
    );
  end

  OFS1P3JX ce_reg (
    .SCLK(clk), .SP(1'b1), .PD(rst), .D(cmd_ce_n), .Q(sram_ce_n)
  );
  OFS1P3JX we_reg (
    .SCLK(clk), .SP(1'b1), .PD(rst), .D(cmd_we_n), .Q(sram_we_n)
  );

  // ---------------------------------------------------------------- data
  // No reset here, so a write launched before a path reset still drives its
  // data. The three registers of a pin share one IOLOGIC and its set/reset
  // mode, so all are the synchronous cells with set/reset tied low. The
  // tristate register is the set type, which keeps the drivers off from
  // configuration.
  for (genvar bit_index = 0; bit_index < 36; bit_index++) begin : g_dq
    logic pad_out, pad_tristate, pad_in;

    OFS1P3IX out_reg (
      .SCLK(clk), .SP(1'b1), .CD(1'b0), .D(write_data[bit_index]), .Q(pad_out)
    );
    OFS1P3JX tristate_reg (
      .SCLK(clk), .SP(1'b1), .PD(1'b0), .D(~write_drive), .Q(pad_tristate)
    );
    IFS1P3IX in_reg (
      .SCLK(clk), .SP(1'b1), .CD(1'b0), .D(pad_in), .Q(read_data[bit_index])
    );
    BB pad (.I(pad_out), .T(pad_tristate), .O(pad_in), .B(sram_dq[bit_index]));
  end

endmodule
