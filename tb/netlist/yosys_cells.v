// Cell models of the installed yosys ECP5 library, read in place from its data folder.
`include "common_sim.vh"
`include "ccu2c_sim.vh"

// LOOKUP TABLE
// The library's LUT4 keeps three intermediate vectors per cell, which become
// more than 100,000 variables and a C++ build of hours in the simulator. The
// netlist's LUT4 cells are renamed to this single-expression model of the
// same truth table.
module netlist_lut4 #(
  parameter [15:0] INIT = 16'h0000
) (
  input  A, B, C, D,
  output Z
);
  assign Z = INIT[{D, C, B, A}];
endmodule

// SDRAM DATA PAD
// The library's TRELLIS_IO compares its T input with Z, which the simulator
// refuses on a pin, so the netlist's pads are renamed to this model of the
// same behaviour for a connected T.
module netlist_pad #(
  parameter DIR = "BIDIR"
) (
  inout  B,
  input  I,
  input  T,
  output O
);
  assign B = DIR == "INPUT" || T ? 1'bz : I;
  assign O = B;
endmodule

// TRISTATE BUFFER
// synth_ecp5 leaves the bridge pins as yosys tristate cells, which nextpnr
// turns into I/O cells. The library defines them in its generic cells only.
module \$_TBUF_ (input A, input E, output Y);
  assign Y = E ? A : 1'bz;
endmodule
