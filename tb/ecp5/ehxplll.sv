// ============================================================================
// ehxplll.sv -- behavioural EHXPLLL for simulation
// ============================================================================

`timescale 1ns/1ps

module EHXPLLL #(
  parameter integer CLKI_DIV         = 1,
  parameter integer CLKFB_DIV        = 1,
  parameter integer CLKOP_DIV        = 8,
  parameter integer CLKOS_DIV        = 8,
  parameter integer CLKOS2_DIV       = 8,
  parameter integer CLKOS3_DIV       = 8,
  parameter         CLKOP_ENABLE     = "ENABLED",
  parameter         CLKOS_ENABLE     = "DISABLED",
  parameter         CLKOS2_ENABLE    = "DISABLED",
  parameter         CLKOS3_ENABLE    = "DISABLED",
  parameter integer CLKOP_CPHASE     = 0,
  parameter integer CLKOS_CPHASE     = 0,
  parameter integer CLKOS2_CPHASE    = 0,
  parameter integer CLKOS3_CPHASE    = 0,
  parameter integer CLKOP_FPHASE     = 0,
  parameter integer CLKOS_FPHASE     = 0,
  parameter integer CLKOS2_FPHASE    = 0,
  parameter integer CLKOS3_FPHASE    = 0,
  parameter         FEEDBK_PATH      = "CLKOP",
  parameter         CLKOP_TRIM_POL   = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter         CLKOS_TRIM_POL   = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter         OUTDIVIDER_MUXA  = "DIVA",
  parameter         OUTDIVIDER_MUXB  = "DIVB",
  parameter         OUTDIVIDER_MUXC  = "DIVC",
  parameter         OUTDIVIDER_MUXD  = "DIVD",
  parameter integer PLL_LOCK_MODE    = 0,
  parameter integer PLL_LOCK_DELAY   = 200,
  parameter         STDBY_ENABLE     = "DISABLED",
  parameter         REFIN_RESET      = "DISABLED",
  parameter         SYNC_ENABLE      = "DISABLED",
  parameter         INT_LOCK_STICKY  = "ENABLED",
  parameter         DPHASE_SOURCE    = "DISABLED",
  parameter         PLLRST_ENA       = "DISABLED",
  parameter         INTFB_WAKE       = "DISABLED"
) (
  input  CLKI, CLKFB,
  input  PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  STDBY, PLLWAKESYNC, RST,
  input  ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output CLKOP, CLKOS, CLKOS2, CLKOS3,
  output LOCK, INTLOCK, REFCLK, CLKINTFB
);

  import tb_pkg::*;

  // ---------------------------------------------------------------- divider plan
  function automatic integer divider(int i);
    return i == 0 ? CLKOP_DIV : i == 1 ? CLKOS_DIV : i == 2 ? CLKOS2_DIV : CLKOS3_DIV;
  endfunction

  function automatic integer coarse_phase(int i);
    return i == 0 ? CLKOP_CPHASE : i == 1 ? CLKOS_CPHASE : i == 2 ? CLKOS2_CPHASE : CLKOS3_CPHASE;
  endfunction

  function automatic integer fine_phase(int i);
    return i == 0 ? CLKOP_FPHASE : i == 1 ? CLKOS_FPHASE : i == 2 ? CLKOS2_FPHASE : CLKOS3_FPHASE;
  endfunction

  localparam integer FEEDBACK =
      (FEEDBK_PATH == "CLKOP"  || FEEDBK_PATH == "INT_OP")  ? 0 :
      (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? 1 :
      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 2 :
      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 3 : -1;
  localparam bit EXTERNAL_FEEDBACK = (FEEDBK_PATH == "CLKOP" || FEEDBK_PATH == "CLKOS" ||
                                      FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "CLKOS3");

  function automatic bit enabled(int i);
    return i == 0 ? CLKOP_ENABLE == "ENABLED" : i == 1 ? CLKOS_ENABLE == "ENABLED" :
           i == 2 ? CLKOS2_ENABLE == "ENABLED" : CLKOS3_ENABLE == "ENABLED";
  endfunction

  // ---------------------------------------------------------------- settings
  int      id;
  string   name;
  realtime lock_time, free_ppm;
  real     unlock_mhz, stop_mhz;
  string   unlock_at, unlock_length, stop_at, stop_length;
  real     relock_mhz, overshoot;
  realtime settle_time;
  string   relock_at, relock_length;

  initial begin
    id            = pll_register();
    name          = $sformatf("%m");
    lock_time     = plus_real("pll_lock_ns", 10000.0);
    free_ppm      = plus_real("pll_free_ppm", 10000.0);
    unlock_mhz    = plus_real("pll_unlock_mhz", 0.0);
    unlock_at     = plus_string("pll_unlock_at_ns", "");
    unlock_length = plus_string("pll_unlock_ns", "");
    stop_mhz      = plus_real("pll_stop_mhz", 0.0);
    stop_at       = plus_string("pll_stop_at_ns", "");
    stop_length   = plus_string("pll_stop_ns", "");
    relock_mhz    = plus_real("pll_relock_mhz", 0.0);
    relock_at     = plus_string("pll_relock_at_ns", "");
    relock_length = plus_string("pll_relock_ns", "");
    overshoot     = plus_real("pll_overshoot_pct", 20.0) / 100.0;
    settle_time   = plus_real("pll_settle_ns", 100000.0);
    if (list_count(relock_at) != list_count(relock_length))
      tb_error(name, "relock times and lengths do not pair up");
    for (int i = 0; i < list_count(relock_length); i++)
      if (real'(list_item(relock_length, i)) < settle_time)
        tb_error(name, "a relock must not end before its overshoot has settled");
    if (overshoot < 0.0 || overshoot > 0.5) tb_error(name, "pll_overshoot_pct outside 0 to 50");
    if (FEEDBACK < 0) tb_error(name, {"unsupported FEEDBK_PATH ", FEEDBK_PATH});
    if (CLKI_DIV < 1 || CLKI_DIV > 128 || CLKFB_DIV < 1 || CLKFB_DIV > 128)
      tb_error(name, "CLKI_DIV or CLKFB_DIV outside 1 to 128");
    for (int i = 0; i < 4; i++)
      if (divider(i) < 1 || divider(i) > 128) tb_error(name, "output divider outside 1 to 128");
  end

  // ---------------------------------------------------------------- input monitor
  realtime input_last    = -1.0;
  realtime input_period  = 0.0;
  realtime baseline_time = 0.0;
  longint  baseline_count = 0;
  int      good_edges    = 0;
  bit      input_present = 0;
  bit      running       = 0;
  bit      free_running  = 0;
  bit      lock_raw      = 0;
  longint  feedback_edges = 0;
  realtime vco_period    = 0.0;

  // With +pll_relock_mhz every PLL follows a moving input without a phase
  // restart and drops LOCK until the input has held still for lock_time,
  // as a cascaded PLL does when the one before it relocks.
  bit      tracking      = 0;
  realtime input_moved   = -1.0e12;
  realtime steady_period = 0.0;
  realtime returned      = -1.0e12;

  assign REFCLK = CLKI;

  always @(posedge CLKI) begin
    realtime now, measured;
    now = $realtime;
    if (input_last >= 0.0) begin
      measured = now - input_last;
      // The input counts as moved while its period wanders more than 0.05%
      // from the period last taken as steady, which the 1 ps time step
      // (0.012% at 120 MHz) never reaches.
      if (tracking && (measured > steady_period * 1.0005 || measured < steady_period * 0.9995)) begin
        steady_period = measured;
        input_moved   = now;
      end
      if (input_period > 0.0 && (measured > input_period * 1.005 || measured < input_period * 0.995)) begin
        good_edges = 0;
        // a tracking PLL measures the next edge against the new period
        if (tracking) input_period = measured;
      end else
        good_edges++;
      if (good_edges == 1) begin
        baseline_time  = now;
        baseline_count = 0;
        input_period   = measured;
      end else if (good_edges > 1) begin
        baseline_count++;
        input_period = (now - baseline_time) / real'(baseline_count);
      end
      if (input_period == 0.0) input_period = measured;
    end
    input_last = now;
    if (good_edges >= 8 && RST !== 1'b1) begin
      realtime candidate;
      candidate = input_period * real'(CLKI_DIV) / (real'(CLKFB_DIV) * real'(divider(FEEDBACK)));
      // Retune only on a real change, because every retune restarts the outputs' phase.
      if (!running || free_running || candidate > vco_period * 1.00002 || candidate < vco_period * 0.99998)
        vco_period = candidate;
      if (free_running) returned = now;
      input_present = 1;
      free_running  = 0;
      running       = 1;
    end
  end

  // Watchdog: the input counts as lost after four missing periods.
  initial begin : watchdog
    forever begin
      #(input_period > 0.0 ? input_period : 100.0);
      if (input_present && ($realtime - input_last > 4.0 * input_period || RST === 1'b1)) begin
        input_present = 0;
        good_edges    = 0;
        if (RST === 1'b1) begin
          running = 0;
        end else begin
          free_running = 1;
          vco_period   = vco_period / (1.0 + free_ppm * 1.0e-6);
          tb_info(name, "input lost, free-running");
        end
      end
    end
  end

  // Lock follows a steady input for lock_time, and only while the external
  // feedback path toggles.
  always @(posedge CLKFB) feedback_edges++;

  initial begin : lock_timer
    realtime since;
    longint  feedback_start;
    forever begin
      wait (input_present);
      since          = $realtime;
      feedback_start = feedback_edges;
      while (input_present && $realtime - since < lock_time) #(10.0);
      if (input_present) begin
        if (EXTERNAL_FEEDBACK && feedback_edges - feedback_start < 16) begin
          tb_error(name, "CLKFB does not follow the feedback output, lock withheld");
          wait (!input_present);
        end else begin
          lock_raw = 1;
          tb_info(name, $sformatf("locked, VCO %0.3f MHz", 1000.0 / vco_period));
          wait (!input_present);
          lock_raw = 0;
        end
      end
    end
  end

  // ---------------------------------------------------------------- faults
  function automatic bit output_matches(real mhz);
    if (mhz <= 0.0 || vco_period <= 0.0) return 0;
    for (int i = 0; i < 4; i++)
      if (enabled(i)) begin
        real f;
        f = 1000.0 / (vco_period * real'(divider(i)));
        if (f > mhz * 0.9995 && f < mhz * 1.0005) return 1;
      end
    return 0;
  endfunction

  function automatic bit in_window(string at, string length);
    realtime start;
    if (!pps_scheduled) return 0;
    for (int i = 0; i < list_count(at); i++) begin
      start = pps_first + real'(list_item(at, i));
      if ($realtime >= start && $realtime < start + real'(list_item(length, i))) return 1;
    end
    return 0;
  endfunction

  bit forced_unlock = 0;
  bit forced_stop   = 0;

  initial begin : fault_poll
    #(1.0);
    if (unlock_mhz > 0.0 || stop_mhz > 0.0) forever begin
      #(20.0);
      forced_unlock = output_matches(unlock_mhz) && in_window(unlock_at, unlock_length);
      forced_stop   = output_matches(stop_mhz) && in_window(stop_at, stop_length);
    end
  end

  // ---------------------------------------------------------------- relock
  // +pll_relock_mhz picks the PLL with an output at that frequency. At each
  // listed time, and when its input returns after a loss, its LOCK drops and
  // its outputs step pll_overshoot_pct fast and settle linearly to the
  // nominal frequency over pll_settle_ns. LOCK returns pll_relock_ns after a
  // listed disturbance, or once the overshoot has settled after a return.
  bit relock_selected = 0;
  bit relock_unlock   = 0;
  bit track_unlock    = 0;

  function automatic real excess_at(realtime t);
    realtime start;
    if (!relock_selected) return 0.0;
    if (t >= returned && t < returned + settle_time) return overshoot * (1.0 - (t - returned) / settle_time);
    if (!pps_scheduled) return 0.0;
    for (int i = 0; i < list_count(relock_at); i++) begin
      start = pps_first + real'(list_item(relock_at, i));
      if (t >= start && t < start + settle_time) return overshoot * (1.0 - (t - start) / settle_time);
    end
    return 0.0;
  endfunction

  function automatic bit relocking(realtime t);
    realtime start;
    if (!relock_selected) return 0;
    if (t >= returned && t < returned + settle_time) return 1;
    if (!pps_scheduled) return 0;
    for (int i = 0; i < list_count(relock_at); i++) begin
      start = pps_first + real'(list_item(relock_at, i));
      if (t >= start && t < start + real'(list_item(relock_length, i))) return 1;
    end
    return 0;
  endfunction

  initial begin : relock_poll
    #(1.0);
    if (relock_mhz > 0.0) begin
      tracking = 1;
      wait (lock_raw);
      // inline, because Icarus 13 crashes on output_matches called from here
      for (int i = 0; i < 4; i++)
        if (enabled(i) && 1000.0 / (vco_period * real'(divider(i))) > relock_mhz * 0.9995 &&
            1000.0 / (vco_period * real'(divider(i))) < relock_mhz * 1.0005)
          relock_selected = 1;
      if (relock_selected) tb_info(name, $sformatf("relocks with a %0.1f%% overshoot settling over %0.1f us",
                                                   100.0 * overshoot, settle_time / 1000.0));
      forever begin
        #(20.0);
        relock_unlock = relocking($realtime);
        track_unlock  = $realtime - input_moved < lock_time;
      end
    end
  end

  assign LOCK    = lock_raw && !forced_unlock && !forced_stop && !relock_unlock && !track_unlock;
  assign INTLOCK = LOCK;

  always @(LOCK) pll_locked[id] = LOCK;

  // ---------------------------------------------------------------- outputs
  logic [3:0] outputs = 4'b0;
  assign CLKOP    = outputs[0];
  assign CLKOS    = outputs[1];
  assign CLKOS2   = outputs[2];
  assign CLKOS3   = outputs[3];
  assign CLKINTFB = outputs[FEEDBACK < 0 ? 0 : FEEDBACK];

  // Phase in VCO periods relative to the feedback output, the usual
  // convention being CPHASE = DIV - 1 for zero phase.
  function automatic real phase_of(int i);
    return real'(coarse_phase(i) - divider(i) + 1) + real'(fine_phase(i)) / 8.0
         - real'(coarse_phase(FEEDBACK) - divider(FEEDBACK) + 1) - real'(fine_phase(FEEDBACK)) / 8.0;
  endfunction

  longint output_edges [4];
  bit     corr_output  [4];

  for (genvar i = 0; i < 4; i++) begin : generator
    initial begin
      realtime anchor, half, next, last;
      longint  count;
      realtime used_vco;
      bit      shaped;
      last = 0.0;
      output_edges[i] = 0;
      corr_output[i]  = 0;
      outputs[i]      = 1'b0;
      if (enabled(i)) forever begin
        wait (running);
        used_vco = vco_period;
        half     = used_vco * real'(divider(i)) / 2.0;
        anchor   = $realtime + used_vco * (phase_of(i) < 0 ? phase_of(i) + real'(divider(i)) : phase_of(i));
        // a tracking PLL goes on from its last edge instead of restarting
        if (tracking && output_edges[i] > 0 && last + half > $realtime) anchor = last + half;
        count    = 0;
        shaped   = 0;
        if (!corr_output[i] && !corr_clock_seen) begin
          real f;
          f = 1000.0 / (2.0 * half);
          if (f > 119.9 && f < 120.1) begin
            corr_output[i]  = 1;
            corr_clock_seen = 1;
          end
        end
        while (running && used_vco == vco_period) begin
          if (excess_at($realtime) > 0.0) begin
            next   = last + half / (1.0 + excess_at($realtime));
            shaped = 1;
          end else begin
            // back on the nominal grid from the last shaped edge
            if (shaped) begin
              anchor = last + half;
              count  = 0;
              shaped = 0;
            end
            next = anchor + real'(count) * half;
          end
          if (next > $realtime) #(next - $realtime);
          if (forced_stop) outputs[i] = 1'b0;
          else begin
            outputs[i] = ~outputs[i];
            if (outputs[i]) begin
              output_edges[i]++;
              if (corr_output[i]) corr_clock_edges++;
            end
          end
          count++;
          last = $realtime;
        end
        if (!running) outputs[i] = 1'b0;
      end
    end
  end

  final begin
    for (int i = 0; i < 4; i++)
      if (enabled(i) && vco_period > 0.0)
        tb_info(name, $sformatf("output %0d at %0.4f MHz, %0d cycles", i,
                                1000.0 / (vco_period * real'(divider(i))), output_edges[i]));
  end

endmodule
