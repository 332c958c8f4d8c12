`timescale 1ps/1fs

module tb_clocking;

  localparam int PLL_A = 0;
  localparam int PLL_B = 1;
  localparam int PLL_C = 2;
  localparam int PLL_D = 3;

  localparam real REF_PERIOD  = 40000.0;
  localparam real CAP_PERIOD  = 6250.0;
  localparam real BIN         = 390.625;
  localparam real TRIM_UNIT   = 39.0625;
  localparam real TOLERANCE   = 1.0;
  localparam real US          = 1.0e6;
  localparam int  HOLD_CYCLES = 15;

  // shortened lock and settle times, as in the top-level testbench
  localparam real LOCK_DELAY_NS   = 2000.0;
  localparam int  SETTLE_CYCLES   = 40;
  localparam real SETTLE_TIMEOUT  = 150.0 * US;

  // a write takes a few cycles of usb_clk and ref_clk to reach the sequencers
  localparam real CROSSING = 1.0 * US;

  // checks
  localparam int CHECKS = 29;

  localparam int PHASE_A        = 0;
  localparam int PHASE_B        = 1;
  localparam int HALF_PERIOD    = 2;
  localparam int PERIOD         = 3;
  localparam int RUNNING        = 4;
  localparam int CORE_CLOCKS    = 5;
  localparam int READBACK       = 6;
  localparam int STEPS_C        = 7;
  localparam int STEPS_D        = 8;
  localparam int KEPT_CLOCKS    = 9;
  localparam int C_KEPT         = 10;
  localparam int TRIM_RESETS    = 11;
  localparam int STATUS_TRIM    = 12;
  localparam int REARM          = 13;
  localparam int STICKY         = 14;
  localparam int RELEASE_C      = 15;
  localparam int RELEASE_D      = 16;
  localparam int RELEASE_B      = 17;
  localparam int LOSS_RESETS    = 18;
  localparam int STEP_WHEN      = 19;
  localparam int STEP_HIGH      = 20;
  localparam int STEP_LOW       = 21;
  localparam int STEP_SYNC      = 22;
  localparam int STEP_SELECT    = 23;
  localparam int CONFIG_CLEARS  = 24;
  localparam int TRIM_KEPT      = 25;
  localparam int DOMAIN_RESET   = 26;
  localparam int SETTLED        = 27;
  localparam int APPLIED_ONCE   = 28;

  function automatic string check_name(input int id);
    case (id)
      PHASE_A:       return "A group phases (cap_clk[1:3] against cap_clk[0])";
      PHASE_B:       return "B group phases (cap_clk[4:7] against cap_clk[0])";
      HALF_PERIOD:   return "capture clock half period (falling-edge phases)";
      PERIOD:        return "capture clock period";
      RUNNING:       return "every capture clock running";
      CORE_CLOCKS:   return "core_clk and SDRAM clock relations";
      READBACK:      return "CLOCK_TRIM read back";
      STEPS_C:       return "steps issued at PLL C";
      STEPS_D:       return "steps issued at PLL D";
      KEPT_CLOCKS:   return "A group, core and SDRAM clocks unbroken (writes, D/B losses, domain resets)";
      C_KEPT:        return "PLLs A and C locked and out of reset through a write";
      TRIM_RESETS:   return "PLL resets held by a write";
      STATUS_TRIM:   return "HEALTH_STATUS[11] during and after a retrim";
      REARM:         return "halt and re-arm around a retrim";
      STICKY:        return "no sticky lock-loss flag from a retrim";
      RELEASE_C:     return "PLL C released only after A locked";
      RELEASE_D:     return "PLL D released only after C locked and its steps applied";
      RELEASE_B:     return "PLL B released only after D locked and its steps applied";
      LOSS_RESETS:   return "PLL resets asserted on a loss";
      STEP_WHEN:     return "steps only with the PLL locked and the chain behind held in reset";
      STEP_HIGH:     return "PHASESTEP high for 2 ref_clk cycles";
      STEP_LOW:      return "PHASESTEP low for 2 ref_clk cycles between steps";
      STEP_SYNC:     return "PHASESTEP edges on ref_clk edges";
      STEP_SELECT:   return "PHASESEL, PHASEDIR, PHASELOADREG stable around each step";
      CONFIG_CLEARS: return "configuration reset clears CLOCK_TRIM";
      TRIM_KEPT:     return "CLOCK_TRIM kept through lock losses and domain resets";
      DOMAIN_RESET:  return "no PLL reset or step on a domain reset";
      SETTLED:       return "chain settles within the time-out";
      APPLIED_ONCE:  return "trim applied once after a relock";
      default:       return "unknown";
    endcase
  endfunction

  int passed [CHECKS];
  int failed [CHECKS];

  initial begin
    for (int id = 0; id < CHECKS; id++) begin
      passed[id] = 0;
      failed[id] = 0;
    end
  end

  string scenario = "power-up";
  int    print_limit = 6;

  initial void'($value$plusargs("print_limit=%d", print_limit));

  function automatic void check(input int id, input bit condition, input string message);
    if (condition) begin
      passed[id]++;
    end else begin
      failed[id]++;
      // a broken phase fails on every edge, so only the first few are printed
      if (failed[id] <= print_limit)
        $display("FAIL [%0.3f us] %s: %s: %s", $realtime / US, scenario, check_name(id), message);
    end
  endfunction

  function automatic real wrap(input real value, input real period);
    return value - period * $floor(value / period);
  endfunction

  function automatic real centred(input real value, input real period);
    real wrapped;
    wrapped = wrap(value, period);
    return wrapped > period / 2.0 ? wrapped - period : wrapped;
  endfunction

  function automatic real magnitude(input real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic string pll_name(input int pll);
    case (pll)
      PLL_A:   return "A";
      PLL_B:   return "B";
      PLL_C:   return "C";
      default: return "D";
    endcase
  endfunction

  function automatic int effective_c(input int trim_c);
    return trim_c >= 40 ? trim_c - 40 : trim_c;
  endfunction

  // clocks
  logic ref_clk = 1'b0, usb_clk = 1'b0, bit_clk = 1'b0;
  bit   usb_running = 1'b1;
  real  ref_rise = -1.0;

  always #20000 ref_clk = !ref_clk;
  always @(posedge ref_clk) ref_rise = $realtime;

  initial begin
    #3100;
    forever begin
      #8333.333;
      if (usb_running) usb_clk = !usb_clk;
    end
  end

  initial begin
    #1700;
    forever #3125.4 bit_clk = !bit_clk;
  end

  // units under test
  logic [3:0]  pll_lock, pll_rst;
  logic [7:0]  cap_clk;
  logic        core_clk, sdram_clk, sdram_read_clk, adc_encode;
  logic        phase_step_c, phase_step_d, phase_direction;
  logic [1:0]  phase_select_c, phase_select_d;

  logic        cap_rst, bit_rst, core_rst, sdram_rst, usb_rst;
  logic        cfg_valid = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_data = '0;
  logic [11:0] health_status;
  logic [8:0]  health_sticky;
  logic [31:0] health_count, clock_trim;
  logic        acq_halt, acq_rearm, acq_recovery, rp_active, rp_req, rp_ack = 1'b0;
  logic [15:0] rp_addr;
  logic [31:0] rp_wdata;
  logic        fault;

  ets_clocking clocks (
    .ref_clk(ref_clk), .pll_rst(pll_rst),
    .phase_step_c(phase_step_c), .phase_select_c(phase_select_c),
    .phase_step_d(phase_step_d), .phase_select_d(phase_select_d),
    .phase_direction(phase_direction),
    .cap_clk(cap_clk), .core_clk(core_clk), .sdram_clk(sdram_clk), .sdram_read_clk(sdram_read_clk),
    .pll_lock(pll_lock), .adc_encode(adc_encode)
  );

  ets_health #(.LOCK_SETTLE_CYCLES(SETTLE_CYCLES)) health (
    .ref_clk(ref_clk), .cap_clk(cap_clk[0]), .bit_clk(bit_clk), .core_clk(core_clk),
    .sdram_clk(sdram_clk), .usb_clk(usb_clk),
    .pll_lock(pll_lock), .pll_rst(pll_rst),
    .phase_step_c(phase_step_c), .phase_select_c(phase_select_c),
    .phase_step_d(phase_step_d), .phase_select_d(phase_select_d),
    .phase_direction(phase_direction),
    .cap_rst(cap_rst), .bit_rst(bit_rst), .core_rst(core_rst), .sdram_rst(sdram_rst), .usb_rst(usb_rst),
    .frame_lock(1'b1), .trained(1'b1), .group_phase_valid(1'b1), .latency_changed(1'b0), .sdram_ready(1'b1),
    .cfg_valid(cfg_valid), .cfg_addr(cfg_addr), .cfg_data(cfg_data),
    .health_status(health_status), .health_sticky(health_sticky), .health_count(health_count),
    .health_trim(clock_trim),
    .acq_halt(acq_halt), .acq_rearm(acq_rearm), .acq_recovery(acq_recovery),
    .rp_active(rp_active), .rp_req(rp_req), .rp_addr(rp_addr), .rp_wdata(rp_wdata),
    .rp_ack(rp_ack), .rp_error(1'b0),
    .fault(fault)
  );

  always @(posedge core_clk) rp_ack <= rp_req;

  // pins of the stepped PLLs
  wire [1:0] step_pin      = {clocks.pll_d.PHASESTEP, clocks.pll_c.PHASESTEP};
  wire [1:0] select_high   = {clocks.pll_d.PHASESEL1, clocks.pll_c.PHASESEL1};
  wire [1:0] select_low    = {clocks.pll_d.PHASESEL0, clocks.pll_c.PHASESEL0};
  wire [1:0] direction_pin = {clocks.pll_d.PHASEDIR, clocks.pll_c.PHASEDIR};
  wire [1:0] load_pin      = {clocks.pll_d.PHASELOADREG, clocks.pll_c.PHASELOADREG};

  task automatic set_unlock(input int pll, input bit value);
    case (pll)
      PLL_A:   clocks.pll_a.force_unlock = value;
      PLL_B:   clocks.pll_b.force_unlock = value;
      PLL_C:   clocks.pll_c.force_unlock = value;
      default: clocks.pll_d.force_unlock = value;
    endcase
  endtask

  initial begin
    clocks.pll_a.lock_delay_ns = LOCK_DELAY_NS;
    clocks.pll_b.lock_delay_ns = LOCK_DELAY_NS;
    clocks.pll_c.lock_delay_ns = LOCK_DELAY_NS;
    clocks.pll_d.lock_delay_ns = LOCK_DELAY_NS;
  end

  // host side of CLOCK_TRIM
  int  written_c = 0, written_d = 0;
  real write_time = -1.0e12;

  task automatic host_write(input logic [15:0] addr, input logic [31:0] data);
    @(posedge usb_clk);
    cfg_valid <= 1'b1;
    cfg_addr  <= addr;
    cfg_data  <= data;
    @(posedge usb_clk);
    cfg_valid <= 1'b0;
  endtask

  task automatic write_trim(input int trim_c, input int trim_d);
    $display("[%0.3f us] CLOCK_TRIM <= TRIM_C %0d, TRIM_D %0d", $realtime / US, trim_c, trim_d);
    host_write(16'h0004, 32'(trim_c) | (32'(trim_d) << 8));
    written_c  = trim_c;
    written_d  = trim_d;
    write_time = $realtime;
  endtask

  function automatic bit target_known();
    return $realtime - write_time > CROSSING;
  endfunction

  // lock and reset history
  real lock_rise [4], lock_fall [4], reset_rise [4], reset_fall [4];
  int  lock_falls [4], reset_rises [4];

  initial begin
    for (int p = 0; p < 4; p++) begin
      lock_rise[p]   = -1.0;
      lock_fall[p]   = -1.0;
      reset_rise[p]  = -1.0;
      reset_fall[p]  = -1.0;
      lock_falls[p]  = 0;
      reset_rises[p] = 0;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : history
    always @(posedge pll_lock[p]) lock_rise[p] = $realtime;
    always @(negedge pll_lock[p]) begin
      lock_fall[p] = $realtime;
      lock_falls[p]++;
    end
    always @(posedge pll_rst[p]) begin
      reset_rise[p] = $realtime;
      reset_rises[p]++;
    end
    always @(negedge pll_rst[p]) if ($realtime > 0.0) reset_fall[p] = $realtime;
  end

  function automatic bit locked_for(input int pll, input int cycles);
    return pll_lock[pll] === 1'b1 && $realtime - lock_rise[pll] >= real'(cycles) * REF_PERIOD - TOLERANCE;
  endfunction

  // a lock that fell this recently may not have reached the health unit through its synchronizer
  function automatic bit lost_within(input int pll, input int cycles);
    return pll_lock[pll] !== 1'b1 && lock_fall[pll] >= 0.0 && $realtime - lock_fall[pll] < real'(cycles) * REF_PERIOD;
  endfunction

  function automatic string since_loss(input int pll);
    return lock_fall[pll] < 0.0 ? "never lost" :
           $sformatf("lost %0.1f cycles ago", ($realtime - lock_fall[pll]) / REF_PERIOD);
  endfunction

  // step sequencers seen at the PLL pins
  bit burst_check = 1'b0;

  for (genvar s = 0; s < 2; s++) begin : stepper
    localparam int         OWN     = s == 0 ? PLL_C : PLL_D;
    localparam logic [1:0] SELECT  = s == 0 ? 2'b10 : 2'b00;
    localparam int         MODULUS = s == 0 ? 40 : 32;
    string NAME = s == 0 ? "PLL C" : "PLL D";

    real rise_time = -1.0, fall_time = -1.0, select_change = -1.0;
    int  applied = 0, since_reset = 0, pulses = 0;

    function automatic bit behind_in_reset();
      return s == 0 ? pll_rst[PLL_D] === 1'b1 && pll_rst[PLL_B] === 1'b1 : pll_rst[PLL_B] === 1'b1;
    endfunction

    always @(select_high[s] or select_low[s] or direction_pin[s] or load_pin[s]) begin
      if ($realtime > 0.0) begin
        select_change = $realtime;
        check(STEP_SELECT, step_pin[s] !== 1'b1 && (fall_time < 0.0 || $realtime - fall_time >= 5000.0),
              $sformatf("%s select, direction or load changed to %b%b/%b/%b within a step", NAME,
                        select_high[s], select_low[s], direction_pin[s], load_pin[s]));
      end
    end

    always @(posedge step_pin[s]) begin
      real low;
      check(STEP_SYNC, $realtime == ref_rise,
            $sformatf("%s PHASESTEP rose %0.3f ns after a ref_clk edge", NAME, ($realtime - ref_rise) / 1000.0));
      if (fall_time >= 0.0) begin
        low = $realtime - fall_time;
        check(STEP_LOW, low >= 2.0 * REF_PERIOD - TOLERANCE,
              $sformatf("%s PHASESTEP low for %0.3f ns", NAME, low / 1000.0));
        if (burst_check && low < 10.0 * REF_PERIOD)
          check(STEP_LOW, magnitude(low - 2.0 * REF_PERIOD) <= TOLERANCE,
                $sformatf("%s PHASESTEP low for %0.3f ns inside a sequence", NAME, low / 1000.0));
      end
      check(STEP_SELECT, {select_high[s], select_low[s]} === SELECT && direction_pin[s] === 1'b0 &&
                         load_pin[s] === 1'b0 && $realtime - select_change >= 5000.0,
            $sformatf("%s select %b%b, direction %b, load %b, last change %0.3f ns before the step", NAME,
                      select_high[s], select_low[s], direction_pin[s], load_pin[s],
                      ($realtime - select_change) / 1000.0));
      check(STEP_WHEN, (locked_for(OWN, HOLD_CYCLES) || lost_within(OWN, 4)) && pll_rst[OWN] === 1'b0 &&
                       behind_in_reset(),
            $sformatf("%s step with lock %b (%0.0f cycles), own reset %b, resets %b", NAME, pll_lock[OWN],
                      ($realtime - lock_rise[OWN]) / REF_PERIOD, pll_rst[OWN], pll_rst));
      rise_time = $realtime;
    end

    always @(negedge step_pin[s]) begin
      real high;
      if ($realtime > 0.0 && rise_time >= 0.0) begin
        high = $realtime - rise_time;
        check(STEP_SYNC, $realtime == ref_rise,
              $sformatf("%s PHASESTEP fell %0.3f ns after a ref_clk edge", NAME, ($realtime - ref_rise) / 1000.0));
        check(STEP_HIGH, magnitude(high - 2.0 * REF_PERIOD) <= TOLERANCE,
              $sformatf("%s PHASESTEP high for %0.3f ns", NAME, high / 1000.0));
        check(STEP_SELECT, select_change < rise_time && {select_high[s], select_low[s]} === SELECT &&
                           direction_pin[s] === 1'b0,
              $sformatf("%s select or direction changed while PHASESTEP was high", NAME));
        // a loss can arrive during the pulse, and the sequencer sees it only through its synchronizer
        check(STEP_WHEN, (pll_lock[OWN] === 1'b1 || pll_rst[OWN] === 1'b1 || lost_within(OWN, 6)) &&
                         behind_in_reset(),
              $sformatf("%s step fell with lock %b, resets %b", NAME, pll_lock[OWN], pll_rst));
        if (pll_rst[OWN] !== 1'b1) begin
          applied = (applied + 1) % MODULUS;
          since_reset++;
        end
        pulses++;
        fall_time = $realtime;
      end
    end

    always @(posedge pll_rst[OWN]) begin
      applied     = 0;
      since_reset = 0;
    end
  end

  // release order
  always @(negedge pll_rst[PLL_C]) begin
    if ($realtime > 0.0)
      check(RELEASE_C, locked_for(PLL_A, HOLD_CYCLES) || lost_within(PLL_A, 4),
            $sformatf("released with PLL A lock %b, locked %0.1f cycles, %s", pll_lock[PLL_A],
                      ($realtime - lock_rise[PLL_A]) / REF_PERIOD, since_loss(PLL_A)));
  end

  always @(negedge pll_rst[PLL_D]) begin
    if ($realtime > 0.0) begin
      check(RELEASE_D, (pll_lock[PLL_A] === 1'b1 && pll_rst[PLL_C] === 1'b0 && locked_for(PLL_C, HOLD_CYCLES) ||
                        lost_within(PLL_A, 4) || lost_within(PLL_C, 4)) &&
                       step_pin[0] === 1'b0 && stepper[0].fall_time < $realtime,
            $sformatf("released with locks %b, resets %b, PLL C locked %0.1f cycles, C PHASESTEP %b, A %s, C %s",
                      pll_lock, pll_rst, ($realtime - lock_rise[PLL_C]) / REF_PERIOD, step_pin[0],
                      since_loss(PLL_A), since_loss(PLL_C)));
      if (target_known())
        check(RELEASE_D, stepper[0].applied == effective_c(written_c),
              $sformatf("released with %0d steps applied at PLL C, target %0d", stepper[0].applied,
                        effective_c(written_c)));
    end
  end

  always @(negedge pll_rst[PLL_B]) begin
    if ($realtime > 0.0) begin
      check(RELEASE_B, (pll_lock[PLL_A] === 1'b1 && pll_lock[PLL_C] === 1'b1 && pll_rst[PLL_D] === 1'b0 &&
                        locked_for(PLL_D, HOLD_CYCLES) ||
                        lost_within(PLL_A, 4) || lost_within(PLL_C, 4) || lost_within(PLL_D, 4)) &&
                       step_pin[1] === 1'b0 && stepper[1].fall_time < $realtime,
            $sformatf("released with locks %b, resets %b, PLL D locked %0.1f cycles, D PHASESTEP %b, A %s, C %s, D %s",
                      pll_lock, pll_rst, ($realtime - lock_rise[PLL_D]) / REF_PERIOD, step_pin[1],
                      since_loss(PLL_A), since_loss(PLL_C), since_loss(PLL_D)));
      if (target_known())
        check(RELEASE_B, stepper[0].applied == effective_c(written_c) && stepper[1].applied == written_d,
              $sformatf("released with %0d and %0d steps applied at PLL C and D, targets %0d and %0d",
                        stepper[0].applied, stepper[1].applied, effective_c(written_c), written_d));
    end
  end

  // capture phases
  bit  measuring = 1'b0;
  real expected_shift = 0.0;
  real cap_rise [8], cap_phase [8];
  int  cap_edges [8];
  real core_rise = -1.0, sdram_rise = -1.0;

  initial begin
    for (int k = 0; k < 8; k++) begin
      cap_rise[k]  = -1.0;
      cap_phase[k] = 0.0;
      cap_edges[k] = 0;
    end
  end

  function automatic real expected_phase(input int k);
    return k < 4 ? real'(k) * BIN : wrap(real'(k) * BIN + expected_shift, CAP_PERIOD);
  endfunction

  for (genvar k = 0; k < 8; k++) begin : capture
    always @(posedge cap_clk[k]) begin
      real now, error;
      now = $realtime;
      if (measuring && cap_rise[0] >= 0.0 && cap_rise[k] >= 0.0) begin
        cap_edges[k]++;
        if (k == 0) begin
          check(PERIOD, magnitude(now - cap_rise[0] - CAP_PERIOD) <= TOLERANCE,
                $sformatf("cap_clk[0] period %0.3f ps", now - cap_rise[0]));
        end else begin
          cap_phase[k] = wrap(now - cap_rise[0], CAP_PERIOD);
          error = centred(cap_phase[k] - expected_phase(k), CAP_PERIOD);
          check(k < 4 ? PHASE_A : PHASE_B, magnitude(error) <= TOLERANCE,
                $sformatf("cap_clk[%0d] at %0.3f ps (%0.3f deg), expected %0.3f ps (%0.3f deg)", k,
                          cap_phase[k], cap_phase[k] * 360.0 / CAP_PERIOD, expected_phase(k),
                          expected_phase(k) * 360.0 / CAP_PERIOD));
        end
      end
      cap_rise[k] = now;
    end

    always @(negedge cap_clk[k]) begin
      if (measuring && cap_rise[k] >= 0.0 && $realtime > cap_rise[k])
        check(HALF_PERIOD, magnitude($realtime - cap_rise[k] - CAP_PERIOD / 2.0) <= TOLERANCE,
              $sformatf("cap_clk[%0d] high for %0.3f ps", k, $realtime - cap_rise[k]));
    end
  end

  // core_clk follows cap_clk[0] through PLL C's fed-back output, and the SDRAM clocks share its VCO
  always @(posedge core_clk) begin
    if (measuring && core_rise >= 0.0 && cap_rise[0] >= 0.0) begin
      check(CORE_CLOCKS, magnitude($realtime - core_rise - 12500.0) <= TOLERANCE,
            $sformatf("core_clk period %0.3f ps", $realtime - core_rise));
      check(CORE_CLOCKS, magnitude(centred($realtime - cap_rise[0], CAP_PERIOD)) <= TOLERANCE,
            $sformatf("core_clk %0.3f ps after cap_clk[0]", wrap($realtime - cap_rise[0], CAP_PERIOD)));
    end
    core_rise = $realtime;
  end

  always @(posedge sdram_clk) begin
    if (measuring && sdram_rise >= 0.0 && core_rise >= 0.0) begin
      check(CORE_CLOCKS, magnitude($realtime - sdram_rise - 7500.0) <= TOLERANCE,
            $sformatf("sdram_clk period %0.3f ps", $realtime - sdram_rise));
      check(CORE_CLOCKS, magnitude(centred($realtime - core_rise, 2500.0)) <= TOLERANCE,
            $sformatf("sdram_clk %0.3f ps after core_clk modulo 2.5 ns", wrap($realtime - core_rise, 2500.0)));
    end
    sdram_rise = $realtime;
  end

  always @(posedge sdram_read_clk) begin
    if (measuring && sdram_rise >= 0.0)
      check(CORE_CLOCKS, magnitude(centred($realtime - sdram_rise - 2968.75, 7500.0)) <= TOLERANCE,
            $sformatf("sdram_read_clk %0.3f ps after sdram_clk", wrap($realtime - sdram_rise, 7500.0)));
  end

  // clocks that a write must not disturb: every edge half a period from the last and on the grid
  // that was found when the watch started
  localparam int KEPT = 7;

  wire [KEPT-1:0] kept_clock = {sdram_read_clk, sdram_clk, core_clk, cap_clk[3:0]};
  real kept_half [KEPT] = '{3125.0, 3125.0, 3125.0, 3125.0, 6250.0, 3750.0, 3750.0};
  real kept_last [KEPT], kept_origin [KEPT];
  bit  watching = 1'b0;

  task automatic start_watch();
    for (int n = 0; n < KEPT; n++) begin
      kept_last[n]   = -1.0;
      kept_origin[n] = -1.0;
    end
    watching = 1'b1;
  endtask

  for (genvar n = 0; n < KEPT; n++) begin : kept
    always @(kept_clock[n]) begin
      if (watching) begin
        if (kept_last[n] >= 0.0)
          check(KEPT_CLOCKS, magnitude($realtime - kept_last[n] - kept_half[n]) <= TOLERANCE,
                $sformatf("clock %0d (cap_clk[0:3], core, sdram, sdram_read) edge %0.3f ps after the last", n,
                          $realtime - kept_last[n]));
        if (kept_clock[n] === 1'b1) begin
          if (kept_origin[n] < 0.0) kept_origin[n] = $realtime;
          else check(KEPT_CLOCKS, magnitude(centred($realtime - kept_origin[n], 2.0 * kept_half[n])) <= TOLERANCE,
                     $sformatf("clock %0d (cap_clk[0:3], core, sdram, sdram_read) moved by %0.3f ps", n,
                               centred($realtime - kept_origin[n], 2.0 * kept_half[n])));
        end
        kept_last[n] = $realtime;
      end
    end
  end

  // status seen by the host and the core
  bit trim_status_seen = 1'b0, halt_seen = 1'b0, rearm_seen = 1'b0;

  always @(posedge usb_clk) if (health_status[11] === 1'b1) trim_status_seen = 1'b1;
  always @(posedge core_clk) begin
    if (acq_halt === 1'b1) halt_seen = 1'b1;
    if (acq_rearm === 1'b1) rearm_seen = 1'b1;
  end

  // wait for the chain, the recovery and any retrim to finish
  task automatic wait_settled(output bit settled);
    real start;
    int  quiet;
    start = $realtime;
    quiet = 0;
    settled = 1'b0;
    while (!settled && $realtime - start < SETTLE_TIMEOUT) begin
      @(posedge ref_clk);
      if (pll_lock === 4'hF && pll_rst === 4'h0 && acq_halt === 1'b0 && health_status[11] === 1'b0 &&
          step_pin === 2'b00)
        quiet++;
      else
        quiet = 0;
      settled = quiet >= 100;
    end
    check(SETTLED, settled,
          $sformatf("not settled after %0.0f us: locks %b, resets %b, halt %b, HEALTH_STATUS 0x%03h",
                    SETTLE_TIMEOUT / US, pll_lock, pll_rst, acq_halt, health_status));
    $display("[%0.3f us] %s: settled %0b after %0.1f us", $realtime / US, scenario, settled,
             ($realtime - start) / US);
  endtask

  task automatic check_phases();
    real shift;
    shift = wrap(TRIM_UNIT * real'(4 * effective_c(written_c) + 5 * written_d), CAP_PERIOD);
    expected_shift = shift;
    for (int k = 0; k < 8; k++) cap_edges[k] = 0;
    measuring = 1'b1;
    #(2.0 * US);
    measuring = 1'b0;
    for (int k = 0; k < 8; k++)
      check(RUNNING, cap_edges[k] >= 300, $sformatf("cap_clk[%0d] gave %0d edges in 2 us", k, cap_edges[k]));
    $display("[%0.3f us] %s: B group shift %0.4f ps, cap_clk[1:7] at %0.3f %0.3f %0.3f %0.3f %0.3f %0.3f %0.3f ps",
             $realtime / US, scenario, shift, cap_phase[1], cap_phase[2], cap_phase[3], cap_phase[4],
             cap_phase[5], cap_phase[6], cap_phase[7]);
  endtask

  task automatic check_readback(input int check_id);
    logic [31:0] expected, value;
    expected = 32'(written_c) | (32'(written_d) << 8) | (32'(effective_c(written_c)) << 16) |
               (32'(written_d) << 24);
    @(posedge usb_clk);
    value = clock_trim;
    check(check_id, value === expected,
          $sformatf("CLOCK_TRIM reads 0x%08h, expected 0x%08h", value, expected));
    check(STEPS_C, stepper[0].applied == effective_c(written_c),
          $sformatf("%0d steps applied at PLL C since its reset (modulo 40), target %0d", stepper[0].applied,
                    effective_c(written_c)));
    check(STEPS_D, stepper[1].applied == written_d,
          $sformatf("%0d steps applied at PLL D since its reset (modulo 32), target %0d", stepper[1].applied,
                    written_d));
  endtask

  task automatic clear_sticky();
    host_write(16'h0002, 32'h1FF);
    #(2.0 * US);
  endtask

  // a host write while running: C keeps its lock and steps by the difference, D and B (or B alone)
  // are held in reset, and the steps are counted at the pins
  task automatic write_case(input int trim_c, input int trim_d);
    int  old_c, old_d, c_pulses, d_pulses, expected_c, expected_d;
    int  resets_before [4], lock_falls_before [4];
    bit  c_change, d_change, settled;

    scenario = $sformatf("write (%0d, %0d) after (%0d, %0d)", trim_c, trim_d, written_c, written_d);
    old_c = effective_c(written_c);
    old_d = written_d;
    c_change = effective_c(trim_c) != old_c;
    d_change = trim_d != old_d;
    expected_c = c_change ? (effective_c(trim_c) - old_c + 40) % 40 : 0;
    expected_d = c_change ? trim_d : (trim_d - old_d + 32) % 32;

    clear_sticky();
    for (int p = 0; p < 4; p++) begin
      resets_before[p]     = reset_rises[p];
      lock_falls_before[p] = lock_falls[p];
    end
    c_pulses = stepper[0].pulses;
    d_pulses = stepper[1].pulses;
    trim_status_seen = 1'b0;
    halt_seen = 1'b0;
    rearm_seen = 1'b0;
    burst_check = 1'b1;
    start_watch();

    write_trim(trim_c, trim_d);
    #(CROSSING);
    wait_settled(settled);
    #(1.0 * US);
    watching = 1'b0;
    burst_check = 1'b0;

    check(C_KEPT, reset_rises[PLL_A] == resets_before[PLL_A] && reset_rises[PLL_C] == resets_before[PLL_C] &&
                  lock_falls[PLL_A] == lock_falls_before[PLL_A] && lock_falls[PLL_C] == lock_falls_before[PLL_C],
          $sformatf("PLL A reset %0d times and lost lock %0d times, PLL C %0d and %0d",
                    reset_rises[PLL_A] - resets_before[PLL_A], lock_falls[PLL_A] - lock_falls_before[PLL_A],
                    reset_rises[PLL_C] - resets_before[PLL_C], lock_falls[PLL_C] - lock_falls_before[PLL_C]));
    check(STEPS_C, stepper[0].pulses - c_pulses == expected_c,
          $sformatf("%0d steps at PLL C, expected %0d", stepper[0].pulses - c_pulses, expected_c));
    if (c_change || d_change)
      check(STEPS_D, stepper[1].pulses - d_pulses == expected_d,
            $sformatf("%0d steps at PLL D, expected %0d", stepper[1].pulses - d_pulses, expected_d));
    if (c_change)
      check(TRIM_RESETS, reset_rises[PLL_D] > resets_before[PLL_D] && reset_rises[PLL_B] > resets_before[PLL_B],
            $sformatf("TRIM_C change held PLL D in reset %0d times and PLL B %0d times",
                      reset_rises[PLL_D] - resets_before[PLL_D], reset_rises[PLL_B] - resets_before[PLL_B]));
    else if (d_change)
      check(TRIM_RESETS, reset_rises[PLL_D] == resets_before[PLL_D] && reset_rises[PLL_B] > resets_before[PLL_B],
            $sformatf("TRIM_D change held PLL D in reset %0d times and PLL B %0d times",
                      reset_rises[PLL_D] - resets_before[PLL_D], reset_rises[PLL_B] - resets_before[PLL_B]));
    if (c_change || d_change) begin
      check(STATUS_TRIM, trim_status_seen, "HEALTH_STATUS[11] never seen set during the retrim");
      check(REARM, halt_seen && rearm_seen,
            $sformatf("acq_halt seen %0b, acq_rearm seen %0b", halt_seen, rearm_seen));
    end
    check(STATUS_TRIM, health_status[11] === 1'b0, "HEALTH_STATUS[11] still set after the retrim");
    check(STICKY, health_sticky[3:0] === 4'b0000,
          $sformatf("HEALTH_STICKY[3:0] reads %b after the retrim", health_sticky[3:0]));

    check_phases();
    check_readback(READBACK);
  endtask

  // a lost lock: the PLL and those behind it are reset, and the chain comes back in order
  task automatic lose(input int pll, input real hold);
    set_unlock(pll, 1'b1);
    #(hold);
    set_unlock(pll, 1'b0);
  endtask

  function automatic bit reset_by_loss(input int lost, input int pll);
    case (lost)
      PLL_A, PLL_C: return pll != PLL_A;
      PLL_D:        return pll == PLL_D || pll == PLL_B;
      default:      return pll == PLL_B;
    endcase
  endfunction

  task automatic lose_and_check(input int pll, input real hold, input int resets_before [4]);
    set_unlock(pll, 1'b1);
    repeat (8) @(posedge ref_clk);
    for (int p = 0; p < 4; p++)
      if (reset_by_loss(pll, p))
        check(LOSS_RESETS, pll_rst[p] === 1'b1,
              $sformatf("PLL %s reset %b 8 cycles after the loss of PLL %s (%0d assertions)", pll_name(p),
                        pll_rst[p], pll_name(pll), reset_rises[p] - resets_before[p]));
    #(hold - 8.0 * REF_PERIOD);
    set_unlock(pll, 1'b0);
  endtask

  // PLL A's own reset on its loss is left free
  task automatic check_unaffected(input int pll, input int resets_before [4]);
    for (int p = 0; p < 4; p++)
      if (!reset_by_loss(pll, p) && p != pll)
        check(LOSS_RESETS, reset_rises[p] == resets_before[p],
              $sformatf("PLL %s reset %0d times by a loss of PLL %s", pll_name(p),
                        reset_rises[p] - resets_before[p], pll_name(pll)));
  endtask

  task automatic loss_case(input int pll, input int c_step, input bit mid_pulse);
    int  resets_before [4];
    int  c_pulses, d_pulses;
    real start;
    bit  settled, reached;

    if (c_step < 0)
      scenario = $sformatf("loss of PLL %s with (%0d, %0d)", pll_name(pll), written_c, written_d);
    else if (mid_pulse)
      scenario = $sformatf("loss of PLL %s in pulse %0d of PLL C with (%0d, %0d)", pll_name(pll), c_step + 1,
                           written_c, written_d);
    else
      scenario = $sformatf("loss of PLL %s after step %0d of PLL C with (%0d, %0d)", pll_name(pll), c_step,
                           written_c, written_d);
    c_pulses = stepper[0].pulses;
    d_pulses = stepper[1].pulses;
    burst_check = c_step < 0;

    // the loss to interrupt comes first, then the chain is caught at the chosen step of PLL C
    if (c_step >= 0) begin
      lose(PLL_A, 3.0 * US);
      reached = 1'b0;
      start = $realtime;
      while (!reached && $realtime - start < 100.0 * US) begin
        @(posedge ref_clk);
        reached = pll_rst[PLL_C] === 1'b0 && stepper[0].since_reset == c_step &&
                  (mid_pulse ? step_pin[0] === 1'b1 : step_pin[0] === 1'b0);
      end
      check(STEPS_C, reached, $sformatf("PLL C never reached step %0d", c_step));
    end

    for (int p = 0; p < 4; p++) resets_before[p] = reset_rises[p];
    $display("[%0.3f us] %s", $realtime / US, scenario);
    if (pll == PLL_D || pll == PLL_B) start_watch();
    lose_and_check(pll, 3.0 * US, resets_before);

    #(CROSSING);
    wait_settled(settled);
    watching = 1'b0;
    burst_check = 1'b0;
    check_unaffected(pll, resets_before);
    $display("[%0.3f us] %s: locked A %0.3f, C %0.3f, D %0.3f, B %0.3f us; released C %0.3f, D %0.3f, B %0.3f us",
             $realtime / US, scenario, lock_rise[PLL_A] / US, lock_rise[PLL_C] / US, lock_rise[PLL_D] / US,
             lock_rise[PLL_B] / US, reset_fall[PLL_C] / US, reset_fall[PLL_D] / US, reset_fall[PLL_B] / US);

    check(APPLIED_ONCE, pll == PLL_B ? stepper[0].pulses == c_pulses && stepper[1].pulses == d_pulses :
                        pll == PLL_D ? stepper[0].pulses == c_pulses && stepper[1].since_reset == written_d :
                        stepper[0].since_reset == effective_c(written_c) && stepper[1].since_reset == written_d,
          $sformatf("%0d and %0d steps at PLL C and D since their resets, %0d and %0d in all, for (%0d, %0d)",
                    stepper[0].since_reset, stepper[1].since_reset, stepper[0].pulses - c_pulses,
                    stepper[1].pulses - d_pulses, effective_c(written_c), written_d));
    check_phases();
    check_readback(TRIM_KEPT);
  endtask

  // a host write at a chosen point of a recovery or a retrim; the last write decides
  task automatic interrupted_write(input int pll, input int stage, input int at_step, input int trim_c,
                                   input int trim_d, input int first_c, input int first_d);
    real start;
    int  c_pulses, d_pulses;
    bit  reached, settled;

    if (at_step >= 0 && pll >= 0)
      scenario = $sformatf("write (%0d, %0d) after step %0d of PLL %s in the relock after a loss of PLL %s", trim_c,
                           trim_d, at_step, pll_name(stage == 0 ? PLL_C : PLL_D), pll_name(pll));
    else if (at_step >= 0)
      scenario = $sformatf("write (%0d, %0d) after step %0d of PLL %s in the retrim to (%0d, %0d)", trim_c, trim_d,
                           at_step, pll_name(stage == 0 ? PLL_C : PLL_D), first_c, first_d);
    else if (pll >= 0)
      scenario = $sformatf("write (%0d, %0d) while PLL %s relocks after its loss", trim_c, trim_d, pll_name(pll));
    else
      scenario = $sformatf("write (%0d, %0d) 1 us after a write of (%0d, %0d)", trim_c, trim_d, first_c, first_d);
    $display("[%0.3f us] %s", $realtime / US, scenario);
    c_pulses = stepper[0].pulses;
    d_pulses = stepper[1].pulses;
    if (pll >= 0) begin
      set_unlock(pll, 1'b1);
      #(3.0 * US);
      set_unlock(pll, 1'b0);
    end else begin
      write_trim(first_c, first_d);
    end

    if (at_step < 0) begin
      #(1.0 * US);
    end else begin
      reached = 1'b0;
      start = $realtime;
      while (!reached && $realtime - start < 100.0 * US) begin
        @(posedge ref_clk);
        reached = (stage == 0 ? stepper[0].pulses - c_pulses : stepper[1].pulses - d_pulses) >= at_step &&
                  step_pin[stage] === 1'b0;
      end
      check(stage == 0 ? STEPS_C : STEPS_D, reached, $sformatf("never reached step %0d", at_step));
    end

    write_trim(trim_c, trim_d);
    #(CROSSING);
    wait_settled(settled);
    check_phases();
    check_readback(READBACK);
  endtask

  // domain resets from outside the health unit, and a lost usb_clk
  task automatic domain_case(input int domain);
    int  resets_before [4], c_pulses, d_pulses;
    bit  settled;

    case (domain)
      0:       scenario = "capture";
      1:       scenario = "core";
      2:       scenario = "sdram";
      default: scenario = "usb";
    endcase
    scenario = $sformatf("%s domain reset with (%0d, %0d)", scenario, written_c, written_d);
    $display("[%0.3f us] %s", $realtime / US, scenario);
    for (int p = 0; p < 4; p++) resets_before[p] = reset_rises[p];
    c_pulses = stepper[0].pulses;
    d_pulses = stepper[1].pulses;
    start_watch();

    case (domain)
      0: begin force cap_rst = 1'b1;   #(1.0 * US); release cap_rst;   end
      1: begin force core_rst = 1'b1;  #(1.0 * US); release core_rst;  end
      2: begin force sdram_rst = 1'b1; #(1.0 * US); release sdram_rst; end
      default: begin
        usb_running = 1'b0;
        #(20.0 * US);
        usb_running = 1'b1;
        #(20.0 * US);
      end
    endcase

    #(CROSSING);
    wait_settled(settled);
    watching = 1'b0;
    for (int p = 0; p < 4; p++)
      check(DOMAIN_RESET, reset_rises[p] == resets_before[p],
            $sformatf("PLL %s reset %0d times", pll_name(p), reset_rises[p] - resets_before[p]));
    check(DOMAIN_RESET, stepper[0].pulses == c_pulses && stepper[1].pulses == d_pulses,
          $sformatf("%0d and %0d steps at PLL C and D", stepper[0].pulses - c_pulses, stepper[1].pulses - d_pulses));
    check_phases();
    check_readback(TRIM_KEPT);
  endtask

  // configuration: the power-on counter of the ref_clk domain starts again
  task automatic configuration_case();
    bit settled;
    scenario = $sformatf("configuration reset with (%0d, %0d)", written_c, written_d);
    $display("[%0.3f us] %s", $realtime / US, scenario);
    @(posedge ref_clk);
    force health.por_count = '0;
    @(posedge ref_clk);
    release health.por_count;
    written_c = 0;
    written_d = 0;
    write_time = $realtime;
    #(CROSSING);
    wait_settled(settled);
    check_phases();
    check_readback(CONFIG_CLEARS);
  endtask

  // sequence, one row a scenario; the tasks are called from one place each, because Verilator
  // copies a task with delays into every call site
  localparam int WRITE         = 0;
  localparam int LOSS          = 1;
  localparam int WRITE_DURING  = 2;
  localparam int DOMAIN        = 3;
  localparam int CONFIGURATION = 4;

  // WRITE:        trim_c, trim_d
  // LOSS:         lost PLL, step of PLL C at which a loss of A is cut by the lost PLL (-1 none),
  //               cut while the pulse is high
  // WRITE_DURING: lost PLL (-1 for a first write), stepper (0 C, 1 D), step (-1 for 1 us), trim_c,
  //               trim_d, first trim_c, first trim_d
  // DOMAIN:       capture, core, sdram or usb (0 to 3)
  localparam int SCENARIOS = 38;

  int plan [SCENARIOS][8] = '{
    '{WRITE, 0, 0, 0, 0, 0, 0, 0},
    '{WRITE, 1, 0, 0, 0, 0, 0, 0},
    '{WRITE, 0, 1, 0, 0, 0, 0, 0},
    '{WRITE, 39, 3, 0, 0, 0, 0, 0},
    '{WRITE, 37, 3, 0, 0, 0, 0, 0},
    '{WRITE, 40, 0, 0, 0, 0, 0, 0},
    '{WRITE, 63, 3, 0, 0, 0, 0, 0},
    '{WRITE, 63, 1, 0, 0, 0, 0, 0},
    '{WRITE, 23, 1, 0, 0, 0, 0, 0},
    '{WRITE, 0, 2, 0, 0, 0, 0, 0},
    '{WRITE, 0, 0, 0, 0, 0, 0, 0},
    '{WRITE, 39, 3, 0, 0, 0, 0, 0},
    '{LOSS, PLL_A, -1, 0, 0, 0, 0, 0},
    '{LOSS, PLL_A, 1, 0, 0, 0, 0, 0},
    '{LOSS, PLL_A, 2, 1, 0, 0, 0, 0},
    '{LOSS, PLL_A, 20, 0, 0, 0, 0, 0},
    '{LOSS, PLL_A, 38, 1, 0, 0, 0, 0},
    '{LOSS, PLL_A, 39, 0, 0, 0, 0, 0},
    '{WRITE, 37, 2, 0, 0, 0, 0, 0},
    '{LOSS, PLL_C, -1, 0, 0, 0, 0, 0},
    '{LOSS, PLL_D, -1, 0, 0, 0, 0, 0},
    '{LOSS, PLL_B, -1, 0, 0, 0, 0, 0},
    '{LOSS, PLL_C, 10, 0, 0, 0, 0, 0},
    '{WRITE_DURING, PLL_A, 0, -1, 20, 2, 0, 0},
    '{WRITE_DURING, PLL_A, 0, 10, 12, 1, 0, 0},
    '{WRITE_DURING, PLL_C, 0, 5, 30, 3, 0, 0},
    '{WRITE_DURING, -1, 0, 10, 3, 0, 19, 2},
    '{WRITE_DURING, -1, 0, -1, 26, 2, 25, 1},
    '{WRITE, 26, 1, 0, 0, 0, 0, 0},
    '{WRITE_DURING, -1, 1, 5, 33, 2, 26, 0},
    '{WRITE_DURING, PLL_D, 1, 1, 33, 0, 0, 0},
    '{WRITE, 33, 2, 0, 0, 0, 0, 0},
    '{DOMAIN, 0, 0, 0, 0, 0, 0, 0},
    '{DOMAIN, 1, 0, 0, 0, 0, 0, 0},
    '{DOMAIN, 2, 0, 0, 0, 0, 0, 0},
    '{DOMAIN, 3, 0, 0, 0, 0, 0, 0},
    '{CONFIGURATION, 0, 0, 0, 0, 0, 0, 0},
    '{WRITE, 5, 3, 0, 0, 0, 0, 0}
  };

  initial begin
    bit settled;
    int total_failed, total_passed;

    #(CROSSING);
    wait_settled(settled);
    check_phases();
    check_readback(READBACK);

    for (int n = 0; n < SCENARIOS; n++) begin
      case (plan[n][0])
        WRITE:        write_case(plan[n][1], plan[n][2]);
        LOSS:         loss_case(plan[n][1], plan[n][2], plan[n][3] != 0);
        WRITE_DURING: interrupted_write(plan[n][1], plan[n][2], plan[n][3], plan[n][4], plan[n][5], plan[n][6],
                                        plan[n][7]);
        DOMAIN:       domain_case(plan[n][1]);
        default:      configuration_case();
      endcase
    end

    // results
    total_failed = 0;
    total_passed = 0;
    $display("");
    $display("%-80s %8s %8s", "check", "passed", "failed");
    for (int id = 0; id < CHECKS; id++) begin
      $display("%-80s %8d %8d", check_name(id), passed[id], failed[id]);
      total_failed += failed[id];
      total_passed += passed[id];
    end
    $display("");
    for (int id = 0; id < CHECKS; id++) begin
      if (failed[id] > 0) $display("FAIL check %s: %0d of %0d failed", check_name(id), failed[id],
                                   failed[id] + passed[id]);
      if (passed[id] + failed[id] == 0) begin
        $display("FAIL check %s: never ran", check_name(id));
        total_failed++;
      end
    end
    if (total_failed == 0) $display("PASS tb_clocking: %0d checks at %0.1f us", total_passed, $realtime / US);
    else $display("FAIL tb_clocking: %0d of %0d checks failed", total_failed, total_failed + total_passed);
    $finish;
  end

  initial begin
    #(20.0 * 1000.0 * US);
    $display("FAIL tb_clocking: time-out at %0.1f us in %s", $realtime / US, scenario);
    $finish;
  end

endmodule
