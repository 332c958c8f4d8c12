/* verilator lint_off DECLFILENAME */
// the file names follow the unit list, without the ets_ prefix of the module
module ets_ring (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        frm_valid,
  output logic        frm_ready,
  input  logic [15:0] frm_data,
  input  logic        frm_last,
  input  logic        frm_abort,

  input  logic        rb_req,
  input  logic        rb_write,
  input  logic [15:0] rb_addr,
  // only bits [9:0] of a write are defined for this unit
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] rb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rb_ack,
  output logic        rb_error,
  output logic [31:0] rb_rdata,

  input  logic        sdram_clk,
  input  logic        sdram_rst,
  input  logic        sdram_ready,
  output logic        mem_req_valid,
  input  logic        mem_req_ready,
  output logic        mem_req_write,
  output logic [23:0] mem_req_addr,
  output logic [14:0] mem_req_length,
  input  logic        mem_req_done,
  output logic        mem_wr_valid,
  input  logic        mem_wr_ready,
  output logic [15:0] mem_wr_data,
  input  logic        mem_rd_valid,
  input  logic [15:0] mem_rd_data,

  input  logic        usb_clk,
  input  logic        usb_rst,
  output logic        fr_valid,
  input  logic        fr_ready,
  output logic [7:0]  fr_data,
  output logic        fr_last,
  output logic [9:0]  fr_slot,
  output logic [31:0] fr_bytes,

  output logic        writer_idle
);

  import ets_pkg::*;

  localparam int CHUNK = 256;
  localparam int BUFFER_WORDS = 1024;
  localparam int BUFFER_LIMIT = BUFFER_WORDS - 4;

  localparam logic [15:0] ADDR_STREAM_CONTROL = 16'h0015;
  localparam logic [15:0] ADDR_RING_NEWEST    = 16'h00B0;
  localparam logic [15:0] ADDR_RING_SEQUENCE  = 16'h00B1;
  localparam logic [15:0] ADDR_RING_READ      = 16'h00B2;
  localparam logic [15:0] ADDR_RING_STATUS    = 16'h00B3;

  // reset copies
  logic sdram_rst_core, core_rst_sdram, sdram_rst_usb;
  logic both_rst, handshake_rst_core, handshake_rst_sdram;

  ets_reset_sync sdram_reset_core (.clk(core_clk), .rst_in(sdram_rst), .rst_out(sdram_rst_core));
  ets_reset_sync core_reset_sdram (.clk(sdram_clk), .rst_in(core_rst), .rst_out(core_rst_sdram));
  ets_reset_sync sdram_reset_usb (.clk(usb_clk), .rst_in(sdram_rst), .rst_out(sdram_rst_usb));

  // the handshake resets on both sides together, so no stale toggle gives a pulse after a reset
  assign both_rst = core_rst | sdram_rst;
  ets_reset_sync handshake_reset_core (.clk(core_clk), .rst_in(both_rst), .rst_out(handshake_rst_core));
  ets_reset_sync handshake_reset_sdram (.clk(sdram_clk), .rst_in(both_rst), .rst_out(handshake_rst_sdram));

  // a second copy with the same timing gates the request, because the first is an asynchronous reset
  logic handshake_hold;
  ets_reset_sync handshake_hold_core (.clk(core_clk), .rst_in(both_rst), .rst_out(handshake_hold));

  // frame input on core_clk
  logic        in_full, in_write, in_frame, drop_frame, abort_pending;
  logic [18:0] in_entry;

  always_comb begin
    in_write = 1'b0;
    in_entry = {!in_frame, frm_last, 1'b0, frm_data};
    frm_ready = drop_frame ? !sdram_rst_core : !in_full && !abort_pending;
    if (!drop_frame) begin
      if (frm_abort || abort_pending) begin
        in_write = !in_full;
        in_entry = {1'b0, 1'b0, 1'b1, 16'h0000};
      end else begin
        in_write = frm_valid && frm_ready;
      end
    end
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      in_frame <= 1'b0;
      drop_frame <= 1'b0;
      abort_pending <= 1'b0;
    end else if (sdram_rst_core) begin
      // the fifo behind is cleared, so the rest of a cut frame is dropped here
      drop_frame <= (in_frame || drop_frame) && !frm_abort;
      in_frame <= 1'b0;
      abort_pending <= 1'b0;
    end else if (drop_frame) begin
      if ((frm_valid && frm_last) || frm_abort) drop_frame <= 1'b0;
    end else begin
      if (frm_abort && in_full) abort_pending <= 1'b1;
      else if (abort_pending && !in_full) abort_pending <= 1'b0;
      if (frm_abort || abort_pending) in_frame <= 1'b0;
      else if (in_write) in_frame <= !frm_last;
    end
  end

  logic        fifo_empty, fifo_pop;
  logic [18:0] fifo_head;

  ets_async_fifo #(.WIDTH(19), .DEPTH_BITS(4)) in_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst), .wr_en(in_write), .wr_data(in_entry), .wr_full(in_full),
    .rd_clk(sdram_clk), .rd_rst(sdram_rst), .rd_en(fifo_pop), .rd_data(fifo_head), .rd_empty(fifo_empty)
  );

  // stage after the input fifo
  logic [18:0] stage [2];
  logic [1:0]  stage_count;
  logic        in_empty, in_pop;
  logic        head_start, head_last, head_abort;
  logic [15:0] head_data;

  assign fifo_pop = !fifo_empty && stage_count != 2'd2;
  assign in_empty = stage_count == 0;
  assign {head_start, head_last, head_abort, head_data} = stage[0];

  always_ff @(posedge sdram_clk) begin
    if (in_pop) stage[0] <= stage[1];
    if (fifo_pop) begin
      if (stage_count == 0 || (stage_count == 1 && in_pop)) stage[0] <= fifo_head;
      else stage[1] <= fifo_head;
    end
  end

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) stage_count <= '0;
    else if (core_rst_sdram) stage_count <= '0;
    else if (fifo_pop && !in_pop) stage_count <= stage_count + 1'b1;
    else if (in_pop && !fifo_pop) stage_count <= stage_count - 1'b1;
  end

  // head_claimable stands for !in_empty && head_start && !head_abort, decoded as the stage loads,
  // so the writer's claim waits on one gate
  logic head_claimable;

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) head_claimable <= 1'b0;
    else if (core_rst_sdram) head_claimable <= 1'b0;
    else if (fifo_pop && (stage_count == 0 || (stage_count == 1 && in_pop))) head_claimable <= fifo_head[18] && !fifo_head[16];
    else if (in_pop) head_claimable <= stage_count == 2'd2 && stage[1][18] && !stage[1][16];
  end

  // directory, one entry per slot: [15] valid, [14:0] frame words
  // a slot is never read in the cycle that it is written, so no collision logic is wanted
  (* no_rw_check *) logic [15:0] directory [RING_SLOTS];
  logic        dir_write;
  logic [9:0]  dir_write_slot;
  logic [15:0] dir_write_data;
  logic        dir_write_q;
  logic [9:0]  dir_write_slot_q;
  logic [15:0] dir_write_data_q;
  logic [9:0]  dir_read_slot;
  logic [15:0] dir_read_data, dir_entry;
  logic [10:0] sweep;
  logic        ring_ready;

  always_ff @(posedge sdram_clk) begin
    if (dir_write_q) directory[dir_write_slot_q] <= dir_write_data_q;
    dir_read_data <= directory[dir_read_slot];
    dir_entry <= dir_read_data;
  end

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) sweep <= '0;
    else if (!sweep[10]) sweep <= sweep + 1'b1;
  end

  logic       sweep_done;
  logic [9:0] sweep_slot;

  assign sweep_done = sweep[10];
  assign sweep_slot = sweep[9:0];
  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) ring_ready <= 1'b0;
    else ring_ready <= sweep_done && sdram_ready;
  end

  // write buffer
  (* no_rw_check *) logic [15:0] write_mem [BUFFER_WORDS];
  logic [10:0] write_head, write_tail, write_next_head;
  logic        write_unread;
  logic [15:0] write_ram_q;
  logic        write_ram_read, write_ram_pending;
  logic [15:0] write_hold_a, write_hold_b;
  logic [1:0]  write_hold_count;
  logic        write_hold_in, write_hold_out;
  logic [15:0] write_word;
  logic [10:0] write_fill;
  logic        write_push, write_pop, write_flush;
  logic        push_q, push_last_q;
  logic [15:0] push_data_q;

  // push one cycle after the take
  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      push_q <= 1'b0;
      push_last_q <= 1'b0;
    end else begin
      push_q <= write_push;
      push_last_q <= head_last;
    end
  end

  always_ff @(posedge sdram_clk) push_data_q <= head_data;

  always_ff @(posedge sdram_clk) begin
    if (push_q) write_mem[write_tail[9:0]] <= push_data_q;
    write_ram_q <= write_mem[write_head[9:0]];
  end

  // fetch into the output stage
  // write_unread stands for write_tail != write_head, kept as a flag to shorten the fetch decision
  assign write_ram_read = write_unread &&
                          (write_hold_count == 0 || (write_hold_count == 1 && (!write_ram_pending || write_pop)) ||
                           (write_hold_count == 2 && write_pop && !write_ram_pending));

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      write_head <= '0;
      write_next_head <= 11'd1;
      write_unread <= 1'b0;
      write_tail <= '0;
      write_ram_pending <= 1'b0;
      write_hold_count <= '0;
      write_fill <= '0;
    end else if (write_flush) begin
      write_head <= write_tail;
      write_next_head <= write_tail + 1'b1;
      write_unread <= 1'b0;
      write_ram_pending <= 1'b0;
      write_hold_count <= '0;
      write_fill <= '0;
    end else begin
      if (push_q) write_tail <= write_tail + 1'b1;
      if (write_ram_read) begin
        write_head <= write_next_head;
        write_next_head <= write_next_head + 1'b1;
      end
      write_unread <= push_q || (write_ram_read ? write_tail != write_next_head : write_unread);
      write_ram_pending <= write_ram_read;
      if (push_q && !write_pop) write_fill <= write_fill + 1'b1;
      else if (write_pop && !push_q) write_fill <= write_fill - 1'b1;
      if (write_ram_pending && !write_pop) write_hold_count <= write_hold_count + 1'b1;
      else if (write_pop && !write_ram_pending) write_hold_count <= write_hold_count - 1'b1;
    end
  end

  // the output stage is a two-entry ring loaded straight from the RAM, because the RAM output
  // has no register and leaves no time for a multiplexer in front of a flip-flop
  always_ff @(posedge sdram_clk) begin
    if (write_ram_pending && !write_hold_in) write_hold_a <= write_ram_q;
    if (write_ram_pending && write_hold_in) write_hold_b <= write_ram_q;
  end

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      write_hold_in <= 1'b0;
      write_hold_out <= 1'b0;
    end else if (write_flush) begin
      write_hold_in <= 1'b0;
      write_hold_out <= 1'b0;
    end else begin
      if (write_ram_pending) write_hold_in <= !write_hold_in;
      if (write_pop) write_hold_out <= !write_hold_out;
    end
  end

  assign write_word = write_hold_out ? write_hold_b : write_hold_a;

  // memory arbiter
  typedef enum logic [1:0] {REQ_INVALIDATE, REQ_PAYLOAD, REQ_HEADER} request_kind_t;

  logic        writer_req, reader_req;
  logic [23:0] writer_req_addr, reader_req_addr;
  logic [14:0] writer_req_length, reader_req_length;
  request_kind_t writer_req_kind;
  logic        mem_busy, mem_owner_reader, last_owner_reader, grant_reader;
  logic        writer_done, reader_done;

  assign grant_reader = reader_req && (!writer_req || !last_owner_reader);
  assign mem_req_valid = !mem_busy && (writer_req || reader_req);
  assign mem_req_write = !grant_reader;
  assign mem_req_addr = grant_reader ? reader_req_addr : writer_req_addr;
  assign mem_req_length = grant_reader ? reader_req_length : writer_req_length;

  assign writer_done = mem_req_done && mem_busy && !mem_owner_reader;
  assign reader_done = mem_req_done && mem_busy && mem_owner_reader;

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      mem_busy <= 1'b0;
      mem_owner_reader <= 1'b0;
      last_owner_reader <= 1'b0;
    end else begin
      if (mem_req_valid && mem_req_ready) begin
        mem_busy <= 1'b1;
        mem_owner_reader <= grant_reader;
        last_owner_reader <= grant_reader;
      end else if (mem_req_done) begin
        mem_busy <= 1'b0;
      end
    end
  end

  // write data
  // the feed flags are set when the request is accepted, since the writer does not change the
  // request kind while its request is pending, and they keep the arbiter off the write hand-off
  logic payload_feeding, invalidate_feeding;

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      payload_feeding <= 1'b0;
      invalidate_feeding <= 1'b0;
    end else if (mem_req_valid && mem_req_ready) begin
      payload_feeding <= !grant_reader && writer_req_kind != REQ_INVALIDATE;
      invalidate_feeding <= !grant_reader && writer_req_kind == REQ_INVALIDATE;
    end else if (mem_req_done) begin
      payload_feeding <= 1'b0;
      invalidate_feeding <= 1'b0;
    end
  end

  assign mem_wr_valid = invalidate_feeding || (payload_feeding && write_hold_count != 0);
  assign mem_wr_data = writer_req_kind == REQ_INVALIDATE ? 16'h0000 : write_word;
  assign write_pop = payload_feeding && write_hold_count != 0 && mem_wr_ready;

  // writer
  typedef enum logic [1:0] {W_IDLE, W_FRAME, W_HEADER} writer_state_t;

  writer_state_t writer_state;
  logic [9:0]  writer_slot;
  logic [14:0] frame_words, payload_free, payload_chunk;
  logic [13:0] payload_addr;
  logic        issue_payload, payload_due, header_due, frame_started, buffer_room, frame_accept;
  logic        frame_end, frame_bad, writer_req_pending;
  logic [3:0]  header_index;
  logic [15:0] sequence_low, sequence_high;
  logic        writer_claim, writer_commit;
  logic [9:0]  claim_slot, next_slot, after_next_slot;

  logic [9:0]  newest;
  logic [31:0] newest_sequence;
  logic        committed_any;
  logic        stream_enable, stream_pending;
  logic [15:0] not_streamed;
  logic        stream_missed, not_streamed_full;

  logic        hold_active;
  logic [9:0]  hold_slot;

  // the chunk trails payload_free by a cycle, as payload_due does, so it never exceeds the counted words
  always_ff @(posedge sdram_clk) payload_chunk <= |payload_free[14:8] ? 15'(CHUNK) : payload_free;
  // registered request decisions
  assign issue_payload = writer_state == W_FRAME && !frame_bad && !writer_req_pending && payload_due;
  assign frame_accept = writer_state == W_FRAME && !frame_end && !frame_bad && buffer_room;

  // the free count trails both counters by a cycle, so a request never takes an uncounted word
  logic [14:0] payload_counted, payload_taken;
  logic        payload_word, push_qq;

  assign payload_word = push_q && frame_words >= 15'(HEADER_WORDS);

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      payload_counted <= '0;
      payload_taken <= '0;
      payload_free <= '0;
      push_qq <= 1'b0;
    end else begin
      if (writer_claim) begin
        payload_counted <= '0;
        payload_taken <= '0;
      end else begin
        if (payload_word) payload_counted <= payload_counted + 1'b1;
        if (issue_payload) payload_taken <= payload_taken + payload_chunk;
      end
      payload_free <= payload_counted - payload_taken;
      push_qq <= push_q;
    end
  end

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      payload_due <= 1'b0;
      header_due <= 1'b0;
      buffer_room <= 1'b0;
    end else begin
      header_due <= writer_state == W_FRAME && frame_end && payload_free == 0 && !push_q && !push_qq && !payload_due;
      payload_due <= |payload_free[14:8] || (frame_end && payload_free != 0);
      buffer_room <= write_fill < 11'(BUFFER_LIMIT);
    end
  end

  // the skip decision is registered, so a claim can miss a hold taken in the same cycle; the
  // reader checks the claim two cycles after taking the hold to cover that case, and the writer
  // waits one idle cycle after a commit so that the decision sees the new commit pointer
  // claim_armed is that idle cycle with ring_ready folded in, decoded a cycle early for timing
  logic skip_next, claim_armed;

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      skip_next <= 1'b0;
      claim_armed <= 1'b0;
    end else begin
      skip_next <= hold_active && hold_slot == next_slot;
      claim_armed <= writer_state == W_IDLE && !writer_claim && sweep_done && sdram_ready;
    end
  end

  assign claim_slot = skip_next ? after_next_slot : next_slot;

  assign writer_claim = claim_armed && head_claimable && !core_rst_sdram;

