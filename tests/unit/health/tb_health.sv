`timescale 1ns / 1ps

module tb_health;

  // a microsecond of the unit is two ref_clk cycles here, so every time-out runs 12.5 times faster
  localparam int SETTLE_CYCLES = 20;
  localparam int US_CYCLES     = 2;
  localparam real TICK_NS      = 40.0 * US_CYCLES;
  localparam int TIMEOUT_TICKS = 20;
  localparam int PLL_A = 0, PLL_B = 1, PLL_C = 2, PLL_D = 3;

  // clocks
  logic ref_clk = 0, usb_clk = 0, core_clk = 0, cap_clk = 0, bit_clk = 0, sdram_clk = 0;

  always #20.000 ref_clk = !ref_clk;
  always #8.333  usb_clk = !usb_clk;
  always #6.250  core_clk = !core_clk;
  always #3.125  cap_clk = !cap_clk;
  always #3.130  bit_clk = !bit_clk;
  always #3.750  sdram_clk = !sdram_clk;

  int failures = 0;

  function automatic void check(input logic condition, input string what);
    if (condition !== 1'b1) begin
      $display("FAIL %s", what);
      failures++;
    end else begin
      $display("pass %s", what);
    end
  endfunction

  // pll models
  // a released pll locks 500 ns later unless it is told to fail that many releases (-1 for every one).
  // pll a is never reset and locks a_lock_delay after power-on.
  logic [3:0] pll_rst, pll_lock;
  logic [3:0] pll_up = '0, lock_drop = '0;
  int         fail_releases [4];
  int         releases [4];
  realtime    a_lock_delay = 100000.0;

  initial begin
    for (int n = 0; n < 4; n++) begin
      fail_releases[n] = 0;
      releases[n]      = 0;
    end
    #(a_lock_delay);
    pll_up[PLL_A] = 1'b1;
  end

  for (genvar n = 1; n < 4; n++) begin : pll
    always @(pll_rst[n]) begin
      if (pll_rst[n]) pll_up[n] = 1'b0;
      else if (pll_rst[n] === 1'b0) begin
        releases[n]++;
        if (fail_releases[n] == 0) begin
          #500;
          if (!pll_rst[n]) pll_up[n] = 1'b1;
        end else if (fail_releases[n] > 0) begin
          fail_releases[n]--;
        end
      end
    end
  end

  assign pll_lock = pll_up & ~lock_drop;

  // released time of pll b and pll c before each reset, and the moment each last locked
  real     released_b [$], released_c [$];
  int      resets_b = 0, resets_c = 0;
  realtime release_b_at, release_c_at, lock_b_at;
  logic    a_was_reset = 1'b0;

  always @(negedge pll_rst[PLL_B]) release_b_at = $realtime;
  always @(negedge pll_rst[PLL_C]) release_c_at = $realtime;

  always @(posedge pll_rst[PLL_B]) begin
    if ($realtime > 1000.0) released_b.push_back($realtime - release_b_at);
    resets_b++;
  end

  always @(posedge pll_rst[PLL_C]) begin
    if ($realtime > 1000.0) released_c.push_back($realtime - release_c_at);
    resets_c++;
  end
  always @(posedge pll_lock[PLL_B]) lock_b_at = $realtime;

  real     released_d [$];
  realtime release_d_at;
  int      d_flags = 0;

  always @(negedge pll_rst[PLL_D]) release_d_at = $realtime;
  always @(posedge pll_rst[PLL_D]) if ($realtime > 1000.0) released_d.push_back($realtime - release_d_at);
  always @(posedge health.pll_fault[PLL_D]) d_flags++;
  always @(posedge ref_clk) if ($realtime > 1000.0 && pll_rst[PLL_A] !== 1'b0) a_was_reset = 1'b1;

  // adc receiver stand-in, trained and locked 32 capture cycles after the capture reset ends
  logic cap_rst, bit_rst, core_rst, sdram_rst, usb_rst;
  logic trained = 0, frame_lock = 0;
  int   train_count = 0;

  always @(posedge cap_clk or posedge cap_rst) begin
    if (cap_rst) begin
      train_count <= 0;
      trained     <= 1'b0;
      frame_lock  <= 1'b0;
    end else if (train_count != 32) begin
      train_count <= train_count + 1;
    end else begin
      trained    <= 1'b1;
      frame_lock <= 1'b1;
    end
  end

  // calibration engine stand-in
  // it raises cal_restore_busy two cycles after restore_window rises and holds it restore_cycles
  logic             cal_restore_busy = 1'b0, cal_trim_valid = 1'b0;
  logic [7:0]       cal_trim_value = '0;
  logic [5:0][31:0] cal_regs = {32'h0000_0017, 32'h0071_0C0D, 32'h0B00_0201, 32'h0004_0009, 32'h0003_0005,
                                32'h0000_1003};
  int               restore_cycles = 0;
  logic             window_before = 1'b0;
  int               restore_left = 0;
  int               windows = 0;

  logic             host_write_valid, acq_up, restore_window;
  logic [15:0]      host_write_addr;
  logic [31:0]      host_write_data;
  logic [7:0]       trim_index;

  always @(posedge ref_clk) begin
    window_before <= restore_window;
    if (restore_window && !window_before) begin
      windows++;
      restore_left <= restore_cycles + 1;
    end else if (restore_left != 0) begin
      restore_left <= restore_left - 1;
    end
    cal_restore_busy <= restore_left > 1;
  end

  task automatic engine_retrim(input logic [1:0] trim_d, input logic [5:0] trim_c);
    @(posedge ref_clk);
    cal_trim_valid <= 1'b1;
    cal_trim_value <= {trim_d, trim_c};
    @(posedge ref_clk);
    cal_trim_valid <= 1'b0;
  endtask

  // host writes seen by the engine
  logic [47:0] host_writes [$];

  always @(posedge ref_clk) if (host_write_valid) host_writes.push_back({host_write_addr, host_write_data});

  // unit under test
  logic        cfg_valid;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_data;
  logic [12:0] health_status;
  logic [9:0]  health_sticky;
  logic [31:0] health_count, health_trim, health_lock_timeout, health_retry_limit, health_pll_fault;
  logic [5:0][31:0] health_cal;
  logic        acq_halt, acq_rearm, acq_recovery, fault;
  logic        rp_active, rp_req, rp_ack = 1'b0, rp_error = 1'b0;
  logic [15:0] rp_addr;
  logic [31:0] rp_wdata;
  logic        phase_step_c, phase_step_d, phase_direction;
  logic [1:0]  phase_select_c, phase_select_d;

  ets_health #(.LOCK_SETTLE_CYCLES(SETTLE_CYCLES), .US_CYCLES(US_CYCLES)) health (
    .ref_clk(ref_clk), .cap_clk(cap_clk), .bit_clk(bit_clk), .core_clk(core_clk),
    .sdram_clk(sdram_clk), .usb_clk(usb_clk),
    .pll_lock(pll_lock), .pll_rst(pll_rst),
    .phase_step_c(phase_step_c), .phase_select_c(phase_select_c),
    .phase_step_d(phase_step_d), .phase_select_d(phase_select_d), .phase_direction(phase_direction),
    .cap_rst(cap_rst), .bit_rst(bit_rst), .core_rst(core_rst), .sdram_rst(sdram_rst), .usb_rst(usb_rst),
    .frame_lock(frame_lock), .trained(trained), .group_phase_valid(1'b1), .latency_changed(1'b0), .sdram_ready(1'b1),
    .cfg_valid(cfg_valid), .cfg_addr(cfg_addr), .cfg_data(cfg_data),
    .health_status(health_status), .health_sticky(health_sticky), .health_count(health_count),
    .health_trim(health_trim), .health_lock_timeout(health_lock_timeout),
    .health_retry_limit(health_retry_limit), .health_pll_fault(health_pll_fault), .health_cal(health_cal),
    .host_write_valid(host_write_valid), .host_write_addr(host_write_addr),
    .host_write_data(host_write_data), .trim_index(trim_index), .acq_up(acq_up),
    .restore_window(restore_window), .cal_restore_busy(cal_restore_busy),
    .cal_trim_valid(cal_trim_valid), .cal_trim_value(cal_trim_value), .cal_regs(cal_regs),
    .acq_halt(acq_halt), .acq_rearm(acq_rearm), .acq_recovery(acq_recovery),
    .rp_active(rp_active), .rp_req(rp_req), .rp_addr(rp_addr), .rp_wdata(rp_wdata), .rp_ack(rp_ack),
    .rp_error(rp_error),
    .fault(fault)
  );

  wire  [7:0]  usb_data;
  logic        usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  logic        hr_req, hr_write, hr_ack = 1'b0;
  logic [15:0] hr_addr;
  logic [31:0] hr_wdata;
  logic        fr_ready;

  ets_usb usb (
    .usb_clk(usb_clk), .usb_rst(usb_rst),
    .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n),
    .health_status(health_status), .health_sticky(health_sticky), .health_count(health_count),
    .health_trim(health_trim), .health_lock_timeout(health_lock_timeout),
    .health_retry_limit(health_retry_limit), .health_pll_fault(health_pll_fault), .health_cal(health_cal),
    .cfg_valid(cfg_valid), .cfg_addr(cfg_addr), .cfg_data(cfg_data),
    .fr_valid(1'b0), .fr_ready(fr_ready), .fr_data(8'h00), .fr_last(1'b0), .fr_slot(10'd0), .fr_bytes(32'd0),
    .core_clk(core_clk), .core_rst(core_rst),
    .hr_req(hr_req), .hr_write(hr_write), .hr_addr(hr_addr), .hr_wdata(hr_wdata),
    .hr_ack(hr_ack), .hr_error(1'b0), .hr_rdata(32'd0)
  );

  // register bus stand-ins, every host and replay request answered at once
  logic [47:0] replays [$];
  realtime     last_replay_at, window_at;

  always @(posedge core_clk) begin
    hr_ack <= hr_req;
    rp_ack <= rp_req;
    if (rp_req) begin
      replays.push_back({rp_addr, rp_wdata});
      last_replay_at = $realtime;
    end
  end

  always @(posedge restore_window) window_at = $realtime;

  // re-arms, with acq_recovery as seen at each
  int   rearm_count = 0;
  logic rearm_recovery;

  always @(posedge core_clk) begin
    if (acq_rearm) begin
      rearm_count    <= rearm_count + 1;
      rearm_recovery <= acq_recovery;
    end
  end

  // the halt is never released while the engine restores its table
  realtime busy_fall_at = 0.0, halt_fall_at = 0.0;

  always @(negedge cal_restore_busy) busy_fall_at = $realtime;

  always @(negedge health.halt) begin
    halt_fall_at = $realtime;
    if (cal_restore_busy) begin
      $display("FAIL halt released during the table restore at %t", $realtime);
      failures++;
    end
  end

  // bridge model
  byte        host_to_device [$];
  byte        device_to_host [$];
  logic [7:0] bridge_out;

  assign usb_data = !usb_oe_n ? bridge_out : 8'hzz;

  initial begin
    usb_rxf_n = 1'b1;
    usb_txe_n = 1'b1;
  end

  always @(posedge usb_clk) begin
    if (!usb_rd_n && !usb_rxf_n && !usb_oe_n) void'(host_to_device.pop_front());
    if (!usb_wr_n && !usb_txe_n) device_to_host.push_back(usb_data);
    #1;
    usb_rxf_n  <= host_to_device.size() == 0;
    bridge_out <= host_to_device.size() != 0 ? host_to_device[0] : 8'hxx;
    usb_txe_n  <= 1'b0;
  end

  byte        tag = 0;
  logic [7:0] packet [8];

  task automatic send(input byte opcode, input logic [15:0] addr, input logic [31:0] data);
    tag = tag + 1;
    host_to_device.push_back(opcode);
    host_to_device.push_back(tag);
    host_to_device.push_back(addr[7:0]);
    host_to_device.push_back(addr[15:8]);
    for (int i = 0; i < 4; i++) host_to_device.push_back(data[8*i +: 8]);
  endtask

  task automatic receive();
    int waited = 0;
    while (device_to_host.size() < 8 && waited < 200000) begin
      @(posedge usb_clk);
      waited++;
    end
    if (device_to_host.size() < 8) begin
      $display("FAIL no packet from the device");
      $fatal(1);
    end
    for (int i = 0; i < 8; i++) packet[i] = 8'(device_to_host.pop_front());
  endtask

  // status packets are skipped
  task automatic transact(input byte opcode, input logic [15:0] addr, input logic [31:0] data,
                          output logic [7:0] kind, output logic [31:0] value);
    send(opcode, addr, data);
    receive();
    while (packet[0] == 8'hA0) receive();
    kind  = packet[0];
    value = {packet[7], packet[6], packet[5], packet[4]};
    if (packet[1] !== 8'(tag) || {packet[3], packet[2]} !== addr) begin
      $display("FAIL answer out of step: tag %h addr %h", packet[1], {packet[3], packet[2]});
      failures++;
    end
  endtask

  task automatic read_register(input logic [15:0] addr, output logic [31:0] value);
    logic [7:0] kind;
    transact(8'h01, addr, 0, kind, value);
    if (kind !== 8'h81) begin
      $display("FAIL read of %h answered with %h code %0d", addr, kind, value);
      failures++;
    end
  endtask

  task automatic write_register(input logic [15:0] addr, input logic [31:0] data);
    logic [7:0]  kind;
    logic [31:0] value;
    transact(8'h02, addr, data, kind, value);
    if (kind !== 8'h82) begin
      $display("FAIL write of %h answered with %h code %0d", addr, kind, value);
      failures++;
    end
  endtask

  task automatic expect_register(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(addr, value);
    check(value === expected, $sformatf("%s: %h reads %h, expected %h", what, addr, value, expected));
  endtask

  // a trim halts a few cycles after it is set, and the halt takes a few more to reach usb_clk
  task automatic wait_halted(input string what);
    int tries = 0;
    while (!health_status[6] && tries < 10000) begin
      @(posedge usb_clk);
      tries++;
    end
    check(tries < 10000, $sformatf("%s: HEALTH_STATUS %h", what, health_status));
  endtask

  task automatic wait_running(input string what);
    int tries = 0;
    while ((health_status[7:0] != 8'h3F || health_status[9:8] != 2'b00) && tries < 100000) begin
      @(posedge usb_clk);
      tries++;
    end
    check(tries < 100000, $sformatf("%s: HEALTH_STATUS %h", what, health_status));
  endtask

  // releases of one pll are compared with the doubling time-out, which may end up to one tick early
  function automatic logic timeout_matches(input real released, input int ticks);
    return released >= (ticks - 1) * TICK_NS - 80.0 && released <= ticks * TICK_NS + 160.0;
  endfunction

  // store contents written by the host, in replay order
  logic [47:0] stored [8] = '{
    {16'h0013, 32'h8000_0123}, {16'h0127, 32'h0000_0011}, {16'h010F, 32'h0000_0022},
    {16'h0030, 32'h9F00_0000}, {16'h0031, 32'h0000_1000}, {16'h0032, 32'h9F00_0001},
    {16'h0033, 32'h0000_1002}, {16'h0034, 32'h8000_0ABC}
  };

  task automatic check_replay(input string what);
    logic same;
    same = replays.size() == 8;
    for (int i = 0; i < 8 && same; i++) same = replays[i] === stored[i];
    check(same, $sformatf("%s: %0d replay writes in store order", what, replays.size()));
    for (int i = 0; i < replays.size() && !same; i++) $display("  replay %0d: %h", i, replays[i]);
    check(last_replay_at < window_at, $sformatf("%s: replay ends before the restore window", what));
  endtask

  // sequence
  logic [31:0] value;
  int          rearms, recoveries;

  initial begin
    // pll a late at power-on
    #90000;
    check(health.pll_fault == 4'b0001 && health.failures[PLL_A] == 4'd1,
          "pll a flagged one default time-out after power-on");
    expect_register(16'h000B, 32'h0001_0001, "PLL_FAULT while pll a is late");
    read_register(16'h0001, value);
    check(value[12] && value[6], $sformatf("HEALTH_STATUS %h shows the fault and the halt", value));
    check(rearm_count == 0, "no re-arm while pll a is late");
    wait_running("bring-up after pll a locks");
    check(health.pll_fault == 4'b0000, "pll a fault flag cleared by its lock");
    expect_register(16'h000B, 32'h0000_0000, "PLL_FAULT after bring-up");
    read_register(16'h0002, value);
    check(value[9] && value[8:0] == 0, $sformatf("HEALTH_STICKY %h records the fault alone", value));
    check(rearm_count == 1 && !rearm_recovery, "one re-arm, not a recovery");
    check(!a_was_reset, "pll a never reset");
    write_register(16'h0002, 32'h3FF);
    expect_register(16'h0002, 32'h0, "HEALTH_STICKY cleared");

    // registers of the block
    expect_register(16'h0009, 32'd1000, "LOCK_TIMEOUT default");
    expect_register(16'h000A, 32'd4, "RETRY_LIMIT default");
    expect_register(16'h0005, 32'h0000_1003, "CAL_CONTROL from the engine");
    expect_register(16'h0006, 32'h0003_0005, "CAL_STATUS from the engine");
    expect_register(16'h0007, 32'h0004_0009, "CAL_ROUNDS from the engine");
    expect_register(16'h0008, 32'h0B00_0201, "CAL_RETRIMS from the engine");
    expect_register(16'h000C, 32'h0071_0C0D, "CAL_SPOILED from the engine");
    expect_register(16'h000D, 32'h0000_0017, "CAL_REFERENCE from the engine");
    begin
      logic [7:0] kind;
      transact(8'h02, 16'h000B, 32'h1, kind, value);
      check(kind == 8'h83 && value == 32'd2, "PLL_FAULT is read-only");
      transact(8'h02, 16'h000C, 32'h1, kind, value);
      check(kind == 8'h83 && value == 32'd2, "CAL_SPOILED is read-only");
      transact(8'h01, 16'h000E, 32'h0, kind, value);
      check(kind == 8'h83 && value == 32'd1, "0x000E is unmapped");
      transact(8'h02, 16'h000E, 32'h0, kind, value);
      check(kind == 8'h83 && value == 32'd1, "a write of 0x000E is refused as unmapped");
      transact(8'h01, 16'h000F, 32'h0, kind, value);
      check(kind == 8'h83 && value == 32'd1, "0x000F is unmapped");
    end

    // host writes, the stored ones among them
    host_writes.delete();
    write_register(16'h0009, TIMEOUT_TICKS);
    write_register(16'h000A, 32'd4);
    for (int i = 0; i < 8; i++) write_register(stored[i][47:32], stored[i][31:0]);
    write_register(16'h0005, 32'h0000_1007);
    write_register(16'h0043, 32'h0000_0003);
    write_register(16'h000D, 32'h0000_0014);
    #1000;
    expect_register(16'h0009, TIMEOUT_TICKS, "LOCK_TIMEOUT written");
    begin
      logic same;
      same = host_writes.size() == 13 && host_writes[0] == {16'h0009, 32'(TIMEOUT_TICKS)} &&
             host_writes[1] == {16'h000A, 32'd4} && host_writes[10] == {16'h0005, 32'h0000_1007} &&
             host_writes[11] == {16'h0043, 32'h0000_0003} && host_writes[12] == {16'h000D, 32'h0000_0014};
      for (int i = 0; i < 8 && same; i++) same = host_writes[i + 2] === stored[i];
      check(same, $sformatf("every host write reaches the engine once, in order (%0d seen)", host_writes.size()));
    end
    check(health.store_valid == 64'h0000_001F_8080_0008, $sformatf("store holds nine entries, valid %h",
          health.store_valid));
    check(health.store[32] == 32'h9F00_0000 && health.store[36] == 32'h8000_0ABC, "training words stored");

    // pll b never locks
    replays.delete();
    rearms = rearm_count;
    fail_releases[PLL_B] = -1;
    lock_drop[PLL_B] = 1'b1;
    #400;
    lock_drop[PLL_B] = 1'b0;
    released_b.delete();
    resets_b = 0;
    wait (resets_b == 3);
    expect_register(16'h000B, 32'd3 << 20, "PLL_FAULT before the fourth time-out");
    wait (resets_b == 4);
    expect_register(16'h000B, 32'h0000_0002 | (32'd4 << 20), "PLL_FAULT flags pll b after RETRY_LIMIT");
    read_register(16'h0001, value);
    check(value[12] && value[6] && !value[1], $sformatf("HEALTH_STATUS %h: fault, halted, no pll b lock", value));
    read_register(16'h0002, value);
    check(value[9] && value[1], $sformatf("HEALTH_STICKY %h: pll b lost and faulted", value));
    wait (resets_b == 8);
    check(rearm_count == rearms && acq_halt, "acquisition stays halted");
    for (int i = 0; i < 8; i++) begin
      int ticks;
      ticks = TIMEOUT_TICKS << (i >= 4 ? 4 : i);
      check(timeout_matches(released_b[i], ticks),
            $sformatf("pll b release %0d lasted %0.0f ns for a time-out of %0d ticks", i, released_b[i], ticks));
    end
    check(health.pll_fault == 4'b0010, "only pll b flagged");
    fail_releases[PLL_B] = 0;
    wait (pll_lock[PLL_B]);
    #1000;
    check(health.pll_fault == 4'b0000, "pll b fault flag cleared by its lock");
    wait_running("re-arm after pll b locks");
    expect_register(16'h000B, 32'h0000_0000, "PLL_FAULT cleared after readiness");
    read_register(16'h0003, value);
    check(value[31:16] * TICK_NS <= $realtime - lock_b_at,
          $sformatf("recovery time %0d ticks counted from the lock that succeeded", value[31:16]));
    check(rearm_count == rearms + 1 && rearm_recovery, "one re-arm, flagged recovered");
    check_replay("after pll b");
    write_register(16'h0002, 32'h3FF);

    // pll c locks on its second release
    replays.delete();
    rearms = rearm_count;
    fail_releases[PLL_C] = 1;
    lock_drop[PLL_C] = 1'b1;
    #400;
    lock_drop[PLL_C] = 1'b0;
    released_c.delete();
    resets_c = 0;
    wait (resets_c == 1);
    check(health.failures[PLL_C] == 4'd1 && health.pll_fault == 4'b0000, "one failure of pll c, no flag");
    wait_running("re-arm after pll c locks on its second release");
    check(timeout_matches(released_c[0], TIMEOUT_TICKS),
          $sformatf("pll c first release lasted %0.0f ns", released_c[0]));
    check(released_c.size() == 1 && health.failures[PLL_C] == 4'd0, "pll c locked on its second release");
    check(rearm_count == rearms + 1 && rearm_recovery, "one re-arm after pll c, flagged recovered");
    read_register(16'h0003, value);
    check(value[31:16] * TICK_NS <= $realtime - lock_b_at,
          $sformatf("recovery time %0d ticks from the last lock of the chain", value[31:16]));
    check_replay("after pll c");
    read_register(16'h0002, value);
    check(value[2] && !value[9], $sformatf("HEALTH_STICKY %h: pll c lost, no fault", value));
    write_register(16'h0002, 32'h3FF);

    // pll a lost for longer than its time-out
    rearms = rearm_count;
    lock_drop[PLL_A] = 1'b1;
    #4000;
    check(health.pll_fault == 4'b0001, "pll a flagged after one time-out");
    expect_register(16'h000B, 32'h0001_0001, "PLL_FAULT of pll a");
    lock_drop[PLL_A] = 1'b0;
    wait_running("re-arm after pll a returns");
    check(!a_was_reset && health.pll_fault == 4'b0000, "pll a never reset, flag cleared");
    read_register(16'h0002, value);
    check(value[0] && value[9], $sformatf("HEALTH_STICKY %h: pll a lost and faulted", value));
    check(rearm_count == rearms + 1 && rearm_recovery, "one re-arm after pll a");
    write_register(16'h0002, 32'h3FF);

    // engine retrim with a table restore
    #2000;
    read_register(16'h0003, value);
    recoveries = value[15:0];
    rearms = rearm_count;
    restore_cycles = 200;
    check(acq_up && trim_index == 8'd0, "acq_up and trim index 0 before the retrim");
    engine_retrim(2'd1, 6'd5);
    repeat (3) @(posedge ref_clk);
    check(trim_index == 8'd25 && !acq_up, $sformatf("trim index %0d, acq_up low", trim_index));
    wait_halted("halt for an engine retrim");
    wait_running("re-arm after an engine retrim");
    check(rearm_count == rearms + 1 && !rearm_recovery, "engine retrim re-arms, not flagged recovered");
    check(halt_fall_at > busy_fall_at && busy_fall_at - window_at >= 200 * 40.0,
          "halt released only after the table restore");
    expect_register(16'h0002, 32'h0, "engine retrim sets no sticky bit");
    read_register(16'h0003, value);
    check(value[15:0] == recoveries, "engine retrim not counted in HEALTH_COUNT");
    expect_register(16'h0004, 32'h0105_0105, "CLOCK_TRIM reads the engine's target");
    check(acq_up, "acq_up back after the retrim");

    // engine retrim folded through 160
    engine_retrim(2'd3, 6'd39);
    repeat (3) @(posedge ref_clk);
    check(trim_index == 8'd11, $sformatf("trim index %0d for TRIM_C 39 and TRIM_D 3", trim_index));
    wait_halted("halt for the second engine retrim");
    wait_running("re-arm after the second engine retrim");
    expect_register(16'h0002, 32'h0, "second engine retrim sets no sticky bit");

    // host CLOCK_TRIM write for comparison
    rearms = rearm_count;
    restore_cycles = 0;
    write_register(16'h0004, 32'h0000_0200);
    wait_halted("halt for a host trim write");
    wait_running("re-arm after a host trim write");
    check(rearm_count == rearms + 1 && rearm_recovery, "host trim write re-arms flagged recovered");
    read_register(16'h0002, value);
    check(value == 32'h80, $sformatf("host trim write sets HEALTH_STICKY[7] only (%h)", value));
    read_register(16'h0003, value);
    check(value[15:0] == recoveries + 1, "host trim write counted in HEALTH_COUNT");
    check(trim_index == 8'd10, $sformatf("trim index %0d for TRIM_D 2", trim_index));
    check(windows >= 7, $sformatf("restore window opened at every bring-up (%0d)", windows));

    // the smallest settings: LOCK_TIMEOUT 5 acts as 16 and RETRY_LIMIT 0 as 1
    write_register(16'h0009, 32'd5);
    write_register(16'h000A, 32'd0);
    expect_register(16'h0009, 32'd5, "LOCK_TIMEOUT reads back as written");
    expect_register(16'h000A, 32'd0, "RETRY_LIMIT reads back as written");
    write_register(16'h0002, 32'h3FF);
    fail_releases[PLL_D] = 1;
    lock_drop[PLL_D] = 1'b1;
    #400;
    lock_drop[PLL_D] = 1'b0;
    released_d.delete();
    wait_running("re-arm after pll d locks on its second release");
    check(released_d.size() == 1 && timeout_matches(released_d[0], 16),
          $sformatf("pll d timed out once after %0.0f ns, 16 ticks", released_d.size() ? released_d[0] : 0.0));
    check(d_flags == 1 && health.pll_fault == 4'b0000, "pll d flagged at its first failure, cleared by its lock");
    read_register(16'h0002, value);
    check(value[9] && value[3], $sformatf("HEALTH_STICKY %h: pll d lost and faulted", value));

    if (failures == 0) $display("PASSED tb_health");
    else               $display("FAILED tb_health, %0d checks", failures);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL time limit");
    $display("FAILED tb_health");
    $finish;
  end

endmodule
