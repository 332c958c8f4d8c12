// verilator lint_off WIDTHEXPAND
// verilator lint_off WIDTHTRUNC
// verilator lint_off PROCASSINIT
// verilator lint_off ZERODLY
// verilator lint_off BLKSEQ
// the mode string is compared against names of other lengths, and the tap is a blocking variable that
// starts from its declared value. the delay of the queue head is never zero, which lint cannot see.
module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output Z,
  output CFLAG
);

  localparam int TAPS = 128;
  localparam int LOAD_VALUE = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;

  // testbench control
  real tap_ps = 25.0;

  int   tap = LOAD_VALUE;
  reg   delayed = 1'b0;
  real  due [$];
  logic level [$];
  event queued;

  // tap control, DIRECTION low adds delay
  always @(negedge LOADN) tap = LOAD_VALUE;

  always @(posedge MOVE) begin
    if (LOADN === 1'b1) begin
      if (DIRECTION === 1'b0 && tap < TAPS - 1) tap = tap + 1;
      else if (DIRECTION === 1'b1 && tap > 0)   tap = tap - 1;
    end
  end

  // transport delay. an intra-assignment delay in Verilator takes its value when it matures and
  // loses edges closer than the delay, so every edge is queued with its own level and due time. a
  // reload to a shorter delay is held behind the edges already queued.
  always @(A) begin
    due.push_back($realtime + real'(tap) * tap_ps);
    level.push_back(A);
    -> queued;
  end

  initial forever begin
    if (due.size() == 0) @queued;
    if (due[0] > $realtime) #(due[0] - $realtime);
    delayed = level.pop_front();
    void'(due.pop_front());
  end

  assign Z = delayed;
  assign CFLAG = (DIRECTION === 1'b0 && tap == TAPS - 1) || (DIRECTION === 1'b1 && tap == 0);

endmodule
