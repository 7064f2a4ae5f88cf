// ============================================================================
// lag_cell_ooc.sv -- registered shell for timing one lag cell
// ============================================================================

module lag_cell_ooc (
  input  logic        clk,
  input  logic        reset_in,
  input  logic [11:0] stream_in,
  input  logic [7:0]  line_in,
  input  logic        line_valid_in,
  output logic        reset_out,
  output logic [11:0] stream_out,
  output logic [7:0]  line_out,
  output logic        line_valid_out,
  output logic [31:0] read_out
);

  logic        reset_in_q, reset_out_d;
  logic [11:0] stream_in_q, stream_out_d;
  logic [7:0]  line_in_q, line_out_d;
  logic        valid_in_q, valid_out_d;
  logic [31:0] read_out_d;

  always_ff @(posedge clk) begin
    reset_in_q     <= reset_in;
    stream_in_q    <= stream_in;
    line_in_q      <= line_in;
    valid_in_q     <= line_valid_in;
    reset_out      <= reset_out_d;
    stream_out     <= stream_out_d;
    line_out       <= line_out_d;
    line_valid_out <= valid_out_d;
    read_out       <= read_out_d;
  end

  lag_cell u_cell (
    .clk            (clk),
    .reset_in       (reset_in_q),
    .stream_in      (stream_in_q),
    .line_in        (line_in_q),
    .line_valid_in  (valid_in_q),
    .reset_out      (reset_out_d),
    .stream_out     (stream_out_d),
    .line_out       (line_out_d),
    .line_valid_out (valid_out_d),
    .read_out       (read_out_d)
  );

endmodule
