module ets_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  // asserted asynchronously, released on the clock. the stages start asserted, as the device's
  // configuration sets them to the value of their asynchronous set, so a request that is high from
  // power-up holds the domain in reset without an edge
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [STAGES-1:0] stage = '1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in) stage <= '1;
    else        stage <= {stage[STAGES-2:0], 1'b0};
  end

  assign rst_out = stage[STAGES-1];

endmodule
