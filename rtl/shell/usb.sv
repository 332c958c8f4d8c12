module ets_usb (
  input  logic        usb_clk,
  input  logic        usb_rst,

  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  input  logic [12:0] health_status,
  input  logic [9:0]  health_sticky,
  input  logic [31:0] health_count,
  input  logic [31:0] health_trim,
  input  logic [31:0] health_lock_timeout,
  input  logic [31:0] health_retry_limit,
  input  logic [31:0] health_pll_fault,
  input  logic [5:0][31:0] health_cal,

  output logic        cfg_valid,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_data,

  input  logic        fr_valid,
  output logic        fr_ready,
  input  logic [7:0]  fr_data,
  input  logic        fr_last,
  input  logic [9:0]  fr_slot,
  input  logic [31:0] fr_bytes,

  input  logic        core_clk,
  input  logic        core_rst,
  output logic        hr_req,
  output logic        hr_write,
  output logic [15:0] hr_addr,
  output logic [31:0] hr_wdata,
  input  logic        hr_ack,
  input  logic        hr_error,
  input  logic [31:0] hr_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4554_0001;

  localparam logic [7:0] OP_READ   = 8'h01;
  localparam logic [7:0] OP_WRITE  = 8'h02;
  localparam logic [7:0] PK_READ   = 8'h81;
  localparam logic [7:0] PK_WRITE  = 8'h82;
  localparam logic [7:0] PK_ERROR  = 8'h83;
  localparam logic [7:0] PK_FRAME  = 8'h90;
  localparam logic [7:0] PK_STATUS = 8'hA0;

  localparam logic [31:0] ERR_UNMAPPED   = 32'd1;
  localparam logic [31:0] ERR_READ_ONLY  = 32'd2;
  localparam logic [31:0] ERR_RESET      = 32'd3;
  localparam logic [31:0] ERR_TIMEOUT    = 32'd4;
  localparam logic [31:0] ERR_BAD_OPCODE = 32'd5;
  localparam logic [31:0] ERR_ABORTED    = 32'd6;

  localparam int FIFO_BITS     = 4;
  localparam int FIFO_DEPTH    = 1 << FIFO_BITS;
  localparam int WRITE_BURST   = 64;
  localparam int READ_BURST    = 8;

  function automatic logic stored_address(input logic [15:0] addr);
    return (addr[15:4] == 12'h001 && addr[3:0] != 4'h6 && addr[3:0] != 4'h7) ||
           (addr[15:4] == 12'h010 && (addr[3:0] <= 4'h4 || addr[3])) ||
           addr == 16'h0127 ||
           (addr[15:4] == 12'h003 && addr[3:0] <= 4'h4);
  endfunction

  // core registers whose accepted host writes are copied to ref_clk: the stored settings and
  // HIST_CONTROL, which the calibration engine watches
  function automatic logic copied_address(input logic [15:0] addr);
    return stored_address(addr) || addr == 16'h0043;
  endfunction

  function automatic logic health_writable(input logic [3:0] addr);
    return addr == 4'h2 || addr == 4'h4 || addr == 4'h5 || addr == 4'h9 || addr == 4'hA ||
           addr == 4'hD;
  endfunction

  assign usb_siwu_n = 1'b1;

  // byte position within the host packet, counted at the bridge and kept through a usb_clk reset,
  // so that the rest of a request cut by the reset is dropped and the next one starts in step
  /* verilator lint_off PROCASSINIT */
  logic [2:0] rx_position = '0;
  /* verilator lint_on PROCASSINIT */

  // receive fifo, each byte with its position in the packet
  logic [10:0]        rx_mem [FIFO_DEPTH];
  logic [FIFO_BITS:0] rx_wr_ptr, rx_rd_ptr, rx_count;
  logic               rx_push, rx_pop, rx_empty;
  logic [10:0]        rx_byte, rx_head;

  assign rx_count = rx_wr_ptr - rx_rd_ptr;
  assign rx_empty = rx_count == '0;
  assign rx_head  = rx_mem[rx_rd_ptr[FIFO_BITS-1:0]];

  always_ff @(posedge usb_clk) begin
    if (rx_push) rx_mem[rx_wr_ptr[FIFO_BITS-1:0]] <= rx_byte;
  end

  // transmit fifo
  logic [7:0]         tx_mem [FIFO_DEPTH];
  logic [FIFO_BITS:0] tx_wr_ptr, tx_rd_ptr, tx_count;
  logic               tx_push, tx_pop, tx_empty, tx_full;
  logic [7:0]         tx_byte, tx_head;

  assign tx_count = tx_wr_ptr - tx_rd_ptr;
  assign tx_empty = tx_count == '0;
  assign tx_full  = tx_count == (FIFO_BITS+1)'(FIFO_DEPTH);
  assign tx_head  = tx_mem[tx_rd_ptr[FIFO_BITS-1:0]];

  always_ff @(posedge usb_clk) begin
    if (tx_push) tx_mem[tx_wr_ptr[FIFO_BITS-1:0]] <= tx_byte;
  end

  // bridge bus
  // every change of direction passes through idle, so neither side drives usb_data for one cycle
  typedef enum logic [1:0] {B_IDLE, B_WRITE, B_READ_OE, B_READ} bus_t;

  bus_t       bus, bus_next;
  logic       drive, out_valid, out_valid_next, prefer_read;
  logic [7:0] data_out;
  logic [6:0] burst;
  logic       rx_take, tx_taken, rx_room, tx_pending, load_out, load_fill, load_fifo;

  logic [7:0] data_in;

  // each usb_data pad has its own tristate register, holding the inverted drive, so that nextpnr
  // packs it into the i/o cell. the drive register alone reaches the pads through fabric inverters
`ifdef SYNTHESIS
`ifndef ETS_OUT_OF_CONTEXT
  `define ETS_USB_PADS
`endif
`endif
`ifdef ETS_USB_PADS
  for (genvar i = 0; i < 8; i++) begin : data_pad
    logic tristate;

    (* syn_useioff *)
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("SET"),
                 .SRMODE("ASYNC"))
      tristate_q (.CLK(usb_clk), .LSR(usb_rst), .DI(bus_next != B_WRITE), .Q(tristate));

    BB buffer (.I(data_out[i]), .T(tristate), .O(data_in[i]), .B(usb_data[i]));
  end
