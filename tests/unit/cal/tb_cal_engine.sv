`timescale 1ns/1ps

module tb_cal_engine;

  localparam int K_MIN = 8;

  // clocks
  logic ref_clk = 1'b0;
  logic core_clk = 1'b0;

  always #20.0 ref_clk = !ref_clk;

  initial begin
    #3.3;
    forever #6.25 core_clk = !core_clk;
  end

  // design
  logic             ref_rst = 1'b1;
  logic             host_write_valid = 1'b0;
  logic [15:0]      host_write_addr = '0;
  logic [31:0]      host_write_data = '0;
  logic [7:0]       trim_index = '0;
  logic             acq_up = 1'b0;
  logic             restore_window = 1'b0;
  logic             cal_restore_busy, cal_trim_valid;
  logic [7:0]       cal_trim_value;
  logic [5:0][31:0] cal_regs;
  logic             round_mode, round_input;
  logic [1:0]       round_request;
  logic [1:0][4:0]  round_k;
  logic [3:0]       round_index;
  logic [1:0]       round_done = '0;
  logic [1:0]       round_spoiled = '0, round_rule = '0;
  logic [1:0][3:0]  round_phase = '0;
  logic [1:0]       round_phase_valid = '0;
  logic [3:0]       reference_code;
  logic             reference_valid;
  logic [20:0]      round_h;
  logic [19:0]      round_a;
  logic             shadow_request, shadow_at_once;
  logic [1:0]       shadow_mask;
  logic [7:0]       shadow_generation;
  logic [1:0][127:0] shadow_tables;
  logic             shadow_ack = 1'b0, shadow_loaded = 1'b0;
  logic             cal_hold;
  logic             acq_held = 1'b0;
  logic             writer_idle = 1'b1;

  ets_cal_engine #(.CAL_K_MIN(K_MIN)) dut (.*);

  typedef logic [15:0][31:0] counts_t;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $realtime, message);
  endtask

  // register fields
  function automatic int state_of();      return int'(cal_regs[1][2:0]);   endfunction
  function automatic int generation_of(); return int'(cal_regs[1][15:8]);  endfunction
  function automatic int delta_of();      return int'($signed(cal_regs[1][31:16])); endfunction
  function automatic int passed_of();     return int'(cal_regs[2][15:0]);  endfunction
  function automatic int held_of();       return int'(cal_regs[2][31:16]); endfunction
  function automatic int requested_of();  return int'(cal_regs[3][7:0]);   endfunction
  function automatic int applied_of();    return int'(cal_regs[3][15:8]);  endfunction
  function automatic int dropped_of();    return int'(cal_regs[3][23:16]); endfunction
  function automatic int last_n_of();     return int'(cal_regs[3][31:24]); endfunction
  function automatic int spoiled_of();    return int'(cal_regs[4][15:0]);  endfunction
  function automatic int rule_of();       return int'(cal_regs[4][16]);    endfunction
  function automatic int phase_of();      return int'(cal_regs[4][23:20]); endfunction
  function automatic int reference_of();  return int'(cal_regs[5]);        endfunction

  function automatic int n_of_trim(input logic [7:0] value);
    return (4 * int'(value[5:0]) + 5 * int'(value[7:6])) % 160;
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(posedge ref_clk);
  endtask

  task automatic host_write(input logic [15:0] addr, input logic [31:0] data);
    @(negedge ref_clk);
    host_write_valid = 1'b1;
    host_write_addr  = addr;
    host_write_data  = data;
    @(negedge ref_clk);
    host_write_valid = 1'b0;
  endtask

  // health unit: a retrim sets the target, and acquisition is down while the plls settle
  int   retrim_timer = 0;
  int   trims_seen = 0;
  logic [7:0] last_trim = '0;
  logic loss = 1'b0;

  always @(posedge ref_clk) begin
    if (cal_trim_valid) begin
      trims_seen++;
      last_trim    = cal_trim_value;
      trim_index   <= 8'(n_of_trim(cal_trim_value));
      retrim_timer = 40;
    end else if (retrim_timer > 0) begin
      retrim_timer--;
    end
    acq_up <= !ref_rst && !loss && retrim_timer == 0 && !cal_trim_valid;
  end

  // capture side: frozen rounds given by the test, the request withdrawn ends the round
  int h_count [2][16];
  int a_count [2][16];

  assign round_h = 21'(h_count[round_input][round_index]);
  assign round_a = 20'(a_count[round_input][round_index]);

  always @(negedge round_request[0]) round_done[0] <= #7 1'b0;
  always @(negedge round_request[1]) round_done[1] <= #7 1'b0;

  // the spoil flag, rule and m of the next round announced on each input
  logic [1:0]      next_spoiled = '0, next_rule = '0, next_phase_valid = '0;
  logic [1:0][3:0] next_phase = '0;

  task automatic finish_round(input int i, input counts_t h, input counts_t a);
    for (int q = 0; q < 16; q++) begin
      h_count[i][q] = h[q];
      a_count[i][q] = a[q];
    end
    round_spoiled[i]     = next_spoiled[i];
    round_rule[i]        = next_rule[i];
    round_phase[i]       = next_phase[i];
    round_phase_valid[i] = next_phase_valid[i];
    #3.1 round_done[i] = 1'b1;
  endtask

  // core side: shadow armed at once, loaded at the next swap or at once
  logic       swap_allowed = 1'b1;
  logic       cancel_now = 1'b0;
  logic [1:0][127:0] core_tables;
  logic [7:0] core_generation = '0;
  int         loads = 0;
  logic [1:0] last_mask;
  logic       last_at_once;
  logic       request_core_0 = 1'b0, request_core = 1'b0, armed = 1'b0;

  function automatic logic [127:0] nominal_table();
    logic [127:0] words;
    for (int q = 0; q < 16; q++) words[8*q +: 8] = 8'(16 * q + 8);
    return words;
  endfunction

  initial core_tables = {nominal_table(), nominal_table()};

  always @(posedge core_clk) begin
    request_core_0 <= shadow_request;
    request_core   <= request_core_0;
    if (!request_core) begin
      armed      <= 1'b0;
      shadow_ack <= 1'b0;
    end else if (!armed && !shadow_ack) begin
      armed <= 1'b1;
    end else if (armed && (swap_allowed || shadow_at_once)) begin
      for (int i = 0; i < 2; i++)
        if (shadow_mask[i]) core_tables[i] <= shadow_tables[i];
      core_generation <= shadow_generation;
      last_mask       <= shadow_mask;
      last_at_once    <= shadow_at_once;
      loads++;
      armed         <= 1'b0;
      shadow_ack    <= 1'b1;
      shadow_loaded <= 1'b1;
    end else if (armed && cancel_now) begin
      armed         <= 1'b0;
      shadow_ack    <= 1'b1;
      shadow_loaded <= 1'b0;
    end
  end

  // core hold and ring: the hold takes a while to be in force
  logic hold_blocked = 1'b0;
  int   hold_count = 0;

  always @(posedge core_clk) begin
    if (!cal_hold) hold_count <= 0;
    else if (!hold_blocked) hold_count <= hold_count + 1;
    acq_held <= cal_hold && hold_count > 30;
  end

  // round tasks
  task automatic make_round(input int k, input int shift_3, input int shift_11, output counts_t h,
                            output counts_t a);
    // shift counts from code 7 to 3 and from 15 to 11, which moves D by twice each
    for (int q = 0; q < 16; q++) h[q] = (1 << k) / 16;
    h[3]  += shift_3;
    h[7]  -= shift_3;
    h[11] += shift_11;
    h[15] -= shift_11;
    for (int q = 0; q < 16; q++) a[q] = h[q] / 2;
    for (int q = 0; q < 16; q++) if (h[q] % 2 == 1 && q % 2 == 0) a[q] += 1;
  endtask

  task automatic restart_rounds();
    @(negedge ref_clk);
    loss = 1'b1;
    cycles(4);
    @(negedge ref_clk);
    loss = 1'b0;
  endtask

  task automatic wait_request(input int i);
    int limit;
    limit = 0;
    while (!(round_request[i] && !round_done[i]) && limit < 2000) begin
      @(posedge ref_clk);
      limit++;
    end
    if (limit == 2000) fail($sformatf("no round request on input %0d", i));
    cycles(2);
  endtask

  task automatic wait_verdict(input int passed_before, input int held_before, input int spoiled_before,
                              output logic seen);
    int limit;
    limit = 0;
    seen = 1'b0;
    while (limit < 400) begin
      @(posedge ref_clk);
      if (passed_of() != passed_before || held_of() != held_before || spoiled_of() != spoiled_before) begin
        seen = 1'b1;
        break;
      end
      limit++;
    end
  endtask

  task automatic wait_idle_sender();
    int limit;
    limit = 0;
    while ((shadow_request || shadow_ack) && limit < 2000) begin
      @(posedge ref_clk);
      limit++;
    end
    if (limit == 2000) fail("shadow hand-off did not end");
    cycles(3);
  endtask

  // one round through the engine, returns once the verdict is counted
  task automatic play_round(input int i, input counts_t h, input counts_t a, output logic seen);
    int passed_before, held_before, spoiled_before;
    wait_request(i);
    passed_before  = passed_of();
    held_before    = held_of();
    spoiled_before = spoiled_of();
    finish_round(i, h, a);
    wait_verdict(passed_before, held_before, spoiled_before, seen);
    if (!seen) fail($sformatf("round on input %0d gave no verdict", i));
  endtask

  // retrim protocol as the core, ring and health unit play it
  task automatic expect_retrim(input int target, input string what);
    int limit, trims_before;
    trims_before = trims_seen;
    limit = 0;
    while (!cal_hold && limit < 100) begin
      @(posedge ref_clk);
      limit++;
    end
    if (!cal_hold) begin
      fail($sformatf("%s: cal_hold did not rise", what));
      return;
    end
    if (state_of() != 4) fail($sformatf("%s: state %0d during the retrim, expected 4", what, state_of()));
    limit = 0;
    while (trims_seen == trims_before && limit < 2000) begin
      @(posedge ref_clk);
      limit++;
    end
    if (trims_seen == trims_before) begin
      fail($sformatf("%s: no trim pulse", what));
      return;
    end
    if (n_of_trim(last_trim) != target)
      fail($sformatf("%s: retrim to n %0d, expected %0d", what, n_of_trim(last_trim), target));
    if (last_trim[5:0] > 6'd39) fail($sformatf("%s: TRIM_C %0d out of range", what, last_trim[5:0]));
    cycles(2);
    if (cal_hold) fail($sformatf("%s: cal_hold still high after the trim pulse", what));
  endtask

  // vectors, one round per line
  task automatic run_vectors(input string path);
    int file, count, k, n, verdict, delta, steps, line, i, value, rule, spoiled_before;
    int phase, phase_valid, reference, reference_valid;
    counts_t h;
    counts_t a;
    int table_expected [16];
    int requested_before, generation_before, loads_before, passed_before, held_before, delta_before;
    logic seen;
    logic [127:0] expected_table;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line = 0;
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %d", k, n);
      if (count != 2) break;
      for (int q = 0; q < 16; q++) begin
        count += $fscanf(file, "%d", value);
        h[q] = value;
      end
      for (int q = 0; q < 16; q++) begin
        count += $fscanf(file, "%d", value);
        a[q] = value;
      end
      count += $fscanf(file, "%d %d %d", verdict, delta, steps);
      for (int q = 0; q < 16; q++) count += $fscanf(file, "%d", table_expected[q]);
      count += $fscanf(file, "%d %d %d %d %d", rule, phase, phase_valid, reference, reference_valid);
      if (count != 58) begin
        fail($sformatf("%s line %0d has %0d fields, 58 expected", path, line + 1, count));
        break;
      end
      line++;
      i = line % 2;

      host_write(16'h0005, {19'd0, 5'(k), 8'h01});
      trim_index = 8'(n);
      restart_rounds();
      wait_idle_sender();
      requested_before    = requested_of();
      generation_before   = generation_of();
      loads_before        = loads;
      passed_before       = passed_of();
      held_before         = held_of();
      delta_before        = delta_of();
      spoiled_before      = spoiled_of();
      next_spoiled[i]     = verdict == 5;
      next_rule[i]        = 1'(rule);
      next_phase[i]       = 4'(phase);
      next_phase_valid[i] = 1'(phase_valid);
      play_round(i, h, a, seen);
      next_spoiled[i]   = 1'b0;
      if (!seen) continue;
      cycles(4);

      // verdicts 0 and 4 count as held, 4 with its delta, and 5 as spoiled alone
      if (rule_of() != rule)
        fail($sformatf("vector %0d: CAL_SPOILED[16] %0d, expected rule %0d", line, rule_of(), rule));
      if (phase_of() != phase)
        fail($sformatf("vector %0d: CAL_SPOILED[23:20] %0d, expected m %0d", line, phase_of(), phase));
      if (spoiled_of() != spoiled_before + (verdict == 5 ? 1 : 0))
        fail($sformatf("vector %0d: %0d rounds spoiled, %0d before, verdict %0d", line, spoiled_of(),
                       spoiled_before, verdict));
      if (verdict == 5) begin
        if (held_of() != held_before || passed_of() != passed_before)
          fail($sformatf("vector %0d: a spoiled round was counted as passed or held", line));
      end else if (verdict == 0 || verdict == 4) begin
        if (held_of() != held_before + 1 || passed_of() != passed_before)
          fail($sformatf("vector %0d: not counted as held", line));
      end else if (passed_of() != passed_before + 1 || held_of() != held_before) begin
        fail($sformatf("vector %0d: not counted as passed", line));
      end
      if (verdict != 0 && verdict != 5 && delta_of() != delta)
        fail($sformatf("vector %0d: delta %0d, expected %0d", line, delta_of(), delta));
      if ((verdict == 0 || verdict == 5) && delta_of() != delta_before)
        fail($sformatf("vector %0d: a held or spoiled round changed the delta to %0d", line, delta_of()));
      if (verdict == 2) begin
        // the count saturates at 255, the requested n still shows the request
        if (requested_of() != (requested_before == 255 ? 255 : requested_before + 1))
          fail($sformatf("vector %0d: retrim not requested", line));
        else if (last_n_of() != ((n - steps) % 160 + 160) % 160)
          fail($sformatf("vector %0d: requested n %0d, expected %0d", line, last_n_of(),
                         ((n - steps) % 160 + 160) % 160));
        if (cal_hold) fail($sformatf("vector %0d: hold raised without auto-retrim", line));
      end else if (requested_of() != requested_before) begin
        fail($sformatf("vector %0d: retrim requested for verdict %0d", line, verdict));
      end
      if (verdict == 1) begin
        wait_idle_sender();
        for (int q = 0; q < 16; q++) expected_table[8*q +: 8] = 8'(table_expected[q]);
        if (loads != loads_before + 1) fail($sformatf("vector %0d: table not loaded", line));
        else if (core_tables[i] !== expected_table)
          fail($sformatf("vector %0d: table %h, expected %h", line, core_tables[i], expected_table));
        else if (last_mask != (i == 1 ? 2'b10 : 2'b01) || last_at_once)
          fail($sformatf("vector %0d: mask %b at once %b", line, last_mask, last_at_once));
        if (generation_of() != ((generation_before + 1) % 256) || core_generation != 8'(generation_of()))
          fail($sformatf("vector %0d: generation %0d in the engine, %0d at the core, count_before %0d", line,
                         generation_of(), core_generation, generation_before));
      end else if (loads != loads_before) begin
        fail($sformatf("vector %0d: table loaded for verdict %0d", line, verdict));
      end
      if (reference_of() != 16 * reference_valid + reference)
        fail($sformatf("vector %0d: CAL_REFERENCE %h, expected code %0d valid %0d", line, cal_regs[5], reference,
                       reference_valid));
    end
    $fclose(file);
    $display("vectors: %0d rounds from %s", line, path);
    if (line == 0) fail("no vectors read");
  endtask

  // reference sequence from power-up with auto-retrim on, one round or host write per line, each checked
  // against the trim index, CAL_REFERENCE, the m of the last round, the enable, the sweep in progress
  // and CAL_STATUS[4:3] that model.calibration gives after it
  task automatic run_sequence(input string path);
    int file, count, kind, i, k, n, phase, phase_valid, spoiled, rule, value, line;
    int n_after, reference, last_phase, enabled, sweeping, sweep_flags, limit;
    counts_t h;
    counts_t a;
    logic seen;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line = 0;
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %d %d %d %d %d %d %d", kind, i, k, n, phase, phase_valid, spoiled, rule);
      if (count != 8) break;
      for (int q = 0; q < 16; q++) begin
        count += $fscanf(file, "%d", value);
        h[q] = value;
      end
      for (int q = 0; q < 16; q++) begin
        count += $fscanf(file, "%d", value);
        a[q] = value;
      end
      count += $fscanf(file, "%d %d %d %d %d %d", n_after, reference, last_phase, enabled, sweeping,
                       sweep_flags);
      line++;
      if (count != 46) begin
        fail($sformatf("%s line %0d has %0d fields, 46 expected", path, line, count));
        break;
      end

      if (kind == 1) begin
        // host write, with the trim target set as the health unit would
        host_write(16'(k), 32'(n));
        if (k == 4) trim_index = 8'(n_of_trim({n[9:8], n[5:0]}));
        restart_rounds();
      end else begin
        wait_request(i);
        if (dut.round_n[i] != 8'(n) || dut.round_k[i] != 5'(k))
          fail($sformatf("sequence %0d: round at n %0d k %0d, expected %0d %0d", line, dut.round_n[i],
                         dut.round_k[i], n, k));
        next_spoiled[i]     = 1'(spoiled);
        next_rule[i]        = 1'(rule);
        next_phase[i]       = 4'(phase);
        next_phase_valid[i] = 1'(phase_valid);
        play_round(i, h, a, seen);
        next_spoiled[i]     = 1'b0;
        // a retrim runs to its end and the rounds start again, idle or in a sweep
        limit = 0;
        while ((trim_index != 8'(n_after) || cal_hold || (state_of() != 1 && state_of() != 5)) &&
               limit < 4000) begin
          @(posedge ref_clk);
          limit++;
        end
        wait_idle_sender();
      end
      cycles(4);
      if (int'(trim_index) != n_after || reference_of() != reference || phase_of() != last_phase ||
          int'(cal_regs[0][0]) != enabled || int'(state_of() == 5) != sweeping ||
          int'(cal_regs[1][4:3]) != sweep_flags)
        fail($sformatf({"sequence %0d: n %0d CAL_REFERENCE %h m %0d enable %b state %0d sweep flags %b, ",
                        "expected %0d %h %0d %0d, sweep %0d, flags %0d"}, line, trim_index, cal_regs[5], phase_of(),
                       cal_regs[0][0], state_of(), cal_regs[1][4:3], n_after, reference, last_phase, enabled,
                       sweeping, sweep_flags));
    end
    $fclose(file);
    $display("sequence: %0d events from %s", line, path);
    if (line == 0) fail("no sequence read");
  endtask

  // cases
  string vector_path, sequence_path;
  counts_t h;
  counts_t a;
  logic  seen;
  int    n0, count_before, generation_before, loads_before, held_before;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_path)) vector_path = "vectors.txt";
    if (!$value$plusargs("sequence=%s", sequence_path)) sequence_path = "";
    cycles(5);
    @(negedge ref_clk);
    ref_rst = 1'b0;
    cycles(3);

    if (cal_regs[0] != 32'h0000_1003) fail($sformatf("CAL_CONTROL resets to %h", cal_regs[0]));
    if (state_of() != 1) fail($sformatf("state %0d after power-on, expected 1", state_of()));
    if (reference_of() != 0) fail($sformatf("CAL_REFERENCE %h after power-on", cal_regs[5]));

    // the sequence runs first, since it starts from the state at power-up. the reference is then
    // written back to its reset value, which the vectors start from, and the sweep grant of power-up
    // that the sweep case below takes is given again
    if (sequence_path != "") begin
      run_sequence(sequence_path);
      host_write(16'h000D, 32'h0);
      host_write(16'h0005, 32'h0000_1007);
    end

    // vectors with auto-retrim off, so a sweep or retrim condition is only counted
    run_vectors(vector_path);

    // held round from a trigger locked to the sample clock
    host_write(16'h0005, 32'h0000_0C03);
    restart_rounds();
    for (int q = 0; q < 16; q++) begin
      h[q] = 0;
      a[q] = 0;
    end
    h[5]  = 2048;
    h[12] = 2048;
    a[5]  = 1024;
    a[12] = 1024;
    count_before = held_of();
    loads_before = loads;
    play_round(0, h, a, seen);
    cycles(20);
    if (held_of() != count_before + 1) fail("correlated round not held");
    if (cal_hold || loads != loads_before) fail("correlated round acted");
    $display("case held round done");

    // retrim with auto-retrim, k 12, D 160: delta 61 ps, steps 2
    trim_index = 8'd40;
    restart_rounds();
    make_round(12, 40, 40, h, a);
    writer_idle = 1'b0;
    count_before = applied_of();
    play_round(0, h, a, seen);
    if (delta_of() != 61) fail($sformatf("retrim round delta %0d, expected 61", delta_of()));
    fork
      begin
        cycles(60);
        if (trims_seen != 0 && n_of_trim(last_trim) == 38) fail("trim applied count_before the ring was idle");
        writer_idle = 1'b1;
      end
    join_none
    expect_retrim(38, "retrim");
    if (applied_of() != count_before + 1) fail("retrim not counted as applied");
    cycles(80);
    if (!round_request[0] || dut.round_n[0] != 8'd38) fail("rounds did not restart at the new n");
    $display("case retrim done");

    // retrim dropped because the trim moved while the hold was taken
    restart_rounds();
    make_round(12, 40, 40, h, a);
    hold_blocked = 1'b1;
    count_before = dropped_of();
    play_round(1, h, a, seen);
    cycles(10);
    if (!cal_hold) fail("drop case: no hold");
    trim_index = 8'd77;
    hold_blocked = 1'b0;
    cycles(100);
    if (dropped_of() != count_before + 1) fail("request not dropped after the trim changed");
    if (cal_hold) fail("hold kept after a dropped request");
    if (trim_index != 8'd77) fail("a dropped request was applied");
    $display("case dropped request done");

    // sweep: the power-up grant, an empty edge code, best n at step 7, a held round repeated
    trim_index = 8'd150;
    restart_rounds();
    make_round(12, 0, 0, h, a);
    h[7] += h[3];
    a[7] += a[3];
    h[3] = 0;
    a[3] = 0;
    play_round(0, h, a, seen);
    n0 = 150;
    expect_retrim((n0 + 10) % 160, "sweep step 1");
    for (int step = 1; step < 16; step++) begin
      if (step == 2) begin
        wait_request(0);
        if (state_of() != 5) fail($sformatf("state %0d during the sweep, expected 5", state_of()));
      end
      if (step == 9) begin
        // a training fault after the retrim of a step keeps acquisition down for longer than a
        // retry interval: the sweep waits at its step and goes on afterwards
        loss = 1'b1;
        count_before = trims_seen;
        held_before  = held_of();
        for (int wait_step = 0; wait_step < 60; wait_step++) begin
          cycles(1000);
          if (round_request != '0 || cal_hold || trims_seen != count_before || held_of() != held_before ||
              state_of() != 4 || cal_regs[1][4:3] != 2'b00)
            fail($sformatf("sweep paused by a training fault: state %0d, request %b, hold %b, %0d trims",
                           state_of(), round_request, cal_hold, trims_seen - count_before));
        end
        loss = 1'b0;
      end
      if (step == 4) begin
        // a slipping round is held and repeated at the same n
        make_round(12, 0, 0, h, a);
        a[0] += 60;
        a[1] -= 60;
        count_before = held_of();
        play_round(step % 2, h, a, seen);
        cycles(10);
        if (held_of() != count_before + 1 || cal_hold) fail("held sweep round moved on");

        // spoiled rounds are not repeats of the step, so a second held round still does not move it on
        count_before = trims_seen;
        held_before  = held_of();
        n0           = spoiled_of();
        next_spoiled = 2'b11;
        play_round(0, h, a, seen);
        play_round(1, h, a, seen);
        next_spoiled = 2'b00;
        play_round(0, h, a, seen);
        cycles(20);
        if (spoiled_of() != n0 + 2 || held_of() != held_before + 1 || cal_hold || trims_seen != count_before ||
            state_of() != 5)
          fail($sformatf("spoiled sweep rounds: %0d spoiled, %0d held, hold %b, state %0d", spoiled_of() - n0,
                         held_of() - held_before, cal_hold, state_of()));
        n0 = 150;
      end
      make_round(12, step == 7 ? 2 : 10 + step, 5, h, a);
      play_round(step % 2, h, a, seen);
      if (step < 15) expect_retrim((n0 + 10 * (step + 1)) % 160, $sformatf("sweep step %0d", step + 1));
    end
    expect_retrim((n0 + 70) % 160, "sweep end");
    cycles(60);
    if (!cal_regs[1][4] || cal_regs[1][3]) fail($sformatf("sweep flags %b after a found n", cal_regs[1][4:3]));
    if (state_of() != 1) fail($sformatf("state %0d after the sweep, expected 1", state_of()));
    $display("case sweep done");

    // a spoiled round that would open a sweep leaves the grant for the next one
    host_write(16'h0005, 32'h0000_0C07);
    trim_index = 8'd20;
    restart_rounds();
    make_round(12, 0, 0, h, a);
    h[15] += h[11];
    a[15] += a[11];
    h[11] = 0;
    a[11] = 0;
    count_before = requested_of();
    next_spoiled = 2'b01;
    next_rule    = 2'b01;
    play_round(0, h, a, seen);
    next_spoiled = 2'b00;
    cycles(20);
    if (cal_hold || requested_of() != count_before || rule_of() != 1)
      fail("a spoiled round opened a sweep or kept the wrong rule");
    $display("case spoiled round keeps the grant done");

    // sweep without a candidate goes back to its start
    n0 = 20;
    for (int step = 0; step < 16; step++) begin
      make_round(12, 0, 0, h, a);
      h[15] += h[11];
      a[15] += a[11];
      h[11] = 0;
      a[11] = 0;
      play_round(step % 2, h, a, seen);
      if (step < 15) expect_retrim((n0 + 10 * (step + 1)) % 160, $sformatf("failed sweep step %0d", step + 1));
    end
    expect_retrim(n0, "failed sweep end");
    cycles(60);
    if (cal_regs[1][4] || !cal_regs[1][3]) fail($sformatf("sweep flags %b after no candidate", cal_regs[1][4:3]));
    $display("case failed sweep done");

    // no second sweep without a grant
    count_before = requested_of();
    make_round(12, 0, 0, h, a);
    h[15] += h[11];
    a[15] += a[11];
    h[11] = 0;
    a[11] = 0;
    play_round(0, h, a, seen);
    cycles(20);
    if (cal_hold || requested_of() != count_before) fail("a sweep started without a grant");
    $display("case sweep grant done");

    // a consistent round that is not uniform opens a granted sweep, and a round that keeps failing
    // in a sweep is taken three times at one n before the sweep moves on
    host_write(16'h0005, 32'h0000_0C07);
    trim_index = 8'd60;
    restart_rounds();
    make_round(12, 0, 0, h, a);
    h[0] += 40;
    h[1] -= 40;
    a[0] += 20;
    a[1] -= 20;
    h[7] += h[3];
    a[7] += a[3];
    h[3] = 0;
    a[3] = 0;
    count_before = held_of();
    play_round(0, h, a, seen);
    expect_retrim(70, "sweep opened by a round that is not uniform");
    if (held_of() != count_before + 1) fail("the opening round was not counted as held");
    make_round(12, 0, 0, h, a);
    a[2] += 60;
    a[4] -= 60;
    for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
      count_before = trims_seen;
      play_round(repeat_count % 2, h, a, seen);
      cycles(20);
      if (repeat_count < 2 && (cal_hold || trims_seen != count_before))
        fail($sformatf("sweep moved on after %0d held rounds", repeat_count + 1));
    end
    expect_retrim(80, "sweep after three held rounds");
    wait_request(0);
    if (state_of() != 5) fail($sformatf("state %0d after the sweep moved on, expected 5", state_of()));
    $display("case sweep opening and repeats done");

    // host CLOCK_TRIM write stops the engine and cancels a queued retrim
    restart_rounds();
    make_round(12, 40, 40, h, a);
    hold_blocked = 1'b1;
    count_before = dropped_of();
    play_round(0, h, a, seen);
    cycles(10);
    if (!cal_hold) fail("stop case: no hold");
    n0 = trims_seen;
    host_write(16'h0004, 32'h0000_0001);
    cycles(3);
    hold_blocked = 1'b0;
    if (cal_hold || cal_regs[0][0] || cal_regs[1][7:6] != 2'd1 || state_of() != 0)
      fail($sformatf("CLOCK_TRIM write: hold %b control %h cause %0d", cal_hold, cal_regs[0], cal_regs[1][7:6]));
    if (dropped_of() != count_before + 1) fail("cancelled retrim not counted");
    cycles(100);
    if (trims_seen != n0) fail("stopped engine pulsed a trim");
    if (round_request != '0 || round_mode) fail("stopped engine still runs rounds");
    $display("case host trim stop done");

    // other host writes, as replays never reach the engine, leave it running
    host_write(16'h0005, 32'h0000_0C03);
    host_write(16'h0010, 32'h0000_0005);
    host_write(16'h0002, 32'h0000_0001);
    host_write(16'h0009, 32'h0000_03E8);
    host_write(16'h0030, 32'h1234_5678);
    cycles(5);
    if (!cal_regs[0][0] || cal_regs[1][7:6] != 2'd0) fail("a write of another register stopped the engine");
    $display("case other writes done");

    // host table write cancels an armed shadow
    restart_rounds();
    swap_allowed = 1'b0;
    make_round(12, 4, 4, h, a);
    generation_before = generation_of();
    loads_before = loads;
    play_round(1, h, a, seen);
    cycles(20);
    if (state_of() != 3) fail($sformatf("state %0d with an armed shadow, expected 3", state_of()));
    cancel_now = 1'b1;
    host_write(16'h001C, 32'h0000_0000);
    cycles(40);
    cancel_now = 1'b0;
    swap_allowed = 1'b1;
    if (shadow_request || loads != loads_before || generation_of() != generation_before)
      fail("host table write did not cancel the shadow");
    if (cal_regs[1][7:6] != 2'd2 || cal_regs[0][0]) fail("host table write did not stop the engine");
    $display("case table stop done");

    // HIST_CONTROL write ends the round in progress
    host_write(16'h0005, 32'h0000_0C03);
    restart_rounds();
    wait_request(0);
    host_write(16'h0043, 32'h0000_0002);
    cycles(3);
    if (round_request != '0 || cal_regs[1][7:6] != 2'd3) fail("HIST_CONTROL write did not end the round");
    $display("case histogram stop done");

    // a round spoilt by a loss gives no verdict
    host_write(16'h0005, 32'h0000_0C03);
    restart_rounds();
    wait_request(0);
    make_round(12, 4, 4, h, a);
    count_before = passed_of() + held_of();
    finish_round(0, h, a);
    cycles(3);
    loss = 1'b1;
    cycles(60);
    loss = 1'b0;
    if (passed_of() + held_of() != count_before) fail("a round cut by a loss was counted");
    $display("case loss in a round done");

    // restore after a core reset, both tables accepted
    restart_rounds();
    make_round(12, 4, 4, h, a);
    play_round(0, h, a, seen);
    wait_idle_sender();
    make_round(12, 3, 2, h, a);
    play_round(1, h, a, seen);
    wait_idle_sender();
    swap_allowed = 1'b0;
    core_tables = {nominal_table(), nominal_table()};
    core_generation = '0;
    loads_before = loads;
    @(negedge ref_clk);
    restore_window = 1'b1;
    #1;
    if (!cal_restore_busy) fail("restore: busy not raised with the window");
    cycles(2);
    cycles(40);
    if (cal_restore_busy) fail("restore: busy still high");
    if (loads != loads_before + 1 || !last_at_once || last_mask != 2'b11) fail("restore: not loaded at once");
    if (core_tables !== dut.master || core_generation != 8'(generation_of()))
      fail("restore: tables or generation differ from the master copy");
    restore_window = 1'b0;
    swap_allowed = 1'b1;
    $display("case restore done");

    if (errors == 0) $display("PASS calibration engine");
    else             $display("FAIL calibration engine, %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL time-out");
    $finish;
  end

endmodule
