// ============================================================================
// host_port.sv -- QSPI host port, registers and map readout
// ============================================================================

module host_port
  import irc_pkg::*;
(
  // ---------------------------------------------------------------- QSPI pins
  input  logic               qspi_sck,
  input  logic               qspi_cs_n,
  input  logic [3:0]         qspi_io_in,
  output logic [3:0]         qspi_io_out,
  output logic               qspi_io_oe,
  input  logic               qspi_rst_n,

  // ---------------------------------------------------------------- clocks and resets
  input  logic               ctrl_clk,
  input  logic               ctrl_rst_n,
  input  logic               corr_clk,
  input  logic               corr_rst_n,

  // ---------------------------------------------------------------- clock monitor, mon domain
  input  logic               up_present,
  input  logic               dn_present,
  input  logic               ref_present,
  input  logic               pll_a_locked,
  input  logic               pll_b_locked,
  input  logic               unlocked,
  input  logic               corr_held,
  input  logic               ctrl_held,

  // ---------------------------------------------------------------- beam_align, corr domain
  input  logic [31:0]        second,
  input  logic [2:0]         pps_state,
  input  logic [7:0]         stream_locked,

  // ---------------------------------------------------------------- frame registers and their held copy, ctrl domain
  output logic               frame_write,
  output logic [73:0]        frame_raw,
  input  logic               reload,
  input  logic [73:0]        held_raw,

  // ---------------------------------------------------------------- steering model store, ctrl domain
  output logic [TRACKS-1:0]  model_write,
  output logic [4:0]         model_addr  [TRACKS],
  output logic [31:0]        model_data  [TRACKS],
  output logic [1:0]         commit_bank [TRACKS],
  output logic [TRACKS-1:0]  commit_req,
  input  logic [TRACKS-1:0]  commit_ack,

  // ---------------------------------------------------------------- map port, ctrl domain
  output logic [TRACKS-1:0]  map_rd,
  output logic [11:0]        map_addr [TRACKS],
  input  logic [31:0]        map_data [TRACKS],

  // ---------------------------------------------------------------- snapshot, ctrl domain
  output logic               snap_arm,
  output logic               snap_cancel,
  output logic [31:0]        snap_second,
  output logic [31:0]        snap_offset,
  input  logic               snap_armed,
  input  logic               snap_done,
  input  logic               snap_missed,
  input  logic [7:0]         snap_status,
  output logic               snap_rd,
  output logic [12:0]        snap_addr,
  input  logic [31:0]        snap_data
);

  // ---------------------------------------------------------------- request channels
  logic [1:0]  req_toggle;
  logic [1:0]  req_write;
  logic [23:0] req_addr [2];
  logic [31:0] req_data [2];
  logic [7:0]  req_tag  [2];
  logic [1:0]  ack_toggle;
  logic [1:0]  ack_refused;
  logic [31:0] ack_data [2];
  logic [7:0]  ack_tag  [2];
  logic        ctrl_ready;

  // ---------------------------------------------------------------- QSPI side
  logic [3:0] live_status;

  assign live_status = {!dn_present, !up_present, unlocked, corr_held};

  qspi_target target (
    .sck         (qspi_sck),
    .cs_n        (qspi_cs_n),
    .io_in       (qspi_io_in),
    .io_out      (qspi_io_out),
    .io_oe       (qspi_io_oe),
    .port_rst_n  (qspi_rst_n),
    .ctrl_held,
    .ctrl_ready,
    .live_status,
    .req_toggle,
    .req_write,
    .req_addr,
    .req_data,
    .req_tag,
    .ack_toggle,
    .ack_refused,
    .ack_data,
    .ack_tag
  );

  // ---------------------------------------------------------------- ctrl side
  // The receiver is held while the monitor reports the ctrl domain in reset
  // or its clock absent, and released on ctrl_clk.
  logic receiver_rst_n;

  reset_sync receiver_release (
    .clk     (ctrl_clk),
    .request (ctrl_held | !ctrl_rst_n),
    .reset_n (receiver_rst_n)
  );

  // Active-high reset copies for the two links
  (* keep *) logic ctrl_reset;
  (* keep *) logic corr_reset;

  (* keep *)
  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n)
    if (!ctrl_rst_n) ctrl_reset <= 1'b1;
    else             ctrl_reset <= 1'b0;

  (* keep *)
  always_ff @(posedge corr_clk or negedge corr_rst_n)
    if (!corr_rst_n) corr_reset <= 1'b1;
    else             corr_reset <= 1'b0;

  // The clock status has no reset, so it holds the monitor's levels when
  // the ctrl domain leaves reset and FAULTS latches no loss from a reset
  // value. The ctrl_clk edges of the reset release fill it first.
  logic [4:0] clock_meta;
  logic [4:0] clock_status;

  initial begin
    clock_meta   = '0;
    clock_status = '0;
  end

  always_ff @(posedge ctrl_clk) begin
    clock_meta   <= {ref_present, pll_b_locked, pll_a_locked, dn_present, up_present};
    clock_status <= clock_meta;
  end

  localparam int CORR_STATUS_BITS = 32 + 3 + 8;

  logic [CORR_STATUS_BITS-1:0] corr_status;

  push_link #(.WIDTH(CORR_STATUS_BITS)) status_link (
    .src_clk   (corr_clk),
    .src_reset (corr_reset),
    .src_data  ({second, pps_state, stream_locked}),
    .dst_clk   (ctrl_clk),
    .dst_reset (ctrl_reset),
    .dst_data  (corr_status)
  );

  host_registers registers (
    .clk            (ctrl_clk),
    .rst_n          (ctrl_rst_n),
    .receiver_rst_n,
    .ready          (ctrl_ready),
    .req_toggle,
    .req_write,
    .req_addr,
    .req_data,
    .req_tag,
    .ack_toggle,
    .ack_refused,
    .ack_data,
    .ack_tag,
    .clock_status,
    .second         (corr_status[CORR_STATUS_BITS-1 -: 32]),
    .pps_state      (corr_status[10:8]),
    .stream_locked  (corr_status[7:0]),
    .frame_write,
    .frame_raw,
    .reload,
    .held_raw,
    .model_write,
    .model_addr,
    .model_data,
    .commit_bank,
    .commit_req,
    .commit_ack,
    .map_rd,
    .map_addr,
    .map_data,
    .snap_arm,
    .snap_cancel,
    .snap_second,
    .snap_offset,
    .snap_armed,
    .snap_done,
    .snap_missed,
    .snap_status,
    .snap_rd,
    .snap_addr,
    .snap_data
  );

endmodule