`undef ETS_USB_PADS
`else
  assign usb_data = drive ? data_out : 8'hzz;
  assign data_in  = usb_data;
`endif

  // a byte moves on every edge that finds the strobe and the bridge flag both low. usb_rxf_n and
  // usb_txe_n feed the next-state logic unregistered, so their input delay is part of the usb_clk budget.
  assign rx_take    = bus == B_READ && !usb_rd_n && !usb_rxf_n;
  assign tx_taken   = bus == B_WRITE && !usb_wr_n && !usb_txe_n;
  assign rx_room    = 32'(rx_count) + 32'(rx_push) + 32'(rx_take) <= FIFO_DEPTH - 2;

  // device packet framing on the wire
  // counted in bytes that the bridge has taken and kept through usb_rst, because up to 17 bytes in
  // the transmit fifo and data_out are lost at the reset. wire_header counts the header bytes
  // taken and is 0 in the payload, where wire_left counts down.
  /* verilator lint_off PROCASSINIT */
  logic [2:0]  wire_header = '0;
  logic        wire_frame  = 1'b0;
  logic [31:0] wire_left   = '0;
  /* verilator lint_on PROCASSINIT */
  logic        wire_open, wire_more, wire_open_next, filling;
  logic [31:0] wire_length;

  assign wire_open      = wire_header != '0 || wire_left != '0;
  assign wire_length    = {data_out, wire_left[31:8]};
  assign wire_more      = !wire_open ||
                          (wire_header != '0 ? wire_header != 3'd7 || (wire_frame && wire_length != '0)
                                             : wire_left != 32'd1);
  assign wire_open_next = tx_taken ? wire_more : wire_open;

  always_ff @(posedge usb_clk) begin
    if (tx_taken) begin
      if (!wire_open) begin
        wire_header <= 3'd1;
        wire_frame  <= data_out == PK_FRAME;
      end else if (wire_header != '0) begin
        wire_header <= wire_header + 1'b1;
        if (wire_frame && wire_header >= 3'd4) wire_left <= wire_length;
      end else begin
        wire_left <= wire_left - 1'b1;
      end
    end
  end

  // a packet cut by usb_rst is finished with zero bytes before the fifo is read again
  always_ff @(posedge usb_clk or posedge usb_rst) begin
    if (usb_rst) filling <= 1'b1;
    else if (!wire_open_next) filling <= 1'b0;
  end

  assign tx_pending = out_valid || (filling ? wire_open : !tx_empty);

  always_comb begin
    bus_next = bus;
    case (bus)
      B_IDLE:
        if (tx_pending && !usb_txe_n && !(prefer_read && !usb_rxf_n && rx_room))
          bus_next = B_WRITE;
        else if (!usb_rxf_n && rx_room)
          bus_next = B_READ_OE;
      B_WRITE:
        if (!(out_valid && !tx_taken) && (filling ? !wire_open_next : tx_empty))
          bus_next = B_IDLE;
        else if (!usb_rxf_n && rx_room && (32'(burst) >= WRITE_BURST - 1 || usb_txe_n))
          bus_next = B_IDLE;
      B_READ_OE:
        bus_next = B_READ;
      B_READ:
        if (usb_rxf_n || !rx_room || (tx_pending && !usb_txe_n && 32'(burst) >= READ_BURST - 1))
          bus_next = B_IDLE;
      default: bus_next = B_IDLE;
    endcase
  end

  assign load_fill      = bus_next == B_WRITE && !(out_valid && !tx_taken) && filling && wire_open_next;
  assign load_fifo      = bus_next == B_WRITE && !(out_valid && !tx_taken) && !filling && !tx_empty;
  assign load_out       = load_fill || load_fifo;
  assign out_valid_next = load_out || (out_valid && !tx_taken);
  assign tx_pop         = load_fifo;

  always_ff @(posedge usb_clk or posedge usb_rst) begin
    if (usb_rst) begin
      bus         <= B_IDLE;
      drive       <= 1'b0;
      usb_oe_n    <= 1'b1;
      usb_rd_n    <= 1'b1;
      usb_wr_n    <= 1'b1;
      out_valid   <= 1'b0;
      data_out    <= '0;
      prefer_read <= 1'b0;
      burst       <= '0;
      rx_push     <= 1'b0;
      rx_byte     <= '0;
    end else begin
      bus       <= bus_next;
      drive     <= bus_next == B_WRITE;
      usb_oe_n  <= !(bus_next == B_READ_OE || bus_next == B_READ);
      usb_rd_n  <= bus_next != B_READ;
      usb_wr_n  <= !(bus_next == B_WRITE && out_valid_next);
      out_valid <= out_valid_next;
      if (load_out) data_out <= load_fill ? 8'h00 : tx_head;

      if (bus_next != bus) burst <= '0;
      else if ((tx_taken || rx_take) && burst != '1) burst <= burst + 1'b1;
      if (bus == B_WRITE && bus_next == B_IDLE) prefer_read <= 1'b1;
      if (bus == B_READ && bus_next == B_IDLE)  prefer_read <= 1'b0;

      rx_push <= rx_take;
      rx_byte <= {rx_position, data_in};
    end
  end

  always_ff @(posedge usb_clk) begin
    if (rx_take) rx_position <= rx_position + 1'b1;
  end

  always_ff @(posedge usb_clk or posedge usb_rst) begin
    if (usb_rst) begin
      rx_wr_ptr <= '0;
      rx_rd_ptr <= '0;
      tx_wr_ptr <= '0;
      tx_rd_ptr <= '0;
    end else begin
      if (rx_push) rx_wr_ptr <= rx_wr_ptr + 1'b1;
      if (rx_pop)  rx_rd_ptr <= rx_rd_ptr + 1'b1;
      if (tx_push) tx_wr_ptr <= tx_wr_ptr + 1'b1;
      if (tx_pop)  tx_rd_ptr <= tx_rd_ptr + 1'b1;
    end
  end

  // request crossing, usb_clk side
  logic        cross_req, cross_write;
  logic [15:0] cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_ack, cross_ack_usb, cross_error;
  logic [31:0] cross_rdata;
  logic        core_rst_held, core_in_reset;

  // the reset synchronizer stretches a short core_rst pulse, the second stage removes its asynchronous edge
  ets_sync sync_cross_ack (.clk(usb_clk), .rst(usb_rst), .d(cross_ack), .q(cross_ack_usb));
  ets_reset_sync stretch_core_rst (.clk(usb_clk), .rst_in(core_rst), .rst_out(core_rst_held));
  ets_sync #(.RESET_VALUE(1'b1)) sync_core_rst (.clk(usb_clk), .rst(usb_rst), .d(core_rst_held), .q(core_in_reset));

  // packet parser
  typedef enum logic [1:0] {P_COLLECT, P_EXEC, P_WAIT} parse_t;

  parse_t      parse;
  logic [63:0] request;
  logic [2:0]  request_bytes;
  logic [2:0]  head_position;
  logic [7:0]  head_byte;
  logic [9:0]  wait_timer;
  logic        resp_valid;
  logic [63:0] resp_packet;
  logic        resp_taken;

  logic [7:0]  req_opcode, req_tag;
  logic [15:0] req_addr;
  logic [31:0] req_data;

  assign req_opcode = request[7:0];
  assign req_tag    = request[15:8];
  assign req_addr   = request[31:16];
  assign req_data   = request[63:32];

  // health block, served here on usb_clk
  logic [31:0] health_read;

  always_comb begin
    case (req_addr[3:0])
      4'h0:    health_read = ID_VALUE;
      4'h1:    health_read = 32'(health_status);
      4'h2:    health_read = 32'(health_sticky);
      4'h3:    health_read = health_count;
      4'h4:    health_read = health_trim;
      4'h5:    health_read = health_cal[0];
      4'h6:    health_read = health_cal[1];
      4'h7:    health_read = health_cal[2];
      4'h8:    health_read = health_cal[3];
      4'h9:    health_read = health_lock_timeout;
      4'hA:    health_read = health_retry_limit;
      4'hC:    health_read = health_cal[4];
      4'hD:    health_read = health_cal[5];
      default: health_read = health_pll_fault;
    endcase
  end

  assign rx_pop        = parse == P_COLLECT && !rx_empty && !resp_valid;
  assign head_position = rx_head[10:8];
  assign head_byte     = rx_head[7:0];

  // the core side may already have passed a write on when core_rst cuts its answer, so the write
  // is reported as aborted rather than refused
  function automatic logic [31:0] abort_code(input logic was_write, input logic in_reset);
    if (!in_reset) return ERR_TIMEOUT;
    return was_write ? ERR_ABORTED : ERR_RESET;
  endfunction

  function automatic logic [63:0] response(input logic [7:0] kind, input logic [7:0] tag,
                                           input logic [15:0] addr, input logic [31:0] data);
    return {data, addr, tag, kind};
  endfunction

  always_ff @(posedge usb_clk or posedge usb_rst) begin
    if (usb_rst) begin
      parse         <= P_COLLECT;
      request       <= '0;
      request_bytes <= '0;
      wait_timer    <= '0;
      resp_valid    <= 1'b0;
      resp_packet   <= '0;
      cross_req     <= 1'b0;
      cross_write   <= 1'b0;
      cross_addr    <= '0;
      cross_wdata   <= '0;
      cfg_valid     <= 1'b0;
      cfg_addr      <= '0;
      cfg_data      <= '0;
    end else begin
      cfg_valid <= 1'b0;
      if (resp_taken) resp_valid <= 1'b0;

      case (parse)
        // bytes left over from a packet cut by a reset are dropped until the next first byte
        P_COLLECT: begin
          if (rx_pop) begin
            if (head_position == request_bytes || head_position == '0) begin
              request[8*head_position +: 8] <= head_byte;
              request_bytes                 <= head_position + 1'b1;
              if (head_position == 3'd7) parse <= P_EXEC;
            end else begin
              request_bytes <= '0;
            end
          end
        end

        P_EXEC: begin
          if (req_opcode != OP_READ && req_opcode != OP_WRITE) begin
            resp_packet <= response(PK_ERROR, req_tag, req_addr, ERR_BAD_OPCODE);
            resp_valid  <= 1'b1;
            parse       <= P_COLLECT;
          end else if (req_addr[15:4] == '0) begin
            resp_valid <= 1'b1;
            parse      <= P_COLLECT;
            if (req_addr[3:0] > 4'hD)
              resp_packet <= response(PK_ERROR, req_tag, req_addr, ERR_UNMAPPED);
            else if (req_opcode == OP_WRITE && !health_writable(req_addr[3:0]))
              resp_packet <= response(PK_ERROR, req_tag, req_addr, ERR_READ_ONLY);
            else if (req_opcode == OP_WRITE) begin
              resp_packet <= response(PK_WRITE, req_tag, req_addr, '0);
              cfg_valid   <= 1'b1;
              cfg_addr    <= req_addr;
              cfg_data    <= req_data;
            end else begin
              resp_packet <= response(PK_READ, req_tag, req_addr, health_read);
            end
          end else if (core_in_reset) begin
            resp_packet <= response(PK_ERROR, req_tag, req_addr, ERR_RESET);
            resp_valid  <= 1'b1;
            parse       <= P_COLLECT;
          end else if (!cross_ack_usb) begin
            cross_req   <= 1'b1;
            cross_write <= req_opcode == OP_WRITE;
            cross_addr  <= req_addr;
            cross_wdata <= req_data;
            wait_timer  <= '0;
            parse       <= P_WAIT;
          end
        end

        P_WAIT: begin
          wait_timer <= wait_timer + 1'b1;
          if (cross_ack_usb) begin
            cross_req  <= 1'b0;
            resp_valid <= 1'b1;
            parse      <= P_COLLECT;
            if (cross_error)
              resp_packet <= response(PK_ERROR, req_tag, req_addr, cross_rdata);
            else if (cross_write)
              resp_packet <= response(PK_WRITE, req_tag, req_addr, '0);
            else
              resp_packet <= response(PK_READ, req_tag, req_addr, cross_rdata);
            if (cross_write && !cross_error && copied_address(req_addr)) begin
              cfg_valid <= 1'b1;
              cfg_addr  <= req_addr;
              cfg_data  <= req_data;
            end
          end else if (core_in_reset || wait_timer == '1) begin
            cross_req   <= 1'b0;
            resp_valid  <= 1'b1;
            parse       <= P_COLLECT;
            resp_packet <= response(PK_ERROR, req_tag, req_addr, abort_code(cross_write, core_in_reset));
          end
        end

        default: parse <= P_COLLECT;
      endcase
    end
  end

  // device packets, one at a time, never interleaved
  typedef enum logic [1:0] {T_IDLE, T_PACKET, T_FRAME, T_SKIP} send_t;

  send_t       send;
  logic [63:0] packet;
  logic [2:0]  packet_bytes;
  logic        frame_follows, frame_empty;
  logic [9:0]  sticky_before;
  logic        status_pending;

  assign resp_taken = send == T_IDLE && resp_valid;
  assign fr_ready   = (send == T_FRAME && !tx_full) || send == T_SKIP;
  assign tx_push    = !tx_full && (send == T_PACKET || (send == T_FRAME && fr_valid));
  assign tx_byte    = send == T_PACKET ? packet[7:0] : fr_data;

  always_ff @(posedge usb_clk or posedge usb_rst) begin
    if (usb_rst) begin
      send           <= T_IDLE;
      packet         <= '0;
      packet_bytes   <= '0;
      frame_follows  <= 1'b0;
      frame_empty    <= 1'b0;
      sticky_before  <= '0;
      status_pending <= 1'b0;
    end else begin
      sticky_before <= health_sticky;
      if ((health_sticky & ~sticky_before) != '0) status_pending <= 1'b1;

      case (send)
        T_IDLE: begin
          packet_bytes <= '0;
          if (resp_valid) begin
            packet        <= resp_packet;
            frame_follows <= 1'b0;
            send          <= T_PACKET;
          end else if (status_pending) begin
            packet         <= {32'b0, 6'b0, health_sticky, 8'h00, PK_STATUS};
            frame_follows  <= 1'b0;
            status_pending <= (health_sticky & ~sticky_before) != '0;
            send           <= T_PACKET;
          end else if (fr_valid) begin
            packet        <= {fr_bytes, 6'b0, fr_slot, 8'h00, PK_FRAME};
            frame_follows <= 1'b1;
            frame_empty   <= fr_bytes == '0;
            send          <= T_PACKET;
          end
        end

        T_PACKET: begin
          if (!tx_full) begin
            packet       <= {8'h00, packet[63:8]};
            packet_bytes <= packet_bytes + 1'b1;
            if (packet_bytes == 3'd7) begin
              if (!frame_follows)   send <= T_IDLE;
              else if (frame_empty) send <= T_SKIP;
              else                  send <= T_FRAME;
            end
          end
        end

        // a slot without a frame still hands over one closing beat, which is dropped
        T_SKIP:  if (fr_valid && fr_last) send <= T_IDLE;
        T_FRAME: if (fr_valid && !tx_full && fr_last) send <= T_IDLE;

        default: send <= T_IDLE;
      endcase
    end
  end

  // request crossing, core_clk side
  logic cross_req_core, armed, busy, withdrawn;

  ets_sync sync_cross_req (.clk(core_clk), .rst(core_rst), .d(cross_req), .q(cross_req_core));

  // hr_addr, hr_wdata and the answer are sampled only while the level handshake holds them still
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      hr_req      <= 1'b0;
      hr_write    <= 1'b0;
      hr_addr     <= '0;
      hr_wdata    <= '0;
      armed       <= 1'b0;
      busy        <= 1'b0;
      withdrawn   <= 1'b0;
      cross_ack   <= 1'b0;
      cross_error <= 1'b0;
      cross_rdata <= '0;
    end else begin
      hr_req <= 1'b0;
      if (!cross_req_core) begin
        cross_ack <= 1'b0;
        armed     <= 1'b1;
        if (busy) withdrawn <= 1'b1;
      end else if (armed && !busy && !cross_ack) begin
        hr_req   <= 1'b1;
        hr_write <= cross_write;
        hr_addr  <= cross_addr;
        hr_wdata <= cross_wdata;
        busy     <= 1'b1;
        armed    <= 1'b0;
      end

      if (busy && hr_ack) begin
        busy      <= 1'b0;
        withdrawn <= 1'b0;
        if (!withdrawn && cross_req_core) begin
          cross_ack   <= 1'b1;
          cross_error <= hr_error;
          cross_rdata <= hr_rdata;
        end
      end
    end
  end

endmodule
