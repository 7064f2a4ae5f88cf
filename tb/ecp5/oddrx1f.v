// ============================================================================
// oddrx1f.v -- behavioural ODDRX1F for simulation
// ============================================================================

`timescale 1ns/1ps

module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  // Both bits are registered on the rising edge. D0 leaves at that edge and
  // D1 at the following falling edge. The registers start at zero (GSR).
  reg out    = 1'b0;
  reg second = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      out    <= 1'b0;
      second <= 1'b0;
    end else begin
      out    <= D0;
      second <= D1;
    end

  always @(negedge SCLK)
    if (!RST) out <= second;

  assign Q = out;

endmodule
