`timescale 1ps/1fs

module tb_group_phase;

  localparam real PERIOD = 6250.0;
  localparam real STEP   = PERIOD / 16.0;

  // valid rises on the 52nd cap_clk[0] edge after the lock at the latest: 2 for the lock synchronizer,
  // 16 settle cycles (which hold the toggles and the sample pipeline of retiming, two metastability
  // flip-flops and the compare with the previous period), 1 to take m, 32 flush cycles and 1 for the
  // valid register
  localparam int VALID_EDGES = 52;
  localparam int NEVER_EDGES = 4 * VALID_EDGES;

  // clocks
  // clock c has its rising edges at its own offset plus whole periods, pll a at j/16 + a_j and pll b
  // at phi + k/16 + b_k. every edge is found again from the present offsets, so a new group phase
  // takes effect at the next edge with the short or long cycle of a relock.
  real  group_ps = 4.0 * STEP;
  real  spread_ps [8] = '{default: 0.0};
  logic [7:0] clocks = '0;

  function automatic real clock_offset(input int c);
    return (c < 4 ? STEP * c : group_ps + STEP * (c - 4)) + spread_ps[c];
  endfunction

  for (genvar c = 0; c < 8; c++) begin : clock
    always begin
      real    now, offset, at;
      longint count;
      now = $realtime;
      offset = clock_offset(c);
      count = longint'($floor((now - offset) / (PERIOD / 2.0))) + 1;
      at = offset + real'(count) * PERIOD / 2.0;
      while (at - now < 0.5) begin
        count++;
        at = offset + real'(count) * PERIOD / 2.0;
      end
      #(at - now);
      clocks[c] = count % 2 == 0;
    end
  end

  // design
  logic [7:0] cap_clk;
  logic       cap_rst = 1'b1, b_lock = 1'b0;
  logic [3:0] group_phase;
  logic       group_phase_valid;

  // TB_SWAP_B_CLOCKS exchanges cap_clk[5] and cap_clk[6] at the unit, a wiring fault that must fail
`ifdef TB_SWAP_B_CLOCKS
  assign cap_clk = {clocks[7], clocks[5], clocks[6], clocks[4:0]};
