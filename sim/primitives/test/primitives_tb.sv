`timescale 1ps/1fs
module primitives_tb;

`ifdef BAD_PHASE
  localparam int A_STEP = 3;
`else
  localparam int A_STEP = 2;
`endif

  reg ref_clk = 1'b0;
  always #20000 ref_clk = ~ref_clk;

  wire [7:0] cap_clk;
  wire a_lock, b_lock, c_lock, d_lock, ref_160, ref_90, core_clk;
  wire [3:0] feedback;
  reg  c_rst = 1'b0, d_rst = 1'b0, b_rst = 1'b0;
  reg  c_step = 1'b0, d_step = 1'b0;

  // pll a, 640 MHz vco, four phases of 160 MHz
  EHXPLLL #(.CLKI_DIV(5), .CLKFB_DIV(32), .FEEDBK_PATH("INT_OP"),
            .CLKOP_DIV(4), .CLKOS_DIV(4), .CLKOS2_DIV(4), .CLKOS3_DIV(4),
            .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED"), .CLKOS3_ENABLE("ENABLED"),
            .CLKOP_CPHASE(3), .CLKOS_CPHASE(3), .CLKOS2_CPHASE(3), .CLKOS3_CPHASE(3),
            .CLKOP_FPHASE(0), .CLKOS_FPHASE(A_STEP), .CLKOS2_FPHASE(4), .CLKOS3_FPHASE(6)) pll_a (
    .CLKI(ref_clk), .CLKFB(feedback[0]), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(cap_clk[0]), .CLKOS(cap_clk[1]), .CLKOS2(cap_clk[2]), .CLKOS3(cap_clk[3]),
    .LOCK(a_lock), .INTLOCK(), .REFCLK(), .CLKINTFB(feedback[0]));

  // pll c, 800 MHz vco from cap_clk[0] / 2, ref_160 stepped on CLKOS3
  EHXPLLL #(.CLKI_DIV(2), .CLKFB_DIV(1), .FEEDBK_PATH("INT_OP"), .DPHASE_SOURCE("ENABLED"),
            .CLKOP_DIV(10), .CLKOS3_DIV(5), .CLKOS3_ENABLE("ENABLED"),
            .CLKOP_CPHASE(9), .CLKOS3_CPHASE(4)) pll_c (
    .CLKI(cap_clk[0]), .CLKFB(feedback[2]), .PHASESEL1(1'b1), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(c_step), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(c_rst),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(core_clk), .CLKOS(), .CLKOS2(), .CLKOS3(ref_160),
    .LOCK(c_lock), .INTLOCK(), .REFCLK(), .CLKINTFB(feedback[2]));

  // pll d, 90 degree reference for pll b, stepped on CLKOS
  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("INT_OP"), .DPHASE_SOURCE("ENABLED"),
            .CLKOP_DIV(4), .CLKOS_DIV(4), .CLKOS_ENABLE("ENABLED"),
            .CLKOP_CPHASE(3), .CLKOS_CPHASE(4)) pll_d (
    .CLKI(ref_160), .CLKFB(feedback[3]), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(d_step), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(d_rst),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(), .CLKOS(ref_90), .CLKOS2(), .CLKOS3(),
    .LOCK(d_lock), .INTLOCK(), .REFCLK(), .CLKINTFB(feedback[3]));

  // pll b, four phases from 90 degrees
  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("INT_OP"),
            .CLKOP_DIV(4), .CLKOS_DIV(4), .CLKOS2_DIV(4), .CLKOS3_DIV(4),
            .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED"), .CLKOS3_ENABLE("ENABLED"),
            .CLKOP_CPHASE(3), .CLKOS_CPHASE(3), .CLKOS2_CPHASE(3), .CLKOS3_CPHASE(3),
            .CLKOP_FPHASE(0), .CLKOS_FPHASE(2), .CLKOS2_FPHASE(4), .CLKOS3_FPHASE(6)) pll_b (
    .CLKI(ref_90), .CLKFB(feedback[1]), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(b_rst),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(cap_clk[4]), .CLKOS(cap_clk[5]), .CLKOS2(cap_clk[6]), .CLKOS3(cap_clk[7]),
    .LOCK(b_lock), .INTLOCK(), .REFCLK(), .CLKINTFB(feedback[1]));

  // lane delay and capture
  reg lane = 1'b0, loadn = 1'b0, move = 1'b0, direction = 1'b0;
  wire delayed, flag, q0, q1;
  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(4)) delay (
    .A(lane), .LOADN(loadn), .MOVE(move), .DIRECTION(direction), .Z(delayed), .CFLAG(flag));
  IDDRX1F capture (.D(delayed), .SCLK(cap_clk[0]), .RST(1'b0), .Q0(q0), .Q1(q1));

  real rise [8];
  for (genvar n = 0; n < 8; n++) begin : watch
    always @(posedge cap_clk[n]) rise[n] = $realtime;
  end

  int errors = 0;

  task automatic check_phases(input string when);
    @(posedge cap_clk[0]);
    #6000;
    for (int n = 0; n < 8; n++) begin
      real phase;
      phase = (rise[n] - rise[0]) / 6250.0 * 360.0;
      if (phase < 0.0) phase += 360.0;
      if (phase > 22.5 * n + 0.01 || phase < 22.5 * n - 0.01) begin
        $display("FAIL %s: cap_clk[%0d] at %0.3f degrees, expected %0.1f", when, n, phase, 22.5 * n);
        errors++;
      end
    end
  endtask

  // group b against group a, modulo the capture period
  task automatic measure_offset(output real offset);
    real a_rise;
    @(posedge cap_clk[0]);
    a_rise = $realtime;
    @(posedge cap_clk[4]);
    offset = $realtime - a_rise;
    while (offset >= 6250.0) offset -= 6250.0;
  endtask

  task automatic check_offset(input string when, input real expected);
    real offset, error;
    measure_offset(offset);
    error = offset - expected;
    while (error > 3125.0) error -= 6250.0;
    while (error < -3125.0) error += 6250.0;
    if (error > 1.0 || error < -1.0) begin
      $display("FAIL %s: group b %0.3f ps after group a, expected %0.3f", when, offset, expected);
      errors++;
    end
  endtask

  // steps take effect on the falling edge of PHASESTEP
  task automatic step(input bit on_c, input int count);
    repeat (count) begin
      #40000;
      if (on_c) c_step = 1'b1; else d_step = 1'b1;
      #80000;
      if (on_c) c_step = 1'b0; else d_step = 1'b0;
    end
  endtask

  // hold the plls behind the stepped output, step it, then release them in order
  task automatic trim(input int steps_c, input int steps_d);
    d_rst = steps_c != 0;
    b_rst = 1'b1;
    #200000;
    step(1'b1, steps_c);
    d_rst = 1'b0;
    wait (d_lock);
    #100000;
    step(1'b0, steps_d);
    b_rst = 1'b0;
    wait (b_lock);
    #100000;
  endtask

  // the four outputs of pll b stay 22.5 degrees apart whatever the trim
  task automatic check_phases_b(input string when);
    @(posedge cap_clk[4]);
    #6000;
    for (int n = 5; n < 8; n++) begin
      real phase;
      phase = (rise[n] - rise[4]) / 6250.0 * 360.0;
      if (phase < 0.0) phase += 360.0;
      if (phase > 22.5 * (n - 4) + 0.01 || phase < 22.5 * (n - 4) - 0.01) begin
        $display("FAIL %s: cap_clk[%0d] at %0.3f degrees from cap_clk[4], expected %0.1f", when, n, phase,
                 22.5 * (n - 4));
        errors++;
      end
    end
  endtask

  task automatic check_delay(input real expected);
    real start;
    @(negedge cap_clk[0]);
    lane = ~lane;
    start = $realtime;
    @(delayed);
    if ($realtime - start > expected + 0.5 || $realtime - start < expected - 0.5) begin
      $display("FAIL lane delay %0.1f ps, expected %0.1f", $realtime - start, expected);
      errors++;
    end
  endtask

  initial begin
    // lock and phases
    wait (b_lock);
    #100000;
    check_phases("after lock");

    // delay taps
    #1000 loadn = 1'b1;
    check_delay(100.0);
    repeat (3) begin
      #1000 move = 1'b1;
      #1000 move = 1'b0;
    end
    check_delay(175.0);
    direction = 1'b1;
    #1000 move = 1'b1;
    #1000 move = 1'b0;
    check_delay(150.0);

    // a delay of about a bit passes every edge of a lane that toggles faster than that
    direction = 1'b0;
    repeat (114) begin
      #1000 move = 1'b1;
      #1000 move = 1'b0;
    end
    check_delay(3000.0);
    begin
      int edges_out;
      edges_out = 0;
      fork
        repeat (10) #1000 lane = ~lane;
      join_none
      fork
        repeat (10) begin
          @(delayed);
          edges_out++;
        end
        #20000;
      join_any
      disable fork;
      if (edges_out != 10) begin
        $display("FAIL %0d of 10 edges 1 ns apart passed a delay of 3 ns", edges_out);
        errors++;
      end
    end

    // double data rate capture, high in the first half only
    @(posedge cap_clk[0]) lane = 1'b1;
    @(negedge cap_clk[0]) lane = 1'b0;
    repeat (3) @(posedge cap_clk[0]);
    #1;
    if (q0 !== 1'b0 || q1 !== 1'b0) begin
      $display("FAIL iddr holds %b%b after a quiet period", q0, q1);
      errors++;
    end

    // forced loss of lock with drifting outputs, then relock
    pll_a.unlock_drift_ppm = 2000.0;
    pll_a.force_unlock = 1'b1;
    #1000000;
    if (a_lock || c_lock || d_lock || b_lock) begin
      $display("FAIL lock held while pll a is forced out of lock: %b %b %b %b", a_lock, c_lock, d_lock, b_lock);
      errors++;
    end
    pll_a.force_unlock = 1'b0;
    wait (a_lock);
    #100000;
    wait (b_lock);
    #100000;
    check_phases("after relock");

    // trim: 4 steps of 156.25 ps on ref_160 and 5 of 195.3125 ps on ref_90
    check_offset("before the trim", 1562.5);
    trim(4, 5);
    check_phases_b("after the trim");
    check_offset("after the trim", 1562.5 + 39.0625 * 41.0);

    // whole periods of steps leave the phase in place, and the reset of pll d has dropped its 5 steps
    trim(40, 37);
    check_offset("after 40 and 37 more steps", 1562.5 + 39.0625 * 41.0);

    // a reset of pll d drops its steps, one of pll c drops both
    d_rst = 1'b1;
    b_rst = 1'b1;
    #200000;
    d_rst = 1'b0;
    wait (d_lock);
    #100000;
    b_rst = 1'b0;
    wait (b_lock);
    #100000;
    check_offset("after a reset of pll d", 1562.5 + 156.25 * 4.0);
    c_rst = 1'b1;
    d_rst = 1'b1;
    b_rst = 1'b1;
    #200000;
    c_rst = 1'b0;
    wait (c_lock);
    #100000;
    d_rst = 1'b0;
    wait (d_lock);
    #100000;
    b_rst = 1'b0;
    wait (b_lock);
    #100000;
    check_offset("after a reset of pll c", 1562.5);
    check_phases("after the resets");

    if (errors == 0) $display("PASS primitive models");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
