/* verilator lint_off DECLFILENAME */
// module names carry the ets_ prefix and file names do not
module ets_merger
  import ets_pkg::*;
  import ets_variant_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst,

  input  logic                                          start,
  input  logic                                          discard,
  input  logic [3:0]                                    columns,
  input  logic                                          halt,
  output logic                                          done,

  output logic                                          mrg_rd_en,
  output logic [ROW_BITS-1:0]                           mrg_row,
  input  logic [BANKS-1:0][LANES-1:0][RECORD_BITS-1:0]  mrg_rd_data,
  output logic                                          mrg_clr_en,
  output logic [ROW_BITS-1:0]                           mrg_clr_row,

  output logic                                          col_valid,
  input  logic                                          col_ready,
  output logic                                          col_empty,
  output logic [SAMPLE_BITS-1:0]                        col_min,
  output logic [SAMPLE_BITS-1:0]                        col_max,
  output logic [15:0]                                   col_mean
);

  // geometry
  localparam int RECORDS          = BANKS * LANES;
  localparam int GROUP_BITS       = $clog2(WINDOW_CYCLES / BANKS);
  localparam int BIN_BITS         = $clog2(BINS);
  localparam int GROUP_BIN_BITS   = $clog2(RECORDS * PHASES);
  localparam int MIN_SHIFT        = BIN_BITS - 10;
  localparam int SUB_BITS         = PHASE_BITS > MIN_SHIFT ? PHASE_BITS - MIN_SHIFT : 0;
  localparam int SUBS             = 1 << SUB_BITS;
  localparam int LANE_BITS        = $clog2(RECORDS);
  localparam int COLUMN_BITS      = GROUP_BIN_BITS - MIN_SHIFT;

  localparam int ENTRY_SUM_BITS   = SUM_BITS + PHASE_BITS;
  localparam int ENTRY_COUNT_BITS = COUNT_BITS + PHASE_BITS;
  localparam int SPAN_BITS        = BIN_BITS - GROUP_BIN_BITS;
  localparam int COL_SUM_BITS     = SUM_BITS + SPAN_BITS;
  localparam int COL_COUNT_BITS   = COUNT_BITS + SPAN_BITS;
  localparam int DIVIDEND_BITS    = COL_SUM_BITS + 4;
  localparam int MEAN_BITS        = 16;
  localparam int OUT_DEPTH        = 4;

  typedef struct packed {
    logic [ENTRY_SUM_BITS-1:0]   sum;
    logic [ENTRY_COUNT_BITS-1:0] count;
    logic [SAMPLE_BITS-1:0]      min_n;
    logic [SAMPLE_BITS-1:0]      max;
  } entry_t;

  typedef struct packed {
    logic                   empty;
    logic [SAMPLE_BITS-1:0] min;
    logic [SAMPLE_BITS-1:0] max;
    logic [MEAN_BITS-1:0]   mean;
  } column_t;

  // merge control
  logic                   running, aborted, finished;
  logic [PHASE_BITS-1:0]  first_mask;
  logic [2:0]             sub_last, item_last;
  logic [COLUMN_BITS-1:0] column_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      aborted <= 1'b0;
      done    <= 1'b0;
    end else begin
      done <= 1'b0;
      if (!running) begin
        if (start) begin
          running <= 1'b1;
          aborted <= discard | halt;
        end
      end else begin
        if (halt) aborted <= 1'b1;
        if (finished) begin
          running <= 1'b0;
          done    <= 1'b1;
        end
      end
    end
  end

  // settings of one merge, fixed at start
  int shift_next;

  always_comb begin
    shift_next = BIN_BITS - int'(columns);
  end

  always_ff @(posedge clk) begin
    if (!running && start) begin
      first_mask  <= PHASE_BITS'((1 << (shift_next < PHASE_BITS ? shift_next : PHASE_BITS)) - 1);
      sub_last    <= 3'((1 << (shift_next < PHASE_BITS ? PHASE_BITS - shift_next : 0)) - 1);
      item_last   <= 3'((1 << (shift_next > PHASE_BITS ? shift_next - PHASE_BITS : 0)) - 1);
      column_last <= COLUMN_BITS'((1 << (GROUP_BIN_BITS - shift_next)) - 1);
    end
  end

  // row reader
  logic [PHASE_BITS-1:0] read_phase;
  logic [GROUP_BITS-1:0] read_group;
  logic                  reading_group, group_pending, reader_done;
  logic                  store_full;
  logic                  issue, read_gap;

  assign issue = running && !reader_done && (aborted || (!read_gap && (reading_group || !group_pending)));

  always_ff @(posedge clk) begin
    if (rst) begin
      mrg_rd_en     <= 1'b0;
      mrg_row       <= '0;
      read_phase    <= '0;
      read_group    <= '0;
      reading_group <= 1'b0;
      reader_done   <= 1'b0;
      read_gap      <= 1'b0;
    end else begin
      mrg_rd_en <= issue;
      read_gap  <= SUBS > 1 && issue && !aborted && (read_phase & first_mask) == first_mask &&
                   read_phase != PHASE_BITS'(PHASES - 1);
      if (!running) begin
        read_phase    <= '0;
        read_group    <= '0;
        reading_group <= 1'b0;
        reader_done   <= 1'b0;
      end else if (issue) begin
        mrg_row    <= {read_phase, read_group};
        read_phase <= read_phase + 1'b1;
        reading_group <= read_phase != PHASE_BITS'(PHASES - 1);
        if (read_phase == PHASE_BITS'(PHASES - 1)) begin
          read_group <= read_group + 1'b1;
          if (read_group == GROUP_BITS'((1 << GROUP_BITS) - 1)) reader_done <= 1'b1;
        end
      end
    end
  end

  // read pipeline and clear
  logic                  read_valid_1, read_valid_2, read_valid_3;
  logic [ROW_BITS-1:0]   read_row_1;
  logic [PHASE_BITS-1:0] read_phase_2, read_phase_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_valid_3 <= 1'b0;
      mrg_clr_en   <= 1'b0;
    end else begin
      read_valid_1 <= mrg_rd_en;
      read_valid_2 <= read_valid_1;
      read_valid_3 <= read_valid_2;
      mrg_clr_en   <= read_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    read_row_1   <= mrg_row;
    mrg_clr_row  <= read_row_1;
    read_phase_2 <= read_row_1[ROW_BITS-1 -: PHASE_BITS];
    read_phase_3 <= read_phase_2;
  end

  // records of the returned row
  entry_t [RECORDS-1:0] record;

  for (genvar o = 0; o < RECORDS; o++) begin : unpack
    logic [SUM_BITS-1:0]    sum;
    logic [COUNT_BITS-1:0]  count;
    logic [SAMPLE_BITS-1:0] min_n, max;

    assign sum   = mrg_rd_data[o / LANES][o % LANES][SUM_LSB +: SUM_BITS];
    assign count = mrg_rd_data[o / LANES][o % LANES][COUNT_LSB +: COUNT_BITS];
    assign min_n = mrg_rd_data[o / LANES][o % LANES][MIN_N_LSB +: SAMPLE_BITS];
    assign max   = mrg_rd_data[o / LANES][o % LANES][MAX_LSB +: SAMPLE_BITS];

    // an empty bin holds the cleared record, so its zero minimum and maximum never win
    always_ff @(posedge clk) begin
      record[o].sum   <= ENTRY_SUM_BITS'(sum);
      record[o].count <= ENTRY_COUNT_BITS'(count);
      record[o].min_n <= min_n;
      record[o].max   <= max;
    end
  end

  // partial columns of one group
  logic                   row_update;
  logic                   sub_end, group_end;
  logic                   sealing;
  logic [2:0]             seal_left;
  logic                   walk_active, column_busy, walk_go;
  logic [LANE_BITS-1:0]   walk_lane;
  logic [2:0]             walk_sub, walk_item;
  logic [COLUMN_BITS-1:0] walk_column;
  logic                   flush;
  entry_t [RECORDS-1:0]   lane_out;

  assign row_update = read_valid_3 && running && !aborted;
  assign flush      = !running || aborted;

  always_ff @(posedge clk) begin
    if (rst) begin
      sub_end   <= 1'b0;
      group_end <= 1'b0;
    end else begin
      sub_end   <= row_update && (read_phase_3 & first_mask) == first_mask;
      group_end <= row_update && read_phase_3 == PHASE_BITS'(PHASES - 1);
    end
  end

  // Heads add without a first-row select and are cleared by the flip-flop reset after each push, which
  // saves a LUT per bit. The reader leaves a one-cycle gap after every sub-range for that clear.
  for (genvar o = 0; o < RECORDS; o++) begin : lane
    entry_t head;
    logic   push, clear;

    if (SUBS > 1) begin : deep
      entry_t [SUBS-1:0] chain;

      assign push  = sub_end || sealing || (walk_active && walk_lane == LANE_BITS'(o));
      assign clear = push || flush;

      always_ff @(posedge clk) begin
        if (push) chain <= {chain[SUBS-2:0], head};
      end

      assign lane_out[o] = chain[SUBS-1];
    end else begin : single
      assign push  = walk_active && walk_lane == LANE_BITS'(o);
      assign clear = push || flush;

      assign lane_out[o] = head;
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        head <= '0;
      end else if (row_update) begin
        head.sum   <= head.sum + record[o].sum;
        head.count <= head.count + record[o].count;
        if (record[o].min_n > head.min_n) head.min_n <= record[o].min_n;
        if (record[o].max > head.max) head.max <= record[o].max;
      end
    end
  end

  // column walk over the sealed group
  logic                   pick_valid, pick_first, pick_last;
  entry_t                 pick;
  logic                   column_taken;

  assign walk_go = store_full && !column_busy;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      store_full    <= 1'b0;
      group_pending <= 1'b0;
      sealing       <= 1'b0;
      seal_left     <= '0;
      walk_active   <= 1'b0;
      column_busy   <= 1'b0;
      walk_lane     <= '0;
      walk_sub      <= '0;
      walk_item     <= '0;
      walk_column   <= '0;
      pick_valid    <= 1'b0;
    end else begin
      if (issue && read_phase == '0) group_pending <= 1'b1;
      if (column_taken) column_busy <= 1'b0;

      // after the last push, shift until sub-range 0 sits at the end of every chain
      if (SUBS == 1) begin
        if (row_update && read_phase_3 == PHASE_BITS'(PHASES - 1)) store_full <= 1'b1;
      end else if (sub_end && group_end) begin
        if (sub_last == 3'(SUBS - 1)) begin
          store_full <= 1'b1;
        end else begin
          sealing   <= 1'b1;
          seal_left <= 3'(SUBS - 2) - sub_last;
        end
      end
      if (sealing) begin
        seal_left <= seal_left - 1'b1;
        if (seal_left == '0) begin
          sealing    <= 1'b0;
          store_full <= 1'b1;
        end
      end

      if (walk_go) begin
        walk_active <= 1'b1;
        column_busy <= 1'b1;
        walk_item   <= '0;
      end

      pick_valid <= walk_active;
      if (walk_active) begin
        if (walk_sub == sub_last) begin
          walk_sub  <= '0;
          walk_lane <= walk_lane + 1'b1;
        end else begin
          walk_sub <= walk_sub + 1'b1;
        end

        if (walk_item == item_last) begin
          walk_active <= 1'b0;
          if (walk_column == column_last) begin
            walk_column   <= '0;
            store_full    <= 1'b0;
            group_pending <= 1'b0;
          end else begin
            walk_column <= walk_column + 1'b1;
          end
        end else begin
          walk_item <= walk_item + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    pick       <= lane_out[walk_lane];
    pick_first <= walk_item == '0;
    pick_last  <= walk_item == item_last;
  end

  // column totals
  logic [COL_SUM_BITS-1:0]   total_sum;
  logic [COL_COUNT_BITS-1:0] total_count;
  logic [SAMPLE_BITS-1:0]    total_min_n, total_max;
  logic                      total_ready;

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      if (pick_first) begin
        total_sum   <= COL_SUM_BITS'(pick.sum);
        total_count <= COL_COUNT_BITS'(pick.count);
        total_min_n <= pick.min_n;
        total_max   <= pick.max;
      end else begin
        total_sum   <= total_sum + COL_SUM_BITS'(pick.sum);
        total_count <= total_count + COL_COUNT_BITS'(pick.count);
        if (pick.min_n > total_min_n) total_min_n <= pick.min_n;
        if (pick.max > total_max) total_max <= pick.max;
      end
    end
  end

  // dividend
  logic                       dividend_valid;
  logic [DIVIDEND_BITS-1:0]   dividend;
  logic [COL_COUNT_BITS-1:0]  divisor_next;
  logic                       empty_next;
  logic [SAMPLE_BITS-1:0]     min_next, max_next;
  logic                       divider_load;

  assign column_taken = total_ready && (!dividend_valid || divider_load);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      total_ready    <= 1'b0;
      dividend_valid <= 1'b0;
    end else begin
      if (pick_valid && pick_last) total_ready <= 1'b1;
      else if (column_taken) total_ready <= 1'b0;

      if (column_taken) dividend_valid <= 1'b1;
      else if (divider_load) dividend_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (column_taken) begin
      dividend     <= DIVIDEND_BITS'({total_sum, 4'b0000}) + DIVIDEND_BITS'(total_count >> 1);
      divisor_next <= total_count;
      empty_next   <= total_count == '0;
      min_next     <= ~total_min_n;
      max_next     <= total_max;
    end
  end

  // restoring divider, one quotient bit per cycle
  logic                      divide_busy, divide_hold;
  logic [3:0]                divide_step;
  logic [COL_COUNT_BITS-1:0] remainder, divisor;
  logic [MEAN_BITS-1:0]      quotient;
  column_t                   divide_column;
  logic [COL_COUNT_BITS:0]   partial;
  logic [COL_COUNT_BITS+1:0] difference;
  logic                      quotient_bit;
  logic [MEAN_BITS-1:0]      quotient_final;
  logic                      result_push;
  column_t                   result;
  logic                      out_full;

  assign partial        = {remainder, quotient[MEAN_BITS-1]};
  assign difference     = {1'b0, partial} - {2'b00, divisor};
  assign quotient_bit   = !difference[COL_COUNT_BITS+1];
  assign quotient_final = {quotient[MEAN_BITS-2:0], quotient_bit};

  assign result_push  = ((divide_busy && divide_step == 4'd15) || divide_hold) && !out_full;
  assign divider_load = dividend_valid && ((!divide_busy && !divide_hold) || result_push);

  always_comb begin
    result      = divide_column;
    result.mean = divide_hold ? quotient : quotient_final;
    if (divide_column.empty) result.mean = '0;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      divide_busy <= 1'b0;
      divide_hold <= 1'b0;
      divide_step <= '0;
    end else begin
      if (divide_busy) begin
        divide_step <= divide_step + 1'b1;
        remainder   <= quotient_bit ? difference[COL_COUNT_BITS-1:0] : partial[COL_COUNT_BITS-1:0];
        quotient    <= quotient_final;
        if (divide_step == 4'd15) begin
          divide_busy <= 1'b0;
          divide_hold <= out_full;
        end
      end else if (result_push) begin
        divide_hold <= 1'b0;
      end

      // the quotient fits 16 bits because sum <= 4095 count, so the top of the dividend is below the divisor
      if (divider_load) begin
        divide_busy         <= 1'b1;
        divide_hold         <= 1'b0;
        divide_step         <= '0;
        remainder           <= dividend[MEAN_BITS +: COL_COUNT_BITS];
        quotient            <= dividend[MEAN_BITS-1:0];
        divisor             <= divisor_next;
        divide_column.empty <= empty_next;
        divide_column.min   <= empty_next ? '0 : min_next;
        divide_column.max   <= empty_next ? '0 : max_next;
        divide_column.mean  <= '0;
      end
    end
  end

  // output queue
  column_t [OUT_DEPTH-1:0]     out_queue;
  logic [$clog2(OUT_DEPTH):0]  out_count;
  logic                        out_pop;

  assign out_full  = out_count == ($clog2(OUT_DEPTH)+1)'(OUT_DEPTH);
  assign col_valid = out_count != '0;
  assign out_pop   = col_valid && col_ready;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      out_count <= '0;
    end else begin
      out_count <= out_count + ($clog2(OUT_DEPTH)+1)'(result_push) - ($clog2(OUT_DEPTH)+1)'(out_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (out_pop) begin
      for (int i = 0; i < OUT_DEPTH - 1; i++) out_queue[i] <= out_queue[i + 1];
    end
    if (result_push) out_queue[out_count - ($clog2(OUT_DEPTH)+1)'(out_pop)] <= result;
  end

  assign col_empty = out_queue[0].empty;
  assign col_min   = out_queue[0].min;
  assign col_max   = out_queue[0].max;
  assign col_mean  = out_queue[0].mean;

  // end of merge
  assign finished = reader_done && !mrg_rd_en && !read_valid_1 && !read_valid_2 && !read_valid_3 &&
                    (aborted || (!group_pending && !store_full && !column_busy && !dividend_valid &&
                                 !divide_busy && !divide_hold && out_count == '0));

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst && result_push && !result.empty) begin
      assert ({result.min, 4'b0000} <= result.mean && result.mean <= {result.max, 4'b0000})
        else $error("ets_merger: mean %h outside 16 min %h and 16 max %h", result.mean, result.min, result.max);
    end
    if (!rst && !running && start) begin
      assert (columns >= 4'd7 && columns <= 4'd10)
        else $error("ets_merger: COLUMNS %0d outside 7 to 10", columns);
    end
  end
`endif

endmodule
