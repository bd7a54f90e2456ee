// Device top level of the atom-array imager and planner.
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
  // CLOCKS AND RESETS
  logic rx_clk, pix_clk, plan_clk, tx_eclk, tx_clk, mem_clk, usb_pll_clk;
  logic rx_rst, pix_rst, plan_rst, tx_rst, mem_rst, usb_rst;
  logic rx_in_reset, link_lost;
  logic [5:0] soft_reset, domain_in_reset;
  logic [3:0] pll_locked;

  clock_reset u_clk (
    .osc_clk(osc_clk), .rx_clk(rx_clk), .usb_clk(usb_clk),
    .link_lost(link_lost), .soft_reset(soft_reset),
    .pix_clk(pix_clk), .mem_clk(mem_clk), .plan_clk(plan_clk),
    .tx_eclk(tx_eclk), .tx_clk(tx_clk), .usb_pll_clk(usb_pll_clk),
    .rx_rst(rx_rst), .pix_rst(pix_rst), .plan_rst(plan_rst),
    .tx_rst(tx_rst), .mem_rst(mem_rst), .usb_rst(usb_rst),
    .rx_in_reset(rx_in_reset), .domain_in_reset(domain_in_reset),
    .pll_locked(pll_locked)
  );

  // REGISTER BUS
  logic [4:0] dom_clk, dom_rst;
  logic [4:0] dom_reg_valid, dom_rsp_valid;
  reg_req_t [4:0] dom_reg_req;
  reg_rsp_t [4:0] dom_rsp;

  // MEM RESET COPIES
  // The mem reset arrives from the clock unit across the die. Two registers
  // on its way let the placer put the copy that feeds the mem reset tree
  // beside it. The register bus at the other edge takes a third register of
  // its own, because one copy for both was pulled to the bridge and missed
  // recovery at the mem core. The assert stays asynchronous, and the bus
  // copy is released a cycle after the core's, so the bus never reaches a
  // mem port that is still in reset.
  logic [2:0] mem_rst_stage;
  logic       mem_rst_local, mem_rst_bus;

  always_ff @(posedge mem_clk or posedge mem_rst)
    if (mem_rst) mem_rst_stage <= 3'b111;
    else mem_rst_stage <= {mem_rst_stage[1:0], 1'b0};

  assign mem_rst_local = mem_rst_stage[1];
  assign mem_rst_bus   = mem_rst_stage[2];

  assign dom_clk = {mem_clk, tx_clk, plan_clk, pix_clk, rx_clk};
  assign dom_rst = {mem_rst_bus, tx_rst, plan_rst, pix_rst, rx_rst};

  // SENSOR LINK
  logic [7:0] stripe_valid, stripe_ready;
  pix_word_t [7:0] stripe_word;

  rx_top u_rx (
    .sensor_clk(sensor_clk), .sensor_data(sensor_data),
    .rx_clk(rx_clk), .rx_rst(rx_rst),
    .pix_clk(pix_clk), .pix_rst(pix_rst),
    .stripe_valid(stripe_valid), .stripe_ready(stripe_ready), .stripe_word(stripe_word),
    .link_lost(link_lost),
    .reg_valid(dom_reg_valid[0]), .reg_req(dom_reg_req[0]),
    .rsp_valid(dom_rsp_valid[0]), .rsp(dom_rsp[0])
  );

  // DETECTOR
  logic        tok_valid, tok_ready, tables_granted;
  occ_token_t  tok;
  logic [15:0] lists_done_pix;
  logic        plan_reset_pix, old_lists_due_pix;

  logic        pix_rec_valid, pix_rec_ready;
  pix_record_t pix_rec_entry;
  logic                      result_valid, drift_valid, site_valid;
  logic signed [DRIFT_W-1:0] drift_x, drift_y;
  logic [HIST_COUNT_W-1:0]   hist_count;
  partial_t                  site_sum;

  pix_top u_pix (
    .clk(pix_clk), .rst(pix_rst),
    .stripe_valid(stripe_valid), .stripe_ready(stripe_ready), .stripe_word(stripe_word),
    .link_lost(link_lost), .rx_in_reset(rx_in_reset),
    .tok_valid(tok_valid), .tok_ready(tok_ready), .tok(tok),
    .lists_done(lists_done_pix), .plan_reset(plan_reset_pix), .old_lists_due(old_lists_due_pix),
    .tables_granted(tables_granted),
    .reg_valid(dom_reg_valid[1]), .reg_req(dom_reg_req[1]),
    .rsp_valid(dom_rsp_valid[1]), .rsp(dom_rsp[1]),
    .result_valid(result_valid), .drift_x(drift_x), .drift_y(drift_y),
    .drift_valid(drift_valid), .hist_count(hist_count),
    .site_valid(site_valid), .site_sum(site_sum),
    .rec_valid(pix_rec_valid), .rec_ready(pix_rec_ready), .rec_entry(pix_rec_entry)
  );

  // The results leave through the record stream. These ports serve the
  // unit testbench only.
  logic unused_pix_results;
  assign unused_pix_results = ^{result_valid, drift_x, drift_y, drift_valid, hist_count,
                                site_valid, site_sum};

  // OCCUPANCY CROSSING
  logic       plan_tok_valid, plan_tok_ready, plan_up_reset;
  occ_token_t plan_tok;

  async_fifo #(.WIDTH($bits(occ_token_t)), .DEPTH_LOG2(5)) u_occ_fifo (
    .wr_clk(pix_clk), .wr_rst(pix_rst),
    .wr_valid(tok_valid), .wr_ready(tok_ready), .wr_data(tok),
    .rd_clk(plan_clk), .rd_rst(plan_rst),
    .rd_valid(plan_tok_valid), .rd_ready(plan_tok_ready), .rd_data(plan_tok),
    .wr_peer_reset(plan_reset_pix), .rd_peer_reset(plan_up_reset)
  );

  // PLANNER
  logic        desc_valid, desc_ready, word_valid, word_ready, plan_reset_tx;
  list_desc_t  desc;
  logic [31:0] word;
  logic [15:0] lists_done_plan;
  logic        old_lists_due_plan;
  logic         list_rec_valid, list_rec_ready;
  list_record_t list_rec_entry;

  plan_top u_plan (
    .clk(plan_clk), .rst(plan_rst),
    .tok_valid(plan_tok_valid), .tok_ready(plan_tok_ready), .tok(plan_tok),
    .up_reset(plan_up_reset),
    .tx_clk(tx_clk), .tx_rst(tx_rst),
    .desc_valid(desc_valid), .desc_ready(desc_ready), .desc(desc),
    .word_valid(word_valid), .word_ready(word_ready), .word(word),
    .plan_reset_tx(plan_reset_tx),
    .lists_done(lists_done_plan), .old_lists_due(old_lists_due_plan),
    .rec_valid(list_rec_valid), .rec_ready(list_rec_ready), .rec_entry(list_rec_entry),
    .reg_valid(dom_reg_valid[2]), .reg_req(dom_reg_req[2]),
    .rsp_valid(dom_rsp_valid[2]), .rsp(dom_rsp[2])
  );

  // LISTS DONE CROSSING
  // The count steps by one, so it crosses in gray code. A plan reset clears it
  // in one step, so the pix copy is frozen while the crossing's write side
  // sees plan in reset, the same flag that holds the pix token stream and
  // the grant's count of end tokens. The gray path has two more stages than
  // that flag, so the freeze always starts before the cleared count arrives.
  // A pix reset clears the count while pix itself is in reset.
  logic [15:0] lists_done_gray, lists_done_gray_sync, lists_done_gray_late, lists_done_gray_pix;

  always_ff @(posedge plan_clk or posedge plan_rst)
    if (plan_rst) lists_done_gray <= '0;
    else lists_done_gray <= lists_done_plan ^ (lists_done_plan >> 1);

  sync_bit #(.WIDTH(16)) u_lists_done_sync (
    .clk(pix_clk), .rst(pix_rst), .d(lists_done_gray), .q(lists_done_gray_sync));

  sync_bit #(.RESET_VALUE(1'b1)) u_old_lists_due (
    .clk(pix_clk), .rst(pix_rst), .d(old_lists_due_plan), .q(old_lists_due_pix));

  always_ff @(posedge pix_clk or posedge pix_rst)
    if (pix_rst) begin
      lists_done_gray_late <= '0;
      lists_done_gray_pix  <= '0;
      lists_done_pix       <= '0;
    end else begin
      lists_done_gray_late <= lists_done_gray_sync;
      lists_done_gray_pix  <= lists_done_gray_late;
      if (!plan_reset_pix)
        for (int i = 0; i < 16; i++) lists_done_pix[i] <= ^(lists_done_gray_pix >> i);
    end

  // MOVE LINK
  logic capture_sense_reversed, capture_sense_known;   // mem domain levels, DELAYF sense

  tx_top u_tx (
    .eclk(tx_eclk), .clk(tx_clk), .rst(tx_rst),
    .capture_sense_reversed(capture_sense_reversed), .capture_sense_known(capture_sense_known),
    .desc_valid(desc_valid), .desc_ready(desc_ready), .desc(desc),
    .word_valid(word_valid), .word_ready(word_ready), .word(word),
    .move_clk(move_clk), .move_data(move_data), .move_stall(move_stall),
    .plan_reset(plan_reset_tx),
    .reg_valid(dom_reg_valid[3]), .reg_req(dom_reg_req[3]),
    .rsp_valid(dom_rsp_valid[3]), .rsp(dom_rsp[3])
  );

  // USB BRIDGE
  logic        sdram_start, sdram_idle, sdram_word_valid, sdram_word_ready, sdram_word_lost;
  logic [31:0] sdram_address, sdram_word;
  logic [15:0] sdram_length;

  bridge_top u_bridge (
    .usb_clk(usb_pll_clk), .usb_rst(usb_rst),
    .usb_data(usb_data), .usb_be(usb_be),
    .usb_txe_n(usb_txe_n), .usb_rxf_n(usb_rxf_n),
    .usb_wr_n(usb_wr_n), .usb_rd_n(usb_rd_n), .usb_oe_n(usb_oe_n),
    .usb_reset_n(usb_reset_n), .usb_wakeup_n(usb_wakeup_n),
    .dom_clk(dom_clk), .dom_rst(dom_rst),
    .dom_reg_valid(dom_reg_valid), .dom_reg_req(dom_reg_req),
    .dom_rsp_valid(dom_rsp_valid), .dom_rsp(dom_rsp),
    .tables_granted(tables_granted), .soft_reset(soft_reset),
    .domain_in_reset(domain_in_reset), .pll_locked(pll_locked),
    .sdram_start(sdram_start), .sdram_address(sdram_address), .sdram_length(sdram_length),
    .sdram_idle(sdram_idle), .sdram_word_valid(sdram_word_valid),
    .sdram_word_ready(sdram_word_ready), .sdram_word(sdram_word),
    .sdram_word_lost(sdram_word_lost)
  );

  // MEMORY
  // The testbench cuts the ring to two slots for its overwrite cases.
