// Sets the input delay of one pair from TRAIN in every frame gap.
module rx_train #(
  parameter int CENTRE_OFFSET = 31,    // half a bit in taps, less the lag of the edge check
  parameter int WINDOW_CYCLES = 240    // cycles after a gap start in which taps may move
) (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] nibble,           // bit 3 received first, registered after the gearbox
  input  logic       locked,
  input  logic       frame_end,        // last line of a frame ended with a good CRC
  input  logic       train_start,      // TRAIN where a packet may start
  input  logic       setting_write,
  input  logic [7:0] setting_data,     // {hold, tap}
  output logic       loadn,
  output logic       move,
  output logic       direction,        // high removes a tap
  output logic [6:0] taps,
  output logic       found,            // the last training found an edge
  output logic       held,             // training off, the tap walks to the setting
  output logic       training          // keeps the aligner unlocked
);
  localparam int LOAD_CYCLES  = 12;    // at tap 0 until the jump has left the edge check
  localparam int GUARD_CYCLES = 12;    // clean cycles after the last mismatch end an edge
  localparam int TRAIN_BLOCKS = 4;     // blocks like TRAIN that start a gap on an unlocked pair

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

  // EDGE CHECK
  // TRAIN repeats every three cycles, so each bit must equal the bit received
  // three cycles before. A sampling point inside an eye never sees a
  // difference, and one at an edge sees the jitter or the one-bit shift.
  logic [3:0] bits, bits_1, bits_2, bits_3;
  logic [1:0] differences;      // bits that differ, at most 3
  logic       edge_seen;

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
    edge_seen   <= bits != bits_3;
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

  // GAP START
  // A locked pair starts its gap at the end of a frame's last line, or at
  // TRAIN where a packet may start if the frame was cut short. An unlocked
  // pair starts it after four blocks like TRAIN. Either start is
  // taken once, and data in a later block allows the next. The start is
  // registered before it reaches the search, which is far from the parser.
  logic [2:0] run;
  logic       armed, gap_seen, gap_start;
  logic [7:0] window;

  assign gap_seen = armed && (frame_end_seen || train_start_seen || (!locked_seen && run == 3'(TRAIN_BLOCKS)));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      run       <= '0;
      armed     <= 1'b1;
      gap_start <= 1'b0;
      window    <= '0;
    end else begin
      if (block_done) begin
        if (!block_train) begin
          run   <= '0;
          armed <= 1'b1;
        end else if (run != 3'(TRAIN_BLOCKS)) begin
          run <= run + 3'd1;
        end
      end
      if (gap_seen) armed <= 1'b0;
      gap_start <= gap_seen;

      if (gap_start)          window <= 8'(WINDOW_CYCLES);
      else if (window != '0) window <= window - 8'd1;
    end

  // TRAINING
  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    SWEEP,
    PLACE,
    CENTRE
  } state_e;

  state_e     state;
  logic [6:0] target, centre, band_first, band_last;
  logic [7:0] centre_sum, centre_raw;
  logic [3:0] count;
  logic       band, step_phase, pending, may_move, at_top, at_centre;

  assign centre_raw = 8'(centre_sum[7:1]) + (centre_sum[0] ? 8'(CENTRE_OFFSET + 1) : 8'(CENTRE_OFFSET));

  // The sweep walks up. A held pair walks to its setting while it is
  // unlocked or in a gap, and a trained pair stays where it is.
  always_comb begin
    unique case (state)
      SWEEP, PLACE: target = 7'd127;
      CENTRE:       target = centre;
      default:      target = hold ? setting : taps;
    endcase
  end

  assign may_move = window != '0 || (state == IDLE && !locked_seen);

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

  // The end checks of the search are registered too, which keeps the
  // comparisons off the state enables. The centre check only counts in
  // CENTRE, where the centre is already set.
  always_ff @(posedge clk) begin
    at_top    <= taps == 7'd127;
    at_centre <= state == CENTRE && taps == centre;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state      <= IDLE;
      loadn      <= 1'b0;
      move       <= 1'b0;
      direction  <= 1'b0;
      pending    <= 1'b0;
      step_phase <= 1'b0;
      taps       <= '0;
      found      <= 1'b0;
      training   <= 1'b0;
      band       <= 1'b0;
      count      <= '0;
    end else begin
      loadn      <= 1'b1;
      step_phase <= !step_phase;

      // STEPPER
      // DIRECTION is set a cycle before MOVE rises and held while it is high.
      // One tap every two cycles is the assumed limit of the part.
      if (!step_phase) begin
        move      <= 1'b0;
        direction <= step_below;
        pending   <= step_differs && step_allowed;
      end else begin
        move <= pending;
        if (pending) taps <= direction ? taps - 7'd1 : taps + 7'd1;
      end

      // SEARCH
      unique case (state)
        IDLE:
          if (gap_start && !hold) begin
            state    <= LOAD;
            training <= 1'b1;
            found    <= 1'b0;
            count    <= '0;
          end

        LOAD: begin
          loadn   <= 1'b0;
          move    <= 1'b0;
          pending <= 1'b0;
          taps    <= '0;
          band    <= 1'b0;
          count   <= count + 4'd1;
          if (count == 4'(LOAD_CYCLES - 1)) begin
            state <= SWEEP;
            count <= '0;
          end
        end

        SWEEP: begin
          if (edge_seen) begin
            if (!band) band_first <= taps;
            band      <= 1'b1;
            band_last <= taps;
            count     <= '0;
          end else if (band) begin
            count <= count + 4'd1;
          end

          if (band && !edge_seen && count == 4'(GUARD_CYCLES - 1)) begin
            centre_sum <= 8'(band_first) + 8'(band_last);
            state      <= PLACE;
            training   <= 1'b0;
            found      <= 1'b1;
          end else if ((block_done && !block_train) || at_top) begin
            state    <= IDLE;
            training <= 1'b0;
          end
        end

        // The eye centre is half a bit past the middle of the edge.
        PLACE: begin
          centre <= centre_raw[7] ? 7'd127 : centre_raw[6:0];
          state  <= CENTRE;
        end

        CENTRE:
          if (at_centre) state <= IDLE;

        default:
          state <= IDLE;
      endcase

      // A held pair or a closed window ends the search where it is.
      if (state != IDLE && (hold || window == '0)) begin
        state    <= IDLE;
        training <= 1'b0;
      end
    end
endmodule
