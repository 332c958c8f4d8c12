/* verilator lint_off DECLFILENAME */
// module names carry the ets_ prefix and file names do not
module ets_frame_builder
  import ets_pkg::*;
  import ets_variant_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,

  input  logic                                start,
  input  logic                                discard,
  input  logic [3:0]                          columns,
  input  merge_info_t                         info,
  input  logic [10:0]                         pretrigger,
  input  logic [15:0]                         cal_id,
  input  logic [15:0]                         mask_failures,
  input  logic                                halt,
  output logic                                busy,
  output logic [31:0]                         frame_sequence,

  input  logic [CHANNELS-1:0]                 col_valid,
  output logic [CHANNELS-1:0]                 col_ready,
  input  logic [CHANNELS-1:0]                 col_empty,
  input  logic [CHANNELS-1:0][SAMPLE_BITS-1:0] col_min,
  input  logic [CHANNELS-1:0][SAMPLE_BITS-1:0] col_max,
  input  logic [CHANNELS-1:0][15:0]           col_mean,

  output logic                                frm_valid,
  input  logic                                frm_ready,
  output logic [15:0]                         frm_data,
  output logic                                frm_last,
  output logic                                frm_abort
);

  localparam int CHANNEL_BITS = CHANNELS > 1 ? $clog2(CHANNELS) : 1;

  typedef enum logic [1:0] {IDLE, PAYLOAD, HEADER, FINAL} state_t;

  state_t state;

  // frame settings, fixed at start
  merge_info_t frame_info;
  logic [3:0]  frame_columns;
  logic [10:0] frame_pretrigger;
  logic [15:0] frame_cal_id;

  // column hand-over
  logic [CHANNEL_BITS-1:0] take_channel;
  logic [9:0]              take_column;
  logic                    taken_all;
  logic                    hold_valid;
  logic [1:0]              hold_word;
  logic                    hold_empty;
  logic [SAMPLE_BITS-1:0]  hold_min, hold_max;
  logic [15:0]             hold_mean;

  logic        out_load, release_hold, hold_free, take;
  logic [3:0]  header_word;
  logic [15:0] checksum;
  logic [15:0] payload_word, header_data;
  logic        frame_sent;

  assign out_load     = !frm_valid || frm_ready;
  assign release_hold = state == PAYLOAD && hold_valid && out_load && hold_word == 2'd2;
  assign hold_free    = !hold_valid || release_hold;
  assign take         = state == PAYLOAD && !taken_all && hold_free && col_valid[take_channel];
  assign frame_sent   = frm_valid && frm_ready && frm_last;

  always_comb begin
    col_ready = '0;
    col_ready[take_channel] = state == PAYLOAD && !taken_all && hold_free;
  end

  always_comb begin
    case (hold_word)
      2'd0:    payload_word = {hold_empty, 3'b000, hold_min};
      2'd1:    payload_word = {4'b0000, hold_max};
      default: payload_word = hold_mean;
    endcase
  end

  always_comb begin
    case (header_word)
      4'd0:    header_data = FRAME_MAGIC;
      4'd1:    header_data = {4'(FRAME_VERSION), 4'(VARIANT), 4'(CHANNELS), frame_columns};
      4'd2:    header_data = frame_sequence[15:0];
      4'd3:    header_data = frame_sequence[31:16];
      4'd4:    header_data = frame_info.accepted;
      4'd5:    header_data = frame_info.declined;
      4'd6:    header_data = {13'd0, frame_info.declined_saturated, frame_info.forced, frame_info.recovered};
      4'd7:    header_data = frame_cal_id;
      4'd8:    header_data = frame_info.first_coarse[15:0];
      4'd9:    header_data = frame_info.first_coarse[31:16];
      4'd10:   header_data = {8'd0, frame_info.first_coarse[39:32]};
      4'd11:   header_data = {5'd0, frame_pretrigger};
      4'd12:   header_data = 16'd1 << frame_columns;
      4'd13:   header_data = mask_failures;
      4'd15:   header_data = checksum;
      default: header_data = 16'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      frame_info       <= info;
      frame_columns    <= columns;
      frame_pretrigger <= pretrigger;
      frame_cal_id     <= cal_id;
    end
    if (take) begin
      hold_empty <= col_empty[take_channel];
      hold_min   <= col_min[take_channel];
      hold_max   <= col_max[take_channel];
      hold_mean  <= col_mean[take_channel];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= IDLE;
      frame_sequence <= '0;
      frm_valid      <= 1'b0;
      frm_data       <= '0;
      frm_last       <= 1'b0;
      frm_abort      <= 1'b0;
      hold_valid     <= 1'b0;
      hold_word      <= '0;
      take_channel   <= '0;
      take_column    <= '0;
      taken_all      <= 1'b0;
      header_word    <= '0;
      checksum       <= '0;
    end else begin
      frm_abort <= 1'b0;
      if (frm_valid && frm_ready) frm_valid <= 1'b0;

      case (state)
        IDLE: begin
          take_channel <= '0;
          take_column  <= '0;
          taken_all    <= 1'b0;
          hold_valid   <= 1'b0;
          hold_word    <= '0;
          header_word  <= '0;
          checksum     <= '0;
          if (start && !discard && !halt) state <= PAYLOAD;
        end

        PAYLOAD: begin
          if (hold_valid && out_load) begin
            frm_valid <= 1'b1;
            frm_data  <= payload_word;
            frm_last  <= 1'b0;
            checksum  <= checksum + payload_word;
            hold_word <= hold_word == 2'd2 ? 2'd0 : hold_word + 1'b1;
            if (hold_word == 2'd2) hold_valid <= 1'b0;
          end

          if (take) begin
            hold_valid <= 1'b1;
            if (take_channel == CHANNEL_BITS'(CHANNELS - 1)) begin
              take_channel <= '0;
              take_column  <= take_column + 1'b1;
              if (take_column == 10'((1 << frame_columns) - 1)) taken_all <= 1'b1;
            end else begin
              take_channel <= take_channel + 1'b1;
            end
          end

          if (taken_all && !hold_valid) state <= HEADER;
        end

        HEADER: begin
          if (out_load) begin
            frm_valid   <= 1'b1;
            frm_data    <= header_data;
            frm_last    <= header_word == 4'd15;
            checksum    <= checksum + header_data;
            header_word <= header_word + 1'b1;
            if (header_word == 4'd15) state <= FINAL;
          end
        end

        default: begin
          if (frame_sent) begin
            frame_sequence <= frame_sequence + 1'b1;
            frm_last       <= 1'b0;
            state          <= IDLE;
          end
        end
      endcase

      // a halt drops the frame unless its last word has just been taken
      if (halt && state != IDLE && !frame_sent) begin
        state      <= IDLE;
        frm_valid  <= 1'b0;
        frm_last   <= 1'b0;
        frm_abort  <= 1'b1;
        hold_valid <= 1'b0;
      end
    end
  end

  assign busy = state != IDLE;

endmodule
