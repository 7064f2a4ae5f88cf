// ============================================================================
// snap_ram.sv -- snapshot buffer, two halves of 4096 x 32
// ============================================================================

module snap_ram (
  input  logic        corr_clk,
  input  logic        direct_write,
  input  logic [11:0] direct_row,
  input  logic [31:0] direct_word,
  input  logic        reflected_write,
  input  logic [11:0] reflected_row,
  input  logic [31:0] reflected_word,

  input  logic        ctrl_clk,
  input  logic        read,
  input  logic [12:0] read_address,
  output logic [31:0] read_data
);

  // The host is told to read after done, so a word read while it is
  // written may come from either capture.
  (* no_rw_check *) logic [31:0] direct_memory    [4096];
  (* no_rw_check *) logic [31:0] reflected_memory [4096];

  // EBRs are configured to zero
  // in quarters, because read_slang unrolls at most 4,000 loop passes
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_zero
    initial
      for (int row = 1024 * quarter; row < 1024 * (quarter + 1); row++) begin
        direct_memory[row]    = '0;
        reflected_memory[row] = '0;
      end
  end

  // ---------------------------------------------------------------- corr port
  always_ff @(posedge corr_clk) begin
    if (direct_write)    direct_memory[direct_row]       <= direct_word;
    if (reflected_write) reflected_memory[reflected_row] <= reflected_word;
  end

  // ---------------------------------------------------------------- ctrl port
  logic [31:0] direct_out, reflected_out;
  logic        read_delayed, odd_word;

  always_ff @(posedge ctrl_clk) begin
    if (read) begin
      direct_out    <= direct_memory[read_address[12:1]];
      reflected_out <= reflected_memory[read_address[12:1]];
      odd_word      <= read_address[0];
    end
    read_delayed <= read;
    if (read_delayed) read_data <= odd_word ? reflected_out : direct_out;
  end

  initial begin
    read_delayed = 1'b0;
    read_data    = '0;
  end

endmodule
