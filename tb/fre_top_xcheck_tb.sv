`timescale 1ns/1ps

module fre_top_xcheck_tb;

  localparam int LANES = fre_pkg::LANES;
  localparam int ESTIMATE_WIDTH = fre_pkg::ESTIMATE_WIDTH;
  localparam int INTENSITY_WIDTH = fre_pkg::INTENSITY_WIDTH;

  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  logic smp_valid = 0;
  logic [INTENSITY_WIDTH*LANES-1:0] smp_data = 'x;
  logic pt_in_valid = 0;
  logic [511:0] pt_in_data = 'x;
  logic hsel = 0;
  logic [11:0] haddr = 'x;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'bx;
  logic [2:0] hsize = 'x;
  logic [31:0] hwdata = 'x;
  logic hready = 1;
  logic scan_en = 0;
  logic [15:0] scan_in = 'x;

  wire fld_valid;
  wire [ESTIMATE_WIDTH*LANES-1:0] fld_re;
  wire [ESTIMATE_WIDTH*LANES-1:0] fld_im;
  wire pt_out_valid;
  wire [511:0] pt_out_data;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire [15:0] scan_out;

  fre_top dut (.*);

  always #0.5 clk = ~clk;
  always #1.25 hclk = ~hclk;

  int unknown = 0;
  int checked = 0;
  bit checking = 0;

  task automatic look(input string name, input logic value);
    if (checking && $isunknown(value)) begin
      if (unknown < 10) $display("unknown %s at %0t ps", name, $time);
      unknown++;
    end
  endtask

  always @(negedge clk) begin
    look("fld_valid", fld_valid);
    look("pt_out_valid", pt_out_valid);
    if (checking) checked++;
  end

  always @(negedge hclk) begin
    look("hreadyout", hreadyout);
    look("hresp", hresp);
  end

  // data inputs stay unknown throughout, so a control output that follows them is caught too
  initial begin
    repeat (4) @(posedge hclk);
    #0.3 hresetn = 1;
  end

  initial begin
    #20.2 rst_n = 1;
    // three clk edges for the synchroniser and the core reset register, then the tile resets
    repeat (40) @(posedge clk);
    checking = 1;
    repeat (200) @(posedge clk);
    // +unknown_valid drives smp_valid unknown, a bad input on which the check must fail
    smp_valid = $test$plusargs("unknown_valid") ? 1'bx : 1'b1;
    pt_in_valid = 1;
    repeat (200) @(posedge clk);
    smp_valid = 0;
    pt_in_valid = 0;
    repeat (200) @(posedge clk);
    if (unknown == 0 && checked > 0) begin
      $display("XCHECK PASS: %0d clk cycles with every control output known", checked);
    end else begin
      $display("XCHECK FAIL: %0d unknown control outputs in %0d clk cycles", unknown, checked);
    end
    $finish;
  end

endmodule
