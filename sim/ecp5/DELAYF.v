// Input delay line model: 128 taps of about 25 ps, stepped by MOVE.
`timescale 1ps / 1ps
module DELAYF #(
  /* verilator lint_off UNUSEDPARAM */
  parameter DEL_MODE  = "USER_DEFINED",
  /* verilator lint_on UNUSEDPARAM */
  parameter DEL_VALUE = 0
) (
  input  wire A,
  input  wire LOADN,
  input  wire MOVE,
  input  wire DIRECTION,
  output wire Z,
  output wire CFLAG
);
  localparam integer TAP_PS = 25;
  localparam integer TAP_MAX = 127;

  integer taps;
  reg     limit;
  reg     delayed;

  initial begin
    taps    = DEL_VALUE;
    limit   = 1'b0;
    delayed = 1'b0;
  end

  // TAP COUNT
  // DIRECTION low adds a tap and high removes one. A move past either end
  // leaves the count and raises CFLAG until the next load.
  always @(posedge MOVE or negedge LOADN)
    if (!LOADN) begin
      taps  <= DEL_VALUE;
      limit <= 1'b0;
    end else if (!DIRECTION) begin
      if (taps < TAP_MAX) taps <= taps + 1;
      else                limit <= 1'b1;
    end else begin
      if (taps > 0) taps <= taps - 1;
      else          limit <= 1'b1;
    end

  // TRANSPORT DELAY
  // An intra-assignment delay suspends the process in Verilator, so a delay
  // longer than the bit time would lose edges there. Under Verilator every
  // edge is scheduled in a process of its own instead. Icarus keeps the usual
  // transport delay, because it does not keep the task's value alive for the
  // forked process. Zero taps bypass the delay, because a computed delay of
  // zero is not scheduled in the same time step.
  /* verilator lint_off ZERODLY */
`ifdef VERILATOR
  task automatic arrive(input integer delay_ps, input reg value);
    fork
      begin
        #(delay_ps) delayed = value;
      end
    join_none
  endtask

  always @(A)
    if (taps == 0) delayed <= A;
    else           arrive(taps * TAP_PS, A);
`else
  always @(A)
    if (taps == 0) delayed <= A;
    else           delayed <= #(taps * TAP_PS) A;
`endif
  /* verilator lint_on ZERODLY */

  assign Z     = delayed;
  assign CFLAG = limit;
endmodule
