/* verilator lint_off DECLFILENAME */
// the file names follow the unit list, without the ets_ prefix of the module
module ets_sdram #(
  parameter int SDRAM_INIT_CYCLES = 26700,
  parameter int READ_CAPTURE_CYCLES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        read_clk,
  output logic        ready,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic [23:0] req_addr,
  input  logic [14:0] req_length,
  output logic        req_done,

  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [15:0] wr_data,

  output logic        rd_valid,
  output logic [15:0] rd_data,

  output logic        sdram_clk_out,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_dqm,
  inout  wire  [15:0] sdram_dq
);

  // assumed part timing in sdram_clk cycles of 7.5 ns
  localparam int T_RCD = 3;
  localparam int T_RP = 3;
  localparam int T_RC = 9;
  localparam int T_RAS = 6;
  localparam int T_WR = 2;
  localparam int T_MRD = 2;
  localparam int INIT_REFRESHES = 8;
  localparam int REFRESH_INTERVAL = 1000;

  // burst length 1, sequential, cas latency 3, single-location write mode off
  localparam logic [12:0] MODE_WORD = 13'b000_0_00_011_0_000;

  typedef enum logic [2:0] {
    CMD_NOP       = 3'b111,
    CMD_ACTIVE    = 3'b011,
    CMD_READ      = 3'b101,
    CMD_WRITE     = 3'b100,
    CMD_PRECHARGE = 3'b010,
    CMD_REFRESH   = 3'b001,
    CMD_MODE      = 3'b000
  } command_t;

  typedef enum logic [3:0] {
    S_POWER_UP,
    S_INIT_PRECHARGE,
    S_INIT_REFRESH,
    S_INIT_MODE,
    S_IDLE,
    S_ACTIVATE,
    S_BURST,
    S_CLOSE
  } state_t;

  state_t state;
  logic [3:0]  timer;
  logic [15:0] init_timer;
  logic        init_done, timer_done, burst_more;
  logic [3:0]  refresh_left;
  logic [10:0] refresh_timer;
  logic        refresh_due;
  logic [2:0]  ras_timer;
  logic [1:0]  recovery_timer;

  logic        busy;
  logic        burst_write;
  logic [23:0] burst_addr;
  logic [14:0] burst_left;
  logic        row_end;

  // pad registers, packed into the i/o cells except in an out-of-context build, which has no pads
`ifdef ETS_OUT_OF_CONTEXT
  `define ETS_PAD_REGISTER
`else
  `define ETS_PAD_REGISTER (* syn_useioff *)
