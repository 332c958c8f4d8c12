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
  logic [9:0]  last_column;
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

  logic        stage_ready, release_hold, hold_free, take;
  logic [3:0]  header_word;
  logic [15:0] checksum;
  logic [15:0] payload_word, header_data;

  // output stage
  logic        push, push_last;
  logic [15:0] push_data;
  logic        spare_valid, spare_last;
  logic [15:0] spare_data;
  logic        out_load, last_taken, sent, cut;

  assign stage_ready  = !spare_valid;
  assign release_hold = state == PAYLOAD && hold_valid && stage_ready && hold_word == 2'd2;
  assign hold_free    = !hold_valid || release_hold;
  assign take         = state == PAYLOAD && !taken_all && hold_free && col_valid[take_channel];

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
      4'd14:   header_data = {8'd0, frame_info.generation};
      4'd15:   header_data = checksum;
      default: header_data = 16'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      frame_info       <= info;
      frame_columns    <= columns;
      last_column      <= 10'((1 << columns) - 1);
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

  always_comb begin
    push      = 1'b0;
    push_last = 1'b0;
    push_data = payload_word;
    if (state == PAYLOAD) begin
      push = hold_valid && stage_ready;
    end else if (state == HEADER) begin
      push      = stage_ready;
      push_last = header_word == 4'd15;
      push_data = header_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= IDLE;
      frame_sequence <= '0;
      hold_valid     <= 1'b0;
      hold_word      <= '0;
      take_channel   <= '0;
      take_column    <= '0;
      taken_all      <= 1'b0;
      header_word    <= '0;
      checksum       <= '0;
    end else begin
      if (push) checksum <= checksum + push_data;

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
          if (push) begin
            hold_word <= hold_word == 2'd2 ? 2'd0 : hold_word + 1'b1;
            if (hold_word == 2'd2) hold_valid <= 1'b0;
          end

          if (take) begin
            hold_valid <= 1'b1;
            if (take_channel == CHANNEL_BITS'(CHANNELS - 1)) begin
              take_channel <= '0;
              take_column  <= take_column + 1'b1;
              if (take_column == last_column) taken_all <= 1'b1;
            end else begin
              take_channel <= take_channel + 1'b1;
            end
          end

          if (taken_all && !hold_valid) state <= HEADER;
        end

        HEADER: begin
          if (push) begin
            header_word <= header_word + 1'b1;
            if (header_word == 4'd15) state <= FINAL;
          end
        end

        default: if (sent) state <= IDLE;
      endcase

      if (sent) frame_sequence <= frame_sequence + 1'b1;

      // a halt ends the frame here at once, and the output stage decides whether it was cut
      if (halt && state != IDLE) begin
        state      <= IDLE;
        hold_valid <= 1'b0;
      end
    end
  end

  // output stage with a spare word, so that frm_ready loads only the registers below
  assign out_load   = !frm_valid || frm_ready;
  assign last_taken = frm_valid && frm_ready && frm_last;

  // a halt drops the frame unless its last word is taken now or was taken in the cycle before
  assign cut = halt && state != IDLE && !sent && !last_taken;

  always_ff @(posedge clk) begin
    if (push) begin
      spare_data <= push_data;
      spare_last <= push_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frm_valid   <= 1'b0;
      frm_data    <= '0;
      frm_last    <= 1'b0;
      frm_abort   <= 1'b0;
      spare_valid <= 1'b0;
      sent        <= 1'b0;
    end else begin
      frm_abort <= cut;
      sent      <= last_taken;

      if (cut) begin
        frm_valid   <= 1'b0;
        frm_last    <= 1'b0;
        spare_valid <= 1'b0;
      end else if (out_load) begin
        frm_valid   <= spare_valid || push;
        frm_last    <= spare_valid ? spare_last : push && push_last;
        spare_valid <= 1'b0;
        if (spare_valid) frm_data <= spare_data;
        else if (push)   frm_data <= push_data;
      end else if (push) begin
        spare_valid <= 1'b1;
      end
    end
  end

  assign busy = state != IDLE || sent;

`ifndef SYNTHESIS
  // the stage holds words only while a frame is open
  always @(posedge clk) begin
    if (!rst && state == IDLE)
      assert (!frm_valid && !spare_valid) else $error("frame stage holds a word outside a frame");
  end
`endif

endmodule
