`timescale 1ps/1fs

module tb;
  import ets_variant_pkg::*;

  localparam int LOCK_SETTLE = 25;
  localparam int SDRAM_INIT = 400;
  localparam int TRAIN_DWELL = 32;
  localparam int TRAIN_RETRY = 16000;
  localparam real REF_PERIOD_PS = 40000.0;
  localparam real CAPTURE_PERIOD_PS = 6250.0;
  localparam real REARM_LIMIT_PS = 1.0e9;
  localparam logic [31:0] CORE_ID_VALUE = {8'h45, 8'(VARIANT), 8'(CHANNELS), 8'($clog2(BINS))};

`include "tests/tb/cal_params.svh"

  // transport delay of each capture cell to its retiming registers, per converter (inputs 0 and 1, bit clock
  // phase 2), read by ets_tdc in a TB_CELL_DELAYS build
  int cell_delay_ps [3][16];

  // board nets
  logic        ref_clk;
  logic [23:0] adc_data;
  logic [3:0]  adc_frame;
  logic [3:0]  adc_bit_clk;
  logic        adc_encode;
  logic [1:0]  trig_in;
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [1:0]  sdram_dqm;
  wire  [15:0] sdram_dq;
  logic        usb_clk;
  wire  [7:0]  usb_data;
  logic        usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  logic        spi_sclk, spi_mosi, spi_miso, spi_cs_adc_n, spi_cs_afe_n;
  logic        adc_reset, adc_pwdn, led_acquire, led_fault;

  initial begin
    ref_clk = 1'b0;
    forever #(REF_PERIOD_PS / 2.0) ref_clk = ~ref_clk;
  end

  assign spi_miso = spi_mosi;

  // waveform dump, for a build made with --trace
  initial begin
    string dump_path;
    if ($value$plusargs("dump=%s", dump_path)) begin
      $dumpfile(dump_path);
      $dumpvars(0, tb);
    end
  end

  // the synthesized netlist has the hardware power-up times built in, and so has a build with
  // TB_HARDWARE_TIMES, which keeps the RTL defaults
