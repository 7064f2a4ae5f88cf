// ============================================================================
// sram_reset_copies.sv -- active-high copies of a reset
// ============================================================================

module sram_reset_copies #(parameter int COPIES = 1) (
  input  logic              clk,
  input  logic              rst_n,
  output logic              rst_now,
  output logic [COPIES-1:0] rst
);

  // rst_now follows rst_n itself and is meant for the few flip-flops that
  // must leave reset on the same edge as rst_n. Each registered copy
  // releases one edge later and drives at most 64 flip-flops. The keep
  // attribute stops synthesis from merging the copies back into one.
  assign rst_now = !rst_n;

  for (genvar index = 0; index < COPIES; index++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) rst[index] <= 1'b1;
      else        rst[index] <= 1'b0;

    initial rst[index] = 1'b1;
  end

endmodule
