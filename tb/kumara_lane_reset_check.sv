// Revision 3 lane resets: asserted from rst_n until the first LANE_ENABLE write that enables the lane
module kumara_lane_reset_check (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] lane_enable,
  input logic [3:0] lane_reset
);
  logic [3:0] enabled;
  bit         armed = 0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      enabled <= '0;
    else
      enabled <= enabled | lane_enable;

  // The state before the first rst_n is random, so the check starts with it
  for (genvar l = 0; l < 4; l++) begin : gen_lane
    held_until_enable: assert property (@(posedge clk) armed && !enabled[l] && !lane_enable[l] |-> lane_reset[l])
      else $error("lane %0d reset released at %0t before its first enable", l, $time);
  end

  always @(negedge rst_n) begin
    armed = 1;
    #1;
    if (lane_reset !== 4'hF)
      $error("lane resets 0x%h at %0t, 1 ns into rst_n, expected 0xF", lane_reset, $time);
  end
endmodule

bind dispatcher kumara_lane_reset_check lane_reset_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .lane_enable(lane_enable),
  .lane_reset (lane_reset)
);
