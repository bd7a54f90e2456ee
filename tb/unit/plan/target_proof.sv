// Proof harness for the scheduler's target check against its full-width form.
module target_proof import fyne_pkg::*; (
  input  logic         clk,
  input  logic         rst,
  input  logic         tok_valid,
  input  occ_token_t   tok,
  input  logic         up_reset,
  input  logic         tx_clk,
  input  logic         tx_rst,
  input  logic         desc_ready,
  input  logic         word_ready,
  input  logic         rec_ready,
  input  logic         reg_valid,
  input  reg_req_t     reg_req,
  output logic         flags_match,
  output logic         check_match
);
  // verilator lint_off PINCONNECTEMPTY
  plan_top u_plan (
    .clk, .rst, .tok_valid, .tok_ready(), .tok, .up_reset,
    .tx_clk, .tx_rst, .desc_valid(), .desc_ready, .desc(), .word_valid(), .word_ready, .word(),
    .plan_reset_tx(), .lists_done(), .rec_valid(), .rec_ready, .rec_entry(), .reg_valid, .reg_req, .rsp_valid(), .rsp()
  );
  // verilator lint_on PINCONNECTEMPTY

  // RANGE FLAGS
  assign flags_match = u_plan.row0_in_range == (u_plan.target_row0 <= 32'(GRID))
                    && u_plan.col0_in_range == (u_plan.target_col0 <= 32'(GRID))
                    && u_plan.rows_in_range == (u_plan.target_rows >= 32'd1
                                                && u_plan.target_rows <= 32'(TARGET_MAX))
                    && u_plan.cols_in_range == (u_plan.target_cols >= 32'd1
                                                && u_plan.target_cols <= 32'(TARGET_MAX));

  // FULL-WIDTH CHECK
  // Neither check register has a start value, so they are compared from the
  // second cycle on.
  // verilator lint_off PROCASSINIT
  logic started = 1'b0;
  // verilator lint_on PROCASSINIT
  logic reference_legal;

  always_ff @(posedge clk) started <= 1'b1;

  always_ff @(posedge clk)
    reference_legal <= u_plan.target_rows >= 32'd1 && u_plan.target_rows <= 32'(TARGET_MAX)
                    && u_plan.target_cols >= 32'd1 && u_plan.target_cols <= 32'(TARGET_MAX)
                    && u_plan.target_row0 <= 32'(GRID) && u_plan.target_col0 <= 32'(GRID)
                    && u_plan.target_row0 + u_plan.target_rows <= 32'(GRID)
                    && u_plan.target_col0 + u_plan.target_cols <= 32'(GRID);

  assign check_match = !started || u_plan.u_sched.target_legal == reference_legal;
endmodule
