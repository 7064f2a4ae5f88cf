// ============================================================================
// carry_chain.sv -- carry-chain adders with logic fused into their LUTs
// ============================================================================

// Each segment adds h(a, b) and g(c, d) bit by bit for its own 16-bit LUT
// function. The carry cell takes its generate term from the c = d = 0
// quarter of the function, so g(0, 0) must be 0 and h(a, b) must be the
// first operand.
//
// Every segment starts with a half cell that has no propagate and
// generates the segment's carry in, so a segment never depends on the
// carry below it. Segments share cells, so two odd-length segments waste
// no half cell. Chains are linked only so that nextpnr places them as
// one chain, because it adds a feed cell at each end of every chain.

module carry_chain #(
  parameter int          WIDTH          = 8,
  parameter int          SEGMENTS       = 1,
  parameter logic [31:0] SEGMENT_WIDTHS = 32'(WIDTH),
  parameter logic [63:0] INITS          = 64'h5A5A,
  parameter logic [3:0]  CARRY_INS      = 4'b0000
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic [WIDTH-1:0] d,
  input  logic             link_in,
  output logic [WIDTH-1:0] sum,
  output logic             link_out
);

  // ---------------------------------------------------------------- segments
  // Segment s has SEGMENT_WIDTHS[8s+7:8s] bits and function INITS[16s+15:16s].
  function automatic int segment_width(input int segment);
    return int'(SEGMENT_WIDTHS[(segment << 3) +: 8]);
  endfunction

  function automatic int segment_base(input int segment);
    int base;
    base = 0;
    for (int index = 0; index < segment; index++) base += segment_width(index);
    return base;
  endfunction

  function automatic logic [15:0] segment_init(input int segment);
    return INITS[(segment << 4) +: 16];
  endfunction

  // The carry logic is only an adder when the function splits into
  // h(a, b) ^ g(c, d) with g(0, 0) = 0.
  function automatic bit splits(input logic [15:0] table_bits);
    for (int index = 0; index < 16; index++)
      if (table_bits[index] != (table_bits[index & 3] ^ table_bits[index & 12] ^ table_bits[0]))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit segments_valid();
    for (int segment = 0; segment < SEGMENTS; segment++)
      if (!splits(segment_init(segment)) || segment_width(segment) == 0) return 1'b0;
    return segment_base(SEGMENTS) == WIDTH && SEGMENTS <= 4;
  endfunction

  if (!segments_valid()) begin : g_bad_parameters
    $error("carry_chain: segment widths or LUT functions are not valid");
  end

