module ets_tdc
  import ets_pkg::STAMP_BITS, ets_pkg::CODE_BITS;
#(
  // the testbench's index of this converter, for its cell delays
  /* verilator lint_off UNUSEDPARAM */
  parameter int unsigned INDEX = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic [7:0]             cap_clk,
  input  logic                   cap_rst,
  input  logic [15:0]            trig_pad,
  input  logic                   falling,
  input  logic [STAMP_BITS-1:0]  cap_time,
  input  logic [3:0]             group_phase,
  input  logic                   group_phase_valid,
  input  logic [3:0]             reference_code,
  input  logic                   reference_valid,

  output logic                   hit,
  output logic                   counted,
  output logic                   spoiled,
  output logic                   rule,
  output logic [STAMP_BITS-1:0]  coarse,
  output logic [CODE_BITS-1:0]   code,
  output logic [15:0]            word
);

  // capture cells
  // each flip-flop is clocked by its own phase and edge, and trig_pad[j] drives the D pin of cell j
  // with no logic in between. a trigger converter gives every cell its pad, and the bit clock phase
  // converter gives each cell a toggle register of its own. every cell is a variable of its own, because a vector written from several
  // clocks is scheduled wrongly by Verilator. the keep attribute holds the 16 flip-flops and the
  // net names cell[j] (escaped, cell being a reserved word) for the placement lock.
  (* keep *) logic [15:0] \cell ;

  for (genvar j = 0; j < 8; j++) begin : phase
    (* keep *) logic rise_sample, fall_sample;

    always_ff @(posedge cap_clk[j]) rise_sample <= trig_pad[j];
    always_ff @(negedge cap_clk[j]) fall_sample <= trig_pad[j + 8];

    assign \cell [j]     = rise_sample;
    assign \cell [j + 8] = fall_sample;
  end

  // cell outputs as the retiming registers see them
  logic [15:0] sampled;

`ifdef TB_CELL_DELAYS
  // the testbench delays each cell by a routed figure of its own, which it may change at run time
  for (genvar j = 0; j < 16; j++) begin : cell_delay
    always @(\cell [j]) begin
      automatic logic value = \cell [j];
      automatic int   delay = tb.cell_delay_ps[INDEX][j];
      fork
        #(real'(delay) * 1ps) sampled[j] = value;
      join_none
    end
  end
`else
  assign sampled = \cell ;
