// Lookup table primitive, declared for elaboration only.
(* blackbox *)
module LUT4 #(
  parameter [15:0] INIT = 16'h0000
) (
  input  A,
  input  B,
  input  C,
  input  D,
  output Z
);
endmodule

// I/O buffer with its tristate control, declared for elaboration only.
(* blackbox *)
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  B,
  input  I,
  input  T,
  output O
);
endmodule
