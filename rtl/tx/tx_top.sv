// Move link transmitter with its 2:8 output gearing on three LVDS pairs.
module tx_top import fyne_pkg::*; (
  input  logic        eclk,           // 300 MHz edge clock
  input  logic        clk,            // tx 150 MHz, eclk divided by 2
  input  logic        rst,
  input  logic        desc_valid,
  output logic        desc_ready,
  input  list_desc_t  desc,
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [31:0] word,
  output logic        move_clk,
  output logic [1:0]  move_data,
  input  logic        move_stall,
  input  logic        plan_reset,               // plan domain in reset, tx level
  input  logic        capture_sense_reversed,   // mem domain levels, DELAYF sense
  input  logic        capture_sense_known,
  input  logic        reg_valid,
  input  reg_req_t    reg_req,
  output logic        rsp_valid,
  output reg_rsp_t    rsp
);
  logic [3:0] slice_high, slice_low;
  logic       clock_move, clock_direction;

  tx_link u_link (
    .clk(clk), .rst(rst),
    .desc_valid(desc_valid), .desc_ready(desc_ready), .desc(desc),
    .word_valid(word_valid), .word_ready(word_ready), .word(word),
    .move_stall(move_stall), .plan_reset(plan_reset),
    .slice_high(slice_high), .slice_low(slice_low),
    .capture_sense_reversed(capture_sense_reversed), .capture_sense_known(capture_sense_known),
    .clock_move(clock_move), .clock_direction(clock_direction),
    .reg_valid(reg_valid), .reg_req(reg_req), .rsp_valid(rsp_valid), .rsp(rsp)
  );

  // OUTPUT GEARING
  // The gearing is never reset, so the pins keep toggling through a tx reset.
  logic [2:0] geared;

  ODDRX2F u_data_high (.SCLK(clk), .ECLK(eclk), .RST(1'b0),
                       .D0(slice_high[3]), .D1(slice_high[2]), .D2(slice_high[1]), .D3(slice_high[0]),
                       .Q(geared[0]));
  ODDRX2F u_data_low  (.SCLK(clk), .ECLK(eclk), .RST(1'b0),
                       .D0(slice_low[3]), .D1(slice_low[2]), .D2(slice_low[1]), .D3(slice_low[0]),
                       .Q(geared[1]));
  ODDRX2F u_clock     (.SCLK(clk), .ECLK(eclk), .RST(1'b0),
                       .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0),
                       .Q(geared[2]));

  // QUARTER-PERIOD CLOCK SHIFT
  // 33 taps of about 25 ps put the clock edge a quarter of 3.33 ns after the
  // data edge, in the middle of each bit, and CLOCK_DELAY moves it from
  // there. LOADN is never asserted, so the tap survives a tx reset along
  // with the count in tx_link. The data pairs pass through a zero-tap delay
  // so that all three pairs see the same delay cell insertion.
  /* verilator lint_off PINCONNECTEMPTY */
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay_high (.A(geared[0]), .Z(move_data[0]));
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay_low  (.A(geared[1]), .Z(move_data[1]));
  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(33)) u_delay_clock (
    .A(geared[2]), .LOADN(1'b1), .MOVE(clock_move), .DIRECTION(clock_direction),
    .Z(move_clk), .CFLAG());
  /* verilator lint_on PINCONNECTEMPTY */
endmodule
