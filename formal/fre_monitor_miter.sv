module fre_monitor_miter (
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
  input  logic                                               result_acknowledge
);

  localparam int LANES = fre_pkg::LANES;

  // bits that synthesis ties to zero
  localparam logic [18:0] ERROR_CARRY_TIED = 19'b11;
  localparam logic [34:0] SQUARE_SUM_TIED = 35'b10;
  localparam logic [34:0] SQUARE_CARRY_TIED = 35'b1011;
  localparam logic [37:0] LANE_CARRY_TIED = 38'b111;

  // Each clock phase is one solver step, so that the latches of the clock gates open and
  // close as in the cell.
  (* gclk *) logic step;
  logic clk = 1'b0;
  logic started = 1'b0;

  always_ff @(posedge step) begin
    clk <= ~clk;
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // two copies on the same inputs
  logic free_toggle;
  logic zero_toggle;
  logic [60:0] free_hold;
  logic [60:0] zero_hold;

  fre_monitor u_free (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .handshake_clear    (handshake_clear),
    .monitor_enable     (monitor_enable),
    .monitor_window     (monitor_window),
    .configuration_load (configuration_load),
    .sample_valid       (sample_valid),
    .fld_re             (fld_re),
    .fld_im             (fld_im),
    .fld_int            (fld_int),
    .result_acknowledge (result_acknowledge),
    .result_toggle      (free_toggle),
    .result_hold        (free_hold)
  );

  fre_monitor u_zero (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .handshake_clear    (handshake_clear),
    .monitor_enable     (monitor_enable),
    .monitor_window     (monitor_window),
    .configuration_load (configuration_load),
    .sample_valid       (sample_valid),
    .fld_re             (fld_re),
    .fld_im             (fld_im),
    .fld_int            (fld_int),
    .result_acknowledge (result_acknowledge),
    .result_toggle      (zero_toggle),
    .result_hold        (zero_hold)
  );

  // registers that both copies hold alike at all times, the gates' latches included
  `define MONITOR_STATE(m) { \
    m.count, m.accumulate, m.first, m.clear, m.last, m.active, m.accumulate_enable, \
    m.low, m.high, m.carry, m.result_hold, m.result_toggle, m.result_held, \
    m.acknowledge_seen, m.overruns, m.u_acknowledge_sync.first, m.u_acknowledge_sync.q, \
    m.u_rows_gate.u_icg.open, m.u_sum_gate.u_icg.open, m.u_accumulate_gate.u_icg.open}

  `define LANE(m, lane) m.g_lane[lane].u_lane

  `define LANE_STATE(m, lane) { \
    `LANE(m, lane).error_sum, \
    `LANE(m, lane).g_gate[0].u_gate.u_icg.open, \
    `LANE(m, lane).g_gate[1].u_gate.u_icg.open, \
    `LANE(m, lane).g_gate[2].u_gate.u_icg.open}

  logic [5:0] accumulate;
  assign accumulate = u_free.accumulate;

  // reset in the first cycle, function mode throughout
  always_comb begin
    assume (!scan_en);
    if (!started) begin
      assume (!core_rst_n);
    end
  end

  // start state, alike but for the tied bits, which are zero in u_zero
  always_comb begin
    if (!started) begin
      assume (`MONITOR_STATE(u_free) == `MONITOR_STATE(u_zero));
      assume (u_free.lane_sum_rows == u_zero.lane_sum_rows);
      assume ((u_free.lane_carry_rows & ~LANE_CARRY_TIED) == u_zero.lane_carry_rows);
      assume (u_free.lane_sum == u_zero.lane_sum);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_start
    always_comb begin
      if (!started) begin
        assume (`LANE_STATE(u_free, lane) == `LANE_STATE(u_zero, lane));
        assume ((`LANE(u_free, lane).error_carry & ~ERROR_CARRY_TIED) == `LANE(u_zero, lane).error_carry);
        assume (`LANE(u_free, lane).error == `LANE(u_zero, lane).error);
        assume ((`LANE(u_free, lane).square_sum & ~SQUARE_SUM_TIED) == `LANE(u_zero, lane).square_sum);
        assume ((`LANE(u_free, lane).square_carry & ~SQUARE_CARRY_TIED) == `LANE(u_zero, lane).square_carry);
      end
    end
  end

  // The stage 3 squares of the two copies are the same logic, so equal errors give equal
  // rows. The solver does not find this when the errors are equal only under a tag, so it is
  // assumed here, and the square task proves it on fre_monitor_lane_pair.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_square
    always_comb begin
      if (`LANE(u_free, lane).error == `LANE(u_zero, lane).error) begin
        assume (`LANE(u_free, lane).square_sum_next == `LANE(u_zero, lane).square_sum_next);
        assume (`LANE(u_free, lane).square_carry_next == `LANE(u_zero, lane).square_carry_next);
      end
    end
  end

  // outputs
  always_comb begin
    toggle_equal: assert (free_toggle == zero_toggle);
    hold_equal: assert (free_hold == zero_hold);
  end

  // supporting invariants
  // A pipeline register may differ between the copies until the tag of the stage that
  // reads it is set, and the tied bits of u_zero stay zero.
  always_comb begin
    state_equal: assert (`MONITOR_STATE(u_free) == `MONITOR_STATE(u_zero));
    lane_carry_zero: assert ((u_zero.lane_carry_rows & LANE_CARRY_TIED) == '0);
    if (started && accumulate[4]) begin
      sum_rows_equal: assert (u_free.lane_sum_rows == u_zero.lane_sum_rows);
      carry_rows_equal: assert (u_free.lane_carry_rows == u_zero.lane_carry_rows);
    end
    if (started && accumulate[5]) begin
      lane_sum_equal: assert (u_free.lane_sum == u_zero.lane_sum);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    always_comb begin
      lane_state_equal: assert (`LANE_STATE(u_free, lane) == `LANE_STATE(u_zero, lane));
      error_carry_high_equal: assert ((`LANE(u_free, lane).error_carry & ~ERROR_CARRY_TIED) == (`LANE(u_zero, lane).error_carry & ~ERROR_CARRY_TIED));
      error_carry_zero: assert ((`LANE(u_zero, lane).error_carry & ERROR_CARRY_TIED) == '0);
      square_sum_zero: assert ((`LANE(u_zero, lane).square_sum & SQUARE_SUM_TIED) == '0);
      square_carry_zero: assert ((`LANE(u_zero, lane).square_carry & SQUARE_CARRY_TIED) == '0);
      if (started && accumulate[1]) begin
        error_carry_equal: assert (`LANE(u_free, lane).error_carry == `LANE(u_zero, lane).error_carry);
      end
      if (started && accumulate[2]) begin
        error_equal: assert (`LANE(u_free, lane).error == `LANE(u_zero, lane).error);
      end
      if (started && accumulate[3]) begin
        square_sum_equal: assert (`LANE(u_free, lane).square_sum == `LANE(u_zero, lane).square_sum);
        square_carry_equal: assert (`LANE(u_free, lane).square_carry == `LANE(u_zero, lane).square_carry);
      end
    end
  end

endmodule
