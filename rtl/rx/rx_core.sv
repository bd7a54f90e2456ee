// Receiver fabric logic behind the input gearboxes, rx and pix domains.
module rx_core import fyne_pkg::*; #(
  parameter int FIFO_DEPTH_LOG2 = 5
) (
  input  logic                   rx_clk,
  input  logic                   rx_rst,
  input  logic [PAIRS-1:0][3:0]  rx_bits,          // bit 3 received first
  output logic [PAIRS-1:0]       delay_loadn,
  output logic [PAIRS-1:0]       delay_move,
  output logic [PAIRS-1:0]       delay_direction,
  input  logic [PAIRS-1:0]       delay_flag,       // CFLAG

  input  logic                   pix_clk,
  input  logic                   pix_rst,
  output logic [STRIPES-1:0]     stripe_valid,
  input  logic [STRIPES-1:0]     stripe_ready,
  output pix_word_t [STRIPES-1:0] stripe_word,
  output logic                   link_lost,

  input  logic                   reg_valid,
  input  reg_req_t               reg_req,
  output logic                   rsp_valid,
  output reg_rsp_t               rsp
);
  // RESET TREES
  // Every group takes its reset from its own register, which is placed next
  // to the group. The registers form a chain, one per group, because
  // synthesis merges parallel copies of a register whatever their attributes.
  // Group 0 of the rx tree holds the line controller and the counters, group
  // k + 1 stripe k. A group leaves reset one cycle after the one before it.
  // The pix root has four stages, because the pix domain reset is made in
  // the clock unit, which can be placed across the die from the receiver
  // (9.7 ns of route in one hop on a routed seed), and a chain of single
  // loads lets the placer spread the distance over the stages.
  localparam int RX_GROUPS = STRIPES + 1;

  /* verilator lint_off PROCASSINIT */
  logic [1:0]           rx_reset_root = '1;
  logic [RX_GROUPS-1:0] rx_reset = '1;
  logic [3:0]           pix_reset_root = '1;
  logic [STRIPES-1:0]   pix_reset = '1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rx_clk) begin
    rx_reset_root <= {rx_reset_root[0], rx_rst};
    rx_reset      <= {rx_reset[RX_GROUPS-2:0], rx_reset_root[1]};
  end

  always_ff @(posedge pix_clk) begin
    pix_reset_root <= {pix_reset_root[2:0], pix_rst};
    pix_reset      <= {pix_reset[STRIPES-2:0], pix_reset_root[3]};
  end

  // The stripe writer and the write side of its FIFO take a register of
  // their own behind their group's, because the group's register sits with
  // the pair logic at the pins and the FIFO can be placed far from it. They
  // enter and leave reset a cycle after the pairs, which send no word in
  // their first cycles out of reset. In synthesis each copy takes its input
  // through a LUT, so yosys does not merge it with the next group's register.
  /* verilator lint_off PROCASSINIT */
  logic [STRIPES-1:0] stripe_reset = '1;
  /* verilator lint_on PROCASSINIT */
  logic [STRIPES-1:0] stripe_reset_feed;

  for (genvar k = 0; k < STRIPES; k++) begin : g_stripe_reset
`ifdef SYNTHESIS
    LUT4 #(.INIT(16'hAAAA)) u_feed (.A(rx_reset[k + 1]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(stripe_reset_feed[k]));
`else
    assign stripe_reset_feed[k] = rx_reset[k + 1];