`endif
  `ETS_PAD_REGISTER logic [2:0]  command_q;
  `ETS_PAD_REGISTER logic [1:0]  bank_q;
  `ETS_PAD_REGISTER logic [12:0] address_q;
  `ETS_PAD_REGISTER logic [15:0] dq_out_q;
  logic [15:0] dq_enable_q;

  // command stage, one cycle ahead of the pad registers
  logic [2:0]  command_stage;
  logic [1:0]  bank_stage;
  logic [12:0] address_stage;
  logic [15:0] write_data_stage;
  logic        write_stage, read_stage;

  logic        read_open, write_open;
  logic        column_read;
  logic        column_write;

  assign ready = state != S_POWER_UP && state != S_INIT_PRECHARGE &&
                 state != S_INIT_REFRESH && state != S_INIT_MODE;

  assign timer_done = timer == 0;

  // refresh timer
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      refresh_timer <= 11'(REFRESH_INTERVAL - 1);
      refresh_due <= 1'b0;
    end else begin
      if (refresh_timer == 0) begin
        refresh_timer <= 11'(REFRESH_INTERVAL - 1);
        refresh_due <= 1'b1;
      end else begin
        refresh_timer <= refresh_timer - 1'b1;
      end
      if (state == S_IDLE && timer_done && refresh_due) refresh_due <= 1'b0;
    end
  end

  // column commands
  // read_open and write_open are decoded a cycle early from the burst state, so the write
  // hand-off from the ring passes through one gate before the command stage
  assign wr_ready = write_open && !refresh_due;
  assign column_write = wr_ready && wr_valid;
  assign column_read = read_open && !refresh_due;

  // command sequencer
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= S_POWER_UP;
      timer <= '0;
      init_timer <= 16'(SDRAM_INIT_CYCLES);
      init_done <= 1'b0;
      burst_more <= 1'b0;
      refresh_left <= '0;
      ras_timer <= '0;
      recovery_timer <= '0;
      busy <= 1'b0;
      req_ready <= 1'b0;
      burst_write <= 1'b0;
      burst_addr <= '0;
      burst_left <= '0;
      row_end <= 1'b0;
      read_open <= 1'b0;
      write_open <= 1'b0;
      req_done <= 1'b0;
      command_stage <= CMD_NOP;
      bank_stage <= '0;
      address_stage <= '0;
      write_data_stage <= '0;
      write_stage <= 1'b0;
      read_stage <= 1'b0;
    end else begin
      command_stage <= CMD_NOP;
      write_stage <= 1'b0;
      read_stage <= 1'b0;
      read_open <= 1'b0;
      write_open <= 1'b0;
      write_data_stage <= wr_data;
      req_done <= 1'b0;
      if (timer != 0) timer <= timer - 1'b1;
      if (init_timer != 0) init_timer <= init_timer - 1'b1;
      init_done <= init_timer == 0;
      if (ras_timer != 0) ras_timer <= ras_timer - 1'b1;
      if (recovery_timer != 0) recovery_timer <= recovery_timer - 1'b1;

      // the request is loaded on every cycle that the controller is free, so the accept
      // decision does not reach the burst registers
      if (!busy) begin
        burst_write <= req_write;
        burst_addr <= req_addr;
        burst_left <= req_length;
      end
      if (req_valid && req_ready) busy <= 1'b1;

      // req_ready stands for state == S_IDLE && !busy, decoded a cycle early
      req_ready <= (!busy && !req_valid && state == S_IDLE) || (state == S_INIT_MODE && timer_done) ||
                   (state == S_CLOSE && ras_timer == 0 && recovery_timer == 0 && !burst_more);

      case (state)
        S_POWER_UP: begin
          if (init_done) begin
            command_stage <= CMD_PRECHARGE;
            address_stage <= 13'h0400;
            timer <= 4'(T_RP - 1);
            refresh_left <= 4'(INIT_REFRESHES);
            state <= S_INIT_PRECHARGE;
          end
        end

        S_INIT_PRECHARGE, S_INIT_REFRESH: begin
          if (timer_done) begin
            if (refresh_left != 0) begin
              command_stage <= CMD_REFRESH;
              timer <= 4'(T_RC - 1);
              refresh_left <= refresh_left - 1'b1;
              state <= S_INIT_REFRESH;
            end else begin
              command_stage <= CMD_MODE;
              bank_stage <= '0;
              address_stage <= MODE_WORD;
              timer <= 4'(T_MRD - 1);
              state <= S_INIT_MODE;
            end
          end
        end

        S_INIT_MODE: begin
          if (timer_done) state <= S_IDLE;
        end

        S_IDLE: begin
          if (timer_done) begin
            if (refresh_due) begin
              command_stage <= CMD_REFRESH;
              timer <= 4'(T_RC - 1);
            end else if (busy) begin
              command_stage <= CMD_ACTIVE;
              bank_stage <= burst_addr[10:9];
              address_stage <= burst_addr[23:11];
              timer <= 4'(T_RCD - 1);
              ras_timer <= 3'(T_RAS - 1);
              burst_more <= burst_left != 0;
              row_end <= 1'b0;
              state <= S_BURST;
            end
          end
        end

        // the column address is loaded on every cycle, since only a column command takes it
        S_BURST: begin
          address_stage <= {4'b0000, burst_addr[8:0]};
          if (!timer_done) begin
            read_open <= timer == 4'd1 && burst_more && !row_end && !burst_write;
            write_open <= timer == 4'd1 && burst_more && !row_end && burst_write;
          end else if (column_read || column_write) begin
            command_stage <= column_write ? CMD_WRITE : CMD_READ;
            write_stage <= column_write;
            read_stage <= column_read;
            if (column_write) recovery_timer <= 2'(T_WR);
            burst_addr <= burst_addr + 1'b1;
            burst_left <= burst_left - 1'b1;
            burst_more <= burst_left != 15'd1;
            row_end <= burst_addr[8:0] == 9'h1FF;
            read_open <= !burst_write && burst_left != 15'd1 && burst_addr[8:0] != 9'h1FF;
            write_open <= burst_write && burst_left != 15'd1 && burst_addr[8:0] != 9'h1FF;
          end else if (!burst_more || row_end || refresh_due) begin
            state <= S_CLOSE;
          end else begin
            // write data late
            write_open <= write_open;
          end
        end

        S_CLOSE: begin
          if (ras_timer == 0 && recovery_timer == 0) begin
            command_stage <= CMD_PRECHARGE;
            address_stage <= 13'h0400;
            timer <= 4'(T_RP - 1);
            if (!burst_more) begin
              busy <= 1'b0;
              req_done <= 1'b1;
            end
            state <= S_IDLE;
          end
        end

        default: state <= S_POWER_UP;
      endcase
    end
  end

  // pad registers take the stage unchanged, so their inputs are single routes
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      command_q <= CMD_NOP;
      bank_q <= '0;
      address_q <= '0;
      dq_out_q <= '0;
      dq_enable_q <= '0;
    end else begin
      command_q <= command_stage;
      bank_q <= bank_stage;
      address_q <= address_stage;
      dq_out_q <= write_data_stage;
      dq_enable_q <= {16{write_stage}};
    end
  end

  // pads
  assign sdram_cke = 1'b1;
  assign sdram_cs_n = 1'b0;
  assign sdram_dqm = 2'b00;

  logic [15:0] dq_in;

`ifdef SYNTHESIS
  assign {sdram_ras_n, sdram_cas_n, sdram_we_n} = command_q;
  assign sdram_ba = bank_q;
  assign sdram_a = address_q;
