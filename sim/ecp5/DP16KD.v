// Dual-port 18 Kbit block RAM model with output registers, write modes and 36-bit pseudo-dual-port use.
`timescale 1ps / 1ps
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off UNUSEDSIGNAL */
module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  /* verilator lint_off UNUSEDPARAM */
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  /* verilator lint_on UNUSEDPARAM */
  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0
) (
  input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  wire CEA, OCEA, CLKA, WEA, RSTA,
  input  wire CSA2, CSA1, CSA0,
  output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  wire CEB, OCEB, CLKB, WEB, RSTB,
  input  wire CSB2, CSB1, CSB0,
  output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  // ARRAY
  // 1,024 words of 18 bits, loaded from INITVAL, which holds each word in 20
  // bits. A 36-bit word w is word 2w (DIA, DOA) and word 2w + 1 (DIB, DOB).
  // Ports of 1 to 4 bits use the 16 data bits of a word and skip bits 8 and 17.
  localparam [20479:0] INIT_ALL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };

  reg [17:0] memory [0:1023];
  integer w;

  initial
    for (w = 0; w < 1024; w = w + 1)
      memory[w] = INIT_ALL[20 * w +: 18];

  function integer narrow_bit(input integer k);
    narrow_bit = k < 8 ? k : k + 1;
  endfunction

  function [35:0] read_word(input integer width, input [13:0] address);
    integer k, base;
    reg [17:0] word;
    begin
      read_word = 36'd0;
      base = address[3:0];
      base = base - base % width;
      word = memory[address[13:4]];
      case (width)
        36: read_word = {memory[{address[13:5], 1'b1}], memory[{address[13:5], 1'b0}]};
        18: read_word[17:0] = word;
        9:  read_word[8:0] = address[3] ? word[17:9] : word[8:0];
        default:
          for (k = 0; k < width; k = k + 1)
            read_word[k] = word[narrow_bit(base + k)];
      endcase
    end
  endfunction

  // The byte enables of the 18- and 36-bit ports sit on the low address bits
  task write_word(input integer width, input [13:0] address, input [35:0] data);
    integer k, base;
    begin
      base = address[3:0];
      base = base - base % width;
      case (width)
        36: begin
          if (address[0]) memory[{address[13:5], 1'b0}][8:0]  = data[8:0];
          if (address[1]) memory[{address[13:5], 1'b0}][17:9] = data[17:9];
          if (address[2]) memory[{address[13:5], 1'b1}][8:0]  = data[26:18];
          if (address[3]) memory[{address[13:5], 1'b1}][17:9] = data[35:27];
        end
        18: begin
          if (address[0]) memory[address[13:4]][8:0]  = data[8:0];
          if (address[1]) memory[address[13:4]][17:9] = data[17:9];
        end
        9:
          if (address[3]) memory[address[13:4]][17:9] = data[8:0];
          else memory[address[13:4]][8:0] = data[8:0];
        default:
          for (k = 0; k < width; k = k + 1)
            memory[address[13:4]][narrow_bit(base + k)] = data[k];
      endcase
    end
  endtask

  // PINS
  // In 36-bit pseudo-dual-port use, port A writes through DIA and DIB, and
  // port B reads through DOA and DOB.
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                        DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                        DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};

  wire        write_a = WEA;
  wire        write_b = WEB && DATA_WIDTH_A != 36;
  wire [35:0] write_data_a = {data_b, data_a};
  wire [35:0] write_data_b = {18'd0, data_b};

  // PORT A
  localparam [2:0] SELECT_A = {CSDECODE_A[23:16] == "1", CSDECODE_A[15:8] == "1", CSDECODE_A[7:0] == "1"};

  wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire enable_a = CEA && {CSA2, CSA1, CSA0} == SELECT_A;
  reg [35:0] latch_a, register_a;

  initial begin
    latch_a = 36'd0;
    register_a = 36'd0;
  end

  always @(posedge clock_a) begin
    if (enable_a) begin
      if (write_a) begin
        if (WRITEMODE_A == "READBEFOREWRITE") latch_a <= read_word(DATA_WIDTH_A, address_a);
        write_word(DATA_WIDTH_A, address_a, write_data_a);
        if (WRITEMODE_A == "WRITETHROUGH") latch_a <= read_word(DATA_WIDTH_A, address_a);
      end else begin
        latch_a <= read_word(DATA_WIDTH_A, address_a);
      end
    end
    if (OCEA) register_a <= latch_a;
    if (RSTA && RESETMODE != "ASYNC") begin
      latch_a <= 36'd0;
      register_a <= 36'd0;
    end
  end

  always @(posedge RSTA)
    if (RESETMODE == "ASYNC") begin
      latch_a <= 36'd0;
      register_a <= 36'd0;
    end

  wire [35:0] out_a = REGMODE_A == "OUTREG" ? register_a : latch_a;

  // PORT B
  localparam [2:0] SELECT_B = {CSDECODE_B[23:16] == "1", CSDECODE_B[15:8] == "1", CSDECODE_B[7:0] == "1"};

  wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;
  wire enable_b = CEB && {CSB2, CSB1, CSB0} == SELECT_B;
  reg [35:0] latch_b, register_b;

  initial begin
    latch_b = 36'd0;
    register_b = 36'd0;
  end

  always @(posedge clock_b) begin
    if (enable_b) begin
      if (write_b) begin
        if (WRITEMODE_B == "READBEFOREWRITE") latch_b <= read_word(DATA_WIDTH_B, address_b);
        write_word(DATA_WIDTH_B, address_b, write_data_b);
        if (WRITEMODE_B == "WRITETHROUGH") latch_b <= read_word(DATA_WIDTH_B, address_b);
      end else begin
        latch_b <= read_word(DATA_WIDTH_B, address_b);
      end
    end
    if (OCEB) register_b <= latch_b;
    if (RSTB && RESETMODE != "ASYNC") begin
      latch_b <= 36'd0;
      register_b <= 36'd0;
    end
  end

  always @(posedge RSTB)
    if (RESETMODE == "ASYNC") begin
      latch_b <= 36'd0;
      register_b <= 36'd0;
    end

  wire [35:0] out_b = REGMODE_B == "OUTREG" ? register_b : latch_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = DATA_WIDTH_B == 36 ? out_b[17:0] : out_a[17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = DATA_WIDTH_B == 36 ? out_b[35:18] : out_b[17:0];
endmodule