`endif
  end

  always_ff @(posedge rx_clk)
    stripe_reset <= stripe_reset_feed;

  // LANDING
  // Every gearbox output passes one flip-flop before any other logic, so the
  // route from the input cell ends in a register. The stripe writer that
  // joins the two pairs of a stripe can pull an aligner 30 rows from its pin,
  // and the bit slip then put three LUTs behind that route. The only LUT in
  // front of the register selects the bit order, from the pair's own copy.
  // The trainer takes this register as the first stage of its edge check, so
  // its lag behind a tap step is unchanged, and the aligner runs a cycle
  // later.
  logic [PAIRS-1:0][3:0] landed;
  logic [PAIRS-1:0]      bit_reversed;

  always_ff @(posedge rx_clk)
    for (int p = 0; p < PAIRS; p++)
      landed[p] <= bit_reversed[p] ? {<<{rx_bits[p]}} : rx_bits[p];

  // PAIRS
  logic [PAIRS-1:0][7:0]  setting_data;
  logic [PAIRS-1:0][6:0]  delay_taps;
  logic [PAIRS-1:0]       setting_write, delay_hold, eye_found, training, frame_end, train_start;
  logic [PAIRS-1:0]       locked, symbol_valid, framing_error, crc_error;
  logic [PAIRS-1:0][11:0] symbol;
  logic [PAIRS-1:0][3:0]  symbol_code;
  logic [PAIRS-1:0]       after_gap, header_valid, drop, overflow;
  logic [PAIRS-1:0][23:0] header;
  logic [PAIRS-1:0]       pixel_valid, line_done, line_good, line_failed;
  logic [PAIRS-1:0][11:0] pixel;
  logic [STRIPES-1:0]     accepting, flush, discard;
  logic [STRIPES-1:0]     start;
  logic                   header_mismatch;
  logic [23:0]            line_header;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PAIRS:0][22:0]   calibration;      // the chain ends at the last pair
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PAIRS-1:0]       order_flip, order_keep, probe_done, probe_flag, width_done;
  logic [PAIRS-1:0][6:0]  eye_width, eye_open;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    // The bit order is checked in one pair of each group of four.
    rx_train #(
      .ORDER_CHECK (p % 4 == 0)
    ) u_train (
      .clk             (rx_clk),
      .rst             (rx_reset[p/2 + 1]),
      .nibble          (landed[p]),
      .locked          (locked[p]),
      .frame_end       (frame_end[p]),
      .train_start     (train_start[p]),
      .setting_write   (setting_write[p]),
      .setting_data    (setting_data[p]),
      .delay_flag      (delay_flag[p]),
      .calibration_in  (calibration[p]),
      .calibration_out (calibration[p + 1]),
      .loadn           (delay_loadn[p]),
      .move            (delay_move[p]),
      .direction       (delay_direction[p]),
      .taps            (delay_taps[p]),
      .found           (eye_found[p]),
      .held            (delay_hold[p]),
      .training        (training[p]),
      .reversed        (bit_reversed[p]),
      .order_flip      (order_flip[p]),
      .order_keep      (order_keep[p]),
      .probe_done      (probe_done[p]),
      .probe_flag      (probe_flag[p]),
      .width_done      (width_done[p]),
      .eye_width       (eye_width[p]),
      .eye_open        (eye_open[p])
    );

    rx_align u_align (
      .clk          (rx_clk),
      .rst          (rx_reset[p/2 + 1]),
      .nibble       (landed[p]),
      .unlock       (framing_error[p]),
      .hold         (training[p]),
      .locked       (locked[p]),
      .symbol_valid (symbol_valid[p]),
      .symbol       (symbol[p]),
      .symbol_code  (symbol_code[p])
    );

    rx_packet u_packet (
      .clk           (rx_clk),
      .rst           (rx_reset[p/2 + 1]),
      .aligner_locked(locked[p]),
      .aligner_valid (symbol_valid[p]),
      .aligner_symbol(symbol[p]),
      .aligner_code  (symbol_code[p]),
      .accepting     (accepting[p/2]),
      .drop          (drop[p]),
      .framing_error (framing_error[p]),
      .crc_error     (crc_error[p]),
      .after_gap     (after_gap[p]),
      .header_valid  (header_valid[p]),
      .header        (header[p]),
      .pixel_valid   (pixel_valid[p]),
      .pixel         (pixel[p]),
      .line_done     (line_done[p]),
      .line_good     (line_good[p]),
      .line_failed   (line_failed[p]),
      .frame_end     (frame_end[p]),
      .train_start   (train_start[p])
    );

    assign drop[p] = flush[p/2] || overflow[p] || discard[p/2];
  end

  // LINE ADMISSION
  logic [STRIPES-1:0] fifo_valid, fifo_ready, fifo_peer_reset;
  logic [STRIPES-1:0] stripe_locked, stripe_free, stripe_fault, stripe_after_gap;
  pix_word_t [STRIPES-1:0] fifo_word;

  rx_line_control u_control (
    .clk              (rx_clk),
    .rst              (rx_reset[0]),
    .stripe_locked    (stripe_locked),
    .stripe_free      (stripe_free),
    .stripe_fault     (stripe_fault),
    .stripe_after_gap (stripe_after_gap),
    .header_valid     (header_valid),
    .header           (header),
    .accepting        (accepting),
    .flush            (flush),
    .start            (start),
    .line_header      (line_header),
    .header_mismatch  (header_mismatch)
  );

  // STRIPES
  logic [STRIPES-1:0] pix_valid, pix_ready, pix_peer_reset;
  pix_word_t [STRIPES-1:0] pix_word;

  for (genvar k = 0; k < STRIPES; k++) begin : g_stripe
    rx_stripe_writer u_writer (
      .clk              (rx_clk),
      .rst              (stripe_reset[k]),
      .flush            (flush[k]),
      .reader_reset     (fifo_peer_reset[k]),
      .start            (start[k]),
      .header           (line_header),
      .pair_locked      (locked[2*k +: 2]),
      .framing_error    (framing_error[2*k +: 2]),
      .after_gap        (after_gap[2*k +: 2]),
      .header_valid     (header_valid[2*k +: 2]),
      .stripe_locked    (stripe_locked[k]),
      .stripe_free      (stripe_free[k]),
      .stripe_fault     (stripe_fault[k]),
      .stripe_after_gap (stripe_after_gap[k]),
      .pixel_valid      (pixel_valid[2*k +: 2]),
      .pixel            (pixel[2*k +: 2]),
      .line_done        (line_done[2*k +: 2]),
      .line_good        (line_good[2*k +: 2]),
      .line_failed      (line_failed[2*k +: 2]),
      .overflow         (overflow[2*k +: 2]),
      .discard          (discard[k]),
      .fifo_valid       (fifo_valid[k]),
      .fifo_ready       (fifo_ready[k]),
      .fifo_word        (fifo_word[k])
    );

    async_fifo #(
      .WIDTH      ($bits(pix_word_t)),
      .DEPTH_LOG2 (FIFO_DEPTH_LOG2)
    ) u_fifo (
      .wr_clk        (rx_clk),
      .wr_rst        (stripe_reset[k]),
      .wr_valid      (fifo_valid[k]),
      .wr_ready      (fifo_ready[k]),
      .wr_data       (fifo_word[k]),
      .rd_clk        (pix_clk),
      .rd_rst        (pix_reset[k]),
      .rd_valid      (pix_valid[k]),
      .rd_ready      (pix_ready[k]),
      .rd_data       (pix_word[k]),
      .wr_peer_reset (fifo_peer_reset[k]),
      .rd_peer_reset (pix_peer_reset[k])
    );

    rx_pix_guard u_guard (
      .clk          (pix_clk),
      .rst          (pix_reset[k]),
      .peer_reset   (pix_peer_reset[k]),
      .link_lost    (link_lost),
      .fifo_valid   (pix_valid[k]),
      .fifo_ready   (pix_ready[k]),
      .fifo_word    (pix_word[k]),
      .stripe_valid (stripe_valid[k]),
      .stripe_ready (stripe_ready[k]),
      .stripe_word  (stripe_word[k])
    );
  end

  // CLOCK WATCH
  // Its reset comes from the pix reset tree like every other pix register of
  // the receiver, not from the clock unit's register across the die.
  rx_clock_watch u_watch (
    .rx_clk    (rx_clk),
    .pix_clk   (pix_clk),
    .pix_rst   (pix_reset[0]),
    .link_lost (link_lost)
  );

  // REGISTERS
  rx_registers u_registers (
    .clk             (rx_clk),
    .rst             (rx_reset[0]),
    .domain_reset    (rx_rst),
    .reg_valid       (reg_valid),
    .reg_req         (reg_req),
    .rsp_valid       (rsp_valid),
    .rsp             (rsp),
    .setting_write   (setting_write),
    .setting_data    (setting_data),
    .delay_taps      (delay_taps),
    .delay_hold      (delay_hold),
    .eye_found       (eye_found),
    .eye_width       (eye_width),
    .eye_open        (eye_open),
    .locked          (locked),
    .crc_error       (crc_error),
    .framing_error   (framing_error),
    .header_mismatch (header_mismatch),
    .order_flip      (order_flip),
    .order_keep      (order_keep),
    .probe_done      (probe_done),
    .probe_flag      (probe_flag),
    .width_done      (width_done),
    .calibration     (calibration[0])
  );
endmodule
