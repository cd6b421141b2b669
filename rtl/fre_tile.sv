module fre_tile (
  input  logic                                                 clk,
  input  logic                                                 rst_n,
  input  logic                                                 in_valid,
  input  logic [fre_pkg::ESTIMATE_WIDTH*fre_pkg::LANES-1:0]    in_re,
  input  logic [fre_pkg::ESTIMATE_WIDTH*fre_pkg::LANES-1:0]    in_im,
  input  logic [fre_pkg::INTENSITY_WIDTH*fre_pkg::LANES-1:0]   in_int,
  output logic                                                 out_valid,
  output logic [fre_pkg::ESTIMATE_WIDTH*fre_pkg::LANES-1:0]    out_re,
  output logic [fre_pkg::ESTIMATE_WIDTH*fre_pkg::LANES-1:0]    out_im,
  output logic [fre_pkg::INTENSITY_WIDTH*fre_pkg::LANES-1:0]   out_int,
  input  logic                                                 cfg_enable,
  input  logic [fre_pkg::SHIFT_WIDTH-1:0]                      cfg_shift,
  input  logic                                                 scan_en,
  input  logic [3:0]                                           scan_in,
  output logic [3:0]                                           scan_out
);

  localparam int LANES = fre_pkg::LANES;
  localparam int ESTIMATE_WIDTH = fre_pkg::ESTIMATE_WIDTH;
  localparam int INTENSITY_WIDTH = fre_pkg::INTENSITY_WIDTH;
  localparam int SHIFT_WIDTH = fre_pkg::SHIFT_WIDTH;
  localparam int ERROR_WIDTH = fre_pkg::ERROR_WIDTH;
  localparam int PRODUCT_WIDTH = fre_pkg::PRODUCT_WIDTH;
  localparam int UPDATE_WIDTH = fre_pkg::UPDATE_WIDTH;
  localparam int FILTER_WIDTH = fre_pkg::FILTER_WIDTH;
  localparam int STEP_WIDTH = PRODUCT_WIDTH - fre_pkg::STEP_SHIFT;
  localparam int ROUNDED_WIDTH = FILTER_WIDTH - fre_pkg::FILTER_ROUND;
  localparam int CUT_WIDTH = UPDATE_WIDTH - fre_pkg::UPDATE_ROUND;

  // whole cycles the filter reaches either side of its centre cycle
  localparam int REACH = (fre_pkg::TAP_REACH + LANES - 1) / LANES;

  // history row 0 is stage 7, and the centre cycle is in row FILL when its last neighbour arrives in row 0
  localparam int NEWEST = 7;
  localparam int FILL = REACH;
  localparam int HISTORY = FILL + REACH + 1;
  localparam int WINDOW = (2 * REACH + 1) * LANES;
  localparam int CENTRE = REACH * LANES;

  // stages after the window, the last one being the output registers
  localparam int PAIR = NEWEST + FILL + 1;
  localparam int FILTER = PAIR + 1;
  localparam int RESULT = PAIR + 2;
  localparam int LAST = PAIR + 3;

  function automatic logic [ESTIMATE_WIDTH-1:0] saturate(input logic [ROUNDED_WIDTH-1:0] value);
    if (&value[ROUNDED_WIDTH-1:ESTIMATE_WIDTH-1] || ~|value[ROUNDED_WIDTH-1:ESTIMATE_WIDTH-1]) begin
      saturate = value[ESTIMATE_WIDTH-1:0];
    end else begin
      saturate = {value[ROUNDED_WIDTH-1], {(ESTIMATE_WIDTH - 1){~value[ROUNDED_WIDTH-1]}}};
    end
  endfunction

  logic reset_n;
  logic [LAST:1] valid;
  logic [6:2] active;
  logic history_enable;

  logic input_enable;
  logic [SHIFT_WIDTH-1:0] input_shift;
  logic [LANES-1:0][ESTIMATE_WIDTH-1:0] input_re;
  logic [LANES-1:0][ESTIMATE_WIDTH-1:0] input_im;
  logic [LANES-1:0][INTENSITY_WIDTH-1:0] input_intensity;

  logic [4:1][SHIFT_WIDTH-1:0] shift;
  logic [6:1][LANES-1:0][ESTIMATE_WIDTH-1:0] estimate;
  logic [RESULT:1][LANES-1:0][INTENSITY_WIDTH-1:0] intensity;
  logic [LANES-1:0][UPDATE_WIDTH-1:0] fresh;
  logic [HISTORY-1:0][LANES-1:0][UPDATE_WIDTH-1:0] history;
  logic [WINDOW-1:0][UPDATE_WIDTH-1:0] window;
  logic [LANES-1:0][2:0][UPDATE_WIDTH:0] difference_next;
  logic [LANES-1:0][2:0][UPDATE_WIDTH:0] difference;
  logic [RESULT:PAIR][LANES-1:0][ESTIMATE_WIDTH-1:0] result_re;
  logic [LANES-1:0][ESTIMATE_WIDTH-1:0] result_im;

  // input registers
  always_ff @(posedge clk) begin
    input_enable <= cfg_enable;
    input_shift <= cfg_shift;
    input_re <= in_re;
    input_im <= in_im;
    input_intensity <= in_int;
  end

  assign shift[1] = input_shift;
  assign estimate[1] = input_re;
  assign intensity[1] = input_intensity;

  // valid, carried enable and history gate
  // history_enable is one edge ahead, so the rows shift while the incoming update or any row holds a valid sample
  // rst_n is registered at the pin, because it clears several hundred flops and the pin
  // leaves 100 ps. Only the input valid takes the pin, so a sample is still refused in the
  // edge that samples the reset, and the rest of the pipeline clears one edge later.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    valid[1] <= in_valid & rst_n;
    if (!reset_n) begin
      valid[LAST:2] <= '0;
      active <= '0;
      history_enable <= 1'b0;
    end else begin
      valid[LAST:2] <= valid[LAST-1:1];
      active <= {active[5:2], valid[1] & input_enable};
      history_enable <= |valid[NEWEST+HISTORY-2:NEWEST-2];
    end
  end

  // estimate, shift and intensity alongside the samples
  for (genvar stage = 2; stage < PAIR; stage++) begin : g_carry
    if (stage <= 4) begin : g_gradient
      fre_tile_bank #(
        .WIDTH (LANES * (ESTIMATE_WIDTH + INTENSITY_WIDTH) + SHIFT_WIDTH)
      ) u_bank (
        .clk     (clk),
        .enable  (valid[stage-1]),
        .scan_en (scan_en),
        .d       ({estimate[stage-1], intensity[stage-1], shift[stage-1]}),
        .q       ({estimate[stage], intensity[stage], shift[stage]})
      );
    end else if (stage < NEWEST) begin : g_update
      fre_tile_bank #(
        .WIDTH (LANES * (ESTIMATE_WIDTH + INTENSITY_WIDTH))
      ) u_bank (
        .clk     (clk),
        .enable  (valid[stage-1]),
        .scan_en (scan_en),
        .d       ({estimate[stage-1], intensity[stage-1]}),
        .q       ({estimate[stage], intensity[stage]})
      );
    end else begin : g_filter
      fre_tile_bank #(
        .WIDTH (LANES * INTENSITY_WIDTH)
      ) u_bank (
        .clk     (clk),
        .enable  (valid[stage-1]),
        .scan_en (scan_en),
        .d       (intensity[stage-1]),
        .q       (intensity[stage])
      );
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [ERROR_WIDTH-1:0] error_sum_next;
    logic [ERROR_WIDTH-1:0] error_carry_next;
    logic [ERROR_WIDTH-1:0] error_sum;
    logic [ERROR_WIDTH-1:0] error_carry;
    logic [ERROR_WIDTH-1:0] error_next;
    logic [ERROR_WIDTH-1:0] error;
    logic [PRODUCT_WIDTH-1:0] product_sum_next;
    logic [PRODUCT_WIDTH-1:0] product_carry_next;
    logic [PRODUCT_WIDTH-1:0] product_sum;
    logic [PRODUCT_WIDTH-1:0] product_carry;
    logic [STEP_WIDTH-1:0] product_next;
    logic [STEP_WIDTH-1:0] product;
    logic [SHIFT_WIDTH-1:0] product_shift;
    logic [UPDATE_WIDTH-1:0] step_next;
    logic [UPDATE_WIDTH-1:0] step;
    logic [UPDATE_WIDTH-1:0] update;
    logic [CUT_WIDTH-1:0] rounded_centre;
    logic [FILTER_WIDTH-1:0] filter_sum_next;
    logic [FILTER_WIDTH-1:0] filter_carry_next;
    logic [FILTER_WIDTH-1:0] filter_sum;
    logic [FILTER_WIDTH-1:0] filter_carry;
    logic [ROUNDED_WIDTH-1:0] filter_next;

    // stage 2: squares less intensity, carry-save
    fre_tile_error u_error_tree (
      .estimate_re (input_re[lane]),
      .estimate_im (input_im[lane]),
      .intensity   (input_intensity[lane]),
      .sum         (error_sum_next),
      .carry       (error_carry_next)
    );

    // the input stage has no carried enable yet, so this gate decodes the two input flops
    fre_tile_bank #(
      .WIDTH (2 * ERROR_WIDTH)
    ) u_error_rows (
      .clk     (clk),
      .enable  (valid[1] & input_enable),
      .scan_en (scan_en),
      .d       ({error_sum_next, error_carry_next}),
      .q       ({error_sum, error_carry})
    );

    // stage 3: error
    assign error_next = error_sum + error_carry;

    fre_tile_bank #(
      .WIDTH (ERROR_WIDTH)
    ) u_error (
      .clk     (clk),
      .enable  (active[2]),
      .scan_en (scan_en),
      .d       (error_next),
      .q       (error)
    );

    // stage 4: gradient partial products and rounding, carry-save
    fre_tile_gradient u_gradient_tree (
      .error    (error),
      .estimate (estimate[3][lane]),
      .shift    (shift[3]),
      .sum      (product_sum_next),
      .carry    (product_carry_next)
    );

    fre_tile_bank #(
      .WIDTH (2 * PRODUCT_WIDTH)
    ) u_product_rows (
      .clk     (clk),
      .enable  (active[3]),
      .scan_en (scan_en),
      .d       ({product_sum_next, product_carry_next}),
      .q       ({product_sum, product_carry})
    );

    // stage 5: gradient, bits below the step lsb dropped
    assign product_next = STEP_WIDTH'((product_sum + product_carry) >> fre_pkg::STEP_SHIFT);

    // each lane takes its own copy of the shift to keep the shifter select fanout low
    fre_tile_bank #(
      .WIDTH (STEP_WIDTH + SHIFT_WIDTH)
    ) u_product (
      .clk     (clk),
      .enable  (active[4]),
      .scan_en (scan_en),
      .d       ({product_next, shift[4]}),
      .q       ({product, product_shift})
    );

    // stage 6: step
    assign step_next = UPDATE_WIDTH'($signed(product) >>> product_shift);

    fre_tile_bank #(
      .WIDTH (UPDATE_WIDTH)
    ) u_step (
      .clk     (clk),
      .enable  (active[5]),
      .scan_en (scan_en),
      .d       (step_next),
      .q       (step)
    );

    // stage 7: update, with no step in a disabled stage and zero for an invalid sample
    assign update = UPDATE_WIDTH'($signed({estimate[NEWEST-1][lane], {fre_pkg::UPDATE_ROUND{1'b0}}})) - (step & {UPDATE_WIDTH{active[NEWEST-1]}});

    assign fresh[lane] = valid[NEWEST-1] ? update : '0;

    // antisymmetric pairs and rounded estimate
    for (genvar tap = 0; tap < 3; tap++) begin : g_pair
      localparam int BEFORE = CENTRE + lane - (2 * tap + 1);
      localparam int AFTER = CENTRE + lane + (2 * tap + 1);

      assign difference_next[lane][tap] = {window[BEFORE][UPDATE_WIDTH-1], window[BEFORE]} - {window[AFTER][UPDATE_WIDTH-1], window[AFTER]};
    end

    // round half-up by adding the bit below the cut
    assign rounded_centre = window[CENTRE+lane][UPDATE_WIDTH-1:fre_pkg::UPDATE_ROUND] + CUT_WIDTH'(window[CENTRE+lane][fre_pkg::UPDATE_ROUND-1]);

    fre_tile_bank #(
      .WIDTH (3 * (UPDATE_WIDTH + 1) + ESTIMATE_WIDTH + INTENSITY_WIDTH)
    ) u_pair (
      .clk     (clk),
      .enable  (valid[PAIR-1]),
      .scan_en (scan_en),
      .d       ({difference_next[lane], saturate({rounded_centre[CUT_WIDTH-1], rounded_centre}), intensity[PAIR-1][lane]}),
      .q       ({difference[lane], result_re[PAIR][lane], intensity[PAIR][lane]})
    );

    // constant multiplies, carry-save
    fre_tile_hilbert u_hilbert_tree (
      .difference (difference[lane]),
      .sum        (filter_sum_next),
      .carry      (filter_carry_next)
    );

    fre_tile_bank #(
      .WIDTH (2 * FILTER_WIDTH + ESTIMATE_WIDTH + INTENSITY_WIDTH)
    ) u_filter_rows (
      .clk     (clk),
      .enable  (valid[PAIR]),
      .scan_en (scan_en),
      .d       ({filter_sum_next, filter_carry_next, result_re[PAIR][lane], intensity[PAIR][lane]}),
      .q       ({filter_sum, filter_carry, result_re[FILTER][lane], intensity[FILTER][lane]})
    );

    // filter sum and saturate, rounding is already in the offset row
    assign filter_next = ROUNDED_WIDTH'((filter_sum + filter_carry) >> fre_pkg::FILTER_ROUND);

    fre_tile_bank #(
      .WIDTH (2 * ESTIMATE_WIDTH + INTENSITY_WIDTH)
    ) u_result (
      .clk     (clk),
      .enable  (valid[FILTER]),
      .scan_en (scan_en),
      .d       ({saturate(filter_next), result_re[FILTER][lane], intensity[FILTER][lane]}),
      .q       ({result_im[lane], result_re[RESULT][lane], intensity[RESULT][lane]})
    );
  end

  // filter history from stage 7
  for (genvar row = 0; row < HISTORY; row++) begin : g_history
    if (row == 0) begin : g_newest
      fre_tile_history #(
        .WIDTH (LANES * UPDATE_WIDTH)
      ) u_row (
        .clk     (clk),
        .rst_n   (reset_n),
        .enable  (history_enable),
        .scan_en (scan_en),
        .d       (fresh),
        .q       (history[row])
      );
    end else begin : g_older
      fre_tile_history #(
        .WIDTH (LANES * UPDATE_WIDTH)
      ) u_row (
        .clk     (clk),
        .rst_n   (reset_n),
        .enable  (history_enable),
        .scan_en (scan_en),
        .d       (history[row-1]),
        .q       (history[row])
      );
    end
  end

  // samples around the centre cycle, oldest first
  for (genvar row = FILL - REACH; row <= FILL + REACH; row++) begin : g_window
    for (genvar lane = 0; lane < LANES; lane++) begin : g_sample
      assign window[(FILL+REACH-row)*LANES+lane] = history[row][lane];
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (!reset_n || !valid[LAST-1]) begin
      out_re <= '0;
      out_im <= '0;
      out_int <= '0;
    end else begin
      out_re <= result_re[RESULT];
      out_im <= result_im;
      out_int <= intensity[RESULT];
    end
  end

  assign out_valid = valid[LAST];

  // chains are stitched after placement
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

endmodule
