// verilator lint_off UNUSEDPARAM
// verilator lint_off WIDTHEXPAND
// verilator lint_off BLKSEQ
// verilator lint_off PROCASSINIT
// verilator lint_off ZERODLY
// verilator lint_off SYNCASYNCNET
// the parameter list mirrors the library cell, and the analog and lock-mode settings have no effect here.
// string parameters are compared against names of other lengths. the loop is modelled with blocking
// assignments and delays computed at run time, starting from declared values because the cell has no reset.
// RST stops the loop at once and is also sampled on reference edges.
module EHXPLLL #(
  parameter CLKI_DIV         = 1,
  parameter CLKFB_DIV        = 1,
  parameter CLKOP_DIV        = 8,
  parameter CLKOS_DIV        = 8,
  parameter CLKOS2_DIV       = 8,
  parameter CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter CLKOP_CPHASE     = 0,
  parameter CLKOS_CPHASE     = 0,
  parameter CLKOS2_CPHASE    = 0,
  parameter CLKOS3_CPHASE    = 0,
  parameter CLKOP_FPHASE     = 0,
  parameter CLKOS_FPHASE     = 0,
  parameter CLKOS2_FPHASE    = 0,
  parameter CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter PLL_LOCK_MODE    = 0,
  parameter PLL_LOCK_DELAY   = 200,
  parameter STDBY_ENABLE     = "DISABLED",
  parameter REFIN_RESET      = "DISABLED",
  parameter SYNC_ENABLE      = "DISABLED",
  parameter INT_LOCK_STICKY  = "ENABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED"
) (
  input  CLKI,
  // verilator lint_off UNUSEDSIGNAL
  // the loop is taken as closed, so the returned feedback clock and the wake and enable pins are not read
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  // verilator lint_on UNUSEDSIGNAL
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);
  // verilator lint_on UNUSEDPARAM

  // testbench controls
  bit  force_unlock     = 1'b0;
  real unlock_drift_ppm = 0.0;
  real lock_delay_ns    = 10000.0;
  real reference_tolerance = 500.0e-6;

  // output delays in ps: one for every output, one per output, and a ramp of the common delay that
  // runs from ramp_start to ramp_stop (ps of simulated time) at ramp_ps_per_us
  real output_delay_ps = 0.0;
  real output_skew_ps [4] = '{0.0, 0.0, 0.0, 0.0};
  real ramp_ps_per_us  = 0.0;
  real ramp_start      = 0.0;
  real ramp_stop       = 0.0;

  function automatic real ramp_delay(input real at);
    if (ramp_ps_per_us == 0.0 || at <= ramp_start) return 0.0;
    return ramp_ps_per_us * ((at < ramp_stop ? at : ramp_stop) - ramp_start) / 1.0e6;
  endfunction

  function automatic real output_shift(input logic [1:0] n, input real at);
    return output_delay_ps + output_skew_ps[n] + ramp_delay(at);
  endfunction

  // a new ramp starts from the delay reached by the previous one
  function automatic void start_ramp(input real rate_ps_per_us, input real start, input real stop);
    output_delay_ps += ramp_delay(start);
    ramp_ps_per_us = rate_ps_per_us;
    ramp_start = start;
    ramp_stop = stop;
  endfunction

  function automatic int divider(input int n);
    case (n)
      0:       return CLKOP_DIV;
      1:       return CLKOS_DIV;
      2:       return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  // CPHASE = DIV - 1 with FPHASE = 0 is the zero phase of an output
  function automatic real static_phase(input int n);
    case (n)
      0:       return real'(CLKOP_CPHASE  - CLKOP_DIV  + 1) + real'(CLKOP_FPHASE)  / 8.0;
      1:       return real'(CLKOS_CPHASE  - CLKOS_DIV  + 1) + real'(CLKOS_FPHASE)  / 8.0;
      2:       return real'(CLKOS2_CPHASE - CLKOS2_DIV + 1) + real'(CLKOS2_FPHASE) / 8.0;
      default: return real'(CLKOS3_CPHASE - CLKOS3_DIV + 1) + real'(CLKOS3_FPHASE) / 8.0;
    endcase
  endfunction

  function automatic bit enabled(input int n);
    case (n)
      0:       return CLKOP_ENABLE  == "ENABLED";
      1:       return CLKOS_ENABLE  == "ENABLED";
      2:       return CLKOS2_ENABLE == "ENABLED";
      default: return CLKOS3_ENABLE == "ENABLED";
    endcase
  endfunction

  // an internal path closes the loop on the same output as its fabric form, and USERCLOCK is taken as
  // a return of CLKOP
  function automatic int feedback_output();
    if (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  return 1;
    if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") return 2;
    if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") return 3;
    return 0;
  endfunction

  localparam int FEEDBACK = feedback_output();

  function automatic int gcd(input int a, input int b);
    int x, y, t;
    x = a;
    y = b;
    while (y != 0) begin
      t = x % y;
      x = y;
      y = t;
    end
    return x;
  endfunction

  // reference edges between re-alignments: a whole number of periods of every enabled output,
  // so that a re-alignment never moves an output edge
  function automatic int anchor_edges();
    int edges, ratio_num, ratio_den, step;
    edges = CLKI_DIV;
    for (int n = 0; n < 4; n++) begin
      if (enabled(n) || n == FEEDBACK) begin
        ratio_num = CLKI_DIV * divider(n);
        ratio_den = CLKFB_DIV * divider(FEEDBACK);
        step = ratio_num / gcd(ratio_num, ratio_den);
        edges = edges / gcd(edges, step) * step;
      end
    end
    return edges;
  endfunction

  localparam int ANCHOR_EDGES = anchor_edges();

  // loop state
  bit  running = 1'b0;
  bit  locked  = 1'b0;
  real vco_period    = 0.0;
  real anchor        = 0.0;
  real last_edge     = -1.0;
  real ref_period    = 0.0;
  real stable_since  = 0.0;
  real anchor_edge   = 0.0;
  int  edges_since_anchor = 0;
  int  dynamic_steps [4] = '{0, 0, 0, 0};

  function automatic real relative_phase(input int n);
    return static_phase(n) + real'(dynamic_steps[n]) / 8.0
         - static_phase(FEEDBACK) - real'(dynamic_steps[FEEDBACK]) / 8.0;
  endfunction

  function automatic bit held_off();
    return RST === 1'b1 || (STDBY_ENABLE == "ENABLED" && STDBY === 1'b1);
  endfunction

  task automatic drop_lock();
    locked = 1'b0;
    stable_since = $realtime;
  endtask

  // reference edges
  always @(posedge CLKI) begin
    real now, measured;
    now = $realtime;
    measured = (last_edge < 0.0) ? 0.0 : now - last_edge;
    last_edge = now;

    if (measured > 0.0 && ref_period > 0.0 &&
        (measured > ref_period * (1.0 + reference_tolerance) ||
         measured < ref_period * (1.0 - reference_tolerance))) begin
      drop_lock();
      if (!force_unlock) running = 1'b0;
    end
    if (measured > 0.0) ref_period = measured;

    if (held_off() || force_unlock) begin
      stable_since = now;
    end else if (!locked) begin
      if (ref_period > 0.0 && now - stable_since >= lock_delay_ns * 1000.0) begin
        vco_period = ref_period * real'(CLKI_DIV) / real'(CLKFB_DIV * divider(FEEDBACK));
        anchor = now;
        anchor_edge = now;
        edges_since_anchor = 0;
        running = 1'b1;
        locked = 1'b1;
      end
    end else begin
      // re-align only where every output completes whole periods
      edges_since_anchor++;
      if (edges_since_anchor == ANCHOR_EDGES) begin
        vco_period = (now - anchor_edge) * real'(CLKI_DIV) / real'(ANCHOR_EDGES * CLKFB_DIV * divider(FEEDBACK));
        anchor = now;
        anchor_edge = now;
        edges_since_anchor = 0;
      end
    end
  end

  // missing reference
  always begin
    #((ref_period > 0.0) ? 2.0 * ref_period : 40000.0);
    if (locked && last_edge >= 0.0 && $realtime - last_edge > 1.5 * ref_period) begin
      drop_lock();
      running = 1'b0;
      ref_period = 0.0;
      last_edge = -1.0;
    end
  end

  // reset and standby
  // a reset also drops the dynamic steps, so the outputs come back at their static phases
  always @(RST or STDBY) begin
    if (held_off()) begin
      drop_lock();
      running = 1'b0;
      if (RST === 1'b1) dynamic_steps = '{0, 0, 0, 0};
    end
  end

  // forced loss of lock
  always @(posedge force_unlock) begin
    real phase_now, drifted;
    drop_lock();
    if (unlock_drift_ppm == 0.0 || !running) begin
      running = 1'b0;
    end else begin
      phase_now = ($realtime - anchor) / vco_period;
      drifted = vco_period * (1.0 + unlock_drift_ppm * 1.0e-6);
      anchor = $realtime - phase_now * drifted;
      vco_period = drifted;
    end
  end

  always @(negedge force_unlock) stable_since = $realtime;

  // dynamic phase steps
  // one step is an eighth of the VCO period, later for PHASEDIR 0, and the count wraps at the output
  // period. a step while the loop is held in reset is lost.
  always @(negedge PHASESTEP) begin
    logic [1:0] selected;
    int period_steps;
    if (DPHASE_SOURCE == "ENABLED" && RST !== 1'b1) begin
      selected = {PHASESEL1, PHASESEL0} + 2'd1;
      period_steps = 8 * divider(selected);
      dynamic_steps[selected] = (dynamic_steps[selected] + (PHASEDIR ? period_steps - 1 : 1)) % period_steps;
    end
  end

  // output dividers
  for (genvar n = 0; n < 4; n++) begin : output_divider
    bit level = 1'b0;

    always begin
      real half, origin, edge_time, previous_edge;
      longint count;
      previous_edge = -1.0;
      while (1) begin
        if (!running) begin
          level = 1'b0;
          previous_edge = -1.0;
          @(posedge running);
        end else begin
          half = vco_period * real'(divider(n)) / 2.0;
          // the shift is taken at the present time, which is exact to a few fs at the slowest ramp rates
          origin = anchor + relative_phase(n) * vco_period + output_shift(2'(n), $realtime);
          count = longint'($ceil(($realtime - origin) / half - 1.0e-3));
          edge_time = origin + real'(count) * half;
          if (previous_edge >= 0.0 && edge_time <= previous_edge + 1.0e-3 * half) begin
            count++;
            edge_time += half;
          end
          if (edge_time > $realtime) #(edge_time - $realtime);
          previous_edge = edge_time;
          if (running) level = (count % 2 == 0);
        end
      end
    end
  end

  assign CLKOP    = output_divider[0].level & enabled(0);
  assign CLKOS    = output_divider[1].level & enabled(1);
  assign CLKOS2   = output_divider[2].level & enabled(2);
  assign CLKOS3   = output_divider[3].level & enabled(3);
  assign CLKINTFB = output_divider[FEEDBACK].level;
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;

endmodule
