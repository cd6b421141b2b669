module fre_monitor_square #(
  parameter int BITS = 8,
  parameter int WIDTH = 19,
  parameter int FOLD = BITS / 2 + 1
) (
  input  logic [BITS:0]            value,
  output logic [FOLD:0][WIDTH-1:0] rows
);

  logic sign;
  logic [BITS-1:0] magnitude;
  logic [BITS-1:0][WIDTH-1:0] triangle;

  // a negative value is -(x + 1) with x its complement, so its square is x^2 + 2x + 1
  assign sign = value[BITS];
  assign magnitude = value[BITS-1:0] ^ {BITS{sign}};

  // row i holds the square of bit i at 2i and its products with the bits above from 2i + 2
  for (genvar i = 0; i < BITS; i++) begin : g_triangle
    if (i < BITS - 1) begin : g_cross
      assign triangle[i] = WIDTH'({magnitude[BITS-1:i+1] & {(BITS - 1 - i){magnitude[i]}}, 1'b0, magnitude[i]}) << (2 * i);
    end else begin : g_top
      assign triangle[i] = WIDTH'(magnitude[i]) << (2 * i);
    end
  end

  // row i + FOLD starts above the end of row i, so the two share a row
  for (genvar i = 0; i < FOLD; i++) begin : g_row
    if (i + FOLD < BITS) begin : g_pair
      assign rows[i] = triangle[i] | triangle[i+FOLD];
    end else begin : g_single
      assign rows[i] = triangle[i];
    end
  end

  assign rows[FOLD] = WIDTH'({magnitude & {BITS{sign}}, sign});

endmodule
