// Two clock domains joined by the common crossing cells, for the crossing check's self-test.
module pair (
  input  logic        a_clk,
  input  logic        a_rst,
  input  logic        b_clk,
  input  logic        b_rst,
  input  logic [15:0] in_word,
  input  logic        in_valid,
  output logic        in_ready,
  output logic [15:0] out_word,
  output logic        out_valid,
  input  logic        out_ready,
  input  logic        a_pulse,
  output logic        b_pulse,
  output logic        b_copy
);
  logic [15:0] fifo_word;

  async_fifo #(.WIDTH(16), .DEPTH_LOG2(4)) u_fifo (
    .wr_clk(a_clk), .wr_rst(a_rst), .wr_valid(in_valid), .wr_ready(in_ready), .wr_data(in_word),
    .rd_clk(b_clk), .rd_rst(b_rst), .rd_valid(out_valid), .rd_ready(out_ready), .rd_data(fifo_word),
    /* verilator lint_off PINCONNECTEMPTY */
    .wr_peer_reset(), .rd_peer_reset()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  always_ff @(posedge b_clk)
    if (out_valid && out_ready) out_word <= fifo_word;

  toggle_sync u_toggle (
    .src_clk(a_clk), .src_rst(a_rst), .src_pulse(a_pulse),
    .dst_clk(b_clk), .dst_rst(b_rst), .dst_pulse(b_pulse)
  );

  // PLANTED CROSSING
  // Built only for the self-test, which must find this unsynchronized copy.
  logic a_level;

  always_ff @(posedge a_clk) a_level <= a_pulse ^ a_level;

`ifdef PLANT_UNLISTED
  always_ff @(posedge b_clk) b_copy <= a_level;
`else
  always_ff @(posedge a_clk) b_copy <= a_level;
`endif
endmodule
