// ============================================================================
// reset_copy.sv -- registered copies of one domain reset
// ============================================================================

module reset_copy #(
  parameter int COPIES     = 1,
  parameter bit ACTIVE_LOW = 1'b0
) (
  input  logic              clk,
  input  logic              reset_n,
  output logic [COPIES-1:0] reset
);

  // Each copy asserts with reset_n and releases one clk edge after it. The
  // keep stops synthesis from merging the copies back into one net.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk or negedge reset_n)
      if (!reset_n) reset[copy] <= !ACTIVE_LOW;
      else          reset[copy] <= ACTIVE_LOW;
  end

endmodule
