/* verilator lint_off DECLFILENAME */
// module names carry the ets_ prefix and file names do not
module ets_mask_test
  import ets_pkg::*;
  import ets_variant_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,

  input  logic                                 reg_req,
  input  logic                                 reg_write,
  input  logic [7:0]                           reg_addr,
  // the mask registers use only some bits of the write data
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                          reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                 reg_ack,
  output logic                                 reg_error,
  output logic [31:0]                          reg_rdata,

  input  logic                                 start,
  input  logic                                 discard,
  input  logic                                 merging,
  input  logic [3:0]                           columns,

  input  logic [CHANNELS-1:0]                  col_valid,
  input  logic [CHANNELS-1:0]                  col_ready,
  input  logic [CHANNELS-1:0]                  col_empty,
  input  logic [CHANNELS-1:0][SAMPLE_BITS-1:0] col_min,
  input  logic [CHANNELS-1:0][SAMPLE_BITS-1:0] col_max,

  output logic [15:0]                          failures
);

  localparam logic [7:0] MASK_CONTROL = 8'h27;
  localparam logic [7:0] MASK_COMMAND = 8'h28;
  localparam logic [7:0] MASK_ADDRESS = 8'h29;
  localparam logic [7:0] MASK_LIMITS  = 8'h2A;
  localparam logic [7:0] MASK_COUNT   = 8'h2B;

  localparam int CHANNEL_BITS = $clog2(CHANNELS);
  localparam int ADDRESS_BITS = 10 + CHANNEL_BITS;
  localparam int DEPTH        = CHANNELS * 1024;
  localparam int LIMIT_BITS   = 2 * SAMPLE_BITS;
  localparam int COUNTER_BITS = 16;
  localparam int FAILURE_BITS = ADDRESS_BITS + 1;

  // Block RAM comes out of configuration as zero, so the upper limit is stored inverted and an
  // unloaded mask passes every column. Simulation starts from the same zero content.
  logic [LIMIT_BITS-1:0] limit_ram [DEPTH];
  logic [COUNTER_BITS-1:0] count_ram [DEPTH];

