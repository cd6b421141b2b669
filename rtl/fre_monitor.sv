module fre_monitor (
  input  logic                                               clk,
  input  logic                                               core_rst_n,
  input  logic                                               scan_en,
  input  logic                                               handshake_clear,
  input  logic                                               monitor_enable,
  input  logic [15:0]                                        monitor_window,
  input  logic                                               configuration_load,
  input  logic                                               sample_valid,
  input  logic [fre_pkg::ESTIMATE_WIDTH*fre_pkg::LANES-1:0]  fld_re,
  input  logic [fre_pkg::ESTIMATE_WIDTH*fre_pkg::LANES-1:0]  fld_im,
  input  logic [fre_pkg::INTENSITY_WIDTH*fre_pkg::LANES-1:0] fld_int,
  input  logic                                               result_acknowledge,
  output logic                                               result_toggle,
  output logic [60:0]                                        result_hold
);

  localparam int LANES = fre_pkg::LANES;
  localparam int ESTIMATE_WIDTH = fre_pkg::ESTIMATE_WIDTH;
  localparam int INTENSITY_WIDTH = fre_pkg::INTENSITY_WIDTH;
  localparam int SQUARE_WIDTH = 35;
  localparam int SUM_WIDTH = SQUARE_WIDTH + $clog2(LANES);

  // the accumulator is split, the low part's carry enters the high part a cycle later
  localparam int LOW_WIDTH = 27;
  localparam int HIGH_WIDTH = 53 - LOW_WIDTH;

  logic [15:0] count;
  logic [15:0] count_next;
  logic window_end;

  logic [5:0] accumulate;
  logic [5:0] first;
  logic [5:0] clear;
  logic [6:0] last;
  logic active;

  logic [LANES-1:0][SQUARE_WIDTH-1:0] square_sum;
  logic [LANES-1:0][SQUARE_WIDTH-1:0] square_carry;
  logic [2*LANES-1:0][SUM_WIDTH-1:0] lane_rows;
  logic [SUM_WIDTH-1:0] lane_sum_next;
  logic [SUM_WIDTH-1:0] lane_carry_next;
  logic [SUM_WIDTH-1:0] lane_sum_rows;
  logic [SUM_WIDTH-1:0] lane_carry_rows;
  logic [SUM_WIDTH-1:0] lane_sum;
  logic rows_clk;
  logic sum_clk;

  logic accumulate_enable;
  logic accumulate_clk;
  logic [LOW_WIDTH-1:0] low;
  logic [HIGH_WIDTH-1:0] high;
  logic carry;
  logic [LOW_WIDTH:0] low_sum;
  logic [HIGH_WIDTH-1:0] high_sum;
  logic [LOW_WIDTH-1:0] low_first;
  logic [HIGH_WIDTH-1:0] high_first;
  logic [52:0] total;

  logic acknowledge_synced;
  logic acknowledge_seen;
  logic result_held;
  logic take;
  logic [7:0] overruns;

  // window counter, on the cycle before the output registers
  assign count_next = count + 16'd1;
  assign window_end = (count_next == monitor_window);

  always_ff @(posedge clk) begin
    if (!core_rst_n || !monitor_enable || configuration_load || window_end) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // tags beside the output registers and down the pipeline
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      active <= 1'b0;
      accumulate <= '0;
      first <= '0;
      clear <= '0;
      last <= '0;
    end else begin
      active <= monitor_enable;
      accumulate <= {accumulate[4:0], monitor_enable & sample_valid};
      first <= {first[4:0], monitor_enable & (count == '0)};
      clear <= {clear[4:0], ~monitor_enable & active};
      last <= {last[5:0], monitor_enable & window_end};
    end
  end

  // stages 1 to 3: squared error per lane in carry-save form
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fre_monitor_lane u_lane (
      .clk          (clk),
      .scan_en      (scan_en),
      .stage_enable (accumulate[2:0]),
      .re           (fld_re[ESTIMATE_WIDTH*lane +: ESTIMATE_WIDTH]),
      .im           (fld_im[ESTIMATE_WIDTH*lane +: ESTIMATE_WIDTH]),
      .intensity    (fld_int[INTENSITY_WIDTH*lane +: INTENSITY_WIDTH]),
      .square_sum   (square_sum[lane]),
      .square_carry (square_carry[lane])
    );

    assign lane_rows[2*lane] = SUM_WIDTH'(square_sum[lane]);
    assign lane_rows[2*lane+1] = SUM_WIDTH'(square_carry[lane]);
  end

  // stage 4: lanes in carry-save form
  fre_monitor_compressor #(
    .ROWS  (2 * LANES),
    .WIDTH (SUM_WIDTH)
  ) u_lane_tree (
    .rows  (lane_rows),
    .sum   (lane_sum_next),
    .carry (lane_carry_next)
  );

  fre_clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (accumulate[3]),
    .test_enable (scan_en),
    .gated_clk   (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    lane_sum_rows <= lane_sum_next;
    lane_carry_rows <= lane_carry_next;
  end

  // stage 5: sum of lanes
  fre_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (accumulate[4]),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    lane_sum <= lane_sum_rows + lane_carry_rows;
  end

  // stage 6: accumulator, its gate opened by reset and clear as well as by the samples
  always_ff @(posedge clk) begin
    accumulate_enable <= ~core_rst_n | accumulate[4] | first[4] | clear[4];
  end

  fre_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  assign low_sum = {1'b0, low} + {1'b0, lane_sum[LOW_WIDTH-1:0]};
  assign high_sum = high + HIGH_WIDTH'(lane_sum[SUM_WIDTH-1:LOW_WIDTH]) + HIGH_WIDTH'(carry);
  assign low_first = accumulate[5] ? lane_sum[LOW_WIDTH-1:0] : '0;
  assign high_first = accumulate[5] ? HIGH_WIDTH'(lane_sum[SUM_WIDTH-1:LOW_WIDTH]) : '0;

  always_ff @(posedge accumulate_clk) begin
    if (!core_rst_n || clear[5]) begin
      low <= '0;
      high <= '0;
      carry <= 1'b0;
    end else if (first[5]) begin
      low <= low_first;
      high <= high_first;
      carry <= 1'b0;
    end else if (accumulate[5]) begin
      {carry, low} <= low_sum;
      high <= high_sum;
    end
  end

  // stage 7: result held for the fabric side
  assign total = {high + HIGH_WIDTH'(carry), low};
  assign take = last[6] & ~result_held & ~handshake_clear;

  // held value needs no reset, the fabric side reads it only after a toggle
  always_ff @(posedge clk) begin
    if (take) begin
      result_hold <= {overruns, total};
    end
  end

  fre_sync u_acknowledge_sync (
    .clk (clk),
    .d   (result_acknowledge),
    .q   (acknowledge_synced)
  );

  always_ff @(posedge clk) begin
    if (handshake_clear) begin
      result_toggle <= 1'b0;
      result_held <= 1'b0;
      acknowledge_seen <= 1'b0;
      overruns <= '0;
    end else begin
      acknowledge_seen <= acknowledge_synced;
      if (take) begin
        result_toggle <= ~result_toggle;
        result_held <= 1'b1;
        overruns <= '0;
      end else begin
        if (acknowledge_synced != acknowledge_seen) begin
          result_held <= 1'b0;
        end
        if (last[6] && result_held && overruns != 8'hff) begin
          overruns <= overruns + 8'd1;
        end
      end
    end
  end

endmodule