`endif

  // pll a cells into cap_clk[0]
  // cells 0 to 3 reach the next rising edge of cap_clk[0] and cells 8 to 11 its next falling edge,
  // which leaves each of them 13/16 to a whole period, then half a period to the rising edge
  logic [3:0] a_early, a_late;
  logic [7:0] a_aligned, a_first, a_second;

  always_ff @(posedge cap_clk[0]) a_early <= sampled[3:0];
  always_ff @(negedge cap_clk[0]) a_late  <= sampled[11:8];

  always_ff @(posedge cap_clk[0]) begin
    a_aligned <= {a_late, a_early};
    a_first   <= a_aligned;
    a_second  <= a_first;
  end

  // pll b cells into cap_clk[4]
  // the pll b group repeats the pll a instants from its own cap_clk[4] edge, so the same split gives
  // the same hops, whatever the trim. the b word of the period that starts at a cap_clk[4] rising
  // edge s leaves on the edge s + 2T.
  logic [3:0] b_early, b_late;
  (* keep *) logic [7:0] pll_b_word;

  always_ff @(posedge cap_clk[4]) b_early    <= sampled[7:4];
  always_ff @(negedge cap_clk[4]) b_late     <= sampled[15:12];
  always_ff @(posedge cap_clk[4]) pll_b_word <= {b_late, b_early};

  // tap hop into cap_clk[0]
  // the b word is taken at 0, 3/16, 8/16 or 11/16 of a cycle, at the tap nearest half a period
  // after its launch as the measured group phase m gives it, so setup and hold keep at least 5/16
  // of a period with m off by 1/16 either way. these paths have no synchronizer and are bounded by
  // the routed-delay check at every trim offset. unused taps on cap_clk[0] are held at zero by a
  // synchronous clear, so the pick is an OR, as in the bit clock retimer.
  logic [1:0] tap_select;
  logic       pad;
  logic [3:0] idle_tap;
  logic [3:2] idle_late;
  logic [7:0] tap_0, tap_3, tap_8, tap_11, tap_11_late, arrived, padding, b_aligned;

  // the early taps are merged in a LUT of their own, so the taps of the falling edge, which have half a
  // cycle, reach arrived through one LUT
  (* keep *) logic [7:0] early_word;

  // tap and padding for each m, so that the b word of s = nT + (m/16)T meets pll a word n for
  // m <= 11 and word n + 1 for m >= 12, four cycles after that word's aligned stage
  function automatic logic [2:0] tap_for(input logic [3:0] measured);
    case (measured)
      4'd0, 4'd1:                         return {2'd2, 1'b1};
      4'd2, 4'd3, 4'd4, 4'd5:             return {2'd3, 1'b0};
      4'd6, 4'd7, 4'd8, 4'd9:             return {2'd0, 1'b0};
      4'd10, 4'd11:                       return {2'd1, 1'b0};
      4'd12, 4'd13:                       return {2'd1, 1'b1};
      default:                            return {2'd2, 1'b1};
    endcase
  endfunction

  // the tap registers take this converter's own reset, so synthesis cannot merge them with those of
  // another converter across the die, where one copy would drive the tap clears of both
  always_ff @(posedge cap_clk[0] or posedge cap_rst) begin
    if (cap_rst) begin
      {tap_select, pad} <= '0;
      idle_tap          <= 4'b1110;
    end else begin
      {tap_select, pad} <= tap_for(group_phase);
      idle_tap          <= ~(4'(1) << tap_select);
    end
  end

  always_ff @(negedge cap_clk[0]) idle_late <= idle_tap[3:2];

  always_ff @(posedge cap_clk[0]) tap_0       <= idle_tap[0] ? '0 : pll_b_word;
  always_ff @(posedge cap_clk[3]) tap_3       <= pll_b_word;
  always_ff @(negedge cap_clk[0]) tap_8       <= idle_late[2] ? '0 : pll_b_word;
  always_ff @(negedge cap_clk[3]) tap_11      <= pll_b_word;
  always_ff @(negedge cap_clk[0]) tap_11_late <= idle_late[3] ? '0 : tap_11;

  assign early_word = tap_0 | (idle_tap[1] ? '0 : tap_3);

  always_ff @(posedge cap_clk[0]) begin
    arrived <= early_word | tap_8 | tap_11_late;
    padding <= arrived;
  end

  assign b_aligned = pad ? padding : arrived;

  // word of the period
  // the a cells wait out their two metastability stages while the b word crosses, and both join in
  // one register. cell order is that of the thermometer: a cells at 0 to 3 and 8 to 11.
  logic [15:0] joined;
  logic        last_sample;

  always_ff @(posedge cap_clk[0]) begin
    joined      <= {b_aligned[7:4], a_second[7:4], b_aligned[3:0], a_second[3:0]};
    last_sample <= joined[15];
  end

  assign word = joined;

  // polarity and bubble smoothing
  // sample 0 of the window is the last instant of the previous period. an isolated sample is
  // overruled by its two neighbours, so one swapped pair of cells moves the edge by at most a code.
  logic [16:0] window, level, smooth;
  logic        polarity;

  // the polarity comes from the register bus across the die and is taken a cycle late, so its route
  // is not part of the smoothing paths
  always_ff @(posedge cap_clk[0]) polarity <= falling;

  assign window = {joined, last_sample};
  assign level  = polarity ? ~window : window;

  always_comb begin
    smooth[0]  = level[0];
    smooth[16] = level[16];
    for (int i = 1; i < 16; i++)
      smooth[i] = (level[i - 1] & level[i]) | (level[i] & level[i + 1]) | (level[i - 1] & level[i + 1]);
  end

  // first edge of the period
  // the groups of four that hold an edge are found in the same stage as the edges, so the priority
  // encode that follows has three LUT levels. the code is kept as the edge position, one above the
  // raw code, and the decrement is left to the next stage.
  logic [15:0] rise;
  logic [3:0]  group_found;

  always_ff @(posedge cap_clk[0]) begin
    rise <= ~smooth[15:0] & smooth[16:1];
    for (int g = 0; g < 4; g++) group_found[g] <= |(~smooth[4*g +: 4] & smooth[4*g+1 +: 4]);
  end

  function automatic logic [1:0] first_of_four(input logic [2:0] bits);
    if (bits[0])      return 2'd0;
    else if (bits[1]) return 2'd1;
    else if (bits[2]) return 2'd2;
    else              return 2'd3;
  endfunction

  logic            edge_found;
  logic [3:0]      edge_position;
  logic [3:0][1:0] group_position;
  logic [1:0]      first_group;

  always_comb begin
    for (int g = 0; g < 4; g++) group_position[g] = first_of_four(rise[4*g +: 3]);
    first_group   = first_of_four(group_found[2:0]);
    edge_found    = |group_found;
    edge_position = {first_group, group_position[first_group]};
  end

  logic       found_q, previous_q;
  logic [3:0] position_q;

  always_ff @(posedge cap_clk[0] or posedge cap_rst) begin
    if (cap_rst) begin
      found_q    <= 1'b0;
      previous_q <= 1'b0;
      position_q <= '0;
    end else begin
      found_q    <= edge_found;
      previous_q <= rise[0];
      position_q <= edge_position;
    end
  end

  // histogram qualification
  // the full rule counts every rise of the smoothed word and is in force only at the reference group
  // phase, the m read at the calibrated offset, where a pll b cell passes at most one pll a neighbour. elsewhere the pll b cells can be
  // out of order against the pll a cells, and the trailing edge of a pulse can show a rise among them,
  // so a hit is counted only when the pll a cells, always in order, step from the inactive to the
  // active level between cell 11 of the word before and cell 0 of the word after. under both rules
  // the pair of cell 11 and the next cell 0 is shared by two words, and a word counted through that
  // pair alone uses it up, so a short pulse counts once while edges in every word still count.
  logic       full_rule;

  always_ff @(posedge cap_clk[0] or posedge cap_rst) begin
    if (cap_rst) full_rule <= 1'b0;
    else         full_rule <= group_phase_valid && reference_valid && group_phase == reference_code;
  end

  logic [7:0] a_level_q;
  logic       a_last_q;
  logic       inner_q, tail_q, head_q, counted_r, consumed_r, head_free;

  always_ff @(posedge cap_clk[0]) begin
    a_level_q <= {joined[11:8], joined[3:0]} ^ {8{polarity}};
    a_last_q  <= a_level_q[7];
    inner_q   <= |(~a_level_q[6:0] & a_level_q[7:1]);
    tail_q    <= !a_level_q[7] && (joined[0] ^ polarity);
    head_q    <= !a_last_q && a_level_q[0];
  end

  // full rule terms
  logic first_rise_q, later_rise_q, tail_rise_q;

  always_ff @(posedge cap_clk[0]) begin
    first_rise_q <= rise[0];
    later_rise_q <= |group_found[3:1] || |rise[3:1];
    tail_rise_q  <= group_found[3] && !group_found[2] && !group_found[1] && !(|rise[3:1]);
  end

  assign head_free = head_q && !consumed_r;

  always_ff @(posedge cap_clk[0] or posedge cap_rst) begin
    if (cap_rst) begin
      counted_r  <= 1'b0;
      consumed_r <= 1'b0;
    end else if (full_rule) begin
      counted_r  <= later_rise_q || (first_rise_q && head_free);
      consumed_r <= tail_rise_q && !(first_rise_q && head_free);
    end else begin
      counted_r  <= found_q && (inner_q || tail_q || head_free);
      consumed_r <= found_q && tail_q && !inner_q && !head_free;
    end
  end

  // two rises in one word
  // each rule judges its own rises: the smoothed word under the full rule, and under the pll a rule
  // the eight raw steps that the word owns, because far from the calibrated offset the smoothed word
  // of one pulse can show two rises while the pll a cells stay in order. both are reduced in groups
  // of four over two stages to keep the logic depth of the decoder.
  logic [3:0] rise_pairs_q, rise_groups_q;
  logic [7:0] a_steps_q;
  logic       full_twice_r, a_twice_r, rule_r;

  function automatic logic two_of_four(input logic [3:0] bits);
    return (bits[0] && |bits[3:1]) || (bits[1] && |bits[3:2]) || (bits[2] && bits[3]);
  endfunction

  always_ff @(posedge cap_clk[0]) begin
    for (int g = 0; g < 4; g++) rise_pairs_q[g] <= two_of_four(rise[4*g +: 4]);
    rise_groups_q <= group_found;
    a_steps_q     <= {~a_level_q[6:0] & a_level_q[7:1], !a_last_q && a_level_q[0]};
    full_twice_r  <= |rise_pairs_q || two_of_four(rise_groups_q);
    a_twice_r     <= two_of_four(a_steps_q[7:4]) || two_of_four(a_steps_q[3:0]) ||
                     (|a_steps_q[7:4] && |a_steps_q[3:0]);
    rule_r        <= full_rule;
  end

  logic [CODE_BITS-1:0] code_q;

  assign code_q = position_q - 4'd1;

  // event outputs
  // the edge was sampled eight cycles before cap_time reaches the output stage, one more when it
  // fell between the last instant of the previous period and instant 0. that is one cycle more than
  // with the cells retimed on cap_clk[0] alone, and the coarse time is taken back by it here.
  localparam int DECODE_LATENCY = 8;

  logic                 found_r, previous_r;
  logic [CODE_BITS-1:0] code_r;

  always_ff @(posedge cap_clk[0] or posedge cap_rst) begin
    if (cap_rst) begin
      found_r    <= 1'b0;
      previous_r <= 1'b0;
      code_r     <= '0;
    end else begin
      found_r    <= found_q;
      previous_r <= previous_q;
      code_r     <= code_q;
    end
  end

  // both candidate coarse times are registered a cycle ahead, so the output stage only selects
  logic [STAMP_BITS-1:0] time_now, time_before;

  always_ff @(posedge cap_clk[0]) begin
    time_now    <= cap_time - STAMP_BITS'(DECODE_LATENCY - 1);
    time_before <= cap_time - STAMP_BITS'(DECODE_LATENCY);
  end

  // no hit is reported until the group phase of the present pll b lock is in force, so no edge is
  // timed through a stale tap
  always_ff @(posedge cap_clk[0] or posedge cap_rst) begin
    if (cap_rst) begin
      hit     <= 1'b0;
      counted <= 1'b0;
      spoiled <= 1'b0;
      rule    <= 1'b0;
      code    <= '0;
      coarse  <= '0;
    end else begin
      hit     <= found_r && group_phase_valid;
      counted <= counted_r;
      spoiled <= (rule_r ? full_twice_r : a_twice_r) && group_phase_valid;
      rule    <= rule_r;
      code    <= code_r;
      coarse  <= previous_r ? time_before : time_now;
    end
  end

endmodule
