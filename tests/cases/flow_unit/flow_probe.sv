// ============================================================================
// flow_probe.sv -- small two-clock unit for the flow check
// ============================================================================

module flow_probe (
  input  logic        fe_up_clk,
  input  logic [31:0] fe_up_d,
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  output logic [3:0]  qspi_io
);

  // the image's own handshake copy between two port clocks
  logic [31:0] copied;
  logic [31:0] shifted;

  push_link #(.WIDTH(32), .RESET_VALUE(32'h0123_4567)) link (
    .src_clk   (fe_up_clk),
    .src_reset (1'b0),
    .src_data  (fe_up_d),
    .dst_clk   (qspi_sck),
    .dst_reset (qspi_cs_n),
    .dst_data  (copied)
  );

  always_ff @(posedge qspi_sck)
    shifted <= qspi_cs_n ? copied : {shifted[27:0], 4'd0};

  assign qspi_io = shifted[31:28];

endmodule
