// Device top level around the synthesized netlist, with the nets that the testbench probes.
module fyne_top
  import fyne_pkg::*;
(
  input  logic        osc_clk,

  input  logic        sensor_clk,
  input  logic [15:0] sensor_data,

  output logic        move_clk,
  output logic [1:0]  move_data,
  input  logic        move_stall,

  output logic        sdram_clk,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_ba,
  inout  wire  [31:0] sdram_dq,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,

  input  logic        usb_clk,
  inout  wire  [31:0] usb_data,
  inout  wire  [3:0]  usb_be,
  input  logic        usb_txe_n,
  input  logic        usb_rxf_n,
  output logic        usb_wr_n,
  output logic        usb_rd_n,
  output logic        usb_oe_n,
  output logic        usb_reset_n,
  output logic        usb_wakeup_n
);
  fyne_top_netlist u_netlist (
    .osc_clk,
    .sensor_clk, .sensor_data,
    .move_clk, .move_data, .move_stall,
    .sdram_clk, .sdram_a, .sdram_ba, .sdram_dq, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .usb_clk, .usb_data, .usb_be, .usb_txe_n, .usb_rxf_n, .usb_wr_n, .usb_rd_n, .usb_oe_n,
    .usb_reset_n, .usb_wakeup_n
  );

  // PROBES
  // Flattening keeps the clocks, the token and the list entry under their
  // names at the netlist top. The valid and ready nets lose theirs in LUT
  // mapping. A token push is taken from the occupancy FIFO's write pointer
  // instead, and the list stream reads as idle, so the cases that count list
  // words do not run on the netlist.
  logic         plan_clk;
  logic         list_rec_valid, list_rec_ready;
  list_record_t list_rec_entry;

  assign plan_clk       = u_netlist.plan_clk;
  assign list_rec_valid = 1'b0;
  assign list_rec_ready = 1'b0;
  assign list_rec_entry = u_netlist.list_rec_entry;

  netlist_token_probe u_pix (
    .clk(u_netlist.pix_clk), .count(u_netlist.probe_token_count),
    .hold(u_netlist.probe_token_hold), .reset(u_netlist.probe_token_reset), .data(u_netlist.tok)
  );

  // FORCE TARGETS
  // These stand in for nets that the testbench forces in a few directed
  // cases. A force here does not reach the netlist, so those cases do not run
  // on it.
  logic [5:0] soft_reset;
  assign soft_reset = '0;

  netlist_force_target u_mem ();
endmodule

// Token pushes seen one pix cycle late, with the token that was pushed.
module netlist_token_probe
  import fyne_pkg::*;
(
  input logic       clk,
  input logic [5:0] count,      // write pointer of the occupancy FIFO
  input logic       hold,
  input logic       reset,
  input occ_token_t data
);
  occ_token_t tok;
  logic       tok_valid, tok_ready;
  logic [5:0] count_last;
  logic       idle_last;

  always @(posedge clk) begin
    tok        <= data;
    count_last <= count;
    idle_last  <= hold | reset;
  end

  // Bits 5:4 of the pointer lose their names in synthesis and are not driven
  // here, so only bits 3:0 are compared. A push moves them by one.
  assign tok_valid = !idle_last && !reset && count[3:0] == count_last[3:0] + 4'd1;
  assign tok_ready = 1'b1;
endmodule

module netlist_force_target;
  netlist_core_target u_core ();
endmodule

// The list FIFO's read side stays idle, so a plan reset on the wires never
// fires on the netlist.
module netlist_core_target;
  import fyne_pkg::list_record_t;

  logic         clk;
  logic         list_out_valid, list_out_take;
  list_record_t list_out;

  assign clk            = 1'b0;
  assign list_out_valid = 1'b0;
  assign list_out_take  = 1'b0;
  assign list_out       = '0;

  netlist_fifo_target u_pix_fifo ();
  netlist_fifo_target u_list_fifo ();
endmodule

module netlist_fifo_target;
  logic wr_full;
  assign wr_full = 1'b0;
endmodule
