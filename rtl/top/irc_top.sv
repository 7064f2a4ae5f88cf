// ============================================================================
// irc_top.sv -- pins, PLLs, oscillator and unit wiring
// ============================================================================

module irc_top
  import irc_pkg::*;
(
  // ---------------------------------------------------------------- front ends
  input  logic        fe_up_clk,
  input  logic [31:0] fe_up_d,
  input  logic        fe_dn_clk,
  input  logic [31:0] fe_dn_d,

  // ---------------------------------------------------------------- reference and PPS
  input  logic        ref_10m,
  input  logic        pps,

  // ---------------------------------------------------------------- host
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,

  // ---------------------------------------------------------------- SRAM
  output logic        sram_clk,
  output logic [19:0] sram_a,
  inout  wire  [35:0] sram_dq,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld_n,
  output logic        sram_oe_n,
  output logic [3:0]  sram_bw_n,
  output logic        sram_cen_n,
  output logic        sram_zz,
  output logic        sram_mode
);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic corr_clk;
  logic ctrl_clk;
  logic sram_pll_clk;
  logic mon_clk;
  logic pll_a_lock;
  logic pll_b_lock;

  // The PLLs' unused outputs are left open.
  /* verilator lint_off PINMISSING */

  // ---------------------------------------------------------------- PLL A
  // 10 MHz on the dedicated input URC_GPLL0T_IN, VCO 600 MHz, 120 and 60 MHz
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (5),
    .CLKOP_CPHASE     (2),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (10),
    .CLKOS_CPHASE     (2),
    .CLKOS_FPHASE     (0),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKFB_DIV        (12)
  ) pll_a (
    .RST          (1'b0),
    .STDBY        (1'b0),
    .CLKI         (ref_10m),
    .CLKFB        (corr_clk),
    .CLKOP        (corr_clk),
    .CLKOS        (ctrl_clk),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .LOCK         (pll_a_lock)
  );

  // ---------------------------------------------------------------- PLL B
  // Cascaded from corr_clk so that its input stays on clock routing: 120 MHz
  // divided by 9 gives a 13.33 MHz PFD and a 666.67 MHz VCO for 133.33 MHz.
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (9),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (5),
    .CLKOP_CPHASE     (2),
    .CLKOP_FPHASE     (0),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKFB_DIV        (10)
  ) pll_b (
    .RST          (1'b0),
    .STDBY        (1'b0),
    .CLKI         (corr_clk),
    .CLKFB        (sram_pll_clk),
    .CLKOP        (sram_pll_clk),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .LOCK         (pll_b_lock)
  );

  /* verilator lint_on PINMISSING */

  // ---------------------------------------------------------------- oscillator
  // 310 MHz divided by 5
  OSCG #(.DIV(5)) oscillator (.OSC(mon_clk));

  // ==========================================================================
  // Clock monitor and resets
  // ==========================================================================

  // Each domain reset is also read through a synchronizer in another
  // domain, to report its release, which is intended.
  /* verilator lint_off SYNCASYNCNET */
  logic fe_up_rst_n;
  logic fe_dn_rst_n;
  logic corr_rst_n;
  logic ctrl_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic sram_rst_n;
  logic qspi_rst_n;
  logic ref_lost;
  logic up_lost;
  logic dn_lost;
  logic up_present;
  logic dn_present;
  logic ref_present;
  logic pll_a_locked;
  logic pll_b_locked;
  logic unlocked;
  logic corr_held;
  logic ctrl_held;
  logic following;
  logic counting;
  logic relock_counting;
  logic relock;
  logic release_low;
  logic pps_taken;
  logic pps_settled;
  logic pps_low;

  clock_monitor monitor (
    .mon_clk,
    .fe_up_clk,
    .fe_dn_clk,
    .ref_10m,
    .corr_clk,
    .ctrl_clk,
    .sram_clk     (sram_pll_clk),
    .pll_a_lock,
    .pll_b_lock,
    .pps_taken,
    .pps_settled,
    .pps_low,
    .fe_up_rst_n,
    .fe_dn_rst_n,
    .corr_rst_n,
    .ctrl_rst_n,
    .sram_rst_n,
    .qspi_rst_n,
    .ref_lost,
    .up_lost,
    .dn_lost,
    .up_present,
    .dn_present,
    .ref_present,
    .pll_a_locked,
    .pll_b_locked,
    .unlocked,
    .corr_held,
    .ctrl_held,
    .following,
    .counting,
    .relock_counting,
    .relock,
    .release_low
  );

  // ==========================================================================
  // Units
  // ==========================================================================

  frame_cfg_t          frame_cfg;
  logic                second_load;
  logic [31:0]         second_base;
  logic                pps_start_low;
  logic                status_update;
  logic                path_update;
  logic                frame_write;
  logic [73:0]         frame_raw;
  logic                reload;
  logic [73:0]         held_raw;

  logic                direct_strobe;
  logic [31:0]         direct_slot;
  sample_t [3:0]       direct;
  logic [3:0]          direct_realign;
  timeline_t           timeline;
  sample_t [3:0]       reflected;
  align_status_t [3:0] align_status;
  logic [31:0]         second;
  logic [2:0]          pps_state;
  logic [7:0]          stream_locked;

  steer_t              steer_next [TRACKS];
  timeline_t           track_timeline;
  sample_t [3:0]       track_refl;
  sample_t [3:0]       track_line;
  steer_t              track_steer [TRACKS];
  path_status_t [3:0]  path_status;

  logic [TRACKS-1:0]   model_write;
  logic [4:0]          model_addr  [TRACKS];
  logic [31:0]         model_data  [TRACKS];
  logic [1:0]          commit_bank [TRACKS];
  logic [TRACKS-1:0]   commit_req;
  logic [TRACKS-1:0]   commit_ack;

  lagsum_t             lagsum [TRACKS];

  logic [TRACKS-1:0]   map_rd;
  logic [11:0]         map_addr [TRACKS];
  logic [31:0]         map_data [TRACKS];

  // ---------------------------------------------------------------- unit reset copies
  // Every unit takes its own registered copy of each domain reset, so each
  // reset net runs from one register to one unit. A copy asserts with the
  // monitor's output and releases one edge of its clock after it, so the
  // units of a domain leave reset together.
  localparam int DSP_RESET   = TRACKS;
  localparam int ALIGN_RESET = 2 * TRACKS;
  localparam int DELAY_RESET = 2 * TRACKS + 1;
  localparam int STEER_RESET = 2 * TRACKS + 2;
  localparam int HOST_RESET  = 2 * TRACKS + 3;
  localparam int SNAP_RESET  = 2 * TRACKS + 4;
  localparam int HELD_RESET  = 2 * TRACKS + 5;
  localparam int CORR_COPIES = 2 * TRACKS + 6;

  logic [CORR_COPIES-1:0] corr_reset_copy;
  logic [TRACKS+2:0]      ctrl_reset_copy;
  logic                   sram_reset_copy;
  logic                   fe_up_reset_copy;
  logic                   fe_dn_reset_copy;
  logic                   qspi_reset_copy;

  // corr spread stage
  // The monitor sits at one edge of the device, and one corr_clk cycle does
  // not cover the route from it to every unit's copy, so the corr reset
  // passes one more registered level: four copies, each serving the units
  // of one part of the device.
  localparam int CORR_GROUPS = 4;

  logic [CORR_GROUPS-1:0] corr_spread;

  reset_copy #(.COPIES(CORR_GROUPS), .ACTIVE_LOW(1'b1)) corr_spread_copies (
    .clk (corr_clk), .reset_n (corr_rst_n), .reset (corr_spread));

  reset_copy #(.COPIES(4), .ACTIVE_LOW(1'b1)) corr_copies_low (
    .clk     (corr_clk),
    .reset_n (corr_spread[0]),
    .reset   ({corr_reset_copy[DSP_RESET+1], corr_reset_copy[DSP_RESET], corr_reset_copy[1:0]}));

  reset_copy #(.COPIES(4), .ACTIVE_LOW(1'b1)) corr_copies_high (
    .clk     (corr_clk),
    .reset_n (corr_spread[1]),
    .reset   ({corr_reset_copy[DSP_RESET+3], corr_reset_copy[DSP_RESET+2], corr_reset_copy[3:2]}));

  reset_copy #(.COPIES(4), .ACTIVE_LOW(1'b1)) corr_copies_edge (
    .clk     (corr_clk),
    .reset_n (corr_spread[2]),
    .reset   ({corr_reset_copy[HELD_RESET], corr_reset_copy[SNAP_RESET], corr_reset_copy[HOST_RESET],
               corr_reset_copy[ALIGN_RESET]}));

  reset_copy #(.ACTIVE_LOW(1'b1)) corr_copy_line (
    .clk     (corr_clk),
    .reset_n (corr_spread[3]),
    .reset   (corr_reset_copy[DELAY_RESET]));

  // The steering unit holds the committed model and is kept out of the
  // relock reset. relock_corr rises before that reset asserts and falls
  // after it is released, so the gate never forms a reset pulse of its own.
  logic relock_corr;
  logic steer_reset_n;

  /* verilator lint_off SYNCASYNCNET */
  assign steer_reset_n = corr_spread[3] | relock_corr;
  /* verilator lint_on SYNCASYNCNET */

  reset_copy #(.ACTIVE_LOW(1'b1)) steer_copy (
    .clk     (corr_clk),
    .reset_n (steer_reset_n),
    .reset   (corr_reset_copy[STEER_RESET]));

  // The track DSPs' request queues and power detection pass the relock
  // reset in the same way, so maps of seconds that have ended are still
  // delivered.
  logic [1:0]        hold_reset_n;
  logic [TRACKS-1:0] dsp_hold_reset;

  /* verilator lint_off SYNCASYNCNET */
  assign hold_reset_n = corr_spread[1:0] | {2{relock_corr}};
  /* verilator lint_on SYNCASYNCNET */

  reset_copy #(.COPIES(2), .ACTIVE_LOW(1'b1)) hold_copies_low (
    .clk     (corr_clk),
    .reset_n (hold_reset_n[0]),
    .reset   (dsp_hold_reset[1:0]));

  reset_copy #(.COPIES(2), .ACTIVE_LOW(1'b1)) hold_copies_high (
    .clk     (corr_clk),
    .reset_n (hold_reset_n[1]),
    .reset   (dsp_hold_reset[3:2]));

  // copies 0 to 3 for the track DSPs, copy 4 for the host port, copy 5 for
  // the snapshot and copy 6 for the held copy's ctrl side
  reset_copy #(.COPIES(TRACKS + 3), .ACTIVE_LOW(1'b1)) ctrl_copies (
    .clk (ctrl_clk), .reset_n (ctrl_rst_n), .reset (ctrl_reset_copy));

  reset_copy #(.ACTIVE_LOW(1'b1)) sram_copy (
    .clk (sram_pll_clk), .reset_n (sram_rst_n), .reset (sram_reset_copy));

  reset_copy #(.ACTIVE_LOW(1'b1)) fe_up_copy (
    .clk (fe_up_clk), .reset_n (fe_up_rst_n), .reset (fe_up_reset_copy));

  reset_copy #(.ACTIVE_LOW(1'b1)) fe_dn_copy (
    .clk (fe_dn_clk), .reset_n (fe_dn_rst_n), .reset (fe_dn_reset_copy));

  // The QSPI reset comes from a mon_clk register and is only asserted at
  // configuration, so its copy is taken on mon_clk as well.
  reset_copy #(.ACTIVE_LOW(1'b1)) qspi_copy (
    .clk (mon_clk), .reset_n (qspi_rst_n), .reset (qspi_reset_copy));

  // register stages of the streams between the delay line and each track
  localparam int TRACK_STAGES = 2;

  // ---------------------------------------------------------------- frame values at the boundary
  // The tracks take their frame values when their reflected second opens,
  // 512 slots after the boundary, so the values are caught here at the
  // boundary itself, where the alignment takes them too. The second count
  // changes only at a boundary and at the relock reload.
  frame_cfg_t  boundary_frame;
  logic [31:0] second_seen;

  initial begin
    boundary_frame = {8'd200, 10'd1000, 5'd6, 5'd10};
    second_seen    = '0;
  end

  always_ff @(posedge corr_clk) begin
    second_seen <= second;
    if (second != second_seen)
      boundary_frame <= frame_cfg;
  end

  // ---------------------------------------------------------------- capture and alignment
  beam_align align (
    .fe_up_clk,
    .fe_up_rst_n   (fe_up_reset_copy),
    .fe_up_d,
    .fe_dn_clk,
    .fe_dn_rst_n   (fe_dn_reset_copy),
    .fe_dn_d,
    .pps,
    .corr_clk,
    .corr_rst_n    (corr_reset_copy[ALIGN_RESET]),
    .frame_cfg,
    .ref_lost,
    .up_lost,
    .dn_lost,
    .second_load,
    .second_base,
    .pps_start_low,
    .direct_strobe,
    .direct_slot,
    .direct,
    .direct_realign,
    .timeline,
    .reflected,
    .align_status,
    .status_update,
    .second,
    .pps_state,
    .stream_locked
  );

  // ---------------------------------------------------------------- SRAM delay line
  sram_delay delay_line (
    .corr_clk,
    .corr_rst_n    (corr_reset_copy[DELAY_RESET]),
    .sram_clk      (sram_pll_clk),
    .sram_rst_n    (sram_reset_copy),
    .direct_strobe,
    .direct_slot,
    .direct,
    .direct_realign,
    .timeline,
    .reflected,
    .steer_next,
    .track_timeline,
    .track_refl,
    .track_line,
    .track_steer,
    .path_status,
    .path_update,
    .sram_clk_pin  (sram_clk),
    .sram_a,
    .sram_dq,
    .sram_ce_n,
    .sram_we_n,
    .sram_adv_ld_n,
    .sram_oe_n,
    .sram_bw_n,
    .sram_cen_n,
    .sram_zz,
    .sram_mode
  );

  // ---------------------------------------------------------------- steering
  steering steer (
    .corr_clk,
    .corr_rst_n    (corr_reset_copy[STEER_RESET]),
    .timeline,
    .ctrl_clk,
    .model_write,
    .model_addr,
    .model_data,
    .commit_bank,
    .commit_req,
    .commit_ack,
    .relatch       (second_load),
    .steer_next
  );

  // ---------------------------------------------------------------- tracks
  for (genvar t = 0; t < TRACKS; t++) begin : track
    // Track inputs. Every track takes its own registered copy of what it
    // reads from the shared units, so each of these nets runs from one
    // register to one track, and no logic of one track is shared with
    // another: identical control logic fed by one shared net would be merged
    // by synthesis into one copy that spans all four tracks. The streams
    // pass two stages, which the placer spreads over the distance from the
    // delay line; the timeline, samples and steering values of a track stay
    // in step, so the track works as before, two cycles later. The
    // per-second status and frame values pass one stage; the track reads
    // them hundreds of cycles after they change (the reflected offset of the
    // delay line), so the extra cycle does not change what it reads.
    timeline_t    in_timeline [TRACK_STAGES];
    sample_t      in_refl     [TRACK_STAGES];
    sample_t      in_line     [TRACK_STAGES];
    steer_t       in_steer    [TRACK_STAGES];
    frame_cfg_t   in_frame_cfg;
    logic         in_relock;
    logic [1:0]   in_second;

    // The track reads the count only for its relock close, and compares it
    // with a pending tag when its first second after the release opens. The
    // count is therefore taken only while the relock level is up, so that
    // it still holds the reloaded count there, after an acquisition edge
    // soon after the release has stepped the live count.
    (* keep *)
    always_ff @(posedge corr_clk) begin
      in_timeline[0]  <= track_timeline;
      in_refl[0]      <= track_refl[t];
      in_line[0]      <= track_line[t];
      in_steer[0]     <= track_steer[t];
      in_frame_cfg    <= boundary_frame;
      in_relock       <= relock_corr;
      if (relock_corr)
        in_second <= second[1:0];
    end

    for (genvar stage = 1; stage < TRACK_STAGES; stage++) begin : g_stage
      always_ff @(posedge corr_clk) begin
        in_timeline[stage] <= in_timeline[stage-1];
        in_refl[stage]     <= in_refl[stage-1];
        in_line[stage]     <= in_line[stage-1];
        in_steer[stage]    <= in_steer[stage-1];
      end
    end

    // map port registers at the track, the host's own being at its end
    logic        map_rd_q;
    logic [11:0] map_addr_q;

    always_ff @(posedge ctrl_clk) begin
      map_rd_q   <= map_rd[t];
      map_addr_q <= map_addr[t];
    end

    lag_correlator correlator (
      .corr_clk,
      .corr_rst_n     (corr_reset_copy[t]),
      .timeline       (in_timeline[TRACK_STAGES-1]),
      .refl           (in_refl[TRACK_STAGES-1]),
      .line           (in_line[TRACK_STAGES-1]),
      .steer          (in_steer[TRACK_STAGES-1]),
      .lagsum         (lagsum[t])
    );

    track_dsp #(.TRACK(t)) dsp (
      .corr_clk,
      .corr_rst_n     (corr_reset_copy[DSP_RESET + t]),
      .hold_rst_n     (dsp_hold_reset[t]),
      .ctrl_clk,
      .ctrl_rst_n     (ctrl_reset_copy[t]),
      .frame_cfg      (in_frame_cfg),
      .lagsum         (lagsum[t]),
      .align_status   (align_status[t]),
      .path_status    (path_status[t]),
      .status_update,
      .path_update,
      .relock         (in_relock),
      .direct_second  (in_second),
      .map_rd         (map_rd_q),
      .map_addr       (map_addr_q),
      .map_data       (map_data[t])
    );
  end

  // ---------------------------------------------------------------- snapshot
  logic        snap_arm;
  logic        snap_cancel;
  logic [31:0] snap_second;
  logic [31:0] snap_offset;
  logic        snap_armed;
  logic        snap_done;
  logic        snap_missed;
  logic [7:0]  snap_status;
  logic        snap_rd;
  logic [12:0] snap_addr;
  logic [31:0] snap_data;

  snapshot snap (
    .corr_clk,
    .corr_rst_n    (corr_reset_copy[SNAP_RESET]),
    .frame_cfg,
    .second,
    .direct_strobe,
    .direct,
    .reflected,
    .ctrl_clk,
    .ctrl_rst_n    (ctrl_reset_copy[TRACKS+1]),
    .arm           (snap_arm),
    .cancel        (snap_cancel),
    .arm_second    (snap_second),
    .arm_offset    (snap_offset),
    .armed         (snap_armed),
    .done          (snap_done),
    .missed        (snap_missed),
    .status        (snap_status),
    .read          (snap_rd),
    .read_address  (snap_addr),
    .read_data     (snap_data)
  );

  // ---------------------------------------------------------------- host port
  logic [3:0] qspi_io_out;
  logic       qspi_io_oe;

  assign qspi_io = qspi_io_oe ? qspi_io_out : 4'bz;

  host_port host (
    .qspi_sck,
    .qspi_cs_n,
    .qspi_io_in    (qspi_io),
    .qspi_io_out,
    .qspi_io_oe,
    .qspi_rst_n    (qspi_reset_copy),
    .ctrl_clk,
    .ctrl_rst_n    (ctrl_reset_copy[TRACKS]),
    .corr_clk,
    .corr_rst_n    (corr_reset_copy[HOST_RESET]),
    .up_present,
    .dn_present,
    .ref_present,
    .pll_a_locked,
    .pll_b_locked,
    .unlocked,
    .corr_held,
    .ctrl_held,
    .second,
    .pps_state,
    .stream_locked,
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

  // ---------------------------------------------------------------- held frame registers and second count
  held_config keeper (
    .mon_clk,
    .pps,
    .following,
    .counting,
    .relock_counting,
    .relock,
    .release_low,
    .pps_taken,
    .pps_settled,
    .pps_low,
    .ctrl_clk,
    .ctrl_rst_n    (ctrl_reset_copy[TRACKS+2]),
    .frame_write,
    .frame_raw,
    .reload,
    .held_raw,
    .corr_clk,
    .corr_rst_n    (corr_reset_copy[HELD_RESET]),
    .second,
    .frame_cfg,
    .relock_corr,
    .second_load,
    .second_base,
    .pps_start_low
  );

endmodule
