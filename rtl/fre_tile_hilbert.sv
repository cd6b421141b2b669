module fre_tile_hilbert (
  input  logic [2:0][fre_pkg::UPDATE_WIDTH:0] difference,
  output logic [fre_pkg::FILTER_WIDTH-1:0]    sum,
  output logic [fre_pkg::FILTER_WIDTH-1:0]    carry
);

  localparam int WIDTH = fre_pkg::FILTER_WIDTH;
  localparam int TOP = fre_pkg::UPDATE_WIDTH;
  localparam int TERMS = 9;
  localparam int ROWS = TERMS + 1;

  // csd digits of the taps, three per tap, term 0 in the low bits:
  // 641 = 2^9 + 2^7 + 2^0, 188 = 2^8 - 2^6 - 2^2, 110 = 2^7 - 2^4 - 2^1
  localparam logic [4*TERMS-1:0] DIGIT_SHIFT = {4'd1, 4'd4, 4'd7, 4'd2, 4'd6, 4'd8, 4'd0, 4'd7, 4'd9};
  localparam logic [TERMS-1:0] DIGIT_NEGATIVE = 9'b110_110_000;

  function automatic logic [WIDTH-1:0] offset();
    logic [WIDTH-1:0] total;
    int shift;
    total = WIDTH'(1) << (fre_pkg::FILTER_ROUND - 1);
    for (int term = 0; term < TERMS; term++) begin
      shift = int'(DIGIT_SHIFT[4*term+:4]);
      total = total - (WIDTH'(1) << (TOP + shift));
      if (DIGIT_NEGATIVE[term]) begin
        total = total + (WIDTH'(1) << shift);
      end
    end
    offset = total;
  endfunction

  // every row below is non-negative, and this brings back the weight taken out of the sign bits
  // together with half of the output lsb for round half-up
  localparam logic [WIDTH-1:0] OFFSET = offset();

  logic [ROWS-1:0][WIDTH-1:0] rows;

  // a negative digit takes the ones' complement, its +1 is in the offset
  for (genvar term = 0; term < TERMS; term++) begin : g_term
    logic [TOP:0] value;
    logic [TOP:0] biased;

    assign value = difference[term/3];
    assign biased = {~value[TOP], value[TOP-1:0]};

    if (DIGIT_NEGATIVE[term]) begin : g_negative
      assign rows[term] = WIDTH'({~biased}) << DIGIT_SHIFT[4*term+:4];
    end else begin : g_positive
      assign rows[term] = WIDTH'(biased) << DIGIT_SHIFT[4*term+:4];
    end
  end

  assign rows[TERMS] = OFFSET;

  fre_tile_compressor #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
