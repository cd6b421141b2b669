module fre_ahb_registers (
  input  logic                                  hclk,
  input  logic                                  hresetn,
  input  logic                                  hsel,
  input  logic [11:0]                           haddr,
  input  logic [1:0]                            htrans,
  input  logic                                  hwrite,
  input  logic [2:0]                            hsize,
  input  logic [31:0]                           hwdata,
  input  logic                                  hready,
  output logic [31:0]                           hrdata,
  output logic                                  hreadyout,
  output logic                                  hresp,
  input  logic                                  core_rst_n,
  input  logic                                  acknowledge,
  input  logic                                  result_toggle,
  input  logic [60:0]                           result_hold,
  output logic                                  fabric_reset,
  output logic                                  request,
  output logic [11:0]                           transfer_enable,
  output logic [11:0][fre_pkg::SHIFT_WIDTH-1:0] transfer_shift,
  output logic                                  transfer_monitor_enable,
  output logic [15:0]                           transfer_window,
  output logic                                  result_acknowledge
);

  localparam logic [31:0] ID_VALUE = {16'h4652, 8'd12, 8'(fre_pkg::LANES)};
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  // word addresses
  localparam logic [3:0] ID = 4'd0;
  localparam logic [3:0] CONTROL = 4'd1;
  localparam logic [3:0] STATUS = 4'd2;
  localparam logic [3:0] STAGE_ENABLE = 4'd4;
  localparam logic [3:0] STAGE_SHIFT_LO = 4'd5;
  localparam logic [3:0] STAGE_SHIFT_HI = 4'd6;
  localparam logic [3:0] MONITOR_CONTROL = 4'd7;
  localparam logic [3:0] MONITOR_WINDOW = 4'd8;
  localparam logic [3:0] RESULT_LO = 4'd12;
  localparam logic [3:0] RESULT_HI = 4'd13;

  logic selected;
  logic mapped;
  logic address_error;
  logic data_phase;
  logic data_write;
  logic [3:0] data_address;
  logic error_first;
  logic error_second;

  logic write_control;
  logic write_status;
  logic read_result_low;
  logic apply;
  logic accept;
  logic refuse;

  logic [11:0] shadow_enable;
  logic [11:0][fre_pkg::SHIFT_WIDTH-1:0] shadow_shift;
  logic shadow_monitor_enable;
  logic [15:0] shadow_window;

  logic core_rst_n_synced;
  logic core_in_reset;
  logic acknowledge_synced;
  logic result_synced;
  logic fabric_reset_late;
  logic handshake_clear;
  logic busy;
  logic acknowledge_seen;
  logic capture;
  logic refused;
  logic core_reset_seen;
  logic result_new;
  logic [60:0] result;
  logic [20:0] result_high;

  // address phase
  assign selected = hsel & hready & ((htrans == NONSEQ) | (htrans == SEQ));

  always_comb begin
    mapped = 1'b0;
    if (haddr[11:6] == '0) begin
      case (haddr[5:2])
        ID, CONTROL, STATUS, STAGE_ENABLE, STAGE_SHIFT_LO, STAGE_SHIFT_HI,
        MONITOR_CONTROL, MONITOR_WINDOW, RESULT_LO, RESULT_HI: mapped = 1'b1;
        default: mapped = 1'b0;
      endcase
    end
  end

  assign address_error = (hsize != 3'b010) | (haddr[1:0] != 2'b00) | ~mapped;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
      data_write <= 1'b0;
      data_address <= '0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      data_phase <= selected & ~address_error;
      data_write <= hwrite;
      data_address <= haddr[5:2];
      error_first <= selected & address_error;
      error_second <= error_first;
    end
  end

  // two-cycle error response
  assign hreadyout = ~error_first;
  assign hresp = error_first | error_second;

  // data phase
  assign write_control = data_phase & data_write & (data_address == CONTROL);
  assign write_status = data_phase & data_write & (data_address == STATUS);
  assign read_result_low = data_phase & ~data_write & (data_address == RESULT_LO);

  always_comb begin
    hrdata = '0;
    if (data_phase && !data_write) begin
      case (data_address)
        ID: hrdata = ID_VALUE;
        STATUS: hrdata = {result[60:53], 19'd0, result_new, core_in_reset, core_reset_seen, refused, busy};
        STAGE_ENABLE: hrdata = {20'd0, shadow_enable};
        STAGE_SHIFT_LO: hrdata = shadow_shift[7:0];
        STAGE_SHIFT_HI: hrdata = {16'd0, shadow_shift[11:8]};
        MONITOR_CONTROL: hrdata = {31'd0, shadow_monitor_enable};
        MONITOR_WINDOW: hrdata = {16'd0, shadow_window};
        RESULT_LO: hrdata = result[31:0];
        RESULT_HI: hrdata = {11'd0, result_high};
        default: hrdata = '0;
      endcase
    end
  end

  // shadows
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      shadow_enable <= '0;
      shadow_shift <= '0;
      shadow_monitor_enable <= 1'b0;
      shadow_window <= 16'h0400;
    end else if (data_phase && data_write) begin
      case (data_address)
        STAGE_ENABLE: shadow_enable <= hwdata[11:0];
        STAGE_SHIFT_LO: shadow_shift[7:0] <= hwdata;
        STAGE_SHIFT_HI: shadow_shift[11:8] <= hwdata[15:0];
        MONITOR_CONTROL: shadow_monitor_enable <= hwdata[0];
        MONITOR_WINDOW: shadow_window <= (hwdata[15:4] == '0) ? 16'd16 : hwdata[15:0];
        default: ;
      endcase
    end
  end

  // crossings into hclk
  fre_sync u_core_reset_sync (
    .clk (hclk),
    .d   (core_rst_n),
    .q   (core_rst_n_synced)
  );

  fre_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  fre_sync u_result_sync (
    .clk (hclk),
    .d   (result_toggle),
    .q   (result_synced)
  );

  assign core_in_reset = ~core_rst_n_synced;

  // The registered copy of hresetn is the fabric reset level that crosses into clk. This
  // side's halves of both handshakes are cleared from the second edge after it rises until the
  // edge in which it falls, so the core sees the fabric reset before a cleared toggle, and the
  // clear still ends one cycle past hresetn, once a toggle cleared by the core has passed the
  // synchroniser. Until the clear, an edge that samples hresetn low changes no toggle.
  always_ff @(posedge hclk) begin
    fabric_reset <= ~hresetn;
    fabric_reset_late <= fabric_reset;
  end

  assign handshake_clear = (fabric_reset & fabric_reset_late) | core_in_reset;

  // apply
  assign apply = write_control & hwdata[0];
  assign accept = apply & ~busy & ~core_in_reset & hresetn;
  assign refuse = apply & (busy | core_in_reset);

  always_ff @(posedge hclk) begin
    if (handshake_clear) begin
      request <= 1'b0;
      busy <= 1'b0;
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_synced;
      if (accept) begin
        request <= ~request;
        busy <= 1'b1;
      end else if (acknowledge_synced != acknowledge_seen) begin
        busy <= 1'b0;
      end
    end
  end

  // no reset, because the core may still load this register after hresetn and must
  // then find the values of the last accepted apply
  always_ff @(posedge hclk) begin
    if (accept) begin
      transfer_enable <= shadow_enable;
      transfer_shift <= shadow_shift;
      transfer_monitor_enable <= shadow_monitor_enable;
      transfer_window <= shadow_window;
    end
  end

  // result capture, returned as the acknowledge
  assign capture = (result_synced != result_acknowledge) & ~handshake_clear & hresetn;

  always_ff @(posedge hclk) begin
    if (handshake_clear) begin
      result_acknowledge <= 1'b0;
    end else if (capture) begin
      result_acknowledge <= result_synced;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      result <= '0;
      result_high <= '0;
    end else begin
      if (capture) begin
        result <= result_hold;
      end
      if (read_result_low) begin
        result_high <= result[52:32];
      end
    end
  end

  // status, an event wins over a write of one
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      refused <= 1'b0;
      core_reset_seen <= 1'b0;
      result_new <= 1'b0;
    end else begin
      refused <= refuse | (refused & ~(write_status & hwdata[1]));
      core_reset_seen <= core_in_reset | (core_reset_seen & ~(write_status & hwdata[2]));
      result_new <= capture | (result_new & ~read_result_low);
    end
  end

endmodule
