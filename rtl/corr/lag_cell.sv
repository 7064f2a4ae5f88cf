// ============================================================================
// lag_cell.sv -- three folded lags with an accumulator ring
// ============================================================================

module lag_cell (
  input  logic        clk,
  input  logic        reset_in,
  input  logic [11:0] stream_in,
  input  logic [7:0]  line_in,
  input  logic        line_valid_in,
  output logic        reset_out,
  output logic [11:0] stream_out,
  output logic [7:0]  line_out,
  output logic        line_valid_out,
  output logic [31:0] read_out
);

  localparam int RE = 0;
  localparam int IM = 1;

  // ---------------------------------------------------------------- LUT functions
  localparam logic [15:0] GATED_SUM  = 16'h7888;  // (a & b) + (c & d)
  localparam logic [15:0] GATED_DIFF = 16'h8777;  // (c & d) - (a & b), carry in 1
  localparam logic [15:0] PLAIN_SUM  = 16'h5A5A;  // a + c
  localparam logic [15:0] PLAIN_DIFF = 16'hA5A5;  // c - a, carry in 1
  localparam logic [15:0] RING_SUM   = 16'hD2D2;  // (a & ~b) + c

  // ---------------------------------------------------------------- local reset
  // The reset moves down the cells one cycle per cell, so no reset net
  // spans the array. It clears only the line's valid bits.
  logic reset_q;

  always_ff @(posedge clk)
    reset_q <= reset_in;

  assign reset_out = reset_q;

  // ---------------------------------------------------------------- reflected stream
  // The stream carries {r, clear, dump, phase} one sample per cycle and is
  // delayed by one slot in every cell, so cell c works c slots behind cell 0
  // and the cells dump one after another. This holds only because the slot
  // strobe comes exactly every third cycle. The stream has no reset. What a
  // reset leaves in it drains out of the last cell within one slot per cell,
  // long before the first write window of a block that starts after the
  // reset.
  logic [11:0] delay [3];

  always_ff @(posedge clk) begin
    delay[0] <= stream_in;
    delay[1] <= delay[0];
    delay[2] <= delay[1];
  end

  assign stream_out = delay[2];

  logic [3:0] refl_i, refl_q;
  logic       dump_q;
  logic [1:0] phase_q;

  assign refl_i  = delay[0][11:8];
  assign refl_q  = delay[0][7:4];
  assign dump_q  = delay[1][2];
  assign phase_q = delay[1][1:0];

  // ---------------------------------------------------------------- line stages
  // Four stages per cell, so the tap of cell c is stage 4c + 2, which holds
  // the sample that its delayed stream needs. The line shifts as the phase-0
  // sample enters the cell, so cell c shifts c slots after cell 0.
  logic [7:0] stage [4];
  logic       shift;

  assign shift = stream_in[1:0] == 2'd0;

  always_ff @(posedge clk)
    if (shift) begin
      stage[0] <= line_in;
      for (int depth = 1; depth < 4; depth++) stage[depth] <= stage[depth-1];
    end

  assign line_out = stage[3];

  // ---------------------------------------------------------------- line valid
  // The line data has no reset. A valid bit per stage marks the samples that
  // entered after the reset, and the first slot with a valid tap clears the
  // ring entries as a block start does, so the samples from before the
  // reset add nothing, exactly as if the line had been reset to zero.
  logic [3:0] valid;
  logic       clear_ring;

  always_ff @(posedge clk)
    if (reset_q)    valid <= '0;
    else if (shift) valid <= {valid[2:0], line_valid_in};

  assign line_valid_out = valid[3];

  always_ff @(posedge clk)
    clear_ring <= delay[0][3] || (valid[2] && !valid[3]);

  logic [4:0] line_i, line_q;
  assign line_i = {stage[2][7], stage[2][7:4]};
  assign line_q = {stage[2][3], stage[2][3:0]};

  // ---------------------------------------------------------------- carry links
  // The chains of each pipeline stage are linked into one, because nextpnr
  // adds two feed cells at the ends of every chain. The order puts the
  // false carry paths through the linked chains where they have slack.
  logic [10:0] link_front;
  logic [3:0]  link_back;

  assign link_front[0] = 1'b0;
  assign link_back[0]  = 1'b0;

  // ---------------------------------------------------------------- bit-plane rows
  // Real row j is refl_i[j] x_i + refl_q[j] x_q, imaginary row j is
  // refl_q[j] x_i - refl_i[j] x_q. Row 3 has weight -8.
  logic [4:0] row [2][4];

  for (genvar j = 0; j < 4; j++) begin : g_row
    carry_chain #(.WIDTH(5), .INITS(64'(GATED_SUM))) u_re (
      .a        ({5{refl_i[j]}}),
      .b        (line_i),
      .c        ({5{refl_q[j]}}),
      .d        (line_q),
      .link_in  (link_front[j]),
      .sum      (row[RE][j]),
      .link_out (link_front[j+1])
    );

    carry_chain #(.WIDTH(5), .INITS(64'(GATED_DIFF)), .CARRY_INS(4'b0001)) u_im (
      .a        ({5{refl_i[j]}}),
      .b        (line_q),
      .c        ({5{refl_q[j]}}),
      .d        (line_i),
      .link_in  (link_front[j+4]),
      .sum      (row[IM][j]),
      .link_out (link_front[j+5])
    );
  end

  // ---------------------------------------------------------------- row pairs
  // low = row0 + 2 row1 and high = row2 - 2 row3; bit 0 of each passes
  logic [5:0] low_upper [2];
  logic [5:0] high_upper [2];
  logic [6:0] low_q [2];
  logic [6:0] high_q [2];

  for (genvar part = 0; part < 2; part++) begin : g_pair
    carry_chain #(
      .WIDTH          (12),
      .SEGMENTS       (2),
      .SEGMENT_WIDTHS (32'({8'd6, 8'd6})),
      .INITS          (64'({PLAIN_DIFF, PLAIN_SUM})),
      .CARRY_INS      (4'b0010)
    ) u_pair (
      .a        ({row[part][3][4], row[part][3], {2{row[part][0][4]}}, row[part][0][4:1]}),
      .b        ('0),
      .c        ({{2{row[part][2][4]}}, row[part][2][4:1], row[part][1][4], row[part][1]}),
      .d        ('0),
      .link_in  (link_front[8+part]),
      .sum      ({high_upper[part], low_upper[part]}),
      .link_out (link_front[9+part])
    );

    always_ff @(posedge clk) begin
      low_q[part]  <= {low_upper[part],  row[part][0][0]};
      high_q[part] <= {high_upper[part], row[part][2][0]};
    end
  end

  // ---------------------------------------------------------------- products
  // product = low + 4 high, exact in 9 bits
  logic [8:0] product [2];

  for (genvar part = 0; part < 2; part++) begin : g_product
    carry_chain #(.WIDTH(7), .INITS(64'(PLAIN_SUM))) u_sum (
      .a        ({{2{low_q[part][6]}}, low_q[part][6:2]}),
      .b        ('0),
      .c        (high_q[part]),
      .d        ('0),
      .link_in  (link_back[part]),
      .sum      (product[part][8:2]),
      .link_out (link_back[part+1])
    );

    assign product[part][1:0] = low_q[part][1:0];
  end

  // ---------------------------------------------------------------- accumulator ring
  // One entry per folded lag in distributed RAM. The entry of the phase is
  // read asynchronously and written back in the same cycle, and the idle
  // phase writes nothing. The clear term zeroes the entry that enters the
  // adder, so the first product of a block is written.
  // The phase drives both halves of the address and the idle phase drives
  // the write enable, so no RAM input is a constant that nextpnr would route
  // from its one driver.
  logic [31:0] ring [16];
  logic [31:0] ring_entry;
  logic [15:0] ring_sum [2];
  logic [3:0]  ring_address;
  logic        ring_write;

  assign ring_address = {phase_q, phase_q};
  assign ring_write   = phase_q != 2'd3;
  assign ring_entry   = ring[ring_address];

  carry_chain #(
    .WIDTH          (32),
    .SEGMENTS       (2),
    .SEGMENT_WIDTHS (32'({8'd16, 8'd16})),
    .INITS          (64'({RING_SUM, RING_SUM}))
  ) u_ring (
    .a        (ring_entry),
    .b        ({32{clear_ring}}),
    .c        ({{7{product[IM][8]}}, product[IM], {7{product[RE][8]}}, product[RE]}),
    .d        ('0),
    .link_in  (link_back[2]),
    .sum      ({ring_sum[IM], ring_sum[RE]}),
    .link_out (link_back[3])
  );

  always_ff @(posedge clk)
    if (ring_write) ring[ring_address] <= {ring_sum[IM], ring_sum[RE]};

  // verilator lint_off UNUSEDSIGNAL
  // Both linked chains end open.
  logic link_end_front, link_end_back;
  assign link_end_front = link_front[10];
  assign link_end_back  = link_back[3];
  // verilator lint_on UNUSEDSIGNAL

  // ---------------------------------------------------------------- read register
  // The last sums of a block go straight to the read register, which is
  // zero in every other cycle, so the readout tree is a plain OR.
  always_ff @(posedge clk)
    read_out <= dump_q ? {ring_sum[RE], ring_sum[IM]} : '0;

endmodule
