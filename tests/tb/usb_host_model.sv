`timescale 1ps/1ps

module usb_host_model #(
  parameter real PERIOD_PS = 16666.667,
  parameter real CLOCK_TO_OUT_PS = 3000.0,
  parameter int  PACKET_BYTES = 512,
  parameter int  PACKET_GAP_CYCLES = 64,
  parameter real RESPONSE_TIMEOUT_PS = 200.0e6
) (
  output logic       usb_clk,
  inout  wire  [7:0] usb_data,
  output logic       usb_rxf_n,
  output logic       usb_txe_n,
  input  logic       usb_rd_n,
  input  logic       usb_wr_n,
  input  logic       usb_oe_n
);

  // clock with a settable frequency offset; while clock_held is set it stays low
  real drift_ppm = 0.0;
  bit  clock_held = 1'b0;

  initial begin
    real edge_time;
    usb_clk = 1'b0;
    edge_time = 0.0;
    forever begin
      edge_time += PERIOD_PS / (2.0 * (1.0 + drift_ppm * 1.0e-6));
      #(edge_time - $realtime);
      if (clock_held && !usb_clk) begin
        wait (!clock_held);
        edge_time = $realtime;
      end
      usb_clk = ~usb_clk;
    end
  end

  function automatic void fail(input string text);
    $display("[%0t] USB ERROR: %s", $time, text);
    if ($test$plusargs("finish_on_fail")) $finish;
    else $fatal(1, "usb host model: %s", text);
  endfunction

  // bridge FIFOs
  logic [7:0] to_device [$];
  logic [7:0] from_device [$];
  logic [7:0] data_out;
  logic       stall;
  int         gap_left;
  int         gap_cycles = PACKET_GAP_CYCLES;
  int         bytes_in_packet;
  logic       oe_seen;
  longint     bytes_sent;
  longint     bytes_received;

  assign usb_data = (!usb_oe_n) ? data_out : 'z;

  initial begin
    usb_rxf_n = 1'b1;
    usb_txe_n = 1'b1;
    data_out = 8'h00;
    stall = 1'b0;
    gap_left = 0;
    bytes_in_packet = 0;
    oe_seen = 1'b0;
    bytes_sent = 0;
    bytes_received = 0;
  end

  // the pins count from their first idle cycle, which stands for the end of configuration
  bit pins_idle_seen = 1'b0;

  always @(posedge usb_clk) begin
    bit took_read, took_write;
    pins_idle_seen = pins_idle_seen || (usb_rd_n && usb_wr_n && usb_oe_n);
    took_read = pins_idle_seen && !usb_rd_n && !usb_rxf_n;
    took_write = pins_idle_seen && !usb_wr_n && !usb_txe_n;

    if (pins_idle_seen && !usb_wr_n && !usb_oe_n) fail("usb_wr_n and usb_oe_n low together");
    if (took_read && !oe_seen) fail("usb_rd_n low without usb_oe_n low on the previous edge");
    oe_seen = !usb_oe_n;

    if (took_read) begin
      void'(to_device.pop_front());
      bytes_sent++;
    end
    if (took_write) begin
      from_device.push_back(usb_data);
      bytes_received++;
      bytes_in_packet++;
      if (bytes_in_packet == PACKET_BYTES) begin
        bytes_in_packet = 0;
        gap_left = gap_cycles;
      end
      track_packet(usb_data);
    end else if (gap_left > 0) begin
      gap_left--;
    end

    #(CLOCK_TO_OUT_PS);
    usb_rxf_n = (to_device.size() == 0);
    data_out = (to_device.size() != 0) ? to_device[0] : 8'h00;
    usb_txe_n = stall || (gap_left > 0);
  end

  // packet boundaries as the bytes cross the bus, so that a clock stop falls after an exact byte of a
  // frame packet and not a cycle later, when the parser has taken the byte
  int          bus_position = 0;
  logic [7:0]  bus_type;
  logic [31:0] bus_count;
  int          stop_bytes = 0;
  real         stop_length;
  int          cut_at = 0;
  int          clock_stops = 0;

  task automatic track_packet(input logic [7:0] value);
    bus_position++;
    if (bus_position == 1) bus_type = value;
    if (bus_position >= 5 && bus_position <= 8) bus_count[8 * (bus_position - 5) +: 8] = value;
    if (stop_bytes != 0 && bus_type == 8'h90 && bus_position == stop_bytes) begin
      cut_at = stop_bytes;
      stop_bytes = 0;
      clock_held = 1'b1;
      $display("[%0t] usb host: usb_clk stopped for %0.0f ns after byte %0d of a frame packet", $time,
               stop_length / 1000.0, cut_at);
      fork
        begin
          #(stop_length);
          clock_held = 1'b0;
          clock_stops++;
          $display("[%0t] usb host: usb_clk runs again", $time);
        end
      join_none
    end
    if (bus_position == 8 && (bus_type != 8'h90 || bus_count == 0)) bus_position = 0;
    else if (bus_type == 8'h90 && bus_position > 8 && longint'(bus_position) == 8 + longint'(bus_count))
      bus_position = 0;
  endtask

  // device packet parser
  typedef enum int {WAIT_TYPE, HEAD, PAYLOAD} parse_state_t;
  parse_state_t parse_state = WAIT_TYPE;
  logic [7:0] head [8];
  int         head_count;
  longint     payload_left;

  logic [15:0] frame_words [$];
  int          frame_lengths [$];
  int          frame_slots [$];
  int          frames_received = 0;
  int          empty_frames = 0;
  logic [15:0] frame_buffer [$];
  logic [7:0]  low_byte;
  bit          odd_byte;
  int          frame_slot;

  int          responses = 0;
  logic [7:0]  response_type;
  logic [7:0]  response_tag;
  logic [15:0] response_addr;
  logic [31:0] response_data;

  int          status_packets = 0;
  logic [15:0] last_status;

  // a frame packet cut by a clock stop is finished with zero bytes, and the status packet of
  // HEALTH_STICKY[6] follows it
  int          frame_cuts [$];
  int          packet_position;
  bit          status_wanted = 1'b0;
  int          cut_packets = 0;

  // a usb_clk reset loses the packet in progress, so the parser starts over
  task automatic flush();
    if (parse_state != WAIT_TYPE)
      $display("[%0t] usb host: packet cut by a reset, %0d payload bytes missing", $time, payload_left);
    parse_state = WAIT_TYPE;
    frame_buffer.delete();
    from_device.delete();
  endtask

  always @(posedge usb_clk) begin
    while (from_device.size() != 0) begin
      logic [7:0] value;
      value = from_device.pop_front();
      case (parse_state)
        WAIT_TYPE: begin
          if (!(value inside {8'h81, 8'h82, 8'h83, 8'h90, 8'hA0}))
            fail($sformatf("unknown device packet type 0x%02h", value));
          if (status_wanted && value != 8'hA0)
            fail($sformatf("device packet of type 0x%02h after the cut frame packet, the status packet expected",
                           value));
          head[0] = value;
          head_count = 1;
          parse_state = HEAD;
        end
        HEAD: begin
          head[head_count] = value;
          head_count++;
          if (head_count == 8) begin
            case (head[0])
              8'h81, 8'h82, 8'h83: begin
                response_type = head[0];
                response_tag = head[1];
                response_addr = {head[3], head[2]};
                response_data = {head[7], head[6], head[5], head[4]};
                responses++;
                parse_state = WAIT_TYPE;
              end
              8'hA0: begin
                if (head[1] != 0 || {head[7], head[6], head[5], head[4]} != 0)
                  fail("status packet with non-zero reserved bytes");
                last_status = {head[3], head[2]};
                status_packets++;
                $display("[%0t] usb host: status packet, HEALTH_STICKY 0x%04h", $time, last_status);
                if (status_wanted && !last_status[6])
                  fail($sformatf("status packet 0x%04h after the cut frame packet, HEALTH_STICKY[6] clear",
                                 last_status));
                status_wanted = 1'b0;
                parse_state = WAIT_TYPE;
              end
              default: begin
                if (head[1] != 0) fail("frame packet with non-zero byte 1");
                frame_slot = {head[3], head[2]};
                payload_left = longint'({head[7], head[6], head[5], head[4]});
                if (payload_left[0]) fail($sformatf("frame packet of odd byte count %0d", payload_left));
                if (payload_left == 0) begin
                  empty_frames++;
                  parse_state = WAIT_TYPE;
                end else begin
                  frame_buffer.delete();
                  odd_byte = 1'b0;
                  packet_position = 8;
                  parse_state = PAYLOAD;
                end
              end
            endcase
          end
        end
        PAYLOAD: begin
          packet_position++;
          if (cut_at != 0 && packet_position > cut_at && value != 8'h00)
            fail($sformatf("byte %0d of the cut frame packet is 0x%02h, zero bytes expected after byte %0d",
                           packet_position, value, cut_at));
          if (!odd_byte) low_byte = value;
          else frame_buffer.push_back({value, low_byte});
          odd_byte = !odd_byte;
          payload_left--;
          if (payload_left == 0) begin
            foreach (frame_buffer[i]) frame_words.push_back(frame_buffer[i]);
            frame_lengths.push_back(frame_buffer.size());
            frame_slots.push_back(frame_slot);
            if (cut_at != 0) begin
              $display("[%0t] usb host: cut frame packet finished, %0d zero bytes after byte %0d", $time,
                       packet_position - cut_at, cut_at);
              frame_cuts.push_back((cut_at - 8) / 2);
              cut_at = 0;
              status_wanted = 1'b1;
              cut_packets++;
            end else begin
              frame_cuts.push_back(-1);
            end
            frames_received++;
            parse_state = WAIT_TYPE;
          end
        end
      endcase
    end
  end

  // register access, one outstanding
  logic [7:0] next_tag = 8'h01;
  bit         access_busy = 1'b0;

  task automatic send_packet(input logic [7:0] opcode, input logic [7:0] tag,
                             input logic [15:0] addr, input logic [31:0] data);
    to_device.push_back(opcode);
    to_device.push_back(tag);
    to_device.push_back(addr[7:0]);
    to_device.push_back(addr[15:8]);
    to_device.push_back(data[7:0]);
    to_device.push_back(data[15:8]);
    to_device.push_back(data[23:16]);
    to_device.push_back(data[31:24]);
  endtask

  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                        output logic [7:0] kind, output logic [31:0] value);
    logic [7:0] tag;
    int seen;
    real deadline;
    while (access_busy) @(posedge usb_clk);
    access_busy = 1'b1;
    tag = next_tag;
    next_tag = (next_tag == 8'hFF) ? 8'h01 : next_tag + 8'h01;
    seen = responses;
    send_packet(write ? 8'h02 : 8'h01, tag, addr, data);
    deadline = $realtime + RESPONSE_TIMEOUT_PS;
    while (responses == seen) begin
      @(posedge usb_clk);
      if ($realtime > deadline)
        fail($sformatf("time-out: no response to the %s of 0x%04h", write ? "write" : "read", addr));
    end
    if (responses != seen + 1) fail($sformatf("%0d responses to one request", responses - seen));
    if (response_tag != tag) fail($sformatf("response tag 0x%02h, 0x%02h sent", response_tag, tag));
    if (response_addr != addr) fail($sformatf("response address 0x%04h, 0x%04h sent", response_addr, addr));
    if (response_type != (write ? 8'h82 : 8'h81) && response_type != 8'h83)
      fail($sformatf("response type 0x%02h to a %s", response_type, write ? "write" : "read"));
    if (write && response_type == 8'h82 && response_data != 0)
      fail("write acknowledge with non-zero data");
    kind = response_type;
    value = response_data;
    access_busy = 1'b0;
  endtask

endmodule
