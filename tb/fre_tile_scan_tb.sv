`timescale 1ns/1ps

module fre_tile_scan_tb;

  localparam int CHAINS = 4;
  localparam int LANES = fre_pkg::LANES;
  localparam int ESTIMATE_WIDTH = fre_pkg::ESTIMATE_WIDTH;
  localparam int INTENSITY_WIDTH = fre_pkg::INTENSITY_WIDTH;

  logic clk = 0;
  logic rst_n = 1;
  logic in_valid = 0;
  logic [ESTIMATE_WIDTH*LANES-1:0] in_re = '0;
  logic [ESTIMATE_WIDTH*LANES-1:0] in_im = '0;
  logic [INTENSITY_WIDTH*LANES-1:0] in_int = '0;
  logic cfg_enable = 0;
  logic [3:0] cfg_shift = '0;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;

  wire out_valid;
  wire [ESTIMATE_WIDTH*LANES-1:0] out_re;
  wire [ESTIMATE_WIDTH*LANES-1:0] out_im;
  wire [INTENSITY_WIDTH*LANES-1:0] out_int;
  wire [CHAINS-1:0] scan_out;

  fre_tile dut (.*);

  // shift clock, 100 MHz
  always #5 clk = ~clk;

  `include "scan_shift.svh"

endmodule
