// ============================================================================
// sram_status.sv -- per-second counts of invalid samples and drops
// ============================================================================

module sram_status
  import irc_pkg::path_status_t;
(
  input  logic               clk,
  input  logic               rst_control,
  input  logic [5:0]         rst_held,

  input  logic               slot_strobe,
  input  logic               second_start,
  input  logic [3:0]         line_invalid,
  input  logic [3:0]         refl_invalid,
  input  logic [3:0]         drop,

  output path_status_t [3:0] path_status,
  output logic               path_update
);

  // A second holds at most 40,000,000 slots, and a track counts at most
  // one event of each kind per slot (a reader asks for at most one word a
  // slot), so 26 bits never wrap.
  localparam int WIDTH = 26;

  // ---------------------------------------------------------------- counters
  // Count k is kind k / 4 (line, reflected, dropped) of track k % 4. At a
  // second start only bit 0 takes the new second's first event, so the
  // upper bits clear through the flip-flops' synchronous reset. The counts
  // carry no asynchronous reset for the same reason, and the first second
  // after a reset is never reported. Each pair of counts has its own copy
  // of the clear, to keep every set/reset net within 64 flip-flops.
  logic [11:0]            event_now;
  logic [5:0]             clear;
  logic [11:0][WIDTH-1:0] count;
  logic                   armed;

  // Events are counted a cycle late, which keeps the drop path short.
  always_ff @(posedge clk or posedge rst_control)
    if (rst_control) event_now <= '0;
    else             event_now <= {drop, refl_invalid & {4{slot_strobe}}, line_invalid & {4{slot_strobe}}};

  for (genvar pair = 0; pair < 6; pair++) begin : g_clear
    (* keep *)
    always_ff @(posedge clk or posedge rst_control)
      if (rst_control) clear[pair] <= 1'b1;
      else             clear[pair] <= second_start || !armed;
  end

  for (genvar k = 0; k < 12; k++) begin : g_count
    logic [WIDTH-1:0] sum;

    assign sum = count[k] + WIDTH'(event_now[k]);

    always_ff @(posedge clk)
      if (clear[k / 2]) count[k][WIDTH-1:1] <= '0;
      else              count[k][WIDTH-1:1] <= sum[WIDTH-1:1];

    always_ff @(posedge clk)
      count[k][0] <= clear[k / 2] ? event_now[k] : sum[0];
  end

  // ---------------------------------------------------------------- held status
  logic second_now;
  logic reported;

  always_ff @(posedge clk or posedge rst_control)
    if (rst_control) begin
      second_now  <= 1'b0;
      armed       <= 1'b0;
      reported    <= 1'b0;
      path_update <= 1'b0;
    end else begin
      second_now  <= second_start;
      armed       <= 1'b1;
      path_update <= second_now;
      if (second_now)
        reported <= 1'b1;
    end

  logic [11:0][WIDTH-1:0] held;

  for (genvar k = 0; k < 12; k++) begin : g_held
    always_ff @(posedge clk or posedge rst_held[k / 2])
      if (rst_held[k / 2])
        held[k] <= '0;
      else if (second_now && reported)
        held[k] <= count[k];
  end

  for (genvar track = 0; track < 4; track++) begin : g_status
    assign path_status[track] = {32'(held[track]), 32'(held[4 + track]), 32'(held[8 + track])};
  end

endmodule
