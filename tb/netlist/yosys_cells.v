// Carry cells from the installed yosys ECP5 library, and the pad and tristate models of the netlist.
`include "common_sim.vh"
`include "ccu2c_sim.vh"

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
