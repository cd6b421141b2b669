module fre_tile_error (
  input  logic [fre_pkg::ESTIMATE_WIDTH-1:0]  estimate_re,
  input  logic [fre_pkg::ESTIMATE_WIDTH-1:0]  estimate_im,
  input  logic [fre_pkg::INTENSITY_WIDTH-1:0] intensity,
  output logic [fre_pkg::ERROR_WIDTH-1:0]     sum,
  output logic [fre_pkg::ERROR_WIDTH-1:0]     carry
);

  localparam int WIDTH = fre_pkg::ERROR_WIDTH;
  localparam int MAGNITUDE = fre_pkg::ESTIMATE_WIDTH - 1;
  localparam int FRACTION = fre_pkg::ERROR_FRACTION;
  localparam int ROWS = 13;

  // every row below is non-negative, and this brings back the weight taken out of the sign rows
  localparam logic [WIDTH-1:0] OFFSET = WIDTH'(2 * ((1 << (MAGNITUDE + 1)) - (1 << (2 * MAGNITUDE + 1))) + (1 << FRACTION) - (1 << (FRACTION + fre_pkg::INTENSITY_WIDTH)));

  // the offset bits (8, 10, 16 and 17) fill free slots of three rows, which keeps the tree at 13 rows and five levels
  localparam logic [WIDTH-1:0] SIGN_SLOT = WIDTH'(1) << FRACTION;
  localparam logic [WIDTH-1:0] TRIANGLE_SLOT = WIDTH'(1) << (MAGNITUDE + 2);
  localparam logic [WIDTH-1:0] INTENSITY_SLOTS = ~((WIDTH'(1) << (FRACTION + fre_pkg::INTENSITY_WIDTH)) - 1);

  logic [1:0][fre_pkg::ESTIMATE_WIDTH-1:0] operand;
  logic [1:0][MAGNITUDE-1:0][WIDTH-1:0] triangle;
  logic [1:0][5:0][WIDTH-1:0] square;
  logic [ROWS-1:0][WIDTH-1:0] rows;

  assign operand = {estimate_im, estimate_re};

  // folded squares
  for (genvar index = 0; index < 2; index++) begin : g_square
    logic [MAGNITUDE-1:0] magnitude;
    logic sign;

    assign magnitude = operand[index][MAGNITUDE-1:0];
    assign sign = operand[index][MAGNITUDE];

    // row i holds a(i) at 2i and a(i) a(j) at i + j + 1 for j > i
    for (genvar row = 0; row < MAGNITUDE; row++) begin : g_triangle
      assign triangle[index][row] = (WIDTH'({magnitude >> (row + 1), 2'b01}) << (2 * row)) & {WIDTH{magnitude[row]}};
    end

    // short triangles share a row with long ones
    assign square[index][0] = triangle[index][0] | triangle[index][5];
    assign square[index][1] = triangle[index][1] | triangle[index][6];
    assign square[index][2] = triangle[index][2] | triangle[index][7];
    assign square[index][3] = triangle[index][3] | (WIDTH'(sign) << (2 * MAGNITUDE));
    assign square[index][4] = triangle[index][4];

    // sign weight -2^9 a(8) a(i) with the bits flipped
    assign square[index][5] = WIDTH'({~(magnitude & {MAGNITUDE{sign}})}) << (MAGNITUDE + 1);
  end

  assign rows[0] = square[0][0];
  assign rows[1] = square[0][1] | (OFFSET & TRIANGLE_SLOT);
  assign rows[4:2] = square[0][4:2];
  assign rows[5] = square[0][5] | (OFFSET & SIGN_SLOT);
  assign rows[11:6] = square[1];

  // intensity at 2^-8 with the bits flipped
  assign rows[12] = (WIDTH'({~intensity}) << FRACTION) | (OFFSET & INTENSITY_SLOTS);

  fre_tile_compressor #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
