// Site unit: lane partials merged, thresholds, occupancy rows, drift sums and histogram.
module pix_site import fyne_pkg::*, pix_defs::*; (
  input  logic                              clk,
  input  logic                              rst,

  input  logic [6:0]                        x0,
  input  logic [6:0]                        rows,
  input  logic [4:0]                        hist_shift,

  input  logic                              active,        // a frame is open
  input  logic                              frame_begin,
  input  logic                              band,          // with frame_begin: the frame is a band
  input  logic [6:0]                        band_row,      // with frame_begin: its first site row
  input  logic                              detect,        // frame started closed
  input  logic                              abort,
  input  logic                              finish,        // frame closed with its rows
  input  logic                              divide_start,  // a frame result is due
  input  logic                              divide_enable, // with divide_start: divide the drift sums

  input  logic [LANES-1:0][1:0]             slot_full,
  output logic [1:0]                        slot_collect,
  output logic [LANES-1:0]                  read_enable,   // lanes whose partial is read
  output logic                              read_slot,
  output logic [LANES-1:0][3:0]             read_index,
  input  logic [LANES-1:0][PARTIAL_W-1:0]   read_data,

  output logic                              row_valid,
  output logic [6:0]                        row_index,
  output logic [6:0]                        rows_done,     // rows of the frame walked
  output logic [GRID-1:0]                   row_bits,
  output logic                              idle,
  output logic                              rows_complete, // every row of the frame sent, valid while idle

  input  logic                              threshold_we,
  input  logic [13:0]                       threshold_waddr,
  input  logic [THRESH_W-1:0]               threshold_wdata,

  output logic                              result_busy,   // drift of the last frame still being divided
  output logic                              result_valid,
  output logic signed [DRIFT_W-1:0]         drift_x,
  output logic signed [DRIFT_W-1:0]         drift_y,
  output logic                              drift_valid,
  input  logic [7:0]                        hist_addr,
  output logic [HIST_COUNT_W-1:0]           hist_count,

  output logic                              site_valid,
  output partial_t                          site_sum
);
  // ROW SEQUENCE
  logic        busy, issuing;
  logic [6:0]  issue_col;
  logic [2:0]  owner;
  logic [7:0]  owner_offset;     // window start minus the owner stripe's first column
  logic [13:0] row_base;         // 100 * row
  logic [6:0]  row_next;         // b + rows_done, the site row walked next

  // BAND
  // A band's rows start at its first row b, whose threshold base 100 b is
  // loaded a cycle after the frame begins, long before the first row is due.
  // Rows that would reach row 100 never fill their slots in the lanes, and
  // the row count stops short of them as well.
  logic       band_q, base_load;
  logic [6:0] first_row, band_limit;

  // LANE GEOMETRY
  // Each lane's first site column depends on x0 alone, so it is looked up
  // here instead of being routed from eight lanes. The table may land in
  // block RAM, so its output is registered twice.
  localparam logic [128*LANES*7-1:0] LOW_TABLE = low_table();

  logic [LANES*7-1:0]       low_entry, low_entry_q;
  logic [LANES-1:0][6:0]    col_low;

  always_ff @(posedge clk) begin
    low_entry   <= LOW_TABLE[x0*LANES*7 +: LANES*7];
    low_entry_q <= low_entry;
    col_low     <= low_entry_q;
  end

  // ROW READINESS
  // The slot flags of the eight lanes and the row count are compared one
  // cycle ahead. Their results are stale for a cycle after a row ends, and
  // for up to 15 cycles after a frame begins, while the lanes still flush
  // the aborted frame before. No row starts then and the unit is not idle.
  //
  // The slot is chosen by a copy of rows_done[0] taken a cycle late, because
  // rows_done[0] also leaves as read_slot for the eight lanes and is placed
  // towards them. hold is never zero in the cycle after rows_done changes,
  // so the late copy is never seen.
  logic [1:0] slots_ready;       // every lane has this slot full
  logic       rows_left;
  logic [3:0] hold;
  logic       ready_slot;        // rows_done[0] a cycle late

  always_ff @(posedge clk)
    for (int s = 0; s < 2; s++) begin
      logic every_lane;
      every_lane = 1'b1;
      for (int k = 0; k < LANES; k++)
        every_lane &= slot_full[k][s];
      slots_ready[s] <= every_lane;
    end

  always_ff @(posedge clk) begin
    rows_left     <= rows_done < (band_q ? band_limit : rows);
    rows_complete <= band_q || rows_done == rows;
    ready_slot    <= rows_done[0];
  end

  wire row_ready = active && !busy && hold == '0 && rows_left && slots_ready[ready_slot];

