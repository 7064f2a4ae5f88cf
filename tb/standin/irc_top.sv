// ============================================================================
// irc_top.sv -- pin-compatible stand-in for testbench checkout
// ============================================================================

// Not the correlator. It has the image's 142 pins and exercises every
// testbench model: both PLLs and the oscillator, marker capture in both
// front-end domains, an SRAM write and read-back path on the 7.2 cycle
// rules, and a QSPI target with the status byte and map readout. Its map
// sums are per-second byte sums that tb/selftest/check_standin.py predicts
// from the case files. STANDIN_BUG_* macros plant faults that the
// testbench must catch.

`timescale 1ns/1ps

module irc_top (
  input  wire        fe_up_clk,
  input  wire [31:0] fe_up_d,
  input  wire        fe_dn_clk,
  input  wire [31:0] fe_dn_d,
  input  wire        ref_10m,
  input  wire        pps,
  input  wire        qspi_sck,
  input  wire        qspi_cs_n,
  inout  wire [3:0]  qspi_io,
  output wire        sram_clk,
  output wire [19:0] sram_a,
  inout  wire [35:0] sram_dq,
  output wire        sram_ce_n,
  output wire        sram_we_n,
  output wire        sram_adv_ld_n,
  output wire        sram_oe_n,
  output wire [3:0]  sram_bw_n,
  output wire        sram_cen_n,
  output wire        sram_zz,
  output wire        sram_mode
);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  wire corr_clk, ctrl_clk, sram_clk_int, mon_clk;
  wire lock_a, lock_b;

  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (12),
    .CLKOP_DIV    (5),
    .CLKOP_CPHASE (4),
    .CLKOS_DIV    (10),
    .CLKOS_CPHASE (9),
    .CLKOS_ENABLE ("ENABLED"),
    .FEEDBK_PATH  ("CLKOP")
  ) pll_a (
    .CLKI(ref_10m), .CLKFB(corr_clk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(corr_clk), .CLKOS(ctrl_clk), .CLKOS2(), .CLKOS3(),
    .LOCK(lock_a), .INTLOCK(), .REFCLK(), .CLKINTFB());

  EHXPLLL #(
    .CLKI_DIV     (3),
    .CLKFB_DIV    (40),
    .CLKOP_DIV    (4),
    .CLKOP_CPHASE (3),
    .FEEDBK_PATH  ("CLKOP")
  ) pll_b (
    .CLKI(ref_10m), .CLKFB(sram_clk_int), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(sram_clk_int), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(lock_b), .INTLOCK(), .REFCLK(), .CLKINTFB());

  OSCG #(.DIV(5)) oscillator (.OSC(mon_clk));

  // ==========================================================================
  // Clock monitor and resets
  // ==========================================================================

  logic up_toggle = 1'b0, down_toggle = 1'b0, ref_toggle = 1'b0;
  always @(posedge fe_up_clk) up_toggle   <= ~up_toggle;
  always @(posedge fe_dn_clk) down_toggle <= ~down_toggle;
  always @(posedge ref_10m)   ref_toggle  <= ~ref_toggle;

  logic [2:0] up_sync = 0, down_sync = 0, ref_sync = 0, lock_sync = 0, lock_b_sync = 0;
  logic [7:0] up_idle = 8'hff, down_idle = 8'hff, ref_idle = 8'hff;

  always @(posedge mon_clk) begin
    up_sync     <= {up_sync[1:0], up_toggle};
    down_sync   <= {down_sync[1:0], down_toggle};
    ref_sync    <= {ref_sync[1:0], ref_toggle};
    lock_sync   <= {lock_sync[1:0], lock_a};
    lock_b_sync <= {lock_b_sync[1:0], lock_b};
    up_idle     <= (up_sync[2] != up_sync[1])     ? 8'd0 : (up_idle == 8'hff ? up_idle : up_idle + 8'd1);
    down_idle   <= (down_sync[2] != down_sync[1]) ? 8'd0 : (down_idle == 8'hff ? down_idle : down_idle + 8'd1);
    ref_idle    <= (ref_sync[2] != ref_sync[1])   ? 8'd0 : (ref_idle == 8'hff ? ref_idle : ref_idle + 8'd1);
  end

  wire up_present   = up_idle < 8'd40;
  wire down_present = down_idle < 8'd40;
  wire ref_present  = ref_idle < 8'd40;
  wire locked       = lock_sync[2] && lock_b_sync[2] && ref_present;

  logic [1:0] corr_reset_sync = 2'b11, sram_reset_sync = 2'b11, up_reset_sync = 2'b11, down_reset_sync = 2'b11;
  always @(posedge corr_clk or negedge locked)
    if (!locked) corr_reset_sync <= 2'b11; else corr_reset_sync <= {corr_reset_sync[0], 1'b0};
  always @(posedge sram_clk_int or negedge lock_b_sync[2])
    if (!lock_b_sync[2]) sram_reset_sync <= 2'b11; else sram_reset_sync <= {sram_reset_sync[0], 1'b0};
  always @(posedge fe_up_clk or negedge up_present)
    if (!up_present) up_reset_sync <= 2'b11; else up_reset_sync <= {up_reset_sync[0], 1'b0};
  always @(posedge fe_dn_clk or negedge down_present)
    if (!down_present) down_reset_sync <= 2'b11; else down_reset_sync <= {down_reset_sync[0], 1'b0};

  wire corr_reset = corr_reset_sync[1];
  wire sram_reset = sram_reset_sync[1];
  wire corr_rst_n = !corr_reset;
  wire ctrl_rst_n = !corr_reset;
  wire sram_rst_n = !sram_reset;
  wire up_reset   = up_reset_sync[1];
  wire down_reset = down_reset_sync[1];

  // Names that the testbench forces in the image; unused here.
  wire fe_up_rst_n = 1'b1;
  wire fe_dn_rst_n = 1'b1;
  wire qspi_rst_n  = 1'b1;

  // ==========================================================================
  // Front-end capture and per-second sums
  // ==========================================================================

  logic [31:0] sums [0:1][0:7][0:1023];
  logic [31:0] done_up = 0, done_down = 0;

  // Direct beams are sums 0 to 3, reflected beams 4 to 7.
  logic [31:0] up_q, down_q;
  logic        up_pps, up_pps_prev, down_pps, down_pps_prev;
  logic        up_started, down_started;
  logic [31:0] up_count, down_count;
  logic [31:0] up_samples;

`ifdef STANDIN_BUG_MARKER
  logic up_pps_old;
  wire  up_marker = up_pps_prev && !up_pps_old;
  always @(posedge fe_up_clk) up_pps_old <= up_pps_prev;