`ifdef SYNTHESIS

  // ---------------------------------------------------------------- CCU2C cells
  localparam int HALVES = WIDTH + SEGMENTS;
  localparam int CELLS  = (HALVES + 1) / 2;
  localparam int SPAN   = CELLS + CELLS;

  // LUT function of one half cell: the carry start of a segment, a data
  // bit, or an unused top half
  function automatic logic [15:0] half_init(input int half);
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      if (half == segment_base(segment) + segment)
        return CARRY_INS[segment] ? 16'h00FF : 16'h0000;
      if (half > segment_base(segment) + segment &&
          half <= segment_base(segment) + segment + segment_width(segment))
        return segment_init(segment);
    end
    return 16'h0000;
  endfunction

  // An input that a half's function ignores takes a signal that the cell
  // already uses, because nextpnr routes every constant input from one
  // driver across the whole device.
  function automatic bit depends(input int half, input int input_index);
    logic [15:0] table_bits;
    table_bits = half_init(half);
    for (int index = 0; index < 16; index++)
      if (table_bits[index] != table_bits[index ^ (1 << input_index)]) return 1'b1;
    return 1'b0;
  endfunction

  // A carry start half holds a constant, so the spare comes from a data half.
  function automatic bit starts_segment(input int half);
    for (int segment = 0; segment < SEGMENTS; segment++)
      if (half == segment_base(segment) + segment) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int spare_input(input int carry_cell);
    for (int half = 0; half < 2; half++)
      for (int input_index = 0; input_index < 4; input_index++)
        if (!starts_segment(carry_cell + carry_cell + half)
            && depends(carry_cell + carry_cell + half, input_index))
          return (half << 2) + input_index;
    return -1;
  endfunction

  logic [SPAN-1:0] half_a, half_b, half_c, half_d, half_sum;
  logic [CELLS:0]  carry;

  always_comb begin
    half_a = '0;
    half_b = '0;
    half_c = '0;
    half_d = '0;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      half_d[segment_base(segment) + segment] = 1'b1;
      for (int position = 0; position < segment_width(segment); position++) begin
        half_a[segment_base(segment) + segment + 1 + position] = a[segment_base(segment) + position];
        half_b[segment_base(segment) + segment + 1 + position] = b[segment_base(segment) + position];
        half_c[segment_base(segment) + segment + 1 + position] = c[segment_base(segment) + position];
        half_d[segment_base(segment) + segment + 1 + position] = d[segment_base(segment) + position];
      end
    end
  end

  always_comb
    for (int segment = 0; segment < SEGMENTS; segment++)
      for (int position = 0; position < segment_width(segment); position++)
        sum[segment_base(segment) + position] =
          half_sum[segment_base(segment) + segment + 1 + position];

  assign carry[0] = link_in;
  assign link_out = carry[CELLS];

  for (genvar index = 0; index < CELLS; index++) begin : g_cell
    localparam int LOW   = index + index;
    localparam int HIGH  = index + index + 1;
    localparam int SPARE = spare_input(index);

    if (SPARE < 0) begin : g_no_input
      $error("carry_chain: a carry cell uses no input");
    end

    logic [7:0] used;
    logic       spare;

    assign used  = {half_d[HIGH], half_c[HIGH], half_b[HIGH], half_a[HIGH],
                    half_d[LOW],  half_c[LOW],  half_b[LOW],  half_a[LOW]};
    assign spare = used[SPARE];

    CCU2C #(
      .INIT0     (half_init(LOW)),
      .INIT1     (half_init(HIGH)),
      .INJECT1_0 ("NO"),
      .INJECT1_1 ("NO")
    ) u_ccu2c (
      .CIN  (carry[index]),
      .A0   (depends(LOW, 0)  ? half_a[LOW]  : spare),
      .B0   (depends(LOW, 1)  ? half_b[LOW]  : spare),
      .C0   (depends(LOW, 2)  ? half_c[LOW]  : spare),
      .D0   (depends(LOW, 3)  ? half_d[LOW]  : spare),
      .A1   (depends(HIGH, 0) ? half_a[HIGH] : spare),
      .B1   (depends(HIGH, 1) ? half_b[HIGH] : spare),
      .C1   (depends(HIGH, 2) ? half_c[HIGH] : spare),
      .D1   (depends(HIGH, 3) ? half_d[HIGH] : spare),
      .S0   (half_sum[LOW]),
      .S1   (half_sum[HIGH]),
      .COUT (carry[index+1])
    );
  end

`else

  // ---------------------------------------------------------------- model
  // Each segment adds h(a, b) and g(c, d), read from the two quarters of
  // its function. Whole-vector logic keeps the model fast, and an unknown
  // input that the function ignores (a cleared ring entry) gives a known
  // result.
  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
    localparam int          BASE  = segment_base(segment);
    localparam int          SPAN  = segment_width(segment);
    localparam logic [15:0] TABLE = segment_init(segment);
    localparam logic [3:0]  FIRST  = TABLE[3:0];
    localparam logic [3:0]  SECOND = {TABLE[12], TABLE[8], TABLE[4], TABLE[0]} ^ {4{TABLE[0]}};

    logic [SPAN-1:0] a_part, b_part, c_part, d_part, first, second;

    assign a_part = a[BASE +: SPAN];
    assign b_part = b[BASE +: SPAN];
    assign c_part = c[BASE +: SPAN];
    assign d_part = d[BASE +: SPAN];

    assign first  = ({SPAN{FIRST[0]}} & ~a_part & ~b_part) | ({SPAN{FIRST[1]}} & a_part & ~b_part) |
                    ({SPAN{FIRST[2]}} & ~a_part & b_part)  | ({SPAN{FIRST[3]}} & a_part & b_part);
    assign second = ({SPAN{SECOND[1]}} & c_part & ~d_part) | ({SPAN{SECOND[2]}} & ~c_part & d_part) |
                    ({SPAN{SECOND[3]}} & c_part & d_part);

    assign sum[BASE +: SPAN] = first + second + SPAN'(CARRY_INS[segment]);
  end

  assign link_out = 1'b0;

  // verilator lint_off UNUSEDSIGNAL
  // The model starts every segment from its own carry in, as the carry
  // start half cell does.
  logic unused_link;
  assign unused_link = link_in;
  // verilator lint_on UNUSEDSIGNAL

`endif

endmodule

`ifdef SYNTHESIS

// ---------------------------------------------------------------- carry cell interface
// read_slang elaborates before synth_ecp5 loads its cell library, so the
// carry cell is declared here as a black box with the library's interface.
(* blackbox *)
module CCU2C #(
  parameter logic [15:0] INIT0     = 16'h0000,
  parameter logic [15:0] INIT1     = 16'h0000,
  parameter string       INJECT1_0 = "YES",
  parameter string       INJECT1_1 = "YES"
) (
  input  logic CIN,
  input  logic A0, B0, C0, D0,
  input  logic A1, B1, C1, D1,
  output logic S0,
  output logic S1,
  output logic COUT
);
endmodule

`endif
