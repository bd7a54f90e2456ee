// Input DDR model: the rising-edge and the following falling-edge sample leave together on the next rising edge.
`timescale 1ps / 1ps
module IDDRX1F (
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output reg  Q0,
  output reg  Q1
);
  reg rise;
  reg fall;

  initial begin
    rise = 1'b0;
    fall = 1'b0;
    Q0   = 1'b0;
    Q1   = 1'b0;
  end

  always @(negedge SCLK or posedge RST)
    if (RST) fall <= 1'b0;
    else fall <= D;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise <= 1'b0;
      Q0   <= 1'b0;
      Q1   <= 1'b0;
    end else begin
      rise <= D;
      Q0   <= rise;
      Q1   <= fall;
    end
endmodule
