// Move list framing, CRC and stall, cut into 4-bit slices for the output gearing.
module tx_link import fyne_pkg::*; (
  input  logic        clk,
  input  logic        rst,
  input  logic        desc_valid,
  output logic        desc_ready,
  input  list_desc_t  desc,
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [31:0] word,
  input  logic        move_stall,
  input  logic        plan_reset,    // plan domain in reset, tx level
  output logic [3:0]  slice_high,    // word bits 31:16, first bit in [3]
  output logic [3:0]  slice_low,     // word bits 15:0
  input  logic        capture_sense_reversed,   // mem domain levels
  input  logic        capture_sense_known,
  output logic        clock_move,    // forwarded clock DELAYF
  output logic        clock_direction,
  input  logic        reg_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  reg_req_t    reg_req,       // offset bits and the low write data bits only
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rsp_valid,
  output reg_rsp_t    rsp
);
  typedef enum logic [1:0] { F_READY, F_MOVES, F_TRAIL0, F_TRAIL1 } framer_e;

  function automatic logic [15:0] crc_half(logic [15:0] crc, logic [15:0] data);
    logic feedback;
    for (int i = 15; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc      = {crc[14:0], 1'b0} ^ (feedback ? CRC16_POLY : 16'h0000);
    end
    return crc;
  endfunction

  // STALL SYNCHRONIZER
  // Reset to stalled, so a header cannot leave in the two cycles before the
  // real pin level is known.
  logic stall;

  sync_bit #(.RESET_VALUE(1'b1)) u_stall (.clk(clk), .rst(rst), .d(move_stall), .q(stall));

  // WORD PHASE
  // The phase counters and the output word take no reset. A tx reset lets
  // the word on the wires finish and keeps the word boundary, so the
  // controller keeps its alignment and sees only whole words. The output
  // slices sit by the pins and the framer does not, so each has its own
  // counter. The ring starts at phase 0 like the counter.
  logic [1:0] phase;            // output slices
  logic [3:0] beat;             // framer, one-hot phase
  logic       load;

  initial phase = 2'd0;
  initial beat  = 4'b0001;

  always_ff @(posedge clk) begin
    phase <= phase + 1'b1;
    beat  <= {beat[2:0], beat[3]};
  end

  assign load = beat[3];

  // TEST MODE
  // The request is taken only at the load of a word between lists, so the
  // sequence starts after trailer 1 and a waiting list starts only after
  // the request is cleared. A stalled load sends idle and keeps the count.
  logic        test_request, test_active;
  logic [13:0] test_count;
  logic [31:0] test_word;

  assign test_word = {2'b00, test_count, 2'b00, ~test_count};

  // FETCH REGISTERS
  framer_e     framer;
  logic        desc_full, word_full;
  list_desc_t  desc_held;
  logic [12:0] current_count;
  logic [3:0]  current_status;
  logic [11:0] current_holes;
  logic [31:0] word_held;
  logic [12:0] to_fetch, to_send;
  logic        fetch_open, fetch_one;     // to_fetch != 0, to_fetch == 1
  logic [15:0] crc;
  logic        crc_covered, crc_restart;
  logic        consume_desc, consume_word;
  logic        take_desc, take_word;

  assign consume_desc = load && framer == F_READY && desc_full && !stall && !test_request;
  assign consume_word = load && framer == F_MOVES && word_full && !stall;
  assign take_desc    = desc_valid && desc_ready;
  assign take_word    = word_valid && word_ready;

  // Both ready outputs are flip-flops, because the queue and the descriptor
  // FIFO sit far from the framer. Each is set for the next cycle from the
  // next state of its holding register, so no extra entry is needed. A word
  // is fetched in the cycle after the load that empties its register, three
  // cycles ahead of the next load.
  logic desc_full_next, word_full_next, fetch_open_next;

  assign desc_full_next  = take_desc || (desc_full && !consume_desc);
  assign word_full_next  = take_word || (word_full && !consume_word);
  assign fetch_open_next = consume_desc ? desc_held.count != 0
                         : fetch_open && !(take_word && fetch_one);

  // NEXT WORD
  logic [31:0] header_word, trail0_word, trail1_word, next_word;

  assign header_word = list_header(desc_held.status, desc_held.repair, desc_held.band_row,
                                    desc_held.frame);
  assign trail0_word = {WT_TRAILER, 1'b0, current_count, current_status, current_holes};
  assign trail1_word = {WT_TRAILER, 1'b1, 13'd0, crc};

  always_comb begin
    next_word = LINK_IDLE;
    if (!stall)
      case (framer)
        F_READY:  if (test_request) next_word = test_word;
                  else if (desc_full) next_word = header_word;
        F_MOVES:  if (word_full) next_word = word_held;
        F_TRAIL0: next_word = trail0_word;
        F_TRAIL1: next_word = trail1_word;
      endcase
  end

  // FRAMER
  logic [31:0] out_word;
  logic [31:0] lists_sent, stall_cycles;
  logic        plan_flush;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      framer       <= F_READY;
      desc_full    <= 1'b0;
      desc_held    <= '0;
      word_full    <= 1'b0;
      word_held    <= '0;
      current_count  <= '0;
      current_status <= '0;
      current_holes  <= '0;
      to_fetch     <= '0;
      to_send      <= '0;
      fetch_open   <= 1'b0;
      fetch_one    <= 1'b0;
      desc_ready   <= 1'b0;
      word_ready   <= 1'b0;
      crc          <= CRC16_INIT;
      crc_covered  <= 1'b0;
      crc_restart  <= 1'b0;
      lists_sent   <= '0;
      stall_cycles <= '0;
      test_active  <= 1'b0;
      test_count   <= '0;
      plan_flush   <= 1'b1;
    end else begin
      plan_flush <= plan_reset;

      if (stall) stall_cycles <= stall_cycles + 1'b1;

      if (load && framer == F_READY) begin
        test_active <= test_request;
        if (!test_request) test_count <= '0;
        else if (!stall) test_count <= test_count + 1'b1;
      end

      // The CRC takes the word just loaded in two halves over the next two
      // cycles, which keeps the XOR tree out of the load path.
      if (beat[0] && crc_covered)
        crc <= crc_half(crc_restart ? CRC16_INIT : crc, out_word[31:16]);
      if (beat[1] && crc_covered)
        crc <= crc_half(crc, out_word[15:0]);

      if (load) begin
        crc_covered <= 1'b0;
        crc_restart <= 1'b0;

        if (!stall)
          case (framer)
            F_READY:
              if (desc_full && !test_request) begin
                current_count  <= desc_held.count;
                current_status <= desc_held.status;
                current_holes  <= desc_held.holes;
                to_fetch <= desc_held.count;
                to_send  <= desc_held.count;
                crc_covered <= 1'b1;
                crc_restart <= 1'b1;
                framer  <= desc_held.count != 0 ? F_MOVES : F_TRAIL0;
              end

            F_MOVES:
              if (word_full) begin
                crc_covered <= 1'b1;
                to_send <= to_send - 1'b1;
                if (to_send == 13'd1) framer <= F_TRAIL0;
              end

            F_TRAIL0: begin
              crc_covered <= 1'b1;
              framer <= F_TRAIL1;
            end

            F_TRAIL1: begin
              lists_sent <= lists_sent + 1'b1;
              framer     <= F_READY;
            end
          endcase
      end

      // FETCH
      desc_full  <= desc_full_next;
      word_full  <= word_full_next;
      fetch_open <= fetch_open_next;
      desc_ready <= !desc_full_next;
      word_ready <= fetch_open_next && !word_full_next;

      if (take_desc) desc_held <= desc;

      if (take_word) begin
        word_held <= word;
        to_fetch  <= to_fetch - 1'b1;
        fetch_one <= to_fetch == 13'd2;
      end

      if (consume_desc) fetch_one <= desc_held.count == 13'd1;

      // PLAN FLUSH
      // A plan reset empties the queue and the descriptor FIFO, so the held
      // descriptor and word are dropped and the list in progress ends
      // without its trailer 1. Otherwise the next list's words would go out
      // under this list's header.
      if (plan_flush) begin
        framer     <= F_READY;
        desc_full  <= 1'b0;
        word_full  <= 1'b0;
        fetch_open <= 1'b0;
        desc_ready <= 1'b0;
        word_ready <= 1'b0;
      end
    end

  // OUTPUT WORD AND SLICES
  // While in reset the framer holds no descriptor, so the next word is idle.
  initial out_word = LINK_IDLE;

  always_ff @(posedge clk)
    if (load) out_word <= next_word;

  always_ff @(posedge clk) begin
    slice_high <= out_word[31 - 4 * phase -: 4];
    slice_low  <= out_word[15 - 4 * phase -: 4];
  end

  // FORWARDED CLOCK DELAY
  // The target and the tap count have no reset and start at the DELAYF's
  // DEL_VALUE, because the DELAYF keeps its tap through a tx reset. The
  // sense comes from the mem calibration, and no step is made before it is
  // known, which a tx reset clears until the synchronizer has it again.
  // DIRECTION is set a cycle before MOVE rises and held while it is high,
  // one tap every two cycles as on the receive side.
  localparam logic [6:0] CLOCK_TAPS = 7'd33;

  // The two levels pass one synchronizer and can arrive a cycle apart, so
  // the known flag takes two more registers and the sense has settled
  // before it is used.
  logic       sense_reversed, sense_known, known_sync;
  logic [1:0] known_delay;

  sync_bit #(.WIDTH(2)) u_sense (
    .clk(clk), .rst(rst), .d({capture_sense_known, capture_sense_reversed}),
    .q({known_sync, sense_reversed}));

  always_ff @(posedge clk or posedge rst)
    if (rst) known_delay <= '0;
    else known_delay <= {known_delay[0], known_sync};

  assign sense_known = known_delay[1];

  logic       request_valid, request_write;
  logic [6:0] request_data;
  logic [4:0] request_select;   // TEST_MODE, CLOCK_DELAY, TX_STATUS, STALL_CYCLES, LISTS_SENT

  /* verilator lint_off PROCASSINIT */
  logic [6:0] clock_target = CLOCK_TAPS;
  logic [6:0] clock_taps   = CLOCK_TAPS;
  logic       clock_phase = 1'b0, clock_pending = 1'b0, clock_remove = 1'b0;
  logic       move_q = 1'b0, direction_q = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (request_valid && request_write && request_select[3]) clock_target <= request_data;

    clock_phase <= !clock_phase;
    if (!clock_phase) begin
      move_q        <= 1'b0;
      clock_remove  <= clock_target < clock_taps;
      direction_q   <= (clock_target < clock_taps) ^ sense_reversed;
      clock_pending <= clock_target != clock_taps && sense_known;
    end else begin
      move_q <= clock_pending && sense_known;
      if (clock_pending && sense_known) clock_taps <= clock_remove ? clock_taps - 7'd1 : clock_taps + 7'd1;
    end
  end

  assign clock_move      = move_q;
  assign clock_direction = direction_q;

  // REGISTERS
  // The address is decoded a cycle ahead of the answer, because the decode
  // and the read multiplexer together did not fit one tx cycle. Writes to
  // the read-only registers are ignored without a flag.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      request_valid  <= 1'b0;
      request_write  <= 1'b0;
      request_data   <= '0;
      request_select <= '0;
      test_request   <= 1'b0;
      rsp_valid      <= 1'b0;
      rsp            <= '0;
    end else begin
      request_valid  <= reg_valid;
      request_write  <= reg_req.write;
      request_data   <= reg_req.wdata[6:0];
      request_select <= {reg_req.addr[19:0] == 20'h00004, reg_req.addr[19:0] == 20'h00003,
                         reg_req.addr[19:0] == 20'h00002, reg_req.addr[19:0] == 20'h00001,
                         reg_req.addr[19:0] == 20'h00000};

      if (request_valid && request_write && request_select[4]) test_request <= request_data[0];

      rsp_valid <= request_valid;
      if (request_valid) begin
        rsp.error <= request_select == '0;
        unique case (1'b1)
          request_select[0]: rsp.rdata <= lists_sent;
          request_select[1]: rsp.rdata <= stall_cycles;
          request_select[2]: rsp.rdata <= {31'd0, stall};
          request_select[3]: rsp.rdata <= {22'd0, sense_known, clock_target != clock_taps, 1'b0, clock_taps};
          request_select[4]: rsp.rdata <= {30'd0, test_active, test_request};
          default:           rsp.rdata <= '0;
        endcase
      end
    end
endmodule
