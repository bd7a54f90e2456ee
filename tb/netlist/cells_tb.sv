// Compares the flattened cells with the yosys library models on random inputs.
`timescale 1ns / 1ps
module cells_tb;
  reg        clk = 1'b0;
  reg        rst = 1'b1;
  reg        enable = 1'b0;
  reg  [3:0] address = 4'd0, data = 4'd0;
  wire [23:0] library_out, flat_out;
  integer    cycle, mismatches = 0, compared = 0;

  cells_design_library u_library (
    .clk(clk), .rst(rst), .enable(enable), .address(address), .data(data),
    .ram_word(library_out[3:0]), .count(library_out[11:4]), .falling(library_out[15:12]),
    .synchronous(library_out[19:16]), .preset(library_out[23:20])
  );

  cells_design_flat u_flat (
    .clk(clk), .rst(rst), .enable(enable), .address(address), .data(data),
    .ram_word(flat_out[3:0]), .count(flat_out[11:4]), .falling(flat_out[15:12]),
    .synchronous(flat_out[19:16]), .preset(flat_out[23:20])
  );

  always #5 clk = ~clk;

  // Inputs change away from both clock edges, and the outputs are compared
  // just before each edge.
  initial begin
    for (cycle = 0; cycle < 4000; cycle = cycle + 1) begin
      #2;
      rst     = cycle < 3 || $urandom % 97 == 0;
      enable  = $urandom % 3 != 0;
      address = $urandom;
      data    = $urandom;
      #2.5;
      compared = compared + 1;
      if (library_out !== flat_out) begin
        if (mismatches < 5)
          $display("FAIL cycle %0d: library %h, flattened %h", cycle, library_out, flat_out);
        mismatches = mismatches + 1;
      end
      #5.5;
    end
    if (mismatches == 0 && compared == 4000)
      $display("cells: PASS (%0d compares)", compared);
    else
      $display("cells: FAIL (%0d of %0d compares differ)", mismatches, compared);
    $finish;
  end
endmodule
