// ============================================================================
// push_link.sv -- repeated handshake copy of a value
// ============================================================================

module push_link #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit               KEEP_DATA   = 1'b0
) (
  input  logic             src_clk,
  input  logic             src_reset,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_reset,
  output logic [WIDTH-1:0] dst_data
);

  // After either side leaves reset it spends SETTLE cycles copying the far
  // toggle into its own, so a toggle flop that was cleared on one side only
  // can never make the destination sample data that is changing.
  localparam logic [1:0] SETTLE = 2'd3;

  logic req;
  logic ack;

  // A side without a reset of its own starts from these values.
  initial begin
    req = 1'b0;
    ack = 1'b0;
  end

  // ---------------------------------------------------------------- source
  logic [1:0]       ack_sync;
  logic [1:0]       src_settle;
  logic [WIDTH-1:0] held;
  logic             send;

  initial begin
    held       = '0;
    ack_sync   = '0;
    src_settle = '0;
  end

  assign send = src_settle == SETTLE && req == ack_sync[1];

  always_ff @(posedge src_clk or posedge src_reset)
    if (src_reset) begin
      ack_sync   <= '0;
      src_settle <= '0;
      req        <= 1'b0;
    end else begin
      ack_sync <= {ack_sync[0], ack};
      if (src_settle != SETTLE) begin
        src_settle <= src_settle + 1'b1;
        req        <= ack_sync[1];
      end else if (send) begin
        req <= !req;
      end
    end

  // held is never reset, so it stays stable whatever the source reset does
  always_ff @(posedge src_clk)
    if (send) held <= src_data;

  // ---------------------------------------------------------------- destination
  logic [1:0] req_sync;
  logic [1:0] dst_settle;
  logic       take;

  initial begin
    req_sync   = '0;
    dst_settle = '0;
  end

  assign take = dst_settle == SETTLE && req_sync[1] != ack;

  always_ff @(posedge dst_clk or posedge dst_reset)
    if (dst_reset) begin
      req_sync   <= '0;
      dst_settle <= '0;
      ack        <= 1'b0;
    end else begin
      req_sync <= {req_sync[0], req};
      if (dst_settle != SETTLE) begin
        dst_settle <= dst_settle + 1'b1;
        ack        <= req_sync[1];
      end else if (take) begin
        ack <= req_sync[1];
      end
    end

  // With KEEP_DATA the copy has no reset and keeps its value through one,
  // since it only ever loads the held source value.
  if (KEEP_DATA) begin : g_keep
    initial dst_data = RESET_VALUE;

    always_ff @(posedge dst_clk)
      if (take) dst_data <= held;
  end else begin : g_reset
    always_ff @(posedge dst_clk or posedge dst_reset)
      if (dst_reset) dst_data <= RESET_VALUE;
      else if (take) dst_data <= held;
  end

endmodule
