module fre_monitor_lane (
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic [2:0]                          stage_enable,
  input  logic [fre_pkg::ESTIMATE_WIDTH-1:0]  re,
  input  logic [fre_pkg::ESTIMATE_WIDTH-1:0]  im,
  input  logic [fre_pkg::INTENSITY_WIDTH-1:0] intensity,
  output logic [34:0]                         square_sum,
  output logic [34:0]                         square_carry
);

  localparam int ESTIMATE_WIDTH = fre_pkg::ESTIMATE_WIDTH;
  localparam int ERROR_WIDTH = 19;
  localparam int SQUARE_WIDTH = 35;
  localparam int ESTIMATE_ROWS = (ESTIMATE_WIDTH - 1) / 2 + 2;
  localparam int ERROR_ROWS = (ERROR_WIDTH - 1) / 2 + 2;

  // 256 of the offset sits in the free bit 7 of row 3 of both squares
  localparam logic [ERROR_WIDTH-1:0] SLOT = ERROR_WIDTH'(1) << 7;

  logic [2:0] gated_clk;

  logic [ESTIMATE_ROWS-1:0][ERROR_WIDTH-1:0] re_rows;
  logic [ESTIMATE_ROWS-1:0][ERROR_WIDTH-1:0] im_rows;
  logic [ERROR_WIDTH-1:0] intensity_row;
  logic [2*ESTIMATE_ROWS:0][ERROR_WIDTH-1:0] error_rows;
  logic [ERROR_WIDTH-1:0] error_sum_next;
  logic [ERROR_WIDTH-1:0] error_carry_next;
  logic [ERROR_WIDTH-1:0] error_sum;
  logic [ERROR_WIDTH-1:0] error_carry;
  logic [ERROR_WIDTH-1:0] error;
  logic [ERROR_ROWS-1:0][SQUARE_WIDTH-1:0] square_rows;
  logic [SQUARE_WIDTH-1:0] square_sum_next;
  logic [SQUARE_WIDTH-1:0] square_carry_next;

  for (genvar stage = 0; stage < 3; stage++) begin : g_gate
    fre_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[stage])
    );
  end

  // stage 1: re^2 + im^2 - 256 I in carry-save form, units of 2^-8
  fre_monitor_square #(
    .BITS  (ESTIMATE_WIDTH - 1),
    .WIDTH (ERROR_WIDTH)
  ) u_re_square (
    .value (re),
    .rows  (re_rows)
  );

  fre_monitor_square #(
    .BITS  (ESTIMATE_WIDTH - 1),
    .WIDTH (ERROR_WIDTH)
  ) u_im_square (
    .value (im),
    .rows  (im_rows)
  );

  // 256 (255 - I) with the rest of the offset 2^19 - 65280 above it
  assign intensity_row = {3'b111, ~intensity, 8'd0};

  always_comb begin
    error_rows = {re_rows, im_rows, intensity_row};
    error_rows[4] = im_rows[3] | SLOT;
    error_rows[ESTIMATE_ROWS + 4] = re_rows[3] | SLOT;
  end

  fre_monitor_compressor #(
    .ROWS  (2 * ESTIMATE_ROWS + 1),
    .WIDTH (ERROR_WIDTH)
  ) u_error_tree (
    .rows  (error_rows),
    .sum   (error_sum_next),
    .carry (error_carry_next)
  );

  always_ff @(posedge gated_clk[0]) begin
    error_sum <= error_sum_next;
    error_carry <= error_carry_next;
  end

  // stage 2: intensity error
  always_ff @(posedge gated_clk[1]) begin
    error <= error_sum + error_carry;
  end

  // stage 3: square of the error in carry-save form, units of 2^-16
  fre_monitor_square #(
    .BITS  (ERROR_WIDTH - 1),
    .WIDTH (SQUARE_WIDTH)
  ) u_error_square (
    .value (error),
    .rows  (square_rows)
  );

  fre_monitor_compressor #(
    .ROWS  (ERROR_ROWS),
    .WIDTH (SQUARE_WIDTH)
  ) u_square_tree (
    .rows  (square_rows),
    .sum   (square_sum_next),
    .carry (square_carry_next)
  );

  always_ff @(posedge gated_clk[2]) begin
    square_sum <= square_sum_next;
    square_carry <= square_carry_next;
  end

endmodule
