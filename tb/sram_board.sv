// ============================================================================
// sram_board.sv -- SRAM, board traces and pad delays
// ============================================================================

`timescale 1ns/1ps

module sram_board (
  input  logic        sram_clk,
  input  logic [19:0] sram_a,
  inout  wire  [35:0] sram_dq,
  input  logic        sram_ce_n,
  input  logic        sram_we_n,
  input  logic        sram_adv_ld_n,
  input  logic        sram_oe_n,
  input  logic [3:0]  sram_bw_n,
  input  logic        sram_cen_n,
  input  logic        sram_zz,
  input  logic        sram_mode
);

  import tb_pkg::*;

  // ---------------------------------------------------------------- FPGA to SRAM
  // Each path is the FPGA output delay plus the trace. The RTL drives its
  // pins at the clock edge, so these delays are the whole flight time.
  logic        clock_at_sram;
  logic [19:0] a_at_sram;
  logic        ce_n_at_sram, we_n_at_sram, adv_ld_n_at_sram, oe_n_at_sram;
  logic [3:0]  bw_n_at_sram;
  logic        cen_n_at_sram, zz_at_sram, mode_at_sram;
  logic [35:0] dq_at_sram;

  tb_delay #(.WIDTH(1), .KEY("sram_clk_path_ps"), .DEFAULT_PS(4500.0)) clock_path (
    .in(sram_clk), .out(clock_at_sram));

  tb_delay #(.WIDTH(31), .KEY("sram_out_path_ps"), .DEFAULT_PS(4780.0)) command_path (
    .in ({sram_a, sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n, sram_bw_n,
          sram_cen_n, sram_zz, sram_mode}),
    .out({a_at_sram, ce_n_at_sram, we_n_at_sram, adv_ld_n_at_sram, oe_n_at_sram, bw_n_at_sram,
          cen_n_at_sram, zz_at_sram, mode_at_sram}));

  tb_delay #(.WIDTH(36), .KEY("sram_out_path_ps"), .DEFAULT_PS(4780.0)) data_out_path (
    .in(sram_dq), .out(dq_at_sram));

  // ---------------------------------------------------------------- SRAM
  logic [35:0] sram_out;
  logic        sram_drive;

  sram_model memory (
    .clk      (clock_at_sram),
    .a        (a_at_sram),
    .ce_n     (ce_n_at_sram),
    .we_n     (we_n_at_sram),
    .adv_ld_n (adv_ld_n_at_sram),
    .oe_n     (oe_n_at_sram),
    .bw_n     (bw_n_at_sram),
    .cen_n    (cen_n_at_sram),
    .zz       (zz_at_sram),
    .mode     (mode_at_sram),
    .dq_in    (dq_at_sram),
    .dq_out   (sram_out),
    .dq_oe    (sram_drive));

  // ---------------------------------------------------------------- SRAM to FPGA
  // Trace plus FPGA input delay, so the RTL's capture register sees the
  // word as its IOLOGIC register would.
  logic [35:0] out_at_fpga;
  logic        drive_at_fpga;

  tb_delay #(.WIDTH(37), .KEY("sram_in_path_ps"), .DEFAULT_PS(1500.0)) data_in_path (
    .in({sram_drive, sram_out}), .out({drive_at_fpga, out_at_fpga}));

  // ---------------------------------------------------------------- FPGA write cycles
  // The RTL's internal edge is the falling edge of the inverted forwarded
  // clock. A write launched there drives DQ for the cycle two edges later.
  // Zero-delay RTL drives that cycle from the edge itself, while the SRAM's
  // last read word reaches the capture register up to the input delay later,
  // so the board yields the net 0.5 ns into every FPGA write cycle instead
  // of showing a contention that the pins never see.
  logic [2:0] write_pipe = 3'b0;
  logic       fpga_drive = 1'b0;
  logic       fpga_turn  = 1'b0;
  logic       fpga_drive_at_sram;

  always @(negedge sram_clk) if (sram_clk === 1'b0) begin
    #(0.001);
    write_pipe = {write_pipe[1:0], (sram_ce_n === 1'b0 && sram_we_n === 1'b0)};
    fpga_drive = write_pipe[2];
    // no wake-up when the turn flag keeps its value
    if (fpga_turn !== write_pipe[2]) begin
      #(0.499);
      fpga_turn = write_pipe[2];
    end
  end

  assign sram_dq = (drive_at_fpga && !fpga_turn) ? out_at_fpga : 36'bz;

  tb_delay #(.WIDTH(1), .KEY("sram_out_path_ps"), .DEFAULT_PS(4780.0)) drive_path (
    .in(fpga_drive), .out(fpga_drive_at_sram));

  // ---------------------------------------------------------------- contention
  int contentions = 0;

  always @(fpga_drive_at_sram or sram_drive)
    if (fpga_drive_at_sram && sram_drive) begin
      contentions++;
      if (contentions <= 10) tb_error("sram", "bus contention at the SRAM pins: write data against read data");
    end

  // Outside the FPGA's write cycles, anything else driving DQ while the
  // SRAM's word is on the net changes it. Inside them the order of the two
  // drivers is not resolved at zero delay, and the check at the SRAM pins
  // above applies instead.
  always @(sram_dq or drive_at_fpga or out_at_fpga) begin
    #(0.001);
    if (drive_at_fpga && !fpga_drive && !fpga_turn && sram_dq !== out_at_fpga) begin
      contentions++;
      if (contentions <= 10)
        tb_error("sram", $sformatf("bus contention at the FPGA pins: DQ reads %h while the SRAM drives %h (write cycles %b)",
                                   sram_dq, out_at_fpga, write_pipe));
    end
  end

  // ---------------------------------------------------------------- clock activity
  longint clock_edges = 0;
  always @(posedge sram_clk) clock_edges++;

  initial begin : clock_watch
    longint seen;
    forever begin
      seen = clock_edges;
      #(1000.0);
      if (image_ready && all_plls_locked() && clock_edges == seen)
        tb_error("sram", "sram_clk stopped while the image is out of reset");
    end
  end

  final if (contentions > 0) tb_info("sram", $sformatf("%0d contentions", contentions));

endmodule
