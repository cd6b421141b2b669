module fre_top (
  input  logic                                               clk,
  input  logic                                               rst_n,
  input  logic                                               hclk,
  input  logic                                               hresetn,
  input  logic                                               smp_valid,
  input  logic [fre_pkg::INTENSITY_WIDTH*fre_pkg::LANES-1:0] smp_data,
  output logic                                               fld_valid,
  output logic [fre_pkg::ESTIMATE_WIDTH*fre_pkg::LANES-1:0]  fld_re,
  output logic [fre_pkg::ESTIMATE_WIDTH*fre_pkg::LANES-1:0]  fld_im,
  input  logic                                               pt_in_valid,
  input  logic [511:0]                                       pt_in_data,
  output logic                                               pt_out_valid,
  output logic [511:0]                                       pt_out_data,
  input  logic                                               hsel,
  input  logic [11:0]                                        haddr,
  input  logic [1:0]                                         htrans,
  input  logic                                               hwrite,
  input  logic [2:0]                                         hsize,
  input  logic [31:0]                                        hwdata,
  input  logic                                               hready,
  output logic [31:0]                                        hrdata,
  output logic                                               hreadyout,
  output logic                                               hresp,
  input  logic                                               scan_en,
  input  logic [15:0]                                        scan_in,
  output logic [15:0]                                        scan_out
);

  localparam int LANES = fre_pkg::LANES;
  localparam int ESTIMATE_WIDTH = fre_pkg::ESTIMATE_WIDTH;
  localparam int INTENSITY_WIDTH = fre_pkg::INTENSITY_WIDTH;
  localparam int SHIFT_WIDTH = fre_pkg::SHIFT_WIDTH;
  localparam int STAGES = 12;

  logic core_rst_n;

  logic fabric_reset;
  logic request;
  logic acknowledge;
  logic [STAGES-1:0] transfer_enable;
  logic [STAGES-1:0][SHIFT_WIDTH-1:0] transfer_shift;
  logic transfer_monitor_enable;
  logic [15:0] transfer_window;
  logic handshake_clear;
  logic configuration_load;
  logic monitor_enable;
  logic [15:0] monitor_window;
  logic result_toggle;
  logic [60:0] result_hold;
  logic result_acknowledge;

  logic [STAGES-1:0] tile_rst_n;
  logic [STAGES-1:0] tile_enable;
  logic [STAGES-1:0][SHIFT_WIDTH-1:0] tile_shift;

  logic [STAGES:0] chain_valid;
  logic [STAGES:0][ESTIMATE_WIDTH*LANES-1:0] chain_re;
  logic [STAGES:0][ESTIMATE_WIDTH*LANES-1:0] chain_im;
  logic [STAGES:0][INTENSITY_WIDTH*LANES-1:0] chain_int;
  logic [INTENSITY_WIDTH*LANES-1:0] fld_int;
  logic [STAGES-1:0][3:0] unused_tile_scan_out;

  logic passthrough_rst_n;
  logic passthrough_valid;
  logic [511:0] passthrough_data;
  logic unused_passthrough_rst_n;

  // core reset
  fre_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_rst_n (core_rst_n)
  );

  // register block on hclk
  fre_ahb_registers u_registers (
    .hclk                    (hclk),
    .hresetn                 (hresetn),
    .hsel                    (hsel),
    .haddr                   (haddr),
    .htrans                  (htrans),
    .hwrite                  (hwrite),
    .hsize                   (hsize),
    .hwdata                  (hwdata),
    .hready                  (hready),
    .hrdata                  (hrdata),
    .hreadyout               (hreadyout),
    .hresp                   (hresp),
    .core_rst_n              (core_rst_n),
    .acknowledge             (acknowledge),
    .result_toggle           (result_toggle),
    .result_hold             (result_hold),
    .fabric_reset            (fabric_reset),
    .request                 (request),
    .transfer_enable         (transfer_enable),
    .transfer_shift          (transfer_shift),
    .transfer_monitor_enable (transfer_monitor_enable),
    .transfer_window         (transfer_window),
    .result_acknowledge      (result_acknowledge)
  );

  // working copies and column registers
  fre_control_fanout u_control_fanout (
    .clk                     (clk),
    .core_rst_n              (core_rst_n),
    .fabric_reset            (fabric_reset),
    .request                 (request),
    .transfer_enable         (transfer_enable),
    .transfer_shift          (transfer_shift),
    .transfer_monitor_enable (transfer_monitor_enable),
    .transfer_window         (transfer_window),
    .acknowledge             (acknowledge),
    .handshake_clear         (handshake_clear),
    .configuration_load      (configuration_load),
    .monitor_enable          (monitor_enable),
    .monitor_window          (monitor_window),
    .tile_rst_n              (tile_rst_n),
    .tile_enable             (tile_enable),
    .tile_shift              (tile_shift)
  );

  // input registers and square-root tables
  fre_initial_estimate u_initial_estimate (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .out_valid  (chain_valid[0]),
    .out_re     (chain_re[0]),
    .out_im     (chain_im[0]),
    .out_int    (chain_int[0])
  );

  // tile chain, east on the south row and west on the north row
  fre_tile u_tile_0 (
    .clk        (clk),
    .rst_n      (tile_rst_n[0]),
    .in_valid   (chain_valid[0]),
    .in_re      (chain_re[0]),
    .in_im      (chain_im[0]),
    .in_int     (chain_int[0]),
    .out_valid  (chain_valid[1]),
    .out_re     (chain_re[1]),
    .out_im     (chain_im[1]),
    .out_int    (chain_int[1]),
    .cfg_enable (tile_enable[0]),
    .cfg_shift  (tile_shift[0]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   (unused_tile_scan_out[0])
  );

  fre_tile u_tile_1 (
    .clk        (clk),
    .rst_n      (tile_rst_n[1]),
    .in_valid   (chain_valid[1]),
    .in_re      (chain_re[1]),
    .in_im      (chain_im[1]),
    .in_int     (chain_int[1]),
    .out_valid  (chain_valid[2]),
    .out_re     (chain_re[2]),
    .out_im     (chain_im[2]),
    .out_int    (chain_int[2]),
    .cfg_enable (tile_enable[1]),
    .cfg_shift  (tile_shift[1]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   (unused_tile_scan_out[1])
  );

  fre_tile u_tile_2 (
    .clk        (clk),
    .rst_n      (tile_rst_n[2]),
    .in_valid   (chain_valid[2]),
    .in_re      (chain_re[2]),
    .in_im      (chain_im[2]),
    .in_int     (chain_int[2]),
    .out_valid  (chain_valid[3]),
    .out_re     (chain_re[3]),
    .out_im     (chain_im[3]),
    .out_int    (chain_int[3]),
    .cfg_enable (tile_enable[2]),
    .cfg_shift  (tile_shift[2]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   (unused_tile_scan_out[2])
  );

  fre_tile u_tile_3 (
    .clk        (clk),
    .rst_n      (tile_rst_n[3]),
    .in_valid   (chain_valid[3]),
    .in_re      (chain_re[3]),
    .in_im      (chain_im[3]),
    .in_int     (chain_int[3]),
    .out_valid  (chain_valid[4]),
    .out_re     (chain_re[4]),
    .out_im     (chain_im[4]),
    .out_int    (chain_int[4]),
    .cfg_enable (tile_enable[3]),
    .cfg_shift  (tile_shift[3]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   (unused_tile_scan_out[3])
  );

  fre_tile u_tile_4 (
    .clk        (clk),
    .rst_n      (tile_rst_n[4]),
    .in_valid   (chain_valid[4]),
    .in_re      (chain_re[4]),
    .in_im      (chain_im[4]),
    .in_int     (chain_int[4]),
    .out_valid  (chain_valid[5]),
    .out_re     (chain_re[5]),
    .out_im     (chain_im[5]),
    .out_int    (chain_int[5]),
    .cfg_enable (tile_enable[4]),
    .cfg_shift  (tile_shift[4]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   (unused_tile_scan_out[4])
  );

  fre_tile u_tile_5 (
    .clk        (clk),
    .rst_n      (tile_rst_n[5]),
    .in_valid   (chain_valid[5]),
    .in_re      (chain_re[5]),
    .in_im      (chain_im[5]),
    .in_int     (chain_int[5]),
    .out_valid  (chain_valid[6]),
    .out_re     (chain_re[6]),
    .out_im     (chain_im[6]),
    .out_int    (chain_int[6]),
    .cfg_enable (tile_enable[5]),
    .cfg_shift  (tile_shift[5]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   (unused_tile_scan_out[5])
  );

  fre_tile u_tile_6 (
    .clk        (clk),
    .rst_n      (tile_rst_n[6]),
    .in_valid   (chain_valid[6]),
    .in_re      (chain_re[6]),
    .in_im      (chain_im[6]),
    .in_int     (chain_int[6]),
    .out_valid  (chain_valid[7]),
    .out_re     (chain_re[7]),
    .out_im     (chain_im[7]),
    .out_int    (chain_int[7]),
    .cfg_enable (tile_enable[6]),
    .cfg_shift  (tile_shift[6]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   (unused_tile_scan_out[6])
  );

  fre_tile u_tile_7 (
    .clk        (clk),
    .rst_n      (tile_rst_n[7]),
    .in_valid   (chain_valid[7]),
    .in_re      (chain_re[7]),
    .in_im      (chain_im[7]),
    .in_int     (chain_int[7]),
    .out_valid  (chain_valid[8]),
    .out_re     (chain_re[8]),
    .out_im     (chain_im[8]),
    .out_int    (chain_int[8]),
    .cfg_enable (tile_enable[7]),
    .cfg_shift  (tile_shift[7]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   (unused_tile_scan_out[7])
  );

  fre_tile u_tile_8 (
    .clk        (clk),
    .rst_n      (tile_rst_n[8]),
    .in_valid   (chain_valid[8]),
    .in_re      (chain_re[8]),
    .in_im      (chain_im[8]),
    .in_int     (chain_int[8]),
    .out_valid  (chain_valid[9]),
    .out_re     (chain_re[9]),
    .out_im     (chain_im[9]),
    .out_int    (chain_int[9]),
    .cfg_enable (tile_enable[8]),
    .cfg_shift  (tile_shift[8]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   (unused_tile_scan_out[8])
  );

  fre_tile u_tile_9 (
    .clk        (clk),
    .rst_n      (tile_rst_n[9]),
    .in_valid   (chain_valid[9]),
    .in_re      (chain_re[9]),
    .in_im      (chain_im[9]),
    .in_int     (chain_int[9]),
    .out_valid  (chain_valid[10]),
    .out_re     (chain_re[10]),
    .out_im     (chain_im[10]),
    .out_int    (chain_int[10]),
    .cfg_enable (tile_enable[9]),
    .cfg_shift  (tile_shift[9]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   (unused_tile_scan_out[9])
  );

  fre_tile u_tile_10 (
    .clk        (clk),
    .rst_n      (tile_rst_n[10]),
    .in_valid   (chain_valid[10]),
    .in_re      (chain_re[10]),
    .in_im      (chain_im[10]),
    .in_int     (chain_int[10]),
    .out_valid  (chain_valid[11]),
    .out_re     (chain_re[11]),
    .out_im     (chain_im[11]),
    .out_int    (chain_int[11]),
    .cfg_enable (tile_enable[10]),
    .cfg_shift  (tile_shift[10]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   (unused_tile_scan_out[10])
  );

  fre_tile u_tile_11 (
    .clk        (clk),
    .rst_n      (tile_rst_n[11]),
    .in_valid   (chain_valid[11]),
    .in_re      (chain_re[11]),
    .in_im      (chain_im[11]),
    .in_int     (chain_int[11]),
    .out_valid  (chain_valid[12]),
    .out_re     (chain_re[12]),
    .out_im     (chain_im[12]),
    .out_int    (chain_int[12]),
    .cfg_enable (tile_enable[11]),
    .cfg_shift  (tile_shift[11]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   (unused_tile_scan_out[11])
  );

  // output registers
  fre_top_output u_output (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .in_valid   (chain_valid[STAGES]),
    .in_re      (chain_re[STAGES]),
    .in_im      (chain_im[STAGES]),
    .in_int     (chain_int[STAGES]),
    .fld_valid  (fld_valid),
    .fld_re     (fld_re),
    .fld_im     (fld_im),
    .fld_int    (fld_int)
  );

  // residual monitor
  fre_monitor u_monitor (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .handshake_clear    (handshake_clear),
    .monitor_enable     (monitor_enable),
    .monitor_window     (monitor_window),
    .configuration_load (configuration_load),
    .sample_valid       (chain_valid[STAGES]),
    .fld_re             (fld_re),
    .fld_im             (fld_im),
    .fld_int            (fld_int),
    .result_acknowledge (result_acknowledge),
    .result_toggle      (result_toggle),
    .result_hold        (result_hold)
  );

  // pass-through bus, stage 1 at the west pins and stage 2 at the east pins
  fre_passthrough_stage u_passthrough_west (
    .clk            (clk),
    .scan_en        (scan_en),
    .upstream_rst_n (core_rst_n),
    .stage_rst_n    (passthrough_rst_n),
    .in_valid       (pt_in_valid),
    .in_data        (pt_in_data),
    .out_valid      (passthrough_valid),
    .out_data       (passthrough_data)
  );

  fre_passthrough_stage u_passthrough_east (
    .clk            (clk),
    .scan_en        (scan_en),
    .upstream_rst_n (passthrough_rst_n),
    .stage_rst_n    (unused_passthrough_rst_n),
    .in_valid       (passthrough_valid),
    .in_data        (passthrough_data),
    .out_valid      (pt_out_valid),
    .out_data       (pt_out_data)
  );

  // chains are stitched after placement
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

endmodule
