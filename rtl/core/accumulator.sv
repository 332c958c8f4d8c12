/* verilator lint_off DECLFILENAME */
// module names carry the ets_ prefix and file names do not
module ets_accumulator
  import ets_pkg::*;
  import ets_variant_pkg::*;
#(
  localparam int LANE_BITS      = $clog2(LANES),
  localparam int WORD_BITS      = LANES * RECORD_BITS,
  localparam int ROWS_PER_PHASE = WINDOW_CYCLES / BANKS,
  localparam int LEAD_BITS      = 10,
  localparam int TAPS           = SKEW_MAX + 2,
  localparam int LANES_BITS     = CHANNELS * LANES * SAMPLE_BITS
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic [SMP_BITS-1:0]     stream_data,
  input  logic                    open_valid,
  input  logic                    open_slot,
  input  logic [PHASE_BITS-1:0]   open_phase,
  input  logic [LANE_BITS-1:0]    open_offset,
  input  logic                    open_buffer,
  input  logic                    flush,
  output logic [1:0]              window_done,
  output logic [1:0]              window_done_buffer,

  input  logic                    merge_buffer,
  input  logic [CHANNELS-1:0]     mrg_rd_en,
  input  logic [CHANNELS-1:0][ROW_BITS-1:0] mrg_row,
  output logic [CHANNELS-1:0][BANKS-1:0][LANES-1:0][RECORD_BITS-1:0] mrg_rd_data,
  input  logic [CHANNELS-1:0]     mrg_clr_en,
  input  logic [CHANNELS-1:0][ROW_BITS-1:0] mrg_clr_row
);

  // beat line
  logic [SMP_BITS-1:0] beat_line [1:TAPS];

  always_ff @(posedge clk) begin
    beat_line[1] <= stream_data;
    for (int j = 2; j <= TAPS; j++) beat_line[j] <= beat_line[j-1];
  end

  // window slots
  logic                  slot_issuing [2];
  logic                  slot_writing [2];
  logic                  slot_buffer  [2];
  logic [PHASE_BITS-1:0] slot_phase   [2];
  logic [LANE_BITS-1:0]  slot_offset  [2];
  logic [3:0]            slot_skew    [2];
  logic [LEAD_BITS-1:0]  slot_lead    [2];

  // the own slot of an opening window has issued its last word by then, so only the other slot is checked
  logic [3:0]           open_skew;
  logic                 skew_found;
  logic [LEAD_BITS-1:0] other_lead;
  logic                 other_writing;

  assign other_lead    = slot_lead[!open_slot];
  assign other_writing = slot_writing[!open_slot];

  // closed form of the smallest skew with D = lead + 2 + skew > RMW_LATENCY and D mod 4 != 0, valid while
  // RMW_LATENCY + 1 is not a multiple of 4, because the search over all skews missed 107 MHz in variant B
  always_comb begin
    if (!other_writing) begin
      open_skew  = '0;
      skew_found = 1'b1;
    end else if ($signed(other_lead) > $signed(LEAD_BITS'(RMW_LATENCY - 2))) begin
      open_skew  = (other_lead[1:0] == 2'd2) ? 4'd1 : 4'd0;
      skew_found = 1'b1;
    end else begin
      open_skew  = 4'(LEAD_BITS'(RMW_LATENCY - 1) - other_lead);
      skew_found = $signed(other_lead) >= $signed(LEAD_BITS'(RMW_LATENCY - 1 - SKEW_MAX));
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (open_valid && open_slot == 1'(s)) begin
        slot_buffer[s] <= open_buffer;
        slot_phase[s]  <= open_phase;
        slot_offset[s] <= open_offset;
        slot_skew[s]   <= open_skew;
        slot_lead[s]   <= LEAD_BITS'(-1) - LEAD_BITS'(open_skew);
      end else begin
        slot_lead[s] <= slot_lead[s] + 1'b1;
      end
    end
  end

  // word k is issued at lead k and written five cycles later
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (rst || flush) begin
        slot_issuing[s] <= 1'b0;
        slot_writing[s] <= 1'b0;
      end else if (open_valid && open_slot == 1'(s)) begin
        slot_issuing[s] <= 1'b1;
        slot_writing[s] <= 1'b1;
      end else begin
        if (slot_lead[s] == LEAD_BITS'(WINDOW_CYCLES - 1)) slot_issuing[s] <= 1'b0;
        if (slot_lead[s] == LEAD_BITS'(WINDOW_CYCLES + 4)) slot_writing[s] <= 1'b0;
      end
    end
  end

  // word taps, registered one cycle ahead of the issue
  logic                  issue       [2];
  logic [ROW_BITS-1:0]   issue_row   [2];
  logic                  issue_last  [2];
  logic [LANES_BITS-1:0] issue_lanes [2];

  for (genvar s = 0; s < 2; s++) begin : slot
    logic [SMP_BITS-1:0] later, earlier;
    logic [2*LANES*SAMPLE_BITS-1:0] tap [CHANNELS];

    assign later   = beat_line[slot_skew[s] + 1];
    assign earlier = beat_line[slot_skew[s] + 2];

    // channel sample m of a beat is lane m / ADCS_PER_CHANNEL of ADC m mod ADCS_PER_CHANNEL of the channel
    for (genvar c = 0; c < CHANNELS; c++) begin : channel
      for (genvar m = 0; m < LANES; m++) begin : lane
        localparam int SOURCE = (2 * (c * ADCS_PER_CHANNEL + m % ADCS_PER_CHANNEL) + m / ADCS_PER_CHANNEL) * SAMPLE_BITS;
        always_ff @(posedge clk) begin
          tap[c][m*SAMPLE_BITS +: SAMPLE_BITS]           <= earlier[SOURCE +: SAMPLE_BITS];
          tap[c][(LANES+m)*SAMPLE_BITS +: SAMPLE_BITS]   <= later[SOURCE +: SAMPLE_BITS];
        end
        assign issue_lanes[s][(c*LANES+m)*SAMPLE_BITS +: SAMPLE_BITS] =
          tap[c][(int'(slot_offset[s]) + m)*SAMPLE_BITS +: SAMPLE_BITS];
      end
    end

    assign issue[s]      = slot_issuing[s] && !slot_lead[s][LEAD_BITS-1];
    assign issue_row[s]  = ROW_BITS'(int'(slot_phase[s]) * ROWS_PER_PHASE + int'(slot_lead[s][LEAD_BITS-1:2]));
    assign issue_last[s] = slot_lead[s] == LEAD_BITS'(WINDOW_CYCLES - 1);
  end

  // bank pipelines, word k of a window goes to bank k mod 4 and each bank number serves both buffers
  logic [1:0]            hit          [BANKS];
  logic                  valid        [5][BANKS];
  logic                  stage_slot   [5][BANKS];
  logic                  stage_buffer [5][BANKS];
  logic                  stage_last   [5][BANKS];
  logic [ROW_BITS-1:0]   stage_row    [5][BANKS];
  logic [LANES_BITS-1:0] sample       [4][BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < 2; s++) begin
        hit[b][s] = issue[s] && slot_lead[s][1:0] == 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      stage_slot[0][b]   <= hit[b][1];
      stage_buffer[0][b] <= hit[b][1] ? slot_buffer[1] : slot_buffer[0];
      stage_last[0][b]   <= hit[b][1] ? issue_last[1]  : issue_last[0];
      stage_row[0][b]    <= hit[b][1] ? issue_row[1]   : issue_row[0];
      sample[0][b]       <= hit[b][1] ? issue_lanes[1] : issue_lanes[0];
      for (int i = 1; i < 5; i++) begin
        stage_slot[i][b]   <= stage_slot[i-1][b];
        stage_buffer[i][b] <= stage_buffer[i-1][b];
        stage_last[i][b]   <= stage_last[i-1][b];
        stage_row[i][b]    <= stage_row[i-1][b];
      end
      for (int i = 1; i < 4; i++) sample[i][b] <= sample[i-1][b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst || flush) begin
        for (int i = 0; i < 5; i++) valid[i][b] <= 1'b0;
      end else begin
        valid[0][b] <= hit[b] != 2'b00;
        for (int i = 1; i < 5; i++) valid[i][b] <= valid[i-1][b];
      end
    end
  end

  // done at the last write of a window
  logic [1:0] last_write, last_write_buffer;

  always_comb begin
    last_write        = '0;
    last_write_buffer = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (valid[4][b] && stage_last[4][b]) begin
        if (stage_slot[4][b]) begin
          last_write[1]        = 1'b1;
          last_write_buffer[1] = stage_buffer[4][b];
        end else begin
          last_write[0]        = 1'b1;
          last_write_buffer[0] = stage_buffer[4][b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      window_done        <= '0;
      window_done_buffer <= '0;
    end else begin
      window_done        <= last_write;
      window_done_buffer <= last_write_buffer;
    end
  end

  // record banks and updates, per channel
  for (genvar c = 0; c < CHANNELS; c++) begin : channel
    logic [WORD_BITS-1:0] read_q  [2][BANKS];
    logic [WORD_BITS-1:0] fetched [BANKS];
    logic [WORD_BITS-1:0] updated [BANKS];

    for (genvar u = 0; u < 2; u++) begin : buffer
      for (genvar b = 0; b < BANKS; b++) begin : bank
        // the schedule never reads a word on the edge of its write, so yosys is told to build no collision bypass
        (* no_rw_check *) logic [WORD_BITS-1:0] records [ROWS_PER_BANK];
        logic                 read_en, write_en, slot_read, slot_write, clear;
        logic [ROW_BITS-1:0]  read_row, write_row;
        logic [WORD_BITS-1:0] read_data, write_data;

        assign slot_read  = valid[0][b] && stage_buffer[0][b] == 1'(u);
        assign read_en    = slot_read || (mrg_rd_en[c] && merge_buffer == 1'(u));
        assign read_row   = slot_read ? stage_row[0][b] : mrg_row[c];

        assign clear      = mrg_clr_en[c] && merge_buffer == 1'(u);
        assign write_en   = slot_write || clear;
        assign write_row  = slot_write ? stage_row[4][b] : mrg_clr_row[c];
        assign write_data = slot_write ? updated[b] : '0;

        // the write select is registered a stage early, per channel, to keep the flush and the buffer compare
        // off the wide data path, and a write already in its last stage when a flush starts still lands
        always_ff @(posedge clk) begin
          if (rst) slot_write <= 1'b0;
          else     slot_write <= valid[3][b] && !flush && stage_buffer[3][b] == 1'(u);
        end

        always_ff @(posedge clk) begin
          if (write_en) records[write_row] <= write_data;
        end

        always_ff @(posedge clk) begin
          if (read_en) read_data <= records[read_row];
          read_q[u][b] <= read_data;
        end

`ifndef SYNTHESIS
        always @(posedge clk) begin
          if (!rst) begin
            assert (!(slot_read && mrg_rd_en[c] && merge_buffer == 1'(u)))
              else $error("channel %0d buffer %0d bank %0d: slot and merger read together", c, u, b);
            assert (!(slot_write && clear))
              else $error("channel %0d buffer %0d bank %0d: slot and merger write together", c, u, b);
          end
        end
`endif
      end
    end

    for (genvar b = 0; b < BANKS; b++) begin : update
      assign mrg_rd_data[c][b] = merge_buffer ? read_q[1][b] : read_q[0][b];

      always_ff @(posedge clk) begin
        fetched[b] <= stage_buffer[2][b] ? read_q[1][b] : read_q[0][b];
        for (int m = 0; m < LANES; m++) begin
          updated[b][m*RECORD_BITS +: RECORD_BITS] <=
            record_update(fetched[b][m*RECORD_BITS +: RECORD_BITS], sample[3][b][(c*LANES+m)*SAMPLE_BITS +: SAMPLE_BITS]);
        end
      end
    end
  end

`ifndef SYNTHESIS
  // schedule checks that stand in for the missing bypass
  always @(posedge clk) begin
    if (!rst && !flush) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (hit[b] != 2'b11)
          else $error("bank %0d takes two updates in one cycle", b);
        for (int i = 1; i < 5; i++) begin
          assert (!(valid[0][b] && valid[i][b] && stage_buffer[i][b] == stage_buffer[0][b] &&
                    stage_row[i][b] == stage_row[0][b]))
            else $error("bank %0d row %0d read while its write is pending", b, stage_row[0][b]);
        end
      end
      if (open_valid) begin
        assert (skew_found) else $error("no skew fits the window opening in slot %0d", open_slot);
        assert (!slot_issuing[open_slot]) else $error("slot %0d opens while its window is still issuing", open_slot);
      end
    end
  end
`endif

endmodule
