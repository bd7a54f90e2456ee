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
  input  logic                grid_write,
  input  logic [6:0]          grid_write_row,
  input  logic [GRID-1:0]     grid_write_bits
);
  typedef enum logic [3:0] {
    S_TOKEN, S_START, S_ROW_COUNT, S_ROW_SCAN, S_ROW_DECIDE, S_ROW_SELECT, S_ROW_WAIT, S_ROW_LOAD,
    S_DRAIN, S_COLUMN_WAIT, S_COLUMN_LOAD, S_COLUMN_PUSH, S_END
  } state_e;

  state_e state;

  // FRAME STATE
  logic        open;
  logic [15:0] frame;
  logic        planning;              // tables closed and target legal
  logic [3:0]  plan_status;           // TABLES_OPEN, BAD_TARGET or OK
  logic        aborted;
  logic [6:0]  next_row;
  logic [6:0]  row0, col0, height, width;
  logic [31:0] target_word;
  logic        target_legal;
  logic        tables_open;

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
  logic [TARGET_MAX-1:0] column_mask;        // columns below target_cols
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

  assign grid_addr = state == S_COLUMN_LOAD ? position : grid_read_row;

  always_ff @(posedge clk) begin
    if (grid_write)          grid[grid_write_row] <= grid_write_bits;
    else if (grid_raw_write) grid[row] <= atoms;
    grid_q <= grid[grid_addr];
  end

  // Register the block RAM output before the 100-way column mux, which does
  // not fit in the cycle after the RAM's clock-to-output time.
  always_ff @(posedge clk) begin
    grid_row <= grid_q;
    grid_bit <= grid_row[column] && column_row[1] < next_row;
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

  // The column mask is kept the same way, so S_START sees width without a
  // compare in its path.
  always_ff @(posedge clk)
    for (int c = 0; c < TARGET_MAX; c++) column_mask[c] <= 7'(c) < target_cols;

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
  always_ff @(posedge clk) entry_target <= target_word;

  assign seq_in = entry_end
    ? {1'b1, 3'd0, 1'b0, 7'd0, end_frame, end_status, holes, end_time, entry_target}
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
  // The needs of the target columns never differ by more than one, because
  // every row takes from the columns of greatest need. Choosing by greatest
  // need therefore takes the columns at need_max in ascending order, then
  // those at need_max - 1.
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

  always_ff @(posedge clk) begin
    head_nonzero <= coming != 6'd0;
    head_max     <= coming == need_max;
    head_low     <= coming + 6'd1 == need_max && need_max > 6'd1;
    head_less    <= coming - 6'd1;
  end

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

  // TOKEN REGISTER
  // The crossing's read data comes straight out of LUT RAM, so a token is
  // registered and decoded before the control uses it, and tok_ready is a
  // flip-flop. A token is loaded only while the register is empty, so no
  // token is taken in that cycle, and frame and next_row hold until the
  // token is taken. The comparisons made at the load therefore stay valid.
  // The register counts as part of the crossing, so up_reset drops its token
  // as the crossing drops its own. up_reset is registered here first, so the
  // synchronizer in the crossing drives one register and not the token and
  // control enables: the scheduler sees the peer reset a cycle after the
  // crossing, as if its synchronizer had one stage more. The crossing pops
  // nothing while it holds, so no token is taken that the crossing dropped.
  /* verilator lint_off PROCASSINIT */
  logic            up_reset_q = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    up_reset_q <= up_reset;

  logic [15:0]     token_frame;
  logic [6:0]      token_line;
  logic [3:0]      token_status;
  logic [GRID-1:0] token_bits;
  logic            token_held, token_valid, token_take, token_next, take_ready;
  logic            token_frame_start, token_row, token_frame_end;
  logic            token_same_frame, token_in_order, token_aborted, token_ok;

  assign take_ready  = state == S_TOKEN && !(open && up_reset_q) && !seq_full && !rst;
  assign token_valid = token_held && !up_reset_q;
  assign token_take  = token_valid && take_ready;
  assign token_next  = (token_held && !token_take) || (tok_valid && tok_ready);

  always_ff @(posedge clk) begin
    if (tok_valid && tok_ready) begin
      token_frame       <= tok.frame;
      token_line        <= tok.row;
      token_status      <= tok.status;
      token_bits        <= tok.bits;
      token_frame_start <= tok.kind == TK_FRAME_START;
      token_row         <= tok.kind == TK_ROW;
      token_frame_end   <= tok.kind == TK_FRAME_END;
      token_same_frame  <= tok.frame == frame;
      token_in_order    <= tok.row == next_row;
      token_aborted     <= tok.status == ST_ABORTED;
      token_ok          <= tok.status == ST_OK;
    end
    token_held <= token_next && !rst && !up_reset_q;
    tok_ready  <= !token_next && !rst && !up_reset_q;
  end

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
        if (open && up_reset_q) begin
          end_frame  <= frame;
          end_status <= ST_ABORTED;
          open       <= 1'b0;
          state      <= S_END;
        end else if (token_take) begin
          if (token_frame_start) begin
            open        <= 1'b1;
            frame       <= token_frame;
            next_row    <= 7'd0;
            aborted     <= tx_reset;
            row0        <= target_row0;
            col0        <= target_col0;
            height      <= target_rows;
            width       <= target_cols;
            tables_open <= token_status[0];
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
                  atoms          <= token_bits;
                  row            <= token_line;
                  grid_raw_write <= 1'b1;
                  state          <= S_ROW_COUNT;
                end
              end
            end
          end else if (token_frame_end) begin
            end_frame <= token_frame;
            state     <= S_END;
            if (!open || !token_same_frame || aborted || token_aborted)
              end_status <= ST_ABORTED;
            else if (!token_ok)
              end_status <= token_status;
            else if (plan_status == ST_TABLES_OPEN)
              end_status <= ST_TABLES_OPEN;
            else if (!planning)
              end_status <= plan_status;
            else begin
              end_status <= ST_OK;
              column     <= col0;
              state      <= S_DRAIN;
            end
            if (open && token_same_frame) open <= 1'b0;
          end
        end
      end

      // need vector of the new frame
      S_START: begin
        planning    <= !tables_open && target_legal;
        plan_status <= tables_open ? ST_TABLES_OPEN : !target_legal ? ST_BAD_TARGET : ST_OK;
        need_max    <= 6'(height);
        for (int c = 0; c < TARGET_MAX; c++)
          need[c] <= column_mask[c] && target_legal ? 6'(height) : 6'd0;
        state <= S_TOKEN;
      end

      // The raw row is written in this cycle unless the merge holds the port.
      S_ROW_COUNT: begin
        for (int g = 0; g < 10; g++) group_count[g] <= 4'($countones(atoms[10*g +: 10]));
        needy_count <= 7'd0;
        max_count   <= 7'd0;
        scan        <= 7'd0;
        if (grid_write) grid_raw_write <= 1'b1;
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
        for (int c = 0; c < TARGET_MAX - 1; c++) need[c] <= need[c + 1];
        need[TARGET_MAX - 1] <= head;
        scan <= scan + 7'd1;
        if (scan == 7'(TARGET_MAX - 1)) state <= S_ROW_DECIDE;
      end

      S_ROW_DECIDE: begin
        all_needy <= atom_count >= needy_count;
        max_only  <= atom_count <= max_count;
        max_seen  <= 7'd0;
        low_seen  <= 7'd0;
        max_limit <= atom_count - 7'd1;
        low_limit <= atom_count - max_count - 7'd1;
        max_room  <= 1'b1;
        low_room  <= atom_count > max_count;
        max_kept  <= 1'b0;
        scan      <= 7'd0;
        if (atom_count == 7'd0 || needy_count == 7'd0) state <= S_TOKEN;
        else state <= S_ROW_SELECT;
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
        for (int c = 0; c < TARGET_MAX - 1; c++) need[c] <= need[c + 1];
        need[TARGET_MAX - 1] <= head_next;
        chosen <= {head_chosen, chosen[TARGET_MAX-1:1]};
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
        atoms       <= atoms >> 1;
        load_target <= position >= col0 && chosen[0];
        if (position >= col0) chosen <= chosen >> 1;
        load_last   <= position == 7'(GRID - 1);
        position    <= position + 7'd1;
        if (position == 7'(GRID - 1)) begin
          seq_push   <= 1'b1;
          entry_end  <= 1'b0;
          job_engine <= load_engine;
          job_axis   <= 1'b0;
          job_line   <= row;
          state      <= S_TOKEN;
        end
      end

      // every row sweep is in the grid before the columns are read
      S_DRAIN: begin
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
      state    <= S_TOKEN;
      open     <= 1'b0;
      aborted  <= 1'b0;
      seq_push <= 1'b0;
      row0     <= target_row0;
      col0     <= target_col0;
      height   <= target_rows;
      width    <= target_cols;
    end
  end
endmodule
