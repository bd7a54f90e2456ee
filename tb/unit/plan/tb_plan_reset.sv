// Four-state check of the planner's control outputs after reset.
`timescale 1ns / 1ps

module tb_plan_reset;
  import fyne_pkg::*;

  logic clk = 1'b0;
  logic tx_clk = 1'b0;
  logic rst = 1'b1;
  logic tx_rst = 1'b1;

  always #5.555 clk = !clk;
  always #3.333 tx_clk = !tx_clk;

  logic        tok_ready, desc_valid, word_valid, plan_reset_tx, rec_valid, rsp_valid;
  list_desc_t  desc;
  logic [31:0] word;
  list_record_t rec_entry;
  logic [15:0] lists_done;
  reg_rsp_t    rsp;
  int          errors = 0;

  plan_top dut (
    .clk, .rst, .tok_valid(1'b0), .tok_ready, .tok('0), .up_reset(1'b0),
    .tx_clk, .tx_rst, .desc_valid, .desc_ready(1'b1), .desc, .word_valid, .word_ready(1'b1), .word,
    .plan_reset_tx, .lists_done, .rec_valid, .rec_ready(1'b1), .rec_entry, .reg_valid(1'b0), .reg_req('0), .rsp_valid, .rsp
  );

  task automatic check(string when);
    if ($isunknown({tok_ready, desc_valid, word_valid, plan_reset_tx, rec_valid, rsp_valid, lists_done})) begin
      $display("%s: unknown control output tok_ready %b desc_valid %b word_valid %b plan_reset_tx %b rec_valid %b rsp_valid %b lists_done %h",
               when, tok_ready, desc_valid, word_valid, plan_reset_tx, rec_valid, rsp_valid, lists_done);
      errors++;
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    check("in reset");
    rst = 1'b0;
    tx_rst = 1'b0;
    repeat (200) begin
      @(negedge clk);
      check("after reset");
    end
    if (errors != 0) $fatal(1, "four-state check FAILED");
    $display("four-state check PASSED");
    $finish;
  end
endmodule
