module fre_tile_gradient (
  input  logic [fre_pkg::ERROR_WIDTH-1:0]    error,
  input  logic [fre_pkg::ESTIMATE_WIDTH-1:0] estimate,
  input  logic [fre_pkg::SHIFT_WIDTH-1:0]    shift,
  output logic [fre_pkg::PRODUCT_WIDTH-1:0]  sum,
  output logic [fre_pkg::PRODUCT_WIDTH-1:0]  carry
);

  localparam int WIDTH = fre_pkg::PRODUCT_WIDTH;
  localparam int TOP = fre_pkg::ERROR_WIDTH - 1;
  localparam int LAST = fre_pkg::ESTIMATE_WIDTH - 1;
  localparam int ROWS = fre_pkg::ESTIMATE_WIDTH + 2;

  // every row below is non-negative, and this brings back the weight taken out of the sign bits
  localparam logic [WIDTH-1:0] OFFSET = WIDTH'((64'd1 << TOP) + (64'd1 << LAST) - (64'd1 << (TOP + LAST + 1)));

  logic [ROWS-1:0][WIDTH-1:0] rows;

  // baugh-wooley rows, the last one of negative weight
  for (genvar row = 0; row <= LAST; row++) begin : g_partial
    logic [TOP:0] partial;

    assign partial = error & {(TOP + 1){estimate[row]}};

    if (row < LAST) begin : g_positive
      assign rows[row] = WIDTH'({~partial[TOP], partial[TOP-1:0]}) << row;
    end else begin : g_negative
      assign rows[row] = WIDTH'({partial[TOP], ~partial[TOP-1:0]}) << row;
    end
  end

  assign rows[LAST+1] = OFFSET;

  // half of the step lsb, for round half-up
  assign rows[LAST+2] = WIDTH'(1) << (fre_pkg::STEP_SHIFT - 1 + int'(shift));

  fre_tile_compressor #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
