module fre_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic core_rst_n
);

  logic [1:0] release_n;

  // the only asynchronous reset in the design, and these two flops stay off the scan chains
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_n <= '0;
    end else begin
      release_n <= {release_n[0], 1'b1};
    end
  end

  // core reset register
  always_ff @(posedge clk) begin
    core_rst_n <= release_n[1];
  end

endmodule