`ifdef RECORD_SLOTS_2
  localparam int SLOTS = 2;
`else
  localparam int SLOTS = RECORD_SLOTS;
`endif

  mem_top #(.SLOT_COUNT(SLOTS)) u_mem (
    .clk(mem_clk), .rst(mem_rst_local),
    .reg_valid(dom_reg_valid[4]), .reg_req(dom_reg_req[4]),
    .rsp_valid(dom_rsp_valid[4]), .rsp(dom_rsp[4]),
    .pix_clk(pix_clk), .pix_rst(pix_rst),
    .pix_valid(pix_rec_valid), .pix_ready(pix_rec_ready), .pix_entry(pix_rec_entry),
    .plan_clk(plan_clk), .plan_rst(plan_rst),
    .list_valid(list_rec_valid), .list_ready(list_rec_ready), .list_entry(list_rec_entry),
    .usb_clk(usb_pll_clk), .usb_rst(usb_rst),
    .host_start(sdram_start), .host_address(sdram_address), .host_length(sdram_length),
    .host_idle(sdram_idle), .host_word_valid(sdram_word_valid),
    .host_word_ready(sdram_word_ready), .host_word(sdram_word),
    .host_word_lost(sdram_word_lost),
    .capture_sense_reversed(capture_sense_reversed), .capture_sense_known(capture_sense_known),
    .sdram_clk(sdram_clk), .sdram_a(sdram_a), .sdram_ba(sdram_ba),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_dq(sdram_dq)
  );
endmodule
