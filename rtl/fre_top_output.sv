module fre_top_output (
  input  logic                                               clk,
  input  logic                                               core_rst_n,
  input  logic                                               in_valid,
  input  logic [fre_pkg::ESTIMATE_WIDTH*fre_pkg::LANES-1:0]  in_re,
  input  logic [fre_pkg::ESTIMATE_WIDTH*fre_pkg::LANES-1:0]  in_im,
  input  logic [fre_pkg::INTENSITY_WIDTH*fre_pkg::LANES-1:0] in_int,
  output logic                                               fld_valid,
  output logic [fre_pkg::ESTIMATE_WIDTH*fre_pkg::LANES-1:0]  fld_re,
  output logic [fre_pkg::ESTIMATE_WIDTH*fre_pkg::LANES-1:0]  fld_im,
  output logic [fre_pkg::INTENSITY_WIDTH*fre_pkg::LANES-1:0] fld_int
);

  always_ff @(posedge clk) begin
    if (!core_rst_n || !in_valid) begin
      fld_valid <= 1'b0;
      fld_re <= '0;
      fld_im <= '0;
      fld_int <= '0;
    end else begin
      fld_valid <= 1'b1;
      fld_re <= in_re;
      fld_im <= in_im;
      fld_int <= in_int;
    end
  end

endmodule
