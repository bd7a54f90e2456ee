// Self-checking bench of the DP16KD and MULT18X18D models in the modes that the netlist uses.
`timescale 1ps / 1ps
module primitives_tb;
  reg clk = 1'b0;
  always #5000 clk = ~clk;

  integer errors = 0;
  integer checks = 0;

  task check_value(input [63:0] got, input [63:0] want, input [8*40-1:0] what);
    begin
      checks = checks + 1;
      if (got !== want) begin
        errors = errors + 1;
        if (errors <= 20) $display("FAIL %0s: %h, expected %h at %0t ps", what, got, want, $time);
      end
    end
  endtask

  // MOVE QUEUE RAM
  // One bit wide, port A writes and reads without a register, port B reads
  // through its output register.
  reg  [13:0] queue_a_address = 14'd0, queue_b_address = 14'd0;
  reg         queue_write = 1'b0, queue_data = 1'b0;
  wire [17:0] queue_a_out, queue_b_out;

  DP16KD #(
    .DATA_WIDTH_A(1), .DATA_WIDTH_B(1), .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
    .RESETMODE("SYNC"), .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL")
  ) u_queue (
    .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(queue_write), .RSTA(1'b0),
    .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
    .ADA0(queue_a_address[0]), .ADA1(queue_a_address[1]), .ADA2(queue_a_address[2]),
    .ADA3(queue_a_address[3]), .ADA4(queue_a_address[4]), .ADA5(queue_a_address[5]),
    .ADA6(queue_a_address[6]), .ADA7(queue_a_address[7]), .ADA8(queue_a_address[8]),
    .ADA9(queue_a_address[9]), .ADA10(queue_a_address[10]), .ADA11(queue_a_address[11]),
    .ADA12(queue_a_address[12]), .ADA13(queue_a_address[13]),
    .DIA0(queue_data), .DIA1(1'b0), .DIA2(1'b0), .DIA3(1'b0), .DIA4(1'b0), .DIA5(1'b0),
    .DIA6(1'b0), .DIA7(1'b0), .DIA8(1'b0), .DIA9(1'b0), .DIA10(1'b0), .DIA11(1'b0),
    .DIA12(1'b0), .DIA13(1'b0), .DIA14(1'b0), .DIA15(1'b0), .DIA16(1'b0), .DIA17(1'b0),
    .DOA0(queue_a_out[0]), .DOA1(queue_a_out[1]), .DOA2(queue_a_out[2]), .DOA3(queue_a_out[3]),
    .DOA4(queue_a_out[4]), .DOA5(queue_a_out[5]), .DOA6(queue_a_out[6]), .DOA7(queue_a_out[7]),
    .DOA8(queue_a_out[8]), .DOA9(queue_a_out[9]), .DOA10(queue_a_out[10]),
    .DOA11(queue_a_out[11]), .DOA12(queue_a_out[12]), .DOA13(queue_a_out[13]),
    .DOA14(queue_a_out[14]), .DOA15(queue_a_out[15]), .DOA16(queue_a_out[16]),
    .DOA17(queue_a_out[17]),
    .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
    .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
    .ADB0(queue_b_address[0]), .ADB1(queue_b_address[1]), .ADB2(queue_b_address[2]),
    .ADB3(queue_b_address[3]), .ADB4(queue_b_address[4]), .ADB5(queue_b_address[5]),
    .ADB6(queue_b_address[6]), .ADB7(queue_b_address[7]), .ADB8(queue_b_address[8]),
    .ADB9(queue_b_address[9]), .ADB10(queue_b_address[10]), .ADB11(queue_b_address[11]),
    .ADB12(queue_b_address[12]), .ADB13(queue_b_address[13]),
    .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0),
    .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0),
    .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
    .DOB0(queue_b_out[0]), .DOB1(queue_b_out[1]), .DOB2(queue_b_out[2]), .DOB3(queue_b_out[3]),
    .DOB4(queue_b_out[4]), .DOB5(queue_b_out[5]), .DOB6(queue_b_out[6]), .DOB7(queue_b_out[7]),
    .DOB8(queue_b_out[8]), .DOB9(queue_b_out[9]), .DOB10(queue_b_out[10]),
    .DOB11(queue_b_out[11]), .DOB12(queue_b_out[12]), .DOB13(queue_b_out[13]),
    .DOB14(queue_b_out[14]), .DOB15(queue_b_out[15]), .DOB16(queue_b_out[16]),
    .DOB17(queue_b_out[17])
  );

  // INFERRED RAM
  // The width is set per instance: 18 bits with byte enables, 9 bits, and the
  // 36-bit pseudo-dual-port form with INITVAL contents.
  wire [17:0] wide_a_out, wide_b_out, byte_a_out, byte_b_out, pdp_a_out, pdp_b_out;
  reg  [13:0] wide_address = 14'd0, byte_address = 14'd0, pdp_write_address = 14'd0;
  reg  [13:0] pdp_read_address = 14'd0;
  reg  [17:0] wide_data = 18'd0, byte_data = 18'd0;
  reg  [35:0] pdp_data = 36'd0;
  reg         wide_write = 1'b0, byte_write = 1'b0, pdp_write = 1'b0;

  primitives_ram #(.WIDTH(18), .WRITEMODE("READBEFOREWRITE")) u_wide (
    .clk(clk), .write_a(wide_write), .address_a(wide_address), .data_a(wide_data),
    .data_b(18'd0), .address_b(wide_address), .out_a(wide_a_out), .out_b(wide_b_out));
  primitives_ram #(.WIDTH(9), .WRITEMODE("READBEFOREWRITE")) u_byte (
    .clk(clk), .write_a(byte_write), .address_a(byte_address), .data_a(byte_data),
    .data_b(18'd0), .address_b(byte_address), .out_a(byte_a_out), .out_b(byte_b_out));
  primitives_ram #(.WIDTH(36), .WRITEMODE("NORMAL"),
                   .INITVAL_00({300'd0, 2'b00, 18'h2A5A5})) u_pdp (
    .clk(clk), .write_a(pdp_write), .address_a(pdp_write_address), .data_a(pdp_data[17:0]),
    .data_b(pdp_data[35:18]), .address_b(pdp_read_address), .out_a(pdp_a_out), .out_b(pdp_b_out));

  // MULTIPLIER
  // Input and output registers on CLK0, signed operands, two cycles to P.
  reg  signed [17:0] multiplicand = 18'sd0, multiplier = 18'sd0;
  wire        [35:0] product;

  MULT18X18D #(.REG_INPUTA_CLK("CLK0"), .REG_INPUTB_CLK("CLK0"), .REG_OUTPUT_CLK("CLK0")) u_multiplier (
    .A0(multiplicand[0]), .A1(multiplicand[1]), .A2(multiplicand[2]), .A3(multiplicand[3]),
    .A4(multiplicand[4]), .A5(multiplicand[5]), .A6(multiplicand[6]), .A7(multiplicand[7]),
    .A8(multiplicand[8]), .A9(multiplicand[9]), .A10(multiplicand[10]), .A11(multiplicand[11]),
    .A12(multiplicand[12]), .A13(multiplicand[13]), .A14(multiplicand[14]),
    .A15(multiplicand[15]), .A16(multiplicand[16]), .A17(multiplicand[17]),
    .B0(multiplier[0]), .B1(multiplier[1]), .B2(multiplier[2]), .B3(multiplier[3]),
    .B4(multiplier[4]), .B5(multiplier[5]), .B6(multiplier[6]), .B7(multiplier[7]),
    .B8(multiplier[8]), .B9(multiplier[9]), .B10(multiplier[10]), .B11(multiplier[11]),
    .B12(multiplier[12]), .B13(multiplier[13]), .B14(multiplier[14]), .B15(multiplier[15]),
    .B16(multiplier[16]), .B17(multiplier[17]),
    .C0(1'b0), .C1(1'b0), .C2(1'b0), .C3(1'b0), .C4(1'b0), .C5(1'b0), .C6(1'b0), .C7(1'b0),
    .C8(1'b0), .C9(1'b0), .C10(1'b0), .C11(1'b0), .C12(1'b0), .C13(1'b0), .C14(1'b0),
    .C15(1'b0), .C16(1'b0), .C17(1'b0),
    .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK0(clk), .CLK1(1'b0), .CLK2(1'b0), .CLK3(1'b0),
    .CE0(1'b1), .CE1(1'b0), .CE2(1'b0), .CE3(1'b0),
    .RST0(1'b0), .RST1(1'b0), .RST2(1'b0), .RST3(1'b0),
    .P0(product[0]), .P1(product[1]), .P2(product[2]), .P3(product[3]), .P4(product[4]),
    .P5(product[5]), .P6(product[6]), .P7(product[7]), .P8(product[8]), .P9(product[9]),
    .P10(product[10]), .P11(product[11]), .P12(product[12]), .P13(product[13]),
    .P14(product[14]), .P15(product[15]), .P16(product[16]), .P17(product[17]),
    .P18(product[18]), .P19(product[19]), .P20(product[20]), .P21(product[21]),
    .P22(product[22]), .P23(product[23]), .P24(product[24]), .P25(product[25]),
    .P26(product[26]), .P27(product[27]), .P28(product[28]), .P29(product[29]),
    .P30(product[30]), .P31(product[31]), .P32(product[32]), .P33(product[33]),
    .P34(product[34]), .P35(product[35])
  );

  // REFERENCE
  reg [17:0] queue_reference [0:63];
  reg [35:0] product_reference [0:2];
  integer n, seed;

  initial begin
    seed = 7;

    // move queue: write 64 bits, read each back on both ports
    for (n = 0; n < 64; n = n + 1) begin
      @(negedge clk);
      queue_write = 1'b1;
      queue_a_address = 14'd100 + n;
      queue_data = $random(seed);
      queue_reference[n] = queue_data;
    end
    @(negedge clk);
    queue_write = 1'b0;
    for (n = 0; n < 66; n = n + 1) begin
      @(negedge clk);
      if (n >= 2) check_value(queue_b_out[0], queue_reference[n - 2], "queue port B, two cycles");
      if (n >= 1 && n <= 64) check_value(queue_a_out[0], queue_reference[n - 1], "queue port A, one cycle");
      queue_a_address = 14'd100 + n;
      queue_b_address = 14'd100 + n;
    end

    // port A holds its output while it writes (NORMAL)
    @(negedge clk);
    queue_a_address = 14'd100;
    @(negedge clk);
    queue_write = 1'b1;
    queue_data = ~queue_reference[0][0];
    queue_a_address = 14'd101;
    @(negedge clk);
    queue_write = 1'b0;
    check_value(queue_a_out[0], queue_reference[0], "queue port A held during a write");

    // 18 bits: byte enables on ADA1 and ADA0, old data during a write
    @(negedge clk);
    wide_write = 1'b1;
    wide_address = {10'd5, 4'b0011};
    wide_data = 18'h3C3C3;
    @(negedge clk);
    wide_address = {10'd5, 4'b0001};
    wide_data = 18'h00011;
    @(negedge clk);
    check_value(wide_a_out, 18'h3C3C3, "18-bit old data during a write");
    wide_write = 1'b0;
    wide_address = {10'd5, 4'b0000};
    @(negedge clk);
    check_value(wide_a_out, {9'h1E1, 9'h011}, "18-bit low byte written alone");
    check_value(wide_b_out, {9'h1E1, 9'h011}, "18-bit read on port B");

    // 9 bits: two halves of one word
    @(negedge clk);
    byte_write = 1'b1;
    byte_address = {10'd9, 1'b0, 3'd0};
    byte_data = 18'h0A5;
    @(negedge clk);
    byte_address = {10'd9, 1'b1, 3'd0};
    byte_data = 18'h15A;
    @(negedge clk);
    byte_write = 1'b0;
    byte_address = {10'd9, 1'b0, 3'd0};
    @(negedge clk);
    check_value(byte_a_out[8:0], 9'h0A5, "9-bit low half");
    byte_address = {10'd9, 1'b1, 3'd0};
    @(negedge clk);
    check_value(byte_a_out[8:0], 9'h15A, "9-bit high half");

    // 36 bits: INITVAL word 0, then a written word with all byte enables
    @(negedge clk);
    pdp_read_address = 14'd0;
    @(negedge clk);
    check_value({pdp_b_out, pdp_a_out}, {18'd0, 18'h2A5A5}, "36-bit INITVAL word");
    pdp_write = 1'b1;
    pdp_write_address = {9'd3, 5'b01111};
    pdp_data = 36'h9_8765_4321;
    @(negedge clk);
    pdp_write = 1'b0;
    pdp_read_address = {9'd3, 5'd0};
    @(negedge clk);
    check_value({pdp_b_out, pdp_a_out}, 36'h9_8765_4321, "36-bit word on DOB and DOA");

    // multiplier: a new pair every cycle, product two cycles later
    for (n = 0; n < 40; n = n + 1) begin
      @(negedge clk);
      if (n >= 2) check_value(product, product_reference[n % 3], "registered signed product");
      multiplicand = $random(seed) % 4096;
      multiplier = $random(seed) % 32;
      product_reference[(n + 2) % 3] = multiplicand * multiplier;
    end

    if (errors == 0) $display("primitives: PASS (%0d checks)", checks);
    else $display("primitives: FAIL (%0d of %0d checks)", errors, checks);
    $finish;
  end
endmodule

// DP16KD as yosys instantiates it for an inferred RAM, for one width.
module primitives_ram #(
  parameter integer WIDTH = 18,
  parameter WRITEMODE = "READBEFOREWRITE",
  parameter [319:0] INITVAL_00 = 320'h0
) (
  input  wire        clk,
  input  wire        write_a,
  input  wire [13:0] address_a,
  input  wire [17:0] data_a,
  input  wire [17:0] data_b,
  input  wire [13:0] address_b,
  output wire [17:0] out_a,
  output wire [17:0] out_b
);
  DP16KD #(
    .DATA_WIDTH_A(WIDTH), .DATA_WIDTH_B(WIDTH), .REGMODE_A("NOREG"), .REGMODE_B("NOREG"),
    .RESETMODE("ASYNC"), .WRITEMODE_A(WRITEMODE), .WRITEMODE_B(WRITEMODE), .INITVAL_00(INITVAL_00)
  ) u_ram (
    .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(write_a), .RSTA(1'b0),
    .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
    .ADA0(address_a[0]), .ADA1(address_a[1]), .ADA2(address_a[2]), .ADA3(address_a[3]),
    .ADA4(address_a[4]), .ADA5(address_a[5]), .ADA6(address_a[6]), .ADA7(address_a[7]),
    .ADA8(address_a[8]), .ADA9(address_a[9]), .ADA10(address_a[10]), .ADA11(address_a[11]),
    .ADA12(address_a[12]), .ADA13(address_a[13]),
    .DIA0(data_a[0]), .DIA1(data_a[1]), .DIA2(data_a[2]), .DIA3(data_a[3]), .DIA4(data_a[4]),
    .DIA5(data_a[5]), .DIA6(data_a[6]), .DIA7(data_a[7]), .DIA8(data_a[8]), .DIA9(data_a[9]),
    .DIA10(data_a[10]), .DIA11(data_a[11]), .DIA12(data_a[12]), .DIA13(data_a[13]),
    .DIA14(data_a[14]), .DIA15(data_a[15]), .DIA16(data_a[16]), .DIA17(data_a[17]),
    .DOA0(out_a[0]), .DOA1(out_a[1]), .DOA2(out_a[2]), .DOA3(out_a[3]), .DOA4(out_a[4]),
    .DOA5(out_a[5]), .DOA6(out_a[6]), .DOA7(out_a[7]), .DOA8(out_a[8]), .DOA9(out_a[9]),
    .DOA10(out_a[10]), .DOA11(out_a[11]), .DOA12(out_a[12]), .DOA13(out_a[13]),
    .DOA14(out_a[14]), .DOA15(out_a[15]), .DOA16(out_a[16]), .DOA17(out_a[17]),
    .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
    .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
    .ADB0(address_b[0]), .ADB1(address_b[1]), .ADB2(address_b[2]), .ADB3(address_b[3]),
    .ADB4(address_b[4]), .ADB5(address_b[5]), .ADB6(address_b[6]), .ADB7(address_b[7]),
    .ADB8(address_b[8]), .ADB9(address_b[9]), .ADB10(address_b[10]), .ADB11(address_b[11]),
    .ADB12(address_b[12]), .ADB13(address_b[13]),
    .DIB0(data_b[0]), .DIB1(data_b[1]), .DIB2(data_b[2]), .DIB3(data_b[3]), .DIB4(data_b[4]),
    .DIB5(data_b[5]), .DIB6(data_b[6]), .DIB7(data_b[7]), .DIB8(data_b[8]), .DIB9(data_b[9]),
    .DIB10(data_b[10]), .DIB11(data_b[11]), .DIB12(data_b[12]), .DIB13(data_b[13]),
    .DIB14(data_b[14]), .DIB15(data_b[15]), .DIB16(data_b[16]), .DIB17(data_b[17]),
    .DOB0(out_b[0]), .DOB1(out_b[1]), .DOB2(out_b[2]), .DOB3(out_b[3]), .DOB4(out_b[4]),
    .DOB5(out_b[5]), .DOB6(out_b[6]), .DOB7(out_b[7]), .DOB8(out_b[8]), .DOB9(out_b[9]),
    .DOB10(out_b[10]), .DOB11(out_b[11]), .DOB12(out_b[12]), .DOB13(out_b[13]),
    .DOB14(out_b[14]), .DOB15(out_b[15]), .DOB16(out_b[16]), .DOB17(out_b[17])
  );
endmodule