`ifdef ETS_OUT_OF_CONTEXT
  // without pads there is no tristate buffer, so the enable is folded into the data
  assign sdram_dq = dq_enable_q & dq_out_q;
`else
  // the tristate control is a register of its own at each pad, holding the inverted enable, so that
  // it is packed into the i/o cell as its tristate register. an inferred register would be merged
  // into one and reach the pads through inverters in the fabric
  for (genvar i = 0; i < 16; i++) begin : dq_pad
    logic tristate;

    (* syn_useioff *)
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("SET"),
                 .SRMODE("ASYNC"))
      tristate_q (.CLK(clk), .LSR(rst), .DI(!write_stage), .Q(tristate));

    BB buffer (.I(dq_out_q[i]), .T(tristate), .O(dq_in[i]), .B(sdram_dq[i]));
  end
`endif
`ifdef ETS_OUT_OF_CONTEXT
  assign dq_in = sdram_dq;
`endif

  // the clock leaves inverted, so the part samples commands in the middle of their valid window
`ifdef ETS_OUT_OF_CONTEXT
  assign sdram_clk_out = 1'b0;
`else
  ODDRX1F clock_out (.SCLK(clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sdram_clk_out));
`endif
`else
  // simulation applies the i/o cell and board delays of the timing budget, so that a part
  // model on the board ports sees the read window that the capture edge is placed for. read data
  // takes 1.5 ns of trace and input buffer and 1.8 ns of fabric route to dq_capture, the middle of
  // the routed delays from the pads to the capture registers
  logic [2:0]  command_late;
  logic [1:0]  bank_late;
  logic [12:0] address_late;
  logic [15:0] dq_out_late, dq_enable_late;
  logic        clock_late;

  initial begin
    command_late = CMD_NOP;
    bank_late = '0;
    address_late = '0;
    dq_out_late = '0;
    dq_enable_late = '0;
    clock_late = 1'b0;
  end

  always @(command_q) command_late <= #3.7ns command_q;
  always @(bank_q) bank_late <= #3.7ns bank_q;
  always @(address_q) address_late <= #3.7ns address_q;
  always @(dq_out_q) dq_out_late <= #3.7ns dq_out_q;
  always @(dq_enable_q) dq_enable_late <= #3.7ns dq_enable_q;
  always @(clk) clock_late <= #3.4ns ~clk;

  assign {sdram_ras_n, sdram_cas_n, sdram_we_n} = command_late;
  assign sdram_ba = bank_late;
  assign sdram_a = address_late;
  for (genvar i = 0; i < 16; i++) begin : dq_pad
    assign sdram_dq[i] = dq_enable_late[i] ? dq_out_late[i] : 1'bz;
  end
  always @(sdram_dq) dq_in <= #3.3ns sdram_dq;
  assign sdram_clk_out = clock_late;
`endif

  // read tag pipeline
  logic [READ_CAPTURE_CYCLES-1:0] read_pipe;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) read_pipe <= '0;
    else     read_pipe <= {read_pipe[READ_CAPTURE_CYCLES-2:0], read_stage};
  end

  // read capture on sdram_read_clk
  // the tag is taken on the falling edge of read_clk, half a period plus the read phase after its
  // launch and half a period less the read phase after the falling edge before it, so any read
  // phase below half a period keeps the hop from clk within one cycle
  logic read_rst;
  logic tag_fall, tag_rise;
  logic [15:0] dq_capture;

  ets_reset_sync read_reset (.clk(read_clk), .rst_in(rst), .rst_out(read_rst));

  always_ff @(negedge read_clk or posedge read_rst) begin
    if (read_rst) tag_fall <= 1'b0;
    else          tag_fall <= read_pipe[READ_CAPTURE_CYCLES-1];
  end

  always_ff @(posedge read_clk) dq_capture <= dq_in;

  always_ff @(posedge read_clk or posedge read_rst) begin
    if (read_rst) tag_rise <= 1'b0;
    else          tag_rise <= tag_fall;
  end

  // read data back to sdram_clk
  logic read_empty;

  // the fifo is read on every cycle that it holds a word, so it never fills
  /* verilator lint_off UNUSEDSIGNAL */
  logic read_full;
  /* verilator lint_on UNUSEDSIGNAL */

  ets_async_fifo #(.WIDTH(16), .DEPTH_BITS(4)) read_fifo (
    .wr_clk(read_clk), .wr_rst(read_rst), .wr_en(tag_rise), .wr_data(dq_capture), .wr_full(read_full),
    .rd_clk(clk), .rd_rst(rst), .rd_en(!read_empty), .rd_data(rd_data), .rd_empty(read_empty)
  );

  assign rd_valid = !read_empty;

