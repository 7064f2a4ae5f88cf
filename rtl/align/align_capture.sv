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
  output logic [31:0] mark_stamp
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
  // marker and write control on copy 0, upper write count on copy 1
  logic [1:0] reset;

  reset_copy #(.COPIES(2)) local_reset (.clk, .reset_n(rst_n), .reset);

  // ---------------------------------------------------------------- PPS marker
  // pps_sample[0] is the sampling flop. All three reset high, so a rising
  // edge needs a low sample taken after the reset was released.
  logic [2:0] pps_sample;

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) pps_sample <= '1;
    else       pps_sample <= {pps_sample[1:0], pps};

  // The marker for the sample taken at edge k is formed one edge later, so
  // the data take one extra register to meet it.
  logic [31:0] aligned;
  logic        marker;

  always_ff @(posedge clk)
    aligned <= captured;

  assign marker = pps_sample[1] & ~pps_sample[2];

  // ---------------------------------------------------------------- FIFO write
  // The write count runs from the domain's reset and never saturates. Its
  // low 12 bits are the FIFO pointer.
  logic [11:0] wr_ptr;
  logic [19:0] wr_upper;

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) wr_en <= 1'b0;
    else          wr_en <= 1'b1;

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else if (wr_en) begin
      wr_ptr  <= wr_ptr + 12'd1;
      wr_gray <= (wr_ptr + 12'd1) ^ ((wr_ptr + 12'd1) >> 1);
    end

  always_ff @(posedge clk or posedge reset[1])
    if (reset[1])                   wr_upper <= '0;
    else if (wr_en && wr_ptr == '1) wr_upper <= wr_upper + 20'd1;

  assign wr_addr = wr_ptr[10:0];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign wr_data[9*lane +: 9] = {marker, aligned[8*lane +: 8]};
  end

  // ---------------------------------------------------------------- marker report
  // The stamp is the write count of the marker sample. It is held from one
  // marker to the next while the toggle crosses to the corr domain, and is
  // read only after its toggle has changed, so it needs no reset.
  always_ff @(posedge clk or posedge reset[0])
    if (reset[0])             mark_toggle <= 1'b0;
    else if (wr_en && marker) mark_toggle <= ~mark_toggle;

  always_ff @(posedge clk)
    if (wr_en && marker)
      mark_stamp <= {wr_upper, wr_ptr};

endmodule
