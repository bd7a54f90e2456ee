// Proof harness for the drift divider's busy register against its state.
module busy_proof import fyne_pkg::*; (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic               enable,
  input  logic signed [39:0] total_o,
  input  logic signed [40:0] total_x,
  input  logic signed [40:0] total_y,
  output logic               busy_match
);
  logic busy;

  // verilator lint_off PINCONNECTEMPTY
  pix_drift_divider u_divider (
    .clk, .rst, .start, .enable, .total_o, .total_x, .total_y,
    .busy, .done(), .drift_x(), .drift_y(), .drift_valid()
  );
  // verilator lint_on PINCONNECTEMPTY

  // The enum constant is not visible through the instance, so IDLE is
  // written as its encoding, the first of the type.
  assign busy_match = busy == (u_divider.state != 3'd0);
endmodule
