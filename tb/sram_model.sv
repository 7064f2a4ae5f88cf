// ============================================================================
// sram_model.sv -- pipelined NoBL 1M x 36 synchronous SRAM
// ============================================================================

`timescale 1ns/1ps

module sram_model (
  input  logic        clk,
  input  logic [19:0] a,
  input  logic        ce_n,
  input  logic        we_n,
  input  logic        adv_ld_n,
  input  logic        oe_n,
  input  logic [3:0]  bw_n,
  input  logic        cen_n,
  input  logic        zz,
  input  logic        mode,
  input  logic [35:0] dq_in,
  output logic [35:0] dq_out,
  output logic        dq_oe
);

  import tb_pkg::*;

  // ---------------------------------------------------------------- timing
  // Assumed part figures, all at the SRAM pins.
  realtime t_co, t_doh, t_setup, t_hold, t_clz, t_chz, t_cycle_min;

  initial begin
    t_co        = plus_real("sram_tco_ps",  3200.0) / 1000.0;
    t_doh       = plus_real("sram_tdoh_ps", 1500.0) / 1000.0;
    t_setup     = plus_real("sram_tsu_ps",  1500.0) / 1000.0;
    t_hold      = plus_real("sram_th_ps",    500.0) / 1000.0;
    t_clz       = plus_real("sram_tclz_ps", 1000.0) / 1000.0;
    t_chz       = plus_real("sram_tchz_ps", 3000.0) / 1000.0;
    t_cycle_min = plus_real("sram_tcyc_ps", 6000.0) / 1000.0;
    if (!(t_clz <= t_doh && t_doh <= t_chz && t_chz <= t_co))
      tb_error("sram", "output timing must order tCLZ <= tDOH <= tCHZ <= tCO");
  end

  // ---------------------------------------------------------------- storage
  logic [35:0] memory  [0:(1 << 20) - 1];
  bit          written [0:(1 << 20) - 1];

  longint reads = 0, writes = 0, deselects = 0;
  int     violations = 0, unwritten_reads = 0, static_errors = 0;

  function automatic void violation(string text);
    violations++;
    if (violations <= 20) tb_error("sram", text);
    else if (violations == 21) tb_error("sram", "further timing violations are counted only");
  endfunction

  // ---------------------------------------------------------------- input changes
  realtime edge_time     = -1.0e9;
  realtime ce_change     = -1.0e9;
  realtime command_change = -1.0e9;
  realtime data_change   = -1.0e9;
  bit      edge_selected = 0;
  bit      edge_write_data = 0;

  always @(ce_n) begin
    if ($realtime - edge_time < t_hold)
      violation($sformatf("CE# hold, changed %0.3f ns after the clock", $realtime - edge_time));
    ce_change = $realtime;
  end

  always @(a or we_n or adv_ld_n or bw_n) begin
    if (edge_selected && $realtime - edge_time < t_hold)
      violation($sformatf("address or control hold, changed %0.3f ns after the clock",
                          $realtime - edge_time));
    command_change = $realtime;
  end

  always @(dq_in) begin
    if (edge_write_data && $realtime - edge_time < t_hold)
      violation($sformatf("write data hold, changed %0.3f ns after the clock", $realtime - edge_time));
    data_change = $realtime;
  end

  // ---------------------------------------------------------------- clock edges
  typedef struct packed {
    logic        valid;
    logic        write;
    logic [19:0] address;
  } command_t;

  command_t    pipe [0:2];
  bit          clock_low   = 0;
  bit          current_read, previous_read;
  logic [35:0] current_word;
  logic [31:0] garbage     = 32'h0bad_5eed;
  event        output_step;

  initial for (int i = 0; i < 3; i++) pipe[i] = '0;

  always @(negedge clk) clock_low = (clk === 1'b0);

  always @(posedge clk) if (clock_low) begin : clock_edge
    realtime  now;
    command_t command, two_ago, three_ago;
    now = $realtime;

    if (edge_time > -1.0e8 && now - edge_time < t_cycle_min)
      violation($sformatf("clock period %0.3f ns below the part's minimum", now - edge_time));

    // static controls
    if (cen_n !== 1'b0 || adv_ld_n !== 1'b0 || oe_n !== 1'b0 || bw_n !== 4'b0 ||
        zz !== 1'b0 || mode !== 1'b0) begin
      static_errors++;
      if (static_errors <= 5)
        tb_error("sram", $sformatf("static controls CEN#=%b ADV/LD#=%b OE#=%b BW#=%b ZZ=%b MODE=%b",
                                   cen_n, adv_ld_n, oe_n, bw_n, zz, mode));
    end

    // command sampled at this edge
    if (now - ce_change < t_setup)
      violation($sformatf("CE# setup, changed %0.3f ns before the clock", now - ce_change));
    command = '0;
    if (ce_n === 1'b0) begin
      if (now - command_change < t_setup)
        violation($sformatf("address or control setup, changed %0.3f ns before the clock",
                            now - command_change));
      if ($isunknown(a) || $isunknown(we_n))
        tb_error("sram", "address or WE# unknown in a selected cycle");
      command.valid   = 1'b1;
      command.write   = (we_n === 1'b0);
      command.address = a;
    end else if (ce_n !== 1'b1) begin
      if (image_ready) tb_error("sram", "CE# unknown at a clock edge");
    end else begin
      deselects++;
    end

    // write data of the command two edges back
    two_ago   = pipe[1];
    three_ago = pipe[2];
    edge_write_data = two_ago.valid && two_ago.write;
    if (edge_write_data) begin
      if (now - data_change < t_setup)
        violation($sformatf("write data setup, changed %0.3f ns before the clock", now - data_change));
      if ($isunknown(dq_in))
        tb_error("sram", $sformatf("write data unknown or undriven at address %05h", two_ago.address));
      memory[two_ago.address]  = dq_in;
      written[two_ago.address] = 1;
      writes++;
    end

    // read data leaving at this edge
    current_read  = two_ago.valid && !two_ago.write;
    previous_read = three_ago.valid && !three_ago.write;
    if (current_read) begin
      reads++;
      if (written[two_ago.address]) begin
        current_word = memory[two_ago.address];
      end else begin
        unwritten_reads++;
        if (unwritten_reads <= 10)
          tb_error("sram", $sformatf("read of never-written address %05h", two_ago.address));
        garbage = next_random(garbage);
        current_word = {garbage[3:0], garbage};
      end
    end

    pipe[2] = pipe[1];
    pipe[1] = pipe[0];
    pipe[0] = command;
    edge_time     = now;
    edge_selected = command.valid;
    -> output_step;
  end

  // ---------------------------------------------------------------- data outputs
  // The output turns on tCLZ after the edge that starts a read, holds the
  // previous word until tDOH, turns off tCHZ after the edge that ends a read
  // run, and shows the new word from tCO. Between these points it carries
  // noise, so a capture on the wrong edge gets wrong data.
  initial begin
    dq_oe  = 1'b0;
    dq_out = '0;
  end

  always @(output_step) begin : output_timing
    bit          starts, holds;
    logic [35:0] word;
    realtime     base;
    starts = current_read;
    holds  = previous_read;
    word   = current_word;
    base   = $realtime;

    // Each step waits only when it changes the pins, because every wake-up
    // is a time step of the whole model.
    if (starts && !holds) begin
      #(t_clz);
      garbage = next_random(garbage);
      dq_oe  = 1'b1;
      dq_out = {garbage[7:4], garbage};
    end
    if (holds) begin
      #(t_doh - ($realtime - base));
      garbage = next_random(garbage);
      dq_out = {garbage[7:4], garbage};
    end
    if (holds && !starts) begin
      #(t_chz - ($realtime - base));
      dq_oe  = 1'b0;
      dq_out = '0;
    end
    if (starts) begin
      #(t_co - ($realtime - base));
      dq_out = word;
    end
  end

  final
    tb_info("sram", $sformatf("%0d writes, %0d reads, %0d deselects, %0d violations, %0d unwritten reads, %0d static errors",
                              writes, reads, deselects, violations, unwritten_reads, static_errors));

endmodule
