package fre_pkg;

  localparam int LANES = 5;

  // sample formats
  localparam int ESTIMATE_WIDTH = 9;
  localparam int INTENSITY_WIDTH = 8;
  localparam int SHIFT_WIDTH = 4;

  // internal formats
  localparam int ERROR_WIDTH = 19;
  localparam int ERROR_FRACTION = 8;
  localparam int PRODUCT_WIDTH = 28;
  localparam int UPDATE_WIDTH = 16;
  localparam int FILTER_WIDTH = 27;

  // the product has 12 fraction bits and the update 10, and the step is 2^-(8+s)
  localparam int STEP_SHIFT = 10;

  // the update has 10 fraction bits and the taps 10, the outputs 4
  localparam int UPDATE_ROUND = 6;
  localparam int FILTER_ROUND = 16;

  // farthest hilbert tap
  localparam int TAP_REACH = 5;

endpackage
