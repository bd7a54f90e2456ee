// Small design that synthesis maps onto every flip-flop, lookup table and distributed RAM form of the netlist.
module cells_design (
  input  logic       clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic       rst,           // both resets on purpose
  /* verilator lint_on SYNCASYNCNET */
  input  logic       enable,
  input  logic [3:0] address,
  input  logic [3:0] data,
  output logic [3:0] ram_word,
  output logic [7:0] count,
  output logic [3:0] falling,
  output logic [3:0] synchronous,
  output logic [3:0] preset
);
  logic [3:0] memory [16];

  always_ff @(posedge clk)
    if (enable) memory[address] <= data;

  assign ram_word = memory[address ^ 4'd5];

  always_ff @(posedge clk or posedge rst)
    if (rst) count <= 8'd0;
    else if (enable) count <= count + {4'd0, data};

  always_ff @(negedge clk)
    falling <= data ^ count[3:0];

  always_ff @(posedge clk)
    if (rst) synchronous <= 4'd0;
    else if (!enable) synchronous <= synchronous - 4'd1;

  always_ff @(posedge clk or posedge rst)
    if (rst) preset <= 4'hA;
    else preset <= {preset[2:0], ^count};
endmodule
