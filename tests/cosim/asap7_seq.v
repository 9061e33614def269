// ----------------------------------------------------------------------------
// asap7_seq.v    Models of the sequential ASAP7 cells in the netlist
// ----------------------------------------------------------------------------

// Flops start with Q at 0, as the RTL's registers do in the simulation.
`define XSF_SEQ_CELLS(VT) \
module SDFHx1_ASAP7_75t_``VT (input CLK, input D, input SE, input SI, output reg QN); \
  initial QN = 1'b1; \
  always @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule \
module DFFASRHQNx1_ASAP7_75t_``VT (input CLK, input D, input RESETN, input SETN, output reg QN); \
  initial QN = 1'b1; \
  always @(posedge CLK or negedge RESETN or negedge SETN) \
    if (!SETN) QN <= 1'b0; \
    else if (!RESETN) QN <= 1'b1; \
    else QN <= ~D; \
endmodule \
module DLLx1_ASAP7_75t_``VT (input CLK, input D, output reg Q); \
  always @* if (!CLK) Q = D; \
endmodule \
module ICGx5_ASAP7_75t_``VT (input CLK, input ENA, input SE, output GCLK); \
  reg enable; \
  always @* if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`define XSF_ICG2_CELL(VT) \
module ICGx2_ASAP7_75t_``VT (input CLK, input ENA, input SE, output GCLK); \
  reg enable; \
  always @* if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

// ICGx2_ASAP7_75t_L is the testbench's own model (tb/models/asap7_cells.sv).
`XSF_SEQ_CELLS(L)
`XSF_SEQ_CELLS(R)
`XSF_SEQ_CELLS(SL)
`XSF_ICG2_CELL(R)
`XSF_ICG2_CELL(SL)
