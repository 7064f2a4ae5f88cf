// ============================================================================
// pack_probe.sv -- register patterns for the register-folding test
// ============================================================================

// ---------------------------------------------------------------- block RAM
// The read word of the EBR is registered once more in the fabric on
// register_clock, optionally with an enable, a synchronous reset, or a
// second load on the read data (tap).
module probe_ram #(
  parameter int WIDTH      = 18,
  parameter int ADDR_WIDTH = 10,
  parameter bit ENABLE     = 1'b0,
  parameter bit RESET      = 1'b0,
  parameter bit TAP        = 1'b0
) (
  input  logic                  write_clock,
  input  logic                  write_enable,
  input  logic [ADDR_WIDTH-1:0] write_address,
  input  logic [WIDTH-1:0]      write_data,
  input  logic                  read_clock,
  input  logic [ADDR_WIDTH-1:0] read_address,
  input  logic                  register_clock,
  input  logic                  read_enable,
  input  logic                  reset,
  output logic [WIDTH-1:0]      read_data,
  output logic                  tap
);

  (* no_rw_check *) logic [WIDTH-1:0] memory [2**ADDR_WIDTH];
  logic [WIDTH-1:0] word;

  always_ff @(posedge write_clock)
    if (write_enable) memory[write_address] <= write_data;

  always_ff @(posedge read_clock)
    word <= memory[read_address];

  always_ff @(posedge register_clock)
    if (RESET && reset)              read_data <= '0;
    else if (!ENABLE || read_enable) read_data <= word;

  assign tap = TAP ? ^word : 1'b0;

endmodule

// Port A writes and reads one address, port B reads another. The port A
// word is registered, the port B word goes through an adder first.
module probe_ram_two_ports (
  input  logic        clock,
  input  logic        write_enable,
  input  logic [9:0]  address_a,
  input  logic [17:0] write_data,
  input  logic        read_enable,
  input  logic [9:0]  address_b,
  input  logic [17:0] offset,
  output logic [17:0] read_data_a,
  output logic [17:0] sum_b
);

  (* no_rw_check *) logic [17:0] memory [1024];
  logic [17:0] word_a, word_b;

  always_ff @(posedge clock) begin
    if (write_enable) memory[address_a] <= write_data;
    word_a <= memory[address_a];
    word_b <= memory[address_b];
  end

  always_ff @(posedge clock) begin
    if (read_enable) read_data_a <= word_a;
    sum_b <= word_b + offset;
  end

endmodule

// ---------------------------------------------------------------- multiplier
// Signed 12 x 12 product with registered operands and product, each with
// its own enable. The operands are sign-extended to the 18-bit ports, so
// one flip-flop drives several multiplier inputs. SHARE gives operand A a
// second load, TAP gives the product one, and RESET clears the product
// register.
module probe_mult #(
  parameter bit SHARE = 1'b0,
  parameter bit TAP   = 1'b0,
  parameter bit RESET = 1'b0
) (
  input  logic               clock,
  input  logic               product_clock,
  input  logic               enable_a,
  input  logic               enable_b,
  input  logic               enable_product,
  input  logic               reset,
  input  logic signed [11:0] a,
  input  logic signed [11:0] b,
  output logic signed [23:0] product,
  output logic               side
);

  logic signed [11:0] a_q, b_q;
  logic signed [23:0] full;

  always_ff @(posedge clock) begin
    if (enable_a) a_q <= a;
    if (enable_b) b_q <= b;
  end

  assign full = a_q * b_q;

  always_ff @(posedge product_clock)
    if (RESET && reset)      product <= '0;
    else if (enable_product) product <= full;

  assign side = (SHARE ? ^a_q : 1'b0) ^ (TAP ? ^full : 1'b0);

endmodule

