// Bidirectional pad model: T high releases the pin.
`timescale 1ps / 1ps
module TRELLIS_IO #(
  /* verilator lint_off UNUSEDPARAM */
  parameter DIR = "INPUT"
  /* verilator lint_on UNUSEDPARAM */
) (
  inout  wire B,
  input  wire I,
  input  wire T,
  output wire O
);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule
