// the kit's models update their flops through primitive tables, which race
// against the clock tree in a zero-delay run. These registers update 10 ps
// after the edge instead, so every gated branch has clocked before any data
// moves.
`timescale 1ns/1ps

module SDFHx1_ASAP7_75t_L (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_L (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_L (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_L (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module DFFHQNx1_ASAP7_75t_L (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= #0.01 ~D;
endmodule

module DFFHQNx2_ASAP7_75t_L (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= #0.01 ~D;
endmodule

module DFFHQNx3_ASAP7_75t_L (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= #0.01 ~D;
endmodule

// set wins over reset, as in the kit's table
module DFFASRHQNx1_ASAP7_75t_L (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= #0.01 1'b0;
    else if (!RESETN) QN <= #0.01 1'b1;
    else QN <= #0.01 ~D;
endmodule

// lockup latch, open while the clock is low
module DLLx1_ASAP7_75t_L (output reg Q, input D, input CLK);
  always @(*) if (!CLK) Q <= #0.01 D;
endmodule

// clock gates of the sizes that the tree stage may give a gate, with the
// behaviour of the bench's model of ICGx1

module ICGx2_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(*) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module ICGx3_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(*) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module ICGx4_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(*) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module ICGx5_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(*) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module ICGx2p67DC_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(*) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module ICGx4DC_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(*) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module ICGx5p33DC_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(*) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module ICGx6p67DC_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(*) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module ICGx8DC_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(*) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
