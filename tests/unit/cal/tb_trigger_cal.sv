`timescale 1ps/1fs

module tb_trigger_cal;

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
  logic [7:0]  evt_fine, evt_gen, cal_next_gen;
  logic [3:0]  evt_code;
  logic [15:0] cal_id;
  logic        acq_open = 1'b0, acq_running = 1'b0, acq_run = 1'b0;
  logic        rb_req = 1'b0, rb_write = 1'b0, rb_replay = 1'b0;
  logic [15:0] rb_addr = '0;
  logic [31:0] rb_wdata = '0;
  logic        rb_ack, rb_error;
  logic [31:0] rb_rdata;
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

  // pll b group phase, measured as on the board, which a case may replace
  logic [3:0] group_phase, measured_phase;
  logic       group_phase_valid;
  logic       phase_override = 1'b0;

  ets_group_phase group_phase_unit (
    .cap_clk(cap_clk), .cap_rst(cap_rst), .group_lock(1'b1),
    .group_phase(measured_phase), .group_phase_valid(group_phase_valid)
  );

  assign group_phase = phase_override ? 4'd5 : measured_phase;

  ets_trigger dut (.*);

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $realtime, message);
  endtask

  real    last_rise, origin_time;
  longint origin_cycle;

  always @(posedge cap_clk[0]) last_rise = $realtime;

  task automatic take_origin();
    @(negedge cap_clk[0]);
    origin_time  = last_rise;
    origin_cycle = longint'(cap_time);
  endtask

  function automatic int code_of(input real edge_time);
    longint n;
    n = longint'($floor((edge_time - origin_time) / PERIOD));
    return int'($floor((edge_time - origin_time - real'(n) * PERIOD) / STEP));
  endfunction

  function automatic real legal_time(input real wanted);
    real offset;
    offset = wanted - STEP * $floor(wanted / STEP);
    if (offset < 5.0) return wanted + 5.0;
    if (offset > STEP - 5.0) return wanted + STEP - offset + 5.0;
    return wanted;
  endfunction

  // register port, with the replay flag of the register bus
  task automatic access(input logic write, input logic replay, input logic [15:0] addr, input logic [31:0] data,
                        output logic [31:0] read_data);
    int cycles;
    @(negedge core_clk);
    rb_req = 1'b1;
    rb_write = write;
    rb_replay = replay;
    rb_addr = addr;
    rb_wdata = data;
    @(negedge core_clk);
    rb_req = 1'b0;
    rb_replay = 1'b0;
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
    if (rb_error) fail($sformatf("0x%04h answered with an error", addr));
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data, input logic replay);
    logic [31:0] unused;
    access(1'b1, replay, addr, data, unused);
  endtask

  task automatic reg_check(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    access(1'b0, 1'b0, addr, '0, data);
    if (data !== expected) fail($sformatf("0x%04h reads 0x%08h, expected 0x%08h", addr, data, expected));
  endtask

  // edges at one per capture cycle and a little, so every code is visited
  int h_expected [16];
  int a_expected [16];

  task automatic edges(input int source, input int count, input int counted);
    real start_time, rise_time;
    int code;
    start_time = $realtime;
    for (int i = 0; i < count; i++) begin
      rise_time = legal_time(start_time + i * (PERIOD + 53.0));
      #(rise_time - $realtime);
      trig_in[source] = 1'b1;
      code = code_of(rise_time);
      if (i < counted) h_expected[code]++;
      if (i < counted / 2) a_expected[code]++;
      #(3000.0);
      trig_in[source] = 1'b0;
    end
  endtask

  // pulses faster than the capture clock, two rises in most words
  task automatic fast_train(input int source, input int count, input real high, input real low);
    for (int i = 0; i < count; i++) begin
      trig_in[source] = 1'b1;
      #(high);
      trig_in[source] = 1'b0;
      #(low);
    end
  endtask

  // one round on input 0 at k 8, requested and finished by the given stimulus
  task automatic start_round_0();
    round_k[0] = 5'd8;
    round_mode = 1'b1;
    #(20000.0);
    round_request[0] = 1'b1;
    #(20000.0);
  endtask

  task automatic end_round_0(input logic spoiled, input logic rule, input string what);
    #(20000.0);
    if (!round_done[0]) fail($sformatf("%s: round not done", what));
    else if (round_spoiled[0] !== spoiled || round_rule[0] !== rule)
      fail($sformatf("%s: spoiled %b rule %b, expected %b %b", what, round_spoiled[0], round_rule[0], spoiled, rule));
    round_request[0] = 1'b0;
    #(20000.0);
  endtask

  task automatic check_phase(input logic [3:0] phase, input logic valid, input string what);
    if (round_phase[0] !== phase || round_phase_valid[0] !== valid)
      fail($sformatf("%s: round m %0d valid %b, expected %0d %b", what, round_phase[0], round_phase_valid[0],
                     phase, valid));
  endtask

  // one event on input 0 at a chosen code
  logic [7:0] seen_fine, seen_gen;
  logic [3:0] seen_code;
  int         seen_events = 0;

  always @(posedge core_clk) begin
    if (evt_valid) begin
      seen_events++;
      seen_fine = evt_fine;
      seen_gen  = evt_gen;
      seen_code = evt_code;
    end
  end

  task automatic event_at(input int code, input logic [7:0] fine, input logic [7:0] generation, input string what);
    real rise_time;
    int  count_before;
    count_before = seen_events;
    #(50000.0);
    rise_time = origin_time + PERIOD * $ceil(($realtime - origin_time) / PERIOD) + STEP * code + STEP / 2;
    #(rise_time - $realtime);
    trig_in[0] = 1'b1;
    #(3000.0);
    trig_in[0] = 1'b0;
    #(200000.0);
    if (seen_events != count_before + 1) fail($sformatf("%s: %0d events", what, seen_events - count_before));
    else if (seen_code != 4'(code) || seen_fine != fine || seen_gen != generation)
      fail($sformatf("%s: code %0d fine %0d generation %0d, expected %0d %0d %0d", what, seen_code, seen_fine,
                     seen_gen, code, fine, generation));
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic open_buffer();
    @(negedge core_clk);
    acq_open = 1'b1;
    @(negedge core_clk);
    acq_open = 1'b0;
  endtask

  function automatic logic [127:0] table_of(input int base);
    logic [127:0] words;
    for (int q = 0; q < 16; q++) words[8*q +: 8] = 8'(base + 3 * q);
    return words;
  endfunction

  logic [127:0] table_a, table_b, table_c;
  logic [31:0]  value;

  initial begin
    repeat (4) @(posedge cap_clk[0]);
    cap_rst = 1'b0;
    repeat (2) @(posedge core_clk);
    core_rst = 1'b0;
    repeat (8) @(posedge core_clk);
    take_origin();

    // the converters report no hit before the group phase is in force
    wait (group_phase_valid === 1'b1);

    // round on input 1 at k 8: exactly 256 edges counted, the first 128 as the first half
    for (int q = 0; q < 16; q++) begin
      h_expected[q] = 0;
      a_expected[q] = 0;
    end
    round_k[1] = 5'd8;
    round_mode = 1'b1;
    #(20000.0);
    round_request[1] = 1'b1;
    #(20000.0);
    edges(1, 300, 256);
    #(20000.0);
    if (round_done != 2'b10) fail($sformatf("round done %b after 300 edges, expected 10", round_done));
    round_input = 1'b1;
    value = 0;
    for (int q = 0; q < 16; q++) begin
      round_index = 4'(q);
      #(1000.0);
      value += round_h;
      if (round_h != 21'(h_expected[q]) || round_a != 20'(a_expected[q]))
        fail($sformatf("round code %0d: h %0d a %0d, expected %0d %0d", q, round_h, round_a, h_expected[q],
                       a_expected[q]));
    end
    if (value != 256) fail($sformatf("round total %0d", value));
    reg_check(16'h0063, 32'(h_expected[3]));
    round_request[1] = 1'b0;
    #(20000.0);
    if (round_done != 2'b00) fail("round done kept after the request fell");
    $display("case round done");

    // a host HIST_CONTROL write spoils the round at once, a replayed one does not
    round_request[1] = 1'b1;
    #(20000.0);
    edges(1, 100, 0);
    reg_write(16'h0043, 32'h1, 1'b0);
    edges(1, 200, 0);
    #(20000.0);
    if (round_done[1]) fail("round finished after a host HIST_CONTROL write");
    round_request[1] = 1'b0;
    #(20000.0);
    round_request[1] = 1'b1;
    #(20000.0);
    edges(1, 100, 0);
    reg_write(16'h0043, 32'h1, 1'b1);
    edges(1, 200, 0);
    #(20000.0);
    if (!round_done[1]) fail("a replayed HIST_CONTROL write spoilt the round");
    round_request[1] = 1'b0;
    round_mode = 1'b0;
    $display("case round spoil done");

    // the full rule is in force at the nominal group phase, and two rises in a word spoil the round
    if (group_phase !== 4'd4) fail($sformatf("group phase %0d with ideal clocks, expected 4", group_phase));
    start_round_0();
    fast_train(0, 700, 1000.0, 2000.0);
    end_round_0(1'b1, 1'b1, "fast trigger, full rule");
    start_round_0();
    edges(0, 300, 0);
    end_round_0(1'b0, 1'b1, "round after a spoiled one");
    start_round_0();
    edges(0, 300, 0);
    fast_train(0, 300, 1000.0, 2000.0);
    end_round_0(1'b0, 1'b1, "fast trigger after the total was full");

    // a change of rule and m in the round spoils it. m = 5 keeps the tap of m = 4, so only those move.
    start_round_0();
    edges(0, 100, 0);
    phase_override = 1'b1;
    edges(0, 200, 0);
    end_round_0(1'b1, 1'b1, "rule changed in the round");

    // the pll a rule judges its own steps
    start_round_0();
    edges(0, 300, 0);
    end_round_0(1'b0, 1'b0, "pll a rule");
    start_round_0();
    fast_train(0, 700, 1500.0, 1600.0);
    end_round_0(1'b1, 1'b0, "fast trigger, pll a rule");
    phase_override = 1'b0;
    #(20000.0);
    start_round_0();
    edges(0, 300, 0);
    end_round_0(1'b0, 1'b1, "full rule again");

    // host histograms are never spoiled
    round_mode = 1'b0;
    #(20000.0);
    fast_train(0, 300, 1000.0, 2000.0);
    #(20000.0);
    if (round_spoiled[0] !== 1'b0) fail("a host histogram changed the spoil flag");
    $display("case spoiled rounds done");

    // the full rule needs a valid reference equal to m, and a round latches m beside the rule
    reference_valid = 1'b0;
    #(100000.0);
    if (histogram_rule !== 1'b0) fail("full rule in force without a reference");
    start_round_0();
    edges(0, 300, 0);
    end_round_0(1'b0, 1'b0, "no reference");
    check_phase(4'd4, 1'b1, "no reference");

    start_round_0();
    edges(0, 100, 0);
    reference_valid = 1'b1;
    edges(0, 200, 0);
    end_round_0(1'b1, 1'b0, "reference set in the round");
    if (histogram_rule !== 1'b1) fail("full rule not in force at the reference");

    // m moves in a round under the pll a rule, which alone spoils it
    reference_code = 4'd9;
    #(100000.0);
    if (histogram_rule !== 1'b0) fail("full rule in force at m 4 with the reference 9");
    start_round_0();
    edges(0, 100, 0);
    phase_override = 1'b1;
    edges(0, 200, 0);
    end_round_0(1'b1, 1'b0, "m changed under the pll a rule");
    check_phase(4'd4, 1'b1, "m changed under the pll a rule");

    reference_code = 4'd5;
    #(100000.0);
    if (histogram_rule !== 1'b1) fail("full rule not in force at m 5 with the reference 5");
    start_round_0();
    edges(0, 300, 0);
    end_round_0(1'b0, 1'b1, "reference 5");
    check_phase(4'd5, 1'b1, "reference 5");

    start_round_0();
    edges(0, 100, 0);
    reference_code = 4'd4;
    edges(0, 200, 0);
    end_round_0(1'b1, 1'b1, "reference moved in the round");
    phase_override = 1'b0;
    #(100000.0);
    if (histogram_rule !== 1'b1) fail("full rule not in force at m 4 with the reference 4");
    $display("case reference done");

    // tables on core_clk, read and written by the host, looked up after the event fifo
    reg_write(16'h0010, 32'h4, 1'b0);
    reg_check(16'h0018, 32'h38281808);
    reg_write(16'h0019, 32'h44332211, 1'b0);
    reg_check(16'h0019, 32'h44332211);
    event_at(5, 8'h22, 8'd0, "host table");
    event_at(12, 8'hC8, 8'd0, "nominal entry");

    // shadow armed, loaded at the next buffer opening
    table_a = table_of(1);
    table_b = table_of(100);
    table_c = table_of(10);
    acq_running = 1'b1;
    shadow_tables = {table_b, table_a};
    shadow_mask = 2'b01;
    shadow_generation = 8'd5;
    shadow_at_once = 1'b0;
    #(20000.0);
    shadow_request = 1'b1;
    core_cycles(6);
    if (cal_next_gen != 8'd5) fail($sformatf("cal_next_gen %0d while armed, expected 5", cal_next_gen));
    if (shadow_ack) fail("shadow loaded count_before the buffer opened");
    event_at(5, 8'h22, 8'd0, "armed, not loaded");
    open_buffer();
    core_cycles(2);
    if (!shadow_ack || !shadow_loaded) fail("shadow not loaded at the buffer opening");
    event_at(5, table_a[40 +: 8], 8'd5, "loaded table");
    reg_check(16'h001C, 32'h38281808);
    shadow_request = 1'b0;
    core_cycles(6);
    if (shadow_ack) fail("answer kept after the request fell");
    $display("case shadow at a buffer opening done");

    // a host table write cancels an armed shadow, a replayed one does not
    shadow_generation = 8'd6;
    shadow_tables = {table_b, table_of(50)};
    #(20000.0);
    shadow_request = 1'b1;
    core_cycles(6);
    reg_write(16'h001A, 32'h0000_0000, 1'b0);
    core_cycles(2);
    if (!shadow_ack || shadow_loaded) fail("host table write did not cancel the shadow");
    if (cal_next_gen != 8'd5) fail($sformatf("cal_next_gen %0d after the cancel, expected 5", cal_next_gen));
    shadow_request = 1'b0;
    core_cycles(6);
    shadow_generation = 8'd7;
    shadow_mask = 2'b10;
    #(20000.0);
    shadow_request = 1'b1;
    core_cycles(6);
    reg_write(16'h001F, 32'h1234_5678, 1'b1);
    core_cycles(2);
    if (shadow_ack) fail("replayed table write cancelled the shadow");
    open_buffer();
    core_cycles(2);
    if (!shadow_ack || !shadow_loaded) fail("shadow not loaded after a replayed write");
    reg_check(16'h001F, table_b[127:96]);
    reg_check(16'h001A, 32'h0000_0000);
    shadow_request = 1'b0;
    core_cycles(6);
    $display("case cancel done");

    // a host write in the cycle of the load lands after it
    shadow_generation = 8'd8;
    shadow_mask = 2'b11;
    shadow_tables = {table_of(200), table_c};
    #(20000.0);
    shadow_request = 1'b1;
    core_cycles(6);
    @(negedge core_clk);
    rb_req = 1'b1;
    rb_write = 1'b1;
    rb_addr = 16'h0018;
    rb_wdata = 32'hAABB_CCDD;
    acq_open = 1'b1;
    @(negedge core_clk);
    rb_req = 1'b0;
    acq_open = 1'b0;
    core_cycles(4);
    if (!shadow_loaded) fail("same-cycle write cancelled the load");
    reg_check(16'h0018, 32'hAABB_CCDD);
    reg_check(16'h0019, table_c[63:32]);
    shadow_request = 1'b0;
    core_cycles(6);

    // at once while running, and at once while not running
    shadow_generation = 8'd9;
    shadow_at_once = 1'b1;
    #(20000.0);
    shadow_request = 1'b1;
    core_cycles(6);
    if (!shadow_loaded || !shadow_ack) fail("at once shadow waited");
    shadow_request = 1'b0;
    core_cycles(6);
    shadow_generation = 8'd10;
    shadow_at_once = 1'b0;
    acq_running = 1'b0;
    #(20000.0);
    shadow_request = 1'b1;
    core_cycles(6);
    if (!shadow_loaded || !shadow_ack) fail("shadow waited while acquisition was not running");
    shadow_request = 1'b0;
    event_at(2, table_c[23:16], 8'd10, "generation 10");
    $display("case load timing done");

    // capture reset keeps the tables, core reset restores them and generation 0
    cap_rst = 1'b1;
    repeat (4) @(posedge cap_clk[0]);
    cap_rst = 1'b0;
    reg_check(16'h0019, table_c[63:32]);
    core_rst = 1'b1;
    core_cycles(3);
    core_rst = 1'b0;
    core_cycles(3);
    reg_check(16'h0019, 32'h78685848);
    if (cal_next_gen != 8'd0) fail("generation not cleared by the core reset");

    // a core reset that meets an armed shadow: the offer still stands and is loaded afterwards
    acq_running = 1'b1;
    shadow_generation = 8'd11;
    shadow_mask = 2'b01;
    #(20000.0);
    shadow_request = 1'b1;
    core_cycles(6);
    if (cal_next_gen != 8'd11 || shadow_ack) fail("shadow not armed before the core reset");
    core_rst = 1'b1;
    core_cycles(3);
    core_rst = 1'b0;
    acq_running = 1'b0;
    core_cycles(6);
    if (!shadow_ack || !shadow_loaded || cal_next_gen != 8'd11) fail("shadow not loaded after the core reset");
    reg_check(16'h0019, table_c[63:32]);
    shadow_request = 1'b0;
    core_cycles(6);
    $display("case resets done");

    if (errors == 0) $display("PASS trigger calibration paths");
    else             $display("FAIL trigger calibration paths, %0d errors", errors);
    $finish;
  end

  initial begin
    #(1.0e9);
    $display("FAIL time-out");
    $finish;
  end

endmodule