`else
  wire  up_marker = up_pps && !up_pps_prev;
`endif
  wire  down_marker = down_pps && !down_pps_prev;

  always @(posedge fe_up_clk or posedge up_reset)
    if (up_reset) begin
      up_pps      <= 1'b1;
      up_pps_prev <= 1'b1;
      up_started  <= 1'b0;
      up_count    <= 0;
      up_samples  <= 0;
    end else begin
      up_q        <= fe_up_d;
      up_pps      <= pps;
      up_pps_prev <= up_pps;
      if (up_marker) begin
        if (up_started) done_up <= done_up + 1;
        up_started <= 1'b1;
        up_count   <= 1;
      end else if (up_started) begin
        up_count <= up_count + 1;
      end
      if (up_marker || up_started) begin
        up_samples <= up_samples + 1;
        for (int b = 0; b < 4; b++) begin
          int unsigned index, buffer;
          index  = up_marker ? 0 : up_count;
          buffer = up_marker ? (up_started ? (done_up + 1) & 1 : 0) : done_up & 1;
          if (index < 1024) sums[buffer][b][index % 1024] <= {24'h0, up_q[8 * b +: 8]};
          else sums[buffer][b][index % 1024] <= sums[buffer][b][index % 1024] + {24'h0, up_q[8 * b +: 8]};
        end
      end
    end

  always @(posedge fe_dn_clk or posedge down_reset)
    if (down_reset) begin
      down_pps      <= 1'b1;
      down_pps_prev <= 1'b1;
      down_started  <= 1'b0;
      down_count    <= 0;
    end else begin
      down_q        <= fe_dn_d;
      down_pps      <= pps;
      down_pps_prev <= down_pps;
      if (down_marker) begin
        if (down_started) done_down <= done_down + 1;
        down_started <= 1'b1;
        down_count   <= 1;
      end else if (down_started) begin
        down_count <= down_count + 1;
      end
      if (down_marker || down_started) begin
        for (int b = 0; b < 4; b++) begin
          int unsigned index, buffer;
          index  = down_marker ? 0 : down_count;
          buffer = down_marker ? (down_started ? (done_down + 1) & 1 : 0) : done_down & 1;
          if (index < 1024) sums[buffer][4 + b][index % 1024] <= {24'h0, down_q[8 * b +: 8]};
          else sums[buffer][4 + b][index % 1024] <= sums[buffer][4 + b][index % 1024] + {24'h0, down_q[8 * b +: 8]};
        end
      end
    end

  // ==========================================================================
  // SRAM write and read-back
  // ==========================================================================

  // Groups of four samples per beam, from the first direct marker on, cross
  // to sram_clk through a small Gray-coded FIFO.
  localparam int LAG_GROUPS = 64;
`ifdef STANDIN_BUG_CAPTURE_EDGE
  localparam int CHECK_STAGE = 4;
`else
  localparam int CHECK_STAGE = 5;
`endif

  logic [8:0]   pack [0:3][0:2];
  logic [161:0] fifo [0:15];
  logic [4:0]   write_pointer = 0, write_gray = 0;
  logic [4:0]   read_pointer = 0, read_gray = 0;
  logic [4:0]   write_gray_sync [0:1];

  always @(posedge fe_up_clk)
    if (!up_reset && (up_marker || up_started)) begin
      logic [1:0] slot;
      slot = 2'(up_samples);
      if (slot != 2'd3) begin
        for (int b = 0; b < 4; b++) pack[b][slot] <= {1'b1, up_q[8 * b +: 8]};
      end else begin
        logic [161:0] entry;
        entry[161:144] = 18'(up_samples >> 2);
        for (int b = 0; b < 4; b++)
          entry[36 * b +: 36] = {1'b1, up_q[8 * b +: 8], pack[b][2], pack[b][1], pack[b][0]};
        fifo[write_pointer[3:0]] <= entry;
        write_pointer <= write_pointer + 1;
        write_gray    <= (write_pointer + 1) ^ ((write_pointer + 1) >> 1);
      end
    end

  always @(posedge sram_clk_int) begin
    write_gray_sync[0] <= write_gray;
    write_gray_sync[1] <= write_gray_sync[0];
  end

  wire fifo_ready = write_gray_sync[1] != read_gray;

  typedef struct packed {
    logic        valid;
    logic        write;
    logic [1:0]  beam;
    logic [17:0] group;
    logic [35:0] data;
  } access_t;

  access_t      launched [0:5];
  logic [161:0] current;
  logic [3:0]   step;
  logic         reading;
  logic [35:0]  shadow [0:511];
  access_t      checked, leaving, newest;
  logic [31:0]  compares = 0, mismatches = 0;

  logic [19:0]  a_next;
  logic         ce_n_next, we_n_next;
  logic [35:0]  dq_out_r;
  logic         dq_oe_r;
  wire  [35:0]  dq_in_r;

  // After a reset the FIFO is flushed and only groups written since are
  // read back, so the SRAM never sees a read of a word left unwritten.
  function automatic logic [4:0] gray_to_binary(logic [4:0] gray);
    for (int i = 3; i >= 0; i--) gray[i] = gray[i] ^ gray[i + 1];
    return gray;
  endfunction

  logic        flush = 1'b1;
  logic        first_set;
  logic [17:0] first_group;

  always @(posedge sram_clk_int or posedge sram_reset)
    if (sram_reset) begin
      step      <= 4'd15;
      dq_oe_r   <= 1'b0;
      flush     <= 1'b1;
      first_set <= 1'b0;
      for (int i = 0; i < 6; i++) launched[i] <= '0;
    end else begin
      access_t next;
      next = '0;

      // Schedule: four writes, two reads per beam (groups LAG and LAG + 1
      // back), one idle cycle in which the next group is taken. That is 13
      // cycles a group, so groups often follow each other back to back.
      if (flush) begin
        read_pointer <= gray_to_binary(write_gray_sync[1]);
        read_gray    <= write_gray_sync[1];
        flush        <= 1'b0;
      end else begin
        logic [17:0] group;
        logic        take;
        group = current[161:144];
        if (step == 0 && !first_set) begin
          first_set   <= 1'b1;
          first_group <= group;
        end
        if (step < 4) begin
          next.valid = 1'b1;
          next.write = 1'b1;
          next.beam  = 2'(step);
          next.group = group;
          next.data  = current[36 * step +: 36];
          shadow[{group[6:0], step[1:0]}] <= current[36 * step +: 36];
        end else if (step < 12 && first_set && group >= first_group + 18'(LAG_GROUPS + 1)) begin
          next.valid = 1'b1;
          next.beam  = 2'((step - 4) >> 1);
`ifdef STANDIN_BUG_READ_UNWRITTEN
          next.group = group + 18'd1;
`else
          next.group = group - 18'(LAG_GROUPS) - 18'(step[0]);
`endif
        end
`ifdef STANDIN_BUG_NO_TURNAROUND
        take = (step == 4'd11 || step == 4'd15) && fifo_ready;
`else
        take = (step == 4'd12 || step == 4'd15) && fifo_ready;
`endif
        if (take) begin
          current      <= fifo[read_pointer[3:0]];
          read_pointer <= read_pointer + 1;
          read_gray    <= (read_pointer + 1) ^ ((read_pointer + 1) >> 1);
          step         <= 4'd0;
        end else if (step == 4'd12 || step == 4'd15) begin
          step <= 4'd15;
        end else begin
          step <= step + 4'd1;
        end
      end

      launched[0] <= next;
      for (int i = 1; i < 6; i++) launched[i] <= launched[i - 1];

      // A command reaches the pins one edge after it enters launched[0], so
      // its write data leave two edges later and its read data are captured
      // four edges later and compared one edge after that.
      leaving  = launched[2];
      dq_oe_r  <= leaving.valid && leaving.write;
      dq_out_r <= leaving.data;

      checked = launched[CHECK_STAGE];
      if (checked.valid && !checked.write) begin
        compares <= compares + 1;
        if (dq_in_r != shadow[{checked.group[6:0], checked.beam}]) mismatches <= mismatches + 1;
      end
    end

  always_comb begin
    newest    = launched[0];
    a_next    = {newest.beam, newest.group};
    ce_n_next = !newest.valid;
    we_n_next = !(newest.valid && newest.write);
  end

  // Pins through IOLOGIC registers. CE# and WE# use preset registers so
  // that the SRAM stays deselected from configuration on.
  for (genvar i = 0; i < 20; i++) begin : address_register
    OFS1P3DX output_register (.CD(1'b0), .SP(1'b1), .SCLK(sram_clk_int), .D(a_next[i]), .Q(sram_a[i]));
  end
  OFS1P3BX ce_register (.PD(1'b0), .SP(1'b1), .SCLK(sram_clk_int), .D(ce_n_next), .Q(sram_ce_n));
  OFS1P3BX we_register (.PD(1'b0), .SP(1'b1), .SCLK(sram_clk_int), .D(we_n_next), .Q(sram_we_n));

  for (genvar i = 0; i < 36; i++) begin : data_register
    IFS1P3DX input_register (.CD(1'b0), .SP(1'b1), .SCLK(sram_clk_int), .D(sram_dq[i]), .Q(dq_in_r[i]));
    assign sram_dq[i] = dq_oe_r ? dq_out_r[i] : 1'bz;
  end

`ifdef STANDIN_BUG_CLOCK_NOT_INVERTED
  ODDRX1F clock_forward (.SCLK(sram_clk_int), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sram_clk));
`else
  ODDRX1F clock_forward (.SCLK(sram_clk_int), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sram_clk));
`endif

  assign sram_adv_ld_n = 1'b0;
`ifdef STANDIN_BUG_STATIC_CONTROL
  assign sram_oe_n     = 1'b1;
`else
  assign sram_oe_n     = 1'b0;
`endif
  assign sram_bw_n     = 4'b0;
  assign sram_cen_n    = 1'b0;
`ifdef STANDIN_BUG_X_OUTPUT
  logic zz_never_set;
  assign sram_zz       = zz_never_set;
`else
  assign sram_zz       = 1'b0;
`endif
  assign sram_mode     = 1'b0;

  // ==========================================================================
  // QSPI target and registers
  // ==========================================================================

  logic [31:0] registers [0:127];
  logic [15:0] sequence_number [0:3];
  initial begin
    for (int i = 0; i < 128; i++) registers[i] = 0;
    for (int t = 0; t < 4; t++) sequence_number[t] = 0;
    registers[4] = 200;
    registers[5] = 1000;
    registers[6] = 32'h0a06;
  end

  wire [31:0] map_second = (done_up < done_down) ? done_up : done_down;

  function automatic logic [31:0] fetch(logic [23:0] address);
    logic [11:0] offset;
    logic [1:0]  track;
    logic [31:0] tag;
    if (address >= 24'h010000 && address < 24'h014000) begin
      track  = address[13:12];
      offset = address[11:0];
      tag    = map_second;
      if (offset == 0 || offset == 12'd2064) return tag;
      if (offset == 1) return {14'h0, track, 16'h0};
      if (offset == 14) return compares;
      if (offset == 15) return mismatches;
      if (offset >= 16 && offset < 1040) return sums[(tag - 1) & 1][track][offset - 16];
      if (offset >= 1040 && offset < 2064) return sums[(tag - 1) & 1][4 + track][offset - 1040];
      return 0;
    end
    case (address)
      24'h00: return 32'h4952_4331;
      24'h01: return 32'h0001_0000;
      24'h02: return {16'h0, 8'hff, 3'd1, ref_present, lock_b_sync[2], lock_sync[2], down_present, up_present};
      24'h03: return done_up;
`ifdef STANDIN_BUG_MAP_SECOND
      24'h07: return 0;
`else
      24'h07: return map_second;
`endif
      default: ;
    endcase
    if (address < 24'h40) return registers[address[6:0]];
    if (address < 24'h80) begin
      if (address[3:0] == 4'h9) return {16'h0, sequence_number[address[5:4]]};
      if (address[3:0] == 4'h8) return 0;
      return registers[address[6:0]];
    end
    return 0;
  endfunction

  logic [7:0]  command;
  logic [23:0] address;
  logic [31:0] word_in;
  logic [15:0] cycle;
  logic [3:0]  io_out;
  logic        io_oe;
  logic        write_refused = 1'b0, write_refused_report = 1'b0;
  logic [7:0]  status_byte;

  wire ctrl_down = corr_reset;

`ifdef STANDIN_BUG_FIRST_ACCESS
  logic [63:0] reset_tail = '1;
  always @(posedge corr_clk) reset_tail <= {reset_tail[62:0], corr_reset};
  wire stale = reset_tail != 0;
`else
  wire stale = 1'b0;
`endif

  // A READ is refused or served as a whole, decided when its address is in.
  logic frame_refused;

  always @(posedge qspi_sck or posedge qspi_cs_n)
    if (qspi_cs_n) begin
      cycle         <= 0;
      frame_refused <= 1'b0;
    end else begin
      if (cycle == 7) frame_refused <= ctrl_down;
      cycle <= cycle + 1;
      if (cycle < 2) command <= {command[3:0], qspi_io};
      else if (cycle < 8) address <= {address[19:0], qspi_io};
      else if (command == 8'h02) begin
        word_in <= {word_in[27:0], qspi_io};
        if (cycle[2:0] == 3'd7) begin
          logic [23:0] target;
          target = address + 24'((cycle - 8) >> 3);
          if (ctrl_down) write_refused <= 1'b1;
          else if (target < 24'h80) begin
            if (target >= 24'h40 && target[3:0] == 4'h8)
              sequence_number[target[5:4]] <= sequence_number[target[5:4]] + 1;
            else if (target >= 24'h04)
              registers[target[6:0]] <= {word_in[27:0], qspi_io};
          end
        end
      end
    end

  // Status bits 2 and 3 describe the previous frame.
  always @(posedge qspi_cs_n) begin
    write_refused_report <= write_refused;
    write_refused <= 1'b0;
`ifdef STANDIN_BUG_CUT_WRITE
    if (command == 8'h02 && cycle > 8 && cycle[2:0] != 3'd0 && address < 24'h80)
      registers[address[6:0]] <= word_in;
`endif
  end

  always_comb begin
    status_byte = {!down_present, !up_present, !locked, corr_reset, write_refused_report, 1'b0,
                   frame_refused, !frame_refused};
`ifdef STANDIN_BUG_STATUS
    status_byte[0] = 1'b0;
`endif
  end

`ifdef STANDIN_BUG_QSPI_EDGE
  always @(posedge qspi_sck or posedge qspi_cs_n)
`else
  always @(negedge qspi_sck or posedge qspi_cs_n)
`endif
    if (qspi_cs_n) begin
      io_oe <= 1'b0;
    end else if (command == 8'h0B && cycle >= 24) begin
      io_oe <= 1'b1;
      if (cycle < 26) io_out <= (cycle == 24) ? status_byte[7:4] : status_byte[3:0];
      else begin
        logic [31:0] word;
`ifdef STANDIN_BUG_STALE_READ
        word = fetch(address + 24'((cycle - 26) >> 3));
`else
        word = (frame_refused || stale) ? 32'h0 : fetch(address + 24'((cycle - 26) >> 3));
`endif
        io_out <= word[4 * (7 - ((cycle - 26) & 7)) +: 4];
      end
    end else if (command == 8'h05 && cycle >= 2) begin
      io_oe  <= 1'b1;
      io_out <= cycle[0] ? status_byte[3:0] : status_byte[7:4];
    end

  assign qspi_io = io_oe ? io_out : 4'bz;

endmodule
