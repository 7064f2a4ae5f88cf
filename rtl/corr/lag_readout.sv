// ============================================================================
// lag_readout.sv -- pipelined OR tree over the cells' read registers
// ============================================================================

module lag_readout #(
  parameter int CELLS = 43
) (
  input  logic        clk,
  input  logic [31:0] cell_value [CELLS],
  output logic [31:0] value
);

  // At most one read register is nonzero in any cycle.
  localparam int GROUP  = 16;
  localparam int GROUPS = (CELLS + GROUP - 1) / GROUP;

  logic [31:0] group_value [GROUPS];

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      logic [31:0] merged;
      merged = '0;
      for (int member = 0; member < GROUP; member++)
        if ((group << 4) + member < CELLS)
          merged = merged | cell_value[(group << 4) + member];
      group_value[group] <= merged;
    end
  end

  always_ff @(posedge clk) begin
    logic [31:0] merged;
    merged = '0;
    for (int group = 0; group < GROUPS; group++)
      merged = merged | group_value[group];
    value <= merged;
  end

endmodule
