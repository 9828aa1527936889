// Sequential primitives of the kit's cells for Verilator

// A sequential table primitive updates at once in Verilator, as with a
// blocking assignment, so a chain of flops on one clock passes a value
// through all of them on one edge. These modules stand in for the kit's flop and latch
// primitives of the same names and ports, with nonblocking updates. The
// combinational primitives stay the kit's.

`timescale 1ns / 1ps

module sky130_fd_sc_hd__udp_dff$P (output reg Q, input D, input CLK);
  always @(posedge CLK) Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dff$PR (output reg Q, input D, input CLK, input RESET);
  always @(posedge CLK or posedge RESET)
    if (RESET) Q <= 1'b0;
    else Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dff$PS (output reg Q, input D, input CLK, input SET);
  always @(posedge CLK or posedge SET)
    if (SET) Q <= 1'b1;
    else Q <= D;
endmodule

// set dominates reset; the clock pin rises on the cell's falling edge
module sky130_fd_sc_hd__udp_dff$NSR (output reg Q, input SET, input RESET, input CLK_N, input D);
  always @(posedge CLK_N or posedge SET or posedge RESET)
    if (SET) Q <= 1'b1;
    else if (RESET) Q <= 1'b0;
    else Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dlatch$P (output reg Q, input D, input GATE);
  always_latch
    if (GATE) Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dlatch$lP (output reg Q, input D, input GATE);
  always_latch
    if (GATE) Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dlatch$PR (output reg Q, input D, input GATE, input RESET);
  always_latch
    if (RESET) Q <= 1'b0;
    else if (GATE) Q <= D;
endmodule