`ifdef TB_NETLIST
  ets_top dut (
`elsif TB_HARDWARE_TIMES
  ets_top dut (
`else
  ets_top #(
    .LOCK_SETTLE_CYCLES(LOCK_SETTLE),
    .SDRAM_INIT_CYCLES(SDRAM_INIT),
`ifdef TB_CAL_K_MIN_PARAMETER
    .CAL_K_MIN(CAL_K_MIN),
`endif
    .TRAIN_DWELL_CYCLES(TRAIN_DWELL),
    .TRAIN_RETRY_CYCLES(TRAIN_RETRY)
  ) dut (
`endif
    .ref_clk, .adc_data, .adc_frame, .adc_bit_clk, .adc_encode, .trig_in,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .usb_clk, .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .spi_sclk, .spi_mosi, .spi_miso, .spi_cs_adc_n, .spi_cs_afe_n,
    .adc_reset, .adc_pwdn, .led_acquire, .led_fault
  );

  adc_model #(.INTERLEAVED(VARIANT == 4'hB)) adc (
    .encode(adc_encode), .adc_data, .adc_frame, .adc_bit_clk,
    .spi_cs_n(spi_cs_adc_n), .spi_sclk, .spi_mosi
  );

  sdram_model sdram (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a),
    .dqm(sdram_dqm), .dq(sdram_dq)
  );

  usb_host_model host (
    .usb_clk, .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n
  );

  // failure and watchdog
  string case_name = "case";
  int    line_number = 0;

  function automatic void fail(input string text);
    $display("[%0t] FAIL %s line %0d: %s", $time, case_name, line_number, text);
    // a coverage run ends normally so that its counts are written, the log still says FAIL
    if ($test$plusargs("finish_on_fail")) $finish;
    else $fatal(1, "%s", text);
  endfunction

  initial begin
    int timeout_us;
    if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 3000;
    #(real'(timeout_us) * 1.0e6);
    fail($sformatf("time-out after %0d us of simulated time", timeout_us));
  end

  // trigger sources
  logic [1:0] pulse_level = '0;
  logic [1:0] toggle_level = '0;
  real        pulse_time  [2][$];
  real        pulse_width [2][$];
  real        pulse_due_end [2] = '{-1.0, -1.0};
  longint     rising_edges [2] = '{0, 0};
  longint     falling_edges [2] = '{0, 0};
  event       pulse_added;

  assign trig_in = pulse_level | toggle_level;

  always @(posedge trig_in[0]) rising_edges[0]++;
  always @(posedge trig_in[1]) rising_edges[1]++;
  always @(negedge trig_in[0]) falling_edges[0]++;
  always @(negedge trig_in[1]) falling_edges[1]++;

  for (genvar source = 0; source < 2; source++) begin : trigger_driver
    initial begin
      forever begin
        real start, width;
        while (pulse_time[source].size() == 0) @(pulse_added);
        start = pulse_time[source].pop_front();
        width = pulse_width[source].pop_front();
        pulse_due_end[source] = start + width;
        if (start < $realtime) fail($sformatf("trigger on input %0d at %0.0f ps is in the past", source, start));
        #(start - $realtime);
        pulse_level[source] = 1'b1;
        #(width);
        pulse_level[source] = 1'b0;
      end
    end
  end

  task automatic start_toggle(input int source, input real period, input real start, input real stop);
    fork
      begin
        #(start - $realtime);
        while ($realtime + period <= stop + 0.5) begin
          toggle_level[source] = 1'b1;
          #(period / 2.0);
          toggle_level[source] = 1'b0;
          #(period / 2.0);
        end
      end
    join_none
  endtask

  // register shadow of the stored settings
  logic [31:0] stored_value [int];
  logic [31:0] stored_mask  [int];

  function automatic logic [31:0] setting_mask(input int addr);
    case (addr)
      'h0010: return 32'h0000_0007;
      'h0011: return 32'h00FF_FFFF;
      'h0012: return 32'h0000_FFFF;
      'h0013: return 32'h8000_0FFF;
      'h0014: return 32'h0000_0007;
      'h0015: return 32'h0000_0001;
      'h0100: return 32'h0000_0001;
      'h0101: return 32'h0000_FFFF;
      'h0102: return 32'hFFFF_FFFF;
      'h0103: return 32'h0000_07FF;
      'h0104: return 32'h0000_000F;
      'h0127: return 32'h0000_0001;
      default: begin
        if (addr >= 'h0018 && addr <= 'h001F) return 32'hFFFF_FFFF;
        if (addr >= 'h0108 && addr <= 'h010F) return 32'h0000_FFFF;
        return recovery_setting_mask(addr);
      end
    endcase
  endfunction

  // disturbances seen by the end-of-run checks
  int  lock_losses = 0;
  int  domain_resets = 0;
  int  recoveries = 0;
  real disturbance_end = -1.0;
  bit  settings_pending = 1'b0;
  bit  coarse_known = 1'b0;
  logic [39:0] coarse_offset;
  longint hist_base [2] = '{0, 0};
  bit  hist_enabled = 1'b0;
  real hist_enable_time = 0.0;
  // edges that the model's histogram counts other than once under the hit rule in force
  int  hist_edge_source [$];
  real hist_edge_time [$];
  int  hist_edge_count [$];
  // edges that the converters find, where a train faster than the capture clock puts two in one period
  longint found_edges [int];
  int  latency_seen = -1;

  // the trigger counters clear when run rises
  longint run_rising_base [2] = '{0, 0};
  longint run_falling_base [2] = '{0, 0};

  bit trace_registers = 1'b0;
  initial trace_registers = $test$plusargs("trace_registers");

  task automatic register_access(input bit write, input int addr, input logic [31:0] data,
                                 output logic [7:0] kind, output logic [31:0] value);
    if (trace_registers) $display("[%0t] %s 0x%04h 0x%08h", $time, write ? "write" : "read", addr, data);
    host.access(write, 16'(addr), data, kind, value);
    if (trace_registers) $display("[%0t]   answer 0x%02h 0x%08h", $time, kind, value);
  endtask

  task automatic write_register(input int addr, input logic [31:0] data);
    logic [7:0] kind;
    logic [31:0] value;
    register_access(1'b1, addr, data, kind, value);
    if (kind != 8'h82)
      fail($sformatf("write of 0x%08h to 0x%04h answered with error code %0d", data, addr, value));
    cal_note_write(addr, data);
    recovery_note_write(addr, data);
    if (addr == 'h0100 && data[0] && !(stored_value.exists('h0100) && stored_value['h0100][0])) begin
      run_rising_base = rising_edges;
      run_falling_base = falling_edges;
    end
    if (setting_mask(addr) != 0) begin
      stored_value[addr] = data & setting_mask(addr);
      stored_mask[addr] = setting_mask(addr);
    end
    if (addr == 'h0043 && data[0]) begin
      hist_enabled = 1'b1;
      hist_enable_time = $realtime;
      hist_base[0] = selected_edges(0);
      hist_base[1] = selected_edges(1);
    end
  endtask

  task automatic read_register(input int addr, output logic [31:0] value);
    logic [7:0] kind;
    register_access(1'b0, addr, 32'h0, kind, value);
    if (kind != 8'h81) fail($sformatf("read of 0x%04h answered with error code %0d", addr, value));
  endtask

  function automatic longint selected_edges(input int source);
    bit falling;
    falling = stored_value.exists('h0010) ? stored_value['h0010][1] : 1'b0;
    return falling ? falling_edges[source] : rising_edges[source];
  endfunction

  function automatic longint edges_since_run(input int source);
    bit falling;
    falling = stored_value.exists('h0010) ? stored_value['h0010][1] : 1'b0;
    return selected_edges(source) - (falling ? run_falling_base[source] : run_rising_base[source]);
  endfunction

  // readiness and replay check
  task automatic wait_ready();
    logic [31:0] status;
    real deadline;
    if ($realtime < disturbance_end) #(disturbance_end - $realtime + 1.0e6);
    deadline = $realtime + 5.0e9;
    forever begin
      read_register('h0001, status);
      if (status[3:0] == 4'hF && status[5] && status[10] && !status[7] && !status[11]) break;
      if ($realtime > deadline) fail($sformatf("not ready after 5 ms, HEALTH_STATUS 0x%08h", status));
      #(2.0e6);
    end
    if (settings_pending) begin
      foreach (stored_value[addr]) begin
        logic [31:0] value;
        read_register(addr, value);
        if ((value & stored_mask[addr]) != stored_value[addr])
          fail($sformatf("setting 0x%04h reads 0x%08h after recovery, 0x%08h was written",
                         addr, value, stored_value[addr]));
      end
      $display("[%0t] %0d stored settings read back after recovery", $time, stored_value.size());
      settings_pending = 1'b0;
    end
    check_latency();
    training_ready_check();
`ifdef TB_HARDWARE_TIMES
    recovery_report();
`endif
  endtask

  // with a valid BITCLK_REFERENCE the sample latency must not step across a relock
  task automatic check_latency();
    logic [31:0] value;
    if (!(stored_value.exists('h0013) && stored_value['h0013][31])) return;
    read_register('h0070, value);
    if (!value[31]) return;
    if (latency_seen >= 0 && int'(value[7:0]) != latency_seen)
      fail($sformatf("sample latency stepped from %0d to %0d cycles", latency_seen, value[7:0]));
    latency_seen = int'(value[7:0]);
  endtask

  // lock loss and domain resets
`ifndef TB_NETLIST
  task automatic set_unlock(input string pll, input bit value);
    case (pll)
      "A": if (value) force dut.shell.\clocking .pll_a.force_unlock = 1'b1;
           else begin release dut.shell.\clocking .pll_a.force_unlock; dut.shell.\clocking .pll_a.force_unlock = 1'b0; end
      "B": if (value) force dut.shell.\clocking .pll_b.force_unlock = 1'b1;
           else begin release dut.shell.\clocking .pll_b.force_unlock; dut.shell.\clocking .pll_b.force_unlock = 1'b0; end
      "C": if (value) force dut.shell.\clocking .pll_c.force_unlock = 1'b1;
           else begin release dut.shell.\clocking .pll_c.force_unlock; dut.shell.\clocking .pll_c.force_unlock = 1'b0; end
      "D": if (value) force dut.shell.\clocking .pll_d.force_unlock = 1'b1;
           else begin release dut.shell.\clocking .pll_d.force_unlock; dut.shell.\clocking .pll_d.force_unlock = 1'b0; end
      default: fail($sformatf("unknown PLL %s", pll));
    endcase
  endtask

  task automatic set_reset(input string domain, input bit value);
    case (domain)
      "cap":   if (value) force dut.shell.cap_rst = 1'b1;   else release dut.shell.cap_rst;
      "bit":   if (value) force dut.shell.bit_rst = 1'b1;   else release dut.shell.bit_rst;
      "core":  if (value) force dut.shell.core_rst = 1'b1;  else release dut.shell.core_rst;
      "sdram": if (value) force dut.shell.sdram_rst = 1'b1; else release dut.shell.sdram_rst;
      "usb":   if (value) force dut.shell.usb_rst = 1'b1;   else release dut.shell.usb_rst;
      default: fail($sformatf("unknown domain %s", domain));
    endcase
  endtask
`else
  // the flattened netlist keeps neither the PLL models' controls nor the domain reset nets
  task automatic set_unlock(input string pll, input bit value);
    fail("lock_loss is not available on the netlist");
  endtask

  task automatic set_reset(input string domain, input bit value);
    fail("reset is not available on the netlist");
  endtask
`endif

  // a running acquisition must halt during the loss and re-arm unaided after it
  task automatic schedule_lock_loss(input string pll, input real start, input real length);
    fork
      begin
        bit was_running, halted, from_fault;
        real released;
        if (start < $realtime) fail("lock loss scheduled in the past");
        #(start - $realtime);
        was_running = led_acquire;
        from_fault = train_fault_open;
        halted = 1'b0;
        $display("[%0t] lock loss of PLL %s for %0.0f ns", $time, pll, length / 1000.0);
`ifdef TB_HARDWARE_TIMES
        measure_recovery(pll, pll == "A" ? 0 : pll == "B" ? 1 : pll == "C" ? 2 : 3, $realtime, $realtime + length);
`endif
        set_unlock(pll, 1'b1);
        released = $realtime + length;
        while ($realtime < released) begin
          halted |= !led_acquire;
          #(1000.0);
        end
        set_unlock(pll, 1'b0);
        coarse_known = 1'b0;
        last_sequence = -1;
        settings_pending = 1'b1;
        // the loss resets the receiver, so with every lane good its training passes and acquisition
        // re-arms within 1 ms, as after any loss
        if (from_fault && adc.stuck == 0) begin
          while (!led_acquire && $realtime <= released + REARM_LIMIT_PS) #(1000.0);
          if (!led_acquire) fail($sformatf("no re-arm within 1 ms of the PLL %s relock that ended the training fault", pll));
          $display("[%0t] re-armed %0.1f us after the PLL %s relock that ended the training fault", $time,
                   ($realtime - released) / 1.0e6, pll);
        end else if (was_running) begin
          while (!halted && $realtime < released + 20.0e6) begin
            halted |= !led_acquire;
            #(1000.0);
          end
          if (!halted) fail($sformatf("acquisition did not halt on the PLL %s lock loss", pll));
          while (!led_acquire && $realtime <= released + REARM_LIMIT_PS) #(1000.0);
`ifdef TB_HARDWARE_TIMES
          // with the hardware times measure_recovery times the re-arm from the lock's return and keeps one
          // that went through the training fault as a miss, so the wait here runs on
          while (!led_acquire && $realtime <= released + 20.0 * REARM_LIMIT_PS) #(1000.0);
`endif
          if (!led_acquire) fail($sformatf("no re-arm within 1 ms of the PLL %s relock", pll));
          $display("[%0t] re-armed %0.1f us after the PLL %s relock", $time, ($realtime - released) / 1.0e6, pll);
        end
      end
    join_none
  endtask

  // frame clocks of all four ADCs held low, so frame lock drops while bit_clk keeps running
  task automatic schedule_frame_loss(input real start, input real length);
    fork
      begin
        if (start < $realtime) fail("frame loss scheduled in the past");
        #(start - $realtime);
        $display("[%0t] frame clocks held low for %0.0f ns", $time, length / 1000.0);
`ifdef TB_HARDWARE_TIMES
        measure_recovery("frame", 5, $realtime, $realtime + length);
`endif
        force adc_frame = 4'h0;
        #(length);
        release adc_frame;
        coarse_known = 1'b0;
        settings_pending = 1'b1;
      end
    join_none
  endtask

`ifdef TB_HARDWARE_TIMES
  // assumed lock time of every PLL, since no device figure is at hand
  // the limits can only be lowered by plusargs, to see their checks fail
  real halt_limit_ps = 10.0 * REF_PERIOD_PS;
  real rearm_limit_ps = REARM_LIMIT_PS;

  initial begin
    int lock_us, limit;
    real lock_ns;
    if ($value$plusargs("halt_limit_ns=%d", limit) && 1000.0 * real'(limit) < halt_limit_ps)
      halt_limit_ps = 1000.0 * real'(limit);
    if ($value$plusargs("rearm_limit_us=%d", limit) && 1.0e6 * real'(limit) < rearm_limit_ps)
      rearm_limit_ps = 1.0e6 * real'(limit);
    if (!$value$plusargs("pll_lock_us=%d", lock_us)) lock_us = 100;
    lock_ns = 1000.0 * real'(lock_us);
    dut.shell.\clocking .pll_a.lock_delay_ns = lock_ns;
    dut.shell.\clocking .pll_b.lock_delay_ns = lock_ns;
    dut.shell.\clocking .pll_c.lock_delay_ns = lock_ns;
    dut.shell.\clocking .pll_d.lock_delay_ns = lock_ns;
    $display("hardware power-up times, every PLL locks %0d us after its reference and reset settle (assumed)",
             lock_us);
  end

  // steps of the health unit, the re-arm pulses and the SDRAM start-up
  real        settle_start = -1.0;
  real        release_start = -1.0;
  real        sdram_release = -1.0;
  logic [2:0] health_state_before = '0;
  int         rearm_pulses = 0;

  always @(posedge ref_clk) begin
    #(1.0);
    if (dut.shell.health.state != health_state_before) begin
      if (dut.shell.health.state == 3'd1) settle_start = $realtime;
      if (dut.shell.health.state == 3'd2) begin
        release_start = $realtime;
        $display("[%0t] domain resets released %0.1f us after the settle began", $time,
                 (release_start - settle_start) / 1.0e6);
      end
      if (dut.shell.health.state == 3'd5)
        $display("[%0t] halt released %0.1f us after the domain resets", $time, ($realtime - release_start) / 1.0e6);
    end
    health_state_before = dut.shell.health.state;
  end

  always @(posedge dut.acq_rearm) rearm_pulses++;
  always @(negedge dut.shell.sdram_rst) sdram_release = $realtime;
  always @(posedge dut.shell.sdram_ready)
    $display("[%0t] SDRAM ready %0.1f us after sdram_rst fell", $time, ($realtime - sdram_release) / 1.0e6);

  // halt, discard and re-arm of one loss, timed from the return of the lost lock
  int    recoveries_open = 0;
  string recovery_name [$];
  int    recovery_flag [$];
  real   recovery_rearm [$];
  real   recovery_counted [$];

  task automatic measure_recovery(input string name, input int flag, input real loss_time, input real released);
    fork
      begin
        real halted_after, lock_back, rearmed_after;
        int pulses, commits, buffered;
        recoveries_open++;
        if (dut.acq_halt !== 1'b0) fail($sformatf("%s lost while acquisition was halted", name));
        buffered = int'(dut.core.buffer_triggers);
        if (buffered == 0) fail($sformatf("no frame in progress at the %s loss", name));
        pulses = rearm_pulses;
        commits = commits_seen;

        wait (dut.acq_halt === 1'b1);
        halted_after = $realtime - loss_time;
        if (halted_after > halt_limit_ps)
          fail($sformatf("acq_halt %0.0f ns after the %s loss, the limit is %0.0f ns", halted_after / 1000.0, name,
                         halt_limit_ps / 1000.0));

        if ($realtime < released) #(released - $realtime);
        case (name)
          "A": @(posedge dut.shell.\clocking .pll_a.LOCK);
          "B": @(posedge dut.shell.\clocking .pll_b.LOCK);
          "C": @(posedge dut.shell.\clocking .pll_c.LOCK);
          "D": @(posedge dut.shell.\clocking .pll_d.LOCK);
          default: ;
        endcase
        lock_back = $realtime;
        if (rearm_pulses != pulses) fail($sformatf("acq_rearm before the %s lock returned", name));

        wait (rearm_pulses != pulses);
        rearmed_after = $realtime - lock_back;
        if (commits_seen != commits)
          fail($sformatf("%0d ring commits between the %s loss and the re-arm", commits_seen - commits, name));
        if (rearmed_after >= rearm_limit_ps)
          rearm_beyond(name, rearmed_after, lock_back, $sformatf("the %s lock returned", name));
        $display("[%0t] recovery %s: acq_halt %0.0f ns after the loss, %0d triggers of the open buffer dropped, %0s back %0.1f us after the loss, acq_rearm %0.3f us after that",
                 $time, name, halted_after / 1000.0, buffered, name == "frame" ? "frame clocks" : "LOCK",
                 (lock_back - loss_time) / 1.0e6, rearmed_after / 1.0e6);
        recovery_name.push_back(name);
        recovery_flag.push_back(flag);
        recovery_rearm.push_back(rearmed_after / 1.0e6);
        recovery_counted.push_back(($realtime - settle_start) / 1.0e6);
        recoveries_open--;
      end
    join_none
  endtask

  // the flag and HEALTH_COUNT of every finished recovery, read by the host
  task automatic recovery_report();
    logic [31:0] sticky, count;
    real deadline;
    deadline = $realtime + 100.0e6;
    while (recoveries_open != 0) begin
      if ($realtime > deadline) fail("a recovery was not measured to its re-arm");
      #(1.0e6);
    end
    while (recovery_name.size() != 0) begin
      string name;
      int flag;
      real rearm, counted;
      name = recovery_name.pop_front();
      flag = recovery_flag.pop_front();
      rearm = recovery_rearm.pop_front();
      counted = recovery_counted.pop_front();
      read_register('h0002, sticky);
      read_register('h0003, count);
      if (!sticky[flag] || !sticky[7])
        fail($sformatf("HEALTH_STICKY 0x%03h after the %s loss, bits %0d and 7 expected", sticky, name, flag));
      if (real'(count[31:16]) > counted + 1.0 || real'(count[31:16]) < counted - 2.0)
        fail($sformatf("HEALTH_COUNT gives %0d us after the %s loss, the testbench %0.1f us from the settle to acq_rearm",
                       count[31:16], name, counted));
      $display("[%0t] rearm %s %0.3f us, HEALTH_STICKY 0x%03h, HEALTH_COUNT %0d recoveries, %0d us (testbench %0.1f us from the settle)",
               $time, name, rearm, sticky, count[15:0], count[31:16], counted);
    end
  endtask
`endif

  // group b against group a at the capture clock outputs, modulo the capture period
`ifndef TB_NETLIST
  task automatic group_offset(output real offset);
    real a_rise;
    @(posedge dut.shell.cap_clk[0]);
    a_rise = $realtime;
    @(posedge dut.shell.cap_clk[4]);
    offset = $realtime - a_rise;
    offset -= CAPTURE_PERIOD_PS * $floor(offset / CAPTURE_PERIOD_PS);
  endtask
`else
  task automatic group_offset(output real offset);
    offset = 0.0;
    fail("trim is not available on the netlist");
  endtask
`endif

  // CLOCK_TRIM write: halt and re-arm without a loss flag, and group b moves by the step difference
  int trim_c_now = 0;
  int trim_d_now = 0;

  task automatic schedule_trim(input logic [31:0] value, input real start);
    fork
      begin
        real offset_before, offset_after, expected, error, released;
        logic [7:0] kind;
        logic [31:0] answer, status, sticky, trim;
        int trim_c, trim_d;
        bit was_running, halted, busy_seen;
        if (start < $realtime) fail("trim scheduled in the past");
        #(start - $realtime);
        trim_c = int'(value[5:0]) % 40;
        trim_d = int'(value[9:8]);
        group_offset(offset_before);
        was_running = led_acquire;
        $display("[%0t] CLOCK_TRIM 0x%08h, group b %0.3f ps after group a", $time, value, offset_before);
        register_access(1'b1, 'h0004, value, kind, answer);
        if (kind != 8'h82) fail($sformatf("CLOCK_TRIM write answered with error code %0d", answer));
        coarse_known = 1'b0;
        settings_pending = 1'b1;

        halted = 1'b0;
        busy_seen = 1'b0;
        released = $realtime + 40.0e6;
        while ($realtime < released) begin
          read_register('h0001, status);
          busy_seen |= status[11];
          halted |= !led_acquire;
          #(1000.0);
        end
        if (!busy_seen) fail("HEALTH_STATUS[11] never showed the trim in progress");
        if (was_running && !halted) fail("acquisition did not halt on the CLOCK_TRIM write");
        if (was_running) begin
          while (!led_acquire && $realtime <= released + REARM_LIMIT_PS) #(1000.0);
          if (!led_acquire) fail("no re-arm within 1 ms of the trim");
          $display("[%0t] re-armed after the trim", $time);
        end

        read_register('h0002, sticky);
        if (sticky[3:0] != 0) fail($sformatf("the trim raised loss flags, HEALTH_STICKY 0x%08h", sticky));
        read_register('h0004, trim);
        if (trim != {6'b0, 2'(trim_d), 2'b0, 6'(trim_c), 6'b0, value[9:8], 2'b0, value[5:0]})
          fail($sformatf("CLOCK_TRIM reads 0x%08h offset_after 0x%08h was written", trim, value));

        group_offset(offset_after);
        expected = 39.0625 * real'(4 * (trim_c - trim_c_now) + 5 * (trim_d - trim_d_now));
        expected -= CAPTURE_PERIOD_PS * $floor(expected / CAPTURE_PERIOD_PS);
        error = (offset_after - offset_before) - expected;
        error -= CAPTURE_PERIOD_PS * $floor(error / CAPTURE_PERIOD_PS + 0.5);
        if (error > 1.0 || error < -1.0)
          fail($sformatf("group b moved from %0.3f to %0.3f ps, the trim gives a move of %0.4f ps", offset_before,
                         offset_after, expected));
        $display("[%0t] group b %0.3f ps after group a, moved %0.4f ps against %0.4f", $time, offset_after,
                 expected + error, expected);
        trim_c_now = trim_c;
        trim_d_now = trim_d;
      end
    join_none
  endtask

  // the probe register of each domain, and its value where fixed
  function automatic int probe_address(input string domain);
    case (domain)
      "cap":   return 'h0040;
      "bit":   return 'h0070;
      "core":  return 'h0120;
      "sdram": return 'h00B3;
      default: return 'h0000;
    endcase
  endfunction

  // error code 3 is the only refusal allowed while the domain is in reset or recovering
  task automatic probe(input string domain, output bit answered);
    logic [7:0] kind;
    logic [31:0] value;
    int addr;
    addr = probe_address(domain);
    register_access(1'b0, addr, 32'h0, kind, value);
    answered = (kind == 8'h81);
    if (kind == 8'h83 && value != 3)
      fail($sformatf("probe of 0x%04h around the %s reset answered with error code %0d", addr, domain, value));
    if (answered && addr == 'h0120 && value != CORE_ID_VALUE)
      fail($sformatf("CORE_ID reads 0x%08h after the core reset", value));
    if (answered && addr == 'h0000 && value != 32'h4554_0001)
      fail($sformatf("ID reads 0x%08h after the usb reset", value));
  endtask

  // requests run back to back across the release, so one meets the first cycles after it
  task automatic schedule_reset(input string domain, input real start, input real length);
    fork
      begin
        real released;
        bit answered;
        if (start < $realtime) fail("reset scheduled in the past");
        #(start - $realtime);
        domain_resets++;
        $display("[%0t] reset of the %s domain for %0.0f ns", $time, domain, length / 1000.0);
        if (domain == "usb") host.flush();
        set_reset(domain, 1'b1);
        if (domain == "cap") coarse_known = 1'b0;
        if (domain inside {"cap", "bit", "core"}) settings_pending = 1'b1;
        if (domain == "core") last_sequence = -1;
        released = $realtime + length;
        fork
          begin
            #(length);
            set_reset(domain, 1'b0);
          end
        join_none

        // a usb_clk reset drops packets, so its probes start at the release
        if (domain == "usb") #(length);
        else #(length > 600.0e3 ? length - 500.0e3 : length / 2.0);
        while ($realtime < released + 1.0e6) probe(domain, answered);

        answered = 1'b0;
        while (!answered) begin
          #(2.0e6);
          probe(domain, answered);
          if (!answered && $realtime > released + 1.5e9)
            fail($sformatf("no answer from the %s domain 1.5 ms after its reset", domain));
        end
      end
    join_none
  endtask

  task automatic schedule_stall(input real start, input real length);
    fork
      begin
        #(start - $realtime);
        host.stall = 1'b1;
        #(length);
        host.stall = 1'b0;
      end
    join_none
  endtask

  // expected frames and registers
  logic [15:0] expected_words [$];
  int          expected_lengths [$];
  int          expected_labels [$];
  int          expected_reg_addr [$];
  logic [31:0] expected_reg_data [$];
  logic [31:0] expected_reg_mask [$];
  real         swap_lo [$];
  real         swap_hi [$];
  real         commit_hi [$];

  // frame checks
  int          frames_checked = 0;
  longint      last_sequence = -1;
  int          recovered_frames = 0;
  int          columns_checked = 0;
  real         frame_arrival [$];
  longint      frame_bytes [$];

  string field_name [3] = '{"min", "max", "mean"};

  // every received frame in the format of the expected file, for comparison after a run
  int received_file = 0;

  initial begin
    string path;
    if ($value$plusargs("received=%s", path)) begin
      received_file = $fopen(path, "w");
      if (received_file == 0) fail($sformatf("cannot open %s", path));
    end
  end

  task automatic check_frame(input logic [15:0] words [$]);
    int length, columns, payload;
    logic [15:0] sum;
    logic [39:0] coarse;
    longint sequence_number;
    string name;
    name = $sformatf("frame %0d", frames_checked);
    length = words.size();
    if (received_file != 0) begin
      $fwrite(received_file, "frame %0d", frames_checked);
      foreach (words[i]) $fwrite(received_file, " %04h", words[i]);
      $fwrite(received_file, "\n");
      $fflush(received_file);
    end
    if (length < 16) fail($sformatf("%s has %0d words", name, length));
    if (words[0] != 16'h4554) fail($sformatf("%s word 0 is 0x%04h", name, words[0]));
    if (words[1] != {4'h1, 4'(VARIANT), 4'(CHANNELS), words[1][3:0]})
      fail($sformatf("%s word 1 is 0x%04h", name, words[1]));
    if (words[1][3:0] < 7 || words[1][3:0] > 10) fail($sformatf("%s COLUMNS %0d", name, words[1][3:0]));
    columns = 1 << words[1][3:0];
    if (int'(words[12]) != columns) fail($sformatf("%s column count %0d, COLUMNS %0d", name, words[12], words[1][3:0]));
    payload = columns * CHANNELS * 3;
    if (length != 16 + payload) fail($sformatf("%s has %0d words, %0d expected", name, length, 16 + payload));
    if (words[4] == 0) fail($sformatf("%s has no accepted trigger", name));
    if (words[6][15:3] != 0 || words[10][15:8] != 0 || words[14][15:8] != 0)
      fail($sformatf("%s has reserved header bits set", name));
    sum = '0;
    foreach (words[i]) if (i != 15) sum += words[i];
    if (sum != words[15]) fail($sformatf("%s checksum 0x%04h, words sum to 0x%04h", name, words[15], sum));
    sequence_number = longint'({words[3], words[2]});
    if (last_sequence >= 0 && sequence_number <= last_sequence)
      fail($sformatf("%s sequence_number %0d after %0d", name, sequence_number, last_sequence));
    last_sequence = sequence_number;

    // every column, min <= mean <= max
    for (int n = 0; n < columns * CHANNELS; n++) begin
      logic [15:0] low, high, mean;
      low = words[16 + 3*n];
      high = words[16 + 3*n + 1];
      mean = words[16 + 3*n + 2];
      if (low[14:12] != 0 || high[15:12] != 0)
        fail($sformatf("%s column %0d channel %0d has reserved bits set", name, n / CHANNELS, n % CHANNELS));
      if (low[15]) begin
        if (low[11:0] != 0 || high != 0 || mean != 0)
          fail($sformatf("%s column %0d channel %0d is empty but not zero", name, n / CHANNELS, n % CHANNELS));
      end else if (low[11:0] > high[11:0] || mean < {low[11:0], 4'h0} || mean > {high[11:0], 4'h0}) begin
        fail($sformatf("%s column %0d channel %0d: min %0d, mean %0d/16, max %0d", name,
                       n / CHANNELS, n % CHANNELS, low[11:0], mean, high[11:0]));
      end
      columns_checked++;
    end

    // against the model
    if (frames_checked < expected_lengths.size()) begin
      int base;
      int label;
      base = 0;
      for (int k = 0; k < frames_checked; k++) base += expected_lengths[k];
      label = expected_labels[frames_checked];
      if (expected_lengths[frames_checked] != length)
        fail($sformatf("%s has %0d words, expected frame %0d has %0d", name, length, label,
                       expected_lengths[frames_checked]));
      coarse = {words[10][7:0], words[9], words[8]};
      begin
        logic [39:0] model_coarse, offset;
        model_coarse = {expected_words[base+10][7:0], expected_words[base+9], expected_words[base+8]};
        offset = coarse - model_coarse;
        if (!coarse_known) begin
          coarse_known = 1'b1;
          coarse_offset = offset;
          $display("[%0t] coarse time offset n0 = %0d capture cycles", $time, offset);
        end else if (offset != coarse_offset) begin
          fail($sformatf("%s coarse time offset %0d, %0d earlier", name, offset, coarse_offset));
        end
      end
      // payload first, so that a header difference does not hide a binning one
      for (int k = 0; k < length; k++) begin
        int i;
        i = (k + 16) % length;
        if (i inside {8, 9, 10, 15}) continue;
        if (words[i] != expected_words[base+i]) begin
          string place;
          place = (i < 16) ? "header" : $sformatf("column %0d channel %0d %s", (i - 16) / 3 / CHANNELS,
                                                  (i - 16) / 3 % CHANNELS, field_name[(i - 16) % 3]);
          fail($sformatf("%s word %0d (%s) is 0x%04h, expected frame %0d has 0x%04h", name, i, place,
                         words[i], label, expected_words[base+i]));
        end
      end
    end
    if (words[6][0]) begin
      recovered_frames++;
      if (recoveries == 0) fail($sformatf("%s flagged recovered without a lock loss or a cap, bit or core reset", name));
    end
    $display("[%0t] %s: sequence %0d, %0d triggers, %0d declined, status %0h, %0d columns", $time, name,
             sequence_number, words[4], words[5], words[6], columns);
    frame_arrival.push_back($realtime);
    frame_bytes.push_back(2 * longint'(length) + 8);
    frames_checked++;
  endtask

  // a frame packet cut by a usb_clk stop: the words that crossed the bus before it against the model, the
  // zero fill after it already checked by the host
  task automatic check_cut_frame(input logic [15:0] words [$], input int cut);
    int base;
    string name;
    name = $sformatf("frame %0d", frames_checked);
    if (frames_checked >= expected_lengths.size()) fail($sformatf("%s, cut by the usb_clk stop, is not expected", name));
    base = 0;
    for (int k = 0; k < frames_checked; k++) base += expected_lengths[k];
    if (expected_lengths[frames_checked] != words.size())
      fail($sformatf("%s, cut by the usb_clk stop, announced %0d words, expected frame %0d has %0d", name,
                     words.size(), expected_labels[frames_checked], expected_lengths[frames_checked]));
    for (int i = 0; i < cut; i++) begin
      if (i inside {8, 9, 10, 15}) continue;
      if (words[i] != expected_words[base+i])
        fail($sformatf("%s word %0d is 0x%04h before the usb_clk stop, expected frame %0d has 0x%04h", name, i,
                       words[i], expected_labels[frames_checked], expected_words[base+i]));
    end
    $display("[%0t] %s: cut by the usb_clk stop, %0d words before it match, %0d zero words after it", $time, name,
             cut, words.size() - cut);
    frames_checked++;
  endtask

  initial begin
    int taken;
    taken = 0;
    forever begin
      logic [15:0] words [$];
      int length, cut;
      while (host.frames_received == frames_checked) @(posedge usb_clk);
      length = host.frame_lengths.pop_front();
      void'(host.frame_slots.pop_front());
      cut = host.frame_cuts.pop_front();
      words.delete();
      for (int i = 0; i < length; i++) words.push_back(host.frame_words.pop_front());
      if (cut >= 0) check_cut_frame(words, cut);
      else check_frame(words);
    end
  end

  // progress every 250 us, flushed so that a slow or stuck run shows how far it got
  initial begin
    forever begin
      #(250.0e6);
      $display("[%0t] running, %0d frames checked", $time, frames_checked);
      $fflush();
    end
  end

  // number and token parsing
  function automatic bit parse_integer(input string text, output longint value);
    int start, digit;
    bit negative, hex;
    value = 0;
    start = 0;
    negative = 1'b0;
    if (text.len() == 0) return 1'b0;
    if (text.getc(0) == "-") begin negative = 1'b1; start = 1; end
    hex = (text.len() > start + 2 && text.getc(start) == "0" && (text.getc(start+1) == "x" || text.getc(start+1) == "X"));
    if (hex) start += 2;
    if (start >= text.len()) return 1'b0;
    for (int i = start; i < text.len(); i++) begin
      byte c;
      c = text.getc(i);
      if (c >= "0" && c <= "9") digit = c - "0";
      else if (hex && c >= "a" && c <= "f") digit = c - "a" + 10;
      else if (hex && c >= "A" && c <= "F") digit = c - "A" + 10;
      else if (c == "_") continue;
      else return 1'b0;
      value = value * (hex ? 16 : 10) + digit;
    end
    if (negative) value = -value;
    return 1'b1;
  endfunction

  function automatic bit parse_hex(input string text, output longint value);
    if (text.len() > 2 && text.getc(0) == "0" && (text.getc(1) == "x" || text.getc(1) == "X"))
      return parse_integer(text, value);
    return parse_integer({"0x", text}, value);
  endfunction

  function automatic bit parse_real(input string text, output real value);
    int dots;
    dots = 0;
    if (text.len() == 0) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      byte c;
      c = text.getc(i);
      if (c == ".") dots++;
      else if (!((c >= "0" && c <= "9") || (i == 0 && c == "-"))) return 1'b0;
    end
    if (dots > 1) return 1'b0;
    value = text.atoreal();
    return 1'b1;
  endfunction

  function automatic void split(input string line, ref string tokens [$]);
    string current;
    tokens.delete();
    current = "";
    for (int i = 0; i < line.len(); i++) begin
      byte c;
      c = line.getc(i);
      if (c == "#") break;
      if (c == " " || c == "\t" || c == "\n" || c == "\r") begin
        if (current.len() != 0) tokens.push_back(current);
        current = "";
      end else begin
        current = {current, string'(c)};
      end
    end
    if (current.len() != 0) tokens.push_back(current);
  endfunction

  function automatic longint integer_field(ref string tokens [$], input int index);
    longint value;
    if (!parse_integer(tokens[index], value)) fail($sformatf("malformed number '%s'", tokens[index]));
    return value;
  endfunction

  function automatic longint hex_field(ref string tokens [$], input int index);
    longint value;
    if (!parse_hex(tokens[index], value) || value < 0 || value > 64'hFFFF_FFFF)
      fail($sformatf("malformed hexadecimal field '%s'", tokens[index]));
    return value;
  endfunction

  function automatic real real_field(ref string tokens [$], input int index);
    real value;
    if (!parse_real(tokens[index], value)) fail($sformatf("malformed number '%s'", tokens[index]));
    return value;
  endfunction

  task automatic expect_fields(ref string tokens [$], input int count);
    if (tokens.size() != count + 1)
      fail($sformatf("'%s' takes %0d fields, %0d given", tokens[0], count, tokens.size() - 1));
  endtask

  // expected file
  task automatic read_expected(input string path);
    int fd, count;
    string line;
    string tokens [$];
    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("cannot open expected file %s", path));
    count = 0;
    while ($fgets(line, fd) > 0) begin
      count++;
      split(line, tokens);
      if (tokens.size() == 0) continue;
      if (tokens[0] == "frame") begin
        longint label, word;
        if (tokens.size() < 18) fail($sformatf("%s:%0d frame line with %0d words", path, count, tokens.size() - 2));
        if (!parse_integer(tokens[1], label)) fail($sformatf("%s:%0d malformed frame number", path, count));
        for (int i = 2; i < tokens.size(); i++) begin
          if (!parse_hex(tokens[i], word) || word < 0 || word > 'hFFFF)
            fail($sformatf("%s:%0d malformed word '%s'", path, count, tokens[i]));
          expected_words.push_back(16'(word));
        end
        expected_lengths.push_back(tokens.size() - 2);
        expected_labels.push_back(int'(label));
      end else if (tokens[0] == "reg") begin
        longint addr, data, mask;
        if (tokens.size() != 4) fail($sformatf("%s:%0d reg line needs 3 fields", path, count));
        if (!parse_hex(tokens[1], addr) || !parse_hex(tokens[2], data) || !parse_hex(tokens[3], mask))
          fail($sformatf("%s:%0d malformed reg line", path, count));
        expected_reg_addr.push_back(int'(addr));
        expected_reg_data.push_back(32'(data));
        expected_reg_mask.push_back(32'(mask));
      end else if (tokens[0] == "swap") begin
        real lo, hi, merge;
        longint label;
        if (tokens.size() != 5) fail($sformatf("%s:%0d swap line needs 4 fields", path, count));
        if (!parse_integer(tokens[1], label) || label != swap_lo.size() || !parse_real(tokens[2], lo) ||
            !parse_real(tokens[3], hi) || !parse_real(tokens[4], merge) || hi < lo || merge < hi)
          fail($sformatf("%s:%0d malformed swap line", path, count));
        swap_lo.push_back(lo);
        swap_hi.push_back(hi);
        commit_hi.push_back(merge);
      end else if (tokens[0] == "hist_edge") begin
        longint source, hits;
        real time_ps;
        if (tokens.size() != 4 || !parse_integer(tokens[1], source) || source < 0 || source > 1 ||
            !parse_real(tokens[2], time_ps) || !parse_integer(tokens[3], hits) || hits < 0)
          fail($sformatf("%s:%0d malformed hist_edge line", path, count));
        hist_edge_source.push_back(int'(source));
        hist_edge_time.push_back(time_ps);
        hist_edge_count.push_back(int'(hits));
      end else if (tokens[0] == "found_edges") begin
        longint source, edges;
        if (tokens.size() != 3 || !parse_integer(tokens[1], source) || source < 0 || source > 1 ||
            !parse_integer(tokens[2], edges) || edges < 0)
          fail($sformatf("%s:%0d malformed found_edges line", path, count));
        found_edges[int'(source)] = edges;
      end else if (tokens[0] == "deferred" && tokens.size() == 1) begin
        cal_deferred = 1'b1;
      end else begin
        fail($sformatf("%s:%0d unknown line '%s'", path, count, tokens[0]));
      end
    end
    $fclose(fd);
    $display("expected: %0d frames, %0d registers, %0d swap bounds", expected_lengths.size(),
             expected_reg_addr.size(), swap_lo.size());
  endtask

  // end of run
  task automatic finish_run();
    real deadline;
    deadline = $realtime + 20.0e9;
    while (frames_checked < expected_lengths.size()) begin
      #(1.0e6);
      if ($realtime > deadline)
        fail($sformatf("time-out: %0d of %0d expected frames reached the host", frames_checked, expected_lengths.size()));
    end
    #(20.0e6);
    if (!cal_deferred && frames_checked != expected_lengths.size())
      fail($sformatf("%0d frames reached the host, %0d expected", frames_checked, expected_lengths.size()));

    foreach (expected_reg_addr[i]) begin
      logic [31:0] value;
      read_register(expected_reg_addr[i], value);
      if ((value & expected_reg_mask[i]) != expected_reg_data[i])
        fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                       expected_reg_addr[i], value, expected_reg_data[i], expected_reg_mask[i]));
    end

    if (adc.stuck != 0) fail($sformatf("data lanes 0x%06h still held at the end", adc.stuck));
    // a board left in the training fault has not recovered, so no frame can carry the flag
    if (train_fault_open) check_held("at the end, in the training fault");
    else if (recoveries != 0 && recovered_frames == 0)
      fail("no frame after the recovery is flagged recovered");
    if (lock_losses == 0 && domain_resets == 0) trigger_accounting();
`ifndef TB_NETLIST
    if (!cal_deferred && lock_losses == 0 && domain_resets == 0 && swaps_seen > swap_lo.size())
      fail($sformatf("%0d buffer swaps, the model gives %0d", swaps_seen, swap_lo.size()));
    if (lock_losses == 0 && domain_resets == 0) sample_stream_report();
`endif
    link_report();
    cell_report();
    train_watch_report();
    rearm_miss_report();
    $display("PASS %s: %0d frames, %0d columns checked, %0d triggers sent", case_name, frames_checked,
             columns_checked, rising_edges[0] + rising_edges[1]);
    $finish;
  endtask

  // every edge sent on the selected input is accepted, declined or suppressed
  task automatic trigger_accounting();
    logic [31:0] edges, suppressed, refused, accepted, declined, control;
    int source;
    longint sent;
    control = stored_value.exists('h0010) ? stored_value['h0010] : 32'h0;
    source = int'(control[0]);
    sent = edges_since_run(source);
    if (found_edges.exists(source)) begin
      $display("trigger accounting: the converter finds %0d of the %0d edges sent on input %0d", found_edges[source],
               sent, source);
      sent = found_edges[source];
    end
    read_register('h0040, edges);
    read_register('h0041, suppressed);
    read_register('h0042, refused);
    read_register('h0123, accepted);
    read_register('h0124, declined);
    if (longint'(edges) != sent)
      fail($sformatf("TRIG_EDGES %0d, %0d edges sent on input %0d since run rose", edges, sent, source));
    if (longint'(accepted) + longint'(declined) + longint'(suppressed) + longint'(refused) != sent)
      fail($sformatf("accepted %0d + declined %0d + suppressed %0d + refused %0d != %0d edges sent",
                     accepted, declined, suppressed, refused, sent));
    $display("trigger accounting: %0d edges = %0d accepted + %0d declined + %0d suppressed + %0d refused",
             sent, accepted, declined, suppressed, refused);
    if (hist_enabled) begin
      for (int input_index = 0; input_index < 2; input_index++) begin
        longint total, expected;
        total = 0;
        expected = selected_edges(input_index) - hist_base[input_index];
        foreach (hist_edge_source[i])
          if (hist_edge_source[i] == input_index && epoch_time >= 0.0 &&
              epoch_time + hist_edge_time[i] >= hist_enable_time)
            expected += hist_edge_count[i] - 1;
        for (int q = 0; q < 16; q++) begin
          logic [31:0] value;
          read_register('h0050 + 16 * input_index + q, value);
          total += longint'(value);
        end
        if (total != expected)
          fail($sformatf("histogram of input %0d holds %0d events, the model counts %0d of %0d sent", input_index,
                         total, expected, selected_edges(input_index) - hist_base[input_index]));
        $display("histogram of input %0d: %0d events of %0d sent", input_index, total,
                 selected_edges(input_index) - hist_base[input_index]);
      end
    end
  endtask


  // stimulus interpreter
  real epoch_time = -1.0;
  int  faults_since_epoch = 0;
  bit  seen_variant = 1'b0;
  bit  seen_end = 1'b0;

  // buffer swaps and ring commits against the model's bounds, and the sample stream
  int     swaps_seen = 0;
  int     commits_seen = 0;
  longint beats_seen = 0;
  longint beats_missing = 0;

`ifndef TB_NETLIST
  initial begin
    forever begin
      @(negedge dut.core_clk);
      if (epoch_time >= 0.0 && lock_losses == 0 && domain_resets == 0) begin
        if (dut.smp_valid) beats_seen++;
        else beats_missing++;
      end
      if (epoch_time >= 0.0 && !dut.core_rst && dut.core.acquire.sequencer.swap) begin
        real since;
        since = $realtime - epoch_time;
        $display("[%0t] swap %0d at %0.0f ns after the epoch", $time, swaps_seen, since / 1000.0);
        if (swaps_seen < swap_lo.size() && (since < swap_lo[swaps_seen] || since > swap_hi[swaps_seen]))
          fail($sformatf("swap %0d at %0.0f ps after the epoch, the model bounds it to %0.0f to %0.0f ps",
                         swaps_seen, since, swap_lo[swaps_seen], swap_hi[swaps_seen]));
        swaps_seen++;
      end
    end
  end

  // a frame is committed to the ring no later than the model's bound on its merge
  initial begin
    forever begin
      @(negedge dut.shell.sdram_clock);
      if (epoch_time >= 0.0 && dut.shell.ring.writer_commit) begin
        real since;
        since = $realtime - epoch_time;
        $display("[%0t] commit %0d at %0.0f ns after the epoch", $time, commits_seen, since / 1000.0);
        if (commits_seen < commit_hi.size() && since > commit_hi[commits_seen])
          fail($sformatf("commit %0d at %0.0f ps after the epoch, the model bounds it to %0.0f ps",
                         commits_seen, since, commit_hi[commits_seen]));
        commits_seen++;
      end
    end
  end
`endif

  // every core cycle from the epoch carries a beat unless a loss or reset intervened
  task automatic sample_stream_report();
    if (beats_missing != 0)
      fail($sformatf("sample stream: %0d core cycles without a beat since the epoch", beats_missing));
    $display("sample stream: %0d beats since the epoch, none missing", beats_seen);
  endtask

  // frame bytes over the time between the ends of the first and the last frame
  task automatic link_report();
    longint bytes;
    real span;
    if (frame_arrival.size() < 2) return;
    bytes = 0;
    for (int k = 1; k < frame_bytes.size(); k++) bytes += frame_bytes[k];
    span = frame_arrival[frame_arrival.size() - 1] - frame_arrival[0];
    $display("link: %0d frame bytes in %0.1f us after the first frame, %0.2f MB/s", bytes, span / 1.0e6,
             real'(bytes) / (span / 1.0e6));
  endtask



  // recovery order at the core boundary: acq_halt is high whenever core_rst is, and acq_rearm is one
  // cycle, the cycle after acq_halt falls
  logic [1:0] halt_history = 2'b11;
  bit         boundary_known = 1'b0;
  bit         core_rst_before = 1'b1;
  int         rearms_seen = 0;
  real        core_release_time = -1.0;
  real        halt_fall_time = -1.0;

`ifndef TB_NETLIST
  initial begin
    forever begin
      // sampled just after the edge, so that a reset forced at the same instant has propagated
      @(negedge dut.core_clk);
      #(1.0);
      if (boundary_known) begin
        if (dut.core_rst && (!dut.acq_halt || dut.acq_rearm))
          fail($sformatf("acq_halt %0b and acq_rearm %0b while core_rst is asserted", dut.acq_halt, dut.acq_rearm));
        if (halt_history[0] && !dut.acq_halt) halt_fall_time = $realtime;
        if (dut.acq_rearm) begin
          if (dut.acq_halt || halt_history != 2'b10)
            fail("acq_rearm outside the cycle after the fall of acq_halt");
          rearms_seen++;
        end else if (!dut.core_rst && !dut.acq_halt && halt_history == 2'b10) begin
          fail("acq_halt fell without an acq_rearm pulse in the next cycle");
        end
      end
      if (core_rst_before && !dut.core_rst) begin
        core_release_time = $realtime;
        boundary_known = 1'b1;
      end
      halt_history = {halt_history[0], dut.acq_halt};
      core_rst_before = dut.core_rst;
    end
  end
`endif

  // a host request that the bus passes on a set number of cycles before a core reset or lock loss
  task automatic halt_access(input bit write, input int addr, input logic [31:0] data, input int cycles,
                             input string fault_name, input real start, input real length,
                             input string outcome);
    logic [7:0] kind;
    logic [31:0] value;
    real fault_time;
    string answer, request_name;
`ifdef TB_NETLIST
    fail("halt_access is not available on the netlist");
`else
    request_name = write ? "write" : "read";
    if (start < $realtime) fail("halt_access scheduled in the past");
    #(start - $realtime);
    fork
      register_access(write, addr, data, kind, value);
      begin
        do @(negedge dut.core_clk);
        while (!(dut.shell.creg_req || dut.shell.trig_rb_req || dut.shell.adc_rb_req ||
                 dut.shell.spi_rb_req || dut.shell.ring_rb_req));
        repeat (cycles) @(negedge dut.core_clk);
        fault_time = $realtime;
        faults_since_epoch++;
        recoveries++;
        settings_pending = 1'b1;
        last_sequence = -1;
        if (fault_name == "core") begin
          domain_resets++;
          set_reset("core", 1'b1);
        end else begin
          lock_losses++;
          coarse_known = 1'b0;
          set_unlock(fault_name, 1'b1);
        end
        $display("[%0t] %s passed on %0d cycles ago, %s for %0.0f ns", $time, request_name,
                 cycles, fault_name == "core" ? "core reset" : {"lock loss of PLL ", fault_name}, length / 1000.0);
        fork
          begin
            #(length);
            if (fault_name == "core") set_reset("core", 1'b0);
            else set_unlock(fault_name, 1'b0);
          end
        join_none
      end
    join
    note_disturbance(fault_time + length + 3.0e6);

    if (write && kind == 8'h82) begin
      answer = "ack";
      if (setting_mask(addr) != 0) begin
        stored_value[addr] = data & setting_mask(addr);
        stored_mask[addr] = setting_mask(addr);
      end
    end else if (write && kind == 8'h83 && value == 6) begin
      answer = "aborted";
    end else if (!write && kind == 8'h81) begin
      answer = "read";
      if (addr == 'h0120 && value != CORE_ID_VALUE) fail($sformatf("CORE_ID reads 0x%08h", value));
    end else if (!write && kind == 8'h83 && value == 3) begin
      answer = "refused";
    end else begin
      fail($sformatf("%s of 0x%04h before the halt answered with type 0x%02h, data 0x%08h",
                     request_name, addr, kind, value));
    end
    $display("[%0t] %s of 0x%04h before the halt answered %s", $time, request_name, addr, answer);
    if (answer != outcome) fail($sformatf("answer %s, the case expects %s", answer, outcome));
`endif
  endtask

  // a write and a read presented at the register bus port in the first cycles after acq_rearm; the
  // bridge crossing cannot be steered to one core cycle from the host, and the write bypasses the
  // settings store, so the register must not be a stored one
  task automatic bus_request(input bit write, input int addr, input logic [31:0] data,
                             output bit error, output logic [31:0] value);
`ifndef TB_NETLIST
    force dut.shell.hr_write = write;
    force dut.shell.hr_addr = 16'(addr);
    force dut.shell.hr_wdata = data;
    force dut.shell.hr_req = 1'b1;
    @(posedge dut.core_clk);
    #(1.0);
    force dut.shell.hr_req = 1'b0;
    for (int n = 0; n < 64 && !dut.shell.hr_ack; n++) @(negedge dut.core_clk);
    if (!dut.shell.hr_ack) fail($sformatf("no answer from the register bus to 0x%04h", addr));
    error = dut.shell.hr_error;
    value = dut.shell.hr_rdata;
    @(posedge dut.core_clk);
    #(1.0);
`endif
  endtask

  task automatic rearm_access(input int addr, input logic [31:0] data);
    int seen;
    bit error;
    logic [31:0] value;
    real deadline;
`ifdef TB_NETLIST
    fail("rearm_access is not available on the netlist");
`else
    seen = rearms_seen;
    deadline = ($realtime > disturbance_end ? $realtime : disturbance_end) + REARM_LIMIT_PS;
    while (rearms_seen == seen) begin
      @(negedge dut.core_clk);
      #(2.0);
      if ($realtime > deadline) fail("no acq_rearm for rearm_access");
    end
    if (dut.shell.usb.busy || dut.shell.regbus.state != 0 || dut.shell.rp_active)
      fail("register bus busy at the re-arm");
    $display("[%0t] re-arm: core_rst released %0.0f ns and acq_halt fell %0.0f ns before acq_rearm", $time,
             ($realtime - core_release_time) / 1000.0, ($realtime - halt_fall_time) / 1000.0);
    @(posedge dut.core_clk);
    #(1.0);
    bus_request(1'b1, addr, data, error, value);
    if (error) fail($sformatf("write of 0x%04h in the first cycle after acq_rearm answered with error %0d", addr, value));
    bus_request(1'b0, addr, 32'h0, error, value);
    release dut.shell.hr_req;
    release dut.shell.hr_write;
    release dut.shell.hr_addr;
    release dut.shell.hr_wdata;
    if (error || value != data)
      fail($sformatf("read of 0x%04h after the re-arm write gives error %0b, 0x%08h, 0x%08h was written",
                     addr, error, value, data));
    $display("[%0t] write and read of 0x%04h in the first cycles after acq_rearm took effect in order", $time, addr);
`endif
  endtask

  // ring commits and stream starts, printed for diagnosis with +trace_link
`ifndef TB_NETLIST
  initial begin
    if ($test$plusargs("trace_link")) begin
      forever begin
        @(negedge dut.shell.sdram_clock);
        if (dut.shell.ring.writer_commit)
          $display("[%0t] ring commit at %0.0f ns after the epoch", $time, ($realtime - epoch_time) / 1000.0);
        if (dut.shell.ring.stream_take)
          $display("[%0t] stream take at %0.0f ns after the epoch", $time, ($realtime - epoch_time) / 1000.0);
      end
    end
  end
`endif

  // boundary events against the epoch, printed for diagnosis with +trace_events
  logic [39:0] epoch_capture_time = '0;

`ifndef TB_NETLIST
  initial begin
    if ($test$plusargs("trace_events")) begin
      forever begin
        @(negedge dut.core_clk);
        if (dut.evt_valid)
          $display("[%0t] event input %0d, coarse %0d after the epoch, fine %0d, code %0d", $time,
                   dut.evt_source, dut.evt_coarse - epoch_capture_time, dut.evt_fine, dut.evt_code);
      end
    end
  end
`endif

  // the epoch edge must have an even capture time, read just after the edge
  task automatic set_epoch();
    real previous;
    previous = epoch_time;
    if (previous >= 0.0 && faults_since_epoch == 0) fail("second epoch without a lock loss or reset before it");
`ifndef TB_NETLIST
    forever begin
      adc.arm_epoch();
      #(100.0);
      if (!dut.shell.trigger.cap_time[0]) break;
    end
    epoch_capture_time = dut.shell.trigger.cap_time;
    $display("[%0t] epoch at capture time %0d", $time, epoch_capture_time);
`else
    adc.arm_epoch();
`endif
    epoch_time = adc.epoch_time;

    // a later epoch restarts the waveform and the trigger times, so the coarse offset is learnt again
    if (previous >= 0.0) begin
      real moved;
      moved = (epoch_time - previous) - CAPTURE_PERIOD_PS * $floor((epoch_time - previous) / CAPTURE_PERIOD_PS);
      $display("[%0t] encode grid %0.0f ps off the grid of the previous epoch", $time, moved);
      coarse_known = 1'b0;
    end
    faults_since_epoch = 0;
  endtask

  function automatic void note_disturbance(input real end_time);
    if (end_time > disturbance_end) disturbance_end = end_time;
  endfunction

  function automatic real after_epoch(input real offset_ps);
    if (epoch_time < 0.0) fail("time given before the first epoch");
    return epoch_time + offset_ps;
  endfunction

  initial begin
    string stimulus_path, expected_path, line;
    string tokens [$];
    int fd;
    if (!$value$plusargs("stimulus=%s", stimulus_path)) fail("no +stimulus=FILE given");
    if (!$value$plusargs("expected=%s", expected_path)) fail("no +expected=FILE given");
    if (!$value$plusargs("case=%s", case_name)) case_name = stimulus_path;
    read_expected(expected_path);
    fd = $fopen(stimulus_path, "r");
    if (fd == 0) fail($sformatf("cannot open stimulus file %s", stimulus_path));

    while (!seen_end) begin
      if ($fgets(line, fd) <= 0) break;
      line_number++;
      split(line, tokens);
      if (tokens.size() == 0) continue;
      if (!seen_variant && tokens[0] != "variant") fail("first command must be 'variant'");

      case (tokens[0])
        "variant": begin
          expect_fields(tokens, 1);
          if (seen_variant) fail("second 'variant' line");
          if (!(tokens[1] == "A" && VARIANT == 4'hA) && !(tokens[1] == "B" && VARIANT == 4'hB))
            fail($sformatf("case is for variant %s, testbench built for %0h", tokens[1], VARIANT));
          seen_variant = 1'b1;
        end
        "adc": begin
          longint a;
          expect_fields(tokens, 4);
          a = integer_field(tokens, 1);
          if (a < 0 || a > 3) fail("ADC number outside 0 to 3");
          adc.set_wave(int'(a), 32'(integer_field(tokens, 2)), 32'(integer_field(tokens, 3)),
                       32'(hex_field(tokens, 4)));
        end
        "adc_delay": begin
          real value;
          expect_fields(tokens, 1);
          value = real_field(tokens, 1);
          if (value < 0.0 || value > 12500.0) fail("adc_delay outside 0 to 12,500 ps");
          adc.delay_ps = value;
        end
        "wait_ready": begin
          expect_fields(tokens, 0);
          wait_ready();
        end
        "reg": begin
          expect_fields(tokens, 2);
          write_register(int'(hex_field(tokens, 1)), 32'(hex_field(tokens, 2)));
        end
        "check_reg": begin
          logic [31:0] value, data, mask;
          int addr;
          expect_fields(tokens, 3);
          addr = int'(hex_field(tokens, 1));
          data = 32'(hex_field(tokens, 2));
          mask = 32'(hex_field(tokens, 3));
          read_register(addr, value);
          if ((value & mask) != data)
            fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", addr, value, data, mask));
        end
        "epoch": begin
          expect_fields(tokens, 0);
          set_epoch();
        end
        "trig": begin
          real start, width;
          longint source;
          expect_fields(tokens, 3);
          start = after_epoch(real_field(tokens, 1));
          source = integer_field(tokens, 2);
          width = real_field(tokens, 3);
          if (source < 0 || source > 1) fail("trigger input outside 0 and 1");
          if (width <= 0.0) fail("trigger width must be positive");
          // the lines of several generators on one input interleave, so each pulse is queued in time order
          begin
            int place;
            place = pulse_time[source].size();
            while (place > 0 && pulse_time[source][place - 1] > start) place--;
            if (start <= pulse_due_end[source] ||
                (place > 0 && start <= pulse_time[source][place - 1] + pulse_width[source][place - 1]) ||
                (place < pulse_time[source].size() && start + width >= pulse_time[source][place]))
              fail($sformatf("trigger at %0.0f ps on input %0d meets another pulse or one already due", start,
                             source));
            pulse_time[source].insert(place, start);
            pulse_width[source].insert(place, width);
          end
          ->pulse_added;
        end
        "toggle": begin
          longint source;
          real period;
          expect_fields(tokens, 4);
          source = integer_field(tokens, 1);
          period = real_field(tokens, 2);
          if (source < 0 || source > 1) fail("toggle input outside 0 and 1");
          if (period < 2.0) fail("toggle period too short");
          start_toggle(int'(source), period, after_epoch(1000.0 * real_field(tokens, 3)),
                       after_epoch(1000.0 * real_field(tokens, 4)));
        end
        "wait_us": begin
          expect_fields(tokens, 1);
          #(real_field(tokens, 1) * 1.0e6);
        end
        "wait_frames": begin
          longint count;
          expect_fields(tokens, 1);
          count = integer_field(tokens, 1);
          while (frames_checked < count) #(1.0e6);
        end
        "lock_loss": begin
          expect_fields(tokens, 3);
          if (!(tokens[1] inside {"A", "B", "C", "D"})) fail($sformatf("unknown PLL %s", tokens[1]));
          lock_losses++;
          recoveries++;
          faults_since_epoch++;
          schedule_lock_loss(tokens[1], after_epoch(1000.0 * real_field(tokens, 2)), 1000.0 * real_field(tokens, 3));
          note_disturbance(after_epoch(1000.0 * (real_field(tokens, 2) + real_field(tokens, 3))));
        end
        "frame_loss": begin
          expect_fields(tokens, 2);
          lock_losses++;
          recoveries++;
          faults_since_epoch++;
          schedule_frame_loss(after_epoch(1000.0 * real_field(tokens, 1)), 1000.0 * real_field(tokens, 2));
          note_disturbance(after_epoch(1000.0 * (real_field(tokens, 1) + real_field(tokens, 2))));
        end
        "trim": begin
          real start;
          expect_fields(tokens, 2);
          lock_losses++;
          recoveries++;
          faults_since_epoch++;
          start = after_epoch(1000.0 * real_field(tokens, 2));
          schedule_trim(32'(hex_field(tokens, 1)), start);
          note_disturbance(start + 60.0e6);
        end
        "reset": begin
          expect_fields(tokens, 3);
          if (!(tokens[1] inside {"cap", "bit", "core", "sdram", "usb"})) fail($sformatf("unknown domain %s", tokens[1]));
          if (tokens[1] inside {"cap", "bit", "core"}) recoveries++;
          faults_since_epoch++;
          schedule_reset(tokens[1], after_epoch(1000.0 * real_field(tokens, 2)), 1000.0 * real_field(tokens, 3));
          note_disturbance(after_epoch(1000.0 * (real_field(tokens, 2) + real_field(tokens, 3))) + 3.0e6);
        end
        "host_stall": begin
          expect_fields(tokens, 2);
          schedule_stall(after_epoch(1000.0 * real_field(tokens, 1)), 1000.0 * real_field(tokens, 2));
        end
        "halt_access": begin
          expect_fields(tokens, 8);
          if (!(tokens[1] inside {"write", "read"})) fail("halt_access takes write or read");
          if (!(tokens[5] inside {"core", "A", "B", "C", "D"})) fail("halt_access halts by core or a PLL");
          halt_access(tokens[1] == "write", int'(hex_field(tokens, 2)), 32'(hex_field(tokens, 3)),
                      int'(integer_field(tokens, 4)), tokens[5], after_epoch(1000.0 * real_field(tokens, 6)),
                      1000.0 * real_field(tokens, 7), tokens[8]);
        end
        "rearm_access": begin
          expect_fields(tokens, 2);
          rearm_access(int'(hex_field(tokens, 1)), 32'(hex_field(tokens, 2)));
        end
        "host_rate": begin
          real rate;
          expect_fields(tokens, 1);
          rate = real_field(tokens, 1);
          if (rate < 1.0 || rate > 53.0) fail("host_rate outside 1 to 53 MB/s");
          host.gap_cycles = int'($ceil(512.0 * 60.0 / rate)) - 512;
          $display("[%0t] host drains %0.1f MB/s, %0d cycles after every 512 bytes", $time, rate,
                   host.gap_cycles);
        end
        "usb_clock_stop": begin
          longint bytes;
          real length, deadline;
          int cuts, stops;
          expect_fields(tokens, 2);
          bytes = integer_field(tokens, 1);
          length = 1000.0 * real_field(tokens, 2);
          if (bytes <= 8) fail("usb_clock_stop takes a payload byte of the frame packet, after byte 8");
          cuts = host.cut_packets;
          stops = host.clock_stops;
          host.stop_length = length;
          host.stop_bytes = int'(bytes);
          deadline = $realtime + 2.0e9;
          while (host.clock_stops == stops) begin
            if ($realtime > deadline) fail($sformatf("no frame packet reached byte %0d within 2 ms", bytes));
            #(1.0e6);
          end
          deadline = $realtime + 500.0e6;
          while (host.cut_packets == cuts || host.status_wanted) begin
            if ($realtime > deadline)
              fail($sformatf("%s 500 us after usb_clk ran again",
                             host.cut_packets == cuts ? "the cut frame packet is not finished"
                                                      : "no status packet after the cut frame packet"));
            #(1.0e6);
          end
        end
        "usb_drift": begin
          expect_fields(tokens, 1);
          host.drift_ppm = real_field(tokens, 1);
        end
        "end": begin
          expect_fields(tokens, 0);
          seen_end = 1'b1;
        end
        default: begin
          bit handled;
          cell_command(tokens, handled);
          if (!handled) cal_command(tokens, handled);
          if (!handled) training_command(tokens, handled);
          if (!handled) train_fault_command(tokens, handled);
          if (!handled) recovery_command(tokens);
        end
      endcase
    end
    if (!seen_end) fail("stimulus ends without 'end'");
    $fclose(fd);
    finish_run();
  end

`include "tests/tb/cal_bench.svh"
`include "tests/tb/cell_bench.svh"
`include "tb_recovery.svh"
`include "tb_training.svh"
`include "tb_train_faults.svh"

endmodule
