module fre_monitor_lane_pair (
  input  logic [1:0]                               clk,
  input  logic [1:0]                               scan_en,
  input  logic [1:0][2:0]                          stage_enable,
  input  logic [1:0][fre_pkg::ESTIMATE_WIDTH-1:0]  re,
  input  logic [1:0][fre_pkg::ESTIMATE_WIDTH-1:0]  im,
  input  logic [1:0][fre_pkg::INTENSITY_WIDTH-1:0] intensity
);

  logic [1:0][34:0] square_sum;
  logic [1:0][34:0] square_carry;

  for (genvar index = 0; index < 2; index++) begin : g_lane
    fre_monitor_lane u_lane (
      .clk          (clk[index]),
      .scan_en      (scan_en[index]),
      .stage_enable (stage_enable[index]),
      .re           (re[index]),
      .im           (im[index]),
      .intensity    (intensity[index]),
      .square_sum   (square_sum[index]),
      .square_carry (square_carry[index])
    );
  end

  // equal errors give equal stage 3 rows, whatever else the lanes hold
  always_comb begin
    assume (g_lane[0].u_lane.error == g_lane[1].u_lane.error);
    square_sum_equal: assert (g_lane[0].u_lane.square_sum_next == g_lane[1].u_lane.square_sum_next);
    square_carry_equal: assert (g_lane[0].u_lane.square_carry_next == g_lane[1].u_lane.square_carry_next);
  end

endmodule
