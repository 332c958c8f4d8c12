`timescale 1ps/1fs

module tb_cal_path;

  localparam real PERIOD = 6250.0;
  localparam real STEP   = PERIOD / 16.0;

  // clocks: capture phases, core_clk and ref_clk, all unrelated
  logic base_clk = 1'b0;
  logic core_clk = 1'b0;
  logic ref_clk = 1'b0;
  logic [7:0] cap_clk;

  always #(PERIOD / 2.0) base_clk = !base_clk;

  for (genvar j = 0; j < 8; j++) begin : phase
    assign #(STEP * j) cap_clk[j] = base_clk;
  end

  initial begin
    #1234.5;
    forever #6250.0 core_clk = !core_clk;
  end

  initial begin
    #777.0;
    forever #20000.0 ref_clk = !ref_clk;
  end

  // trigger unit
  logic        cap_rst = 1'b1, core_rst = 1'b1, ref_rst = 1'b1;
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
  logic              round_mode, round_input;
  logic [1:0]        round_request, round_done, round_spoiled, round_rule, round_phase_valid;
  logic [1:0][3:0]   round_phase;
  logic [3:0]        reference_code;
  logic              reference_valid, histogram_rule;
  logic [1:0][4:0]   round_k;
  logic [3:0]        round_index;
  logic [20:0]       round_h;
  logic [19:0]       round_a;
  logic              shadow_request, shadow_at_once, shadow_ack, shadow_loaded;
  logic [1:0]        shadow_mask;
  logic [7:0]        shadow_generation;
  logic [1:0][127:0] shadow_tables;

  // pll b group phase, measured as on the board
  logic [3:0] group_phase;
  logic       group_phase_valid;

  ets_group_phase group_phase_unit (
    .cap_clk(cap_clk), .cap_rst(cap_rst), .group_lock(1'b1),
    .group_phase(group_phase), .group_phase_valid(group_phase_valid)
  );

  ets_trigger trigger (.*);

  // engine, with the health unit reduced to its levels
  logic             host_write_valid = 1'b0;
  logic [15:0]      host_write_addr = '0;
  logic [31:0]      host_write_data = '0;
  logic [7:0]       trim_index = 8'd42;
  logic             acq_up = 1'b0;
  logic             restore_window = 1'b0;
  logic             cal_restore_busy, cal_trim_valid;
  logic [7:0]       cal_trim_value;
  logic [5:0][31:0] cal_regs;
  logic             cal_hold;
  logic             acq_held = 1'b0;
  logic             writer_idle = 1'b1;

  ets_cal_engine #(.CAL_K_MIN(8)) engine (.*);

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $realtime, message);
  endtask

  task automatic host_write(input logic [15:0] addr, input logic [31:0] data);
    @(negedge ref_clk);
    host_write_valid = 1'b1;
    host_write_addr  = addr;
    host_write_data  = data;
    @(negedge ref_clk);
    host_write_valid = 1'b0;
  endtask

  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] data);
    int cycles;
    @(negedge core_clk);
    rb_req = 1'b1;
    rb_write = write;
    rb_addr = addr;
    rb_wdata = wdata;
    @(negedge core_clk);
    rb_req = 1'b0;
    cycles = 1;
    while (!rb_ack && cycles < 64) begin
      @(negedge core_clk);
      cycles++;
    end
    if (!rb_ack || rb_error) fail($sformatf("access to 0x%04h failed", addr));
    data = rb_rdata;
  endtask

  // the frozen round of input 0, taken when it is announced, gives the expected table
  logic [127:0] expected_table;
  int           rounds_frozen = 0;

  always @(posedge round_done[0]) begin
    int below, count;
    below = 0;
    for (int q = 0; q < 16; q++) begin
      count = int'(trigger.histogram_unit[0].histogram[q]);
      expected_table[8*q +: 8] = 8'((2 * below + count + 1) >> 1 > 255 ? 255 : (2 * below + count + 1) >> 1);
      below += count;
    end
    if (below != 256) fail($sformatf("frozen round holds %0d edges", below));
    rounds_frozen++;
  end

  // events
  logic [7:0] last_fine, last_gen;
  logic [3:0] last_code;
  int         events = 0;

  always @(posedge core_clk) begin
    if (evt_valid) begin
      events++;
      last_fine = evt_fine;
      last_gen  = evt_gen;
      last_code = evt_code;
    end
  end

  // edges at the centre of chosen codes: 16 codes in turn, with one code 7 taken as code 3 in every
  // 256 edges, so any 256 in a row hold 17 of code 3, 15 of code 7 and 16 of the others
  real    last_rise, origin_time;

  always @(posedge cap_clk[0]) last_rise = $realtime;

  task automatic edges(input int count);
    real rise_time;
    longint base;
    int code;
    base = longint'($ceil(($realtime - origin_time) / PERIOD)) + 2;
    for (int i = 0; i < count; i++) begin
      code = i % 16;
      if (i % 256 < 16 && code == 7) code = 3;
      rise_time = origin_time + PERIOD * real'(base + 3 * i) + STEP * code + STEP / 2.0;
      #(rise_time - $realtime);
      trig_in[0] = 1'b1;
      #(3000.0);
      trig_in[0] = 1'b0;
    end
  endtask

  logic [31:0] value;
  int          passed_before, held_before, spoiled_before, limit;

  initial begin
    repeat (4) @(posedge cap_clk[0]);
    cap_rst = 1'b0;
    repeat (2) @(posedge core_clk);
    core_rst = 1'b0;
    repeat (20) @(posedge ref_clk);
    ref_rst = 1'b0;
    @(negedge cap_clk[0]);
    origin_time = last_rise;

    // k 8 without auto-retrim, so a round of 256 edges either loads a table or is only counted. k is
    // taken when a round is requested, so it is written before acquisition is up.
    host_write(16'h0005, 32'h0000_0801);
    acq_up = 1'b1;
    repeat (10) @(posedge ref_clk);
    if (round_request != 2'b11) fail($sformatf("round requests %b, expected 11", round_request));
    passed_before = int'(cal_regs[2][15:0]);

    edges(300);
    limit = 0;
    while (int'(cal_regs[2][15:0]) == passed_before && limit < 2000) begin
      @(posedge ref_clk);
      limit++;
    end
    if (rounds_frozen == 0) fail("no round was frozen");
    if (int'(cal_regs[2][15:0]) != passed_before + 1)
      fail($sformatf("rounds passed %0d, held %0d", cal_regs[2][15:0], cal_regs[2][31:16]));
    repeat (200) @(posedge ref_clk);

    // the engine's table is loaded at once, since acquisition is not running
    if (cal_next_gen != 8'd1) fail($sformatf("generation %0d after the load, expected 1", cal_next_gen));
    if (cal_regs[1][15:8] != 8'd1) fail($sformatf("engine generation %0d, expected 1", cal_regs[1][15:8]));

    // with no reference the round ran under the pll a rule, and its m of 4 became the reference
    if (cal_regs[5] != 32'h0000_0014 || cal_regs[4][16] || cal_regs[4][23:20] != 4'd4 || !histogram_rule)
      fail($sformatf("CAL_REFERENCE %h CAL_SPOILED %h rule %b after the first table", cal_regs[5], cal_regs[4],
                     histogram_rule));
    for (int w = 0; w < 4; w++) begin
      access(1'b0, 16'h0018 + 16'(w), '0, value);
      if (value !== expected_table[32*w +: 32])
        fail($sformatf("CAL_TABLE_0 word %0d is %h, expected %h", w, value, expected_table[32*w +: 32]));
    end

    // events are timed by the new table and carry its generation
    access(1'b1, 16'h0010, 32'h4, value);
    #(100000.0);
    trig_in[0] = 1'b1;
    #(3000.0);
    trig_in[0] = 1'b0;
    #(200000.0);
    if (events != 1) fail($sformatf("%0d events", events));
    else if (last_gen != 8'd1 || last_fine != expected_table[8*last_code +: 8])
      fail($sformatf("event code %0d fine %0d generation %0d", last_code, last_fine, last_gen));

    if (expected_table[127:0] == {8'd248, 8'd232, 8'd216, 8'd200, 8'd184, 8'd168, 8'd152, 8'd136,
                                  8'd120, 8'd104, 8'd88, 8'd72, 8'd56, 8'd40, 8'd24, 8'd8})
      fail("the round gave the nominal table, so the load is not seen");

    // a trigger faster than the capture clock spoils the round, which gives no decision, and the
    // next round starts and passes
    passed_before  = int'(cal_regs[2][15:0]);
    held_before    = int'(cal_regs[2][31:16]);
    spoiled_before = int'(cal_regs[4][15:0]);
    while (!round_done[0]) begin
      trig_in[0] = 1'b1;
      #(1000.0);
      trig_in[0] = 1'b0;
      #(2000.0);
    end
    limit = 0;
    while (int'(cal_regs[4][15:0]) == spoiled_before && limit < 2000) begin
      @(posedge ref_clk);
      limit++;
    end
    repeat (200) @(posedge ref_clk);
    if (int'(cal_regs[4][15:0]) != spoiled_before + 1 || !cal_regs[4][16])
      fail($sformatf("CAL_SPOILED %h after a fast trigger, %0d spoiled before", cal_regs[4], spoiled_before));
    if (int'(cal_regs[2][15:0]) != passed_before || int'(cal_regs[2][31:16]) != held_before)
      fail("the spoiled round was counted as passed or held");
    if (cal_next_gen != 8'd1) fail($sformatf("generation %0d after a spoiled round, expected 1", cal_next_gen));
    edges(300);
    limit = 0;
    while (int'(cal_regs[2][15:0]) == passed_before && limit < 2000) begin
      @(posedge ref_clk);
      limit++;
    end
    if (int'(cal_regs[2][15:0]) != passed_before + 1 || int'(cal_regs[4][15:0]) != spoiled_before + 1)
      fail($sformatf("round after the spoiled one: %0d passed, %0d spoiled", int'(cal_regs[2][15:0]) - passed_before,
                     int'(cal_regs[4][15:0]) - spoiled_before));

    if (errors == 0) $display("PASS calibration path");
    else             $display("FAIL calibration path, %0d errors", errors);
    $finish;
  end

  initial begin
    #(2.0e9);
    $display("FAIL time-out");
    $finish;
  end

endmodule
