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
  wire a_lock, b_lock, d_lock, ref_90, feedback_d;

  // pll a, 640 MHz vco, four phases of 160 MHz
  EHXPLLL #(.CLKI_DIV(5), .CLKFB_DIV(32), .CLKOP_DIV(4), .CLKOS_DIV(4), .CLKOS2_DIV(4), .CLKOS3_DIV(4),
            .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED"), .CLKOS3_ENABLE("ENABLED"),
            .CLKOP_CPHASE(3), .CLKOS_CPHASE(3), .CLKOS2_CPHASE(3), .CLKOS3_CPHASE(3),
            .CLKOP_FPHASE(0), .CLKOS_FPHASE(A_STEP), .CLKOS2_FPHASE(4), .CLKOS3_FPHASE(6)) pll_a (
    .CLKI(ref_clk), .CLKFB(cap_clk[0]), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(cap_clk[0]), .CLKOS(cap_clk[1]), .CLKOS2(cap_clk[2]), .CLKOS3(cap_clk[3]),
    .LOCK(a_lock), .INTLOCK(), .REFCLK(), .CLKINTFB());

  // pll d, 90 degree reference for pll b
  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(1), .CLKOP_DIV(4), .CLKOS_DIV(4), .CLKOS_ENABLE("ENABLED"),
            .CLKOP_CPHASE(3), .CLKOS_CPHASE(4)) pll_d (
    .CLKI(cap_clk[0]), .CLKFB(feedback_d), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(feedback_d), .CLKOS(ref_90), .CLKOS2(), .CLKOS3(),
    .LOCK(d_lock), .INTLOCK(), .REFCLK(), .CLKINTFB());

  // pll b, four phases from 90 degrees
  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(1), .CLKOP_DIV(4), .CLKOS_DIV(4), .CLKOS2_DIV(4), .CLKOS3_DIV(4),
            .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED"), .CLKOS3_ENABLE("ENABLED"),
            .CLKOP_CPHASE(3), .CLKOS_CPHASE(3), .CLKOS2_CPHASE(3), .CLKOS3_CPHASE(3),
            .CLKOP_FPHASE(0), .CLKOS_FPHASE(2), .CLKOS2_FPHASE(4), .CLKOS3_FPHASE(6)) pll_b (
    .CLKI(ref_90), .CLKFB(cap_clk[4]), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(cap_clk[4]), .CLKOS(cap_clk[5]), .CLKOS2(cap_clk[6]), .CLKOS3(cap_clk[7]),
    .LOCK(b_lock), .INTLOCK(), .REFCLK(), .CLKINTFB());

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
    if (a_lock || d_lock || b_lock) begin
      $display("FAIL lock held while pll a is forced out of lock: %b %b %b", a_lock, d_lock, b_lock);
      errors++;
    end
    pll_a.force_unlock = 1'b0;
    wait (a_lock);
    #100000;
    wait (b_lock);
    #100000;
    check_phases("after relock");

    if (errors == 0) $display("PASS primitive models");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
