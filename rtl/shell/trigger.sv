module ets_trigger
  import ets_pkg::STAMP_BITS, ets_pkg::CODE_BITS, ets_pkg::FINE_BITS;
(
  input  logic [7:0]            cap_clk,
  // cap_rst is also sampled on core_clk to refuse register access while the capture domain is reset
  // verilator lint_off SYNCASYNCNET
  input  logic                  cap_rst,
  // verilator lint_on SYNCASYNCNET
  input  logic [1:0]            trig_in,
  output logic [STAMP_BITS-1:0] cap_time,

  input  logic                  core_clk,
  input  logic                  core_rst,

  output logic                  evt_valid,
  output logic                  evt_source,
  output logic [STAMP_BITS-1:0] evt_coarse,
  output logic [FINE_BITS-1:0]  evt_fine,
  output logic [CODE_BITS-1:0]  evt_code,
  output logic [15:0]           cal_id,

  input  logic                  rb_req,
  input  logic                  rb_write,
  input  logic [15:0]           rb_addr,
  input  logic [31:0]           rb_wdata,
  output logic                  rb_ack,
  output logic                  rb_error,
  output logic [31:0]           rb_rdata
);

  localparam int EVENT_BITS   = 1 + STAMP_BITS + FINE_BITS + CODE_BITS;
  localparam int REQUEST_BITS = 1 + 7 + 32;

  localparam logic [15:0] ADDR_CONTROL    = 16'h0010;
  localparam logic [15:0] ADDR_HOLDOFF    = 16'h0011;
  localparam logic [15:0] ADDR_CAL_ID     = 16'h0012;
  localparam logic [15:0] ADDR_TABLE      = 16'h0018;
  localparam logic [15:0] ADDR_EDGES      = 16'h0040;
  localparam logic [15:0] ADDR_SUPPRESSED = 16'h0041;
  localparam logic [15:0] ADDR_DECLINED   = 16'h0042;
  localparam logic [15:0] ADDR_HIST_CTRL  = 16'h0043;
  localparam logic [15:0] ADDR_HIST_0     = 16'h0050;
  localparam logic [15:0] ADDR_HIST_1     = 16'h0060;

  logic clk;
  assign clk = cap_clk[0];

  // capture time base
  always_ff @(posedge clk or posedge cap_rst) begin
    if (cap_rst) cap_time <= '0;
    else         cap_time <= cap_time + 1'b1;
  end

  // settings in the capture domain
  logic        source, falling, armed, hist_enable;
  logic [23:0] holdoff;

  logic                 table_write_any;
  logic [1:0]           table_write;
  logic [1:0]           table_index;
  logic [31:0]          table_data;
  logic                 hist_clear;
  logic [3:0]           hist_index;

  // converters
  logic [1:0]                  tdc_hit;
  logic [1:0][STAMP_BITS-1:0]  tdc_coarse;
  logic [1:0][CODE_BITS-1:0]   tdc_code;
  logic [1:0][FINE_BITS-1:0]   tdc_fine;
  logic [1:0][3:0][31:0]       tdc_table;
  logic [255:0]                tdc_table_flat;
  logic [1:0][31:0]            tdc_hist;

  ets_tdc tdc [1:0] (
    .cap_clk     (cap_clk),
    .cap_rst     (cap_rst),
    .trig_pad    (trig_in),
    .falling     (falling),
    .cap_time    (cap_time),
    .hit         (tdc_hit),
    .coarse      (tdc_coarse),
    .code        (tdc_code),
    .fine        (tdc_fine),
    .table_write (table_write),
    .table_index (table_index),
    .table_data  (table_data),
    .table_words (tdc_table),
    .hist_enable (hist_enable),
    .hist_clear  (hist_clear),
    .hist_index  (hist_index),
    .hist_count  (tdc_hist)
  );

  assign tdc_table_flat = tdc_table;

  // source selection
  logic                  edge_seen;
  logic [STAMP_BITS-1:0] edge_coarse;
  logic [FINE_BITS-1:0]  edge_fine;
  logic [CODE_BITS-1:0]  edge_code;
  logic                  edge_source;

  always_ff @(posedge clk or posedge cap_rst) begin
    if (cap_rst) edge_seen <= 1'b0;
    else         edge_seen <= tdc_hit[source];
  end

  always_ff @(posedge clk) begin
    edge_coarse <= tdc_coarse[source];
    edge_fine   <= tdc_fine[source];
    edge_code   <= tdc_code[source];
    edge_source <= source;
  end

  // arming and holdoff
  // the counter is loaded with the holdoff less two because the busy flag takes one cycle to rise
  // and one to fall, so qualified edges are exactly max(TRIG_HOLDOFF, 4) cycles apart at the least.
  logic        qualified, holdoff_busy, event_full;
  logic [23:0] holdoff_left, holdoff_clamped, holdoff_load;

  always_ff @(posedge clk) begin
    holdoff_clamped <= (holdoff[23:2] == '0) ? 24'd4 : holdoff;
    holdoff_load    <= holdoff_clamped - 24'd2;
  end

  assign qualified = edge_seen && armed && !holdoff_busy;

  always_ff @(posedge clk or posedge cap_rst) begin
    if (cap_rst) begin
      holdoff_busy <= 1'b0;
      holdoff_left <= '0;
    end else if (qualified) begin
      holdoff_busy <= 1'b1;
      holdoff_left <= holdoff_load;
    end else if (holdoff_busy) begin
      holdoff_left <= holdoff_left - 1'b1;
      if (holdoff_left == '0) holdoff_busy <= 1'b0;
    end
  end

  // trigger counters
  logic [31:0] edges, suppressed, declined;

  always_ff @(posedge clk or posedge cap_rst) begin
    if (cap_rst) begin
      edges      <= '0;
      suppressed <= '0;
      declined   <= '0;
    end else begin
      if (edge_seen && edges != '1) edges <= edges + 1'b1;
      if (edge_seen && !qualified && suppressed != '1) suppressed <= suppressed + 1'b1;
      if (qualified && event_full && declined != '1) declined <= declined + 1'b1;
    end
  end

  // event fifo into core_clk
  logic                  event_empty;
  logic [EVENT_BITS-1:0] event_out;

  // the write is registered. qualified edges are at least four cycles apart, so the fifo cannot
  // fill between the decision and the write, and four entries cover the time an event waits for
  // the pointer to cross.
  logic                  event_write;
  logic [EVENT_BITS-1:0] event_in;

  always_ff @(posedge clk or posedge cap_rst) begin
    if (cap_rst) event_write <= 1'b0;
    else         event_write <= qualified && !event_full;
  end

  always_ff @(posedge clk) event_in <= {edge_source, edge_coarse, edge_fine, edge_code};

  ets_async_fifo #(.WIDTH(EVENT_BITS), .DEPTH_BITS(2)) event_fifo (
    .wr_clk   (clk),
    .wr_rst   (cap_rst),
    .wr_en    (event_write),
    .wr_data  (event_in),
    .wr_full  (event_full),
    .rd_clk   (core_clk),
    .rd_rst   (core_rst),
    .rd_en    (!event_empty),
    .rd_data  (event_out),
    .rd_empty (event_empty)
  );

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) evt_valid <= 1'b0;
    else          evt_valid <= !event_empty;
  end

  always_ff @(posedge core_clk) {evt_source, evt_coarse, evt_fine, evt_code} <= event_out;

  // register requests into the capture domain
  logic                    request_full, request_empty, request_pop;
  logic [REQUEST_BITS-1:0] request_out;
  logic                    response_full, response_empty, response_push;
  logic [31:0]             response_in, response_out;
  logic                    request_push;
  logic                    request_write;
  logic [6:0]              request_addr;
  logic [31:0]             request_data;

  ets_async_fifo #(.WIDTH(REQUEST_BITS), .DEPTH_BITS(2)) request_fifo (
    .wr_clk   (core_clk),
    .wr_rst   (core_rst),
    .wr_en    (request_push),
    .wr_data  ({request_write, request_addr, request_data}),
    .wr_full  (request_full),
    .rd_clk   (clk),
    .rd_rst   (cap_rst),
    .rd_en    (request_pop),
    .rd_data  (request_out),
    .rd_empty (request_empty)
  );

  ets_async_fifo #(.WIDTH(32), .DEPTH_BITS(2)) response_fifo (
    .wr_clk   (clk),
    .wr_rst   (cap_rst),
    .wr_en    (response_push),
    .wr_data  (response_in),
    .wr_full  (response_full),
    .rd_clk   (core_clk),
    .rd_rst   (core_rst),
    .rd_en    (!response_empty),
    .rd_data  (response_out),
    .rd_empty (response_empty)
  );

  // register port on core_clk
  // A request waits up to GRACE_CYCLES for the capture domain to leave reset, so an access just
  // after the reset ends still goes through. one that meets the reset, or whose answer was lost to
  // it, ends with rb_error.
  localparam int GRACE_CYCLES   = 24;
  localparam int TIMEOUT_CYCLES = 56;

  logic        cap_down, pending, waiting;
  logic [5:0]  wait_cycles;

  ets_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) sync_cap_rst (
    .clk(core_clk), .rst(core_rst), .d(cap_rst), .q(cap_down)
  );

  assign request_push = pending && !cap_down && !request_full;

  always_ff @(posedge core_clk) begin
    if (rb_req) {request_write, request_addr, request_data} <= {rb_write, rb_addr[6:0], rb_wdata};
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      rb_ack      <= 1'b0;
      rb_error    <= 1'b0;
      rb_rdata    <= '0;
      pending     <= 1'b0;
      waiting     <= 1'b0;
      wait_cycles <= '0;
      cal_id      <= '0;
    end else begin
      rb_ack      <= 1'b0;
      rb_error    <= 1'b0;
      rb_rdata    <= '0;
      wait_cycles <= wait_cycles + 1'b1;

      if (rb_req && rb_addr == ADDR_CAL_ID) begin
        if (rb_write) cal_id <= rb_wdata[15:0];
        rb_ack   <= 1'b1;
        rb_rdata <= {16'd0, cal_id};
      end else if (rb_req) begin
        pending     <= 1'b1;
        wait_cycles <= '0;
      end

      if (pending) begin
        if (request_push) begin
          pending <= 1'b0;
          waiting <= 1'b1;
        end else if (wait_cycles == 6'(GRACE_CYCLES)) begin
          pending  <= 1'b0;
          rb_ack   <= 1'b1;
          rb_error <= 1'b1;
        end
      end

      if (waiting) begin
        if (!response_empty) begin
          waiting  <= 1'b0;
          rb_ack   <= 1'b1;
          rb_rdata <= response_out;
        end else if (cap_down || wait_cycles == 6'(TIMEOUT_CYCLES)) begin
          waiting  <= 1'b0;
          rb_ack   <= 1'b1;
          rb_error <= 1'b1;
        end
      end
    end
  end

  // register access in the capture domain
  logic        access_valid, read_valid, select_valid, answer_valid;
  logic        access_write;
  logic [6:0]  access_addr;
  logic [31:0] access_data;

  assign request_pop = !request_empty && !access_valid && !read_valid && !select_valid && !answer_valid;

  always_ff @(posedge clk or posedge cap_rst) begin
    if (cap_rst) begin
      access_valid <= 1'b0;
      read_valid   <= 1'b0;
      select_valid <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      access_valid <= request_pop;
      read_valid   <= access_valid;
      select_valid <= read_valid;
      answer_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_pop) {access_write, access_addr, access_data} <= request_out;
  end

  // settings writes
  assign table_write_any = access_valid && access_write && access_addr[6:3] == ADDR_TABLE[6:3];

  // every write is decoded into a registered strobe, so a setting is loaded a cycle later from a
  // single enable
  logic set_control, set_holdoff, set_hist;

  always_ff @(posedge clk or posedge cap_rst) begin
    if (cap_rst) begin
      table_write <= '0;
      hist_clear  <= 1'b0;
      set_control <= 1'b0;
      set_holdoff <= 1'b0;
      set_hist    <= 1'b0;
    end else begin
      table_write <= {table_write_any && access_addr[2], table_write_any && !access_addr[2]};
      hist_clear  <= access_valid && access_write && access_addr == ADDR_HIST_CTRL[6:0] &&
                     access_data[1];
      set_control <= access_valid && access_write && access_addr == ADDR_CONTROL[6:0];
      set_holdoff <= access_valid && access_write && access_addr == ADDR_HOLDOFF[6:0];
      set_hist    <= access_valid && access_write && access_addr == ADDR_HIST_CTRL[6:0];
    end
  end

  always_ff @(posedge clk) begin
    table_index <= access_addr[1:0];
    table_data  <= access_data;
  end

  assign hist_index = access_addr[3:0];

  always_ff @(posedge clk or posedge cap_rst) begin
    if (cap_rst) begin
      source      <= 1'b0;
      falling     <= 1'b0;
      armed       <= 1'b0;
      holdoff     <= 24'd4;
      hist_enable <= 1'b0;
    end else begin
      if (set_control) {armed, falling, source} <= access_data[2:0];
      if (set_holdoff) holdoff <= access_data[23:0];
      if (set_hist)    hist_enable <= access_data[0];
    end
  end

  // read data, selected in steps
  // the address is decoded into a one-hot pick first, so no step holds more than a 4:1 mux.
  logic [1:0][31:0] read_table;
  logic             read_input, read_is_table;
  logic [6:4]       read_group;
  logic [5:0]       pick;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) read_table[i] <= tdc_table_flat[128*i + 32*access_addr[1:0] +: 32];
    read_input    <= access_addr[2];
    read_group    <= access_addr[6:4];
    read_is_table <= access_addr[6:3] == ADDR_TABLE[6:3];
    pick[0]       <= access_addr == ADDR_CONTROL[6:0];
    pick[1]       <= access_addr == ADDR_HOLDOFF[6:0];
    pick[2]       <= access_addr == ADDR_EDGES[6:0];
    pick[3]       <= access_addr == ADDR_SUPPRESSED[6:0];
    pick[4]       <= access_addr == ADDR_DECLINED[6:0];
    pick[5]       <= access_addr == ADDR_HIST_CTRL[6:0];
  end

  logic [31:0] held_table, held_status;
  logic [6:4]  held_group;
  logic        held_is_table;

  always_ff @(posedge clk) begin
    held_table    <= read_table[read_input];
    held_group    <= read_group;
    held_is_table <= read_is_table;
    held_status   <= ({32{pick[0]}} & {29'd0, armed, falling, source}) |
                     ({32{pick[1]}} & {8'd0, holdoff}) |
                     ({32{pick[2]}} & edges) |
                     ({32{pick[3]}} & suppressed) |
                     ({32{pick[4]}} & declined) |
                     ({32{pick[5]}} & {31'd0, hist_enable});
  end

  always_ff @(posedge clk) begin
    if (held_group == ADDR_HIST_0[6:4])      response_in <= tdc_hist[0];
    else if (held_group == ADDR_HIST_1[6:4]) response_in <= tdc_hist[1];
    else if (held_is_table)                  response_in <= held_table;
    else                                     response_in <= held_status;
  end

  assign response_push = answer_valid && !response_full;

endmodule
