// ============================================================================
// clock_monitor.sv -- clock presence, PLL locks and domain resets
// ============================================================================

module clock_monitor #(
  parameter int POWER_CYCLES  = 256,
  parameter int LOCK_CYCLES   = 256,
  parameter int ARM_CYCLES    = 4,
  parameter int RESET_CYCLES  = 16,
  parameter int TAIL_CYCLES   = 3,
  parameter int SETTLE_CYCLES = 255,
  parameter int WATCH_CYCLES  = 8,
  parameter int RESTARTS      = 3,
  parameter int FOLLOW_CYCLES = 32
) (
  input  logic mon_clk,

  // ---------------------------------------------------------------- watched clocks
  input  logic fe_up_clk,
  input  logic fe_dn_clk,
  input  logic ref_10m,
  input  logic corr_clk,
  input  logic ctrl_clk,
  input  logic sram_clk,
  input  logic pll_a_lock,
  input  logic pll_b_lock,

  // ---------------------------------------------------------------- PPS as the held count takes it
  input  logic pps_taken,
  input  logic pps_settled,
  input  logic pps_low,

  // ---------------------------------------------------------------- domain resets
  output logic fe_up_rst_n,
  output logic fe_dn_rst_n,
  output logic corr_rst_n,
  output logic ctrl_rst_n,
  output logic sram_rst_n,
  output logic qspi_rst_n,

  // ---------------------------------------------------------------- corr domain
  output logic ref_lost,
  output logic up_lost,
  output logic dn_lost,

  // ---------------------------------------------------------------- mon domain levels
  output logic up_present,
  output logic dn_present,
  output logic ref_present,
  output logic pll_a_locked,
  output logic pll_b_locked,
  output logic unlocked,
  output logic corr_held,
  output logic ctrl_held,

  // ---------------------------------------------------------------- relock, mon domain
  output logic following,
  output logic counting,
  output logic relock_counting,
  output logic relock,
  output logic release_low
);

  // ---------------------------------------------------------------- presence
  // Watched clocks are divided so that a 62 MHz monitor sees every level at
  // least twice even with the oscillator 25% slow.
  logic ctrl_present;

  clock_presence #(.DIVIDE_LOG2(2)) up_presence   (.watched_clk(fe_up_clk), .mon_clk, .present(up_present));
  clock_presence #(.DIVIDE_LOG2(2)) dn_presence   (.watched_clk(fe_dn_clk), .mon_clk, .present(dn_present));
  clock_presence #(.DIVIDE_LOG2(1)) ref_presence  (.watched_clk(ref_10m),   .mon_clk, .present(ref_present));
  clock_presence #(.DIVIDE_LOG2(3)) ctrl_presence (.watched_clk(ctrl_clk),  .mon_clk, .present(ctrl_present));

  // ---------------------------------------------------------------- PLL locks
  // A lock counts only after LOCK_CYCLES without a drop, and is lost at once.
  // The locked levels are flip-flops because they leave mon_clk.
  localparam int LOCK_BITS = $clog2(LOCK_CYCLES);

  logic [1:0]           lock_pin;
  logic [1:0]           lock_sync  [2];
  logic [LOCK_BITS-1:0] lock_count [2];
  logic [1:0]           lock_held;

  assign lock_pin = {pll_b_lock, pll_a_lock};

  initial begin
    lock_held = '0;
    for (int pll = 0; pll < 2; pll++) begin
      lock_sync[pll]  = '0;
      lock_count[pll] = '0;
    end
  end

  always_ff @(posedge mon_clk)
    for (int pll = 0; pll < 2; pll++) begin
      lock_sync[pll] <= {lock_sync[pll][0], lock_pin[pll]};

      if (!lock_sync[pll][1]) begin
        lock_count[pll] <= '0;
        lock_held[pll]  <= 1'b0;
      end else if (!lock_held[pll]) begin
        lock_count[pll] <= lock_count[pll] + 1'b1;
        lock_held[pll]  <= lock_count[pll] == LOCK_BITS'(LOCK_CYCLES - 2);
      end
    end

  assign pll_a_locked = lock_held[0];
  assign pll_b_locked = lock_held[1];

  // ---------------------------------------------------------------- power-on
  // The monitor has no reset of its own. Its flops start from the values
  // loaded at configuration, given in the initial blocks.
  localparam int POWER_BITS = $clog2(POWER_CYCLES);

  logic [POWER_BITS-1:0] power_count;
  logic                  power_done;
  logic                  plls_up;

  initial begin
    power_count = '0;
    plls_up     = 1'b0;
  end

  assign power_done = &power_count;

  always_ff @(posedge mon_clk) begin
    if (!power_done)
      power_count <= power_count + 1'b1;

    // Set once and kept: a later loss of PLL A's lock leaves the domains
    // running and is handled by the relock sequence below.
    if (power_done && pll_a_locked && pll_b_locked)
      plls_up <= 1'b1;
  end

  // ---------------------------------------------------------------- reset requests
  logic [1:0] corr_rst_seen;
  logic [1:0] ctrl_rst_seen;
  logic       fe_up_request;
  logic       fe_dn_request;
  logic       corr_request;
  logic       ctrl_request;
  logic       sram_request;
  logic       qspi_release;
  logic       corr_status;
  logic       ctrl_status;
  logic       ref_status;
  logic       lock_status;

  initial begin
    corr_rst_seen = '1;
    ctrl_rst_seen = '1;
    fe_up_request = 1'b1;
    fe_dn_request = 1'b1;
    corr_request  = 1'b1;
    ctrl_request  = 1'b1;
    sram_request  = 1'b1;
    qspi_release  = 1'b0;
    corr_status   = 1'b1;
    ctrl_status   = 1'b1;
    ref_status    = 1'b1;
    lock_status   = 1'b1;
  end

  // ---------------------------------------------------------------- relock sequence
  // A loss of PLL A's lock after power-up is followed, once both locks have
  // been held again, by a short reset of corr and sram, after which corr
  // reloads the held count. ARM raises the relock level ahead of the reset,
  // so the corr domain sees it before its reset asserts, and RELOAD keeps
  // it until corr has taken the held count. The ctrl domain is not reset,
  // so a host READ in flight is still served, and its frame registers are
  // refreshed from the held copy when the level falls. The level is a
  // flip-flop behind the state decode, because corr and ctrl synchronize
  // it and the decode can glitch where RESET steps to RELOAD.
  //
  // The held count stays open through ARM and RESET. An edge taken there
  // restarts RESET, so the count holds still for RESET_CYCLES before corr
  // can read it. The release is decided on a settled PPS level and
  // recorded in release_low. After a low one, corr starts its PPS filter
  // low, so an edge that rises once that filter runs is taken by corr as
  // its acquisition.
  //
  // corr can time an edge only if it rises after its filter runs, several
  // corr_clk edges after the release. The level is therefore watched from
  // the end of RESET until WATCH_CYCLES after the corr release is seen,
  // and a change there returns to RESET, where the monitor counts the edge.
  // At most RESTARTS returns are made, so a PPS that never settles cannot
  // hold the relock.
  typedef enum logic [2:0] {RUN, LOST, ARM, RESET, TAIL, RELOAD} relock_t;

  localparam int STEP_BITS   = $clog2(FOLLOW_CYCLES + 1);
  localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES + 1);
  localparam int RETURN_BITS = $clog2(RESTARTS + 1);

  relock_t                relock_state;
  logic [STEP_BITS-1:0]   step_count;
  logic [SETTLE_BITS-1:0] settle_count;
  logic [RETURN_BITS-1:0] returns;
  logic                   release_settled;
  logic                   watching;
  logic                   pps_moved;
  logic                   relock_reset;

  initial begin
    relock_state    = RUN;
    step_count      = '0;
    settle_count    = '0;
    returns         = '0;
    release_settled = 1'b0;
    relock          = 1'b0;
    release_low     = 1'b0;
  end

  assign watching  = relock_state == TAIL ||
                     (relock_state == RELOAD && (corr_rst_seen[1] || step_count < STEP_BITS'(WATCH_CYCLES)));
  assign pps_moved = watching && release_settled && !pps_settled && returns != RETURN_BITS'(RESTARTS);

  always_ff @(posedge mon_clk) begin
    step_count <= step_count + 1'b1;

    if (plls_up && !lock_sync[0][1]) begin
      relock_state <= LOST;
    end else
      case (relock_state)
        LOST:
          if (pll_a_locked && pll_b_locked) begin
            relock_state <= ARM;
            step_count   <= '0;
            returns      <= '0;
            release_low  <= 1'b0;
          end

        ARM:
          if (step_count == STEP_BITS'(ARM_CYCLES - 1)) begin
            relock_state <= RESET;
            step_count   <= '0;
            settle_count <= '0;
          end

        RESET:
          if (pps_taken) begin
            step_count <= '0;
          end else if (step_count == STEP_BITS'(RESET_CYCLES - 1)) begin
            step_count <= step_count;
            if (pps_settled || settle_count == SETTLE_BITS'(SETTLE_CYCLES)) begin
              relock_state    <= TAIL;
              step_count      <= '0;
              release_low     <= pps_low;
              release_settled <= pps_settled;
            end else begin
              settle_count <= settle_count + 1'b1;
            end
          end

        TAIL:
          if (pps_moved) begin
            relock_state <= RESET;
            step_count   <= '0;
            returns      <= returns + 1'b1;
          end else if (step_count == STEP_BITS'(TAIL_CYCLES - 1)) begin
            relock_state <= RELOAD;
            step_count   <= '0;
          end

        // counted from the first cycle that sees corr out of reset
        RELOAD:
          if (pps_moved) begin
            relock_state <= RESET;
            step_count   <= '0;
            returns      <= returns + 1'b1;
          end else if (corr_rst_seen[1]) begin
            step_count <= '0;
          end else if (step_count == STEP_BITS'(FOLLOW_CYCLES - 1)) begin
            relock_state <= RUN;
          end

        default: ;
      endcase

    relock <= relock_state == ARM || relock_state == RESET || relock_state == TAIL || relock_state == RELOAD;
  end

  assign following       = relock_state == RUN;
  assign counting        = relock_state == LOST;
  assign relock_counting = relock_state == ARM || relock_state == RESET;
  assign relock_reset    = relock_state == RESET || relock_state == TAIL;

  // ---------------------------------------------------------------- requests and status
  always_ff @(posedge mon_clk) begin
    corr_rst_seen <= {corr_rst_seen[0], !corr_rst_n};
    ctrl_rst_seen <= {ctrl_rst_seen[0], !ctrl_rst_n};

    corr_request  <= !plls_up || relock_reset;
    ctrl_request  <= !plls_up;
    fe_up_request <= !plls_up || !up_present;
    fe_dn_request <= !plls_up || !dn_present;

    // sram_clk comes from PLL B, so the sram domain is held in reset while
    // that lock is lost and released by the power-up rule. A runt sram_clk
    // edge in the loss could otherwise capture a wrong word.
    sram_request  <= !plls_up || !lock_sync[1][1] || !pll_b_locked || relock_reset;

    // The host port depends on no PLL, so it leaves reset at the first
    // monitor edge and can report status from power-up.
    qspi_release  <= 1'b1;

    // held until the domain's own release has been seen
    corr_status <= !plls_up || corr_rst_seen[1];
    ctrl_status <= !plls_up || !ctrl_present || ctrl_rst_seen[1];
    // The relock counts as a loss until corr has taken the held count, so
    // the second cut by it carries REFERENCE and PPS state 4.
    ref_status  <= !ref_present || !pll_a_locked || !pll_b_locked || !following;
    lock_status <= !ref_present || !pll_a_locked || !pll_b_locked;
  end

  assign qspi_rst_n = qspi_release;
  assign unlocked   = lock_status;
  assign corr_held  = corr_status;
  assign ctrl_held  = ctrl_status;

  // ---------------------------------------------------------------- release in each domain
  reset_sync fe_up_release (.clk(fe_up_clk), .request(fe_up_request), .reset_n(fe_up_rst_n));
  reset_sync fe_dn_release (.clk(fe_dn_clk), .request(fe_dn_request), .reset_n(fe_dn_rst_n));
  reset_sync corr_release  (.clk(corr_clk),  .request(corr_request),  .reset_n(corr_rst_n));
  reset_sync ctrl_release  (.clk(ctrl_clk),  .request(ctrl_request),  .reset_n(ctrl_rst_n));
  reset_sync sram_release  (.clk(sram_clk),  .request(sram_request),  .reset_n(sram_rst_n));

  // ---------------------------------------------------------------- corr domain flags
  logic [1:0] ref_lost_sync;
  logic [1:0] up_lost_sync;
  logic [1:0] dn_lost_sync;

  initial begin
    ref_lost_sync = '1;
    up_lost_sync  = '1;
    dn_lost_sync  = '1;
  end

  always_ff @(posedge corr_clk) begin
    ref_lost_sync <= {ref_lost_sync[0], ref_status};
    up_lost_sync  <= {up_lost_sync[0],  !up_present};
    dn_lost_sync  <= {dn_lost_sync[0],  !dn_present};
  end

  assign ref_lost = ref_lost_sync[1];
  assign up_lost  = up_lost_sync[1];
  assign dn_lost  = dn_lost_sync[1];

endmodule
