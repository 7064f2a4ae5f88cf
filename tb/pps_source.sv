// ============================================================================
// pps_source.sv -- pulse-per-second source
// ============================================================================

`timescale 1ns/1ps

module pps_source (
  output logic pps
);

  import tb_pkg::*;

  realtime width;
  longint  step_second = plus_int("pps_step_second", 0);
  realtime step_ns     = plus_real("pps_step_ns", 0.0);
  string   move_second = plus_string("pps_move_second", "");
  string   move_ns     = plus_string("pps_move_ns", "");
  string   glitch_at   = plus_string("pps_glitch_at_ns", "");
  string   glitch_ns   = plus_string("pps_glitch_ns", "");
  realtime ring_high   = plus_real("pps_ring_high_ns", 0.0);
  realtime ring_low    = plus_real("pps_ring_low_ns", 0.0);
  int      edge_count = 0;

  // Called once by the testbench with the time of the acquisition edge
  // and the period (P front-end periods).
  task automatic start(input realtime first, input realtime period);
    pps_first     = first;
    pps_period    = period;
    pps_skip      = plus_string("pps_skip", "");
    width         = plus_real("pps_width_us", 10.0) * 1000.0;
    if (width > period / 2.0) width = period / 2.0;
    pps_scheduled = 1;
    tb_info("pps", $sformatf("first edge at %0.3f ns, period %0.3f ns", first, period));
  endtask

  function automatic realtime moved(longint second);
    for (int i = 0; i < list_count(move_second); i++)
      if (list_item(move_second, i) == second) return real'(list_item(move_ns, i));
    return 0.0;
  endfunction

  // ---------------------------------------------------------------- edges
  initial begin : edges
    longint  second;
    realtime rise;
    pps = 1'b0;
    wait (pps_scheduled);
    second = 0;
    forever begin
      rise = pps_edge_time(second) + ((step_second > 0 && second >= step_second) ? step_ns : 0.0) + moved(second);
      if (rise > $realtime) #(rise - $realtime);
      if (!list_has(pps_skip, second)) begin
        pps = 1'b1;
        edge_count++;
        pps_edges = edge_count;
        if (second > 0 && ring_high > 0.0) begin
          #(ring_high);
          pps = 1'b0;
          #(ring_low);
          pps = 1'b1;
          #(width - ring_high - ring_low);
        end else begin
          #(width);
        end
        pps = 1'b0;
      end
      second++;
    end
  end

  // ---------------------------------------------------------------- glitches
  // Pulses between the edges, at times after the acquisition edge.
  initial begin : glitches
    realtime at;
    wait (pps_scheduled);
    for (int i = 0; i < list_count(glitch_at); i++) begin
      at = pps_first + real'(list_item(glitch_at, i));
      if (at > $realtime) #(at - $realtime);
      pps = 1'b1;
      #(real'(list_item(glitch_ns, i)));
      pps = 1'b0;
    end
  end

endmodule
