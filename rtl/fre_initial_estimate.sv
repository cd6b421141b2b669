module fre_initial_estimate (
  input  logic                                               clk,
  input  logic                                               core_rst_n,
  input  logic                                               smp_valid,
  input  logic [fre_pkg::INTENSITY_WIDTH*fre_pkg::LANES-1:0] smp_data,
  output logic                                               out_valid,
  output logic [fre_pkg::ESTIMATE_WIDTH*fre_pkg::LANES-1:0]  out_re,
  output logic [fre_pkg::ESTIMATE_WIDTH*fre_pkg::LANES-1:0]  out_im,
  output logic [fre_pkg::INTENSITY_WIDTH*fre_pkg::LANES-1:0] out_int
);

  localparam int LANES = fre_pkg::LANES;
  localparam int ESTIMATE_WIDTH = fre_pkg::ESTIMATE_WIDTH;
  localparam int INTENSITY_WIDTH = fre_pkg::INTENSITY_WIDTH;

  // round(16 sqrt(I)) counts the k with (2k - 1)^2 <= 1024 I, and k up to 255 saturates it
  function automatic logic [7:0] square_root(input int intensity);
    square_root = '0;
    for (int k = 1; k < 256; k++) begin
      if ((2 * k - 1) * (2 * k - 1) <= 1024 * intensity) begin
        square_root = square_root + 8'd1;
      end
    end
  endfunction

  logic [255:0][7:0] root_table;
  logic input_valid;
  logic [LANES-1:0][INTENSITY_WIDTH-1:0] input_intensity;
  logic [LANES-1:0][ESTIMATE_WIDTH-1:0] root;

  for (genvar value = 0; value < 256; value++) begin : g_table
    assign root_table[value] = square_root(value);
  end

  // input registers, samples of invalid cycles and of the reset taken as zero
  always_ff @(posedge clk) begin
    if (!core_rst_n || !smp_valid) begin
      input_valid <= 1'b0;
      input_intensity <= '0;
    end else begin
      input_valid <= 1'b1;
      input_intensity <= smp_data;
    end
  end

  // square-root table per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign root[lane] = {1'b0, root_table[input_intensity[lane]]};
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= input_valid;
    end
  end

  // no reset needed, the input registers are zero through the reset
  always_ff @(posedge clk) begin
    out_re <= root;
    out_int <= input_intensity;
  end

  assign out_im = '0;

endmodule
