// ============================================================================
// dsp_nco.sv -- block-centre Doppler phasors for 16 bins
// ============================================================================

module dsp_nco #(
  parameter TABLE_FILE = "rtl/dsp/nco_table.hex"
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start,
  // a copy of start for the Doppler request alone
  input  logic               load,
  input  logic [31:0]        doppler,
  input  logic [7:0]         block,
  input  logic               set,
  output logic               busy,

  output logic               phasor_we,
  output logic [4:0]         phasor_addr,
  output logic signed [17:0] phasor_cos,
  output logic signed [17:0] phasor_sin
);

  localparam logic [31:0] BIN_BASE = (irc_pkg::BIN_STEP << 4) - irc_pkg::BIN_STEP;
  localparam logic [31:0] BIN_PAIR = irc_pkg::BIN_STEP << 1;

  typedef enum logic [1:0] {IDLE, LOAD, SERIAL, PHASE} state_t;

  // ---------------------------------------------------------------- request
  logic        pending;
  logic [31:0] request_doppler;
  logic [7:0]  request_block;
  logic        request_set;

  state_t      state;

  // ---------------------------------------------------------------- local reset
  logic reset_nco;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) reset_nco <= 1'b1;
    else        reset_nco <= 1'b0;

  always_ff @(posedge clk or posedge reset_nco) begin
    if (reset_nco) pending <= 1'b0;
    else if (start) pending <= 1'b1;
    else if (state == IDLE) pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (load)  request_doppler <= doppler;
    if (start) begin
      request_block <= block;
      request_set   <= set;
    end
  end

  // ---------------------------------------------------------------- phase of bin 0 and bin step
  // Both products are formed by a 16-step shift-and-add over m = 200 j + 100.
  logic [15:0] centre;
  logic [15:0] multiplier;
  logic [31:0] phase_addend, step_addend;
  logic [31:0] phase, step;
  logic [3:0]  count;
  logic        work_set;

  assign centre = 16'({request_block, 7'd0}) + 16'({request_block, 6'd0})
                + 16'({request_block, 3'd0}) + 16'd100;

  always_ff @(posedge clk or posedge reset_nco) begin
    if (reset_nco) begin
      state <= IDLE;
      count <= '0;
    end else begin
      case (state)
        IDLE:    if (pending && !start) state <= LOAD;
        LOAD:    state <= SERIAL;
        SERIAL:  begin
                   count <= count + 4'd1;
                   if (count == 4'd15) state <= PHASE;
                 end
        PHASE:   begin
                   count <= count + 4'd1;
                   if (count == 4'd15) state <= IDLE;
                 end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      LOAD: begin
        multiplier   <= centre;
        phase_addend <= request_doppler - BIN_BASE;
        step_addend  <= BIN_PAIR;
        phase        <= '0;
        step         <= '0;
        work_set     <= request_set;
      end
      SERIAL: begin
        if (multiplier[0]) begin
          phase <= phase + phase_addend;
          step  <= step + step_addend;
        end
        multiplier   <= multiplier >> 1;
        phase_addend <= phase_addend << 1;
        step_addend  <= step_addend << 1;
      end
      PHASE: phase <= phase + step;
      default: ;
    endcase
  end

  // ---------------------------------------------------------------- table lookup
  logic        lookup_valid;
  logic [4:0]  lookup_slot;
  logic [1:0]  lookup_quadrant;
  logic [9:0]  lookup_index;

  always_ff @(posedge clk or posedge reset_nco) begin
    if (reset_nco) lookup_valid <= 1'b0;
    else        lookup_valid <= (state == PHASE);
  end

  always_ff @(posedge clk) begin
    lookup_slot      <= {work_set, count};
    lookup_quadrant <= phase[31:30];
    lookup_index    <= phase[29:20];
  end

  logic [17:0] table_rom [1024];
  logic [17:0] rom_sine, rom_cosine;

  initial $readmemh(TABLE_FILE, table_rom);

  always_ff @(posedge clk) begin
    rom_sine   <= table_rom[lookup_index];
    rom_cosine <= table_rom[~lookup_index];
  end

  logic [2:0]  rom_valid;
  logic [4:0]  rom_slot [2];
  logic [1:0]  rom_quadrant [2];
  logic [17:0] sine, cosine;

  always_ff @(posedge clk or posedge reset_nco) begin
    if (reset_nco) rom_valid <= '0;
    else        rom_valid <= {rom_valid[1:0], lookup_valid};
  end

  always_ff @(posedge clk) begin
    rom_slot[0]      <= lookup_slot;
    rom_quadrant[0] <= lookup_quadrant;
    rom_slot[1]      <= rom_slot[0];
    rom_quadrant[1] <= rom_quadrant[0];
    sine            <= rom_sine;
    cosine          <= rom_cosine;
  end

  // ---------------------------------------------------------------- quadrant
  always_ff @(posedge clk) begin
    phasor_addr <= rom_slot[1];
    case (rom_quadrant[1])
      2'd0: begin phasor_cos <=  $signed(cosine); phasor_sin <=  $signed(sine);   end
      2'd1: begin phasor_cos <= -$signed(sine);   phasor_sin <=  $signed(cosine); end
      2'd2: begin phasor_cos <= -$signed(cosine); phasor_sin <= -$signed(sine);   end
      default: begin phasor_cos <= $signed(sine); phasor_sin <= -$signed(cosine); end
    endcase
  end

  assign phasor_we = rom_valid[2];

  // busy is registered for timing. It rises with start and falls one cycle
  // after the last phasor write, so a waiting block never sees stale phasors.
  always_ff @(posedge clk or posedge reset_nco) begin
    if (reset_nco) busy <= 1'b0;
    else        busy <= start || pending || (state != IDLE) || lookup_valid || (rom_valid != 3'd0);
  end

endmodule