`else
  assign cap_clk = clocks;
`endif

  ets_group_phase phase_unit (
    .cap_clk(cap_clk), .cap_rst(cap_rst), .group_lock(b_lock),
    .group_phase(group_phase), .group_phase_valid(group_phase_valid)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("FAIL %0t: %s", $realtime, message);
  endtask

  // offset sets
  // index 0 to 3 are a_0 to a_3 and 4 to 7 are b_0 to b_3, in ps
  localparam int SETS = 7;

  // the last two sets move the toggles against each other by up to 600 ps, as routed toggle paths of
  // different lengths do, so that at some phases the four arcs have nothing in common and m must come
  // from the widened arcs. without them the measurement is never valid there.
  string set_name [SETS] = '{"zero", "alternating", "ramp", "opposed ramps", "split", "skewed toggles",
                             "reversed skew"};
  real   set_spread [SETS][8] = '{
    '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0},
    '{10.0, -10.0, 10.0, -10.0, 10.0, -10.0, 10.0, -10.0},
    '{-10.0, -7.0, -4.0, -1.0, 1.0, 4.0, 7.0, 10.0},
    '{-10.0, -3.0, 3.0, 10.0, 10.0, 3.0, -3.0, -10.0},
    '{10.0, 10.0, 10.0, 10.0, -10.0, -10.0, -10.0, -10.0},
    '{0.0, 0.0, 0.0, 0.0, 300.0, 100.0, -100.0, -300.0},
    '{0.0, 0.0, 0.0, 0.0, -300.0, -100.0, 100.0, 300.0}
  };

  // the specification's 1/16 holds for ideal clocks. each a_j moves a sampling instant and each b_k a
  // toggle, so the bound on |m - phi| grows by the largest |a_j - b_k|, in sixteenths.
  function automatic real magnitude(input real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic real error_bound(input int set);
    real widest;
    widest = 0.0;
    for (int j = 0; j < 4; j++)
      for (int k = 4; k < 8; k++)
        if (magnitude(set_spread[set][j] - set_spread[set][k]) > widest)
          widest = magnitude(set_spread[set][j] - set_spread[set][k]);
    return 1.0 + widest / STEP;
  endfunction

  // one relock
  // the lock falls, the measurement must be withdrawn, the group moves, and after the lock rises valid
  // must follow within VALID_EDGES edges with m near phi
  real worst_error, worst_phase;
  int  fastest, slowest, relocks, late;
  real never_phase [$];

  task automatic relock(input real phase, input real bound);
    int  edges;
    real error;

    @(posedge cap_clk[0]);
    #100;
    b_lock = 1'b0;
    repeat (4) @(posedge cap_clk[0]);
    #1;
    if (group_phase_valid !== 1'b0)
      fail($sformatf("group phase still valid 4 cycles after the lock fell, before %.1f ps", phase));

    group_ps = phase;
    repeat (3) @(posedge cap_clk[0]);
    #100;
    b_lock = 1'b1;

    edges = 0;
    while (edges < NEVER_EDGES) begin
      @(posedge cap_clk[0]);
      edges++;
      #1;
      if (group_phase_valid === 1'b1) break;
    end
    relocks++;

    if (group_phase_valid !== 1'b1) begin
      never_phase.push_back(phase);
      fail($sformatf("no valid group phase within %0d cycles at %.1f ps", NEVER_EDGES, phase));
      return;
    end
    if (edges < fastest) fastest = edges;
    if (edges > slowest) slowest = edges;
    if (edges > VALID_EDGES) begin
      late++;
      fail($sformatf("valid after %0d cycles at %.1f ps, bound %0d", edges, phase, VALID_EDGES));
    end

    error = real'(group_phase) - phase / STEP;
    error -= 16.0 * $floor(error / 16.0 + 0.5);
    if (magnitude(error) > worst_error) begin
      worst_error = magnitude(error);
      worst_phase = phase;
    end
    if (magnitude(error) > bound + 1.0e-9)
      fail($sformatf("m %0d at %.3f ps (%.4f sixteenths), %.4f off, bound %.4f", group_phase, phase,
                     phase / STEP, error, bound));
  endtask

  // sweep
  // the whole period in steps of 1/64 of a sixteenth, then steps of 1 ps within 24 ps of every
  // sixteenth. the toggles can disagree on which side of an instant they flip wherever phi is
  // within the largest spread of a sixteenth (20 ps in the first five sets), so the fine steps go
  // past it.
  initial begin
    repeat (4) @(posedge clocks[0]);
    #100;
    cap_rst = 1'b0;

    for (int set = 0; set < SETS; set++) begin
      real bound;
      int  first_error;
      for (int c = 0; c < 8; c++) spread_ps[c] = set_spread[set][c];
      bound = error_bound(set);
      worst_error = 0.0;
      worst_phase = 0.0;
      fastest = NEVER_EDGES;
      slowest = 0;
      relocks = 0;
      late = 0;
      never_phase.delete();
      first_error = errors;

      for (int index = 0; index < 16 * 64; index++) relock(STEP / 64.0 * index, bound);
      for (int boundary = 0; boundary < 16; boundary++)
        for (int offset = -24; offset <= 24; offset++)
          relock(STEP * boundary + offset + (boundary == 0 && offset < 0 ? PERIOD : 0.0), bound);

      $display("set %s: %0d relocks, worst |m - phi| %.4f sixteenths at %.1f ps (bound %.4f), valid after %0d to %0d cycles (bound %0d), %0d late, %0d never valid, %0d errors",
               set_name[set], relocks, worst_error, worst_phase, bound, fastest, slowest, VALID_EDGES, late,
               never_phase.size(), errors - first_error);
      foreach (never_phase[i]) $display("  never valid at phi %.1f ps (%.4f sixteenths)", never_phase[i],
                                        never_phase[i] / STEP);
    end

    if (errors == 0) $display("PASS tb_group_phase");
    else $display("FAIL tb_group_phase, %0d errors", errors);
    $finish;
  end

  initial begin
    #(2.0e10);
    $display("FAIL tb_group_phase, time-out");
    $finish;
  end

endmodule
