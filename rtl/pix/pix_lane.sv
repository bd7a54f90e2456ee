// Pixel lane: offset correction, kernel products and partial site sums of one stripe.
module pix_lane import fyne_pkg::*, pix_defs::*; #(
  parameter int LANE = 0
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 stripe_valid,
  output logic                 stripe_ready,
  input  pix_word_t            stripe_word,

  input  logic [6:0]           x0,
  input  logic [6:0]           rows,
  input  logic signed [7:0]    row_start,     // site row holding line 0 in its first 12 lines
  input  logic [3:0]           row_start_v,

  input  logic                 frame_start,
  input  logic                 flush_in,
  input  logic                 fault_in,      // link lost or rx in reset
  output logic                 waiting,       // line 0 at the head between frames
  output logic [7:0]           waiting_band,  // HDR0 bits 11:4 of that line 0
  output logic                 restart,       // line 0 at the head in mid-frame
  output logic                 line_bad,
  output logic                 done,          // last line of the frame accumulated

  output logic [1:0]           slot_full,
  input  logic [1:0]           slot_collect,
  input  logic                 read_enable,   // this lane's partial is read
  input  logic                 read_slot,
  input  logic [3:0]           read_index,
  output logic [PARTIAL_W-1:0] read_data,

  input  table_write_t         table_write,

  output pix_crop_defs::crop_tap_t crop_tap
);
  localparam logic [128*COL_ENTRY_W-1:0] COLUMNS = column_table(LANE);
  localparam int CLASS_FIRST = class_first(LANE);
  localparam int FIRST_PIXEL = LANE * STRIPE_COLS;

  typedef row_role_t [1:0] row_roles_t;

  function automatic row_roles_t roles_of(logic signed [7:0] site, logic [3:0] v, logic [6:0] rows_used);
    row_roles_t roles;
    logic signed [7:0] above;
    logic signed [7:0] limit;

    above = site - 8'sd1;
    limit = $signed({1'b0, rows_used});
    roles = '0;

    roles[0].valid = v < 4'd8 && site >= 0 && site < limit;
    roles[0].row   = site[6:0];
    roles[0].v_low = v[2:0];
    roles[0].first = v == 4'd0;

    if (v >= 4'd8) begin
      roles[1].valid = site >= 0 && site < limit;
      roles[1].row   = site[6:0];
      roles[1].v_low = v[2:0];
    end else if (v < 4'd4) begin
      roles[1].valid = above >= 0 && above < limit;
      roles[1].row   = above[6:0];
      roles[1].v_low = v[2:0] + 3'd4;
      roles[1].last  = v == 4'd3;
    end
    return roles;
  endfunction

  // GEOMETRY
  logic [6:0]        col_low;       // first site column the stripe touches
  logic signed [7:0] col_start;
  logic [3:0]        col_start_u;
  logic signed [5:0] col_start_local;
  logic [3:0]        col_start_left;  // col_start_local - 1, low bits
  logic [3:0]        col_start_odd;   // column index of the odd kernel banks

  logic [COL_ENTRY_W-1:0] col_entry, col_entry_q;

  // The lookup may land in block RAM, whose output is slow, so it is
  // registered twice. The subtraction shares the second register, so the
  // column values are still ready for a frame that starts right after the close.
  always_ff @(posedge clk) begin
    col_entry   <= COLUMNS[x0*COL_ENTRY_W +: COL_ENTRY_W];
    col_entry_q <= col_entry;
    {col_low, col_start, col_start_u} <= col_entry_q;
    col_start_local <= 6'(col_entry_q[11:4] - {1'b0, col_entry_q[18:12]});
    col_start_left  <= 4'(col_entry_q[7:4] - col_entry_q[15:12] - 4'd1);
    col_start_odd   <= 4'(col_entry_q[7:4] - col_entry_q[15:12] - {3'd0, col_entry_q[3:0] < 4'd8});
  end

  // TABLE WRITES
  // Tables are written only under the grant, while no frame that started
  // closed is in the lanes. Their memories are therefore marked no_rw_check,
  // which drops the read-during-write bypass that yosys would otherwise add.
  table_write_t table_q;

  logic [3:0]          kernel_we;
  logic [9:0]          kernel_waddr [4];
  logic [KENTRY_W-1:0] kernel_wdata [4];
  logic                class_we;
  logic [11:0]         class_waddr;
  logic [3:0]          class_wdata;
  logic                offset_we;
  logic [7:0]          offset_waddr;
  logic [PIXEL_W-1:0]  offset_wdata;

  wire [6:0]  table_row    = table_q.index[13:7];
  wire [6:0]  table_col    = table_q.index[6:0];
  wire [10:0] table_column = table_q.index[10:0];

  // Columns below the lane's first wrap to large values and fail the range check.
  wire [6:0]  class_local  = table_col - 7'(CLASS_FIRST);
  wire [10:0] offset_local = table_column - 11'(FIRST_PIXEL);

  // Each kernel bank registers its own bank compare, which then enables only
  // that bank's write registers. The bank bits of table_q had driven the
  // enables of all four banks.
  logic [3:0] bank_hit;     // table_q is a write of this bank, if a kernel write

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      table_q      <= '0;
      bank_hit     <= 4'b0001;
      kernel_we    <= '0;
      class_we     <= 1'b0;
      offset_we    <= 1'b0;
    end else begin
      table_q      <= table_write;
      for (int b = 0; b < 4; b++)
        bank_hit[b] <= table_write.index[11:10] == 2'(b);
      kernel_we    <= (table_q.kind == TW_KERNEL) ? bank_hit : 4'd0;
      class_we     <= table_q.kind == TW_CLASS && class_local < 7'(CLASS_COLS);
      offset_we    <= table_q.kind == TW_OFFSET && offset_local < 11'(STRIPE_COLS);
    end

  // Each kernel bank has its own write address and data, loaded only for
  // writes to that bank. The copies therefore differ, synthesis keeps them,
  // and each can be placed at its block RAM.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++)
      if (bank_hit[b]) begin
        kernel_waddr[b] <= table_q.index[9:0];
        kernel_wdata[b] <= table_q.data;
      end
    class_waddr   <= {table_row, class_local[4:0]};
    class_wdata   <= table_q.data[3:0];
    offset_waddr  <= offset_local[7:0];
    offset_wdata  <= table_q.data[PIXEL_W-1:0];
  end

  // FRAME CONTROLLER SIGNALS
  // Registered at the lane in both directions, because the controller is far
  // from most lanes. A lane therefore flushes a few cycles after the abort,
  // and the words it takes meanwhile are flushed with the rest.
  logic start_seen, flush, fault;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      start_seen <= 1'b0;
      fault      <= 1'b0;
    end else begin
      start_seen <= frame_start;
      fault      <= fault_in;
    end

  // FLUSH COPIES
  // The lane spans its twelve multipliers, so the flush is registered once
  // for each group of its loads: input control, front stages, products, each
  // running sum and the row events. In synthesis every copy takes flush_in
  // through a LUT of its own, because yosys merges registers with one input.
  localparam int FLUSH_COPIES = 8;

  logic [FLUSH_COPIES-1:0] flush_feed, flush_copy;
  logic                    flush_front, flush_product, flush_tail;
  logic [1:0]              flush_sum [2];    // [slot][parity]

  for (genvar c = 0; c < FLUSH_COPIES; c++) begin : g_flush
`ifdef SYNTHESIS
    LUT4 #(.INIT(16'hAAAA)) u_feed (.A(flush_in), .B(1'b0), .C(1'b0), .D(1'b0), .Z(flush_feed[c]));
`else
    assign flush_feed[c] = flush_in;
`endif
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) flush_copy <= '0;
    else     flush_copy <= flush_feed;

  assign flush         = flush_copy[0];
  assign flush_front   = flush_copy[1];
  assign flush_product = flush_copy[2];
  assign flush_sum[0]  = flush_copy[4:3];
  assign flush_sum[1]  = flush_copy[6:5];
  assign flush_tail    = flush_copy[7];

  // INPUT REGISTER
  // The stripe word is registered before anything decodes it, so the route
  // from the stripe FIFO ends at flip-flops.
  pix_word_t arrive_word;
  logic      arrive_valid;

  wire stripe_take = stripe_valid && stripe_ready;

  always_ff @(posedge clk)
    arrive_word <= stripe_word;

  always_ff @(posedge clk or posedge rst)
    if (rst) arrive_valid <= 1'b0;
    else     arrive_valid <= stripe_take;

  // INPUT BUFFER
  // A ring of four places with a registered ready. A taken word lands one
  // cycle after the take, so ready counts it as stored already, and counts a
  // take whenever ready was set, because stripe_valid arrives from the
  // receiver's side of the die. The line start flags are decoded on the way
  // in, which keeps the head's compares off the ready logic.
  pix_word_t  buffer [4];
  logic [3:0] buffer_zero;    // the word is the line start of line 0
  logic [3:0] buffer_band;    // the same, with the band bit set in HDR0
  logic [3:0] buffer_start;
  logic [1:0] write_place, read_place;
  logic [2:0] buffer_used;
  logic       in_valid, in_ready;
  pix_word_t  in_word;

  wire       in_take     = in_valid && in_ready;
  wire [2:0] used_next   = buffer_used + 3'(arrive_valid) - 3'(in_take);

  assign in_valid = buffer_used != '0;
  assign in_word  = buffer[read_place];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      buffer_used  <= '0;
      write_place  <= '0;
      read_place   <= '0;
      stripe_ready <= 1'b0;
    end else begin
      buffer_used  <= used_next;
      stripe_ready <= used_next + 3'(stripe_ready) <= 3'd3;
      if (arrive_valid) write_place <= write_place + 2'd1;
      if (in_take)      read_place  <= read_place + 2'd1;
    end

  always_ff @(posedge clk)
    if (arrive_valid) begin
      buffer[write_place]       <= arrive_word;
      buffer_zero[write_place]  <= arrive_word.kind == PW_LINE_START && arrive_word.data[22:12] == 11'd0;
      buffer_band[write_place]  <= arrive_word.data[HDR_BAND_BIT];
      buffer_start[write_place] <= arrive_word.kind == PW_LINE_START;
    end

  // INPUT CONTROL
  typedef enum logic [1:0] {WAIT, LOAD, RUN} state_e;

  state_e state;
  logic   permit;          // this frame's line 0 may be taken
  logic   load_done;

  wire head_start = in_valid && buffer_start[read_place];
  wire head_zero  = in_valid && buffer_zero[read_place];
  wire head_last  = in_word.data[23];
  wire head_band  = buffer_band[read_place];

  // BAND
  // A band is taken as a short frame whose row 0 starts at its line 0. Rows
  // count from 0 inside the lane, and only the class loads and the crop tags
  // add the band's first row. Rows that would reach row 100 are never valid.
  logic       band;
  logic [6:0] band_row;       // first site row of a band, 0 for a frame
  logic [6:0] band_limit;     // rows of the band below row 100

  wire [6:0] row_limit = band ? band_limit : rows;

  logic signed [7:0] line_site;   // site row with v in 0..11 on the current line
  logic [3:0]        line_v;
  logic              line_last;
  row_roles_t        line_roles;
  logic signed [7:0] next_site;
  logic [3:0]        next_v;
  row_roles_t        next_roles;
  row_roles_t        start_roles;
  logic              next_loads;     // the next line has v = 4 below a row still to come
  logic [6:0]        next_load_row;
  logic              next_load_slot;  // slot of that row, by its index inside the frame

  // Line starts are at least 162 cycles apart, so the values of the next line
  // are prepared over two register stages.
  always_ff @(posedge clk) begin
    if (line_v == 4'd11) begin
      next_site <= line_site + 8'sd1;
      next_v    <= 4'd0;
    end else begin
      next_site <= line_site;
      next_v    <= line_v + 4'd1;
    end
    next_roles    <= roles_of(next_site, next_v, row_limit);
    start_roles   <= roles_of(row_start, row_start_v, rows);
    next_loads    <= next_v == 4'd4 && next_site >= -8'sd1 && next_site + 8'sd1 < $signed({1'b0, row_limit});
    next_load_row  <= 7'(next_site + 8'sd1) + band_row;
    next_load_slot <= !next_site[0];
  end

  // A window row may only start once the site unit has collected the row
  // that used the same accumulator slot two rows earlier. Line 0 is checked
  // too, because the last row of the frame before may still be unread. A
  // band's line 0 always starts its row 0 in slot 0.
  // The checks are registered. A slot is marked full at least eight lines
  // before a row needs it again, so only its release is seen a cycle late.
  logic start_stall, zero_stall, band_stall;

  always_ff @(posedge clk) begin
    start_stall <= next_roles[0].valid && next_roles[0].first && slot_full[next_roles[0].row[0]];
    zero_stall  <= start_roles[0].valid && start_roles[0].first && slot_full[start_roles[0].row[0]];
    band_stall  <= slot_full[0];
  end

  // Between frames a link fault discards every word. The receiver finishes
  // a line cut by the fault with zeros, and its line 0 must not start a frame.
  wire take_zero = state == WAIT && head_zero && !fault;

  // The buffer is empty in reset, so rst needs no term here and stays off
  // the data path.
  always_comb begin
    in_ready = 1'b0;
    if (!flush)
      case (state)
        WAIT:    in_ready = !head_zero || fault || (permit && !(head_band ? band_stall : zero_stall));
        RUN:     in_ready = !head_zero && !(head_start && start_stall);
        default: in_ready = 1'b0;
      endcase
  end

  wire accept = in_valid && in_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      waiting <= 1'b0;
      restart <= 1'b0;
    end else begin
      waiting <= take_zero && !flush;
      restart <= state == RUN && head_zero && !flush;
    end

  always_ff @(posedge clk)
    waiting_band <= in_word.data[11:4];

  // COLUMN TRACKING
  logic signed [7:0] col_site;     // site column with u in 0..11 at the next pixel
  logic [3:0]        col_u;
  logic signed [5:0] col_local;
  logic [7:0]        col_index;

  wire site_in_grid  = col_site >= 0 && col_site < 8'sd100;
  wire left_in_grid  = col_site >= 8'sd1 && col_site <= 8'sd100;

  // CLASS CACHE LOAD
  logic       load_busy, load_slot;
  logic [6:0] load_row;
  logic [3:0] load_count;
  logic       load_read, load_read_slot;
  logic [3:0] load_read_index;
  logic       load_write, load_write_slot;
  logic [3:0] load_write_index;
  logic [3:0] class_read, class_q;
  logic       load_request;
  logic [6:0] load_request_row;

  // TAKEN WORD
  // Line and column tracking, class loads and stage 0 follow the accepted
  // word one cycle later, which keeps the accept decision off their wide
  // enables. Line starts are far apart, so the late line values are never
  // seen by the stall checks.
  pix_word_t taken_word;
  logic      taken_valid, taken_zero, taken_run;

  wire taken_start = taken_valid && taken_word.kind == PW_LINE_START;
  wire taken_pixel = taken_valid && taken_word.kind == PW_PIXEL;

  // HDR0 of the line 0 taken, for the band registers
  wire       taken_band  = taken_word.data[HDR_BAND_BIT];
  wire [6:0] taken_first = taken_word.data[10:4];
  wire       taken_fits  = taken_first < 7'(GRID);
  row_roles_t band_roles;

  always_comb begin
    band_roles          = '0;
    band_roles[0].valid = taken_fits;
    band_roles[0].first = 1'b1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      band       <= 1'b0;
      band_row   <= '0;
      band_limit <= '0;
    end else if (taken_zero) begin
      band       <= taken_band;
      band_row   <= taken_band ? taken_first : 7'd0;
      band_limit <= taken_fits ? 7'(GRID) - taken_first : 7'd0;
    end

  always_ff @(posedge clk)
    taken_word <= in_word;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      taken_valid <= 1'b0;
      taken_zero  <= 1'b0;
      taken_run   <= 1'b0;
    end else begin
      taken_valid <= accept;
      taken_zero  <= accept && take_zero;
      taken_run   <= accept && state == RUN;
    end

  // The state and the last-line flag follow the accept at once, because the
  // next word's ready depends on them.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state     <= WAIT;
      permit    <= 1'b0;
      line_last <= 1'b0;
    end else begin
      if (flush)                    permit <= 1'b0;
      else if (start_seen)          permit <= 1'b1;
      else if (accept && take_zero) permit <= 1'b0;

      if (flush) state <= WAIT;
      else case (state)
        WAIT:
          if (accept && take_zero) begin
            state     <= LOAD;
            line_last <= head_last;
          end
        LOAD:
          if (load_done && !taken_valid) state <= RUN;
        default:
          if (accept && head_start) begin
            line_last <= head_last;
          end else if (accept && in_word.kind == PW_LINE_END && line_last) begin
            state <= WAIT;
          end
      endcase
    end

  // LINE AND COLUMN TRACKING
  logic [3:0] col_left;     // col_local - 1, low bits
  logic [3:0] col_odd;      // col_u >= 8 ? col_local : col_left, low bits

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      line_site   <= '0;
      line_v      <= '0;
      line_roles  <= '0;
      col_site    <= '0;
      col_u       <= '0;
      col_local   <= '0;
      col_left    <= '0;
      col_odd     <= '0;
      col_index   <= '0;
    end else begin
      if (taken_zero) begin
        line_site  <= taken_band ? 8'sd0 : row_start;
        line_v     <= taken_band ? 4'd0 : row_start_v;
        line_roles <= taken_band ? band_roles : start_roles;
      end else if (taken_run && taken_start) begin
        line_site  <= next_site;
        line_v     <= next_v;
        line_roles <= next_roles;
      end

      if (taken_start) begin
        col_site  <= col_start;
        col_u     <= col_start_u;
        col_local <= col_start_local;
        col_left  <= col_start_left;
        col_odd   <= col_start_odd;
        col_index <= '0;
      end else if (taken_pixel) begin
        col_index <= col_index + 8'd1;
        if (col_u == 4'd11) begin
          col_u     <= '0;
          col_site  <= col_site + 8'sd1;
          col_local <= col_local + 6'sd1;
          col_left  <= col_left + 4'd1;
          col_odd   <= col_left + 4'd1;
        end else begin
          col_u   <= col_u + 4'd1;
          col_odd <= col_u >= 4'd7 ? col_local[3:0] : col_left;
        end
      end
    end

  // Row 0 is loaded before the pixels of line 0 are let through. Every later
  // row, row 1 included, is loaded on the line where the row above has v = 4,
  // eight lines before its first use, so the frame start waits for one row.
  assign load_request     = taken_run && taken_start && next_loads;
  assign load_request_row = next_load_row;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      load_busy   <= 1'b0;
      load_read   <= 1'b0;
      load_write  <= 1'b0;
      load_slot   <= 1'b0;
      load_row    <= '0;
      load_count  <= '0;
      load_read_slot   <= 1'b0;
      load_read_index  <= '0;
      load_write_slot  <= 1'b0;
      load_write_index <= '0;
    end else begin
      load_read        <= load_busy;
      load_read_slot   <= load_slot;
      load_read_index  <= load_count;
      load_write       <= load_read;
      load_write_slot  <= load_read_slot;
      load_write_index <= load_read_index;

      if (flush) begin
        load_busy   <= 1'b0;
      end else if (taken_zero) begin
        load_busy   <= 1'b1;
        load_row    <= taken_band ? taken_first : 7'd0;
        load_slot   <= 1'b0;
        load_count  <= '0;
      end else if (load_request) begin
        load_busy   <= 1'b1;
        load_row    <= load_request_row;
        load_slot   <= next_load_slot;
        load_count  <= '0;
      end else if (load_busy) begin
        load_count <= load_count + 4'd1;
        if (load_count == 4'(LANE_SITES - 1)) begin
          load_count <= '0;
          load_busy  <= 1'b0;
        end
      end
    end

  assign load_done = !load_busy && !load_read && !load_write;

  (* no_rw_check *) logic [3:0] class_mem [4096];
  wire [11:0] class_raddr = {load_row, 5'(col_low - 7'(CLASS_FIRST)) + {1'b0, load_count}};

  always_ff @(posedge clk)
    if (class_we) class_mem[class_waddr] <= class_wdata;

  // The block RAM output passes a register before it fans out to the cache.
  always_ff @(posedge clk) begin
    class_read <= class_mem[class_raddr];
    class_q    <= class_read;
  end

  // The cache holds the classes of two site rows, one per row slot, in LUT
  // RAM of 16 entries by 4 bits. Each slot has two copies, one read at the
  // even banks' column and one at the odd banks', so every read is one LUT
  // RAM read and the row role only selects between the two slots. A load
  // writes a slot that no role of the current line uses (the row two above
  // the loaded one has ended at v = 4), as the register array before it did.
  logic [3:0] class_even [2];   // by slot, at col_local
  logic [3:0] class_odd  [2];   // by slot, at col_odd

  for (genvar c = 0; c < 2; c++) begin : g_class_slot
    (* ram_style = "distributed", no_rw_check *) logic [3:0] cache_even [16];
    (* ram_style = "distributed", no_rw_check *) logic [3:0] cache_odd  [16];

    always_ff @(posedge clk)
      if (load_write && load_write_slot == c[0]) begin
        cache_even[load_write_index] <= class_q;
        cache_odd[load_write_index]  <= class_q;
      end

    assign class_even[c] = cache_even[col_local[3:0]];
    assign class_odd[c]  = cache_odd[col_odd];
  end

  // STAGE 0: ACCEPTED WORD
  logic               s0_valid, s0_end, s0_good, s0_last;
  logic [PIXEL_W-1:0] s0_pixel;
  row_roles_t         s0_rows;
  logic [1:0]         s0_col_valid;
  logic [3:0]         s0_col_local [2];
  logic [2:0]         s0_u_low [2];
  logic [3:0]         s0_class [4];      // by kernel bank
  (* no_rw_check *) logic [PIXEL_W-1:0] offset_mem [256];
  logic [PIXEL_W-1:0] offset_q;
  logic [PIXEL_W-1:0] offset_out;

  always_ff @(posedge clk)
    if (offset_we) offset_mem[offset_waddr] <= offset_wdata;

  always_ff @(posedge clk)
    offset_q <= offset_mem[col_index];

  wire taken_pipe = taken_run && taken_word.kind != PW_LINE_START;

  always_ff @(posedge clk or posedge rst)
    if (rst) s0_valid <= 1'b0;
    else     s0_valid <= taken_pipe && !flush;

  // CROP TAP
  // Pixels with u and v in 5..10 of a site in the grid, raw, with the line
  // ends of crop lines. The crop path never holds the lane.
  wire crop_line = line_v >= 4'd5 && line_v <= 4'd10 && line_site >= 0
                   && line_site < $signed({1'b0, row_limit});
  wire crop_word = taken_pipe && !flush && crop_line;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      crop_tap <= '0;
    end else begin
      crop_tap.pixel    <= crop_word && taken_word.kind == PW_PIXEL && col_u >= 4'd5 && col_u <= 4'd10
                           && site_in_grid;
      crop_tap.line_end <= crop_word && taken_word.kind == PW_LINE_END;
      crop_tap.value    <= taken_word.data[PIXEL_W-1:0];
      crop_tap.column   <= col_site[6:0];
      crop_tap.slot     <= 3'(col_u - 4'd5);
      crop_tap.row      <= line_site[6:0] + band_row;
      crop_tap.line     <= 3'(line_v - 4'd5);
    end

  always_ff @(posedge clk) begin
    s0_end   <= taken_word.kind == PW_LINE_END;
    s0_good  <= taken_word.data[0];
    s0_last  <= line_last;
    s0_pixel <= taken_word.data[PIXEL_W-1:0];
    s0_rows  <= line_roles;

    s0_col_valid[0] <= col_u < 4'd8 && site_in_grid;
    s0_col_local[0] <= col_local[3:0];
    s0_u_low[0]     <= col_u[2:0];

    if (col_u >= 4'd8) begin
      s0_col_valid[1] <= site_in_grid;
      s0_col_local[1] <= col_local[3:0];
      s0_u_low[1]     <= col_u[2:0];
    end else begin
      s0_col_valid[1] <= col_u < 4'd4 && left_in_grid;
      s0_col_local[1] <= col_left;
      s0_u_low[1]     <= col_u[2:0] + 3'd4;
    end

    for (int b = 0; b < 4; b++)
      s0_class[b] <= b % 2 == 0 ? class_even[line_roles[b/2].row[0]] : class_odd[line_roles[b/2].row[0]];
  end

  // STAGE 1: KERNEL READ AND OFFSET REGISTER
  // Bank b = 2 * (v >= 8) + (u >= 8) serves the row role b[1] and the column
  // role b[0] of the pixel.
  // Packed, so that no synthesis reads the four outputs as a memory: the
  // selection in S2 reads them with a variable index, and an unpacked array
  // read that way became a LUT RAM of its own, which kept the kernel read
  // register out of the block RAM and moved the kernel banks into LUT RAM.
  logic [3:0][KENTRY_W-1:0] kernel_q;
  logic                s1_valid, s1_end, s1_good, s1_last;
  logic [PIXEL_W-1:0]  s1_pixel;
  row_roles_t          s1_rows;
  logic [1:0]          s1_col_valid;
  logic [3:0]          s1_col_local [2];
  logic [1:0]          s1_slot_use;     // a row role of the pixel is in this slot
  logic [1:0]          s1_slot_role;    // the row role in this slot
  logic [1:0]          s1_par_use;      // a column role of the pixel has this parity
  logic [1:0]          s1_par_col;      // the column role with this parity

  for (genvar b = 0; b < 4; b++) begin : g_bank
    (* no_rw_check *) logic [KENTRY_W-1:0] kernel_mem [1024];
    logic [9:0]          kernel_raddr;

    assign kernel_raddr = {s0_class[b], s0_rows[b/2].v_low, s0_u_low[b%2]};

    always_ff @(posedge clk)
      if (kernel_we[b]) kernel_mem[kernel_waddr[b]] <= kernel_wdata[b];

    always_ff @(posedge clk)
      kernel_q[b] <= kernel_mem[kernel_raddr];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) s1_valid <= 1'b0;
    else     s1_valid <= s0_valid && !flush_front;

  always_ff @(posedge clk) begin
    s1_end       <= s0_end;
    s1_good      <= s0_good;
    s1_last      <= s0_last;
    s1_pixel     <= s0_pixel;
    s1_rows      <= s0_rows;
    s1_col_valid <= s0_col_valid;
    s1_col_local <= s0_col_local;
    for (int i = 0; i < 2; i++) begin
      s1_slot_use[i]  <= (s0_rows[0].valid && s0_rows[0].row[0] == i[0])
                         || (s0_rows[1].valid && s0_rows[1].row[0] == i[0]);
      s1_slot_role[i] <= !(s0_rows[0].valid && s0_rows[0].row[0] == i[0]);
      s1_par_use[i]   <= (s0_col_valid[0] && s0_col_local[0][0] == i[0])
                         || (s0_col_valid[1] && s0_col_local[1][0] == i[0]);
      s1_par_col[i]   <= !(s0_col_valid[0] && s0_col_local[0][0] == i[0]);
    end
  end

  // The offset memory may land in block RAM, whose output is slow, so it gets
  // its own output register. The subtraction moves into stage 2 with the
  // pixel, which keeps the depth of the lane unchanged.
  always_ff @(posedge clk)
    offset_out <= offset_q;

  // STAGE 2: OFFSET CORRECTION AND WEIGHTS
  // The multipliers are grouped by site row slot and site column parity,
  // m = 2 * slot + parity, the same way as the running sums and the
  // accumulator banks after them, so each product feeds one running sum and
  // each running sum one bank. The kernel banks hold the window quadrants,
  // so each multiplier group takes the weights of the quadrant whose row role
  // is in its slot and whose column role has its parity. The two row roles
  // of a line are in different slots and the two column roles of a pixel
  // have different parities, so no quadrant serves two groups.
  // Each group gets its own copy of the corrected pixel, zero when its slot
  // or parity is unused. The product is then not used either, so the sums do
  // not change. The copies differ, so synthesis keeps all four and each can
  // be placed next to its group's three multipliers.
  logic                s2_valid, s2_end, s2_good, s2_last;
  logic signed [CORR_W-1:0] s1_corrected;
  logic signed [CORR_W-1:0] s2_operand [4];
  logic [KENTRY_W-1:0] s2_weights [4];
  row_roles_t          s2_rows;
  logic [1:0]          s2_col_valid;
  logic [3:0]          s2_col_local [2];

  assign s1_corrected = $signed({1'b0, s1_pixel}) - $signed({1'b0, offset_out});

  logic [KENTRY_W-1:0] s1_weights [4];

  always_comb
    for (int m = 0; m < 4; m++)
      s1_weights[m] = kernel_q[{s1_slot_role[m/2], s1_par_col[m%2]}];

  always_ff @(posedge clk or posedge rst)
    if (rst) s2_valid <= 1'b0;
    else     s2_valid <= s1_valid && !flush_front;

  always_ff @(posedge clk) begin
    s2_end       <= s1_end;
    s2_good      <= s1_good;
    s2_last      <= s1_last;
    for (int m = 0; m < 4; m++) begin
      s2_operand[m] <= (s1_slot_use[m/2] && s1_par_use[m%2]) ? s1_corrected : '0;
      s2_weights[m] <= s1_weights[m];
    end
    s2_rows      <= s1_rows;
    s2_col_valid <= s1_col_valid;
    s2_col_local <= s1_col_local;
  end

  // STAGE 3: PRODUCTS
  // The multipliers sit in fixed columns, often far from the rest of the lane,
  // so the products take two cycles and pass a third register on the way here.
  logic signed [WEIGHT_W:0]    s2_weight [4][3];    // [group][occ, x, y]
  logic                raw_valid, raw_end, raw_good, raw_last;
  row_roles_t          raw_rows;
  logic [1:0]          raw_col_valid;
  logic [3:0]          raw_col_local [2];
  logic signed [PRODUCT_W-1:0] mid_product [4][3];
  logic                mid_valid, mid_end, mid_good, mid_last;
  row_roles_t          mid_rows;
  logic [1:0]          mid_col_valid;
  logic [3:0]          mid_col_local [2];
  logic signed [PRODUCT_W-1:0] s3_product [4][3];
  logic                s3_valid, s3_end, s3_good, s3_last;
  row_roles_t          s3_rows;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      raw_valid <= 1'b0;
      mid_valid <= 1'b0;
      s3_valid  <= 1'b0;
    end else begin
      raw_valid <= s2_valid && !flush_front;
      mid_valid <= raw_valid && !flush_product;
      s3_valid  <= mid_valid && !flush_product;
    end

  always_comb
    for (int b = 0; b < 4; b++) begin
      s2_weight[b][0] = $signed({1'b0, s2_weights[b][17:12]});
      s2_weight[b][1] = $signed({s2_weights[b][11], s2_weights[b][11:6]});
      s2_weight[b][2] = $signed({s2_weights[b][5], s2_weights[b][5:0]});
    end

`ifdef SYNTHESIS
  // The multiplier's own input and output registers stand in for raw_product
  // and mid_product, so neither route to the fixed multiplier column carries
  // its 3 ns of logic. yosys does not infer these registers, so the primitive
  // is instantiated here, and simulation takes the two registers below.
  // The operands sit at the top of their ports with zeros below, which the
  // multiplier takes from its own tie-offs. Sign extension would route each
  // sign bit to up to twelve more pins of the crowded multiplier rows. The
  // product then stands 17 bits up, or 16 for the occupancy weight, whose
  // sign bit is a zero.
  for (genvar b = 0; b < 4; b++) begin : g_product_bank
    for (genvar k = 0; k < 3; k++) begin : g_product
      localparam int SHIFT = (k == 0) ? 16 : 17;

      wire [17:0] a = {s2_operand[b], 5'd0};
      wire [17:0] m = 18'({s2_weight[b][k], {(SHIFT - 5){1'b0}}});   // drops the copied sign bit of x and y
      wire [35:0] p;

      MULT18X18D #(
        .REG_INPUTA_CLK ("CLK0"),
        .REG_INPUTB_CLK ("CLK0"),
        .REG_OUTPUT_CLK ("CLK0")
      ) u_multiplier (
          .A0(a[0]), .A1(a[1]), .A2(a[2]), .A3(a[3]), .A4(a[4]), .A5(a[5]), .A6(a[6]), .A7(a[7]), .A8(a[8]),
          .A9(a[9]), .A10(a[10]), .A11(a[11]), .A12(a[12]), .A13(a[13]), .A14(a[14]), .A15(a[15]), .A16(a[16]), .A17(a[17]),
          .B0(m[0]), .B1(m[1]), .B2(m[2]), .B3(m[3]), .B4(m[4]), .B5(m[5]), .B6(m[6]), .B7(m[7]), .B8(m[8]),
          .B9(m[9]), .B10(m[10]), .B11(m[11]), .B12(m[12]), .B13(m[13]), .B14(m[14]), .B15(m[15]), .B16(m[16]), .B17(m[17]),
          .C0(1'b0), .C1(1'b0), .C2(1'b0), .C3(1'b0), .C4(1'b0), .C5(1'b0), .C6(1'b0), .C7(1'b0), .C8(1'b0),
          .C9(1'b0), .C10(1'b0), .C11(1'b0), .C12(1'b0), .C13(1'b0), .C14(1'b0), .C15(1'b0), .C16(1'b0), .C17(1'b0),
          .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
          .CLK0(clk), .CLK1(), .CLK2(), .CLK3(),
          .CE0(1'b1), .CE1(), .CE2(), .CE3(),
          .RST0(1'b0), .RST1(1'b0), .RST2(1'b0), .RST3(1'b0),
          .P0(p[0]), .P1(p[1]), .P2(p[2]), .P3(p[3]), .P4(p[4]), .P5(p[5]), .P6(p[6]), .P7(p[7]), .P8(p[8]),
          .P9(p[9]), .P10(p[10]), .P11(p[11]), .P12(p[12]), .P13(p[13]), .P14(p[14]), .P15(p[15]), .P16(p[16]), .P17(p[17]),
          .P18(p[18]), .P19(p[19]), .P20(p[20]), .P21(p[21]), .P22(p[22]), .P23(p[23]), .P24(p[24]), .P25(p[25]), .P26(p[26]),
          .P27(p[27]), .P28(p[28]), .P29(p[29]), .P30(p[30]), .P31(p[31]), .P32(p[32]), .P33(p[33]), .P34(p[34]), .P35(p[35])
      );

      assign mid_product[b][k] = $signed(p[SHIFT +: PRODUCT_W]);
    end
  end
`else
  logic signed [PRODUCT_W-1:0] raw_product [4][3];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++)
      for (int k = 0; k < 3; k++)
        raw_product[b][k] <= PRODUCT_W'(s2_operand[b] * s2_weight[b][k]);
    mid_product <= raw_product;
  end
`endif

  always_ff @(posedge clk) begin
    raw_end       <= s2_end;
    raw_good      <= s2_good;
    raw_last      <= s2_last;
    raw_rows      <= s2_rows;
    raw_col_valid <= s2_col_valid;
    raw_col_local <= s2_col_local;

    mid_end       <= raw_end;
    mid_good      <= raw_good;
    mid_last      <= raw_last;
    mid_rows      <= raw_rows;
    mid_col_valid <= raw_col_valid;
    mid_col_local <= raw_col_local;

    s3_product   <= mid_product;
    s3_end       <= mid_end;
    s3_good      <= mid_good;
    s3_last      <= mid_last;
    s3_rows      <= mid_rows;
  end

  // STAGE 4: WINDOW LINE SUMS
  // One running sum per site row slot and site column parity. A sum is handed
  // on when the next site of its parity begins or the line ends, so each site
  // gets exactly one hand-over per line. The row role in a slot does not
  // change within a line, and every sum is handed on at the line's end.
  logic signed [LINE_W-1:0] run_sum [2][2][3];
  logic                     run_hold [2][2];
  logic [3:0]               run_tag [2][2];
  logic                     run_first [2][2];     // the sum's line is the first of its site row
  logic                     s4_valid, s4_end, s4_good, s4_last;
  logic                     s4_row_end, s4_row_slot;

  logic                     take [2][2];          // [slot][parity]
  logic [3:0]               take_tag [2][2];
  logic [3:0]               take_tag_next [2];    // by parity
  logic                     same_tag [2][2];      // take_tag equals the run's tag
  logic                     hand [2][2];
  logic                     hand_to [2][2];
  logic [1:0]               mid_slot_use, mid_par_use, s3_slot_first;

  always_comb
    for (int i = 0; i < 2; i++) begin
      mid_slot_use[i] = (mid_rows[0].valid && mid_rows[0].row[0] == i[0])
                        || (mid_rows[1].valid && mid_rows[1].row[0] == i[0]);
      mid_par_use[i]  = (mid_col_valid[0] && mid_col_local[0][0] == i[0])
                        || (mid_col_valid[1] && mid_col_local[1][0] == i[0]);
      take_tag_next[i] = (mid_col_valid[0] && mid_col_local[0][0] == i[0]) ? mid_col_local[0] : mid_col_local[1];
      // Only row role 0 starts a site row.
      s3_slot_first[i] = s3_rows[0].valid && s3_rows[0].row[0] == i[0] && s3_rows[0].first;
    end

  // Which sum takes the pixel is decided a stage early, from the values
  // that enter S3, because the decision and the adders did not fit in one cycle.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int r = 0; r < 2; r++)
        for (int p = 0; p < 2; p++)
          take[r][p] <= 1'b0;
    end else begin
      for (int r = 0; r < 2; r++)
        for (int p = 0; p < 2; p++)
          take[r][p] <= mid_valid && !flush_product && !mid_end && mid_slot_use[r] && mid_par_use[p];
    end

  // Each adder of a running sum has its own copy of take, because one take
  // drove the enables of all 69 sum bits of its group. In synthesis each copy
  // is computed in a LUT of its own, so yosys keeps the copies apart.
  logic take_sum [2][2][3];     // [slot][parity][occ, x, y]
  logic take_feed [2][2][3];
  wire  mid_open = mid_valid && !mid_end;

  for (genvar r = 0; r < 2; r++) begin : g_take_slot
    for (genvar p = 0; p < 2; p++) begin : g_take_parity
      for (genvar k = 0; k < 3; k++) begin : g_take
`ifdef SYNTHESIS
        LUT4 #(.INIT(16'h2000)) u_feed (
          .A(mid_open), .B(flush_product), .C(mid_slot_use[r]), .D(mid_par_use[p]), .Z(take_feed[r][p][k])
        );
`else
        assign take_feed[r][p][k] = mid_open && !flush_product && mid_slot_use[r] && mid_par_use[p];
`endif

        always_ff @(posedge clk or posedge rst)
          if (rst) take_sum[r][p][k] <= 1'b0;
          else     take_sum[r][p][k] <= take_feed[r][p][k];
      end
    end
  end

  // The tag compare is made a cycle early against the tag that the run will
  // hold then, because it selects every adder of the run.
  always_ff @(posedge clk)
    for (int r = 0; r < 2; r++)
      for (int p = 0; p < 2; p++) begin
        take_tag[r][p]  <= take_tag_next[p];
        same_tag[r][p]  <= (take[r][p] ? take_tag[r][p] : run_tag[r][p]) == take_tag_next[p];
      end

  always_comb
    for (int r = 0; r < 2; r++)
      for (int p = 0; p < 2; p++) begin
        if (take[r][p]) hand[r][p] = run_hold[r][p] && !same_tag[r][p];
        else            hand[r][p] = s3_valid && s3_end && run_hold[r][p];
        hand_to[r][p] = hand[r][p] && !flush_sum[r][p];
      end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int r = 0; r < 2; r++)
        for (int p = 0; p < 2; p++)
          run_hold[r][p] <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid && !flush_tail;
      for (int r = 0; r < 2; r++)
        for (int p = 0; p < 2; p++)
          if (flush_sum[r][p] || (s3_valid && s3_end && !take[r][p])) run_hold[r][p] <= 1'b0;
          else if (take[r][p])                              run_hold[r][p] <= 1'b1;
    end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++)
      for (int p = 0; p < 2; p++)
        if (take[r][p]) begin
          run_tag[r][p]   <= take_tag[r][p];
          run_first[r][p] <= s3_slot_first[r];
        end
    for (int r = 0; r < 2; r++)
      for (int p = 0; p < 2; p++)
        for (int k = 0; k < 3; k++)
          if (take_sum[r][p][k]) begin
            if (run_hold[r][p] && same_tag[r][p])
              run_sum[r][p][k] <= run_sum[r][p][k] + LINE_W'(s3_product[2*r+p][k]);
            else
              run_sum[r][p][k] <= LINE_W'(s3_product[2*r+p][k]);
          end
    s4_end      <= s3_end;
    s4_good     <= s3_good;
    s4_last     <= s3_last;
    s4_row_end  <= s3_rows[1].valid && s3_rows[1].last;
    s4_row_slot <= s3_rows[1].row[0];
  end

  // STAGE 5: SITE ACCUMULATORS
  // Four banks by row slot and column parity, eight entries each, each fed by
  // the running sum of its slot and parity. The site unit reads only full
  // slots, which take no sums.
  logic [PARTIAL_W-1:0] bank_read [2][2];   // stored partial, zero unless chosen

  // Each entry is read in one cycle and written back in the next. Hand-overs
  // of one site are a full line apart, so no write is pending on the entry
  // being read.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar p = 0; p < 2; p++) begin : g_parity
      logic [PARTIAL_W-1:0]     accumulator [8];
      logic                     request, write, request_first;
      logic [2:0]               request_entry, entry, raddr;
      logic signed [LINE_W-1:0] request_value [3];
      logic signed [LINE_W-1:0] value [3];
      logic [PARTIAL_W-1:0]     stored, sum;
      logic                     read_select, read_chosen;

      // Every bank registers its own read select and read address, so the
      // copies differ and each stays at its LUT RAM instead of one register
      // driving all four banks. The address is the site unit's entry in the
      // cycle after a read of this bank and the hand-over's entry otherwise,
      // chosen before the register, so it drives the LUT RAM directly.
      always_ff @(posedge clk) begin
        read_select <= read_enable && read_slot == s[0] && read_index[0] == p[0];
        read_chosen <= read_select;
        raddr       <= read_enable && read_slot == s[0] && read_index[0] == p[0]
                       ? read_index[3:1] : run_tag[s][p][3:1];
      end

      always_ff @(posedge clk or posedge rst)
        if (rst) begin
          request <= 1'b0;
          write   <= 1'b0;
        end else begin
          request <= hand_to[s][p];
          write   <= request;
        end

      // The first line of a row starts from zero instead of the stored sum.
      // stored also registers the site unit's read, because a bank being
      // read takes no hand-over and request_first is then low.
      always_ff @(posedge clk) begin
        request_entry <= run_tag[s][p][3:1];
        request_first <= hand_to[s][p] && run_first[s][p];
        request_value <= run_sum[s][p];
        entry  <= request_entry;
        value  <= request_value;
        stored <= request_first ? '0 : accumulator[raddr];
      end

      assign bank_read[s][p] = read_chosen ? stored : '0;

      always_comb
        for (int k = 0; k < 3; k++)
          sum[SUM_W*(2-k) +: SUM_W] = stored[SUM_W*(2-k) +: SUM_W] + SUM_W'(value[k]);

      always_ff @(posedge clk)
        if (write) accumulator[entry] <= sum;
    end
  end

  // The partial leaves the lane three cycles after its index. The bank is
  // chosen by the banks' own select copies, because a select taken from
  // read_slot was merged by yosys into one register for all eight lanes.
  always_ff @(posedge clk)
    read_data <= bank_read[0][0] | bank_read[0][1] | bank_read[1][0] | bank_read[1][1];

  // ROW AND FRAME EVENTS
  // They are taken one stage after the last hand-over of the line, when its
  // accumulator write has landed.
  logic s5_valid, s5_end, s5_good, s5_last, s5_row_end, s5_row_slot;
  logic s6_valid, s6_end, s6_good, s6_last, s6_row_end, s6_row_slot;
  logic [1:0] slot_marked;   // slots this frame has filled

  always_ff @(posedge clk) begin
    s5_end      <= s4_end;
    s5_good     <= s4_good;
    s5_last     <= s4_last;
    s5_row_end  <= s4_row_end;
    s5_row_slot <= s4_row_slot;
    s6_end      <= s5_end;
    s6_good     <= s5_good;
    s6_last     <= s5_last;
    s6_row_end  <= s5_row_end;
    s6_row_slot <= s5_row_slot;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      s5_valid  <= 1'b0;
      s6_valid  <= 1'b0;
      slot_full   <= '0;
      slot_marked <= '0;
      line_bad    <= 1'b0;
      done        <= 1'b0;
    end else begin
      s5_valid <= s4_valid && !flush_tail;
      s6_valid <= s5_valid && !flush_tail;
      line_bad <= s6_valid && s6_end && !s6_good && !flush_tail;
      done     <= s6_valid && s6_end && s6_last && !flush_tail;

      // A flush keeps the last row of the frame before, which the site unit
      // may still be reading while this frame starts.
      if (flush_tail) begin
        slot_full   <= slot_full & ~slot_marked;
        slot_marked <= '0;
      end else begin
        slot_full <= slot_full & ~slot_collect;
        if (start_seen) slot_marked <= '0;
        if (s6_valid && s6_end && s6_row_end) begin
          slot_full[s6_row_slot]   <= 1'b1;
          slot_marked[s6_row_slot] <= 1'b1;
        end
      end
    end
endmodule
