// Rearrangement planner: row and column assignment, move merge and the move queue.
module plan_top import fyne_pkg::*; (
  input  logic        clk,
  input  logic        rst,

  input  logic        tok_valid,
  output logic        tok_ready,
  input  occ_token_t  tok,
  input  logic        up_reset,

  input  logic        tx_clk,
  input  logic        tx_rst,
  output logic        desc_valid,
  input  logic        desc_ready,
  output list_desc_t  desc,
  output logic        word_valid,
  input  logic        word_ready,
  output logic [31:0] word,
  output logic        plan_reset_tx,    // plan reset seen in tx_clk

  output logic [15:0] lists_done,       // lists of tokens taken since the crossing restarted
  output logic        old_lists_due,    // lists of tokens from before the restart still to end

  output logic        rec_valid,
  input  logic        rec_ready,
  output list_record_t rec_entry,

  input  logic        reg_valid,
  input  reg_req_t    reg_req,
  output logic        rsp_valid,
  output reg_rsp_t    rsp
);
  localparam int ENGINES = 8;

  // The resets are synchronous here and asynchronous clears inside sync_bit,
  // as in async_fifo.
  // verilator lint_off SYNCASYNCNET

  // RESET TREE
  // rst sets every register of the chain at once, and the release travels
  // down it one group a cycle, so each engine, the merge and the scheduler
  // have a copy of their own beside them. The copies differ in their inputs,
  // because synthesis merges equal registers whatever their attributes. A
  // group leaves reset no later than the groups that send it requests, so
  // the engines go first and the scheduler last. The register port, the
  // time counter, the move queue and the descriptor FIFO take rst itself,
  // because the other domains see the plan reset through them.
  localparam int RESET_GROUPS = ENGINES + 2;

  logic [RESET_GROUPS-1:0] reset_chain;    // engines, merge, scheduler
  logic [ENGINES-1:0]      engine_rst;
  logic                    merge_rst, sched_rst;

  always_ff @(posedge clk or posedge rst)
    if (rst) reset_chain <= '1;
    else     reset_chain <= {reset_chain[RESET_GROUPS-2:0], 1'b0};

  assign engine_rst = reset_chain[ENGINES-1:0];
  assign merge_rst  = reset_chain[ENGINES];
  assign sched_rst  = reset_chain[ENGINES+1];

  // REGISTERS
  // The target is a table, so it takes its default at configuration and a
  // plan reset leaves it as it was.
  // verilator lint_off PROCASSINIT
  logic [31:0] target_row0 = 32'd20;
  logic [31:0] target_col0 = 32'd20;
  logic [31:0] target_rows = 32'd60;
  logic [31:0] target_cols = 32'd60;
  logic        row0_in_range = 1'b1;    // target_row0 <= GRID
  logic        col0_in_range = 1'b1;
  logic        rows_in_range = 1'b1;    // 1 <= target_rows <= TARGET_MAX
  logic        cols_in_range = 1'b1;
  // verilator lint_on PROCASSINIT
  logic [31:0] lists, last_list, last_counts, overruns, plan_cycles;
  logic [31:0] now;

  always_ff @(posedge clk)
    if (rst) now <= 32'd0;
    else     now <= now + 32'd1;

  // The request is registered as it comes, because the register bus
  // crossing sits by the bridge, across the die, so the answer follows a
  // cycle later. The valid flag starts clear at configuration, because the
  // target tables it writes take no reset.
  // verilator lint_off PROCASSINIT
  logic     port_valid = 1'b0;
  // verilator lint_on PROCASSINIT
  reg_req_t reg_req_q;

  always_ff @(posedge clk) begin
    port_valid <= reg_valid && !rst;
    reg_req_q  <= reg_req;
  end

  // The range of each target value is flagged as it is written, so the
  // scheduler's target check adds only the low seven bits. A flag must change
  // at the same edge as its register, because the check and the frame start
  // must see one register state.
  logic origin_in_range, size_in_range;

  assign origin_in_range = reg_req_q.wdata <= 32'(GRID);
  assign size_in_range   = reg_req_q.wdata >= 32'd1 && reg_req_q.wdata <= 32'(TARGET_MAX);

  always_ff @(posedge clk) begin
    rsp_valid <= port_valid;
    if (port_valid) begin
      rsp.rdata <= 32'd0;
      rsp.error <= 1'b0;
      case (reg_req_q.addr[19:0])
        20'h00000:
          if (reg_req_q.write) {target_row0, row0_in_range} <= {reg_req_q.wdata, origin_in_range};
          else rsp.rdata <= target_row0;
        20'h00001:
          if (reg_req_q.write) {target_col0, col0_in_range} <= {reg_req_q.wdata, origin_in_range};
          else rsp.rdata <= target_col0;
        20'h00002:
          if (reg_req_q.write) {target_rows, rows_in_range} <= {reg_req_q.wdata, size_in_range};
          else rsp.rdata <= target_rows;
        20'h00003:
          if (reg_req_q.write) {target_cols, cols_in_range} <= {reg_req_q.wdata, size_in_range};
          else rsp.rdata <= target_cols;
        20'h00010: if (reg_req_q.write) rsp.error <= 1'b1; else rsp.rdata <= lists;
        20'h00011: if (reg_req_q.write) rsp.error <= 1'b1; else rsp.rdata <= last_list;
        20'h00012: if (reg_req_q.write) rsp.error <= 1'b1; else rsp.rdata <= last_counts;
        20'h00013: if (reg_req_q.write) rsp.error <= 1'b1; else rsp.rdata <= overruns;
        20'h00014: if (reg_req_q.write) rsp.error <= 1'b1; else rsp.rdata <= plan_cycles;
        default:   rsp.error <= 1'b1;
      endcase
    end
    if (rst) rsp_valid <= 1'b0;
  end

  // ENGINES
  logic [ENGINES-1:0]      engine_idle, engine_done, load_valid, emit_start;
  logic [ENGINES-1:0]      move_valid, move_last, emit_done;
  logic [ENGINES-1:0][6:0] move_from, move_to;
  logic                    load_source, load_target, load_last;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    assign_engine u_engine (
      .clk,
      .rst         (engine_rst[e]),
      .load_valid  (load_valid[e]),
      .load_source, .load_target, .load_last,
      .idle        (engine_idle[e]),
      .done        (engine_done[e]),
      .emit_start  (emit_start[e]),
      .move_valid  (move_valid[e]),
      .move_last   (move_last[e]),
      .move_from   (move_from[e]),
      .move_to     (move_to[e]),
      .emit_done   (emit_done[e])
    );
  end

  // SCHEDULER
  logic            seq_valid, seq_ready, seq_end, seq_axis, merge_idle;
  logic [2:0]      seq_engine;
  logic [6:0]      seq_line;
  logic [15:0]     seq_frame;
  logic [3:0]      seq_status;
  logic [11:0]     seq_holes;
  logic [31:0]     seq_time, seq_target;
  logic [6:0]      grid_read_row, grid_write_row;
  logic [GRID-1:0] grid_q, grid_write_bits;
  logic            grid_write, grid_own;
  logic            tx_reset;
  logic            list_begun, up_reset_seen;

  plan_sched #(.ENGINES(ENGINES)) u_sched (
    .clk,
    .rst         (sched_rst),
    .tok_valid, .tok_ready, .tok, .up_reset, .tx_reset, .list_begun, .up_reset_seen,
    .target_row0 (target_row0[6:0]),
    .target_col0 (target_col0[6:0]),
    .target_rows (target_rows[6:0]),
    .target_cols (target_cols[6:0]),
    .row0_in_range, .col0_in_range, .rows_in_range, .cols_in_range, .now,
    .engine_idle, .load_valid, .load_source, .load_target, .load_last,
    .seq_valid, .seq_ready, .seq_end, .seq_engine, .seq_axis, .seq_line,
    .seq_frame, .seq_status, .seq_holes, .seq_time, .seq_target, .merge_idle,
    .grid_read_row, .grid_q, .grid_own, .grid_write, .grid_write_row, .grid_write_bits
  );

  // MERGE
  logic        append, space, commit, rewind, flushing;
  logic [31:0] append_word, readback_word;
  logic [14:0] committed, hold_addr;
  logic        hold_valid, readback_read, readback_grant;
  logic [13:0] readback_addr;
  logic        desc_push, desc_space;
  list_desc_t  desc_in;

  plan_merge #(.ENGINES(ENGINES)) u_merge (
    .clk,
    .rst         (merge_rst),
    .now,
    .seq_valid, .seq_ready, .seq_end, .seq_engine, .seq_axis, .seq_line,
    .seq_frame, .seq_status, .seq_holes, .seq_time, .seq_target, .merge_idle,
    .engine_done, .emit_start, .move_valid, .move_last, .move_from, .move_to, .emit_done,
    .grid_read_row, .grid_q, .grid_own, .grid_write, .grid_write_row, .grid_write_bits,
    .append, .append_word, .space, .commit, .rewind, .committed, .flushing,
    .hold_valid, .hold_addr, .readback_read, .readback_addr, .readback_grant, .readback_word,
    .desc_push, .desc_out(desc_in), .desc_space,
    .rec_valid, .rec_ready, .rec_entry,
    .lists, .last_list, .last_counts, .overruns, .plan_cycles
  );

  // LISTS SINCE THE CROSSING RESTARTED
  // A pix reset restarts the crossing, and the lists still owed then belong
  // to tokens from before it. Lists end in the order in which they are owed,
  // so those are the first lists_old lists to end. At most 16 ends wait in
  // the sequence FIFO, with one in the merge and one in the scheduler.
  logic       list_ended;
  logic [4:0] lists_owed, lists_old;
  logic [4:0] owed_next;

  assign list_ended = desc_push;
  assign owed_next  = lists_owed + 5'(list_begun) - 5'(list_ended);

  always_ff @(posedge clk) begin
    lists_owed <= owed_next;
    if (up_reset_seen) begin
      lists_old     <= owed_next;
      lists_done    <= '0;
      old_lists_due <= owed_next != '0;
    end else if (list_ended) begin
      if (lists_old != '0) lists_old <= lists_old - 5'd1;
      else lists_done <= lists_done + 16'd1;
      old_lists_due <= lists_old > 5'd1;
    end
    if (rst) begin
      lists_owed    <= '0;
      lists_old     <= '0;
      lists_done    <= '0;
      old_lists_due <= 1'b0;
    end
  end

  // MOVE QUEUE
  move_queue u_queue (
    .clk, .rst,
    .append, .append_word, .space, .commit, .rewind, .committed, .flushing, .tx_reset,
    .hold_valid, .hold_addr, .readback_read, .readback_addr, .readback_grant, .readback_word,
    .tx_clk, .tx_rst, .word_valid, .word_ready, .word
  );

  // DESCRIPTORS
  // 32 entries cover a controller stalled for several frame periods. When
  // they are all taken the merge waits, and the rows wait in the crossing.
  logic       fifo_valid, fifo_ready;
  list_desc_t fifo_desc;

  async_fifo #(.WIDTH($bits(list_desc_t)), .DEPTH_LOG2(5)) u_desc (
    .wr_clk(clk), .wr_rst(rst),
    .wr_valid(desc_push), .wr_ready(desc_space), .wr_data(desc_in),
    .rd_clk(tx_clk), .rd_rst(tx_rst),
    .rd_valid(fifo_valid), .rd_ready(fifo_ready), .rd_data(fifo_desc),
    // verilator lint_off PINCONNECTEMPTY
    .wr_peer_reset(), .rd_peer_reset(plan_reset_tx)
    // verilator lint_on PINCONNECTEMPTY
  );

  // DESCRIPTOR OUTPUT
  // The FIFO's LUT RAM sits with its write side in the plan region, so its
  // read is a round trip from the tx side. The read data therefore goes into
  // a register of its own with no logic in front of it, loaded while that
  // register is empty, and the descriptor register is loaded from it. The
  // FIFO and the transmitter both see a ready that is a flip-flop or a
  // single gate of flip-flops. A descriptor takes two cycles from the FIFO
  // to desc, and at most one is taken every second cycle, which is far above
  // one list a frame. Both registers are dropped while plan is in reset, as
  // the FIFO drops its own, and plan_reset_tx takes the reset on to the
  // transmitter's registers.
  logic       stage_valid, stage_take;
  list_desc_t stage_desc;

  assign fifo_ready = !stage_valid;
  assign stage_take = stage_valid && (!desc_valid || desc_ready);

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      desc_valid  <= 1'b0;
      stage_valid <= 1'b0;
    end else if (plan_reset_tx) begin
      desc_valid  <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      if (!desc_valid || desc_ready) desc_valid <= stage_valid;
      if (stage_take)      stage_valid <= 1'b0;
      else if (fifo_valid) stage_valid <= 1'b1;
    end

  always_ff @(posedge tx_clk) begin
    if (!stage_valid) stage_desc <= fifo_desc;
    if (!desc_valid || desc_ready) desc <= stage_desc;
  end

  // verilator lint_on SYNCASYNCNET
endmodule