// ---------------------------------------------------------------- top
// Every instance has its own enables, operands or write data, so that
// synthesis merges no register of one instance with another's.
module pack_probe (
  input  logic             clock_a,
  input  logic             clock_b,
  input  logic [8:0]       write_enable,
  input  logic [8:0]       read_enable,
  input  logic [1:0]       reset,
  input  logic [9:0]       write_address,
  input  logic [9:0]       read_address,
  input  logic [35:0]      write_data,
  input  logic [4:0][2:0]  mult_enable,
  input  logic [4:0][11:0] a,
  input  logic [4:0][11:0] b,
  output logic [17:0]      read_plain,
  output logic [17:0]      read_enabled,
  output logic [17:0]      read_reset,
  output logic [17:0]      read_tapped,
  output logic [17:0]      read_other_clock,
  output logic [35:0]      read_wide,
  output logic [35:0]      read_wide_two_clocks,
  output logic [17:0]      read_two_clocks,
  output logic [17:0]      read_port_a,
  output logic [17:0]      sum_port_b,
  output logic [23:0]      product_enabled,
  output logic [23:0]      product_shared,
  output logic [23:0]      product_tapped,
  output logic [23:0]      product_reset,
  output logic [23:0]      product_two_clocks,
  output logic [2:0]       sides
);

  // folded, enable tied high
  probe_ram u_read_plain (
    .write_clock(clock_a), .write_enable(write_enable[0]), .write_address, .write_data(write_data[17:0]),
    .read_clock(clock_a), .read_address, .register_clock(clock_a), .read_enable(1'b1), .reset(1'b0),
    .read_data(read_plain), .tap());

  // folded, OCE from the enable
  probe_ram #(.ENABLE(1'b1)) u_read_enabled (
    .write_clock(clock_a), .write_enable(write_enable[1]), .write_address, .write_data(write_data[35:18]),
    .read_clock(clock_a), .read_address, .register_clock(clock_a), .read_enable(read_enable[1]), .reset(1'b0),
    .read_data(read_enabled), .tap());

  // kept, the register has a reset
  probe_ram #(.ENABLE(1'b1), .RESET(1'b1)) u_read_reset (
    .write_clock(clock_a), .write_enable(write_enable[2]), .write_address, .write_data(write_data[17:0]),
    .read_clock(clock_a), .read_address, .register_clock(clock_a), .read_enable(read_enable[2]), .reset(reset[0]),
    .read_data(read_reset), .tap());

  // kept, the read data has a second load
  probe_ram #(.ENABLE(1'b1), .TAP(1'b1)) u_read_tapped (
    .write_clock(clock_a), .write_enable(write_enable[3]), .write_address, .write_data(write_data[35:18]),
    .read_clock(clock_a), .read_address, .register_clock(clock_a), .read_enable(read_enable[3]), .reset(1'b0),
    .read_data(read_tapped), .tap(sides[0]));

  // kept, the register is on another clock than the read port
  probe_ram #(.ENABLE(1'b1)) u_read_other_clock (
    .write_clock(clock_a), .write_enable(write_enable[8]), .write_address, .write_data(write_data[17:0]),
    .read_clock(clock_b), .read_address, .register_clock(clock_a), .read_enable(read_enable[8]), .reset(1'b0),
    .read_data(read_other_clock), .tap());

  // folded, 36-bit mode on one clock
  probe_ram #(.WIDTH(36), .ADDR_WIDTH(9), .ENABLE(1'b1)) u_wide (
    .write_clock(clock_a), .write_enable(write_enable[4]), .write_address(write_address[8:0]), .write_data,
    .read_clock(clock_a), .read_address(read_address[8:0]), .register_clock(clock_a), .read_enable(read_enable[4]),
    .reset(1'b0), .read_data(read_wide), .tap());

  // kept, 36-bit mode on two clocks
  probe_ram #(.WIDTH(36), .ADDR_WIDTH(9), .ENABLE(1'b1)) u_wide_two_clocks (
    .write_clock(clock_a), .write_enable(write_enable[5]), .write_address(write_address[8:0]), .write_data,
    .read_clock(clock_b), .read_address(read_address[8:0]), .register_clock(clock_b), .read_enable(read_enable[5]),
    .reset(1'b0), .read_data(read_wide_two_clocks), .tap());

  // folded, read port and register on the read clock
  probe_ram #(.ENABLE(1'b1)) u_two_clocks (
    .write_clock(clock_a), .write_enable(write_enable[6]), .write_address, .write_data(write_data[35:18]),
    .read_clock(clock_b), .read_address, .register_clock(clock_b), .read_enable(read_enable[6]), .reset(1'b0),
    .read_data(read_two_clocks), .tap());

  // port A folded, port B kept
  probe_ram_two_ports u_two_ports (
    .clock(clock_a), .write_enable(write_enable[7]), .address_a(write_address), .write_data(write_data[35:18]),
    .read_enable(read_enable[7]), .address_b(read_address), .offset(write_data[17:0]),
    .read_data_a(read_port_a), .sum_b(sum_port_b));

  // operands and product folded
  probe_mult u_mult_enabled (
    .clock(clock_a), .product_clock(clock_a), .enable_a(mult_enable[0][0]), .enable_b(mult_enable[0][1]),
    .enable_product(mult_enable[0][2]), .reset(1'b0), .a(a[0]), .b(b[0]), .product(product_enabled), .side());

  // operand A kept, it has a second load
  probe_mult #(.SHARE(1'b1)) u_mult_shared (
    .clock(clock_a), .product_clock(clock_a), .enable_a(mult_enable[1][0]), .enable_b(mult_enable[1][1]),
    .enable_product(mult_enable[1][2]), .reset(1'b0), .a(a[1]), .b(b[1]), .product(product_shared),
    .side(sides[1]));

  // product kept, it has a second load
  probe_mult #(.TAP(1'b1)) u_mult_tapped (
    .clock(clock_a), .product_clock(clock_a), .enable_a(mult_enable[2][0]), .enable_b(mult_enable[2][1]),
    .enable_product(mult_enable[2][2]), .reset(1'b0), .a(a[2]), .b(b[2]), .product(product_tapped),
    .side(sides[2]));

  // product kept, its register has a reset
  probe_mult #(.RESET(1'b1)) u_mult_reset (
    .clock(clock_a), .product_clock(clock_a), .enable_a(mult_enable[3][0]), .enable_b(mult_enable[3][1]),
    .enable_product(mult_enable[3][2]), .reset(reset[1]), .a(a[3]), .b(b[3]), .product(product_reset),
    .side());

  // operands folded, product kept on the other clock
  probe_mult u_mult_two_clocks (
    .clock(clock_a), .product_clock(clock_b), .enable_a(mult_enable[4][0]), .enable_b(mult_enable[4][1]),
    .enable_product(mult_enable[4][2]), .reset(1'b0), .a(a[4]), .b(b[4]), .product(product_two_clocks),
    .side());

endmodule