`ifndef SYNTHESIS
  logic idle_settled;

  always @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      idle_settled <= 1'b0;
    end else begin
      assert (claim_armed == (writer_state == W_IDLE && idle_settled && ring_ready))
        else $error("claim_armed disagrees with the writer state");
      assert (write_unread == (write_tail != write_head) && write_next_head == write_head + 1'b1)
        else $error("write buffer flags disagree with its pointers");
      assert (head_claimable == (!in_empty && head_start && !head_abort))
        else $error("head_claimable disagrees with the input stage");
      assert (payload_feeding == (mem_busy && !mem_owner_reader && writer_req_kind != REQ_INVALIDATE) &&
              invalidate_feeding == (mem_busy && !mem_owner_reader && writer_req_kind == REQ_INVALIDATE))
        else $error("feed flags disagree with the arbiter");
      idle_settled <= writer_state == W_IDLE;
    end
  end
`endif

  // a word is chosen on one cycle and taken on the next, so the writer takes at most one word
  // every two cycles (66.7 M words/s), which is above the core rate at the bridge limit
  logic take_now, push_now, take_phase;

  always_comb begin
    take_now = 1'b0;
    push_now = 1'b0;
    if (writer_state == W_IDLE) begin
      take_now = !in_empty && (head_abort || !head_start);
    end else if (frame_accept && !in_empty) begin
      if (head_abort) begin
        take_now = 1'b1;
      end else if (!(head_start && frame_started)) begin
        take_now = 1'b1;
        push_now = 1'b1;
      end
    end
  end

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      take_phase <= 1'b0;
      in_pop <= 1'b0;
      write_push <= 1'b0;
    end else begin
      take_phase <= !take_phase;
      in_pop <= !take_phase && take_now;
      write_push <= !take_phase && push_now;
    end
  end

  assign write_flush = writer_state == W_FRAME && frame_bad && !writer_req_pending && !write_push && !push_q;
  assign writer_commit = writer_state == W_HEADER && writer_done;

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      writer_state <= W_IDLE;
      writer_slot <= '0;
      frame_words <= '0;
      frame_started <= 1'b0;
      payload_addr <= '0;
      frame_end <= 1'b0;
      frame_bad <= 1'b0;
      writer_req <= 1'b0;
      writer_req_pending <= 1'b0;
      writer_req_kind <= REQ_INVALIDATE;
      writer_req_addr <= '0;
      writer_req_length <= '0;
      header_index <= '0;
      sequence_low <= '0;
      sequence_high <= '0;
    end else begin

      if (writer_req && mem_req_valid && mem_req_ready && !grant_reader) writer_req <= 1'b0;
      if (writer_done) writer_req_pending <= 1'b0;

      if (write_pop && writer_req_kind == REQ_HEADER) begin
        header_index <= header_index + 1'b1;
        if (header_index == 4'd2) sequence_low <= write_word;
        if (header_index == 4'd3) sequence_high <= write_word;
      end

      case (writer_state)
        W_IDLE: begin
          if (writer_claim) begin
            writer_state <= W_FRAME;
            writer_slot <= claim_slot;
            frame_words <= '0;
            frame_started <= 1'b0;
            payload_addr <= 14'(HEADER_WORDS);
            frame_end <= 1'b0;
            frame_bad <= 1'b0;
            writer_req <= 1'b1;
            writer_req_pending <= 1'b1;
            writer_req_kind <= REQ_INVALIDATE;
            writer_req_addr <= {claim_slot, 14'h0000};
            writer_req_length <= 15'd1;
          end
        end

        W_FRAME: begin
          if (push_q) begin
            frame_words <= frame_words + 1'b1;
            if (frame_words == 15'(SLOT_WORDS - 1) && !push_last_q) frame_bad <= 1'b1;
            if (push_last_q && frame_words < 15'(HEADER_WORDS)) frame_bad <= 1'b1;
          end

          if (write_push) begin
            frame_started <= 1'b1;
            if (head_last) frame_end <= 1'b1;
          end else if (in_pop || core_rst_sdram || (!in_empty && head_start && frame_started && !frame_end)) begin
            frame_bad <= 1'b1;
          end

          if (frame_bad) begin
            if (write_flush) writer_state <= W_IDLE;
          end else if (!writer_req_pending) begin
            if (issue_payload) begin
              writer_req <= 1'b1;
              writer_req_pending <= 1'b1;
              writer_req_kind <= REQ_PAYLOAD;
              writer_req_addr <= {writer_slot, payload_addr};
              writer_req_length <= payload_chunk;
              payload_addr <= payload_addr + payload_chunk[13:0];
            end else if (header_due) begin
              writer_req <= 1'b1;
              writer_req_pending <= 1'b1;
              writer_req_kind <= REQ_HEADER;
              writer_req_addr <= {writer_slot, 14'h0000};
              writer_req_length <= 15'(HEADER_WORDS);
              header_index <= '0;
              writer_state <= W_HEADER;
            end
          end
        end

        W_HEADER: begin
          if (writer_done) writer_state <= W_IDLE;
        end

        default: writer_state <= W_IDLE;
      endcase
    end
  end

  // no frame word waits in front of the writer and no frame is open, so every frame handed over
  // before the words crossed the input fifo has been committed
  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) writer_idle <= 1'b0;
    else writer_idle <= writer_state == W_IDLE && in_empty && fifo_empty;
  end

  // commit pointer and directory writes
  // directory writes land one cycle late, and a lookup that meets one gives 0 bytes
  always_ff @(posedge sdram_clk) begin
    dir_write_q <= dir_write;
    dir_write_slot_q <= dir_write_slot;
    dir_write_data_q <= dir_write_data;
  end

  always_comb begin
    dir_write = 1'b0;
    dir_write_slot = writer_slot;
    dir_write_data = 16'h0000;
    if (!sweep_done) begin
      dir_write = 1'b1;
      dir_write_slot = sweep_slot;
    end else if (writer_claim) begin
      dir_write = 1'b1;
      dir_write_slot = claim_slot;
    end else if (writer_commit) begin
      dir_write = 1'b1;
      dir_write_data = {1'b1, frame_words};
    end
  end

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      newest <= 10'(RING_SLOTS - 1);
      next_slot <= '0;
      after_next_slot <= 10'd1;
      newest_sequence <= '0;
      committed_any <= 1'b0;
    end else if (writer_commit) begin
      newest <= writer_slot;
      next_slot <= writer_slot + 10'd1;
      after_next_slot <= writer_slot + 10'd2;
      newest_sequence <= {sequence_high, sequence_low};
      committed_any <= 1'b1;
    end
  end

  // reader
  typedef enum logic [2:0] {R_IDLE, R_LOOKUP, R_FETCH, R_DECIDE, R_DESCRIPTOR, R_READ} reader_state_t;

  reader_state_t reader_state;
  logic        host_pending, host_take, stream_take;
  logic [9:0]  host_slot;
  logic        reader_claimed;
  logic [14:0] reader_length, read_left, return_left, read_chunk;

  // the chunk trails read_left by a cycle, which a pending request always covers
  always_ff @(posedge sdram_clk) read_chunk <= |read_left[14:8] ? 15'(CHUNK) : read_left;
  logic [23:0] read_addr;
  logic        reader_req_pending;
  logic [15:0] requested_total, popped_total;
  logic [15:0] outstanding;
  logic        read_room;

  (* no_rw_check *) logic [15:0] read_mem [BUFFER_WORDS];
  logic [10:0] read_head, read_tail;
  logic [15:0] read_ram_q;
  logic        read_ram_read, read_ram_pending;
  logic [15:0] read_hold_a, read_hold_b;
  logic [1:0]  read_hold_count;
  logic        read_hold_in, read_hold_out;
  logic [15:0] read_word;
  logic        read_pop;
  logic        buffer_empty;

  logic        out_full, out_write;
  logic [26:0] out_entry;
  logic        descriptor_write;
  logic [26:0] out_stage [2];
  logic [1:0]  out_stage_count;
  logic        out_stage_room, out_stage_push;
  logic [26:0] out_stage_entry;

  assign out_stage_room = out_stage_count != 2'd2;
  assign descriptor_write = reader_state == R_DESCRIPTOR && buffer_empty && out_stage_room;

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      reader_state <= R_IDLE;
      hold_active <= 1'b0;
      hold_slot <= '0;
      reader_claimed <= 1'b0;
      reader_length <= '0;
      read_left <= '0;
      return_left <= '0;
      read_addr <= '0;
      reader_req <= 1'b0;
      reader_req_pending <= 1'b0;
      reader_req_addr <= '0;
      reader_req_length <= '0;
      stream_pending <= 1'b0;
      stream_missed <= 1'b0;
      not_streamed <= '0;
      not_streamed_full <= 1'b0;
    end else begin
      if (reader_req && mem_req_valid && mem_req_ready && grant_reader) reader_req <= 1'b0;
      if (reader_done) reader_req_pending <= 1'b0;
      if (mem_rd_valid && return_left != 0) return_left <= return_left - 1'b1;

      stream_pending <= stream_enable && ((stream_pending && !stream_take) || writer_commit);
      stream_missed <= stream_enable && writer_commit && stream_pending && !stream_take;
      if (stream_missed && !not_streamed_full) not_streamed <= not_streamed + 1'b1;
      not_streamed_full <= &not_streamed;

      case (reader_state)
        R_IDLE: begin
          if (ring_ready && host_pending) begin
            hold_active <= 1'b1;
            hold_slot <= host_slot;
            reader_state <= R_LOOKUP;
          end else if (stream_take) begin
            hold_active <= 1'b1;
            hold_slot <= newest;
            reader_state <= R_LOOKUP;
          end
        end

        // a directory write landing on the edge that samples the entry makes it unreliable, and
        // such a write is a claim or a commit of this very slot, so the read gives 0 bytes
        R_LOOKUP: begin
          reader_claimed <= dir_write_q && dir_write_slot_q == hold_slot;
          reader_state <= R_FETCH;
        end

        R_FETCH: begin
          if (writer_state != W_IDLE && writer_slot == hold_slot) reader_claimed <= 1'b1;
          reader_state <= R_DECIDE;
        end

        R_DECIDE: begin
          reader_length <= (reader_claimed || !dir_entry[15]) ? '0 : dir_entry[14:0];
          reader_state <= R_DESCRIPTOR;
        end

        R_DESCRIPTOR: begin
          if (descriptor_write) begin
            read_left <= reader_length;
            return_left <= reader_length;
            read_addr <= {hold_slot, 14'h0000};
            if (reader_length == 0) begin
              hold_active <= 1'b0;
              reader_state <= R_IDLE;
            end else begin
              reader_state <= R_READ;
            end
          end
        end

        R_READ: begin
          if (!reader_req_pending && read_chunk != 0 && read_room) begin
            reader_req <= 1'b1;
            reader_req_pending <= 1'b1;
            reader_req_addr <= read_addr;
            reader_req_length <= read_chunk;
            read_addr <= read_addr + 24'(read_chunk);
            read_left <= read_left - read_chunk;
          end
          if (read_left == 0 && return_left == 0 && !reader_req_pending) begin
            hold_active <= 1'b0;
            reader_state <= R_IDLE;
          end
        end

        default: reader_state <= R_IDLE;
      endcase
    end
  end

  assign dir_read_slot = hold_slot;
  assign host_take = reader_state == R_IDLE && ring_ready && host_pending;
  assign stream_take = reader_state == R_IDLE && ring_ready && !host_pending && stream_pending && stream_enable;

  // read buffer
  logic [10:0] read_fill;

  always_ff @(posedge sdram_clk) begin
    if (mem_rd_valid) read_mem[read_tail[9:0]] <= mem_rd_data;
    read_ram_q <= read_mem[read_head[9:0]];
  end

  assign read_ram_read = read_tail != read_head &&
                         (read_hold_count == 0 || (read_hold_count == 1 && (!read_ram_pending || read_pop)) ||
                          (read_hold_count == 2 && read_pop && !read_ram_pending));

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      read_head <= '0;
      read_tail <= '0;
      read_ram_pending <= 1'b0;
      read_hold_count <= '0;
      read_fill <= '0;
    end else begin
      if (mem_rd_valid) read_tail <= read_tail + 1'b1;
      if (read_ram_read) read_head <= read_head + 1'b1;
      read_ram_pending <= read_ram_read;
      if (mem_rd_valid && !read_pop) read_fill <= read_fill + 1'b1;
      else if (read_pop && !mem_rd_valid) read_fill <= read_fill - 1'b1;
      if (read_ram_pending && !read_pop) read_hold_count <= read_hold_count + 1'b1;
      else if (read_pop && !read_ram_pending) read_hold_count <= read_hold_count - 1'b1;
    end
  end

  always_ff @(posedge sdram_clk) begin
    if (read_ram_pending && !read_hold_in) read_hold_a <= read_ram_q;
    if (read_ram_pending && read_hold_in) read_hold_b <= read_ram_q;
  end

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      read_hold_in <= 1'b0;
      read_hold_out <= 1'b0;
    end else begin
      if (read_ram_pending) read_hold_in <= !read_hold_in;
      if (read_pop) read_hold_out <= !read_hold_out;
    end
  end

  assign read_word = read_hold_out ? read_hold_b : read_hold_a;

  // the buffer only drains while the reader waits to start a packet, so a late empty flag is safe
  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) buffer_empty <= 1'b1;
    else buffer_empty <= read_fill == 0;
  end
  // the room flag trails the counts by two cycles, less than any request stays pending
  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      requested_total <= '0;
      popped_total <= '0;
      outstanding <= '0;
      read_room <= 1'b0;
    end else begin
      if (reader_req && mem_req_valid && mem_req_ready && grant_reader)
        requested_total <= requested_total + 16'(reader_req_length);
      if (read_pop) popped_total <= popped_total + 1'b1;
      outstanding <= requested_total - popped_total;
      read_room <= outstanding <= 16'(BUFFER_WORDS - CHUNK);
    end
  end

  // descriptor and words towards usb_clk: [26] descriptor, [25:16] slot, [15:0] word or byte count
  assign read_pop = read_hold_count != 0 && out_stage_room;
  assign out_stage_push = descriptor_write || read_pop;
  assign out_stage_entry = descriptor_write ? {1'b1, hold_slot, reader_length, 1'b0} : {1'b0, hold_slot, read_word};

  // stage before the output fifo
  assign out_write = out_stage_count != 0 && !out_full;
  assign out_entry = out_stage[0];

  always_ff @(posedge sdram_clk) begin
    if (out_write) out_stage[0] <= out_stage[1];
    if (out_stage_push) begin
      if (out_stage_count == 0 || (out_stage_count == 1 && out_write)) out_stage[0] <= out_stage_entry;
      else out_stage[1] <= out_stage_entry;
    end
  end

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) out_stage_count <= '0;
    else if (out_stage_push && !out_write) out_stage_count <= out_stage_count + 1'b1;
    else if (out_write && !out_stage_push) out_stage_count <= out_stage_count - 1'b1;
  end

  logic        out_empty, out_pop;
  logic [26:0] out_head;

  ets_async_fifo #(.WIDTH(27), .DEPTH_BITS(4)) out_fifo (
    .wr_clk(sdram_clk), .wr_rst(sdram_rst), .wr_en(out_write), .wr_data(out_entry), .wr_full(out_full),
    .rd_clk(usb_clk), .rd_rst(usb_rst), .rd_en(out_pop), .rd_data(out_head), .rd_empty(out_empty)
  );

  // byte stream on usb_clk
  logic        packet_open, packet_pad, word_loaded, byte_high, word_done;
  logic [15:0] bytes_left;
  logic [15:0] word;
  logic        head_descriptor;
  logic [7:0]  word_byte;

  assign head_descriptor = out_head[26];
  assign word_byte = byte_high ? word[15:8] : word[7:0];
  assign word_done = byte_high && fr_valid && fr_ready;
  assign out_pop = !out_empty && (!packet_open ||
                   (fr_bytes != 0 && !packet_pad && !head_descriptor && (!word_loaded || word_done)));

  always_comb begin
    fr_valid = 1'b0;
    fr_data = word_byte;
    fr_last = bytes_left == 16'd1;
    if (packet_open) begin
      if (fr_bytes == 0) begin
        fr_valid = 1'b1;
        fr_data = 8'h00;
        fr_last = 1'b1;
      end else if (packet_pad) begin
        fr_valid = 1'b1;
        fr_data = 8'h00;
      end else begin
        fr_valid = word_loaded;
      end
    end
  end

  // usb_rst drops the packet in flight here, and its words still to come are discarded until the
  // next descriptor. ets_usb finishes the packet on the wire from its own count of the bytes taken,
  // because the bytes handed over here run up to 17 ahead of the wire.
  always_ff @(posedge usb_clk or posedge usb_rst) begin
    if (usb_rst) begin
      packet_open <= 1'b0;
      packet_pad <= 1'b0;
      word_loaded <= 1'b0;
      byte_high <= 1'b0;
      bytes_left <= '0;
      word <= '0;
      fr_slot <= '0;
      fr_bytes <= '0;
    end else if (!packet_open) begin
      packet_pad <= 1'b0;
      word_loaded <= 1'b0;
      byte_high <= 1'b0;
      if (out_pop && head_descriptor) begin
        packet_open <= 1'b1;
        fr_slot <= out_head[25:16];
        fr_bytes <= {16'h0000, out_head[15:0]};
        bytes_left <= out_head[15:0];
      end
    end else if (fr_bytes == 0) begin
      if (fr_ready) packet_open <= 1'b0;
    end else begin
      // a cut packet is filled with zero bytes to its announced length, so the link keeps its framing
      if (sdram_rst_usb || (!out_empty && head_descriptor && (!word_loaded || word_done))) packet_pad <= 1'b1;
      if (out_pop) begin
        word <= out_head[15:0];
        word_loaded <= 1'b1;
      end else if (word_done) begin
        word_loaded <= 1'b0;
      end
      if (fr_valid && fr_ready) begin
        bytes_left <= bytes_left - 1'b1;
        byte_high <= !byte_high;
        if (bytes_left == 16'd1) packet_open <= 1'b0;
      end
    end
  end

  // register port on core_clk
  logic        stream_control;
  logic        command_busy, command_launch, command_write;
  logic [15:0] command_addr;
  logic [9:0]  command_slot;
  logic [5:0]  command_timer;
  logic        command_pulse, command_seen, answer_pulse, answer_seen;

  logic [9:0]  snap_newest;
  logic        snap_committed;
  logic [31:0] snap_sequence;
  logic [2:0]  snap_status;
  logic [15:0] snap_not_streamed;

  ets_sync stream_sync (.clk(sdram_clk), .rst(sdram_rst), .d(stream_control), .q(stream_enable));

  ets_pulse_sync command_sync (
    .src_clk(core_clk), .src_rst(handshake_rst_core), .src_pulse(command_pulse),
    .dst_clk(sdram_clk), .dst_rst(handshake_rst_sdram), .dst_pulse(command_seen)
  );

  ets_pulse_sync answer_sync (
    .src_clk(sdram_clk), .src_rst(handshake_rst_sdram), .src_pulse(answer_pulse),
    .dst_clk(core_clk), .dst_rst(handshake_rst_core), .dst_pulse(answer_seen)
  );

  // command_addr, command_slot and the snapshot are held while the pulses cross, so they are
  // read only after two synchronizer stages
  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      answer_pulse <= 1'b0;
      host_pending <= 1'b0;
      host_slot <= '0;
      snap_newest <= '0;
      snap_committed <= 1'b0;
      snap_sequence <= '0;
      snap_status <= '0;
      snap_not_streamed <= '0;
    end else begin
      answer_pulse <= command_seen;
      if (host_take) host_pending <= 1'b0;
      if (command_seen) begin
        if (command_write && command_addr == ADDR_RING_READ) begin
          host_pending <= 1'b1;
          host_slot <= command_slot;
        end
        snap_newest <= newest;
        snap_committed <= committed_any;
        snap_sequence <= newest_sequence;
        snap_status <= {reader_state != R_IDLE || !buffer_empty || out_stage_count != 0 || host_pending,
                        writer_state != W_IDLE, sdram_ready};
        snap_not_streamed <= not_streamed;
      end
    end
  end

  logic is_ring, is_known;
  assign is_ring = rb_addr >= ADDR_RING_NEWEST && rb_addr <= ADDR_RING_STATUS;
  assign is_known = is_ring || rb_addr == ADDR_STREAM_CONTROL;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      rb_ack <= 1'b0;
      rb_error <= 1'b0;
      rb_rdata <= '0;
      stream_control <= 1'b0;
      command_busy <= 1'b0;
      command_launch <= 1'b0;
      command_write <= 1'b0;
      command_addr <= '0;
      command_slot <= '0;
      command_timer <= '0;
      command_pulse <= 1'b0;
    end else begin
      rb_ack <= 1'b0;
      rb_error <= 1'b0;
      command_pulse <= 1'b0;

      if (rb_req && !command_busy) begin
        if (!is_known || (rb_write && is_ring && rb_addr != ADDR_RING_READ)) begin
          rb_ack <= 1'b1;
          rb_error <= 1'b1;
          rb_rdata <= '0;
        end else if (rb_addr == ADDR_STREAM_CONTROL) begin
          if (rb_write) stream_control <= rb_wdata[0];
          rb_ack <= 1'b1;
          rb_rdata <= {31'b0, rb_write ? rb_wdata[0] : stream_control};
        end else if (sdram_rst_core) begin
          rb_ack <= 1'b1;
          rb_error <= 1'b1;
          rb_rdata <= '0;
        end else begin
          command_busy <= 1'b1;
          command_launch <= 1'b1;
          command_write <= rb_write;
          command_addr <= rb_addr;
          command_slot <= rb_wdata[9:0];
          command_timer <= '0;
        end
      end

      // the first request after a reset waits for the handshake to leave reset
      if (command_launch && !handshake_hold) begin
        command_launch <= 1'b0;
        command_pulse <= 1'b1;
      end

      if (command_busy) begin
        command_timer <= command_timer + 1'b1;
        if (answer_seen && !command_launch) begin
          command_busy <= 1'b0;
          rb_ack <= 1'b1;
          case (command_addr)
            ADDR_RING_NEWEST:   rb_rdata <= {snap_committed, 21'b0, snap_newest};
            ADDR_RING_SEQUENCE: rb_rdata <= snap_sequence;
            ADDR_RING_STATUS:   rb_rdata <= {snap_not_streamed, 13'b0, snap_status};
            default:            rb_rdata <= '0;
          endcase
        end else if (command_timer == 6'd48) begin
          // a reset of sdram_clk mid-handshake loses the answer
          command_busy <= 1'b0;
          command_launch <= 1'b0;
          rb_ack <= 1'b1;
          rb_error <= 1'b1;
          rb_rdata <= '0;
        end
      end
    end
  end

endmodule
