// ============================================================================
// source_step.sv -- the held copy's count source: step found by equality
// against the same step found by difference
// ============================================================================
// The two enables of rtl/mon/held_config.sv side by side: the form by
// difference (a step below four, or the reloaded count) and the form by
// equality with the source plus one, two and three, kept beside it. The
// inputs are free. ok holds while both sources agree and the kept values
// are the source plus one to three. run.sh proves ok by induction with
// Yosys' sat, and shows the proof failing on a copy whose bound is five.

module source_step (
  input  logic        clk,
  input  logic        relock,
  input  logic        loaded,
  input  logic [31:0] second,
  input  logic [31:0] second_base,
  output logic        ok
);
  logic [31:0] source_diff, source_eq, next1, next2, next3;

  initial begin
    source_diff = '0;
    source_eq   = '0;
    next1       = 32'd1;
    next2       = 32'd2;
    next3       = 32'd3;
  end

  wire [31:0] step = second - source_diff;

  always_ff @(posedge clk)
    if (!relock || step < 32'd4 || (loaded && second == second_base))
      source_diff <= second;

  wire load_eq = !relock || second == next1 || second == next2 || second == next3 ||
                 (loaded && second == second_base);

  always_ff @(posedge clk)
    if (load_eq) begin
      source_eq <= second;
      next1     <= second + 32'd1;
      next2     <= second + 32'd2;
      next3     <= second + 32'd3;
    end

  assign ok = (source_diff == source_eq) && (next1 == source_eq + 32'd1) &&
              (next2 == source_eq + 32'd2) && (next3 == source_eq + 32'd3);
endmodule
