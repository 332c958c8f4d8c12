module ets_spi (
  input  logic        clk,
  input  logic        rst,

  input  logic        rb_req,
  input  logic        rb_write,
  input  logic [15:0] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_ack,
  output logic        rb_error,
  output logic [31:0] rb_rdata,

  input  logic        train_request,
  output logic        train_granted,
  input  logic        train_start,
  input  logic        train_select,
  input  logic [5:0]  train_bits,
  input  logic [31:0] train_data,
  output logic        train_busy,

  output logic        spi_sclk,
  output logic        spi_mosi,
  input  logic        spi_miso,
  output logic        spi_cs_adc_n,
  output logic        spi_cs_afe_n
);

  localparam logic [15:0] ADDR_CONTROL = 16'h00A0;
  localparam logic [15:0] ADDR_TX      = 16'h00A1;
  localparam logic [15:0] ADDR_RX      = 16'h00A2;

  // training transfers run at divider 1 (SCLK 20 MHz), where a read still meets the interface budget
  // and no slave is taken beyond its assumed limit
  localparam logic [7:0]  TRAIN_DIVIDER = 8'd1;
  localparam logic [31:0] ERR_TRAINING  = 32'd3;

  logic        select_afe;
  logic [5:0]  bits;
  logic [7:0]  divider;
  logic [31:0] tx_data;
  logic [31:0] rx_data;
  logic        busy;

  logic [5:0]  length, train_length;
  logic [7:0]  prescale, transfer_divider;
  logic        transfer_host;
  logic [31:0] shift_out;
  logic [31:0] shift_in;
  logic [5:0]  remaining;

  typedef enum logic [1:0] {P_IDLE, P_SETUP, P_HIGH, P_LOW} phase_t;
  phase_t phase;
  logic   sclk_phase;

  // miso follows our own sclk, so one input register is enough
  logic miso_sample;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) miso_sample <= 1'b0;
    else     miso_sample <= spi_miso;
  end

  // request stage, so that the address decode is off the paths to the shift register enables
  logic        req_valid, req_write, req_start;
  logic        req_control, req_tx, req_rx;
  logic [31:0] req_wdata;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      req_valid   <= 1'b0;
      req_write   <= 1'b0;
      req_start   <= 1'b0;
      req_control <= 1'b0;
      req_tx      <= 1'b0;
      req_rx      <= 1'b0;
      req_wdata   <= '0;
    end else begin
      req_valid   <= rb_req;
      req_write   <= rb_write;
      req_start   <= rb_req && rb_write && rb_addr == ADDR_CONTROL && rb_wdata[0];
      req_control <= rb_addr == ADDR_CONTROL;
      req_tx      <= rb_addr == ADDR_TX;
      req_rx      <= rb_addr == ADDR_RX;
      req_wdata   <= rb_wdata;
    end
  end

  // the length is taken from the starting write itself
  function automatic logic [5:0] clamp_length(input logic [5:0] requested);
    if (requested < 6'd8)       return 6'd8;
    else if (requested > 6'd32) return 6'd32;
    else                        return requested;
  endfunction

  assign length       = clamp_length(req_wdata[13:8]);
  assign train_length = clamp_length(train_bits);

  // training ownership, taken only between transfers and never in the cycle of a host start
  always_ff @(posedge clk or posedge rst) begin
    if (rst) train_granted <= 1'b0;
    else     train_granted <= train_request && (train_granted || (!busy && !req_start));
  end

  assign train_busy = busy;

  // half-period strobe of SCLK
  assign sclk_phase = busy && prescale == transfer_divider;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) prescale <= '0;
    else if (!busy || sclk_phase) prescale <= '0;
    else prescale <= prescale + 1'b1;
  end

  // register port
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rb_ack     <= 1'b0;
      rb_error   <= 1'b0;
      rb_rdata   <= '0;
      select_afe <= 1'b0;
      bits       <= 6'd8;
      divider    <= '0;
      tx_data    <= '0;
    end else begin
      rb_ack   <= req_valid;
      rb_error <= 1'b0;
      rb_rdata <= '0;
      if (req_valid) begin
        if (req_control) begin
          rb_rdata <= {8'b0, divider, 2'b0, bits, 6'b0, select_afe, busy};
          // a start while training holds the master is refused and changes nothing
          if (req_start && train_granted) begin
            rb_error <= 1'b1;
            rb_rdata <= ERR_TRAINING;
          end else if (req_write && !busy) begin
            select_afe <= req_wdata[1];
            bits       <= req_wdata[13:8];
            divider    <= req_wdata[23:16];
          end
        end else if (req_tx) begin
          rb_rdata <= tx_data;
          if (req_write) tx_data <= req_wdata;
        end else if (req_rx) begin
          rb_rdata <= rx_data;
          rb_error <= req_write;
        end else begin
          rb_error <= 1'b1;
        end
      end
    end
  end

  // transfer, mode 0, chip select half a period outside the clock
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase        <= P_IDLE;
      busy         <= 1'b0;
      spi_sclk     <= 1'b0;
      spi_mosi     <= 1'b0;
      spi_cs_adc_n <= 1'b1;
      spi_cs_afe_n <= 1'b1;
      shift_out    <= '0;
      shift_in     <= '0;
      remaining    <= '0;
      rx_data      <= '0;

      transfer_divider <= '0;
      transfer_host    <= 1'b0;
    end else begin
      case (phase)
        P_IDLE: begin
          if (req_start && !busy && !train_granted) begin
            busy             <= 1'b1;
            phase            <= P_SETUP;
            shift_out        <= tx_data;
            shift_in         <= '0;
            remaining        <= length;
            transfer_divider <= req_wdata[23:16];
            transfer_host    <= 1'b1;
            spi_cs_adc_n     <= req_wdata[1];
            spi_cs_afe_n     <= !req_wdata[1];
          end else if (train_start && train_granted && !busy) begin
            busy             <= 1'b1;
            phase            <= P_SETUP;
            shift_out        <= train_data;
            shift_in         <= '0;
            remaining        <= train_length;
            transfer_divider <= TRAIN_DIVIDER;
            transfer_host    <= 1'b0;
            spi_cs_adc_n     <= train_select;
            spi_cs_afe_n     <= !train_select;
          end
        end

        P_SETUP: if (sclk_phase) begin
          spi_mosi  <= shift_out[31];
          shift_out <= {shift_out[30:0], 1'b0};
          phase     <= P_HIGH;
        end

        P_HIGH: if (sclk_phase) begin
          if (remaining == '0) begin
            spi_cs_adc_n <= 1'b1;
            spi_cs_afe_n <= 1'b1;
            if (transfer_host) rx_data <= shift_in;
            busy         <= 1'b0;
            phase        <= P_IDLE;
          end else begin
            spi_sclk <= 1'b1;
            phase    <= P_LOW;
          end
        end

        P_LOW: if (sclk_phase) begin
          spi_sclk  <= 1'b0;
          shift_in  <= {shift_in[30:0], miso_sample};
          remaining <= remaining - 1'b1;
          if (remaining != 6'd1) begin
            spi_mosi  <= shift_out[31];
            shift_out <= {shift_out[30:0], 1'b0};
          end
          phase <= P_HIGH;
        end

        default: phase <= P_IDLE;
      endcase
    end
  end

endmodule
