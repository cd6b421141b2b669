module fre_passthrough_stage #(
  parameter int WIDTH = 512,
  parameter int GROUPS = 32
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             upstream_rst_n,
  output logic             stage_rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  localparam int GROUP_WIDTH = WIDTH / GROUPS;

  // reset register, one behind the upstream one
  always_ff @(posedge clk) begin
    stage_rst_n <= upstream_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!stage_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // data registers hold the last valid word, so they need no reset
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic gated_clk;
    logic [GROUP_WIDTH-1:0] data;

    fre_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= in_data[GROUP_WIDTH*group +: GROUP_WIDTH];
    end

    assign out_data[GROUP_WIDTH*group +: GROUP_WIDTH] = data;
  end

endmodule
