/* verilator lint_off DECLFILENAME */
// module names carry the ets_ prefix and file names do not
module ets_core_regs
  import ets_pkg::*;
  import ets_variant_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             creg_req,
  input  logic             creg_write,
  input  logic [7:0]       creg_addr,
  input  logic [31:0]      creg_wdata,
  output logic             creg_ack,
  output logic             creg_error,
  output logic [31:0]      creg_rdata,

  output logic             run,
  output logic [15:0]      trigger_count,
  output logic [31:0]      frame_interval,
  output logic [10:0]      pretrigger,
  output logic [3:0]       columns,
  output logic [ADCS-1:0][15:0] gain,
  output logic [ADCS-1:0][15:0] offset,
  output logic             force_close,
  output logic             discard,

  input  logic             running,
  input  logic             halted,
  input  logic             active_buffer,
  input  logic             merging,
  input  logic             clearing,
  input  logic [1:0]       slot_busy,
  input  logic [31:0]      accepted_total,
  input  logic [31:0]      declined_total,
  input  logic [31:0]      frame_sequence,
  input  logic [15:0]      buffer_triggers
);

  localparam logic [7:0] ACQ_CONTROL     = 8'h00;
  localparam logic [7:0] TRIGGER_COUNT   = 8'h01;
  localparam logic [7:0] FRAME_INTERVAL  = 8'h02;
  localparam logic [7:0] PRETRIGGER      = 8'h03;
  localparam logic [7:0] COLUMNS         = 8'h04;
  localparam logic [7:0] GAIN            = 8'h08;
  localparam logic [7:0] OFFSET          = 8'h0C;
  localparam logic [7:0] CORE_ID         = 8'h20;
  localparam logic [7:0] ACQ_COMMAND     = 8'h21;
  localparam logic [7:0] ACQ_STATUS      = 8'h22;
  localparam logic [7:0] ACCEPTED_TOTAL  = 8'h23;
  localparam logic [7:0] DECLINED_TOTAL  = 8'h24;
  localparam logic [7:0] FRAME_SEQUENCE  = 8'h25;
  localparam logic [7:0] BUFFER_TRIGGERS = 8'h26;

  localparam logic [31:0] CORE_ID_VALUE = {8'h45, 8'(VARIANT), 8'(CHANNELS), 8'($clog2(BINS))};

  // stored settings as written
  logic        control_run;
  logic [15:0] count_value;
  logic [31:0] interval_value;
  logic [10:0] pretrigger_value;
  logic [3:0]  columns_value;
  logic [ADCS-1:0][15:0] gain_value, offset_value;

  // decode
  logic        settable, readonly, command;
  logic [31:0] read_value;

  always_comb begin
    settable   = 1'b0;
    readonly   = 1'b0;
    command    = 1'b0;
    read_value = '0;
    case (creg_addr)
      ACQ_CONTROL:     begin settable = 1'b1; read_value = {31'd0, control_run}; end
      TRIGGER_COUNT:   begin settable = 1'b1; read_value = {16'd0, count_value}; end
      FRAME_INTERVAL:  begin settable = 1'b1; read_value = interval_value; end
      PRETRIGGER:      begin settable = 1'b1; read_value = {21'd0, pretrigger_value}; end
      COLUMNS:         begin settable = 1'b1; read_value = {28'd0, columns_value}; end
      CORE_ID:         begin readonly = 1'b1; read_value = CORE_ID_VALUE; end
      ACQ_COMMAND:     command = 1'b1;
      ACQ_STATUS:      begin
        readonly   = 1'b1;
        read_value = {25'd0, slot_busy, clearing, merging, active_buffer, halted, running};
      end
      ACCEPTED_TOTAL:  begin readonly = 1'b1; read_value = accepted_total; end
      DECLINED_TOTAL:  begin readonly = 1'b1; read_value = declined_total; end
      FRAME_SEQUENCE:  begin readonly = 1'b1; read_value = frame_sequence; end
      BUFFER_TRIGGERS: begin readonly = 1'b1; read_value = {16'd0, buffer_triggers}; end
      default: begin
        if (creg_addr[7:2] == GAIN[7:2]) begin
          settable   = 1'b1;
          read_value = {16'd0, gain_value[creg_addr[1:0]]};
        end
        if (creg_addr[7:2] == OFFSET[7:2]) begin
          settable   = 1'b1;
          read_value = {16'd0, offset_value[creg_addr[1:0]]};
        end
      end
    endcase
  end

  // answer and write
  always_ff @(posedge clk) begin
    if (rst) begin
      creg_ack         <= 1'b0;
      creg_error       <= 1'b0;
      creg_rdata       <= '0;
      force_close      <= 1'b0;
      discard          <= 1'b0;
      control_run      <= 1'b0;
      count_value      <= '0;
      interval_value   <= '0;
      pretrigger_value <= '0;
      columns_value    <= 4'd10;
      gain_value       <= {ADCS{16'h4000}};
      offset_value     <= '0;
    end else begin
      creg_ack    <= creg_req;
      creg_error  <= creg_req && (creg_write ? !(settable || command) : !(settable || readonly || command));
      creg_rdata  <= creg_req && !creg_write ? read_value : '0;
      force_close <= creg_req && creg_write && command && creg_wdata[0];
      discard     <= creg_req && creg_write && command && creg_wdata[1];

      if (creg_req && creg_write && settable) begin
        case (creg_addr)
          ACQ_CONTROL:    control_run      <= creg_wdata[0];
          TRIGGER_COUNT:  count_value      <= creg_wdata[15:0];
          FRAME_INTERVAL: interval_value   <= creg_wdata;
          PRETRIGGER:     pretrigger_value <= creg_wdata[10:0];
          COLUMNS:        columns_value    <= creg_wdata[3:0];
          default: begin
            if (creg_addr[7:2] == GAIN[7:2]) gain_value[creg_addr[1:0]] <= creg_wdata[15:0];
            if (creg_addr[7:2] == OFFSET[7:2]) offset_value[creg_addr[1:0]] <= creg_wdata[15:0];
          end
        endcase
      end
    end
  end

  // settings as used, out-of-range values pinned to the nearest legal one
  assign run            = control_run;
  assign trigger_count  = count_value == '0 ? 16'd1 : count_value;
  assign frame_interval = interval_value;
  assign pretrigger     = pretrigger_value > 11'(WINDOW) ? 11'(WINDOW) : pretrigger_value;
  assign columns        = columns_value < 4'd7 ? 4'd7 : columns_value > 4'd10 ? 4'd10 : columns_value;
  assign gain           = gain_value;
  assign offset         = offset_value;

endmodule
