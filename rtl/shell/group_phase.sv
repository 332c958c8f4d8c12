module ets_group_phase #(
  parameter int SETTLE_CYCLES = 16,
  parameter int FLUSH_CYCLES  = 32
) (
  input  logic [7:0] cap_clk,
  input  logic       cap_rst,
  input  logic       group_lock,

  output logic [3:0] group_phase,
  output logic       group_phase_valid
);

  // pll b toggles
  // the toggles have no reset, because a reset from cap_clk[0] would cross into the pll b clocks.
  // their polarities are therefore unrelated, and each toggle is judged by where it flips only.
  logic [3:0] toggles;

  for (genvar k = 0; k < 4; k++) begin : group_b
    /* verilator lint_off PROCASSINIT */
    (* keep *) logic pll_b_toggle = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge cap_clk[4 + k]) pll_b_toggle <= !pll_b_toggle;

    assign toggles[k] = pll_b_toggle;
  end

  // samples at the eight pll a instants
  // every register here is clocked by cap_clk[0] itself and not by an alias of it, which a simulator
  // may update a step later than the cells of the same edge
  // instant i is 0, 1, 2, 3, 8, 9, 10 or 11 sixteenths. the samples are retimed into cap_clk[0] like
  // the capture cells of pll a, then held two more cycles for metastability.
  logic [7:0][3:0] instant;

  for (genvar j = 0; j < 4; j++) begin : group_a
    (* keep *) logic [3:0] rise_sample, fall_sample;

    always_ff @(posedge cap_clk[j]) rise_sample <= toggles;
    always_ff @(negedge cap_clk[j]) fall_sample <= toggles;

    assign instant[j]     = rise_sample;
    assign instant[j + 4] = fall_sample;
  end

  logic [3:0][3:0] early, late;
  logic [7:0][3:0] aligned, meta_first, meta_second, previous;

  always_ff @(posedge cap_clk[0]) early <= instant[3:0];
  always_ff @(negedge cap_clk[0]) late  <= instant[7:4];

  always_ff @(posedge cap_clk[0]) begin
    aligned     <= {late, early};
    meta_first  <= aligned;
    meta_second <= meta_first;
    previous    <= meta_second;
  end

  // phase estimate
  // toggle k flips once a period, at phi + k sixteenths. the first instant whose sample differs from
  // instant 0 bounds the flip to the interval that ends there, or to 11..16 when none differs. each
  // interval is a constant span of sixteenths with 16 folded onto 0, moved back by k. with every flip
  // seen at its clock edge the four spans meet in an arc of at most 2/16 (the instants 4 and 12 are
  // the only gaps), and m is taken at its middle, or at its later end when it is 1/16 long.
  function automatic logic [15:0] flip_arc(input logic [7:0] samples, input int k);
    logic [7:1]  differs;
    logic [15:0] span;
    differs = samples[7:1] ^ {7{samples[0]}};
    if (differs[1])      span = 16'h0003;
    else if (differs[2]) span = 16'h0006;
    else if (differs[3]) span = 16'h000C;
    else if (differs[4]) span = 16'h01F8;
    else if (differs[5]) span = 16'h0300;
    else if (differs[6]) span = 16'h0600;
    else if (differs[7]) span = 16'h0C00;
    else                 span = 16'hF801;
    return (span >> k) | (span << (16 - k));
  endfunction

  // widened arcs
  // the routed paths of one toggle to its eight samplers differ, so one sampler can see a flip up to
  // about 3/16 later than another and the four arcs can have nothing in common. each arc is then
  // widened by 1/16 at both ends and m is taken from the common part of the widened arcs, which lies
  // next to the phase that the toggles' routes show. the timing check of the tap hop judges every m
  // within 1/16 of that phase either way. the widening is formed from the registered arcs, so each
  // bit of the widened common part is an OR of three bits per toggle and an AND of the four
  function automatic logic [15:0] widen(input logic [15:0] arc);
    return arc | {arc[14:0], arc[15]} | {arc[0], arc[15:1]};
  endfunction

  logic [3:0][15:0] arcs;
  logic [3:0]       running;
  logic [15:0]      common, wide_common;
  logic             running_all;

  for (genvar k = 0; k < 4; k++) begin : toggle_arc
    logic [7:0]  samples, earlier;
    logic [15:0] arc;
    logic        changed;

    for (genvar i = 0; i < 8; i++) begin : sample
      assign samples[i] = meta_second[i][k];
      assign earlier[i] = previous[i][k];
    end

    always_ff @(posedge cap_clk[0]) begin
      arc     <= flip_arc(samples, k);
      changed <= samples != earlier;
    end

    assign arcs[k]    = arc;
    assign running[k] = changed;
  end

  always_ff @(posedge cap_clk[0]) begin
    common      <= arcs[0] & arcs[1] & arcs[2] & arcs[3];
    wide_common <= widen(arcs[0]) & widen(arcs[1]) & widen(arcs[2]) & widen(arcs[3]);
    running_all <= &running;
  end

  // m is the later end of the arc, less one when the arc is 3/16 or more long. the arc is the common
  // part of the four arcs, or of the widened arcs when that has no end. the ends, the choice, the
  // index and the result are registered in turn, so each stage has a few LUT levels.
  logic [15:0] ending, wide_ending, ending_q, wide_ending_q, ending_r;
  logic        three, wide_three, three_q, wide_three_q, three_r, three_s;
  logic        running_q, narrow_q, wide_q, usable_r, usable;
  logic [3:0]  upper, upper_q;

  always_comb begin
    three      = 1'b0;
    wide_three = 1'b0;
    for (int p = 0; p < 16; p++) begin
      ending[p]      = common[p] & !common[(p + 1) % 16];
      wide_ending[p] = wide_common[p] & !wide_common[(p + 1) % 16];
      three      = three | (common[(p + 15) % 16] & common[p] & common[(p + 1) % 16]);
      wide_three = wide_three | (wide_common[(p + 15) % 16] & wide_common[p] & wide_common[(p + 1) % 16]);
    end
  end

  always_ff @(posedge cap_clk[0]) begin
    ending_q      <= ending;
    wide_ending_q <= wide_ending;
    three_q       <= three;
    wide_three_q  <= wide_three;
    narrow_q      <= ending != '0;
    wide_q        <= wide_ending != '0;
    running_q     <= running_all;
  end

  always_ff @(posedge cap_clk[0]) begin
    ending_r <= narrow_q ? ending_q : wide_ending_q;
    three_r  <= narrow_q ? three_q : wide_three_q;
    usable_r <= running_q && (narrow_q || wide_q);
  end

  always_comb begin
    upper = '0;
    for (int p = 0; p < 16; p++)
      if (ending_r[p]) upper = upper | 4'(p);
  end

  always_ff @(posedge cap_clk[0]) begin
    upper_q <= upper;
    three_s <= three_r;
    usable  <= usable_r;
  end

  // measurement after each lock of pll b
  // the estimate is taken once the toggles and the sample pipeline have settled, and is in force
  // FLUSH_CYCLES later, after every converter has cleared the words retimed on the old tap
  logic lock_cap;

  ets_sync #(.WIDTH(1)) sync_lock (.clk(cap_clk[0]), .rst(cap_rst), .d(group_lock), .q(lock_cap));

  typedef enum logic [1:0] {P_SETTLE, P_TAKE, P_FLUSH, P_VALID} phase_state_t;

  phase_state_t phase_state;
  logic [5:0]   wait_count;

  always_ff @(posedge cap_clk[0] or posedge cap_rst) begin
    if (cap_rst) begin
      phase_state       <= P_SETTLE;
      wait_count        <= '0;
      group_phase       <= '0;
      group_phase_valid <= 1'b0;
    end else begin
      case (phase_state)
        P_SETTLE: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 6'(SETTLE_CYCLES - 1)) phase_state <= P_TAKE;
        end

        P_TAKE: begin
          wait_count <= '0;
          if (usable) begin
            group_phase <= upper_q - 4'(three_s);
            phase_state <= P_FLUSH;
          end
        end

        P_FLUSH: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 6'(FLUSH_CYCLES - 1)) begin
            group_phase_valid <= 1'b1;
            phase_state       <= P_VALID;
          end
        end

        default: ;
      endcase

      if (!lock_cap) begin
        phase_state       <= P_SETTLE;
        wait_count        <= '0;
        group_phase_valid <= 1'b0;
      end
    end
  end

endmodule
