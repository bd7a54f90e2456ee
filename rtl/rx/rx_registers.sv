// Receiver registers: tap access, calibration, lock and error counters.
module rx_registers import fyne_pkg::*; (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  domain_reset,    // rx_rst as it arrives, not delayed by the reset tree
  input  logic                  reg_valid,
  input  reg_req_t              reg_req,
  output logic                  rsp_valid,
  output reg_rsp_t              rsp,

  output logic [PAIRS-1:0]      setting_write,
  output logic [PAIRS-1:0][7:0] setting_data,    // {hold, tap}
  input  logic [PAIRS-1:0][6:0] delay_taps,
  input  logic [PAIRS-1:0]      delay_hold,
  input  logic [PAIRS-1:0]      eye_found,
  input  logic [PAIRS-1:0][6:0] eye_width,
  input  logic [PAIRS-1:0][6:0] eye_open,
  input  logic [PAIRS-1:0]      locked,
  input  logic [PAIRS-1:0]      crc_error,
  input  logic [PAIRS-1:0]      framing_error,
  input  logic                  header_mismatch,

  input  logic [PAIRS-1:0]      order_flip,
  input  logic [PAIRS-1:0]      order_keep,
  input  logic [PAIRS-1:0]      probe_done,
  input  logic [PAIRS-1:0]      probe_flag,
  input  logic [PAIRS-1:0]      width_done,
  /* verilator lint_off PROCASSINIT */
  output logic [22:0]           calibration = {1'b0, 8'd71, 8'd63, 6'b010000}   // to the first pair of the chain
  /* verilator lint_on PROCASSINIT */
);
  localparam logic [19:0] ADDR_LOCK           = 20'h00010;
  localparam logic [19:0] ADDR_CRC_ERRORS     = 20'h00011;
  localparam logic [19:0] ADDR_FRAMING_ERRORS = 20'h00012;
  localparam logic [19:0] ADDR_BIT_ORDER      = 20'h00013;
  localparam logic [19:0] ADDR_DELAY_SENSE    = 20'h00014;
  localparam logic [19:0] ADDR_BIT_WIDTH      = 20'h00015;
  localparam logic [19:0] ADDR_ERROR_PAIRS    = 20'h00016;
  localparam logic [19:0] ADDR_EYE            = 20'h00020;

  localparam logic [6:0] HOST_WIDTH     = 7'd67;    // 25 ps taps
  localparam logic [7:0] WIDTH_LOWEST   = 8'd40;
  localparam logic [7:0] WIDTH_HIGHEST  = 8'd100;
  localparam logic [6:0] LOAD_WIDTH_MAX = 7'd70;    // widest bit whose walk from tap 0 fits the window

  // ERROR COUNTERS
  // The events are registered, counted by groups of four pairs, summed and
  // added in four stages, because sixteen pairs can report in the same cycle.
  localparam int QUARTERS = PAIRS / 4;

  logic [PAIRS-1:0]          crc_seen, framing_seen;
  logic [1:0]                mismatch_seen;
  logic [QUARTERS-1:0][2:0]  crc_quarter, framing_quarter;
  logic [4:0]                crc_events, framing_events;
  logic [15:0]               crc_errors, framing_errors;

  function automatic logic [2:0] count_four(logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  function automatic logic [4:0] sum_quarters(logic [QUARTERS-1:0][2:0] quarter);
    logic [4:0] sum = '0;
    for (int q = 0; q < QUARTERS; q++) sum = sum + 5'(quarter[q]);
    return sum;
  endfunction

  function automatic logic [15:0] saturating_add(logic [15:0] count, logic [4:0] events);
    logic [16:0] sum = {1'b0, count} + 17'(events);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      crc_seen        <= '0;
      framing_seen    <= '0;
      mismatch_seen   <= '0;
      crc_quarter     <= '0;
      framing_quarter <= '0;
      crc_events      <= '0;
      framing_events  <= '0;
      crc_errors      <= '0;
      framing_errors  <= '0;
    end else begin
      crc_seen      <= crc_error;
      framing_seen  <= framing_error;
      mismatch_seen <= {mismatch_seen[0], header_mismatch};
      for (int q = 0; q < QUARTERS; q++) begin
        crc_quarter[q]     <= count_four(crc_seen[4*q +: 4]);
        framing_quarter[q] <= count_four(framing_seen[4*q +: 4]);
      end
      crc_events     <= sum_quarters(crc_quarter);
      framing_events <= sum_quarters(framing_quarter) + 5'(mismatch_seen[1]);
      crc_errors     <= saturating_add(crc_errors, crc_events);
      framing_errors <= saturating_add(framing_errors, framing_events);
    end

  // REQUEST
  // The request passes four registers on its way in, because the register
  // bus and the pairs sit on opposite sides of the device. The first lands
  // the request as it comes, with rx_rst beside it, and the flow places it
  // in the middle columns (syn/place_rules.py), so the route across the
  // device is cut in two and neither half carries logic. The second decodes
  // the pair index one-hot, the third forms the strobe of each pair in one
  // LUT, and the fourth is a plain copy, so the long route to the pairs
  // along the left edge carries no logic. The request is gated with rx_rst
  // itself rather than the group reset, so a request in the first cycle
  // after rx_rst falls is still taken. Only the landed copy of rx_rst gates
  // it, because rx_rst comes from the clock unit across the die. A request
  // taken just before a reset may then still reach its pair, which the
  // register bus answers with bit 1.
  //
  // The valid flags and strobes start clear at configuration, because rx_clk
  // may run before rx_rst is first asserted and a stray write would change a
  // setting that no reset restores.
  /* verilator lint_off PROCASSINIT */
  logic             landed_valid = 1'b0;
  logic             incoming_valid = 1'b0;
  logic             relay_valid = 1'b0;
  logic             request_valid = 1'b0;
  logic             order_write = 1'b0;
  logic             sense_write = 1'b0;
  logic             width_write = 1'b0;
  logic             again_write = 1'b0;
  logic [PAIRS-1:0] relay_write_pair = '0;
  logic [PAIRS-1:0] relay_read_pair = '0;
  logic [PAIRS-1:0] relay_eye_pair = '0;
  logic [PAIRS-1:0] request_write_pair = '0;
  logic [PAIRS-1:0] request_read_pair = '0;
  logic [PAIRS-1:0] request_eye_pair = '0;
  /* verilator lint_on PROCASSINIT */
  logic             landed_write, landed_reset;
  logic [19:0]      landed_offset;
  logic [9:0]       landed_data;
  logic             incoming_write, incoming_delay, incoming_eye, incoming_status, incoming_odd;
  logic [2:0]       incoming_index;
  logic [PAIRS-1:0] incoming_pair;          // pair index, one-hot
  logic [8:0]       incoming_data;         // {wdata[9:8], wdata[6:0]}
  logic             incoming_settable, incoming_error;
  logic             relay_write, relay_delay, relay_eye, relay_status, relay_error;
  logic [2:0]       relay_index;
  logic [8:0]       relay_data;
  logic             relay_taken;
  logic             request_write, request_delay, request_eye, request_status, request_error;
  logic [2:0]       request_index;
  logic [7:0]       request_data;
  logic             fetch_issue;
  logic [PAIRS-1:0] fetch_pair;

  // A write to a read-only or unknown register, or a width outside 40 to
  // 100, is refused and has no effect. The refusal is decided before the
  // relay register and the writes of the figures before the request
  // register, so each figure's enable is a register of its own.
  assign incoming_settable = incoming_index == ADDR_BIT_ORDER[2:0] || incoming_index == ADDR_DELAY_SENSE[2:0]
                             || (incoming_index == ADDR_BIT_WIDTH[2:0] && !incoming_odd);
  assign incoming_error    = incoming_eye ? incoming_write
                           : !incoming_delay && (!incoming_status || (incoming_write && !incoming_settable));
  assign relay_taken       = relay_valid && relay_write && relay_status && !relay_error;

  always_ff @(posedge clk) begin
    landed_valid  <= reg_valid;
    landed_reset  <= domain_reset;
    landed_write  <= reg_req.write;
    landed_offset <= reg_req.addr[19:0];
    landed_data   <= reg_req.wdata[9:0];

    incoming_valid  <= landed_valid && !landed_reset;
    incoming_write  <= landed_write;
    incoming_delay  <= landed_offset[19:4] == '0;
    incoming_eye    <= landed_offset[19:4] == ADDR_EYE[19:4];
    incoming_status <= landed_offset[19:3] == ADDR_LOCK[19:3] && landed_offset[2:0] != 3'd7;
    incoming_odd    <= landed_data[7:0] < WIDTH_LOWEST || landed_data[7:0] > WIDTH_HIGHEST;
    incoming_index  <= landed_offset[2:0];
    incoming_pair   <= PAIRS'(1) << landed_offset[3:0];
    incoming_data   <= {landed_data[9:8], landed_data[6:0]};

    relay_valid  <= incoming_valid;
    relay_write  <= incoming_write;
    relay_delay  <= incoming_delay;
    relay_eye    <= incoming_eye;
    relay_status <= incoming_status;
    relay_error  <= incoming_error;
    relay_index  <= incoming_index;
    relay_data   <= incoming_data;
    for (int p = 0; p < PAIRS; p++) begin
      relay_write_pair[p] <= incoming_valid && incoming_delay && incoming_write && incoming_pair[p];
      relay_read_pair[p]  <= incoming_valid && incoming_delay && !incoming_write && incoming_pair[p];
      relay_eye_pair[p]   <= incoming_valid && incoming_eye && !incoming_write && incoming_pair[p];
    end

    request_valid      <= relay_valid;
    request_write      <= relay_write;
    request_delay      <= relay_delay;
    request_eye        <= relay_eye;
    request_status     <= relay_status;
    request_error      <= relay_error;
    request_index      <= relay_index;
    request_data       <= relay_data[7:0];
    request_write_pair <= relay_write_pair;
    request_read_pair  <= relay_read_pair;
    request_eye_pair   <= relay_eye_pair | (fetch_issue ? fetch_pair : '0);

    order_write <= relay_taken && relay_index == ADDR_BIT_ORDER[2:0];
    sense_write <= relay_taken && relay_index == ADDR_DELAY_SENSE[2:0];
    width_write <= relay_taken && relay_index == ADDR_BIT_WIDTH[2:0];
    again_write <= relay_taken && relay_index == ADDR_BIT_WIDTH[2:0] && relay_data[8];
  end

  // PAIR STAGES
  // One register stage per pair each way, so no net of the register file
  // reaches all sixteen trainers in one cycle. Write data passes one more
  // register per group of four pairs on its way to the left edge, where the
  // pairs are spread over about 60 rows. A write reaches its trainer three
  // cycles after the request register and a read samples the trainer one
  // cycle after it. The bridge issues the next access only after the answer,
  // so a read that follows a write sees the written value.
  localparam int GROUPS = PAIRS / 4;

  /* verilator lint_off PROCASSINIT */
  logic [PAIRS-1:0]       pair_read = '0;
  logic [PAIRS-1:0]       pair_eye_read = '0;
  logic [PAIRS-1:0]       transit_write = '0;
  /* verilator lint_on PROCASSINIT */
  logic [GROUPS-1:0][7:0] transit_data;
  logic [PAIRS-1:0][9:0]  pair_answer;   // {found, hold, 0, tap}, zero unless read
  logic [PAIRS-1:0][13:0] eye_answer;    // {open, width}, zero unless read

  // Each group's copy loads only for its own pairs, so synthesis keeps four.
  always_ff @(posedge clk) begin
    transit_write <= request_write_pair;
    for (int g = 0; g < GROUPS; g++)
      if (|request_write_pair[4 * g +: 4]) transit_data[g] <= request_data[7:0];
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    /* verilator lint_off PROCASSINIT */
    logic write_strobe = 1'b0;
    /* verilator lint_on PROCASSINIT */
    logic [7:0] write_data;

    // The data register loads only for its own pair. With a common enable
    // synthesis would merge the sixteen copies into one.
    always_ff @(posedge clk) begin
      if (transit_write[p]) write_data <= transit_data[p / 4];
      write_strobe     <= transit_write[p];
      pair_read[p]     <= request_read_pair[p];
      pair_eye_read[p] <= request_eye_pair[p];
      pair_answer[p]   <= pair_read[p] ? {eye_found[p], delay_hold[p], 1'b0, delay_taps[p]} : 10'd0;
      eye_answer[p]    <= pair_eye_read[p] ? {eye_open[p], eye_width[p]} : 14'd0;
    end

    assign setting_write[p] = write_strobe;
    assign setting_data[p]  = write_data;
  end

  // CALIBRATION
  // Bit order, DELAYF sense and width have no reset, so a lost clock does
  // not send the pairs back to searching. The first pair to report decides
  // each figure. Where pairs report in the same cycle, a reversed order or
  // sense wins, and the lowest pair gives the width.
  /* verilator lint_off PROCASSINIT */
  logic       order_reversed = 1'b0;
  logic       order_found = 1'b0;
  logic       order_forced = 1'b0;
  logic       sense_reversed = 1'b0;
  logic       sense_found = 1'b0;
  logic       sense_forced = 1'b0;
  logic [6:0] host_width = HOST_WIDTH;
  logic       width_forced = 1'b0;
  logic       width_measured = 1'b0;
  logic [6:0] measured_width = '0;
  logic [3:0] measured_pair = '0;
  logic       measure_again = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [PAIRS-1:0] flip_seen, keep_seen, probe_seen, flag_seen, width_seen;
  logic             order_event, order_flip_any, sense_event, sense_flag_any;

  // The landing registers sit by their pairs, so the reductions over all
  // sixteen are registered once more before they reach the figures.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      flip_seen      <= '0;
      keep_seen      <= '0;
      probe_seen     <= '0;
      flag_seen      <= '0;
      width_seen     <= '0;
      order_event    <= 1'b0;
      order_flip_any <= 1'b0;
      sense_event    <= 1'b0;
      sense_flag_any <= 1'b0;
    end else begin
      flip_seen      <= order_flip;
      keep_seen      <= order_keep;
      probe_seen     <= probe_done;
      flag_seen      <= probe_done & probe_flag;
      width_seen     <= width_done;
      order_event    <= |(flip_seen | keep_seen);
      order_flip_any <= |flip_seen;
      sense_event    <= |probe_seen;
      sense_flag_any <= |flag_seen;
    end

  // order_open and sense_open are kept equal to !(found || forced) by
  // registers of their own, so the decision of each figure does not go
  // through the OR that also feeds the calibration word. That OR is placed
  // by the first pair of the chain, and with the figure's register by the
  // status logic the loop crossed the device twice (run D2: 2.93 ns of
  // routing each way).
  /* verilator lint_off PROCASSINIT */
  logic order_open = 1'b1;
  logic sense_open = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (order_write) begin
      {order_forced, order_reversed} <= {request_data[2], request_data[0]};
      order_found <= 1'b0;
      order_open  <= !request_data[2];
    end else if (order_open && order_event) begin
      order_reversed <= order_reversed ^ order_flip_any;
      order_found    <= 1'b1;
      order_open     <= 1'b0;
    end

    if (sense_write) begin
      {sense_forced, sense_reversed} <= {request_data[2], request_data[0]};
      sense_found <= 1'b0;
      sense_open  <= !request_data[2];
    end else if (sense_open && sense_event) begin
      sense_reversed <= sense_reversed ^ sense_flag_any;
      sense_found    <= 1'b1;
      sense_open     <= 1'b0;
    end
  end

  // WIDTH FETCH
  // The pair that measured first is recorded, and its EYE is then read
  // through its own pair stage in a cycle that carries no host request,
  // which is simpler than gathering sixteen widths by priority.
  logic             claimed, fetch_sent;
  logic [PAIRS-1:0] claim;
  logic [3:0]       fetch_pipe;
  logic [13:0]      eye_word;

  assign fetch_issue = claimed && !fetch_sent && !relay_valid;
  assign fetch_pair  = claim;

  // The lowest reporting pair is found by groups of four pairs in two
  // register stages.
  localparam int GROUPS_OF_FOUR = PAIRS / 4;

  logic [GROUPS_OF_FOUR-1:0]      group_seen;
  logic [GROUPS_OF_FOUR-1:0][3:0] group_first;
  logic [PAIRS-1:0]               lowest;

  always_ff @(posedge clk)
    for (int g = 0; g < GROUPS_OF_FOUR; g++) begin
      group_seen[g]  <= |width_seen[4 * g +: 4];
      group_first[g] <= width_seen[4 * g +: 4] & ~{width_seen[4 * g +: 3], 1'b0}
                        & ~{width_seen[4 * g +: 2], 2'b0} & ~{width_seen[4 * g], 3'b0};
    end

  always_comb
    for (int g = 0; g < GROUPS_OF_FOUR; g++)
      lowest[4 * g +: 4] = (group_seen & GROUPS_OF_FOUR'((1 << g) - 1)) != '0 ? 4'd0 : group_first[g];

  function automatic logic [3:0] index_of(logic [PAIRS-1:0] one_hot);
    logic [3:0] index = '0;
    for (int p = 0; p < PAIRS; p++) index |= one_hot[p] ? 4'(p) : 4'd0;
    return index;
  endfunction

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      claimed    <= 1'b0;
      fetch_sent <= 1'b0;
      claim      <= '0;
      fetch_pipe <= '0;
    end else begin
      fetch_pipe <= {fetch_pipe[2:0], fetch_issue};
      if (fetch_issue) fetch_sent <= 1'b1;
      if (again_write) begin
        claimed    <= 1'b0;
        fetch_sent <= 1'b0;
        fetch_pipe <= '0;
      end else if (!claimed && !width_measured && |group_seen) begin
        claimed <= 1'b1;
        claim   <= lowest;
      end else if (fetch_pipe[3]) begin
        claimed    <= 1'b0;
        fetch_sent <= 1'b0;
      end
    end

  always_ff @(posedge clk) begin
    measure_again <= again_write;
    if (width_write) begin
      host_width   <= request_data[6:0];
      width_forced <= request_data[7];
      if (again_write) begin
        width_measured <= 1'b0;
        measured_width <= '0;
        measured_pair  <= '0;
      end
    end else if (fetch_pipe[3] && claimed && !width_measured) begin
      width_measured <= 1'b1;
      measured_width <= eye_word[6:0];
      measured_pair  <= index_of(claim);
    end
  end

  // The width in use is registered before the offsets are formed, and the
  // figures leave through one register, which feeds the chain of pairs.
  /* verilator lint_off PROCASSINIT */
  logic [6:0] width_used = HOST_WIDTH;
  logic       width_wanted = 1'b1;
  logic       again_sent = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    width_used   <= (width_forced || !width_measured) ? host_width : measured_width;
    width_wanted <= !width_measured && !width_forced;
    again_sent   <= measure_again;
    calibration  <= {again_sent, 8'(width_used) + 8'd4, 8'(width_used) - 8'd4,
                     width_used > LOAD_WIDTH_MAX, width_wanted,
                     sense_found || sense_forced, sense_reversed,
                     order_found || order_forced, order_reversed};
  end

  // ERROR PAIRS
  // A read returns the flags and clears exactly those, so an error in the
  // cycle of the read stays set for the next one.
  logic [PAIRS-1:0] error_pairs;
  logic             error_clear;

  always_ff @(posedge clk or posedge rst)
    if (rst) error_pairs <= '0;
    else     error_pairs <= (error_clear ? '0 : error_pairs) | crc_seen | framing_seen;

  // ACCESS
  // The control bits wait for the pair stages.
  typedef struct packed {
    logic       valid;
    logic       delay;
    logic       eye;
    logic       error;
    logic       clear;
    logic [2:0] index;
  } access_t;

  /* verilator lint_off PROCASSINIT */
  access_t [2:0] access = '0;
  /* verilator lint_on PROCASSINIT */
  logic [9:0]    gathered, delay_word;
  logic [13:0]   eye_gathered;
  logic [23:0]   status_word;
  logic [15:0]   lock_seen;

  always_ff @(posedge clk) begin
    access[0] <= '{valid: request_valid,
                   delay: request_delay,
                   eye:   request_eye,
                   error: request_error,
                   clear: request_valid && !request_write && request_status
                          && request_index == ADDR_ERROR_PAIRS[2:0],
                   index: request_index};
    access[2:1] <= access[1:0];
  end

  assign error_clear = access[1].clear;

  always_comb begin
    gathered     = '0;
    eye_gathered = '0;
    for (int p = 0; p < PAIRS; p++) begin
      gathered     = gathered | pair_answer[p];
      eye_gathered = eye_gathered | eye_answer[p];
    end
  end

  always_ff @(posedge clk) begin
    lock_seen  <= locked;
    delay_word <= gathered;
    eye_word   <= eye_gathered;
    unique case (access[1].index)
      ADDR_LOCK[2:0]:           status_word <= 24'(lock_seen);
      ADDR_CRC_ERRORS[2:0]:     status_word <= 24'(crc_errors);
      ADDR_FRAMING_ERRORS[2:0]: status_word <= 24'(framing_errors);
      ADDR_BIT_ORDER[2:0]:      status_word <= 24'({order_forced, order_found, order_reversed});
      ADDR_DELAY_SENSE[2:0]:    status_word <= 24'({sense_forced, sense_found, sense_reversed});
      ADDR_BIT_WIDTH[2:0]:      status_word <= {1'b0, measured_width, measured_pair, 2'b00,
                                                width_measured, width_forced, 1'b0, width_used};
      ADDR_ERROR_PAIRS[2:0]:    status_word <= 24'(error_pairs);
      default:                  status_word <= '0;
    endcase
  end

  // ANSWER
  // The answer is formed beside the pair stages and then lands once more in
  // the middle columns (syn/place_rules.py) on its way back to the bridge,
  // so neither half of the route across the device carries logic. It comes
  // nine cycles after reg_valid.
  /* verilator lint_off PROCASSINIT */
  logic        answer_valid = 1'b0;
  logic        returned_valid = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic        answer_error, returned_error;
  logic [23:0] answer_data, returned_data;

  always_ff @(posedge clk) begin
    answer_valid <= access[2].valid;
    answer_error <= access[2].valid && access[2].error;
    if (!access[2].valid || access[2].error) answer_data <= '0;
    else if (access[2].delay) answer_data <= 24'(delay_word);
    else if (access[2].eye) answer_data <= 24'({1'b0, eye_word[13:7], 1'b0, eye_word[6:0]});
    else answer_data <= status_word;

    returned_valid <= answer_valid;
    returned_error <= answer_error;
    returned_data  <= answer_data;
  end

  assign rsp_valid = returned_valid;
  assign rsp.error = returned_error;
  assign rsp.rdata = 32'(returned_data);
endmodule
