// ============================================================================
// netlist_cells.v -- ECP5 logic and I/O cells for netlist simulation
// ============================================================================

`timescale 1ns/1ps

// This file replaces cells.v in netlist runs. The installed common_sim.vh
// cannot be read there, because its TRELLIS_IO compares T with z, and a
// netlist that instantiates the pad then fails to build in Verilator. The
// carry cell is still the installed one.
`include "ccu2c_sim.vh"

// ---------------------------------------------------------------- LUTs
// A mux tree rather than an indexed select, so an unknown input whose
// cofactors agree gives a known output in Icarus, as in the library.
module LUT4 #(
  parameter [15:0] INIT = 16'h0000
) (
  input  A, B, C, D,
  output Z
);
  wire [7:0] by_d = D ? INIT[15:8] : INIT[7:0];
  wire [3:0] by_c = C ? by_d[7:4]  : by_d[3:0];
  wire [1:0] by_b = B ? by_c[3:2]  : by_c[1:0];
  assign Z = A ? by_b[1] : by_b[0];
endmodule

module LUT2 #(
  parameter [3:0] INIT = 4'h0
) (
  input  A, B,
  output Z
);
  wire [1:0] by_b = B ? INIT[3:2] : INIT[1:0];
  assign Z = A ? by_b[1] : by_b[0];
endmodule

module PFUMX (input ALUT, BLUT, C0, output Z);
  assign Z = C0 ? ALUT : BLUT;
endmodule

module L6MUX21 (input D0, D1, SD, output Z);
  assign Z = SD ? D1 : D0;
endmodule

// ---------------------------------------------------------------- flip-flop
// Every flip-flop starts at its REGSET value, as after configuration.
module TRELLIS_FF #(
  parameter GSR     = "ENABLED",
  parameter CEMUX   = "1",
  parameter CLKMUX  = "CLK",
  parameter LSRMUX  = "LSR",
  parameter SRMODE  = "LSR_OVER_CE",
  parameter REGSET  = "RESET",
  parameter LSRMODE = "LSR"
) (
  input      CLK, LSR, CE, DI, M,
  output reg Q
);
  wire clock  = (CLKMUX == "INV") ? ~CLK : CLK;
  wire reset  = (LSRMUX == "INV") ? ~LSR : LSR;
  wire enable = (CEMUX == "1")   ? 1'b1 :
                (CEMUX == "0")   ? 1'b0 :
                (CEMUX == "INV") ? ~CE  : CE;
  wire value  = (LSRMODE == "PRLD") ? M : (REGSET == "SET");

  initial Q = (REGSET == "SET");

  generate
    if (SRMODE == "ASYNC") begin : g_async
      always @(posedge clock or posedge reset)
        if (reset)       Q <= value;
        else if (enable) Q <= DI;
    end else begin : g_sync
      always @(posedge clock)
        if (reset)       Q <= value;
        else if (enable) Q <= DI;
    end
  endgenerate
endmodule

// ---------------------------------------------------------------- distributed RAM
// Synchronous write, asynchronous read. A read of the address being written
// returns the old word until the write edge.
module TRELLIS_DPR16X4 #(
  parameter        WCKMUX  = "WCK",
  parameter        WREMUX  = "WRE",
  parameter [63:0] INITVAL = 64'h0
) (
  input  [3:0] DI,
  input  [3:0] WAD,
  input        WRE,
  input        WCK,
  input  [3:0] RAD,
  output [3:0] DO
);
  reg [3:0] memory [0:15];

  integer index;
  initial
    for (index = 0; index < 16; index = index + 1)
      memory[index] = INITVAL[4 * index +: 4];

  wire clock = (WCKMUX == "INV") ? ~WCK : WCK;
  wire write = (WREMUX == "1")   ? 1'b1 :
               (WREMUX == "0")   ? 1'b0 :
               (WREMUX == "INV") ? ~WRE : WRE;

  always @(posedge clock)
    if (write) memory[WAD] <= DI;

  assign DO = memory[RAD];
endmodule

// ---------------------------------------------------------------- I/O
// T high turns the output off, and an open T counts as low, as in BB.
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  B,
  input  I,
  input  T,
  output O
);
  generate
    if (DIR == "INPUT") begin : g_input
      assign O = B;
    end else if (DIR == "OUTPUT") begin : g_output
      assign B = (T === 1'b1) ? 1'bz : I;
      assign O = 1'bx;
    end else begin : g_bidir
      assign B = (T === 1'b1) ? 1'bz : I;
      assign O = B;
    end
  endgenerate
endmodule

// Yosys leaves the QSPI IO tristate as this internal cell, because the
// image has no pad primitive on those pins.
module \$_TBUF_ (input A, input E, output Y);
  assign Y = E ? A : 1'bz;
endmodule

module VLO (output Z);
  assign Z = 1'b0;
endmodule

module VHI (output Z);
  assign Z = 1'b1;
endmodule
