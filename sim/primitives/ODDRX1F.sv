// verilator lint_off UNUSEDPARAM
// the global set and reset is not modelled
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);
  // verilator lint_on UNUSEDPARAM

  reg first_half, second_half;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      first_half  <= 1'b0;
      second_half <= 1'b0;
    end else begin
      first_half  <= D0;
      second_half <= D1;
    end
  end

  // D0 is driven while SCLK is high and D1 while it is low
  assign Q = SCLK ? first_half : second_half;

endmodule
