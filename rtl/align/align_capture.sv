// ============================================================================
// align_capture.sv -- front-end capture, PPS marker and FIFO write
// ============================================================================

module align_capture #(
  parameter bit IOLOGIC = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] pins,
  input  logic        pps,

  output logic        wr_en,
  output logic [10:0] wr_addr,
  output logic [35:0] wr_data,

  output logic [11:0] wr_gray,
  output logic        mark_toggle,
  output logic [11:0] mark_index,
  output logic [31:0] mark_interval
);

  // ---------------------------------------------------------------- pin registers
  logic [31:0] captured;

  if (IOLOGIC) begin : g_iologic
    for (genvar pin = 0; pin < 32; pin++) begin : g_pin
      IFS1P3DX pin_register (
        .D    (pins[pin]),
        .SP   (1'b1),
        .SCLK (clk),
        .CD   (1'b0),
        .Q    (captured[pin])
      );
    end
  end else begin : g_fabric
    always_ff @(posedge clk)
      captured <= pins;
  end

  // ---------------------------------------------------------------- local reset
  // one active-high copy for the 30 flops that need a reset
  logic reset;

  reset_copy local_reset (.clk, .reset_n(rst_n), .reset);

  // ---------------------------------------------------------------- PPS marker
  // pps_sample[0] is the sampling flop. All three reset high, so a rising
  // edge needs a low sample taken after the reset was released.
  logic [2:0] pps_sample;

  always_ff @(posedge clk or posedge reset)
    if (reset) pps_sample <= '1;
    else       pps_sample <= {pps_sample[1:0], pps};

  // The marker for the sample taken at edge k is formed one edge later, so
  // the data take one extra register to meet it.
  logic [31:0] aligned;
  logic        marker;

  always_ff @(posedge clk)
    aligned <= captured;

  assign marker = pps_sample[1] & ~pps_sample[2];

  // ---------------------------------------------------------------- FIFO write
  logic [11:0] wr_ptr;

  always_ff @(posedge clk or posedge reset)
    if (reset) wr_en <= 1'b0;
    else       wr_en <= 1'b1;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else if (wr_en) begin
      wr_ptr  <= wr_ptr + 12'd1;
      wr_gray <= (wr_ptr + 12'd1) ^ ((wr_ptr + 12'd1) >> 1);
    end

  assign wr_addr = wr_ptr[10:0];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign wr_data[9*lane +: 9] = {marker, aligned[8*lane +: 8]};
  end

  // ---------------------------------------------------------------- marker report
  // Index and interval are held from one marker to the next while the
  // toggle crosses to the corr domain.
  logic [31:0] interval_count;
  logic        interval_known;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      mark_toggle    <= 1'b0;
      interval_known <= 1'b0;
    end else if (wr_en && marker) begin
      mark_toggle    <= ~mark_toggle;
      interval_known <= 1'b1;
    end

  // The report is read only after its toggle has changed, and the count
  // only once interval_known is set, so neither needs a reset. Their
  // constants are applied with masks rather than muxes, because synthesis
  // would map a mux to a constant onto the flops' set/reset input.
  always_ff @(posedge clk)
    if (wr_en && marker) begin
      mark_index    <= wr_ptr;
      mark_interval <= interval_count & {32{interval_known}};
    end

  always_ff @(posedge clk)
    if (wr_en && (marker || interval_count != '1))
      interval_count <= (interval_count & {32{!marker}}) + 32'd1;

endmodule
