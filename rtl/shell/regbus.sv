module ets_regbus (
  input  logic        clk,
  input  logic        rst,

  input  logic        hr_req,
  input  logic        hr_write,
  input  logic [15:0] hr_addr,
  input  logic [31:0] hr_wdata,
  output logic        hr_ack,
  output logic        hr_error,
  output logic [31:0] hr_rdata,

  input  logic        rp_active,
  input  logic        rp_req,
  input  logic [15:0] rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic        rp_error,

  output logic        rb_write,
  output logic        rb_replay,
  output logic [31:0] rb_wdata,

  // each shell unit takes the address from a copy of its own
  output logic [15:0] trig_rb_addr,
  output logic [15:0] adc_rb_addr,
  output logic [15:0] spi_rb_addr,
  output logic [15:0] ring_rb_addr,

  output logic        trig_rb_req,
  input  logic        trig_rb_ack,
  input  logic        trig_rb_error,
  input  logic [31:0] trig_rb_rdata,

  output logic        adc_rb_req,
  input  logic        adc_rb_ack,
  input  logic        adc_rb_error,
  input  logic [31:0] adc_rb_rdata,

  output logic        spi_rb_req,
  input  logic        spi_rb_ack,
  input  logic        spi_rb_error,
  input  logic [31:0] spi_rb_rdata,

  output logic        ring_rb_req,
  input  logic        ring_rb_ack,
  input  logic        ring_rb_error,
  input  logic [31:0] ring_rb_rdata,

  output logic        creg_req,
  output logic        creg_write,
  output logic [7:0]  creg_addr,
  output logic [31:0] creg_wdata,
  input  logic        creg_ack,
  input  logic        creg_error,
  input  logic [31:0] creg_rdata
);

  localparam logic [31:0] ERR_UNMAPPED  = 32'd1;
  localparam logic [31:0] ERR_READ_ONLY = 32'd2;
  localparam logic [31:0] ERR_RESET     = 32'd3;
  localparam logic [31:0] ERR_TIMEOUT   = 32'd4;
  localparam logic [31:0] ERR_ABORTED   = 32'd6;
  localparam int TIMEOUT_CYCLES = 64;

  localparam logic [2:0] T_NONE = 3'd0;
  localparam logic [2:0] T_TRIG = 3'd1;
  localparam logic [2:0] T_ADC  = 3'd2;
  localparam logic [2:0] T_SPI  = 3'd3;
  localparam logic [2:0] T_RING = 3'd4;
  localparam logic [2:0] T_CORE = 3'd5;

  typedef struct packed {
    logic [2:0] target;
    logic       writable;
  } decode_t;

  function automatic decode_t decode(input logic [15:0] addr);
    casez (addr)
      16'h0010, 16'h0011, 16'h0012:            return {T_TRIG, 1'b1};
      16'h0013, 16'h0014:                      return {T_ADC,  1'b1};
      16'h0015:                                return {T_RING, 1'b1};
      16'h0030, 16'h0031, 16'h0032, 16'h0033,
      16'h0034:                                return {T_ADC,  1'b1};
      16'b0000_0000_0001_1???:                 return {T_TRIG, 1'b1};
      16'h0040, 16'h0041, 16'h0042:            return {T_TRIG, 1'b0};
      16'h0043:                                return {T_TRIG, 1'b1};
      16'b0000_0000_0101_????,
      16'b0000_0000_0110_????:                 return {T_TRIG, 1'b0};
      16'h0070, 16'h0071, 16'h0073, 16'h0074:  return {T_ADC,  1'b0};
      16'h0072:                                return {T_ADC,  1'b1};
      16'b0000_0000_100?_????:                 return {T_ADC,  1'b0};
      16'h00A0, 16'h00A1:                      return {T_SPI,  1'b1};
      16'h00A2:                                return {T_SPI,  1'b0};
      16'h00B0, 16'h00B1, 16'h00B3:            return {T_RING, 1'b0};
      16'h00B2:                                return {T_RING, 1'b1};
      16'b0000_0001_????_????:                 return {T_CORE, 1'b1};
      default:                                 return {T_NONE, 1'b0};
    endcase
  endfunction

  // core registers known to be read-only, so that creg_error on a write gets code 2
  function automatic logic core_read_only(input logic [7:0] offset);
    case (offset)
      8'h20, 8'h22, 8'h23, 8'h24, 8'h25, 8'h26, 8'h2B: return 1'b1;
      default:                                  return 1'b0;
    endcase
  endfunction

  typedef enum logic [1:0] {S_IDLE, S_DECODE, S_WAIT, S_DONE} state_t;

  state_t      state;
  logic        from_replay;
  logic        write;
  logic [15:0] addr;
  logic [31:0] wdata;
  decode_t     route;
  logic [6:0]  timer;
  logic        answer_error;
  logic [31:0] answer_data;
  logic        replay_pending;
  logic        host_refused;

  assign host_refused = rp_active || rp_req || replay_pending || state != S_IDLE;

  // target answer mux
  logic        target_ack, target_error;
  logic [31:0] target_rdata;

  always_comb begin
    target_ack   = 1'b0;
    target_error = 1'b0;
    target_rdata = '0;
    case (route.target)
      T_TRIG: begin target_ack = trig_rb_ack; target_error = trig_rb_error; target_rdata = trig_rb_rdata; end
      T_ADC:  begin target_ack = adc_rb_ack;  target_error = adc_rb_error;  target_rdata = adc_rb_rdata;  end
      T_SPI:  begin target_ack = spi_rb_ack;  target_error = spi_rb_error;  target_rdata = spi_rb_rdata;  end
      T_RING: begin target_ack = ring_rb_ack; target_error = ring_rb_error; target_rdata = ring_rb_rdata; end
      T_CORE: begin target_ack = creg_ack;    target_error = creg_error;    target_rdata = creg_rdata;    end
      default: ;
    endcase
  end

  // arbitration and sequencing
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state          <= S_IDLE;
      from_replay    <= 1'b0;
      write          <= 1'b0;
      addr           <= '0;
      wdata          <= '0;
      route          <= {T_NONE, 1'b0};
      timer          <= '0;
      answer_error   <= 1'b0;
      answer_data    <= '0;
      replay_pending <= 1'b0;
      trig_rb_req    <= 1'b0;
      adc_rb_req     <= 1'b0;
      spi_rb_req     <= 1'b0;
      ring_rb_req    <= 1'b0;
      creg_req       <= 1'b0;
      trig_rb_addr   <= '0;
      adc_rb_addr    <= '0;
      spi_rb_addr    <= '0;
      ring_rb_addr   <= '0;
      hr_ack         <= 1'b0;
      hr_error       <= 1'b0;
      hr_rdata       <= '0;
      rp_ack         <= 1'b0;
      rp_error       <= 1'b0;
    end else begin
      trig_rb_req  <= 1'b0;
      adc_rb_req   <= 1'b0;
      spi_rb_req   <= 1'b0;
      ring_rb_req  <= 1'b0;
      creg_req     <= 1'b0;
      hr_ack       <= 1'b0;
      rp_ack       <= 1'b0;

      if (rp_req) replay_pending <= 1'b1;

      // a host request that meets a replay is refused at once
      if (hr_req && host_refused) begin
        hr_ack       <= 1'b1;
        hr_error     <= 1'b1;
        hr_rdata     <= ERR_RESET;
      end

      case (state)
        S_IDLE: begin
          if (rp_req || replay_pending) begin
            from_replay    <= 1'b1;
            replay_pending <= 1'b0;
            write          <= 1'b1;
            addr           <= rp_addr;
            wdata          <= rp_wdata;
            route          <= decode(rp_addr);
            state          <= S_DECODE;
          end else if (hr_req && !host_refused) begin
            from_replay <= 1'b0;
            write       <= hr_write;
            addr        <= hr_addr;
            wdata       <= hr_wdata;
            route       <= decode(hr_addr);
            state       <= S_DECODE;
          end
        end

        S_DECODE: begin
          timer <= '0;
          if (route.target == T_NONE) begin
            answer_error <= 1'b1;
            answer_data  <= ERR_UNMAPPED;
            state        <= S_DONE;
          end else if (write && !route.writable) begin
            answer_error <= 1'b1;
            answer_data  <= ERR_READ_ONLY;
            state        <= S_DONE;
          end else begin
            trig_rb_req <= route.target == T_TRIG;
            adc_rb_req  <= route.target == T_ADC;
            spi_rb_req  <= route.target == T_SPI;
            ring_rb_req <= route.target == T_RING;
            creg_req    <= route.target == T_CORE;
            // the copy of the unit addressed is loaded with its request and holds until the next
            // request to that unit. each copy has its own enable, so synthesis keeps the copies apart
            // and each unit's address decode is formed from its own copy beside it: with one shared
            // address, the decodes of the trigger, receiver and ring shared luts, which the floorplan
            // put in the unit areas of their names, and a core_clk path crossed the die three times
            if (route.target == T_TRIG) trig_rb_addr <= addr;
            if (route.target == T_ADC)  adc_rb_addr  <= addr;
            if (route.target == T_SPI)  spi_rb_addr  <= addr;
            if (route.target == T_RING) ring_rb_addr <= addr;
            state       <= S_WAIT;
          end
        end

        S_WAIT: begin
          timer <= timer + 1'b1;
          if (target_ack) begin
            answer_error <= target_error;
            // a shell unit reports a request cut by its domain reset as an error, and it cannot say
            // whether a write reached its registers first. a unit that refuses a request for a
            // reason of its own gives the code in the read data.
            if (!target_error)
              answer_data <= target_rdata;
            else if (route.target != T_CORE && target_rdata != '0)
              answer_data <= target_rdata;
            else if (route.target != T_CORE)
              answer_data <= write ? ERR_ABORTED : ERR_RESET;
            else if (write && core_read_only(addr[7:0]))
              answer_data <= ERR_READ_ONLY;
            else
              answer_data <= ERR_UNMAPPED;
            state <= S_DONE;
          end else if (timer == 7'(TIMEOUT_CYCLES)) begin
            answer_error <= 1'b1;
            answer_data  <= ERR_TIMEOUT;
            state        <= S_DONE;
          end
        end

        S_DONE: begin
          if (from_replay) begin
            rp_ack   <= 1'b1;
            rp_error <= answer_error;
          end else begin
            hr_ack   <= 1'b1;
            hr_error <= answer_error;
            hr_rdata <= answer_data;
          end
          state <= S_IDLE;
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  assign rb_write   = write;
  assign rb_replay  = from_replay;
  assign rb_wdata   = wdata;
  assign creg_write = write;
  assign creg_addr  = addr[7:0];
  assign creg_wdata = wdata;

endmodule
