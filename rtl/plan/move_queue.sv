// Dual-clock commit-or-discard move queue between the planner and the transmitter.
module move_queue import fyne_pkg::*; (
  input  logic        clk,
  input  logic        rst,

  // plan side
  input  logic        append,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] append_word,      // type and zero bits are constant
  // verilator lint_on UNUSEDSIGNAL
  output logic        space,
  input  logic        commit,
  input  logic        rewind,
  output logic [14:0] committed,
  output logic        flushing,         // plan side held for a reset of either side
  output logic        tx_reset,         // tx side in reset, seen in clk

  // record readback on the plan side port
  input  logic        hold_valid,
  input  logic [14:0] hold_addr,        // oldest word the readback still needs
  input  logic        readback_read,
  input  logic [13:0] readback_addr,
  output logic        readback_grant,
  output logic [31:0] readback_word,    // the cycle after a grant

  // tx side
  input  logic        tx_clk,
  input  logic        tx_rst,
  output logic        word_valid,
  input  logic        word_ready,
  output logic [31:0] word
);
  // The resets are synchronous here and asynchronous clears inside sync_bit,
  // as in async_fifo.
  // verilator lint_off SYNCASYNCNET
  localparam int DEPTH = QUEUE_WORDS;
  localparam int AW = $clog2(DEPTH);

  function automatic logic [AW:0] to_gray(logic [AW:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [AW:0] from_gray(logic [AW:0] gray);
    logic [AW:0] value;
    value[AW] = gray[AW];
    for (int b = AW - 1; b >= 0; b--) value[b] = value[b + 1] ^ gray[b];
    return value;
  endfunction

  // STORAGE
  // Port A serves both the writer and the record readback, port B belongs to
  // the transmitter. Only move words are queued, so the type bits and the
  // seven zero bits are not stored.
  localparam int STORED = 23;
  localparam int COPIES = 4;

  logic [AW-1:0]              a_addr;
  logic                       a_write;
  logic [STORED-1:0]          write_word;
  logic [STORED-1:0]          a_data, b_data;
  logic                       b_read;
  logic [AW:0]                tx_read;
  logic [COPIES-1:0][AW-1:0]  read_copy;   // tx_read for each group of RAMs
  logic [31:0]                ram_word_q;

  // The tx port reads every cycle, so b_read reaches no block RAM enable.
  // Each group of RAMs gets its own copy of the read address, a cycle behind
  // tx_read. A copy counts from its own value with read_pending, a flip-flop,
  // as its enable, so synthesis cannot merge the copies. The RAMs of one
  // group sit on neighbouring sites, and each registers its own address
  // twice more on the way.
  move_queue_ram #(.WIDTH(STORED), .COPIES(COPIES)) u_ram (
    .clk, .write(a_write), .a_addr, .write_data(write_word), .a_data,
    .tx_clk, .b_addr(read_copy), .b_data
  );

  assign readback_word = {WT_MOVE, a_data, 7'd0};
  assign ram_word_q    = {WT_MOVE, b_data, 7'd0};

  // PLAN SIDE POINTERS
  logic        plan_flushing_tx, tx_hold, tx_held;
  logic [AW:0] commit_gray_tx, commit_tx, tx_read_gray;
  logic [AW:0] tail, commit_point, tx_read_plan, tx_read_gray_plan;
  logic [AW:0] commit_gray;
  logic        tx_held_plan, tx_held_seen;
  logic [AW:0] used_tx, used_hold;

  sync_bit #(.RESET_VALUE(1'b1)) u_tx_reset (.clk(clk), .rst(rst), .d(tx_rst), .q(tx_reset));
  sync_bit #(.RESET_VALUE(1'b1)) u_tx_held  (.clk(clk), .rst(rst), .d(tx_held), .q(tx_held_plan));
  sync_bit #(.WIDTH(AW + 1)) u_tx_read (.clk(clk), .rst(rst), .d(tx_read_gray), .q(tx_read_gray_plan));

  // An accepted word is written a cycle later, and space is registered, so
  // space leaves room for the two words that may be in flight.
  assign used_tx   = tail - tx_read_plan;
  assign used_hold = tail - hold_addr;
  assign committed = commit_point;

  always_ff @(posedge clk) begin
    tx_read_plan <= from_gray(tx_read_gray_plan);
    space        <= !flushing && !rst && used_tx < (AW+1)'(DEPTH - 2)
                 && !(hold_valid && used_hold >= (AW+1)'(DEPTH - 2));
    a_write      <= append && space && !flushing && !rst;
    write_word   <= append_word[29:7];
  end

  assign a_addr         = a_write ? tail[AW-1:0] : readback_addr;
  assign readback_grant = readback_read && !a_write;

  // FLUSH
  // Both pointers return to zero while either side is in reset. The plan side
  // leaves the flush only after the tx side has shown it is held, so the two
  // restart from zero together, and only once the readback is done with the
  // old words.
  always_ff @(posedge clk) begin
    if (rst) begin
      flushing     <= 1'b1;
      tx_held_seen <= 1'b0;
    end else if (tx_reset) begin
      flushing     <= 1'b1;
      tx_held_seen <= 1'b0;
    end else if (flushing) begin
      tx_held_seen <= tx_held_plan;
      if (tx_held_seen && tx_held_plan && !hold_valid) flushing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flushing) begin
      tail         <= '0;
      commit_point <= '0;
    end else begin
      if (a_write) tail <= tail + 1'b1;
      if (commit) commit_point <= tail;
      if (rewind) tail <= commit_point;
    end
    commit_gray <= (rst || flushing) ? '0 : to_gray(commit ? tail : commit_point);
  end

  // TX SIDE
  // Words pass through a three-entry skid buffer, so word_ready never reaches
  // the block RAM clock enables, and the RAM output is registered before the
  // skid mux. A read reaches the skid six cycles after b_read, through
  // read_pending, address_pending, route_pending, word_pending,
  // return_pending and data_pending.
  localparam int SKID = 3;

  logic [31:0] skid [SKID];
  logic [1:0]  skid_count;
  logic        read_pending, address_pending, route_pending, word_pending, return_pending, data_pending;
  logic        pop, skid_valid;
  logic        spare_valid;
  logic [31:0] spare_word;
  logic [AW:0] unread;                 // committed words not yet read, a cycle ago
  logic [2:0]  settled;                // skid entries and reads in flight after this cycle, without b_read
  logic        unread_one, unread_two, unread_three;
  logic        read_next_after_read, read_next_after_idle;

  // The tx side takes the tx reset through two registers of its own, so the
  // reset from the clock unit ends at one register and the tx side's many
  // clears are a local net. The tx side leaves reset two cycles after the
  // transmitter, which only waits longer for words, and tx_held stays set
  // until then, so the plan side keeps waiting.
  logic side_rst;

  reset_sync #(.STAGES(2)) u_side_reset (.clk(tx_clk), .rst_in(tx_rst), .rst_out(side_rst));

  sync_bit #(.RESET_VALUE(1'b1)) u_flushing (.clk(tx_clk), .rst(side_rst), .d(flushing), .q(plan_flushing_tx));
  sync_bit #(.WIDTH(AW + 1)) u_commit (.clk(tx_clk), .rst(side_rst), .d(commit_gray), .q(commit_gray_tx));

  // READ DECISION
  // b_read is chosen by read_pending between two flip-flops that were
  // decided a cycle ahead, one for each outcome of the cycle before. The
  // unread count describes the pointers of two cycles ago, so the reads of
  // the last two cycles are taken off. The commit point only moves forward
  // outside a flush, so the late count never overstates what is there.
  assign tx_hold    = plan_flushing_tx;
  assign b_read     = read_pending ? read_next_after_read : read_next_after_idle;
  assign skid_valid = skid_count != 2'd0;
  assign pop        = skid_valid && !spare_valid;

  assign unread_one   = unread != '0;
  assign unread_two   = unread[AW:1] != '0;
  assign unread_three = unread[AW:2] != '0 || unread[1:0] == 2'd3;
  assign settled      = 3'(skid_count) + 3'(data_pending) - 3'(pop)
                      + 3'(read_pending) + 3'(address_pending) + 3'(route_pending) + 3'(word_pending)
                      + 3'(return_pending);

  always_ff @(posedge tx_clk or posedge side_rst)
    if (side_rst) begin
      commit_tx            <= '0;
      tx_read              <= '0;
      tx_read_gray         <= '0;
      tx_held              <= 1'b1;
      skid_count           <= 2'd0;
      read_pending         <= 1'b0;
      address_pending      <= 1'b0;
      route_pending        <= 1'b0;
      word_pending         <= 1'b0;
      return_pending       <= 1'b0;
      data_pending         <= 1'b0;
      unread               <= '0;
      read_next_after_read <= 1'b0;
      read_next_after_idle <= 1'b0;
    end else if (tx_hold) begin
      commit_tx            <= '0;
      tx_read              <= '0;
      tx_read_gray         <= '0;
      tx_held              <= 1'b1;
      skid_count           <= 2'd0;
      read_pending         <= 1'b0;
      address_pending      <= 1'b0;
      route_pending        <= 1'b0;
      word_pending         <= 1'b0;
      return_pending       <= 1'b0;
      data_pending         <= 1'b0;
      unread               <= '0;
      read_next_after_read <= 1'b0;
      read_next_after_idle <= 1'b0;
    end else begin
      tx_held         <= 1'b0;
      unread          <= commit_tx - tx_read;
      commit_tx       <= from_gray(commit_gray_tx);
      read_pending    <= b_read;
      address_pending <= read_pending;
      route_pending   <= address_pending;
      word_pending    <= route_pending;
      return_pending  <= word_pending;
      data_pending    <= return_pending;

      // next cycle's read if this cycle reads, and if it does not
      read_next_after_read <= (read_pending ? unread_three : unread_two) && settled < 3'd2;
      read_next_after_idle <= (read_pending ? unread_two : unread_one) && settled < 3'd3;

      if (b_read) begin
        tx_read      <= tx_read + 1'b1;
        tx_read_gray <= to_gray(tx_read + 1'b1);
      end
      skid_count <= skid_count + 2'(data_pending) - 2'(pop);
    end

  // READ ADDRESS COPIES
  // Each copy is cleared by a hold flag of its own, a cycle behind tx_hold,
  // so the hold reaches the four groups through a register beside each. A
  // flag is set only while its copy or a read in flight is non-zero, which
  // keeps the flags apart in synthesis. After the hold falls the first read
  // comes three cycles later at the earliest, so the late clear never meets
  // one. Each group also takes the side reset through a register of its
  // own, made by a LUT of its own in synthesis, because one reset net to
  // every copy spanned the 50 columns of the queue RAMs. A group enters and
  // leaves reset a cycle after the side, when no read is in flight.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    logic          reset_feed, reset_copy, hold;
    logic [AW-1:0] address;

`ifdef SYNTHESIS
    LUT4 #(.INIT(16'hAAAA)) u_reset_feed (.A(side_rst), .B(1'b0), .C(1'b0), .D(1'b0), .Z(reset_feed));
`else
    assign reset_feed = side_rst;
`endif

    always_ff @(posedge tx_clk)
      reset_copy <= reset_feed;

    always_ff @(posedge tx_clk or posedge reset_copy)
      if (reset_copy) begin
        hold    <= 1'b0;
        address <= '0;
      end else begin
        hold <= tx_hold && (address != '0 || read_pending);
        if (hold) address <= '0;
        else if (read_pending) address <= address + 1'b1;
      end

    assign read_copy[c] = address;
  end

  always_ff @(posedge tx_clk) begin
    for (int k = 0; k < SKID; k++) begin
      if (pop && k < SKID - 1) skid[k] <= skid[k + 1];
      if (data_pending && 2'(k) == skid_count - 2'(pop)) skid[k] <= ram_word_q;
    end
  end

  // WORD OUTPUT
  // word_ready of the transmitter comes from its reset and framing logic, so
  // words leave through two registers, and the skid sees a ready that is a
  // flip-flop. Both are emptied with the skid. word_ready arrives from across
  // the die, so the terms without it are kept as nets of their own and
  // word_ready passes one LUT to every register here.
  (* keep *) logic fill_next;         // a word for the output, out of hold
  (* keep *) logic word_kept;         // the output word stays unless taken
  (* keep *) logic spare_next;        // a second word waits behind the output

  assign fill_next  = !tx_hold && (spare_valid || skid_valid);
  assign word_kept  = !tx_hold && word_valid;
  assign spare_next = !tx_hold && word_valid && (spare_valid || skid_valid);

  always_ff @(posedge tx_clk or posedge side_rst)
    if (side_rst) begin
      word_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      word_valid  <= fill_next || (word_kept && !word_ready);
      spare_valid <= spare_next && !word_ready;
    end

  always_ff @(posedge tx_clk) begin
    if (!word_valid || word_ready) word <= spare_valid ? spare_word : skid[0];
    if (!spare_valid) spare_word <= skid[0];
  end

  // verilator lint_on SYNCASYNCNET
endmodule
