module ets_pulse_sync (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  // a reset of either side clears both, so a reset never makes a pulse;
  // pulses closer than three destination cycles merge
  logic both_rst, src_side_rst, dst_side_rst;
  logic toggle;
  logic toggle_sync, toggle_seen;

  assign both_rst = src_rst | dst_rst;

  ets_reset_sync src_reset (.clk(src_clk), .rst_in(both_rst), .rst_out(src_side_rst));
  ets_reset_sync dst_reset (.clk(dst_clk), .rst_in(both_rst), .rst_out(dst_side_rst));

  always_ff @(posedge src_clk or posedge src_side_rst) begin
    if (src_side_rst) toggle <= 1'b0;
    else if (src_pulse) toggle <= ~toggle;
  end

  ets_sync #(.WIDTH(1)) sync_toggle (
    .clk(dst_clk), .rst(dst_side_rst), .d(toggle), .q(toggle_sync)
  );

  always_ff @(posedge dst_clk or posedge dst_side_rst) begin
    if (dst_side_rst) toggle_seen <= 1'b0;
    else              toggle_seen <= toggle_sync;
  end

  assign dst_pulse = toggle_sync ^ toggle_seen;

endmodule
