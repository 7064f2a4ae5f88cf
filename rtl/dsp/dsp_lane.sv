// ============================================================================
// dsp_lane.sv -- rotator lane and its coherent accumulator banks
// ============================================================================

module dsp_lane #(
  parameter  int LAGS       = 128,
  localparam int LAG_BITS   = $clog2(LAGS),
  localparam int ENTRY_BITS = LAG_BITS + 2
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     launch_valid,
  input  logic [1:0]               launch_bin,
  input  logic                     launch_set,
  input  logic [LAG_BITS-1:0]      launch_lag,
  input  logic                     launch_bank,
  input  logic                     launch_fresh,
  input  logic signed [15:0]       launch_i,
  input  logic signed [15:0]       launch_q,

  input  logic                     phasor_we,
  input  logic [2:0]               phasor_addr,
  input  logic signed [17:0]       phasor_cos,
  input  logic signed [17:0]       phasor_sin,

  output logic                     forward_valid,
  output logic [1:0]               forward_bin,
  output logic                     forward_set,
  output logic [LAG_BITS-1:0]      forward_lag,
  output logic                     forward_bank,
  output logic                     forward_fresh,
  output logic signed [15:0]       forward_i,
  output logic signed [15:0]       forward_q,

  input  logic [ENTRY_BITS-1:0]    pass_addr,
  output logic [47:0]              bank_data [2]
);

  localparam int ENTRIES = LAGS << 2;

  // ---------------------------------------------------------------- local reset
  // Only the valid bits are reset. Every data register of the lane is
  // written before a valid bit reads it.
  logic reset_lane;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) reset_lane <= 1'b1;
    else        reset_lane <= 1'b0;

  // ---------------------------------------------------------------- phasor store, two sets of four bins
  logic [35:0] phasor_store [8];

  always_ff @(posedge clk) begin
    if (phasor_we) phasor_store[phasor_addr] <= {phasor_cos, phasor_sin};
  end

  // ---------------------------------------------------------------- operand stage
  // Each lane forwards its launch to the next through its own registers, so
  // every lane runs one cycle behind the one before it. The forward
  // registers load only on valid, which keeps synthesis from merging them
  // with the multiplier operands, so each lane keeps its operands beside its
  // own multipliers.
  logic                     operand_valid;
  logic signed [15:0]       operand_i, operand_q;
  logic signed [17:0]       operand_cos, operand_sin;
  logic [ENTRY_BITS-1:0]    operand_entry;
  logic                     operand_bank, operand_fresh;

  always_ff @(posedge clk or posedge reset_lane) begin
    if (reset_lane) begin
      operand_valid <= 1'b0;
      forward_valid <= 1'b0;
    end else begin
      operand_valid <= launch_valid;
      forward_valid <= launch_valid;
    end
  end

  always_ff @(posedge clk) begin
    {operand_cos, operand_sin} <= phasor_store[{launch_set, launch_bin}];
    operand_i     <= launch_i;
    operand_q     <= launch_q;
    operand_entry <= {launch_lag, launch_bin};
    operand_bank  <= launch_bank;
    operand_fresh <= launch_fresh;
  end

  always_ff @(posedge clk) begin
    if (launch_valid) begin
      forward_bin   <= launch_bin;
      forward_set   <= launch_set;
      forward_lag   <= launch_lag;
      forward_bank  <= launch_bank;
      forward_fresh <= launch_fresh;
      forward_i     <= launch_i;
      forward_q     <= launch_q;
    end
  end

  // ---------------------------------------------------------------- products
  // Every multiplier gets its own input registers and a second register after
  // its output, so the registers next to it have no other load to pull them
  // away. The copies for the cross terms load only on valid, which keeps
  // synthesis from merging them with the copies for the direct terms.
  logic                     factor_valid, product_valid, term_valid;
  logic signed [15:0]       direct_i, direct_q, cross_i, cross_q;
  logic signed [17:0]       direct_cos, direct_sin, cross_cos, cross_sin;
  logic signed [33:0]       product_ic, product_qs, product_qc, product_is;
  logic signed [33:0]       term_ic, term_qs, term_qc, term_is;
  logic [ENTRY_BITS-1:0]    factor_entry, product_entry, term_entry;
  logic                     factor_bank, factor_fresh, product_bank, product_fresh;
  logic                     term_bank, term_fresh;

  always_ff @(posedge clk or posedge reset_lane) begin
    if (reset_lane) begin
      factor_valid  <= 1'b0;
      product_valid <= 1'b0;
      term_valid    <= 1'b0;
    end else begin
      factor_valid  <= operand_valid;
      product_valid <= factor_valid;
      term_valid    <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    direct_i   <= operand_i;
    direct_q   <= operand_q;
    direct_cos <= operand_cos;
    direct_sin <= operand_sin;
    if (operand_valid) begin
      cross_i   <= operand_i;
      cross_q   <= operand_q;
      cross_cos <= operand_cos;
      cross_sin <= operand_sin;
    end
  end

  always_ff @(posedge clk) begin
    factor_entry  <= operand_entry;
    factor_bank   <= operand_bank;
    factor_fresh  <= operand_fresh;
    product_ic    <= direct_i * direct_cos;
    product_qs    <= direct_q * direct_sin;
    product_qc    <= cross_q * cross_cos;
    product_is    <= cross_i * cross_sin;
    product_entry <= factor_entry;
    product_bank  <= factor_bank;
    product_fresh <= factor_fresh;
    term_ic       <= product_ic;
    term_qs       <= product_qs;
    term_qc       <= product_qc;
    term_is       <= product_is;
    term_entry    <= product_entry;
    term_bank     <= product_bank;
    term_fresh    <= product_fresh;
  end

  // ---------------------------------------------------------------- rounding
  logic                     rotated_valid;
  logic signed [17:0]       rounded_i, rounded_q;
  logic signed [17:0]       rotated_i, rotated_q;
  logic [ENTRY_BITS-1:0]    rotated_entry;
  logic                     rotated_bank, rotated_fresh;

  assign rounded_i = 18'((35'(term_ic) + 35'(term_qs) + 35'sd65536) >>> 17);
  assign rounded_q = 18'((35'(term_qc) - 35'(term_is) + 35'sd65536) >>> 17);

  always_ff @(posedge clk or posedge reset_lane) begin
    if (reset_lane) rotated_valid <= 1'b0;
    else        rotated_valid <= term_valid;
  end

  always_ff @(posedge clk) begin
    rotated_i     <= rounded_i;
    rotated_q     <= rounded_q;
    rotated_entry <= term_entry;
    rotated_bank  <= term_bank;
    rotated_fresh <= term_fresh;
  end

  // ---------------------------------------------------------------- banks
  // An entry is read with the address of the product stage and written three
  // cycles after the read. A lag sum holds the lane for four cycles and
  // addresses its four entries once each, so two accesses to one entry are
  // always at least four cycles apart and never overlap, even when a restart
  // makes the same lag follow itself.
  logic [ENTRY_BITS-1:0]    read_addr [2];
  logic [47:0]              read_data [2];
  logic                     write_valid;
  logic [ENTRY_BITS-1:0]    write_entry;
  logic                     write_bank;
  logic [47:0]              write_data;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign read_addr[b] = (product_valid && product_bank == 1'(b)) ? product_entry : pass_addr;

    dsp_coh_ram #(
      .DEPTH      (ENTRIES),
      .ADDR_WIDTH (ENTRY_BITS)
    ) u_ram (
      .clk          (clk),
      .write_enable (write_valid && write_bank == 1'(b)),
      .write_addr   (write_entry),
      .write_data   (write_data),
      .read_addr    (read_addr[b]),
      .read_data    (read_data[b])
    );

    // EBR outputs are registered before any logic because of their long
    // clock-to-output delay.
    always_ff @(posedge clk) bank_data[b] <= read_data[b];
  end

  // ---------------------------------------------------------------- accumulate
  logic [47:0]              accumulated;
  logic [23:0]              sum_real, sum_imag;

  assign accumulated = rotated_bank ? bank_data[1] : bank_data[0];
  assign sum_real    = accumulated[47:24] + 24'(rotated_i);
  assign sum_imag    = accumulated[23:0]  + 24'(rotated_q);

  always_ff @(posedge clk or posedge reset_lane) begin
    if (reset_lane) write_valid <= 1'b0;
    else        write_valid <= rotated_valid;
  end

  always_ff @(posedge clk) begin
    write_entry <= rotated_entry;
    write_bank  <= rotated_bank;
    if (rotated_fresh) write_data <= {24'(rotated_i), 24'(rotated_q)};
    else               write_data <= {sum_real, sum_imag};
  end

endmodule
