module fre_monitor_compressor #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  localparam int GROUPS = ROWS / 3;
  localparam int NEXT = ROWS - GROUPS;

  logic [NEXT-1:0][WIDTH-1:0] next;

  // full adders on each group of three rows
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [WIDTH-1:0] first;
    logic [WIDTH-1:0] second;
    logic [WIDTH-1:0] third;

    assign first = rows[3*group];
    assign second = rows[3*group+1];
    assign third = rows[3*group+2];
    assign next[2*group] = first ^ second ^ third;
    assign next[2*group+1] = {(first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]), 1'b0};
  end

  for (genvar rest = 3 * GROUPS; rest < ROWS; rest++) begin : g_rest
    assign next[rest-GROUPS] = rows[rest];
  end

  if (NEXT == 2) begin : g_last
    assign sum = next[0];
    assign carry = next[1];
  end else begin : g_more
    fre_monitor_compressor #(
      .ROWS  (NEXT),
      .WIDTH (WIDTH)
    ) u_next (
      .rows  (next),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