`ifndef SYNTHESIS
  initial begin
    for (int i = 0; i < DEPTH; i++) begin
      limit_ram[i] = '0;
      count_ram[i] = '0;
    end
  end
`endif

  // Column stream position, RAM address {column, channel} in stream order. The position and the
  // clear carry one bit more than the address, so that a clear overtaken by a frame of the widest
  // format stops at the end of the memory instead of wrapping onto the last column written.
  logic [ADDRESS_BITS:0]   stream_position, walk_address;
  logic [ADDRESS_BITS-1:0] stream_address;
  logic [CHANNEL_BITS-1:0] stream_channel;
  logic                    hit;
  logic                    frame_enable;
  logic                    clear_pending, walking;

  assign stream_address = stream_position[ADDRESS_BITS-1:0];
  assign stream_channel = stream_address[CHANNEL_BITS-1:0];
  assign hit            = |(col_valid & col_ready);

  // limits and count of the next column, read ahead
  logic [LIMIT_BITS-1:0]   limit_next;
  logic [COUNTER_BITS-1:0] count_next;
  logic [SAMPLE_BITS-1:0]  lower, upper;
  logic                    prefetch, prefetch_capture;

  assign lower = limit_next[SAMPLE_BITS-1:0];
  assign upper = ~limit_next[LIMIT_BITS-1:SAMPLE_BITS];

  // column test
  logic                   column_empty;
  logic [SAMPLE_BITS-1:0] column_min, column_max;
  logic                   column_fails;

  // A column that a clear in progress has not reached yet counts from zero and is written even
  // when it passes, so the clear can skip it.
  logic                    clear_ahead;
  logic [COUNTER_BITS-1:0] count_base;

  assign clear_ahead  = walking && stream_position >= walk_address;
  assign count_base   = clear_ahead ? '0 : count_next;
  assign column_empty = col_empty[stream_channel];
  assign column_min   = col_min[stream_channel];
  assign column_max   = col_max[stream_channel];
  assign column_fails = frame_enable && !column_empty && (column_min < lower || column_max > upper);

  logic                    tap_store, tap_write;
  logic [ADDRESS_BITS-1:0] tap_address;
  logic [COUNTER_BITS-1:0] tap_count;
  logic [FAILURE_BITS-1:0] failure_count;

  // Column 0 is read ahead in the cycle after the merge starts and is ready two cycles later. The
  // mergers offer their first column far later than that, and the assertion below checks it.
  always_ff @(posedge clk) begin
    if (rst) begin
      stream_position <= '0;
      prefetch        <= 1'b0;
      tap_store       <= 1'b0;
      tap_write       <= 1'b0;
      failure_count   <= '0;
    end else begin
      prefetch  <= hit || start;
      tap_store <= hit && (clear_ahead || (column_fails && count_base != '1));
      tap_write <= tap_store;

      if (start) failure_count <= '0;
      else if (hit && column_fails) failure_count <= failure_count + 1'b1;

      if (!merging) stream_position <= '0;
      else if (hit) stream_position <= stream_position + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (hit) begin
      tap_address <= stream_address;
      tap_count   <= count_base + COUNTER_BITS'(column_fails);
    end
  end

  assign failures = 16'(failure_count);

  // host access and clear
  typedef enum logic [1:0] {IDLE, ACCESS, ANSWER} access_t;

  access_t                 access;
  logic                    mask_enable;
  logic [CHANNEL_BITS-1:0] host_channel;
  logic [9:0]              host_column;
  logic [ADDRESS_BITS-1:0] host_address;
  logic                    access_write, access_count;
  logic [LIMIT_BITS-1:0]   access_limits;
  logic                    count_cleared;

  assign host_address = {host_column, host_channel};

  // each RAM has one port: the read-ahead first, then the tap write, the host and the clear
  logic                    host_turn, walk_behind, walk_turn;
  logic [ADDRESS_BITS-1:0] limit_address, count_address;
  logic                    limit_write, count_write;
  logic [COUNTER_BITS-1:0] count_data;
  logic [LIMIT_BITS-1:0]   limit_read;
  logic [COUNTER_BITS-1:0] count_read;

  assign host_turn     = access == ACCESS && !prefetch && !tap_write;
  assign walk_behind   = walking && merging && walk_address < stream_position;
  assign walk_turn     = walking && !walk_behind && !prefetch && !tap_write && !host_turn;
  assign limit_address = host_turn ? host_address : stream_address;
  assign limit_write   = host_turn && access_write;
  assign count_address = prefetch ? stream_address : tap_write ? tap_address :
                         host_turn ? host_address : walk_address[ADDRESS_BITS-1:0];
  assign count_write   = tap_write || walk_turn;
  assign count_data    = tap_write ? tap_count : '0;

  always_ff @(posedge clk) begin
    if (limit_write) limit_ram[limit_address] <= access_limits;
    limit_read <= limit_ram[limit_address];
  end

  always_ff @(posedge clk) begin
    if (count_write) count_ram[count_address] <= count_data;
    count_read <= count_ram[count_address];
  end

  // A host write or a clear step at the address held in the read-ahead registers lands after the
  // read, so it is copied into the registers as well. This keeps them current from the read-ahead
  // at the start of a merge to the take, however long the column takes to come.
  always_ff @(posedge clk) begin
    if (rst) prefetch_capture <= 1'b0;
    else prefetch_capture <= prefetch;

    if (limit_write && host_address == stream_address) limit_next <= access_limits;
    else if (prefetch_capture) limit_next <= limit_read;

    if (walk_turn && walk_address[ADDRESS_BITS-1:0] == stream_address) count_next <= '0;
    else if (prefetch_capture) count_next <= count_read;
  end

  // register decode
  logic [31:0] read_value;
  logic        known, writable, ram_access;

  always_comb begin
    known      = 1'b1;
    writable   = 1'b1;
    ram_access = 1'b0;
    read_value = '0;
    case (reg_addr)
      MASK_CONTROL: read_value = {31'd0, mask_enable};
      MASK_COMMAND: ;
      MASK_ADDRESS: read_value = {18'd0, 2'(host_channel), 2'd0, host_column};
      MASK_LIMITS:  ram_access = 1'b1;
      MASK_COUNT:   begin writable = 1'b0; ram_access = !reg_write; end
      default:      known = 1'b0;
    endcase
  end

  // the last column of a channel in the current format, then the next channel
  logic [9:0] column_last;

  assign column_last = 10'((1 << columns) - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      access        <= IDLE;
      reg_ack       <= 1'b0;
      reg_error     <= 1'b0;
      reg_rdata     <= '0;
      mask_enable   <= 1'b0;
      frame_enable  <= 1'b0;
      host_channel  <= '0;
      host_column   <= '0;
      clear_pending <= 1'b0;
      walking       <= 1'b0;
      walk_address  <= '0;
      access_write  <= 1'b0;
      access_count  <= 1'b0;
      count_cleared <= 1'b0;
    end else begin
      reg_ack   <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;

      if (start) frame_enable <= mask_enable && !discard;

      case (access)
        IDLE: begin
          if (reg_req && known && (writable || !reg_write) && ram_access) begin
            access        <= ACCESS;
            access_write  <= reg_write;
            access_count  <= reg_addr == MASK_COUNT;
            access_limits <= {~reg_wdata[16 +: SAMPLE_BITS], reg_wdata[SAMPLE_BITS-1:0]};
          end else if (reg_req) begin
            reg_ack   <= 1'b1;
            reg_error <= !known || (reg_write && !writable);
            reg_rdata <= reg_write ? '0 : read_value;
            if (reg_write && known) begin
              case (reg_addr)
                MASK_CONTROL: mask_enable <= reg_wdata[0];
                MASK_COMMAND: if (reg_wdata[0]) clear_pending <= 1'b1;
                MASK_ADDRESS: begin
                  host_column  <= reg_wdata[9:0];
                  host_channel <= reg_wdata[12 +: CHANNEL_BITS];
                end
                default: ;
              endcase
            end
          end
        end

        ACCESS: begin
          if (host_turn) begin
            access        <= ANSWER;
            count_cleared <= clear_pending || (walking && {1'b0, host_address} >= walk_address);
          end
        end

        default: begin
          access  <= IDLE;
          reg_ack <= 1'b1;
          if (!access_write) begin
            if (access_count)
              reg_rdata <= count_cleared ? '0 : 32'(count_read);
            else
              reg_rdata <= {4'd0, ~limit_read[LIMIT_BITS-1:SAMPLE_BITS], 4'd0,
                            limit_read[SAMPLE_BITS-1:0]};
          end
          if (access_write || access_count) begin
            if (host_column == column_last || host_column == '1) begin
              host_column  <= '0;
              host_channel <= host_channel == CHANNEL_BITS'(CHANNELS - 1) ? '0 : host_channel + 1'b1;
            end else begin
              host_column <= host_column + 1'b1;
            end
          end
        end
      endcase

      // A clear written during a merge waits for the merge to end, so the frame is cleared too. A
      // merge that starts during a clear counts from zero ahead of it. The clear address follows
      // the stream whenever the stream gets ahead, so it never falls below any address that a merge
      // has written since the clear started.
      if (clear_pending && !merging && !start) begin
        clear_pending <= 1'b0;
        walking       <= 1'b1;
        walk_address  <= '0;
      end else if (walk_behind) begin
        walk_address <= stream_position;
        if (stream_position[ADDRESS_BITS]) walking <= 1'b0;
      end else if (walk_turn) begin
        walk_address <= walk_address + 1'b1;
        if (walk_address == (ADDRESS_BITS + 1)'(DEPTH - 1)) walking <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst && hit) begin
      assert ((col_valid & col_ready) == CHANNELS'(1) << stream_channel)
        else $error("ets_mask_test: column taken from channel %b, expected channel %0d",
                    col_valid & col_ready, stream_channel);
      assert (!prefetch && !prefetch_capture)
        else $error("ets_mask_test: column %0d taken before its limits were read", stream_address);
    end
  end
`endif

endmodule