`ifndef SYNTHESIS
  // command spacing at the command stage, which the pad registers copy a cycle later
  localparam int REFRESH_LATE = 13;

  int  since_active, since_precharge, since_refresh, since_mode, since_write;
  logic refresh_seen;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      since_active <= 1 << 16;
      since_precharge <= 1 << 16;
      since_refresh <= 1 << 16;
      since_mode <= 1 << 16;
      since_write <= 1 << 16;
      refresh_seen <= 1'b0;
    end else begin
      assert (read_open == (state == S_BURST && timer_done && burst_more && !row_end && !burst_write))
        else $error("read_open disagrees with the burst state");
      assert (write_open == (state == S_BURST && timer_done && burst_more && !row_end && burst_write))
        else $error("write_open disagrees with the burst state");
      assert (req_ready == (state == S_IDLE && !busy))
        else $error("req_ready disagrees with the controller state");
      assert (read_stage == (command_stage == CMD_READ))
        else $error("read tag not aligned with the READ command");

      case (command_stage)
        CMD_ACTIVE:
          assert (since_precharge >= T_RP && since_refresh >= T_RC && since_mode >= T_MRD && since_active >= T_RC)
            else $error("ACTIVE too early: %0d after PRECHARGE, %0d after REFRESH, %0d after ACTIVE",
                        since_precharge, since_refresh, since_active);
        CMD_READ, CMD_WRITE:
          assert (since_active >= T_RCD && since_active < since_precharge)
            else $error("column command %0d cycles after ACTIVE", since_active);
        CMD_PRECHARGE:
          assert (since_active >= T_RAS && since_write >= T_WR + 1)
            else $error("PRECHARGE %0d cycles after ACTIVE and %0d after WRITE", since_active, since_write);
        CMD_REFRESH: begin
          assert (since_precharge >= T_RP && since_refresh >= T_RC && since_mode >= T_MRD)
            else $error("REFRESH too early: %0d after PRECHARGE, %0d after REFRESH", since_precharge, since_refresh);
          assert (since_active > since_precharge)
            else $error("REFRESH with a row open");
        end
        CMD_MODE:
          assert (since_precharge >= T_RP && since_refresh >= T_RC)
            else $error("MODE too early");
        default: ;
      endcase

      // the interval runs from the first refresh of normal operation
      if (ready && refresh_seen)
        assert (since_refresh <= REFRESH_INTERVAL + REFRESH_LATE)
          else $error("no REFRESH for %0d cycles", since_refresh);
      if (command_stage == CMD_REFRESH && ready) refresh_seen <= 1'b1;

      since_active <= command_stage == CMD_ACTIVE ? 1 : since_active + 1;
      since_precharge <= command_stage == CMD_PRECHARGE ? 1 : since_precharge + 1;
      since_refresh <= command_stage == CMD_REFRESH ? 1 : since_refresh + 1;
      since_mode <= command_stage == CMD_MODE ? 1 : since_mode + 1;
      since_write <= command_stage == CMD_WRITE ? 1 : since_write + 1;
    end
  end
`endif

`undef ETS_PAD_REGISTER

endmodule
