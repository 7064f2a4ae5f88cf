// ============================================================================
// pack_edges.sv -- register patterns that the folding must leave alone
// ============================================================================

// ---------------------------------------------------------------- block RAM
// The read port runs on the falling edge and the register on the rising
// edge of the same clock net, or the other way round, or the read word also
// leaves the probe through a port with no cell in between.
module edge_ram #(
  parameter bit FALLING          = 1'b0,
  parameter bit REGISTER_FALLING = 1'b0
) (
  input  logic        clock,
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [17:0] write_data,
  input  logic [9:0]  read_address,
  input  logic        read_enable,
  output logic [17:0] read_data,
  output logic [17:0] word
);

  (* no_rw_check *) logic [17:0] memory [1024];

  always_ff @(posedge clock)
    if (write_enable) memory[write_address] <= write_data;

  if (FALLING) begin : g_falling
    always_ff @(negedge clock) word <= memory[read_address];
  end else begin : g_rising
    always_ff @(posedge clock) word <= memory[read_address];
  end

  if (REGISTER_FALLING) begin : g_register_falling
    always_ff @(negedge clock)
      if (read_enable) read_data <= word;
  end else begin : g_register_rising
    always_ff @(posedge clock)
      if (read_enable) read_data <= word;
  end

endmodule

// ---------------------------------------------------------------- multiplier
// Operand A or the product also leaves the probe through a port.
module edge_mult (
  input  logic               clock,
  input  logic [2:0]         enable,
  input  logic signed [11:0] a,
  input  logic signed [11:0] b,
  output logic signed [11:0] a_q,
  output logic signed [23:0] full,
  output logic signed [23:0] product
);

  logic signed [11:0] b_q;

  always_ff @(posedge clock) begin
    if (enable[0]) a_q <= a;
    if (enable[1]) b_q <= b;
    if (enable[2]) product <= full;
  end

  assign full = a_q * b_q;

endmodule

// ---------------------------------------------------------------- top
module pack_edges (
  input  logic             clock_a,
  input  logic [1:0]       write_enable,
  input  logic [1:0]       read_enable,
  input  logic [9:0]       write_address,
  input  logic [9:0]       read_address,
  input  logic [35:0]      write_data,
  input  logic [1:0][2:0]  mult_enable,
  input  logic [1:0][11:0] a,
  input  logic [1:0][11:0] b,
  output logic [17:0]      read_falling,
  output logic [17:0]      register_falling,
  output logic [17:0]      read_port_load,
  output logic [17:0]      word_port_load,
  output logic [11:0]      operand_port_load,
  output logic [23:0]      product_operand_load,
  output logic [23:0]      full_port_load,
  output logic [23:0]      product_port_load
);

  // kept, the read port clock is inverted
  edge_ram #(.FALLING(1'b1)) u_read_falling (
    .clock(clock_a), .write_enable(write_enable[0]), .write_address, .write_data(write_data[17:0]),
    .read_address, .read_enable(read_enable[0]), .read_data(read_falling), .word());

  // kept, the register clock is inverted
  edge_ram #(.REGISTER_FALLING(1'b1)) u_register_falling (
    .clock(clock_a), .write_enable(write_enable[0]), .write_address, .write_data(write_data[35:18]),
    .read_address, .read_enable(read_enable[1]), .read_data(register_falling), .word());

  // kept, the read word also drives a port
  edge_ram u_read_port_load (
    .clock(clock_a), .write_enable(write_enable[1]), .write_address, .write_data(write_data[35:18]),
    .read_address, .read_enable(read_enable[1]), .read_data(read_port_load), .word(word_port_load));

  // operand A kept, it also drives a port
  edge_mult u_operand_port_load (
    .clock(clock_a), .enable(mult_enable[0]), .a(a[0]), .b(b[0]), .a_q(operand_port_load), .full(),
    .product(product_operand_load));

  // product kept, it also drives a port
  edge_mult u_product_port_load (
    .clock(clock_a), .enable(mult_enable[1]), .a(a[1]), .b(b[1]), .a_q(), .full(full_port_load),
    .product(product_port_load));

endmodule
