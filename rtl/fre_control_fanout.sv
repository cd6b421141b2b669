module fre_control_fanout (
  input  logic                                  clk,
  input  logic                                  core_rst_n,
  input  logic                                  fabric_reset,
  input  logic                                  request,
  input  logic [11:0]                           transfer_enable,
  input  logic [11:0][fre_pkg::SHIFT_WIDTH-1:0] transfer_shift,
  input  logic                                  transfer_monitor_enable,
  input  logic [15:0]                           transfer_window,
  output logic                                  acknowledge,
  output logic                                  handshake_clear,
  output logic                                  configuration_load,
  output logic                                  monitor_enable,
  output logic [15:0]                           monitor_window,
  output logic [11:0]                           tile_rst_n,
  output logic [11:0]                           tile_enable,
  output logic [11:0][fre_pkg::SHIFT_WIDTH-1:0] tile_shift
);

  localparam int SHIFT_WIDTH = fre_pkg::SHIFT_WIDTH;

  logic fabric_reset_seen;
  logic request_synced;
  logic [2:0] handshake_rst_n;

  logic [11:0] working_enable;
  logic [11:0][SHIFT_WIDTH-1:0] working_shift;

  logic column_0_rst_n;
  logic [11:0] column_0_enable;
  logic [11:0][SHIFT_WIDTH-1:0] column_0_shift;
  logic column_1_rst_n;
  logic [10:1] column_1_enable;
  logic [10:1][SHIFT_WIDTH-1:0] column_1_shift;
  logic column_2_rst_n;
  logic [9:2] column_2_enable;
  logic [9:2][SHIFT_WIDTH-1:0] column_2_shift;
  logic column_3_rst_n;
  logic [8:3] column_3_enable;
  logic [8:3][SHIFT_WIDTH-1:0] column_3_shift;
  logic column_4_rst_n;
  logic [7:4] column_4_enable;
  logic [7:4][SHIFT_WIDTH-1:0] column_4_shift;
  logic column_5_rst_n;
  logic [6:5] column_5_enable;
  logic [6:5][SHIFT_WIDTH-1:0] column_5_shift;

  // crossings into clk
  fre_sync u_fabric_reset_sync (
    .clk (clk),
    .d   (fabric_reset),
    .q   (fabric_reset_seen)
  );

  fre_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  // the core reset clears the handshake three cycles late, so that the fabric side
  // has seen the core reset before a cleared toggle can reach it
  always_ff @(posedge clk) begin
    handshake_rst_n <= {handshake_rst_n[1:0], core_rst_n};
  end

  assign handshake_clear = ~handshake_rst_n[2] | fabric_reset_seen;

  // request taken, returned as the acknowledge. none is taken while the core is in reset,
  // so that an acknowledge always stands for a completed load
  assign configuration_load = (request_synced != acknowledge) & core_rst_n & ~handshake_clear;

  always_ff @(posedge clk) begin
    if (handshake_clear) begin
      acknowledge <= 1'b0;
    end else if (configuration_load) begin
      acknowledge <= request_synced;
    end
  end

  // working copies
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      working_enable <= '0;
      working_shift <= '0;
      monitor_enable <= 1'b0;
      monitor_window <= 16'd1024;
    end else if (configuration_load) begin
      working_enable <= transfer_enable;
      working_shift <= transfer_shift;
      monitor_enable <= transfer_monitor_enable;
      monitor_window <= transfer_window;
    end
  end

  // column registers, each carrying its own column and the ones beyond. only the reset bit
  // is reset, the configuration bits follow the working copies within six cycles
  always_ff @(posedge clk) begin
    column_0_rst_n <= core_rst_n;
    column_0_enable <= working_enable;
    column_0_shift <= working_shift;
  end

  always_ff @(posedge clk) begin
    column_1_rst_n <= column_0_rst_n;
    column_1_enable <= column_0_enable[10:1];
    column_1_shift <= column_0_shift[10:1];
  end

  always_ff @(posedge clk) begin
    column_2_rst_n <= column_1_rst_n;
    column_2_enable <= column_1_enable[9:2];
    column_2_shift <= column_1_shift[9:2];
  end

  always_ff @(posedge clk) begin
    column_3_rst_n <= column_2_rst_n;
    column_3_enable <= column_2_enable[8:3];
    column_3_shift <= column_2_shift[8:3];
  end

  always_ff @(posedge clk) begin
    column_4_rst_n <= column_3_rst_n;
    column_4_enable <= column_3_enable[7:4];
    column_4_shift <= column_3_shift[7:4];
  end

  always_ff @(posedge clk) begin
    column_5_rst_n <= column_4_rst_n;
    column_5_enable <= column_4_enable[6:5];
    column_5_shift <= column_4_shift[6:5];
  end

  // tile k sits in column k on the south row and column 11 - k on the north row
  assign tile_rst_n = {
    column_0_rst_n, column_1_rst_n, column_2_rst_n, column_3_rst_n, column_4_rst_n, column_5_rst_n,
    column_5_rst_n, column_4_rst_n, column_3_rst_n, column_2_rst_n, column_1_rst_n, column_0_rst_n
  };

  assign tile_enable = {
    column_0_enable[11], column_1_enable[10], column_2_enable[9], column_3_enable[8], column_4_enable[7], column_5_enable[6],
    column_5_enable[5], column_4_enable[4], column_3_enable[3], column_2_enable[2], column_1_enable[1], column_0_enable[0]
  };

  assign tile_shift = {
    column_0_shift[11], column_1_shift[10], column_2_shift[9], column_3_shift[8], column_4_shift[7], column_5_shift[6],
    column_5_shift[5], column_4_shift[4], column_3_shift[3], column_2_shift[2], column_1_shift[1], column_0_shift[0]
  };

endmodule