`ifndef SYNTHESIS
  always_ff @(posedge clk or posedge rst)
    if (!rst && hold == '0 && ready_slot != rows_done[0])
      $fatal(1, "pix_site: ready_slot is late while hold is zero");
`endif

  wire [3:0] owner_local = 4'(issue_col - col_low[owner]);
  wire [3:0] next_local  = 4'(issue_col - col_low[3'(owner + 3'd1)]);
  wire       straddle    = owner_offset >= 8'(STRIPE_COLS - WINDOW + 1) && owner != 3'd7;

  // SITE PIPELINE
  // The lanes register the read index, the accumulator output and the
  // chosen partial, so partials arrive in P3, three stages after P0.
  logic                       p0_valid, p0_straddle, p0_last;
  logic [6:0]                 p0_col;
  logic [2:0]                 p0_owner;
  logic [3:0]                 p0_local, p0_next_local;
  logic                       p1_valid, p1_last;
  logic [6:0]                 p1_col;
  logic                       p2_valid, p2_last;
  logic [6:0]                 p2_col;
  logic                       p3_valid, p3_last;
  logic [6:0]                 p3_col;
  logic [PARTIAL_W-1:0]       left_part, right_part;
  logic signed [THRESH_W-1:0] p4_threshold, p5_threshold;
  logic                       p4_valid, p4_last;
  logic [6:0]                 p4_col;
  logic [PARTIAL_W-1:0]       p4_left, p4_right;
  logic                       p5_valid, p5_last;
  logic [6:0]                 p5_col;
  logic signed [SUM_W-1:0]    p5_occ, p5_x, p5_y;
  logic                       p6_valid, p6_last, p6_occupied;
  logic [6:0]                 p6_col;
  logic signed [SUM_W-1:0]    p6_occ, p6_x, p6_y;
  logic signed [SUM_W-1:0]    p6_shifted;
  logic                       h1_valid;
  logic [7:0]                 h1_bin;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy         <= 1'b0;
      issuing      <= 1'b0;
      issue_col    <= '0;
      owner        <= '0;
      owner_offset <= '0;
      row_base     <= '0;
      rows_done    <= '0;
      row_next     <= '0;
      band_q       <= 1'b0;
      base_load    <= 1'b0;
      first_row    <= '0;
      band_limit   <= '0;
      hold         <= 4'd15;
      p0_valid     <= 1'b0;
      p1_valid     <= 1'b0;
      p2_valid     <= 1'b0;
      p3_valid     <= 1'b0;
      p4_valid     <= 1'b0;
      p5_valid     <= 1'b0;
      p6_valid     <= 1'b0;
      h1_valid     <= 1'b0;
      slot_collect <= '0;
      row_valid    <= 1'b0;
      idle         <= 1'b0;
    end else begin
      slot_collect <= '0;
      row_valid    <= 1'b0;
      idle         <= !busy && !row_ready && !row_valid && hold == '0;
      p0_valid     <= issuing;
      p1_valid     <= p0_valid;
      p2_valid     <= p1_valid;
      p3_valid     <= p2_valid;
      p4_valid     <= p3_valid;
      p5_valid     <= p4_valid;
      p6_valid     <= p5_valid;
      h1_valid     <= p6_valid && detect;

      // The column walk returns to its start whenever it is not issuing, so
      // the row start only sets two flags.
      if (row_ready) begin
        busy    <= 1'b1;
        issuing <= 1'b1;
      end

      if (!issuing) begin
        issue_col    <= '0;
        owner        <= '0;
        owner_offset <= {1'b0, x0};
      end else begin
        issue_col <= issue_col + 7'd1;
        if (issue_col == 7'(GRID - 1)) issuing <= 1'b0;
        if (owner_offset + 8'(PITCH) >= 8'(STRIPE_COLS)) begin
          owner_offset <= owner_offset + 8'(PITCH) - 8'(STRIPE_COLS);
          owner        <= owner + 3'd1;
        end else begin
          owner_offset <= owner_offset + 8'(PITCH);
        end
      end

      if (hold != '0) hold <= hold - 4'd1;

      if (p6_valid && p6_last) begin
        hold      <= (hold > 4'd1) ? hold - 4'd1 : 4'd1;
        busy      <= 1'b0;
        row_valid <= 1'b1;
        rows_done <= rows_done + 7'd1;
        row_next  <= row_next + 7'd1;
        row_base  <= row_base + 14'(GRID);
        slot_collect[rows_done[0]] <= 1'b1;
      end

      base_load <= frame_begin;
      if (base_load)
        row_base <= ({7'd0, first_row} << 6) + ({7'd0, first_row} << 5) + ({7'd0, first_row} << 2);

      if (frame_begin) begin
        hold       <= 4'd15;
        rows_done  <= '0;
        row_base   <= '0;
        band_q     <= band;
        first_row  <= band ? band_row : 7'd0;
        row_next   <= band ? band_row : 7'd0;
        band_limit <= band_row < 7'(GRID) ? 7'(GRID) - band_row : 7'd0;
      end

      if (abort) begin
        busy      <= 1'b0;
        issuing   <= 1'b0;
        p0_valid  <= 1'b0;
        p1_valid  <= 1'b0;
        p2_valid  <= 1'b0;
        p3_valid  <= 1'b0;
        p4_valid  <= 1'b0;
        p5_valid  <= 1'b0;
        p6_valid  <= 1'b0;
        h1_valid  <= 1'b0;
        row_valid <= 1'b0;
      end
    end

  // idle is a cycle old when the controller sees it. A row that becomes ready
  // in that cycle cannot belong to a closing frame, because its last slot
  // reaches slots_ready a cycle before the lanes' last line events make the
  // frame close.
  assign read_slot   = rows_done[0];
  assign row_index   = row_next - 7'd1;

  always_comb
    for (int k = 0; k < LANES; k++) begin
      read_index[k]  = (3'(k) == p0_owner) ? p0_local : p0_next_local;
      read_enable[k] = p0_valid && (3'(k) == p0_owner || (p0_straddle && 3'(k) == 3'(p0_owner + 3'd1)));
    end

  // A lane's read_data is zero unless the lane was read three cycles
  // before, and the two lanes read for a site are neighbours, one even and
  // one odd. The two parts are therefore the OR of the even lanes and the OR
  // of the odd lanes, which are only added, so each lane's partial goes to one
  // OR tree and no lane flag follows it. These 648 wires from the lanes
  // across the middle of the die to the site unit, each of which had gone to
  // two selects, led the overuse of a seed that did not route.
  function automatic logic [PARTIAL_W-1:0] any_of(int first);
    return (read_data[first] | read_data[first + 2]) | (read_data[first + 4] | read_data[first + 6]);
  endfunction

  assign left_part  = any_of(0);
  assign right_part = any_of(1);

  // THRESHOLDS
  // Five banks of 2,048 entries, each registered on its own before the bank
  // is selected, because the block RAM output and a five-way multiplexer do
  // not fit in one cycle at 133 MHz. Thresholds are written only under the
  // grant, so the banks are marked no_rw_check like the lanes' tables.
  localparam int THRESHOLD_BANKS = 5;

  wire [13:0] threshold_raddr = row_base + 14'(p1_col);
  logic [2:0] p2_bank, p3_bank;
  logic [THRESHOLD_BANKS-1:0][THRESH_W-1:0] threshold_q, p3_thresholds;

  for (genvar b = 0; b < THRESHOLD_BANKS; b++) begin : g_threshold
    (* no_rw_check *) logic [THRESH_W-1:0] threshold_mem [2048];

    always_ff @(posedge clk)
      if (threshold_we && threshold_waddr[13:11] == b[2:0])
        threshold_mem[threshold_waddr[10:0]] <= threshold_wdata;

    logic [THRESH_W-1:0] entry_q;

    always_ff @(posedge clk)
      entry_q <= threshold_mem[threshold_raddr[10:0]];

    assign threshold_q[b] = entry_q;
  end

  always_ff @(posedge clk) begin
    // P0
    p0_col        <= issue_col;
    p0_owner      <= owner;
    p0_local      <= owner_local;
    p0_next_local <= next_local;
    p0_straddle   <= straddle;
    p0_last       <= issue_col == 7'(GRID - 1);

    // P1
    p1_col      <= p0_col;
    p1_last     <= p0_last;

    // P2
    p2_col      <= p1_col;
    p2_bank     <= threshold_raddr[13:11];
    p2_last     <= p1_last;

    // P3
    p3_col       <= p2_col;
    p3_last      <= p2_last;
    p3_bank       <= p2_bank;
    p3_thresholds <= threshold_q;

    // P4
    p4_col       <= p3_col;
    p4_last      <= p3_last;
    p4_left      <= left_part;
    p4_right     <= right_part;
    p4_threshold <= p3_thresholds[p3_bank];

    // P5
    p5_col       <= p4_col;
    p5_last      <= p4_last;
    p5_occ       <= p4_left[3*SUM_W-1:2*SUM_W] + p4_right[3*SUM_W-1:2*SUM_W];
    p5_x         <= p4_left[2*SUM_W-1:SUM_W] + p4_right[2*SUM_W-1:SUM_W];
    p5_y         <= p4_left[SUM_W-1:0] + p4_right[SUM_W-1:0];
    p5_threshold <= p4_threshold;

    // P6
    p6_col      <= p5_col;
    p6_last     <= p5_last;
    p6_occ      <= p5_occ;
    p6_x        <= p5_x;
    p6_y        <= p5_y;
    p6_occupied <= p5_occ >= p5_threshold;
    p6_shifted  <= p5_occ >>> hist_shift;
    if (p5_valid) row_bits <= {p5_occ >= p5_threshold, row_bits[GRID-1:1]};
  end

  assign site_valid   = p6_valid && detect;
  assign site_sum.row = row_index + 7'd1;
  assign site_sum.col = p6_col;
  assign site_sum.occ = p6_occ;
  assign site_sum.x   = p6_x;
  assign site_sum.y   = p6_y;

  // DRIFT SUMS
  // The sums are cleared at every frame start, which comes before any division.
  logic signed [39:0] total_o;
  logic signed [40:0] total_x, total_y;

  always_ff @(posedge clk)
    if (frame_begin) begin
      total_o <= '0;
      total_x <= '0;
      total_y <= '0;
    end else if (p6_valid && p6_occupied && detect) begin
      total_o <= total_o + 40'(p6_occ);
      total_x <= total_x + 41'(p6_x);
      total_y <= total_y + 41'(p6_y);
    end

  // The divider has a reset register of its own, released a cycle after the
  // site unit, so that neither copy drives more than a few hundred flip-flops.
  logic divider_rst;

  always_ff @(posedge clk or posedge rst)
    if (rst) divider_rst <= 1'b1;
    else     divider_rst <= 1'b0;

  pix_drift_divider u_divider (
    .clk          (clk),
    .rst          (divider_rst),
    .start        (divide_start),
    .enable       (divide_enable),
    .total_o      (total_o),
    .total_x      (total_x),
    .total_y      (total_y),
    .busy         (result_busy),
    .done         (result_valid),
    .drift_x      (drift_x),
    .drift_y      (drift_y),
    .drift_valid  (drift_valid)
  );

  // HISTOGRAM
  // Two banks: one counts the frame in progress, the other holds the last
  // closed frame for export. They swap when a frame closes. An aborted frame
  // only clears its counting bank, so the export bank still holds the frame
  // before while its result is read. A clear takes 256 cycles, long before
  // the first row of the next frame.
  logic       active_bank;
  logic       clearing;
  logic [7:0] clear_addr;
  wire  [7:0] bin = (p6_shifted < 0) ? 8'd0 : (p6_shifted > 255) ? 8'd255 : p6_shifted[7:0];
  logic [HIST_COUNT_W-1:0] bank_q [2];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      active_bank <= 1'b0;
      clearing    <= 1'b1;
      clear_addr  <= '0;
    end else if (finish || abort) begin
      if (finish) active_bank <= !active_bank;
      clearing   <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'd255) clearing <= 1'b0;
    end

  // The count read for a site is registered before it is incremented, so the
  // two sites before it may still have their writes in flight. Their new counts
  // are taken instead of the memory when the bin matches, the later one first.
  logic                    h2_valid, h3_valid;
  logic [7:0]              h2_bin, h3_bin;
  logic                    h2_after_one, h2_after_two;
  logic [HIST_COUNT_W-1:0] h2_read, h3_count, h4_count;
  logic [HIST_COUNT_W-1:0] new_count;

  assign new_count = (h2_after_one ? h3_count : h2_after_two ? h4_count : h2_read) + 1'b1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      h2_valid <= 1'b0;
      h3_valid <= 1'b0;
    end else begin
      h2_valid <= h1_valid && !abort;
      h3_valid <= h2_valid && !abort;
    end

  always_ff @(posedge clk) begin
    h1_bin       <= bin;
    h2_bin       <= h1_bin;
    h3_bin       <= h2_bin;
    h2_after_one <= h2_valid && h2_bin == h1_bin;
    h2_after_two <= h3_valid && h3_bin == h1_bin;
    h2_read      <= bank_q[active_bank];
    h3_count     <= new_count;
    h4_count     <= h3_count;
  end

  for (genvar b = 0; b < 2; b++) begin : g_hist
    (* ram_style = "block" *) logic [HIST_COUNT_W-1:0] count_mem [256];
    wire                     mine = active_bank == b[0];

    always_ff @(posedge clk)
      if (mine && clearing)      count_mem[clear_addr] <= '0;
      else if (mine && h2_valid) count_mem[h2_bin] <= new_count;

    logic [HIST_COUNT_W-1:0] count_q;

    always_ff @(posedge clk)
      count_q <= count_mem[mine ? bin : hist_addr];

    assign bank_q[b] = count_q;
  end

  assign hist_count = bank_q[!active_bank];
endmodule
