`timescale 1ps/1fs

module tb_trigger;

  localparam real PERIOD = 6250.0;
  localparam real STEP   = PERIOD / 16.0;

  // clocks
  logic base_clk = 1'b0;
  logic core_clk = 1'b0;
  logic [7:0] cap_clk;

  always #(PERIOD / 2.0) base_clk = !base_clk;

  for (genvar j = 0; j < 8; j++) begin : phase
    assign #(STEP * j) cap_clk[j] = base_clk;
  end

  initial begin
    #1234.5;
    forever #6250.0 core_clk = !core_clk;
  end

  // design
  logic        cap_rst = 1'b1, core_rst = 1'b1;
  logic [1:0]  trig_in = 2'b00;
  logic [39:0] cap_time;
  logic        evt_valid, evt_source;
  logic [39:0] evt_coarse;
  logic [7:0]  evt_fine;
  logic [3:0]  evt_code;
  logic [15:0] cal_id;
  logic        rb_req = 1'b0, rb_write = 1'b0;
  logic [15:0] rb_addr = '0;
  logic [31:0] rb_wdata = '0;
  logic        rb_ack, rb_error;
  logic [31:0] rb_rdata;

  logic [7:0]        evt_gen, cal_next_gen;
  logic              acq_open = 1'b0, acq_running = 1'b0, acq_run = 1'b0, rb_replay = 1'b0;
  logic              round_mode = 1'b0, round_input = 1'b0;
  logic [1:0]        round_request = '0, round_done, round_spoiled, round_rule, round_phase_valid;
  logic [1:0][3:0]   round_phase;
  logic [3:0]        reference_code = 4'd4;
  logic              reference_valid = 1'b1, histogram_rule;
  logic [1:0][4:0]   round_k = '0;
  logic [3:0]        round_index = '0;
  logic [20:0]       round_h;
  logic [19:0]       round_a;
  logic              shadow_request = 1'b0, shadow_at_once = 1'b0, shadow_ack, shadow_loaded;
  logic [1:0]        shadow_mask = '0;
  logic [7:0]        shadow_generation = '0;
  logic [1:0][127:0] shadow_tables = '0;

  // pll b group phase, measured as on the board
  logic [3:0] group_phase;
  logic       group_phase_valid;

  ets_group_phase group_phase_unit (
    .cap_clk(cap_clk), .cap_rst(cap_rst), .group_lock(1'b1),
    .group_phase(group_phase), .group_phase_valid(group_phase_valid)
  );

  ets_trigger dut (.*);

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $realtime, message);
  endtask

  // start of the capture cycles, taken once because the clocks are ideal
  real    last_rise, origin_time;
  longint origin_cycle;

  always @(posedge cap_clk[0]) last_rise = $realtime;

  task automatic take_origin();
    @(negedge cap_clk[0]);
    origin_time  = last_rise;
    origin_cycle = longint'(cap_time);
  endtask

  task automatic expected_of(input real edge_time, output longint coarse, output int code);
    longint n;
    n = longint'($floor((edge_time - origin_time) / PERIOD));
    coarse = origin_cycle + n;
    code = int'($floor((edge_time - origin_time - real'(n) * PERIOD) / STEP));
  endtask

  // register port
  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error);
    int cycles;
    // inputs change on the falling edge, away from the sampling edge
    @(negedge core_clk);
    rb_req = 1'b1;
    rb_write = write;
    rb_addr = addr;
    rb_wdata = data;
    @(negedge core_clk);
    rb_req = 1'b0;
    cycles = 1;
    while (!rb_ack) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > 64) begin
        fail($sformatf("no ack for 0x%04h", addr));
        break;
      end
    end
    read_data = rb_rdata;
    error = rb_error;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    access(1'b1, addr, data, unused, error);
    if (error) fail($sformatf("write 0x%04h answered with an error", addr));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    logic error;
    access(1'b0, addr, '0, data, error);
    if (error) fail($sformatf("read 0x%04h answered with an error", addr));
  endtask

  task automatic reg_check(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) fail($sformatf("0x%04h reads 0x%08h, expected 0x%08h", addr, data, expected));
  endtask

  // expected events
  logic [44:0] expected [$];
  int     received = 0;
  logic [7:0] table_entry [2][16];

  initial begin
    for (int s = 0; s < 2; s++)
      for (int q = 0; q < 16; q++) table_entry[s][q] = 8'(16 * q + 8);
  end

  logic checking = 1'b1;

  always @(posedge core_clk) begin
    if (evt_valid) received++;
    if (evt_valid && checking) begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected event coarse %0d code %0d", evt_coarse, evt_code));
      end else begin
        logic [44:0] e;
        e = expected.pop_front();
        if ({evt_source, evt_coarse, evt_code} !== e || evt_fine !== table_entry[e[44]][e[3:0]])
          fail($sformatf("event source %0d coarse %0d code %0d fine %0d, expected %0d %0d %0d %0d",
                         evt_source, evt_coarse, evt_code, evt_fine, e[44], e[43:4], e[3:0],
                         table_entry[e[44]][e[3:0]]));
      end
    end
  end

  // trigger edges; an edge is never closer than 5 ps to a sampling instant
  function automatic real legal_time(input real wanted);
    real offset;
    offset = wanted - STEP * $floor(wanted / STEP);
    if (offset < 5.0) return wanted + 5.0;
    if (offset > STEP - 5.0) return wanted + STEP - offset + 5.0;
    return wanted;
  endfunction

  task automatic pulse(input int source, input real delay, input real width, input logic selected,
                       input logic falling);
    real rise_time, fall_time;
    longint coarse;
    int code;
    #(delay);
    rise_time = legal_time($realtime);
    #(rise_time - $realtime);
    trig_in[source] = 1'b1;
    #(width);
    fall_time = legal_time($realtime);
    #(fall_time - $realtime);
    trig_in[source] = 1'b0;
    if (selected) begin
      expected_of(falling ? fall_time : rise_time, coarse, code);
      expected.push_back({1'(source), 40'(coarse), 4'(code)});
    end
  endtask

  task automatic drain();
    repeat (40) @(posedge core_clk);
    if (expected.size() != 0) fail($sformatf("%0d events missing", expected.size()));
    expected.delete();
  endtask

  logic [31:0] value, edges_before, suppressed_before, declined_before;
  logic        error;
  int          histogram_expected [16];
  int          sum;

  initial begin
    repeat (4) @(posedge cap_clk[0]);
    cap_rst = 1'b0;
    repeat (2) @(posedge core_clk);
    core_rst = 1'b0;
    repeat (8) @(posedge core_clk);
    take_origin();

    // reset values
    reg_check(16'h0010, 32'h0);
    reg_check(16'h0011, 32'h4);
    reg_check(16'h0018, 32'h38281808);
    reg_check(16'h001F, 32'hF8E8D8C8);
    reg_check(16'h0040, 32'h0);

    // rising edges on input 0
    reg_write(16'h0010, 32'h4);
    for (int i = 0; i < 200; i++) pulse(0, 40000.0 + $urandom_range(0, 20000), 2000.0, 1'b1, 1'b0);
    drain();
    if (received != 200) fail($sformatf("%0d of 200 events received", received));
    reg_check(16'h0040, 32'd200);
    reg_check(16'h0041, 32'd0);

    // falling edges on input 1, input 0 toggling at 100 MHz beside it
    reg_write(16'h0010, 32'h7);
    fork
      for (int i = 0; i < 100; i++) pulse(1, 30000.0 + $urandom_range(0, 20000), 3000.0, 1'b1, 1'b1);
      repeat (2000) begin
        #5000.0 trig_in[0] = 1'b1;
        #5000.0 trig_in[0] = 1'b0;
      end
    join
    drain();
    reg_check(16'h0040, 32'd300);

    // calibration table write
    reg_write(16'h001D, 32'h11223344);
    {table_entry[1][7], table_entry[1][6], table_entry[1][5], table_entry[1][4]} = 32'h11223344;
    reg_check(16'h001D, 32'h11223344);
    for (int i = 0; i < 100; i++) pulse(1, 30000.0 + $urandom_range(0, 20000), 3000.0, 1'b1, 1'b1);
    drain();

    // holdoff against a 100 MHz toggle on the selected input
    reg_write(16'h0010, 32'h4);
    reg_write(16'h0011, 32'd7);
    reg_read(16'h0040, edges_before);
    reg_read(16'h0041, suppressed_before);
    reg_read(16'h0042, declined_before);
    received = 0;
    expected.delete();
    checking = 1'b0;
    repeat (1000) begin
      #5000.0 trig_in[0] = 1'b1;
      #5000.0 trig_in[0] = 1'b0;
    end
    repeat (40) @(posedge core_clk);
    reg_read(16'h0040, value);
    value = value - edges_before;
    if (value != 1000) fail($sformatf("%0d of 1000 toggle edges counted", value));
    begin
      logic [31:0] suppressed_now, declined_now;
      reg_read(16'h0041, suppressed_now);
      reg_read(16'h0042, declined_now);
      if (received + (suppressed_now - suppressed_before) + (declined_now - declined_before) != 1000)
        fail($sformatf("accepted %0d + suppressed %0d + declined %0d is not 1000", received,
                       suppressed_now - suppressed_before, declined_now - declined_before));
      if (received < 195 || received > 205)
        fail($sformatf("%0d events through a 7 cycle holdoff", received));
    end
    checking = 1'b1;

    // rise of run: the counters clear, and a read requested in the same core cycle sees the clear
    reg_read(16'h0041, suppressed_before);
    if (suppressed_before == 0) fail("no suppressed edges before the rise of run");
    fork
      begin
        @(negedge core_clk);
        acq_run = 1'b1;
      end
      reg_read(16'h0040, value);
    join
    if (value != 0) fail($sformatf("TRIG_EDGES reads %0d right after the rise of run", value));
    reg_check(16'h0041, 32'h0);
    reg_check(16'h0042, 32'h0);

    // a fall of run leaves them, and a rise while edges arrive clears them once
    reg_write(16'h0011, 32'd4);
    for (int i = 0; i < 10; i++) pulse(0, 30000.0, 2000.0, 1'b1, 1'b0);
    drain();
    @(negedge core_clk);
    acq_run = 1'b0;
    repeat (20) @(posedge core_clk);
    reg_check(16'h0040, 32'd10);
    checking = 1'b0;
    fork
      repeat (400) begin
        #5000.0 trig_in[0] = 1'b1;
        #5000.0 trig_in[0] = 1'b0;
      end
      begin
        real rise_time;
        logic [31:0] later;
        #(1.0e6);
        fork
          begin
            @(negedge core_clk);
            acq_run = 1'b1;
            rise_time = $realtime;
          end
          reg_read(16'h0040, value);
        join
        if (value > 32'(int'(($realtime - rise_time) / 10000.0)) + 6)
          fail($sformatf("TRIG_EDGES reads %0d, %0.0f ns after the rise of run", value,
                         ($realtime - rise_time) / 1000.0));
        reg_read(16'h0040, later);
        if (later < value) fail($sformatf("TRIG_EDGES went from %0d back to %0d", value, later));
      end
    join
    repeat (40) @(posedge core_clk);
    expected.delete();
    checking = 1'b1;
    // the rise comes 100 edges into the train and the clear follows within a core cycle and four
    // capture cycles. the converter takes about ten capture cycles from the pad to the counter, so up
    // to six edges from before the rise are counted after the clear
    reg_read(16'h0040, value);
    if (value > 306 || value < 294)
      fail($sformatf("TRIG_EDGES %0d after a rise of run 300 edges before the end", value));

    // code density histogram at one edge per capture cycle
    reg_write(16'h0010, 32'h0);
    reg_write(16'h0043, 32'h3);
    for (int q = 0; q < 16; q++) histogram_expected[q] = 0;
    #(20000.0);
    begin
      real start_time;
      start_time = $realtime;
      for (int i = 0; i < 4000; i++) begin
        real rise_time;
        longint coarse;
        int code;
        rise_time = legal_time(start_time + i * (PERIOD + 53.0));
        #(rise_time - $realtime);
        trig_in[1] = 1'b1;
        expected_of(rise_time, coarse, code);
        histogram_expected[code]++;
        #(3000.0);
        trig_in[1] = 1'b0;
      end
    end
    #(20000.0);
    reg_write(16'h0043, 32'h0);
    sum = 0;
    for (int q = 0; q < 16; q++) begin
      reg_read(16'h0060 + 16'(q), value);
      sum += value;
      if (value != histogram_expected[q])
        fail($sformatf("HIST_1 code %0d is %0d, expected %0d", q, value, histogram_expected[q]));
    end
    if (sum != 4000) fail($sformatf("histogram total %0d, expected 4000", sum));
    for (int i = 0; i < 50; i++) pulse(1, 20000.0, 3000.0, 1'b0, 1'b0);
    #(20000.0);
    sum = 0;
    for (int q = 0; q < 16; q++) begin
      reg_read(16'h0060 + 16'(q), value);
      sum += value;
    end
    if (sum != 4000) fail($sformatf("histogram counted %0d edges while disabled", sum - 4000));
    reg_read(16'h0050, value);
    if (value != 0) fail("HIST_0 counted edges of input 1");
    reg_write(16'h0043, 32'h2);
    reg_check(16'h0060, 32'h0);
    reg_check(16'h0043, 32'h0);

    // capture reset alone
    cap_rst = 1'b1;
    repeat (4) @(posedge core_clk);
    access(1'b0, 16'h0010, '0, value, error);
    if (!error) fail("access during the capture reset was not refused");
    access(1'b0, 16'h0012, '0, value, error);
    if (error) fail("CAL_ID refused during the capture reset");
    @(posedge cap_clk[0]);
    cap_rst = 1'b0;
    reg_check(16'h0040, 32'h0);
    reg_check(16'h0010, 32'h0);
    reg_check(16'h0011, 32'h4);
    reg_check(16'h001D, 32'h11223344);

    if (errors == 0) $display("PASS tb_trigger");
    else $display("FAIL tb_trigger, %0d errors", errors);
    $finish;
  end

  initial begin
    #(1.0e9);
    $display("FAIL tb_trigger, time-out");
    $finish;
  end

endmodule
