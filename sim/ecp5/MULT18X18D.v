// 18x18 multiplier model with optional input, pipeline and output registers.
`timescale 1ps / 1ps
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
module MULT18X18D #(
  parameter REG_INPUTA_CLK = "NONE",
  parameter REG_INPUTA_CE = "CE0",
  parameter REG_INPUTA_RST = "RST0",
  parameter REG_INPUTB_CLK = "NONE",
  parameter REG_INPUTB_CE = "CE0",
  parameter REG_INPUTB_RST = "RST0",
  parameter REG_INPUTC_CLK = "NONE",
  parameter REG_INPUTC_CE = "CE0",
  parameter REG_INPUTC_RST = "RST0",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_PIPELINE_CE = "CE0",
  parameter REG_PIPELINE_RST = "RST0",
  parameter REG_OUTPUT_CLK = "NONE",
  parameter REG_OUTPUT_CE = "CE0",
  parameter REG_OUTPUT_RST = "RST0",
  parameter RESETMODE = "SYNC",
  /* verilator lint_off UNUSEDPARAM */
  parameter CLK0_DIV = "ENABLED",
  parameter CLK1_DIV = "ENABLED",
  parameter CLK2_DIV = "ENABLED",
  parameter CLK3_DIV = "ENABLED",
  parameter HIGHSPEED_CLK = "NONE",
  parameter GSR = "ENABLED",
  parameter CAS_MATCH_REG = "FALSE",
  parameter SOURCEB_MODE = "B_SHIFT",
  parameter MULT_BYPASS = "DISABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  wire A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  wire B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  wire C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  wire SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  wire CLK3, CLK2, CLK1, CLK0,
  input  wire CE3, CE2, CE1, CE0,
  input  wire RST3, RST2, RST1, RST0,
  input  wire SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9,
  input  wire SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  input  wire SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9,
  input  wire SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  output wire SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
  output wire SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
  output wire SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
  output wire SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
  output wire ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9,
  output wire ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
  output wire ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
  output wire ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
  output wire ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9,
  output wire ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
  output wire P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
  output wire P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
  output wire P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output wire SIGNEDP
);
  wire [3:0] clocks = {CLK3, CLK2, CLK1, CLK0};
  wire [3:0] enables = {CE3, CE2, CE1, CE0};
  wire [3:0] resets = {RST3, RST2, RST1, RST0};
  localparam ASYNC = RESETMODE == "ASYNC";

  // INPUTS
  // The sign controls travel with their operand through its input register.
  wire [17:0] a_pins = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b_pins = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire [17:0] c_pins = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};
  wire [17:0] a_shift = {SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9,
                         SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0};
  wire [17:0] b_shift = {SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9,
                         SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0};

  wire [18:0] a_in = {SIGNEDA, SOURCEA ? a_shift : a_pins};
  wire [18:0] b_in = {SIGNEDB, SOURCEB ? b_shift : b_pins};
  wire [18:0] a_q, b_q;
  wire [17:0] c_q;

  MULT18X18D_stage #(.WIDTH(19), .CLOCK(REG_INPUTA_CLK), .ENABLE(REG_INPUTA_CE),
                     .RESET(REG_INPUTA_RST), .ASYNC(ASYNC)) u_input_a (
    .clocks(clocks), .enables(enables), .resets(resets), .d(a_in), .q(a_q));
  MULT18X18D_stage #(.WIDTH(19), .CLOCK(REG_INPUTB_CLK), .ENABLE(REG_INPUTB_CE),
                     .RESET(REG_INPUTB_RST), .ASYNC(ASYNC)) u_input_b (
    .clocks(clocks), .enables(enables), .resets(resets), .d(b_in), .q(b_q));
  MULT18X18D_stage #(.WIDTH(18), .CLOCK(REG_INPUTC_CLK), .ENABLE(REG_INPUTC_CE),
                     .RESET(REG_INPUTC_RST), .ASYNC(ASYNC)) u_input_c (
    .clocks(clocks), .enables(enables), .resets(resets), .d(c_pins), .q(c_q));

  // PRODUCT
  wire [35:0] a_wide = {{18{a_q[18] & a_q[17]}}, a_q[17:0]};
  wire [35:0] b_wide = {{18{b_q[18] & b_q[17]}}, b_q[17:0]};
  wire [36:0] product = {a_q[18] | b_q[18], a_wide * b_wide};
  wire [36:0] pipeline_q, output_q;

  MULT18X18D_stage #(.WIDTH(37), .CLOCK(REG_PIPELINE_CLK), .ENABLE(REG_PIPELINE_CE),
                     .RESET(REG_PIPELINE_RST), .ASYNC(ASYNC)) u_pipeline (
    .clocks(clocks), .enables(enables), .resets(resets), .d(product), .q(pipeline_q));
  MULT18X18D_stage #(.WIDTH(37), .CLOCK(REG_OUTPUT_CLK), .ENABLE(REG_OUTPUT_CE),
                     .RESET(REG_OUTPUT_RST), .ASYNC(ASYNC)) u_output (
    .clocks(clocks), .enables(enables), .resets(resets), .d(pipeline_q), .q(output_q));

  // OUTPUTS
  assign {SIGNEDP, P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
          P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
          P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = output_q;
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9,
          ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = a_q[17:0];
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
          ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = b_q[17:0];
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9,
          ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = c_q;
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
          SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = a_q[17:0];
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
          SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = b_q[17:0];
endmodule

// One register stage of the multiplier, or a wire when its clock is NONE.
module MULT18X18D_stage #(
  parameter integer WIDTH = 18,
  parameter CLOCK = "NONE",
  parameter ENABLE = "CE0",
  parameter RESET = "RST0",
  parameter ASYNC = 0
) (
  input  wire [3:0]       clocks,
  input  wire [3:0]       enables,
  input  wire [3:0]       resets,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);
  localparam integer CLOCK_INDEX = CLOCK == "CLK0" ? 0 : CLOCK == "CLK1" ? 1 :
                                   CLOCK == "CLK2" ? 2 : CLOCK == "CLK3" ? 3 : -1;
  localparam integer ENABLE_INDEX = ENABLE == "CE1" ? 1 : ENABLE == "CE2" ? 2 : ENABLE == "CE3" ? 3 : 0;
  localparam integer RESET_INDEX = RESET == "RST1" ? 1 : RESET == "RST2" ? 2 : RESET == "RST3" ? 3 : 0;

  generate
    if (CLOCK_INDEX < 0) begin : g_wire
      assign q = d;
    end else begin : g_register
      reg [WIDTH-1:0] value;

      initial value = {WIDTH{1'b0}};

      if (ASYNC) begin : g_async
        always @(posedge clocks[CLOCK_INDEX] or posedge resets[RESET_INDEX])
          if (resets[RESET_INDEX]) value <= {WIDTH{1'b0}};
          else if (enables[ENABLE_INDEX]) value <= d;
      end else begin : g_sync
        always @(posedge clocks[CLOCK_INDEX])
          if (resets[RESET_INDEX]) value <= {WIDTH{1'b0}};
          else if (enables[ENABLE_INDEX]) value <= d;
      end

      assign q = value;
    end
  endgenerate
endmodule
