// Receiver registers: tap access, lock and error counters.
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
  input  logic [PAIRS-1:0]      locked,
  input  logic [PAIRS-1:0]      crc_error,
  input  logic [PAIRS-1:0]      framing_error,
  input  logic                  header_mismatch
);
  localparam logic [19:0] ADDR_LOCK           = 20'h00010;
  localparam logic [19:0] ADDR_CRC_ERRORS     = 20'h00011;
  localparam logic [19:0] ADDR_FRAMING_ERRORS = 20'h00012;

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
  logic [PAIRS-1:0] relay_write_pair = '0;
  logic [PAIRS-1:0] relay_read_pair = '0;
  logic [PAIRS-1:0] request_write_pair = '0;
  logic [PAIRS-1:0] request_read_pair = '0;
  /* verilator lint_on PROCASSINIT */
  logic             landed_write, landed_reset;
  logic [19:0]      landed_offset;
  logic [7:0]       landed_data;
  logic             incoming_write, incoming_delay, incoming_status;
  logic [1:0]       incoming_index;
  logic [PAIRS-1:0] incoming_pair;          // pair index, one-hot
  logic [7:0]       incoming_data;
  logic             relay_write, relay_delay, relay_status;
  logic [1:0]       relay_index;
  logic [7:0]       relay_data;
  logic             request_write, request_delay, request_status;
  logic [1:0]       request_index;
  logic [7:0]       request_data;

  always_ff @(posedge clk) begin
    landed_valid  <= reg_valid;
    landed_reset  <= domain_reset;
    landed_write  <= reg_req.write;
    landed_offset <= reg_req.addr[19:0];
    landed_data   <= {reg_req.wdata[8], reg_req.wdata[6:0]};

    incoming_valid  <= landed_valid && !landed_reset;
    incoming_write  <= landed_write;
    incoming_delay  <= landed_offset[19:4] == '0;
    incoming_status <= landed_offset[19:2] == ADDR_LOCK[19:2] && landed_offset[1:0] != 2'd3;
    incoming_index  <= landed_offset[1:0];
    incoming_pair   <= PAIRS'(1) << landed_offset[3:0];
    incoming_data   <= landed_data;

    relay_valid  <= incoming_valid;
    relay_write  <= incoming_write;
    relay_delay  <= incoming_delay;
    relay_status <= incoming_status;
    relay_index  <= incoming_index;
    relay_data   <= incoming_data;
    for (int p = 0; p < PAIRS; p++) begin
      relay_write_pair[p] <= incoming_valid && incoming_delay && incoming_write && incoming_pair[p];
      relay_read_pair[p]  <= incoming_valid && incoming_delay && !incoming_write && incoming_pair[p];
    end

    request_valid      <= relay_valid;
    request_write      <= relay_write;
    request_delay      <= relay_delay;
    request_status     <= relay_status;
    request_index      <= relay_index;
    request_data       <= relay_data;
    request_write_pair <= relay_write_pair;
    request_read_pair  <= relay_read_pair;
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
  logic [PAIRS-1:0]      pair_read = '0;
  logic [PAIRS-1:0]      transit_write = '0;
  /* verilator lint_on PROCASSINIT */
  logic [GROUPS-1:0][7:0] transit_data;
  logic [PAIRS-1:0][9:0] pair_answer;   // {found, hold, 0, tap}, zero unless read

  // Each group's copy loads only for its own pairs, so synthesis keeps four.
  always_ff @(posedge clk) begin
    transit_write <= request_write_pair;
    for (int g = 0; g < GROUPS; g++)
      if (|request_write_pair[4 * g +: 4]) transit_data[g] <= request_data;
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
      write_strobe   <= transit_write[p];
      pair_read[p]   <= request_read_pair[p];
      pair_answer[p] <= pair_read[p] ? {eye_found[p], delay_hold[p], 1'b0, delay_taps[p]} : 10'd0;
    end

    assign setting_write[p] = write_strobe;
    assign setting_data[p]  = write_data;
  end

  // ACCESS
  // The control bits wait for the pair stages.
  typedef struct packed {
    logic       valid;
    logic       delay;
    logic       error;
    logic [1:0] index;
  } access_t;

  /* verilator lint_off PROCASSINIT */
  access_t [2:0] access = '0;
  /* verilator lint_on PROCASSINIT */
  logic [9:0]    gathered, delay_word;
  logic [15:0]   status_word, lock_seen;

  always_ff @(posedge clk) begin
    access[0] <= '{valid: request_valid,
                   delay: request_delay,
                   error: !request_delay && (request_write || !request_status),
                   index: request_index};
    access[2:1] <= access[1:0];
  end

  always_comb begin
    gathered = '0;
    for (int p = 0; p < PAIRS; p++) gathered = gathered | pair_answer[p];
  end

  always_ff @(posedge clk) begin
    lock_seen  <= locked;
    delay_word <= gathered;
    unique case (access[1].index)
      ADDR_LOCK[1:0]:           status_word <= lock_seen;
      ADDR_CRC_ERRORS[1:0]:     status_word <= crc_errors;
      ADDR_FRAMING_ERRORS[1:0]: status_word <= framing_errors;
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
  logic [15:0] answer_data, returned_data;

  always_ff @(posedge clk) begin
    answer_valid <= access[2].valid;
    answer_error <= access[2].valid && access[2].error;
    if (!access[2].valid || access[2].error) answer_data <= '0;
    else if (access[2].delay) answer_data <= 16'(delay_word);
    else answer_data <= status_word;

    returned_valid <= answer_valid;
    returned_error <= answer_error;
    returned_data  <= answer_data;
  end

  assign rsp_valid = returned_valid;
  assign rsp.error = returned_error;
  assign rsp.rdata = 32'(returned_data);
endmodule
