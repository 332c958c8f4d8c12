module ets_tdc
  import ets_pkg::STAMP_BITS, ets_pkg::CODE_BITS;
`ifdef TB_CELL_DELAYS
#(
  parameter int unsigned INDEX = 0
)
`endif
(
  input  logic [7:0]             cap_clk,
  input  logic                   cap_rst,
  input  logic                   trig_pad,
  input  logic                   falling,
  input  logic [STAMP_BITS-1:0]  cap_time,

  output logic                   hit,
  output logic [STAMP_BITS-1:0]  coarse,
  output logic [CODE_BITS-1:0]   code
);

  // capture cells
  // each flip-flop is clocked by its own phase and edge, and the pad drives every D pin with no
  // logic in between. every cell is a variable of its own, because a vector written from several
  // clocks is scheduled wrongly by Verilator. the keep attribute holds the 16 flip-flops and the
  // net names cell[j] (escaped, cell being a reserved word) for the placement lock.
  (* keep *) logic [15:0] \cell ;

  for (genvar j = 0; j < 8; j++) begin : phase
    (* keep *) logic rise_sample, fall_sample;

    always_ff @(posedge cap_clk[j]) rise_sample <= trig_pad;
    always_ff @(negedge cap_clk[j]) fall_sample <= trig_pad;

    assign \cell [j]     = rise_sample;
    assign \cell [j + 8] = fall_sample;
  end

  // retiming into cap_clk[0]
  // cells 0 to 8 reach the next rising edge of cap_clk[0] with at least half a period. cells 9 to 15
  // go through the falling edge of cap_clk[0] first, which leaves them 9/16 to 15/16 of a period.
  logic [8:0]  early;
  logic [15:9] late;
  logic [15:0] aligned, meta_first, meta_second;
  logic        last_sample;

`ifdef TB_CELL_DELAYS
  // testbench only: each cell reaches its retiming registers through a transport delay of
  // tb.cell_delay_ps[INDEX][j] ps, which the testbench sets to the routed figure and may change per edge
  logic [15:0] arrival;

  for (genvar j = 0; j < 16; j++) begin : cell_route
    logic delayed;

    always @(\cell [j]) delayed <= #(tb.cell_delay_ps[INDEX][j]) \cell [j];

    assign arrival[j] = delayed;
  end

  always_ff @(posedge cap_clk[0]) early <= arrival[8:0];
  always_ff @(negedge cap_clk[0]) late  <= arrival[15:9];
`else
  always_ff @(posedge cap_clk[0]) early <= \cell [8:0];
  always_ff @(negedge cap_clk[0]) late  <= \cell [15:9];
`endif

  always_ff @(posedge cap_clk[0]) begin
    aligned     <= {late, early};
    meta_first  <= aligned;
    meta_second <= meta_first;
    last_sample <= meta_second[15];
  end

  // polarity and bubble smoothing
  // sample 0 of the window is the last instant of the previous period. an isolated sample is
  // overruled by its two neighbours, so one swapped pair of cells moves the edge by at most a code.
  logic [16:0] window, level, smooth;

  assign window = {meta_second, last_sample};
  assign level  = falling ? ~window : window;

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
      previous_q <= edge_position == 4'd0;
      position_q <= edge_position;
    end
  end

  logic [CODE_BITS-1:0] code_q;

  assign code_q = position_q - 4'd1;

  // event outputs
  // the edge was sampled seven cycles before cap_time reaches the output stage, one more when it
  // fell between the last instant of the previous period and instant 0
  localparam int DECODE_LATENCY = 7;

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

  always_ff @(posedge cap_clk[0] or posedge cap_rst) begin
    if (cap_rst) begin
      hit    <= 1'b0;
      code   <= '0;
      coarse <= '0;
    end else begin
      hit    <= found_r;
      code   <= code_r;
      coarse <= previous_r ? time_before : time_now;
    end
  end

endmodule
