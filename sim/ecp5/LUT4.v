// Four-input lookup table model: Z is the INIT bit selected by {D, C, B, A}.
`timescale 1ps / 1ps
module LUT4 #(
  parameter [15:0] INIT = 16'h0000
) (
  input  wire A,
  input  wire B,
  input  wire C,
  input  wire D,
  output wire Z
);
`ifdef SYNTHESIS
  // Formal proofs read the model through yosys, which has no $isunknown.
  assign Z = INIT[{D, C, B, A}];
`else
  // UNKNOWN INPUTS
  // An unknown select gives a known output when every entry it could pick
  // holds the same bit, as the hardware would. An input is tested with
  // $isunknown, because x !== x is false.
  function automatic lookup(input a, input b, input c, input d);
    integer k;
    reg     seen;
    begin
      lookup = 1'bx;
      seen = 1'b0;
      for (k = 0; k < 16; k = k + 1)
        if ((k[0] === a || $isunknown(a)) && (k[1] === b || $isunknown(b)) &&
            (k[2] === c || $isunknown(c)) && (k[3] === d || $isunknown(d))) begin
          if (!seen) lookup = INIT[k];
          else if (lookup !== INIT[k]) lookup = 1'bx;
          seen = 1'b1;
        end
    end
  endfunction

  assign Z = lookup(A, B, C, D);
`endif
endmodule
