// ============================================================================
// host_port_ooc.sv -- registered shell for out-of-context timing
// ============================================================================

module host_port_ooc
  import irc_pkg::*;
(
  input  logic               qspi_sck,
  input  logic               qspi_cs_n,
  input  logic [3:0]         qspi_io_in,
  output logic [3:0]         qspi_io_out,
  output logic               qspi_io_oe,
  input  logic               qspi_rst_n,
  input  logic               ctrl_clk,
  input  logic               ctrl_rst_n,
  input  logic               corr_clk,
  input  logic               corr_rst_n,
  input  logic [7:0]         monitor_levels,
  input  logic [31:0]        second,
  input  logic [2:0]         pps_state,
  input  logic [7:0]         stream_locked,
  output logic               frame_write,
  output logic [73:0]        frame_raw,
  input  logic               reload,
  input  logic [73:0]        held_raw,
  output logic [TRACKS-1:0]  model_write,
  output logic [4:0]         model_addr  [TRACKS],
  output logic [31:0]        model_data  [TRACKS],
  output logic [1:0]         commit_bank [TRACKS],
  output logic [TRACKS-1:0]  commit_req,
  input  logic [TRACKS-1:0]  commit_ack,
  output logic [TRACKS-1:0]  map_rd,
  output logic [11:0]        map_addr [TRACKS],
  input  logic [31:0]        map_data [TRACKS],
  output logic               snap_arm,
  output logic               snap_cancel,
  output logic [31:0]        snap_second,
  output logic [31:0]        snap_offset,
  input  logic [10:0]        snap_result,
  output logic               snap_rd,
  output logic [12:0]        snap_addr,
  input  logic [31:0]        snap_data
);

  // ---------------------------------------------------------------- input registers
  logic [3:0]         io_in_q;
  logic [31:0]        second_q;
  logic [2:0]         pps_state_q;
  logic [7:0]         stream_locked_q;
  logic [TRACKS-1:0]  commit_ack_q;
  logic [31:0]        map_data_q [TRACKS];
  logic [10:0]        snap_result_q;
  logic [31:0]        snap_data_q;
  logic               reload_q;
  logic [73:0]        held_raw_q;

  always_ff @(posedge qspi_sck) io_in_q <= qspi_io_in;

  always_ff @(posedge corr_clk) begin
    second_q        <= second;
    pps_state_q     <= pps_state;
    stream_locked_q <= stream_locked;
    commit_ack_q    <= commit_ack;
  end

  always_ff @(posedge ctrl_clk) begin
    for (int t = 0; t < TRACKS; t++)
      map_data_q[t] <= map_data[t];
    snap_result_q <= snap_result;
    snap_data_q   <= snap_data;
    reload_q      <= reload;
    held_raw_q    <= held_raw;
  end

  // ---------------------------------------------------------------- unit
  logic [3:0]         io_out_d;
  logic               io_oe_d;
  logic               frame_write_d;
  logic [73:0]        frame_raw_d;
  logic [TRACKS-1:0]  model_write_d;
  logic [4:0]         model_addr_d  [TRACKS];
  logic [31:0]        model_data_d  [TRACKS];
  logic [1:0]         commit_bank_d [TRACKS];
  logic [TRACKS-1:0]  commit_req_d;
  logic [TRACKS-1:0]  map_rd_d;
  logic [11:0]        map_addr_d [TRACKS];
  logic               snap_arm_d;
  logic               snap_cancel_d;
  logic [31:0]        snap_second_d;
  logic [31:0]        snap_offset_d;
  logic               snap_rd_d;
  logic [12:0]        snap_addr_d;

  host_port unit (
    .qspi_sck,
    .qspi_cs_n,
    .qspi_io_in    (io_in_q),
    .qspi_io_out   (io_out_d),
    .qspi_io_oe    (io_oe_d),
    .qspi_rst_n,
    .ctrl_clk,
    .ctrl_rst_n,
    .corr_clk,
    .corr_rst_n,
    .up_present    (monitor_levels[0]),
    .dn_present    (monitor_levels[1]),
    .ref_present   (monitor_levels[2]),
    .pll_a_locked  (monitor_levels[3]),
    .pll_b_locked  (monitor_levels[4]),
    .corr_held     (monitor_levels[5]),
    .ctrl_held     (monitor_levels[6]),
    .unlocked      (monitor_levels[7]),
    .second        (second_q),
    .pps_state     (pps_state_q),
    .stream_locked (stream_locked_q),
    .frame_write   (frame_write_d),
    .frame_raw     (frame_raw_d),
    .reload        (reload_q),
    .held_raw      (held_raw_q),
    .model_write   (model_write_d),
    .model_addr    (model_addr_d),
    .model_data    (model_data_d),
    .commit_bank   (commit_bank_d),
    .commit_req    (commit_req_d),
    .commit_ack    (commit_ack_q),
    .map_rd        (map_rd_d),
    .map_addr      (map_addr_d),
    .map_data      (map_data_q),
    .snap_arm      (snap_arm_d),
    .snap_cancel   (snap_cancel_d),
    .snap_second   (snap_second_d),
    .snap_offset   (snap_offset_d),
    .snap_armed    (snap_result_q[0]),
    .snap_done     (snap_result_q[1]),
    .snap_missed   (snap_result_q[2]),
    .snap_status   (snap_result_q[10:3]),
    .snap_rd       (snap_rd_d),
    .snap_addr     (snap_addr_d),
    .snap_data     (snap_data_q)
  );

  // ---------------------------------------------------------------- output registers
  // The QSPI outputs leave on falling SCK edges, as at the pins.
  always_ff @(negedge qspi_sck) begin
    qspi_io_out <= io_out_d;
    qspi_io_oe  <= io_oe_d;
  end

  always_ff @(posedge ctrl_clk) begin
    for (int t = 0; t < TRACKS; t++) begin
      model_addr[t]  <= model_addr_d[t];
      model_data[t]  <= model_data_d[t];
      commit_bank[t] <= commit_bank_d[t];
      map_addr[t]    <= map_addr_d[t];
    end
    model_write <= model_write_d;
    frame_write <= frame_write_d;
    frame_raw   <= frame_raw_d;
    commit_req  <= commit_req_d;
    map_rd      <= map_rd_d;
    snap_arm    <= snap_arm_d;
    snap_cancel <= snap_cancel_d;
    snap_second <= snap_second_d;
    snap_offset <= snap_offset_d;
    snap_rd     <= snap_rd_d;
    snap_addr   <= snap_addr_d;
  end

endmodule
