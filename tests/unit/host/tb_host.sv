`timescale 1ns / 1ps

module tb_host;

  // clocks
  logic ref_clk = 0, usb_clk = 0, core_clk = 0, cap_clk = 0, bit_clk = 0, sdram_clk = 0;
  logic usb_clock_on = 1;

  always #20.000 ref_clk = !ref_clk;
  always #8.333  usb_clk = usb_clock_on ? !usb_clk : 1'b0;
  always #6.250  core_clk = !core_clk;
  always #3.125  cap_clk = !cap_clk;
  always #3.130  bit_clk = !bit_clk;
  always #3.750  sdram_clk = !sdram_clk;

  // pll model, lock follows reset after a delay unless dropped by the test
  logic [3:0] pll_rst, pll_lock, lock_drop;
  logic [3:0] pll_up;

  initial lock_drop = '0;

  for (genvar n = 0; n < 4; n++) begin : pll
    initial pll_up[n] = 1'b0;
    always @(pll_rst[n]) begin
      if (pll_rst[n]) pll_up[n] = 1'b0;
      else begin
        #500;
        if (!pll_rst[n]) pll_up[n] = 1'b1;
      end
    end
  end

  assign pll_lock = pll_up & ~lock_drop;

  // adc receiver model, trained and locked once the capture reset ends
  logic cap_rst, bit_rst, core_rst, sdram_rst, usb_rst;
  logic trained = 0, frame_lock = 0, latency_changed = 0;

  always @(posedge cap_clk or posedge cap_rst) begin
    if (cap_rst) begin
      trained    <= 1'b0;
      frame_lock <= 1'b0;
    end else begin
      trained    <= 1'b1;
      frame_lock <= 1'b1;
    end
  end

  // units under test
  logic        cfg_valid;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_data;
  logic [12:0] health_status;
  logic [9:0]  health_sticky;
  logic [31:0] health_count, health_trim, health_lock_timeout, health_retry_limit, health_pll_fault;
  logic [5:0][31:0] health_cal;
  logic        host_write_valid, acq_up, restore_window;
  logic [15:0] host_write_addr;
  logic [31:0] host_write_data;
  logic [7:0]  trim_index;
  logic        acq_halt, acq_rearm, fault;
  logic        rp_active, rp_req, rp_ack, rp_error;
  logic [15:0] rp_addr;
  logic [31:0] rp_wdata;

  ets_health #(.LOCK_SETTLE_CYCLES(50)) health (
    .ref_clk(ref_clk), .cap_clk(cap_clk), .bit_clk(bit_clk), .core_clk(core_clk),
    .sdram_clk(sdram_clk), .usb_clk(usb_clk),
    .pll_lock(pll_lock), .pll_rst(pll_rst),
    .cap_rst(cap_rst), .bit_rst(bit_rst), .core_rst(core_rst), .sdram_rst(sdram_rst), .usb_rst(usb_rst),
    .frame_lock(frame_lock), .trained(trained), .group_phase_valid(1'b1), .latency_changed(latency_changed), .sdram_ready(1'b1),
    .cfg_valid(cfg_valid), .cfg_addr(cfg_addr), .cfg_data(cfg_data),
    .health_status(health_status), .health_sticky(health_sticky), .health_count(health_count),
    .health_trim(health_trim), .health_lock_timeout(health_lock_timeout), .health_retry_limit(health_retry_limit),
    .health_pll_fault(health_pll_fault), .health_cal(health_cal),
    .host_write_valid(host_write_valid), .host_write_addr(host_write_addr), .host_write_data(host_write_data),
    .trim_index(trim_index), .acq_up(acq_up), .restore_window(restore_window),
    .cal_restore_busy(1'b0), .cal_trim_valid(1'b0), .cal_trim_value(8'h00),
    .cal_regs({32'h0000_0014, 32'h0041_0500, 32'h0000_0400, 32'h0000_0300, 32'h0000_0200, 32'h0000_1003}),
    .acq_halt(acq_halt), .acq_rearm(acq_rearm),
    .rp_active(rp_active), .rp_req(rp_req), .rp_addr(rp_addr), .rp_wdata(rp_wdata), .rp_ack(rp_ack),
    .rp_error(rp_error),
    .fault(fault)
  );

  wire  [7:0]  usb_data;
  logic        usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  logic        hr_req, hr_write, hr_ack, hr_error;
  logic [15:0] hr_addr;
  logic [31:0] hr_wdata, hr_rdata;
  logic        fr_valid, fr_ready, fr_last;
  logic [7:0]  fr_data;
  logic [31:0] frame_length = 0;

  ets_usb usb (
    .usb_clk(usb_clk), .usb_rst(usb_rst),
    .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n),
    .health_status(health_status), .health_sticky(health_sticky), .health_count(health_count),
    .health_trim(health_trim), .health_lock_timeout(health_lock_timeout), .health_retry_limit(health_retry_limit),
    .health_pll_fault(health_pll_fault), .health_cal(health_cal),
    .cfg_valid(cfg_valid), .cfg_addr(cfg_addr), .cfg_data(cfg_data),
    .fr_valid(fr_valid), .fr_ready(fr_ready), .fr_data(fr_data), .fr_last(fr_last),
    .fr_slot(10'd5), .fr_bytes(frame_length),
    .core_clk(core_clk), .core_rst(core_rst),
    .hr_req(hr_req), .hr_write(hr_write), .hr_addr(hr_addr), .hr_wdata(hr_wdata),
    .hr_ack(hr_ack), .hr_error(hr_error), .hr_rdata(hr_rdata)
  );

  logic        rb_write;
  logic [15:0] trig_rb_addr, spi_rb_addr;
  logic [31:0] rb_wdata;
  logic        trig_req, trig_ack, trig_error, adc_req, spi_req, spi_ack, spi_error, ring_req;
  logic [31:0] trig_rdata, spi_rdata;
  logic        creg_req, creg_write, creg_ack, creg_error;
  logic [7:0]  creg_addr;
  logic [31:0] creg_wdata, creg_rdata;

  ets_regbus regbus (
    .clk(core_clk), .rst(core_rst),
    .hr_req(hr_req), .hr_write(hr_write), .hr_addr(hr_addr), .hr_wdata(hr_wdata),
    .hr_ack(hr_ack), .hr_error(hr_error), .hr_rdata(hr_rdata),
    .rp_active(rp_active), .rp_req(rp_req), .rp_addr(rp_addr), .rp_wdata(rp_wdata), .rp_ack(rp_ack),
    .rp_error(rp_error),
    .rb_write(rb_write), .rb_wdata(rb_wdata),
    .trig_rb_addr(trig_rb_addr), .adc_rb_addr(), .spi_rb_addr(spi_rb_addr), .ring_rb_addr(),
    .trig_rb_req(trig_req), .trig_rb_ack(trig_ack), .trig_rb_error(trig_error), .trig_rb_rdata(trig_rdata),
    .adc_rb_req(adc_req), .adc_rb_ack(1'b0), .adc_rb_error(1'b0), .adc_rb_rdata('0),
    .spi_rb_req(spi_req), .spi_rb_ack(spi_ack), .spi_rb_error(spi_error), .spi_rb_rdata(spi_rdata),
    .ring_rb_req(ring_req), .ring_rb_ack(1'b0), .ring_rb_error(1'b0), .ring_rb_rdata('0),
    .creg_req(creg_req), .creg_write(creg_write), .creg_addr(creg_addr), .creg_wdata(creg_wdata),
    .creg_ack(creg_ack), .creg_error(creg_error), .creg_rdata(creg_rdata)
  );

  logic spi_sclk, spi_mosi, spi_cs_adc_n, spi_cs_afe_n;

  ets_spi spi (
    .clk(core_clk), .rst(core_rst),
    .rb_req(spi_req), .rb_write(rb_write), .rb_addr(spi_rb_addr), .rb_wdata(rb_wdata),
    .rb_ack(spi_ack), .rb_error(spi_error), .rb_rdata(spi_rdata),
    .train_request(1'b0), .train_granted(), .train_start(1'b0), .train_select(1'b0),
    .train_bits(6'd0), .train_data(32'd0), .train_busy(),
    .spi_sclk(spi_sclk), .spi_mosi(spi_mosi), .spi_miso(spi_mosi),
    .spi_cs_adc_n(spi_cs_adc_n), .spi_cs_afe_n(spi_cs_afe_n)
  );

  // trigger register stand-in, cleared by either domain reset
  logic [31:0] trig_control;
  int          trig_writes = 0;

  // it also refuses access for a while after its reset, so that the replay has to retry
  int trig_settling = 0;

  always @(posedge core_clk or posedge cap_rst or posedge core_rst) begin
    if (cap_rst || core_rst) begin
      trig_control  <= '0;
      trig_settling <= 1000;
    end else begin
      if (trig_settling != 0) trig_settling <= trig_settling - 1;
      if (trig_req && rb_write && trig_rb_addr == 16'h0010 && trig_settling == 0) begin
        trig_control <= rb_wdata;
        trig_writes  <= trig_writes + 1;
      end
    end
  end

  always @(posedge core_clk) begin
    trig_ack   <= trig_req;
    trig_error <= trig_req && (cap_rst || trig_settling != 0);
    trig_rdata <= trig_control;
  end

  // core register stand-in, answers after creg_delay cycles
  int   creg_delay = 3;
  logic [7:0] creg_count;
  logic creg_busy = 0;

  always @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      creg_busy <= 1'b0;
      creg_ack  <= 1'b0;
    end else begin
      creg_ack <= 1'b0;
      if (creg_req) begin
        creg_busy  <= 1'b1;
        creg_count <= '0;
      end else if (creg_busy) begin
        creg_count <= creg_count + 1'b1;
        if (creg_count == creg_delay) begin
          creg_busy  <= 1'b0;
          creg_ack   <= 1'b1;
          creg_error <= creg_addr == 8'h7F;
          creg_rdata <= 32'h4541_0412;
        end
      end
    end
  end

  int failures = 0;

  // ring stand-in, one frame packet per request, byte k of the payload is k ^ 0x5A. Like the ring,
  // it drops the packet in flight at usb_rst.
  logic frame_go = 0;
  int   frame_sent = 0;

  assign fr_valid = frame_go;
  assign fr_data  = 8'(frame_sent) ^ 8'h5A;
  assign fr_last  = frame_sent == frame_length - 1;

  always @(posedge usb_clk or posedge usb_rst) begin
    if (usb_rst) begin
      frame_go   <= 1'b0;
      frame_sent <= 0;
    end else if (fr_valid && fr_ready) begin
      if (fr_last) begin
        frame_go   <= 1'b0;
        frame_sent <= 0;
      end else begin
        frame_sent <= frame_sent + 1;
      end
    end
  end

  // the device never drives usb_data while the bridge may, nor in the cycle after
  logic oe_before = 1'b1, drive_before = 1'b0;
  always @(posedge usb_clk) begin
    oe_before    <= usb_oe_n;
    drive_before <= usb.drive;
    if ((usb.drive && (!usb_oe_n || !oe_before)) || (!usb_oe_n && drive_before)) begin
      $display("FAIL usb_data driven against the bridge at %t", $realtime);
      failures++;
    end
  end

  // no unknown bridge control after the first reset, which under Icarus also covers the registers
  // without reset
  logic usb_started = 1'b0;
  int   unknown_controls = 0;
  always @(posedge usb_clk) begin
    if (!usb_rst) usb_started <= 1'b1;
    if (usb_started && (^{usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, usb.drive}) === 1'bx) begin
      if (unknown_controls == 0) $display("FAIL unknown bridge control at %t: %b", $realtime, {usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, usb.drive});
      unknown_controls++;
    end
  end

  // rearm count
  int rearm_count = 0;
  always @(posedge core_clk) if (acq_rearm) rearm_count <= rearm_count + 1;

  // bridge model
  byte host_to_device [$];
  byte device_to_host [$];
  logic host_stall = 0;
  logic [7:0] bridge_out;

  assign usb_data = !usb_oe_n ? bridge_out : 8'hzz;

  always @(posedge usb_clk) begin
    if (!usb_rd_n && !usb_rxf_n && !usb_oe_n) void'(host_to_device.pop_front());
    if (!usb_wr_n && !usb_txe_n) device_to_host.push_back(usb_data);
    #1;
    usb_rxf_n  <= host_to_device.size() == 0;
    bridge_out <= host_to_device.size() != 0 ? host_to_device[0] : 8'hxx;
    usb_txe_n  <= host_stall;
  end

  initial begin
    usb_rxf_n = 1'b1;
    usb_txe_n = 1'b1;
  end

  // host tasks
  byte tag = 0;

  task automatic send(input byte opcode, input logic [15:0] addr, input logic [31:0] data);
    tag = tag + 1;
    host_to_device.push_back(opcode);
    host_to_device.push_back(tag);
    host_to_device.push_back(addr[7:0]);
    host_to_device.push_back(addr[15:8]);
    for (int i = 0; i < 4; i++) host_to_device.push_back(data[8*i +: 8]);
  endtask

  logic [7:0] packet [8];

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

  task automatic transact(input byte opcode, input logic [15:0] addr, input logic [31:0] data,
                          input byte expect_kind, input logic [31:0] expect_data, input string what);
    logic [31:0] value;
    send(opcode, addr, data);
    receive();
    while (packet[0] == 8'hA0) receive();
    value = {packet[7], packet[6], packet[5], packet[4]};
    if (packet[0] !== 8'(expect_kind) || packet[1] !== 8'(tag) || {packet[3], packet[2]} !== addr ||
        value !== expect_data) begin
      $display("FAIL %s: got %h tag %h addr %h data %h, expected %h data %h", what,
               packet[0], packet[1], {packet[3], packet[2]}, value, expect_kind, expect_data);
      failures++;
    end else begin
      $display("pass %s", what);
    end
  endtask

  task automatic read_value(input logic [15:0] addr, output logic [31:0] value);
    send(8'h01, addr, 0);
    receive();
    while (packet[0] == 8'hA0) receive();
    value = {packet[7], packet[6], packet[5], packet[4]};
  endtask

  task automatic wait_running(input string what);
    logic [31:0] status;
    int tries = 0;
    do begin
      #2000;
      read_value(16'h0001, status);
      tries++;
    end while ((status[7:0] != 8'h3F || status[9:8] != 2'b00) && tries < 500);
    if (tries >= 500) begin
      $display("FAIL %s: HEALTH_STATUS %h", what, status);
      failures++;
    end else begin
      $display("pass %s", what);
    end
  endtask

  // the packet that the first bytes of device_to_host start, cut after taken bytes, must be
  // finished with zero bytes up to the length that its bytes on the wire announce, and the next
  // packet must start right after it
  task automatic check_cut(input int taken, input string what);
    logic [7:0]  head [8];
    logic [31:0] length;
    logic [7:0]  next_kind;
    int          total, waited, nonzero;
    waited = 0;
    while (device_to_host.size() < 8 && waited < 100000) begin
      @(posedge usb_clk);
      waited++;
    end
    for (int i = 0; i < 8; i++) head[i] = i < device_to_host.size() ? 8'(device_to_host[i]) : 8'hxx;
    length = head[0] == 8'h90 ? {head[7], head[6], head[5], head[4]} : 0;
    total  = 8 + int'(length);
    while (device_to_host.size() < total + 8 && waited < 100000) begin
      @(posedge usb_clk);
      waited++;
    end
    nonzero = 0;
    for (int i = taken; i < total && i < device_to_host.size(); i++)
      if (device_to_host[i] != 8'h00) nonzero++;
    $display("%s: %0d bytes before the cut, %0d in the packet, %0d held", what, taken, total,
             device_to_host.size());
    next_kind = device_to_host.size() > total ? 8'(device_to_host[total]) : 8'h00;
    check(device_to_host.size() >= total + 8 && nonzero == 0 &&
          (next_kind == 8'h81 || next_kind == 8'h82 || next_kind == 8'h83 || next_kind == 8'h90 ||
           next_kind == 8'hA0),
          $sformatf("%s: finished with zero bytes, next packet on its boundary", what));
    for (int i = 0; i < total && device_to_host.size() != 0; i++) void'(device_to_host.pop_front());
  endtask

  // after a cut, status packets and then the answer to the read of ID that was sent last, and
  // nothing else
  task automatic check_next(input string what);
    receive();
    while (packet[0] == 8'hA0) receive();
    check(packet[0] == 8'h81 && packet[1] == 8'(tag) && {packet[7], packet[6], packet[5], packet[4]} == 32'h4554_0001,
          $sformatf("%s: the next request answered on a packet boundary", what));
    #3000;
    while (device_to_host.size() >= 8 && device_to_host[0] == 8'hA0)
      for (int i = 0; i < 8; i++) void'(device_to_host.pop_front());
    check(device_to_host.size() == 0, $sformatf("%s: %0d stray bytes", what, device_to_host.size()));
    device_to_host.delete();
  endtask

  function automatic void check(input logic condition, input string what);
    if (!condition) begin
      $display("FAIL %s", what);
      failures++;
    end else begin
      $display("pass %s", what);
    end
  endfunction

  // sequence
  logic [31:0] value;
  realtime     lost_at;

  initial begin
    wait (!usb_rst);
    wait_running("bring-up");
    check(rearm_count == 1, "one rearm after bring-up");
    #15000;

    transact(8'h01, 16'h0000, 0, 8'h81, 32'h4554_0001, "ID");
    transact(8'h02, 16'h0010, 32'h5, 8'h82, 0, "TRIG_CONTROL write");
    transact(8'h01, 16'h0010, 0, 8'h81, 32'h5, "TRIG_CONTROL read");
    transact(8'h02, 16'h0040, 32'h1, 8'h83, 32'd2, "read-only write");
    transact(8'h01, 16'h0016, 0, 8'h83, 32'd1, "unmapped read");
    transact(8'h01, 16'h000E, 0, 8'h83, 32'd1, "unmapped health read");
    transact(8'h01, 16'h000C, 0, 8'h81, 32'h0041_0500, "CAL_SPOILED read from the engine");
    transact(8'h01, 16'h000D, 0, 8'h81, 32'h0000_0014, "CAL_REFERENCE read from the engine");
    transact(8'h02, 16'h000D, 32'h0000_0017, 8'h82, 0, "CAL_REFERENCE write");
    transact(8'h01, 16'h0005, 0, 8'h81, 32'h0000_1003, "CAL_CONTROL read from the engine");
    transact(8'h01, 16'h0008, 0, 8'h81, 32'h0000_0400, "CAL_RETRIMS read from the engine");
    transact(8'h02, 16'h0006, 0, 8'h83, 32'd2, "CAL_STATUS write");
    transact(8'h01, 16'h0009, 0, 8'h81, 32'd1000, "LOCK_TIMEOUT default");
    transact(8'h01, 16'h000A, 0, 8'h81, 32'd4, "RETRY_LIMIT default");
    transact(8'h01, 16'h000B, 0, 8'h81, 32'd0, "PLL_FAULT clear");
    transact(8'h02, 16'h0001, 0, 8'h83, 32'd2, "HEALTH_STATUS write");
    transact(8'h07, 16'h0010, 0, 8'h83, 32'd5, "bad opcode");
    transact(8'h01, 16'h0120, 0, 8'h81, 32'h4541_0412, "core read");
    transact(8'h02, 16'h017F, 0, 8'h83, 32'd1, "core unmapped write");
    creg_delay = 60;
    transact(8'h01, 16'h0120, 0, 8'h81, 32'h4541_0412, "core read answered late");
    creg_delay = 3;
    transact(8'h01, 16'h00B0, 0, 8'h83, 32'd4, "timeout");

    // spi loopback
    transact(8'h02, 16'h00A1, 32'hA5C3_0000, 8'h82, 0, "SPI_TX write");
    transact(8'h02, 16'h00A0, 32'h0010_1001, 8'h82, 0, "SPI start");
    transact(8'h01, 16'h00A0, 0, 8'h81, 32'h0010_1001, "SPI busy");
    #10000;
    transact(8'h01, 16'h00A2, 0, 8'h81, 32'h0000_A5C3, "SPI_RX loopback");
    transact(8'h01, 16'h00A0, 0, 8'h81, 32'h0010_1000, "SPI idle");

    // lock loss of pll a, stored setting replayed after recovery
    lost_at = $realtime;
    lock_drop[0] = 1'b1;
    #3000;
    lock_drop[0] = 1'b0;
    receive();
    check(packet[0] == 8'hA0 && packet[2][0] == 1'b1, "status packet on lock loss");
    wait_running("recovery after pll a loss");
    transact(8'h01, 16'h0010, 0, 8'h81, 32'h5, "TRIG_CONTROL replayed");
    read_value(16'h0003, value);
    check(value[15:0] == 16'd1 && value[31:16] < 16'd1000, "HEALTH_COUNT after one recovery");
    $display("recovery time %0d us", value[31:16]);
    read_value(16'h0002, value);
    check(value[0] && value[2] && value[7], "HEALTH_STICKY a lost, c reset behind it, recovered");
    check(rearm_count == 2, "rearm after recovery");
    transact(8'h02, 16'h0002, 32'h1FF, 8'h82, 0, "HEALTH_STICKY clear");
    #1000;
    transact(8'h01, 16'h0002, 0, 8'h81, 0, "HEALTH_STICKY cleared");

    // pll c loss while a core request is outstanding
    creg_delay = 60;
    send(8'h01, 16'h0121, 0);
    #300;
    lock_drop[2] = 1'b1;
    receive();
    while (packet[0] == 8'hA0) receive();
    check(packet[0] == 8'h83 && packet[4] == 8'd3, "outstanding request ends with code 3");
    transact(8'h01, 16'h0000, 0, 8'h81, 32'h4554_0001, "ID during core reset");
    transact(8'h01, 16'h0120, 0, 8'h83, 32'd3, "core access during core reset");
    #2000;
    lock_drop[2] = 1'b0;
    creg_delay = 3;
    wait_running("recovery after pll c loss");
    transact(8'h01, 16'h0120, 0, 8'h81, 32'h4541_0412, "core read after recovery");
    check(trig_writes >= 2, "replay wrote the stored register");

    // core reset alone, stored settings replayed
    transact(8'h02, 16'h0010, 32'h7, 8'h82, 0, "TRIG_CONTROL write before core reset");
    value = rearm_count;
    #2000;
    force core_rst = 1'b1;
    #500;
    release core_rst;
    wait_running("recovery after core reset alone");
    check(rearm_count == value + 1, "rearm after core reset alone");
    transact(8'h01, 16'h0010, 0, 8'h81, 32'h7, "TRIG_CONTROL after core reset alone");

    // capture reset alone, held longer than the lock settle
    value = rearm_count;
    force cap_rst = 1'b1;
    #30000;
    release cap_rst;
    wait_running("recovery after capture reset alone");
    check(rearm_count == value + 1, "rearm after capture reset alone");
    transact(8'h01, 16'h0010, 0, 8'h81, 32'h7, "TRIG_CONTROL after capture reset alone");

    // usb reset with a request half received, the rest of it is dropped
    host_to_device.push_back(8'h01);
    host_to_device.push_back(8'h77);
    host_to_device.push_back(8'h00);
    host_to_device.push_back(8'h00);
    while (host_to_device.size() != 0) @(posedge usb_clk);
    #200;
    force usb_rst = 1'b1;
    #300;
    release usb_rst;
    #500;
    for (int i = 0; i < 4; i++) host_to_device.push_back(8'h00);
    transact(8'h01, 16'h0000, 0, 8'h81, 32'h4554_0001, "request after a usb reset cut the previous one");
    check(device_to_host.size() == 0, "no answer to the cut request");

    // usb reset with a response half sent, the rest of it follows as zero bytes
    begin
      int taken;
      device_to_host.delete();
      send(8'h01, 16'h0000, 0);
      while (device_to_host.size() < 3) @(posedge usb_clk);
      host_stall = 1'b1;
      #200;
      taken = device_to_host.size();
      force usb_rst = 1'b1;
      #300;
      release usb_rst;
      #500;
      send(8'h01, 16'h0000, 0);
      host_stall = 1'b0;
      check(taken < 8 && device_to_host[0] == 8'h81, $sformatf("response cut after %0d bytes", taken));
      check_cut(taken, "response cut by a usb reset");
      check_next("after the cut response");
    end
    transact(8'h01, 16'h0010, 0, 8'h81, 32'h7, "request after a usb reset cut a response");

    // usb reset inside the byte count of a frame header, the count on the wire takes zeros
    begin
      int taken;
      device_to_host.delete();
      frame_length = 3000;
      frame_go     = 1;
      while (device_to_host.size() < 4) @(negedge usb_clk);
      host_stall = 1'b1;
      #200;
      taken = device_to_host.size();
      force usb_rst = 1'b1;
      #300;
      release usb_rst;
      #500;
      send(8'h01, 16'h0000, 0);
      host_stall = 1'b0;
      check(taken > 4 && taken < 8 && device_to_host[0] == 8'h90,
            $sformatf("frame header cut after %0d bytes", taken));
      check_cut(taken, "frame header cut by a usb reset");
      check_next("after the cut frame header");
      check(!frame_go, "ring stand-in dropped its packet");
    end
    transact(8'h01, 16'h0010, 0, 8'h81, 32'h7, "request after a usb reset cut a frame header");

    // usb clock loss, health registers back after it returns
    usb_clock_on = 0;
    #40000;
    usb_clock_on = 1;
    #40000;
    device_to_host.delete();
    read_value(16'h0002, value);
    check(value[6], "usb_clk lost flagged");
    transact(8'h01, 16'h0010, 0, 8'h81, 32'h7, "register access after usb_clk loss");

    // frame packet from the ring
    device_to_host.delete();
    frame_length = 3;
    frame_go     = 1;
    receive();
    check(packet[0] == 8'h90 && packet[2] == 8'd5 && packet[4] == 8'd3, "frame packet header");
    #1000;
    check(device_to_host.size() == 3 && device_to_host[0] == 8'h5A && device_to_host[2] == 8'h58,
          "frame packet payload");

    // usb_clk lost for 30 us in the middle of a frame packet, the host keeps its framing
    begin
      int taken, pattern_errors;
      device_to_host.delete();
      frame_length = 3000;
      frame_go     = 1;
      while (device_to_host.size() < 101) @(negedge usb_clk);
      usb_clock_on = 0;
      taken = device_to_host.size();
      #30000;
      usb_clock_on = 1;
      pattern_errors = 0;
      for (int i = 8; i < taken; i++) if (device_to_host[i] != (8'(i - 8) ^ 8'h5A)) pattern_errors++;
      check(taken > 8 && taken < 3008 && device_to_host[0] == 8'h90 && device_to_host[4] == 8'hB8 &&
            device_to_host[5] == 8'h0B && pattern_errors == 0,
            $sformatf("frame packet cut by the usb_clk loss after %0d bytes", taken));
      check_cut(taken, "frame packet cut by a usb_clk loss");
      check(device_to_host.size() >= 8 && device_to_host[0] == 8'hA0 && device_to_host[2] & 8'h40,
            "status packet of the usb_clk loss right after the cut packet");
      send(8'h01, 16'h0000, 0);
      check_next("after the cut frame packet");
    end
    transact(8'h01, 16'h0010, 0, 8'h81, 32'h7, "register access after the cut frame packet");

    // requests during a long frame with host stalls, packets must arrive whole and in order
    begin
      int   responses, frame_bytes, frame_errors, waited, expected_tag;
      byte  kind;
      logic [31:0] length;
      device_to_host.delete();
      frame_length = 3000;
      frame_go     = 1;
      for (int i = 0; i < 20; i++) send(8'h01, 16'h0000, 0);
      fork
        repeat (30) begin
          #($urandom_range(3000, 300));
          host_stall = 1'b1;
          #($urandom_range(1500, 100));
          host_stall = 1'b0;
        end
      join_none
      responses    = 0;
      frame_bytes  = -1;
      frame_errors = 0;
      waited       = 0;
      expected_tag = int'(tag) - 19;
      while ((responses < 20 || frame_bytes != 3000) && waited < 400000) begin
        @(posedge usb_clk);
        waited++;
        if (device_to_host.size() >= 8) begin
          kind = device_to_host[0];
          if (kind == 8'h90) begin
            length = {device_to_host[7], device_to_host[6], device_to_host[5], device_to_host[4]};
            if (device_to_host.size() >= 8 + length) begin
              for (int i = 0; i < 8; i++) void'(device_to_host.pop_front());
              for (int i = 0; i < length; i++)
                if (device_to_host.pop_front() != (8'(i) ^ 8'h5A)) frame_errors++;
              frame_bytes = length;
            end
          end else if (kind == 8'h81) begin
            if (device_to_host[1] != 8'(expected_tag) || device_to_host[4] != 8'h01) frame_errors++;
            expected_tag++;
            responses++;
            for (int i = 0; i < 8; i++) void'(device_to_host.pop_front());
          end else if (kind == 8'hA0) begin
            for (int i = 0; i < 8; i++) void'(device_to_host.pop_front());
          end else begin
            frame_errors++;
            void'(device_to_host.pop_front());
          end
        end
      end
      check(responses == 20 && frame_bytes == 3000 && frame_errors == 0,
            $sformatf("requests during a frame: %0d responses, frame %0d bytes, %0d errors",
                      responses, frame_bytes, frame_errors));
    end

    check(unknown_controls == 0, $sformatf("bridge controls known after reset, %0d unknown", unknown_controls));
    if (failures != 0) begin
      $display("FAILED %0d checks", failures);
      $fatal(1);
    end
    $display("PASSED");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL time-out");
    $fatal(1);
  end

endmodule
