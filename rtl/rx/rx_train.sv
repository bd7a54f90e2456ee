// Sets the input delay of one pair from TRAIN in every frame gap.
module rx_train #(
  parameter int WINDOW_CYCLES = 240,   // cycles after a gap start in which taps may move
  parameter bit ORDER_CHECK   = 1'b1   // this pair also checks the bit order
) (
  input  logic       clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic       rst,              // also clears the EYE figures synchronously
  /* verilator lint_on SYNCASYNCNET */
  input  logic [3:0] nibble,           // bit 3 received first, registered after the gearbox
  input  logic       locked,
  input  logic       frame_end,        // last line of a frame ended with a good CRC
  input  logic       train_start,      // TRAIN where a packet may start
  input  logic       setting_write,
  input  logic [7:0] setting_data,     // {hold, tap}
  input  logic       delay_flag,       // CFLAG of the DELAYF

  input  logic [22:0] calibration_in,  // die figures, see CALIBRATION STAGE
  output logic [22:0] calibration_out, // the same, one register later

  /* verilator lint_off PROCASSINIT */
  output logic       loadn = 1'b1,
  output logic       move = 1'b0,
  /* verilator lint_on PROCASSINIT */
  output logic       direction,        // to the DELAYF, sense applied
  output logic [6:0] taps,
  output logic       found,            // the last training found an edge
  output logic       held,             // training off, the tap walks to the setting
  output logic       training,         // keeps the aligner unlocked
  output logic       reversed,         // bit order for the landing register
  output logic       order_flip,       // 8 blocks of reversed TRAIN
  output logic       order_keep,       // 8 blocks of TRAIN
  output logic       probe_done,
  output logic       probe_flag,       // the probe step raised CFLAG
  output logic       width_done,       // second edge closed, eye_width is valid
  output logic [6:0] eye_width,
  output logic [6:0] eye_open
);
  localparam int GUARD_CYCLES = 12;    // clean cycles after the last mismatch end an edge, and
                                       // 13 at tap 0 until the jump has left the edge check
  localparam int COUNT_START  = GUARD_CYCLES - 2;  // a count ends when its top bit sets
  localparam int TRAIN_BLOCKS = 4;     // blocks like TRAIN that start a gap on an unlocked pair
  localparam int ORDER_BLOCKS = 8;     // blocks in a row that decide the bit order
  localparam logic [6:0] LOAD_TAP_MAX = 7'd100;   // highest held tap a walk from tap 0 recovers

  // SETTING
  // The setting has no reset, so a held pair comes back at its tap after a
  // lost clock without the host writing it again.
  /* verilator lint_off PROCASSINIT */
  logic [6:0] setting = '0;
  logic       hold = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (setting_write) {hold, setting} <= setting_data;

  assign held = hold;

  // CALIBRATION STAGE
  // The die figures pass through the pairs in a chain, one register a pair,
  // so every pair has its own copy and no register drives all sixteen. They
  // have no reset and start at the die's values after configuration,
  // because the die keeps them through an rx reset. The fields are
  // {measure again, back offset, on offset, held start, width wanted, sense
  // known, sense reversed, order known, order reversed}. The offsets are the
  // width in use plus and less four, twice the lag of the edge check.
  /* verilator lint_off PROCASSINIT */
  logic [22:0] calibration = {1'b0, 8'd71, 8'd63, 6'b010000};
  /* verilator lint_on PROCASSINIT */
  logic        order_q, order_known_q, sense_q, sense_known_q, wanted_q, held_start_q, again_q;
  logic [7:0]  offset_on_q, offset_back_q;
  logic        flag_seen;

  always_ff @(posedge clk) begin
    calibration <= calibration_in;
    flag_seen   <= delay_flag;
  end

  assign calibration_out = calibration;
  assign {again_q, offset_back_q, offset_on_q, held_start_q, wanted_q,
          sense_known_q, sense_q, order_known_q, order_q} = calibration;

  assign reversed = order_q;

  // EDGE CHECK
  // TRAIN repeats every three cycles, so each bit must equal the bit received
  // three cycles before. A sampling point inside an eye never sees a
  // difference, and one at an edge sees the jitter or the one-bit shift.
  logic [3:0] bits, bits_1, bits_2, bits_3;
  logic [1:0] differences;      // bits that differ, at most 3
  logic       edge_seen;        // only while taps may move in a search window
  logic       window_open;

  function automatic logic [1:0] count_saturating(logic [3:0] bits_in);
    logic [2:0] sum = 3'(bits_in[0]) + 3'(bits_in[1]) + 3'(bits_in[2]) + 3'(bits_in[3]);
    return (sum > 3'd3) ? 2'd3 : sum[1:0];
  endfunction

  assign bits = nibble;

  always_ff @(posedge clk) begin
    bits_1      <= bits;
    bits_2      <= bits_1;
    bits_3      <= bits_2;
    differences <= count_saturating(bits ^ bits_3);
    edge_seen   <= bits != bits_3 && window_open;
  end

  // BLOCK CHECK
  // At an edge only the two transitions of a TRAIN symbol can differ, so a
  // block of three cycles with three or more differences is data. The
  // differences of a cycle are counted as they are registered, which keeps
  // the block sum at two LUT levels.
  function automatic logic [1:0] add_saturating(logic [1:0] count, logic [1:0] added);
    logic [2:0] sum = 3'(count) + 3'(added);
    return (sum > 3'd3) ? 2'd3 : sum[1:0];
  endfunction

  logic [1:0] block_slot, block_count, block_total;
  logic       block_done, block_train;

  assign block_total = add_saturating((block_slot == 2'd0) ? 2'd0 : block_count, differences);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      block_slot  <= '0;
      block_count <= '0;
      block_done  <= 1'b0;
      block_train <= 1'b0;
    end else begin
      block_slot  <= (block_slot == 2'd2) ? 2'd0 : block_slot + 2'd1;
      block_count <= block_total;
      block_done  <= block_slot == 2'd2;
      block_train <= block_total != 2'd3;
    end

  // PAIR STAGE
  // The aligner's lock and the parser's gap flags are registered on arrival,
  // because those units may be placed apart from the trainer.
  logic locked_seen, frame_end_seen, train_start_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      locked_seen      <= 1'b0;
      frame_end_seen   <= 1'b0;
      train_start_seen <= 1'b0;
    end else begin
      locked_seen      <= locked;
      frame_end_seen   <= frame_end;
      train_start_seen <= train_start;
    end

  // ORDER CHECK
  // TRAIN rises once in every 12 bits. With the nibbles reversed it becomes
  // 0xF30 or one of its rotations, which rises twice. While the pair is
  // unlocked, a block with one or two rises, as many as the block before,
  // counts towards the decision. Differences are not counted here, because
  // reversed TRAIN at an edge can show four of them. A locked pair has found
  // TRAIN, so it keeps the order at once.
  if (ORDER_CHECK) begin : g_order
    logic       rise_seen, run_full;
    logic [1:0] rises, rise_total, last_rises;
    logic [2:0] rise_run;
    logic       rise_good, rise_same;

    assign rise_total = add_saturating((block_slot == 2'd0) ? 2'd0 : rises, {1'b0, rise_seen});
    assign rise_good  = rises[1] ^ rises[0];
    assign rise_same  = rise_good && rises == last_rises;

    always_ff @(posedge clk)
      rise_seen <= |(~{bits_1[0], bits[3:1]} & bits);

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        rises      <= '0;
        last_rises <= '0;
        rise_run   <= '0;
        run_full   <= 1'b0;
        order_flip <= 1'b0;
        order_keep <= 1'b0;
      end else begin
        rises      <= rise_total;
        order_flip <= block_done && rise_same && run_full && !order_known_q && rises[1] && !locked_seen;
        order_keep <= !order_known_q && (locked_seen || (block_done && rise_same && run_full && rises[0]));
        if (block_done) begin
          last_rises <= rises;
          if (!rise_same)            rise_run <= {2'b00, rise_good};
          else if (!run_full)        rise_run <= rise_run + 3'd1;
          run_full <= rise_same && (run_full || rise_run == 3'(ORDER_BLOCKS - 2));
        end
      end
  end else begin : g_no_order
    assign order_flip = 1'b0;
    assign order_keep = 1'b0;
  end

  // TRAINING STATE
  // The state is one-hot and every decode tests its bits, so the enables of
  // the search registers see one state bit each rather than a compare of
  // the whole code.
  typedef enum logic [5:0] {
    IDLE   = 6'b000001,
    LOAD   = 6'b000010,
    SWEEP  = 6'b000100,
    WAIT   = 6'b001000,
    PLACE  = 6'b010000,
    CENTRE = 6'b100000
  } state_e;

  function automatic logic in_state(logic [5:0] current, logic [5:0] states);
    return |(current & states);
  endfunction

  state_e state;
  logic   searching;          // holds the aligner unlocked
  logic   measuring;          // this search also closes the second edge
  logic   pause;              // a measuring search stops until the next gap start
  logic   probing;            // the first steps from tap 0 check the DELAYF sense

  // GAP START
  // A locked pair starts its gap at the end of a frame's last line, or at
  // TRAIN where a packet may start if the frame was cut short. An unlocked
  // pair starts it after four blocks like TRAIN, once the bit order is
  // known. Either start is taken once, and data in a later block allows the
  // next. A measuring search that ran out of window allows the next start
  // too, and carries on from it. The start is registered before it reaches
  // the search, which is far from the parser.
  logic [2:0] run;
  logic       armed, gap_seen, gap_start;
  logic [7:0] window;

  assign gap_seen = armed && (frame_end_seen || train_start_seen
                              || (!locked_seen && run == 3'(TRAIN_BLOCKS) && order_known_q));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      run         <= '0;
      armed       <= 1'b1;
      gap_start   <= 1'b0;
      window      <= '0;
      window_open <= 1'b0;
    end else begin
      if (block_done) begin
        if (!block_train) begin
          run   <= '0;
          armed <= 1'b1;
        end else if (run != 3'(TRAIN_BLOCKS)) begin
          run <= run + 3'd1;
        end
      end
      if (measuring && !in_state(state, IDLE) && !window_open) armed <= 1'b1;
      if (gap_seen) armed <= 1'b0;
      gap_start <= gap_seen;

      if (gap_start) begin
        window      <= 8'(WINDOW_CYCLES);
        window_open <= 1'b1;
      end else if (pause) begin
        window      <= '0;
        window_open <= 1'b0;
      end else if (window != '0) begin
        window      <= window - 8'd1;
        window_open <= window != 8'd1;
      end
    end

  // TRAINING
  logic [6:0] target, centre, band_first, band_last, first_last;
  logic [7:0] centre_sum, first_sum, band_sum;
  logic [4:0] count;                // counts down, the top bit ends a count
  state_e     last_state;
  logic       band, step_down, may_move, done;
  logic       at_end, at_centre, above_load, down, back, first_done, tried;
  logic       start_load, start_measuring, probe_check, reload, data_block, stop, width_known;

  assign done     = count[4];
  assign band_sum = 8'(band_first) + 8'(band_last);

  // A sweep from tap 0 walks up. A sweep from the held tap walks towards the
  // middle of the range. A held pair walks to its setting while it is
  // unlocked or in a gap, and a trained pair stays where it is.
  always_comb
    if (in_state(state, SWEEP | PLACE)) target = {7{!down}};
    else if (in_state(state, CENTRE))   target = centre;
    else                                target = hold ? setting : taps;

  assign may_move = window_open || (in_state(state, IDLE) && !locked_seen);

  // Until the bit order is known an unlocked pair may not lock, because a
  // pair that locked untrained would see no gap start before the first
  // frame. A locked pair stays locked, its order is right.
  assign training = searching || (!order_known_q && !locked_seen);

  // The stepper decides every second cycle, so it takes the target and the
  // move permission from registers. The window has margin for the extra cycle.
  // Both comparisons are kept as nets of their own, and the inequality is a
  // reduction of the bit differences. abc9 otherwise rebuilds the inequality
  // from the carry chain of the direction compare and puts up to five LUT
  // levels in front of DIRECTION and PENDING.
  logic [6:0] step_target;
  logic       step_allowed;
  (* keep *) logic step_below, step_differs;

  assign step_below   = step_target < taps;
  assign step_differs = |(step_target ^ taps);

  always_ff @(posedge clk) begin
    step_target  <= target;
    step_allowed <= may_move;
  end

  // The end checks, the start choice and the end of a search are registered
  // too, which keeps the comparisons off the state enables. The centre check
  // only counts in CENTRE, where the centre is already set. A search
  // measures once after configuration or after a request to measure again.
  // It loads tap 0 to measure, to check the DELAYF sense, or where a walk
  // from tap 0 fits the window, and otherwise starts from the tap the pair
  // holds.
  always_ff @(posedge clk) begin
    at_end          <= taps == (down ? 7'd0 : 7'd127);
    at_centre       <= in_state(state, CENTRE) && taps == centre;
    above_load      <= taps > LOAD_TAP_MAX;
    start_measuring <= wanted_q && !tried;
    start_load      <= (wanted_q && !tried) || !sense_known_q || (!held_start_q && !above_load);
    probe_check     <= probing && taps[1] && !probe_check && in_state(state, SWEEP);
    reload          <= probing && taps[1] && !probe_check && in_state(state, SWEEP) && flag_seen;
    width_known     <= !wanted_q || again_q;
    data_block      <= block_done && !block_train;
    stop            <= hold || (!window_open && !measuring && !gap_start);
  end

  // TAP COUNT
  // The count has no reset and the DELAYF is not loaded by a reset, so a
  // pair keeps its tap through an rx reset and can search from it. The
  // stepper starts idle at configuration, before any reset, so count and
  // DELAYF agree from the start.
  /* verilator lint_off PROCASSINIT */
  logic [6:0] tap_count = '0;
  logic       step_phase = 1'b0;
  logic       pending = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (in_state(state, LOAD))      tap_count <= '0;
    else if (step_phase && pending) tap_count <= step_down ? tap_count - 7'd1 : tap_count + 7'd1;

  assign taps = tap_count;

  // CENTRE
  // The centre lies half a bit past the middle of the edge, and the check
  // lags the tap by two taps in the direction of the sweep. In half taps it
  // is the band sum plus the width less four for a sweep from tap 0, which
  // goes on into the eye above the edge. A sweep from the held tap and a
  // measurement go back over the edge into the eye they came from, the band
  // sum less the width and four going up, plus both going down. The operand
  // is prepared a cycle ahead and the sum is registered before it is
  // limited to the range, so the adder sits alone between registers.
  logic [7:0] operand;
  logic       negate;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] centre_total;     // in half taps
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0] centre_raw, centre_held;
  logic       place_step;

  always_ff @(posedge clk) begin
    operand <= !back ? offset_on_q : down ? offset_back_q : ~offset_back_q;
    negate  <= back && !down;
  end

  assign centre_total = {2'b00, centre_sum} + {{2{negate}}, operand} + 10'(negate);
  assign centre_raw   = centre_total[9:1];

  // GUARD
  // Twelve clean cycles after the last mismatch end an edge. The lag is only
  // known while the tap moves, so an edge still open at the end of the range
  // does not close there.
  logic closed;

  assign closed = band && !edge_seen && done;

  // EYE
  // The width is the distance between the middles of the two edges. Both
  // bands lag by the same two taps, so neither the width nor the open taps
  // between them need a correction.
  logic       second_closed;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] width_total;      // in half taps
  /* verilator lint_on UNUSEDSIGNAL */

  assign width_total = centre_sum - first_sum;

  // The clears are synchronous, so each register needs no LUT in front.
  // The rx reset lasts many cycles with the clock running, also after a
  // lost clock, whose reset ends on the returned clock.
  always_ff @(posedge clk)
    if (rst || again_q) begin
      eye_width <= '0;
      eye_open  <= '0;
    end else if (second_closed) begin
      eye_width <= width_total[7:1];
      eye_open  <= band_first - first_last - 7'd1;
    end

  // The mark survives an rx reset, so a lost clock does not start another
  // measurement that could cost a frame.
  /* verilator lint_off PROCASSINIT */
  logic tried_mark = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (again_q)                                         tried_mark <= 1'b0;
    else if (measuring && in_state(state, WAIT | PLACE)) tried_mark <= 1'b1;

  assign tried = tried_mark;

  // SEARCH FIGURES
  // The figures have no reset, so their enables carry no reset term. They
  // load only in SWEEP and PLACE, which a reset leaves at once.
  always_ff @(posedge clk) begin
    if (in_state(state, SWEEP) && edge_seen) begin
      if (!band) band_first <= taps;
      band_last <= taps;
    end

    if (in_state(state, SWEEP) && closed) begin
      centre_sum <= band_sum;
      if (measuring && !first_done) first_last <= band_last;
      else if (first_done)          first_sum  <= centre_sum;
    end

    if (in_state(state, PLACE)) begin
      centre_held <= centre_raw;
      centre      <= centre_held[8] ? 7'd0 : centre_held[7] ? 7'd127 : centre_held[6:0];
    end
  end

  // COUNT
  // One count serves the load, the guard and the wait. It restarts in IDLE,
  // a cycle after the search enters a state, at a new load and at every
  // mismatch of a sweep or a walk back, and runs while taps may move and a
  // band is open where one is being closed. In WAIT it steps once a block
  // (36 cycles), and it ends the wait only from the second cycle there, when
  // it has restarted. The restart a cycle late keeps the decode of a state
  // change off the count, so LOAD lasts 13 cycles.
  logic   count_load, count_step, waited;

  assign count_load = in_state(state, IDLE) || state != last_state || reload
                      || (edge_seen && in_state(state, SWEEP | CENTRE));
  assign count_step = !done && window_open && (!in_state(state, WAIT) || block_done)
                      && (band || !in_state(state, SWEEP | CENTRE));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      last_state <= IDLE;
      waited     <= 1'b0;
      count      <= '0;
    end else begin
      last_state <= state;
      waited     <= in_state(state, WAIT);
      if (count_load)      count <= 5'(COUNT_START);
      else if (count_step) count <= count - 5'd1;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state         <= IDLE;
      loadn         <= 1'b1;
      move          <= 1'b0;
      direction     <= 1'b0;
      step_down     <= 1'b0;
      pending       <= 1'b0;
      step_phase    <= 1'b0;
      found         <= 1'b0;
      searching     <= 1'b0;
      band          <= 1'b0;
      measuring     <= 1'b0;
      pause         <= 1'b0;
      down          <= 1'b0;
      back          <= 1'b0;
      first_done    <= 1'b0;
      second_closed <= 1'b0;
      place_step    <= 1'b0;
      probe_done    <= 1'b0;
      probe_flag    <= 1'b0;
      probing       <= 1'b0;
      width_done    <= 1'b0;
    end else begin
      loadn         <= 1'b1;
      step_phase    <= !step_phase;
      pause         <= 1'b0;
      place_step    <= 1'b0;
      probe_done    <= 1'b0;
      width_done    <= second_closed;
      second_closed <= 1'b0;

      // STEPPER
      // DIRECTION is set a cycle before MOVE rises and held while it is high.
      // One tap every two cycles is the assumed limit of the part.
      if (!step_phase) begin
        move      <= 1'b0;
        step_down <= step_below;
        direction <= step_below ^ sense_q;
        pending   <= step_differs && step_allowed;
      end else begin
        move <= pending;
      end

      // SEARCH
      unique case (1'b1)
        in_state(state, IDLE):
          if (gap_start && !hold) begin
            searching  <= 1'b1;
            found      <= 1'b0;
            band       <= 1'b0;
            first_done <= 1'b0;
            measuring  <= start_measuring;
            state      <= start_load ? LOAD : SWEEP;
            down       <= !start_load && taps[6];
            back       <= !start_load;
          end

        in_state(state, LOAD): begin
          loadn   <= 1'b0;
          move    <= 1'b0;
          pending <= 1'b0;
          band    <= 1'b0;
          probing <= !sense_known_q;
          if (done) state <= SWEEP;
        end

        // The first step up from tap 0 raises CFLAG if the DELAYF sense in
        // use is wrong, and the flag has landed two steps later. LOADN then
        // clears it and returns the DELAYF to tap 0. A measuring search
        // passes the first edge and closes the second. Running out of window
        // or meeting data only stops it until the next gap start, and the
        // edge check sees nothing meanwhile.
        in_state(state, SWEEP): begin
          if (edge_seen) band <= 1'b1;

          if (closed && measuring && !first_done) begin
            first_done <= 1'b1;
            band       <= 1'b0;
          end else if (closed && first_done) begin
            second_closed <= 1'b1;
            back          <= 1'b1;
            state         <= WAIT;
          end else if (closed) begin
            state      <= PLACE;
            searching  <= back;
            found      <= 1'b1;
          end else if (at_end && first_done) begin
            state <= WAIT;
          end else if (at_end || (data_block && !measuring)) begin
            state     <= IDLE;
            searching <= 1'b0;
          end else if (data_block) begin
            // The edge check sees the data a block before the block check
            // does, so a band open at that moment is dropped.
            pause <= 1'b1;
            band  <= 1'b0;
          end
          end

        // The die width arrives along the chain of pairs, where some pair
        // measured it. A request to measure again or the end of the count,
        // which steps once a block here (36 cycles), ends the wait with the
        // width in use.
        in_state(state, WAIT):
          if (width_known || (done && waited)) begin
            state     <= PLACE;
            searching <= back;
            found     <= 1'b1;
          end

        // A centre back over the edge keeps the aligner unlocked until the
        // walk has crossed the edge, so it cannot lock on the wrong side.
        in_state(state, PLACE): begin
          place_step <= 1'b1;
          if (place_step) begin
            state <= CENTRE;
            band  <= 1'b0;
          end
        end

        in_state(state, CENTRE): begin
          if (searching) begin
            if (edge_seen) band <= 1'b1;
            if (closed)    searching <= 1'b0;
          end
          if (at_centre) begin
            state     <= IDLE;
            searching <= 1'b0;
          end
        end
      endcase

      if (probe_check) begin
        probing    <= 1'b0;
        probe_done <= 1'b1;
        probe_flag <= reload;
      end
      if (reload) state <= LOAD;

      // A held pair or a closed window ends the search where it is. A
      // measuring search only waits for the next window.
      if (!in_state(state, IDLE) && stop) begin
        state     <= IDLE;
        searching <= 1'b0;
        probing   <= 1'b0;
      end
    end
endmodule
