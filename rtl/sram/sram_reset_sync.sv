// ============================================================================
// sram_reset_sync.sv -- reset release synchronizer with parallel copies
// ============================================================================

module sram_reset_sync #(parameter int COPIES = 1) (
  input  logic clk,
  input  logic async_rst_n,
  output logic [COPIES-1:0] rst
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge async_rst_n)
    if (!async_rst_n) stages <= 2'b11;
    else              stages <= {stages[0], 1'b0};

  // Configuration leaves the stages set, so the domain starts in reset even
  // before its first clock edge or a falling edge of async_rst_n.
  initial stages = 2'b11;

  // Every copy is a second stage of its own, so all of them release on the
  // same edge and each drives a group of at most 64 flip-flops.
  if (COPIES > 1) begin : g_copies
    (* keep *) logic [COPIES-2:0] copies;

    always_ff @(posedge clk or negedge async_rst_n)
      if (!async_rst_n) copies <= '1;
      else              copies <= {(COPIES - 1){stages[0]}};

    initial copies = '1;

    assign rst = {copies, stages[1]};
  end else begin : g_single
    assign rst = stages[1];
  end

endmodule
