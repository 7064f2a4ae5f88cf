// ============================================================================
// qspi_host.sv -- QSPI host, mode 0, four lines
// ============================================================================

`timescale 1ns/1ps

module qspi_host (
  output logic       sck,
  output logic       cs_n,
  inout  wire  [3:0] io,
  input  logic       gate
);

  import tb_pkg::*;

  localparam logic [7:0] WRITE  = 8'h02;
  localparam logic [7:0] READ   = 8'h0B;
  localparam logic [7:0] STATUS = 8'h05;
  localparam int DUMMY_CYCLES   = 16;

  // ---------------------------------------------------------------- timing
  // The host launches out_delay after the falling edge and samples setup
  // before the rising edge, so an image that launches on the wrong edge
  // reads or returns wrong data.
  realtime half, out_delay, setup, gap;

  initial begin
    half      = 1000.0 / plus_real("qspi_mhz", 50.0) / 2.0;
    out_delay = plus_real("qspi_out_ps", 2000.0) / 1000.0;
    setup     = plus_real("qspi_setup_ps", 2000.0) / 1000.0;
    gap       = plus_real("qspi_gap_ns", 40.0);
    if (out_delay + setup >= half) tb_error("qspi", "output delay and setup do not fit half an SCK period");
  end

  logic [3:0] drive   = 4'h0;
  logic       driving = 1'b0;
  assign io = driving ? drive : 4'bz;

  initial begin
    sck  = 1'b0;
    cs_n = 1'b1;
  end

  // ---------------------------------------------------------------- frame state
  logic [31:0] buffer [0:4095];
  int          frames       = 0;
  int          bus_errors   = 0;
  bit          in_frame     = 0;
  realtime     last_cs_rise = -1.0e9;

  // A READ asks for its first words at rising edge 9, the first dummy cycle.
  event        read_started, read_request;
  realtime     request_time = 0.0;
  int          reads        = 0;

  function automatic void bus_error(string text);
    bus_errors++;
    if (bus_errors <= 10) tb_error("qspi", text);
  endfunction

  task automatic begin_frame();
    if ($realtime - last_cs_rise < gap) #(gap - ($realtime - last_cs_rise));
    cs_n     = 1'b0;
    in_frame = 1;
    frames++;
  endtask

  task automatic end_frame();
    #(half);
    cs_n         = 1'b1;
    driving      = 1'b0;
    in_frame     = 0;
    last_cs_rise = $realtime;
  endtask

  // One SCK cycle. SCK is low on entry and on exit.
  task automatic cycle_out(input logic [3:0] nibble);
    #(out_delay);
    drive   = nibble;
    driving = 1'b1;
    #(half - out_delay - setup);
    if (io !== nibble) bus_error($sformatf("IO reads %b while the host drives %b", io, nibble));
    #(setup);
    sck = 1'b1;
    #(half);
    sck = 1'b0;
  endtask

  task automatic cycle_idle(input bit request = 0);
    #(out_delay);
    driving = 1'b0;
    #(half - out_delay - setup);
`ifndef VERILATOR
    if (io !== 4'bz) bus_error($sformatf("IO driven (%b) during the dummy phase", io));
`endif
    #(setup);
    sck = 1'b1;
    if (request) begin
      request_time = $realtime;
      -> read_request;
    end
    #(half);
    sck = 1'b0;
  endtask

  task automatic cycle_in(output logic [3:0] nibble);
    #(out_delay);
    driving = 1'b0;
    #(half - out_delay - setup);
    nibble = io;
    if ($isunknown(nibble)) bus_error($sformatf("IO unknown or undriven (%b) in a data phase", nibble));
    #(setup);
    sck = 1'b1;
    #(half);
    sck = 1'b0;
  endtask

  task automatic send_byte(input logic [7:0] value);
    cycle_out(value[7:4]);
    cycle_out(value[3:0]);
  endtask

  task automatic send_address(input logic [23:0] address);
    for (int i = 5; i >= 0; i--) cycle_out(address[4 * i +: 4]);
  endtask

  task automatic receive_byte(output logic [7:0] value);
    logic [3:0] high, low;
    cycle_in(high);
    cycle_in(low);
    value = {high, low};
  endtask

  task automatic receive_word(output logic [31:0] value);
    logic [3:0] nibble;
    value = '0;
    for (int i = 0; i < 8; i++) begin
      cycle_in(nibble);
      value = {value[27:0], nibble};
    end
  endtask

  // ---------------------------------------------------------------- frames
  task automatic start_read();
    begin_frame();
    reads++;
    -> read_started;
  endtask

  // WRITE of count words from buffer[0] on.
  task automatic write_frame(input logic [23:0] address, input int count);
    begin_frame();
    send_byte(WRITE);
    send_address(address);
    for (int w = 0; w < count; w++)
      for (int i = 7; i >= 0; i--) cycle_out(buffer[w][4 * i +: 4]);
    end_frame();
  endtask

  // READ of count words into buffer[0] on.
  task automatic read_frame(input logic [23:0] address, input int count, output logic [7:0] status);
    start_read();
    send_byte(READ);
    send_address(address);
    for (int i = 0; i < DUMMY_CYCLES; i++) cycle_idle(i == 0);
    receive_byte(status);
    for (int w = 0; w < count; w++) begin
      logic [31:0] word;
      receive_word(word);
      buffer[w] = word;
    end
    end_frame();
  endtask

  // READ that stops before its last address nibble until gate is high, so
  // that its request leaves in the first SCK cycle after a reset ends.
  realtime gate_opened, gate_passed;

  task automatic read_frame_gated(input logic [23:0] address, input int count, output logic [7:0] status);
    start_read();
    send_byte(READ);
    for (int i = 5; i >= 1; i--) cycle_out(address[4 * i +: 4]);
    wait (gate === 1'b1);
    gate_opened = $realtime;
    cycle_out(address[3:0]);
    gate_passed = $realtime;
    for (int i = 0; i < DUMMY_CYCLES; i++) cycle_idle(i == 0);
    receive_byte(status);
    for (int w = 0; w < count; w++) begin
      logic [31:0] word;
      receive_word(word);
      buffer[w] = word;
    end
    end_frame();
  endtask

  task automatic status_frame(output logic [7:0] status);
    begin_frame();
    send_byte(STATUS);
    receive_byte(status);
    end_frame();
  endtask

  // A frame cut after a number of SCK cycles, for tests of aborted frames.
  task automatic cut_frame(input logic [7:0] command, input logic [23:0] address, input int cycles);
    logic [3:0] nibble;
    begin_frame();
    for (int c = 0; c < cycles; c++) begin
      if (c < 2)      cycle_out(command[7 - 4 * c -: 4]);
      else if (c < 8) cycle_out(address[4 * (7 - c) +: 4]);
      else if (command == WRITE) cycle_out(4'(c));
      else if (command == READ && c < 8 + DUMMY_CYCLES) cycle_idle();
      else cycle_in(nibble);
    end
    end_frame();
  endtask

  function automatic realtime frame_time(int cycles);
    return real'(cycles) * 2.0 * half + half + gap;
  endfunction

endmodule
