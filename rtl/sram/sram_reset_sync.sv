// ============================================================================
// sram_reset_sync.sv -- reset release synchronizer with parallel copies
// ============================================================================

module sram_reset_sync #(parameter int COPIES = 1) (
  input  logic clk,
  input  logic async_rst_n,
  output logic [COPIES-1:0] rst
);

  logic [1:0] stages;

  (* keep *) always_ff @(posedge clk or negedge async_rst_n)
    if (!async_rst_n) stages <= 2'b11;
    else              stages <= {stages[0], 1'b0};

  // Configuration leaves the stages set, so the domain starts in reset even
  // before its first clock edge or a falling edge of async_rst_n.
  initial stages = 2'b11;

  // Every copy is a second stage of its own, so all of them release on the
  // same edge and each drives a group of at most 64 flip-flops. The keep
  // attribute stops synthesis from merging them.
  if (COPIES == 1) begin : g_single
    assign rst = stages[1];
  end else begin : g_copies
    logic [COPIES-1:1] copies;

    for (genvar index = 1; index < COPIES; index++) begin : g_copy
      (* keep *)
      always_ff @(posedge clk or negedge async_rst_n)
        if (!async_rst_n) copies[index] <= 1'b1;
        else              copies[index] <= stages[0];

      initial copies[index] = 1'b1;
    end

    assign rst = {copies, stages[1]};
  end

endmodule
