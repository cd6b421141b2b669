// Zero-delay models of the kit's sequential cells for the scan shift simulation. The flops
// update with nonblocking assignments, so that a flop behind a clock gate and its neighbour
// on the ungated clock shift in the same edge without a race.

`define FRE_SCAN_FLOP(name) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define FRE_FLOP(name) \
module name (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  always @(posedge CLK) QN <= ~D; \
endmodule

`define FRE_CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg open; \
  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE; \
  assign GCLK = CLK & open; \
endmodule

`FRE_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`FRE_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`FRE_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`FRE_SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`FRE_FLOP(DFFHQNx1_ASAP7_75t_R)
`FRE_FLOP(DFFHQNx2_ASAP7_75t_R)
`FRE_FLOP(DFFHQNx3_ASAP7_75t_R)
`FRE_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`FRE_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`FRE_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`FRE_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`FRE_CLOCK_GATE(ICGx5_ASAP7_75t_R)

module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
endmodule
