// Planner scheduler: frame tokens, need vector, row and column jobs in sweep order.
module plan_sched import fyne_pkg::*; #(
  parameter int ENGINES = 8
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                tok_valid,
  output logic                tok_ready,
  input  occ_token_t          tok,
  input  logic                up_reset,
  input  logic                tx_reset,       // tx side of the move queue in reset
  output logic                list_begun,     // a list is owed from this cycle
  output logic                up_reset_seen,  // up_reset as the token registers see it

  input  logic [6:0]          target_row0,
  input  logic [6:0]          target_col0,
  input  logic [6:0]          target_rows,
  input  logic [6:0]          target_cols,
  input  logic                row0_in_range,  // range flag of the 32-bit register
  input  logic                col0_in_range,
  input  logic                rows_in_range,
  input  logic                cols_in_range,
  input  logic [31:0]         now,

  // engine load bus
  input  logic [ENGINES-1:0]  engine_idle,
  output logic [ENGINES-1:0]  load_valid,
  output logic                load_source,
  output logic                load_target,
  output logic                load_last,

  // sweep sequence, in list order
  output logic                seq_valid,
  input  logic                seq_ready,
  output logic                seq_end,        // 0 sweep job, 1 end of list
  output logic [2:0]          seq_engine,
  output logic                seq_axis,
  output logic [6:0]          seq_line,
  output logic [15:0]         seq_frame,
  output logic [3:0]          seq_status,
  output logic [11:0]         seq_holes,
  output logic [31:0]         seq_time,
  output logic [31:0]         seq_target,     // summary word 4 of the list's frame
  input  logic                merge_idle,     // every entry handed over so far is finished

  // grid port of the merge
  input  logic [6:0]          grid_read_row,
  output logic [GRID-1:0]     grid_q,
  output logic                grid_own,       // grid_q holds the row that the merge asked for
  input  logic                grid_write,
  input  logic [6:0]          grid_write_row,
  input  logic [GRID-1:0]     grid_write_bits
);
  typedef enum logic [4:0] {
    S_TOKEN, S_START, S_ROW_COUNT, S_ROW_SCAN, S_ROW_LEVEL, S_ROW_DECIDE, S_ROW_SELECT, S_ROW_WAIT,
    S_ROW_LOAD, S_DRAIN, S_COLUMN_WAIT, S_COLUMN_LOAD, S_COLUMN_PUSH, S_END,
    S_BAND_END, S_SPARE_NEXT, S_SPARE_READ, S_PASS_START, S_PASS_SCAN, S_PASS_SPILL, S_PASS_HAND,
    S_PASS_NEXT, S_HANDOVER, S_UPPER_PUSH, S_SPARE_CHECK
  } state_e;

  // REPAIR PHASES
  // What a band's repair plan does after its end token, in order.
  typedef enum logic [2:0] {
    R_COUNT_UP, R_COUNT_DOWN, R_SUMS, R_NEEDS_UP, R_PLAN_UP, R_NEEDS_DOWN, R_PLAN_DOWN
  } repair_e;

  state_e state;

  // FRAME STATE
  logic        open;
  logic        flush_abort;           // the open frame predates up_reset and ends ABORTED
  logic [15:0] frame;
  logic        planning;              // tables closed and target legal
  logic [3:0]  plan_status;           // TABLES_OPEN, BAD_TARGET or OK
  logic        aborted;
  logic [6:0]  next_row;
  logic [6:0]  row0, col0, height, width;
  logic [31:0] target_word;
  logic        target_legal;
  logic        tables_open;
  logic        band;                  // the open frame is a band
  logic [6:0]  first_row;             // b of a band, 0 for a frame
  logic        first_seen;            // target row r0 arrived
  logic [7:0]  band_end;              // b + n

  // REPAIR PLAN
  repair_e     phase;
  logic        lower;                 // spare rows of the lower side
  logic        spare;                 // a spare row in the row pipeline
  logic [6:0]  spare_row;
  logic        spare_stepped;         // the next spare row is one step from spare_row
  logic        spare_more;            // the side has a spare row left
  logic        row_has_atom;
  logic [3:0]  rows_up, rows_down;    // Ru, Rd
  logic [10:0] excess_up, excess_down; // Su - Au, Sd - Ad
  logic        to_lower, to_upper;    // direction of the atom limit
  logic [8:0]  handover, handover_total;
  logic [5:0]  pass_index;            // target column of a pass, spare rows of a side
  logic        beyond;                // pass_index has reached W
  logic        half;                  // the scan is in the lower half of the target
  logic [3:0]  need_up, need_down, excess_holes;
  logic [3:0]  upper_jobs;
  logic [9:0]  upper_job [SPARE_ROWS]; // engine and row of each upper job, nearest first
  logic [9:0]  upper_top;
  logic [6:0]  target_end;            // r0 + H

  // END OF LIST
  logic [15:0] end_frame;
  logic [3:0]  end_status;
  logic [11:0] holes;
  logic [31:0] end_time;

  // ROW WORK
  logic [GRID-1:0]       atoms;
  logic [6:0]            row;
  logic [6:0]            atom_count;
  logic [3:0]            group_count [10];
  logic                  max_only;
  logic [5:0]            need [TARGET_MAX];
  logic [5:0]            need_max;
  logic                  max_kept;           // a column at need_max was not chosen
  logic [6:0]            needy_count, max_count;
  logic [TARGET_MAX-1:0] chosen;
  logic [6:0]            max_seen, low_seen;  // columns passed at need_max and need_max - 1
  logic [6:0]            max_limit, low_limit;
  logic                  max_room, low_room;  // the next such column is still chosen
  logic                  all_needy;
  logic [6:0]            scan;

  // LOAD
  logic [6:0]            position;
  logic [2:0]            engine, load_engine;
  logic                  engine_found;
  logic                  issuing;
  logic [2:0]            column_valid;       // grid read, row register, bit register
  logic [6:0]            column_row [3];
  logic [6:0]            column;
  logic [6:0]            column_count;
  logic [GRID-1:0]       grid_row;
  logic                  grid_bit;

  // GRID
  // Row i of the grid holds row i of the frame, raw when it arrives and
  // rewritten by the merge once the row's sweep has been sent.
  logic [GRID-1:0] grid [128];
  logic [6:0]      grid_addr;
  logic            grid_raw_write;

  // A band's repair plan reads target columns and spare rows through the
  // merge's port, and the merge writes a row back only while grid_own shows
  // that grid_q is its own row again. The scheduler never waits for the merge
  // while it holds the port.
  logic scanning, shifting_in;

  assign scanning    = state == S_COLUMN_LOAD || state == S_PASS_SCAN;
  assign shifting_in = state == S_SPARE_READ;
  assign grid_addr   = scanning ? position : shifting_in ? spare_row : grid_read_row;

  always_ff @(posedge clk) begin
    if (grid_write)          grid[grid_write_row] <= grid_write_bits;
    else if (grid_raw_write) grid[row] <= atoms;
    grid_q   <= grid[grid_addr];
    grid_own <= !(scanning || shifting_in);
  end

  // Register the block RAM output before the 100-way column mux, which does
  // not fit in the cycle after the RAM's clock-to-output time. The grid keeps
  // older rows around a band, so the column phase loads the rows before b as
  // empty. in_band marks the rows from b on, which a column load passes in
  // order.
  logic in_band, in_band_now;

  assign in_band_now = in_band || (column_valid[1] && column_row[1] == first_row);

  always_ff @(posedge clk) begin
    grid_row <= grid_q;
    grid_bit <= grid_row[column]
             && (state != S_COLUMN_LOAD || (column_row[1] < next_row && in_band_now));
    in_band  <= state == S_COLUMN_LOAD && in_band_now;
  end

  // TARGET CHECK
  // A frame start latches the target and uses this check one cycle later, so
  // both see the same register values. Only the low seven bits are added,
  // because with every range flag set no 32-bit sum can exceed 8 bits.
  always_ff @(posedge clk) begin
    target_legal <= row0_in_range && col0_in_range && rows_in_range && cols_in_range
                && 8'(target_row0) + 8'(target_rows) <= 8'(GRID)
                && 8'(target_col0) + 8'(target_cols) <= 8'(GRID);
  end

  // FREE ENGINE
  always_comb begin
    engine_found = 1'b0;
    engine       = 3'd0;
    for (int e = ENGINES - 1; e >= 0; e--)
      if (engine_idle[e]) begin
        engine_found = 1'b1;
        engine       = 3'(e);
      end
  end

  // SEQUENCE FIFO
  // Full is registered from the pointers and declared three entries early,
  // because it lags one push and a push is registered as well.
  localparam int SEQ_W = 1 + 3 + 1 + 7 + 16 + 4 + 12 + 32 + 32;

  logic [SEQ_W-1:0] seq_mem [16];
  logic [4:0]       seq_wr, seq_rd;
  logic             seq_push, seq_full;
  logic [SEQ_W-1:0] seq_in;
  logic             entry_end;             // the pushed entry ends a list
  logic [2:0]       job_engine;
  logic             job_axis;
  logic [6:0]       job_line;
  logic [31:0]      entry_target;

  assign seq_valid = seq_wr != seq_rd;
  assign {seq_end, seq_engine, seq_axis, seq_line, seq_frame, seq_status, seq_holes, seq_time,
          seq_target} = seq_mem[seq_rd[3:0]];

  // The latched target goes with every end entry, since the next frame can
  // start before the merge reaches the end of this one.
  assign target_word = {2'd0, width[5:0], 2'd0, height[5:0], 1'b0, col0, 1'b0, row0};

  // SEQUENCE ENTRY
  // An entry is built in the cycle of its write from registers that hold
  // through that cycle, and the zero fields are masked by entry_end. A
  // registered entry with zero fields was reset through its LSR by the whole
  // push condition, which took over 11 ns across the die.
  // An end entry carries the band mark in the axis field and b in the line
  // field, registered like the target.
  logic       entry_band;
  logic [6:0] entry_band_row;

  always_ff @(posedge clk) begin
    entry_target   <= target_word;
    entry_band     <= band;
    entry_band_row <= first_row;
  end

  assign seq_in = entry_end
    ? {1'b1, 3'd0, entry_band, entry_band_row, end_frame, end_status, holes, end_time, entry_target}
    : {1'b0, job_engine, job_axis, job_line, 16'd0, 4'd0, 12'd0, 32'd0, 32'd0};

  always_ff @(posedge clk) begin
    if (seq_push) seq_mem[seq_wr[3:0]] <= seq_in;
    seq_full <= (seq_wr - seq_rd) >= 5'd13;
    if (rst) begin
      seq_wr <= 5'd0;
      seq_rd <= 5'd0;
    end else begin
      if (seq_push) seq_wr <= seq_wr + 5'd1;
      if (seq_valid && seq_ready) seq_rd <= seq_rd + 5'd1;
    end
  end

  // ROW SELECTION
  // In a frame the needs of the target columns never differ by more than
  // one, because every row takes from the columns of greatest need. Choosing
  // by greatest need therefore takes the columns at need_max in ascending
  // order, then those at need_max - 1. The needs of a band's side start
  // apart, so a spare row takes every column above the cut level and the
  // first columns at the cut level. head_max and head_low then mark the
  // columns above and at the cut level.
  logic [5:0] head, head_less, head_next;
  logic       head_chosen, head_nonzero, head_max, head_low;

  assign head = need[0];

  // The flags of the head are registered a cycle ahead from the entry that
  // becomes the head, so the choice starts from flip-flops only. They are
  // stale after the last select cycle and after S_START, and every state that
  // uses them is entered through a state that does not shift the vector.
  logic       shifting;
  logic [5:0] coming;

  assign shifting = state == S_ROW_SCAN || state == S_ROW_SELECT;
  assign coming   = shifting ? need[1] : need[0];

  logic [3:0] cut_level;

  always_ff @(posedge clk) begin
    head_nonzero <= coming != 6'd0;
    head_max     <= spare ? coming > 6'(cut_level) : coming == need_max;
    head_low     <= spare ? coming == 6'(cut_level) : coming + 6'd1 == need_max && need_max > 6'd1;
    head_less    <= coming - 6'd1;
  end

  // CUT LEVEL
  // A spare row's scan counts the needy columns at each need level in LUT
  // RAM. The levels are then read from SPARE_ROWS down, each cleared as it is
  // read and compared a cycle later, until the columns at and above a level
  // reach the row's atoms. The column passes clear all sixteen, so a reset in
  // mid-row leaves no count.
  logic [5:0] level_count [16];
  logic [5:0] level_q, level_value;
  logic [3:0] level, level_read;
  logic       level_valid;
  logic [6:0] remaining;             // atoms left at and below the level
  logic       level_found;

  assign level_q = level_count[state == S_ROW_SCAN ? head[3:0] : level];

  always_ff @(posedge clk)
    if (state == S_ROW_SCAN && spare && head_nonzero) level_count[head[3:0]] <= level_q + 6'd1;
    else if (state == S_ROW_LEVEL) level_count[level] <= 6'd0;
    else if (state == S_PASS_NEXT) level_count[pass_index[3:0]] <= 6'd0;

  // A column is chosen by its rank among the columns at its own need, which
  // does not depend on earlier choices, so no counter closes a loop through
  // the choice.
  always_comb begin
    if (all_needy)
      head_chosen = head_nonzero;
    else if (max_only)
      head_chosen = head_max && max_room;
    else
      head_chosen = head_max || (head_low && low_room);
  end

  assign head_next = head_chosen ? head_less : head;

  // TOKEN REGISTERS
  // The crossing's read data comes straight out of LUT RAM whose read address
  // fans out over a wide region, so a token first goes into a raw register
  // with no logic in front of it, loaded whenever that register is empty,
  // and is decoded and compared on its way into the token register a cycle
  // later. tok_ready is a flip-flop and is high only while the raw register
  // is empty, so every token popped is the one loaded. The token
  // register is loaded only while it is empty, so no token is taken in that
  // cycle, and frame and next_row hold until the token is taken. The
  // comparisons made at the load therefore stay valid. Both registers count
  // as part of the crossing, so up_reset drops their tokens as the crossing
  // drops its own. up_reset is registered here first, so the synchronizer in
  // the crossing drives one register and not the token and control enables:
  // the scheduler sees the peer reset a cycle after the crossing, as if its
  // synchronizer had one stage more. The crossing pops nothing while it
  // holds, so no token is taken that the crossing dropped.
  /* verilator lint_off PROCASSINIT */
  logic            up_reset_q = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    up_reset_q <= up_reset;

  assign up_reset_seen = up_reset_q;

  logic [15:0]     token_frame;
  logic [6:0]      token_line;
  logic [3:0]      token_status;
  logic [GRID-1:0] token_bits;
  logic            token_held, token_valid, token_take, token_next, take_ready;
  logic            token_frame_start, token_row, token_frame_end;
  logic            token_same_frame, token_in_order, token_aborted, token_ok, token_bad_band;
  occ_token_t      raw_token;
  logic            raw_held, raw_next, raw_move;

  assign take_ready  = state == S_TOKEN && !(open && (up_reset_q || flush_abort)) && !seq_full && !rst;
  assign token_valid = token_held && !up_reset_q;
  assign token_take  = token_valid && take_ready;
  assign raw_move    = raw_held && !token_held;
  assign token_next  = (token_held && !token_take) || raw_move;
  assign raw_next    = (raw_held && !raw_move) || (tok_valid && tok_ready);

  always_ff @(posedge clk) begin
    if (!raw_held) raw_token <= tok;
    if (raw_move) begin
      token_frame       <= raw_token.frame;
      token_line        <= raw_token.row;
      token_status      <= raw_token.status;
      token_bits        <= raw_token.bits;
      token_frame_start <= raw_token.kind == TK_FRAME_START;
      token_row         <= raw_token.kind == TK_ROW;
      token_frame_end   <= raw_token.kind == TK_FRAME_END;
      token_same_frame  <= raw_token.frame == frame;
      token_in_order    <= raw_token.row == next_row;
      token_aborted     <= raw_token.status == ST_ABORTED;
      token_ok          <= raw_token.status == ST_OK;
      token_bad_band    <= raw_token.status == ST_BAD_BAND;
    end
    raw_held   <= raw_next && !rst && !up_reset_q;
    token_held <= token_next && !rst && !up_reset_q;
    tok_ready  <= !raw_next && !rst && !up_reset_q;
  end

  // LISTS OWED
  // A frame still open at up_reset owes its ABORTED list from then, although
  // the scheduler may end it later, once it is back at S_TOKEN. Counting it
  // then tells the lists of tokens taken before the crossing restarted from
  // the lists of tokens taken after it.
  wire abort_now   = state == S_TOKEN && open && (up_reset_q || flush_abort);
  wire abort_begun = up_reset_q && open && !flush_abort;

  assign list_begun = abort_begun
                   || (token_take && (token_frame_end || (token_frame_start && open)));

  always_ff @(posedge clk)
    if (rst || abort_now) flush_abort <= 1'b0;
    else if (up_reset_q && open) flush_abort <= 1'b1;

  // UPPER JOBS
  // Upper spare rows are planned nearest first but listed in ascending row
  // order, so their engines and rows are kept until the side is planned.
  always_ff @(posedge clk)
    if (state == S_ROW_LOAD && position == 7'(GRID - 1) && spare && !lower)
      upper_job[upper_jobs[2:0]] <= {load_engine, row};

  assign upper_top = upper_job[3'(upper_jobs - 4'd1)];

  // NEED COUNTS
  // A pass over a target column counts its holes into the needs of the two
  // sides one at a time, which gives the row limit without any compare of
  // magnitudes. An upper hole goes up while Ru has room and is kept as an
  // excess otherwise. A lower hole goes down while Rd has room and else up.
  // The upper excess then goes down while Rd has room, and the atom limit
  // hands needs over one at a time.
  logic counting, summing, empty_site, lower_row, give_more;
  logic [3:0] giver, taker, taker_rows;

  assign counting   = phase == R_COUNT_UP || phase == R_COUNT_DOWN;
  assign summing    = phase == R_SUMS;
  assign empty_site = column_valid[2] && !grid_bit;
  assign lower_row  = half || (scan == 7'(height[6:1]) && !height[0]);
  assign giver      = to_lower ? need_up : need_down;
  assign taker      = to_lower ? need_down : need_up;
  assign taker_rows = to_lower ? rows_down : rows_up;
  assign give_more  = handover != 9'd0 && giver != 4'd0 && taker != taker_rows;

  // COUNTERS
  // Each counter steps by one through a single adder.
  logic up_more, up_less, down_more, down_less, holes_more, holes_less, spill, walking;
  logic excess_up_step, excess_down_step, handover_step;
  logic [6:0] spare_candidate;

  assign spill   = excess_holes != 4'd0 && need_down != rows_down;
  assign walking = (to_lower || to_upper) && excess_up != 11'd0 && excess_down != 11'd0;

  always_comb begin
    up_more    = 1'b0;
    up_less    = 1'b0;
    down_more  = 1'b0;
    down_less  = 1'b0;
    holes_more = 1'b0;
    holes_less = 1'b0;
    case (state)
      S_PASS_SCAN:
        if (empty_site && !lower_row) begin
          up_more    = need_up != rows_up;
          holes_more = need_up == rows_up && excess_holes != 4'(SPARE_ROWS);
        end else if (empty_site) begin
          down_more = need_down != rows_down;
          up_more   = need_down == rows_down && need_up != rows_up;
        end
      S_PASS_SPILL: begin
        down_more  = spill;
        holes_less = spill;
      end
      S_PASS_HAND: begin
        up_more   = give_more && !to_lower;
        up_less   = give_more && to_lower;
        down_more = give_more && to_lower;
        down_less = give_more && !to_lower;
      end
      default: ;
    endcase
  end

  // Atoms of a spare row count against its side's excess as they are
  // shifted in, and the needs of the sums pass count for it.
  assign excess_up_step   = (state == S_SPARE_READ && counting && column_valid[2] && grid_bit && !lower)
                         || (summing && up_more) || (state == S_HANDOVER && walking);
  assign excess_down_step = (state == S_SPARE_READ && counting && column_valid[2] && grid_bit && lower)
                         || (summing && down_more) || (state == S_HANDOVER && walking);
  assign handover_step    = (state == S_HANDOVER && walking) || (state == S_PASS_HAND && give_more);
  assign spare_candidate  = !spare_stepped ? spare_row : spare_row + (lower ? 7'd1 : 7'h7F);

  // The loop over a side's spare rows decides a cycle ahead, in S_SPARE_CHECK.
  always_ff @(posedge clk)
    spare_more <= pass_index != 6'(SPARE_ROWS)
               && (lower ? 8'(spare_candidate) != band_end : spare_row != first_row);

  always_ff @(posedge clk) begin
    if (state == S_PASS_START) begin
      need_up      <= 4'd0;
      need_down    <= 4'd0;
      excess_holes <= 4'd0;
    end else begin
      if (up_more || up_less) need_up <= need_up + (up_less ? 4'hF : 4'h1);
      if (down_more || down_less) need_down <= need_down + (down_less ? 4'hF : 4'h1);
      if (holes_more || holes_less) excess_holes <= excess_holes + (holes_less ? 4'hF : 4'h1);
    end

    if (state == S_BAND_END) begin
      excess_up   <= 11'd0;
      excess_down <= 11'd0;
    end else begin
      if (excess_up_step)
        excess_up <= excess_up + (state == S_HANDOVER ? (to_lower ? 11'h7FF : 11'h001)
                                 : state == S_SPARE_READ ? 11'h7FF : 11'h001);
      if (excess_down_step)
        excess_down <= excess_down + (state == S_HANDOVER ? (to_lower ? 11'h001 : 11'h7FF)
                                     : state == S_SPARE_READ ? 11'h7FF : 11'h001);
    end

    if (state == S_UPPER_PUSH) handover <= handover_total;
    else if (state == S_PASS_NEXT && summing) handover <= 9'd0;
    else if (handover_step) handover <= handover + (state == S_PASS_HAND ? 9'h1FF : 9'h001);
  end

  // NEED VECTOR
  // Every state that writes the vector shifts it by one, so each entry has
  // one enable and no data select. A frame start shifts in H for the target
  // columns and 0 beyond them, over TARGET_MAX cycles. A frame that is not
  // planned never reads its needs.
  logic       need_shift;
  logic [5:0] need_in;

  assign need_shift = state == S_START || state == S_ROW_SCAN || state == S_ROW_SELECT
                   || (state == S_PASS_NEXT && !summing);

  always_comb
    case (state)
      S_START:      need_in = beyond || pass_index == width[5:0] ? 6'd0 : 6'(height);
      S_ROW_SCAN:   need_in = head;
      S_ROW_SELECT: need_in = head_next;
      default:      need_in = 6'(phase == R_NEEDS_UP ? need_up : need_down);
    endcase

  always_ff @(posedge clk)
    if (need_shift) begin
      for (int c = 0; c < TARGET_MAX - 1; c++) need[c] <= need[c + 1];
      need[TARGET_MAX - 1] <= need_in;
    end

  // CHOSEN COLUMNS
  // The row selection shifts its choice in from the top, and the engine load
  // shifts it out at the bottom.
  always_ff @(posedge clk)
    if (state == S_ROW_SELECT || (state == S_ROW_LOAD && position >= col0))
      chosen <= {state == S_ROW_SELECT && head_chosen, chosen[TARGET_MAX-1:1]};

  // The spare row in the row pipeline and the serial load of a spare row both
  // shift atoms down by one.
  always_ff @(posedge clk)
    if (state == S_TOKEN && token_take && token_row) atoms <= token_bits;
    else if (state == S_ROW_LOAD || (state == S_SPARE_READ && column_valid[2]))
      atoms <= {state == S_SPARE_READ && grid_bit, atoms[GRID-1:1]};

  // CONTROL
  always_ff @(posedge clk) begin
    seq_push       <= 1'b0;
    grid_raw_write <= 1'b0;
    load_valid     <= '0;
    load_last      <= 1'b0;

    if (open && tx_reset) aborted <= 1'b1;

    case (state)
      S_TOKEN: begin
        end_time <= now;
        holes    <= 12'd0;
        if (abort_now) begin
          end_frame  <= frame;
          end_status <= ST_ABORTED;
          open       <= 1'b0;
          state      <= S_END;
        end else if (token_take) begin
          if (token_frame_start) begin
            open        <= 1'b1;
            frame       <= token_frame;
            band        <= token_status[1];
            first_row   <= token_status[1] ? token_line : 7'd0;
            next_row    <= token_status[1] ? token_line : 7'd0;
            aborted     <= tx_reset;
            row0        <= target_row0;
            col0        <= target_col0;
            height      <= target_rows;
            width       <= target_cols;
            tables_open <= token_status[0];
            pass_index  <= 6'd0;
            beyond      <= 1'b0;
            state       <= S_START;

            // a start inside an open frame ends that frame as aborted
            if (open) begin
              seq_push   <= 1'b1;
              entry_end  <= 1'b1;
              end_frame  <= frame;
              end_status <= ST_ABORTED;
            end
          end else if (token_row) begin
            if (open && token_same_frame) begin
              if (!token_in_order) begin
                aborted <= 1'b1;
              end else begin
                next_row <= next_row + 7'd1;
                if (planning && !aborted) begin
                  row            <= token_line;
                  grid_raw_write <= 1'b1;
                  state          <= S_ROW_COUNT;
                end
              end
            end
          end else if (token_frame_end) begin
            end_frame <= token_frame;
            band_end  <= 8'(first_row) + 8'(token_line);
            column    <= col0;
            state     <= S_END;
            if (!open || !token_same_frame || aborted || token_aborted) begin
              end_status <= ST_ABORTED;

              // a list whose start was not seen is not marked as a band
              if (!open || !token_same_frame) begin
                band      <= 1'b0;
                first_row <= 7'd0;
              end
            end else if (!token_ok && !token_bad_band)
              end_status <= token_status;
            else if (plan_status == ST_TABLES_OPEN)
              end_status <= ST_TABLES_OPEN;
            else if (token_bad_band)
              end_status <= ST_BAD_BAND;
            else if (!planning)
              end_status <= plan_status;
            else begin
              end_status <= ST_OK;
              if (band) state <= S_BAND_END;
              else state <= S_DRAIN;
            end
            if (open && token_same_frame) open <= 1'b0;
          end
        end
      end

      // need vector of the new frame
      S_START: begin
        if (pass_index == 6'd0) begin
          planning    <= !tables_open && target_legal;
          plan_status <= tables_open ? ST_TABLES_OPEN : !target_legal ? ST_BAD_TARGET : ST_OK;
        end
        need_max   <= 6'(height);
        target_end <= row0 + height;
        first_seen <= 1'b0;
        spare      <= 1'b0;
        beyond     <= beyond || pass_index == width[5:0];
        pass_index <= pass_index + 6'd1;
        if (pass_index == 6'(TARGET_MAX - 1)) state <= S_TOKEN;
      end

      // The raw row is written in this cycle unless the merge holds the port.
      // A band's rows are only kept in the grid.
      S_ROW_COUNT: begin
        for (int g = 0; g < 10; g++) group_count[g] <= 4'($countones(atoms[10*g +: 10]));
        needy_count <= 7'd0;
        max_count   <= 7'd0;
        scan        <= 7'd0;
        if (row == row0) first_seen <= 1'b1;
        if (grid_write && grid_raw_write) grid_raw_write <= 1'b1;
        else if (band && !spare) state <= S_TOKEN;
        else state <= S_ROW_SCAN;
      end

      S_ROW_SCAN: begin
        if (scan == 7'd0)
          atom_count <= 7'(group_count[0]) + 7'(group_count[1]) + 7'(group_count[2])
                      + 7'(group_count[3]) + 7'(group_count[4]) + 7'(group_count[5])
                      + 7'(group_count[6]) + 7'(group_count[7]) + 7'(group_count[8])
                      + 7'(group_count[9]);
        if (head_nonzero) needy_count <= needy_count + 7'd1;
        if (head_nonzero && head_max) max_count <= max_count + 7'd1;
        scan        <= scan + 7'd1;
        level       <= 4'(SPARE_ROWS);
        level_valid <= 1'b0;
        remaining   <= atom_count;
        level_found <= 1'b0;
        if (scan == 7'(TARGET_MAX - 1)) begin
          if (spare) state <= S_ROW_LEVEL;
          else state <= S_ROW_DECIDE;
        end
      end

      S_ROW_LEVEL: begin
        level_value <= level_q;
        level_read  <= level;
        level_valid <= 1'b1;
        level       <= level - 4'd1;
        if (level_valid && !level_found && 7'(level_value) >= remaining) begin
          level_found <= 1'b1;
          cut_level   <= level_read;
        end else if (level_valid && !level_found) begin
          remaining <= remaining - 7'(level_value);
        end
        if (level_valid && level_read == 4'd1) state <= S_ROW_DECIDE;
      end

      S_ROW_DECIDE: begin
        all_needy <= atom_count >= needy_count;
        max_only  <= !spare && atom_count <= max_count;
        max_seen  <= 7'd0;
        low_seen  <= 7'd0;
        max_limit <= atom_count - 7'd1;
        low_limit <= spare ? remaining - 7'd1 : atom_count - max_count - 7'd1;
        max_room  <= 1'b1;
        low_room  <= spare || atom_count > max_count;
        max_kept  <= 1'b0;
        scan      <= 7'd0;
        if (atom_count != 7'd0 && needy_count != 7'd0) state <= S_ROW_SELECT;
        else if (spare) state <= S_SPARE_CHECK;
        else state <= S_TOKEN;
      end

      // Every column at need_max is taken unless the row has too few atoms,
      // so the new need_max is need_max or one less.
      S_ROW_SELECT: begin
        if (head_max) begin
          max_seen <= max_seen + 7'd1;
          max_room <= max_seen < max_limit;
        end
        if (head_low) begin
          low_seen <= low_seen + 7'd1;
          low_room <= low_seen < low_limit;
        end
        if (head_max && !head_chosen) max_kept <= 1'b1;
        scan   <= scan + 7'd1;
        if (scan == 7'(TARGET_MAX - 1)) begin
          if (!(max_kept || (head_max && !head_chosen))) need_max <= need_max - 6'd1;
          state <= S_ROW_WAIT;
        end
      end

      S_ROW_WAIT: begin
        position    <= 7'd0;
        load_engine <= engine;
        if (engine_found && !seq_full) state <= S_ROW_LOAD;
      end

      S_ROW_LOAD: begin
        load_valid[load_engine] <= 1'b1;
        load_source <= atoms[0];
        load_target <= position >= col0 && chosen[0];
        load_last   <= position == 7'(GRID - 1);
        position    <= position + 7'd1;
        if (position == 7'(GRID - 1)) begin
          if (spare && !lower) begin
            upper_jobs <= upper_jobs + 4'd1;
          end else begin
            seq_push   <= 1'b1;
            entry_end  <= 1'b0;
            job_engine <= load_engine;
            job_axis   <= 1'b0;
            job_line   <= row;
          end
          if (spare) state <= S_SPARE_CHECK;
          else state <= S_TOKEN;
        end
      end

      // REPAIR PLAN
      // The band covers the target when b + n reaches r0 + H and row r0 has
      // arrived, which rows taken in order from b do only when b <= r0.
      S_BAND_END: begin
        phase         <= R_COUNT_UP;
        lower         <= 1'b0;
        spare_row     <= row0;
        spare_stepped <= 1'b1;
        pass_index    <= 6'd0;
        row_has_atom  <= 1'b0;
        rows_up       <= 4'd0;
        rows_down     <= 4'd0;
        upper_jobs    <= 4'd0;
        if (first_seen && band_end >= 8'(target_end)) begin
          state <= S_SPARE_CHECK;
        end else begin
          end_status <= ST_BAD_BAND;
          state      <= S_END;
        end
      end

      // spare_more settles
      S_SPARE_CHECK: state <= S_SPARE_NEXT;

      // Upper spare rows run from r0 - 1 down to b, lower ones from r0 + H up
      // to b + n - 1, at most SPARE_ROWS on each side. Each side is read
      // twice, once to count its atoms and once to plan it.
      S_SPARE_NEXT: begin
        if (row_has_atom) begin
          if (lower) rows_down <= rows_down + 4'd1;
          else rows_up <= rows_up + 4'd1;
        end
        row_has_atom <= 1'b0;
        column       <= 7'(-2);
        column_valid <= 3'd0;
        if (spare_more) begin
          spare_row     <= spare_candidate;
          spare_stepped <= 1'b1;
          state         <= S_SPARE_READ;
        end else begin
          pass_index    <= 6'd0;
          spare_row     <= target_end;
          spare_stepped <= 1'b0;
          case (phase)
            R_COUNT_UP: begin
              phase <= R_COUNT_DOWN;
              lower <= 1'b1;
              state <= S_SPARE_CHECK;
            end
            R_COUNT_DOWN: begin
              phase  <= R_SUMS;
              beyond <= 1'b0;
              column <= col0;
              state  <= S_PASS_START;
            end
            R_PLAN_UP: state <= S_UPPER_PUSH;
            default: begin
              spare <= 1'b0;
              state <= S_DRAIN;
            end
          endcase
        end
      end

      // The read address is held for the whole load. The row reaches
      // grid_row two cycles after it, so the column index starts at -2, and
      // its bits enter atoms from the third cycle, column 0 first.
      S_SPARE_READ: begin
        column       <= column + 7'd1;
        column_valid <= {column_valid[1:0], 1'b1};
        if (column_valid[2] && counting && grid_bit) row_has_atom <= 1'b1;
        if (column == 7'(GRID)) begin
          pass_index <= pass_index + 6'd1;
          row        <= spare_row;
          if (counting) state <= S_SPARE_CHECK;
          else state <= S_ROW_COUNT;
        end
      end

      S_UPPER_PUSH: begin
        if (upper_jobs == 4'd0) begin
          phase      <= R_NEEDS_DOWN;
          pass_index <= 6'd0;
          beyond     <= 1'b0;
          column     <= col0;
          state      <= S_PASS_START;
        end else if (!seq_full) begin
          seq_push   <= 1'b1;
          entry_end  <= 1'b0;
          job_engine <= upper_top[9:7];
          job_axis   <= 1'b0;
          job_line   <= upper_top[6:0];
          upper_jobs <= upper_jobs - 4'd1;
        end
      end

      // COLUMN PASSES
      // Each pass reads the target rows of every target column, and columns
      // beyond W have no need. R_SUMS adds the needs of each side into its
      // excess over its atoms, R_NEEDS_UP and R_NEEDS_DOWN load one side's
      // needs into the need vector.
      S_PASS_START: begin
        position     <= row0;
        issuing      <= 1'b1;
        column_valid <= 3'd0;
        scan         <= 7'd0;
        half         <= 1'b0;
        beyond       <= beyond || pass_index == width[5:0];
        if (beyond || pass_index == width[5:0]) state <= S_PASS_NEXT;
        else state <= S_PASS_SCAN;
      end

      S_PASS_SCAN: begin
        if (issuing) begin
          position <= position + 7'd1;
          if (position + 7'd1 == target_end) issuing <= 1'b0;
        end
        column_valid <= {column_valid[1:0], issuing};
        if (column_valid[2]) begin
          scan <= scan + 7'd1;
          if (scan == 7'(height[6:1])) half <= 1'b1;
        end
        if (!issuing && column_valid == 3'd0) state <= S_PASS_SPILL;
      end

      S_PASS_SPILL: begin
        if (!spill && summing) state <= S_PASS_NEXT;
        else if (!spill) state <= S_PASS_HAND;
      end

      S_PASS_HAND: begin
        if (!give_more) state <= S_PASS_NEXT;
      end

      S_PASS_NEXT: begin
        pass_index <= pass_index + 6'd1;
        column     <= column + 7'd1;
        if (pass_index != 6'(TARGET_MAX - 1)) begin
          state <= S_PASS_START;
        end else begin
          pass_index    <= 6'd0;
          spare_row     <= row0;
          spare_stepped <= 1'b1;
          case (phase)
            R_SUMS: begin
              to_lower <= !excess_up[10] && excess_up != 11'd0 && excess_down[10];
              to_upper <= !excess_down[10] && excess_down != 11'd0 && excess_up[10];
              state    <= S_HANDOVER;
            end
            R_NEEDS_UP: begin
              phase <= R_PLAN_UP;
              spare <= 1'b1;
              lower <= 1'b0;
              state <= S_SPARE_CHECK;
            end
            default: begin
              phase         <= R_PLAN_DOWN;
              lower         <= 1'b1;
              spare_row     <= target_end;
              spare_stepped <= 1'b0;
              state         <= S_SPARE_CHECK;
            end
          endcase
        end
      end

      // The atom limit X = min(Su - Au, Ad - Sd) is counted by walking both
      // excesses toward zero, or the same with the sides exchanged.
      S_HANDOVER: begin
        if (!walking) begin
          handover_total <= handover;
          phase          <= R_NEEDS_UP;
          beyond         <= 1'b0;
          column         <= col0;
          state          <= S_PASS_START;
        end
      end

      // every row sweep is in the grid before the columns are read
      S_DRAIN: begin
        column <= col0;
        if (merge_idle && !seq_valid && !seq_push) state <= S_COLUMN_WAIT;
      end

      S_COLUMN_WAIT: begin
        position     <= 7'd0;
        issuing      <= 1'b1;
        column_valid <= 3'd0;
        column_count <= 7'd0;
        load_engine  <= engine;
        if (engine_found && !seq_full) state <= S_COLUMN_LOAD;
      end

      S_COLUMN_LOAD: begin
        if (issuing) begin
          position <= position + 7'd1;
          if (position == 7'(GRID - 1)) issuing <= 1'b0;
        end
        column_valid  <= {column_valid[1:0], issuing};
        column_row[0] <= position;
        column_row[1] <= column_row[0];
        column_row[2] <= column_row[1];
        if (column_valid[2]) begin
          load_valid[load_engine] <= 1'b1;
          load_source  <= grid_bit;
          load_target  <= column_row[2] >= row0 && column_row[2] < row0 + height;
          load_last    <= column_row[2] == 7'(GRID - 1);
          column_count <= column_count + 7'(grid_bit);
          if (column_row[2] == 7'(GRID - 1)) state <= S_COLUMN_PUSH;
        end
      end

      S_COLUMN_PUSH: begin
        seq_push   <= 1'b1;
        entry_end  <= 1'b0;
        job_engine <= load_engine;
        job_axis   <= 1'b1;
        job_line   <= column;
        if (column_count < height) holes <= holes + 12'(height - column_count);
        column <= column + 7'd1;
        if (column == col0 + width - 7'd1) state <= S_END;
        else state <= S_COLUMN_WAIT;
      end

      S_END: begin
        if (!seq_full) begin
          seq_push  <= 1'b1;
          entry_end <= 1'b1;
          state     <= S_TOKEN;
        end
      end

      default: state <= S_TOKEN;
    endcase

    // A list whose start was lost to the reset carries the target registers.
    if (rst) begin
      state     <= S_TOKEN;
      open      <= 1'b0;
      aborted   <= 1'b0;
      seq_push  <= 1'b0;
      band      <= 1'b0;
      first_row <= 7'd0;
      spare     <= 1'b0;
      row0      <= target_row0;
      col0      <= target_col0;
      height    <= target_rows;
      width     <= target_cols;
    end
  end
endmodule
