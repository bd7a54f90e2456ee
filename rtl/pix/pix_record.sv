// Record stream of the pixel domain: crop merger, record words and frame marks.
module pix_record import fyne_pkg::*, pix_crop_defs::*; #(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [LANES-1:0]        lane_rst,        // each lane's own reset, for its FIFO's read side

  input  crop_key_t [LANES-1:0]                    crop_key,            // lane FIFO at crop_read_pointer
  input  logic [LANES-1:0][CROP_W-1:0]             crop_pixels,         // lane FIFO at crop_pixel_pointer, two cycles late, zero unless selected
  input  logic [LANES-1:0][CROP_PTR_W-1:0]         crop_write_pointer,
  output logic [LANES-1:0][CROP_PTR_W-1:0]         crop_read_pointer,
  output logic [LANES-1:0][CROP_PTR_W-1:0]         crop_pixel_pointer,
  output logic [LANES-1:0]                         crop_pixel_select,   // the lane whose pixels come next

  input  logic                    frame_start,
  input  logic [15:0]             start_frame,
  input  logic                    start_open,
  input  logic [6:0]              x0,
  input  logic [6:0]              y0,
  input  logic [6:0]              rows,
  input  logic [4:0]              hist_shift,
  input  logic                    head_seen,       // stripe 0 presents a line start
  input  logic [11:0]             head_number,
  input  logic                    line_end,        // stripe 0 line end taken
  input  logic                    receive_end,     // the receiving frame has all its lines or aborts
  input  logic                    receive_abort,
  input  logic [15:0]             receive_frame,
  input  logic                    close,
  input  logic [15:0]             close_frame,
  input  logic [3:0]              close_status,
  input  logic                    close_band,
  input  logic [6:0]              close_rows,      // band rows recorded
  input  logic                    site_abort,

  input  logic                    row_valid,
  input  logic [15:0]             row_frame,
  input  logic [6:0]              row_index,
  input  logic [GRID-1:0]         row_bits,
  input  logic                    site_valid,
  input  logic signed [SUM_W-1:0] site_occ,

  input  logic                    result_valid,
  input  logic [15:0]             result_frame,
  input  logic [3:0]              result_status,
  input  logic                    drift_valid,
  input  logic [DRIFT_W-1:0]      drift_x,
  input  logic [DRIFT_W-1:0]      drift_y,

  output logic                    rec_valid,
  input  logic                    rec_ready,
  output pix_record_t             rec_entry,
  output logic [15:0]             crop_drops,
  output logic [15:0]             record_losses
);
  localparam logic [19:0] OCCUPANCY_AT = 20'h00400;
  localparam logic [19:0] HISTOGRAM_AT = 20'h00C00;
  localparam logic [19:0] SUMMARY_AT   = 20'h00020;

  function automatic pix_record_t record_word(logic [15:0] frame, logic [19:0] offset, logic [31:0] word);
    pix_record_t entry;
    entry.kind = PR_WORD;
    entry.data = {4'd0, frame, offset, word};
    return entry;
  endfunction

  // INPUT REGISTERS
  // Every input enters one cycle late, all together, so the events keep
  // their order and the frame control's decisions stay off the paths here.
  logic                    frame_start_q, start_open_q, head_seen_q, line_end_q;
  logic                    receive_end_q, close_q, site_abort_q, close_band_q;
  logic                    row_valid_q, site_valid_q, result_valid_q, drift_valid_q;
  logic [15:0]             start_frame_q, receive_frame_q, close_frame_q, row_frame_q, result_frame_q;
  logic [6:0]              x0_q, y0_q, rows_q, row_index_q, close_rows_q;
  logic [4:0]              hist_shift_q;
  logic [11:0]             head_number_q;
  logic [3:0]              result_status_q;
  logic [GRID-1:0]         row_bits_q;
  logic signed [SUM_W-1:0] site_occ_q;
  logic [DRIFT_W-1:0]      drift_x_q, drift_y_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frame_start_q  <= 1'b0;
      head_seen_q    <= 1'b0;
      line_end_q     <= 1'b0;
      receive_end_q  <= 1'b0;
      close_q        <= 1'b0;
      site_abort_q   <= 1'b0;
      row_valid_q    <= 1'b0;
      site_valid_q   <= 1'b0;
      result_valid_q <= 1'b0;
    end else begin
      frame_start_q  <= frame_start;
      head_seen_q    <= head_seen;
      line_end_q     <= line_end;
      receive_end_q  <= receive_end;
      close_q        <= close;
      site_abort_q   <= site_abort;
      row_valid_q    <= row_valid;
      site_valid_q   <= site_valid;
      result_valid_q <= result_valid;
    end

  always_ff @(posedge clk) begin
    start_open_q    <= start_open;
    start_frame_q   <= start_frame;
    x0_q            <= x0;
    y0_q            <= y0;
    rows_q          <= rows;
    hist_shift_q    <= hist_shift;
    head_number_q   <= head_number;
    receive_frame_q <= receive_frame;
    close_frame_q   <= close_frame;
    close_band_q    <= close_band;
    close_rows_q    <= close_rows;
    row_frame_q     <= row_frame;
    row_index_q     <= row_index;
    row_bits_q      <= row_bits;
    site_occ_q      <= site_occ;
    result_frame_q  <= result_frame;
    result_status_q <= result_status;
    drift_valid_q   <= drift_valid;
    drift_x_q       <= drift_x;
    drift_y_q       <= drift_y;
  end

  // OUTPUT BUFFER
  // rec_ready moves only the read side of a four-entry buffer in front of the
  // port. The record logic hands on an entry while go is set, and go is
  // registered from the count alone, so two places stay spare for the
  // entries of that cycle and the one before.
  localparam int STREAM_DEPTH = 4;

  pix_record_t stream_buffer [STREAM_DEPTH];
  logic [1:0]  stream_write, stream_read;
  logic [2:0]  stream_count;
  logic        stream_push, stream_pop, go;

  // FRAME TABLE
  // What the words of a frame need from its start, by frame number mod 4.
  // A band's rows are the rows it recorded, set when it closes, and zero
  // until then.
  typedef struct packed {
    logic        open;
    logic [6:0]  rows;
    logic [6:0]  x0;
    logic [6:0]  y0;
    logic [4:0]  hist_shift;
    logic [11:0] head;
    logic [10:0] lines;
    logic [7:0]  band_rows;   // (lines - 4) / 12, 0 below 16 lines
  } frame_info_t;

  frame_info_t info [4];
  logic [15:0] info_frame [4];
  logic [11:0] head_q;
  logic [10:0] lines;
  logic [3:0]  line_phase;    // (lines + 8) mod 12
  logic        phase_wrapped;
  logic [7:0]  band_rows;
  logic        receiving;
  logic        start_overflow, overflow_q;

  wire head_band = head_q[HDR_BAND_BIT];

  always_ff @(posedge clk) begin
    if (head_seen_q) head_q <= head_number_q;
    if (frame_start_q) begin
      info[start_frame_q[1:0]]       <= '{open: start_open_q, rows: head_band ? 7'd0 : rows_q, x0: x0_q, y0: y0_q,
                                        hist_shift: hist_shift_q, head: head_q, lines: '0, band_rows: '0};
      info_frame[start_frame_q[1:0]] <= start_frame_q;
    end
    if (receive_end_q) begin
      info[receive_frame_q[1:0]].lines     <= lines;
      info[receive_frame_q[1:0]].band_rows <= band_rows;
    end
    if (close_q && close_band_q) info[close_frame_q[1:0]].rows <= close_rows_q;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      receiving     <= 1'b0;
      lines         <= '0;
      line_phase    <= '0;
      phase_wrapped <= 1'b0;
      band_rows     <= '0;
    end else begin
      if (frame_start_q) begin
        receiving     <= 1'b1;
        lines         <= '0;
        line_phase    <= 4'd8;
        phase_wrapped <= 1'b0;
        band_rows     <= '0;
      end else begin
        if (receive_end_q) receiving <= 1'b0;
        if (receiving && line_end_q) begin
          lines <= lines + 11'd1;
          if (line_phase == 4'd11) begin
            line_phase    <= '0;
            phase_wrapped <= 1'b1;
            if (phase_wrapped) band_rows <= band_rows + 8'd1;
          end else begin
            line_phase <= line_phase + 4'd1;
          end
        end
      end
    end

  // Crop lines of a band start at its first row, and a band whose first row
  // is above 99 has none.
  logic       head_fits;
  logic [9:0] head_line;

  always_ff @(posedge clk) begin
    head_fits <= head_q[10:4] < 7'(GRID);
    head_line <= head_band ? 10'({head_q[10:4], 2'b00}) + 10'({head_q[10:4], 1'b0}) : 10'd0;
  end

  // RECEPTION ENDS
  // Once a frame has all its lines, an empty lane FIFO means that lane has
  // nothing more for the frame. The lanes write their last entry long before
  // the frame control sees the last line end.
  logic        ended_any;
  logic [15:0] ended_frame;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ended_any   <= 1'b0;
      ended_frame <= '0;
    end else if (receive_end_q) begin
      ended_any   <= 1'b1;
      ended_frame <= receive_frame_q;
    end

  // START QUEUE
  typedef struct packed {
    logic [15:0] frame;
    logic        open;
    logic        band;
    logic [6:0]  first;     // first site row
    logic [6:0]  rows;      // row after the last one
    logic [9:0]  line;      // first crop line
    logic        aborted;
  } start_entry_t;

  start_entry_t start_queue [2];
  logic [1:0]   start_count;
  logic         start_pop;

  // ABORT MATCHES
  // An abort is registered on entry, and its frame is compared on the way in
  // with the merger's frame and the start queue entries as they will stand
  // in the next cycle, so the abort acts on registered matches alone.
  logic       abandon_receive, abandon_close;
  logic       receive_merge_match, close_merge_match;
  logic [1:0] receive_start_match, close_start_match;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      abandon_receive <= 1'b0;
      abandon_close   <= 1'b0;
    end else begin
      abandon_receive <= receive_end && receive_abort;
      abandon_close   <= close && close_status == ST_ABORTED;
    end

  // MERGER
  typedef enum logic [1:0] {M_IDLE, M_LINE, M_SITES} merge_state_e;

  merge_state_e      merge_state;
  logic [15:0]       merge_frame;     // frame of the last frame start sent
  logic [6:0]        merge_rows, merge_row;
  logic              merge_band;
  logic [6:0]        merge_index;     // merge_row less the frame's first row
  logic              band_hold, band_gone, line_go;
  logic [2:0]        merge_crop_line;
  logic [9:0]        merge_line;
  logic [3:0]        lane;
  logic [6:0]        column;          // next site column
  logic              column_done;     // all 100 columns of the line sent
  logic              held_valid, held_first, held_last;
  logic [6:0]        held_column;
  logic [CROP_W-1:0] held_pixels;
  logic              merge_emit, merge_space, merge_abandon;
  logic              clearing;        // clearing walk due or under way
  logic              out_valid, out_crop, out_complete;

  // LANE FIFO HEADS
  // Each lane keeps its pointers and the count of its next entries, up to
  // four, as fetched from its FIFO. Only the merger's lane and the one after
  // it hold keys, in the two key stages below, so a fetch elsewhere only
  // counts. The pixels stay in their RAM, which is read at the head pointer.
  localparam int SLOTS = 4;

  logic [LANES-1:0][SLOTS-1:0] head_hot, load_hot;   // head place and place of the key now loaded (none if no key), one hot
  logic [LANES-1:0][SLOTS-1:0] restart_hot;          // head place after the FIFOs are emptied
  logic [LANES-1:0][2:0]       slot_count;
  logic [LANES-1:0]            reading, crop_pop, lane_empty, loaded;
  logic [LANES-1:0]            staged;                 // the merger's lane and the one after it

  // A dropped frame start empties every lane FIFO, a cycle later from a
  // register, because the drop decision had to reach all eight lanes in one
  // cycle. The lanes have written all entries of the frames before by then,
  // and the entries of the new frame come lines later, so afterwards no
  // entry of a frame without a record is left to alias with a later frame of
  // the same number mod 4. The merger has left the frame and needs four
  // cycles before it takes a step in the next.
  //
  // The read side of lane k's FIFO is reset with the lane, like its write
  // side, because the record unit's own reset reached the read pointers at
  // the far lanes too late for a pix cycle. A lane's reset is released
  // after the record unit's and before a frame start can reach the lane.
  //
  // The write pointer is compared into registers with the read pointer and
  // with the one after it, and the read under way picks the compare that
  // applies. An entry is therefore fetched a cycle after the copy of the
  // write pointer shows it, which only delays it.
  //
  // A lane's key RAM is read at its load pointer. While the lane is staged
  // the load pointer walks from the head to the fetch pointer, one key a
  // cycle, and keeps pace with the fetches once it has caught up. Otherwise
  // it waits at the head. The places of a key stage are the low two bits of
  // the FIFO address.
  for (genvar k = 0; k < LANES; k++) begin : g_head
    logic [CROP_PTR_W-1:0] seen, pointer, ahead, pixel, load;
    logic                  same, same_ahead, flush_seen, fetched, issued;
    logic [SLOTS-1:0]      head_place, write_place;
    logic [2:0]            count;

    wire unread = !flush_seen && !(fetched ? same_ahead : same);
    wire fetch  = unread && count + 3'(fetched) < 3'(SLOTS);
    wire issue  = staged[k] && (pointer[2:0] != load[2:0] || fetch);

    assign lane_empty[k] = count == '0 && !fetched && !unread;

    always_ff @(posedge clk or posedge lane_rst[k])
      if (lane_rst[k]) begin
        same       <= 1'b1;
        same_ahead <= 1'b0;
        flush_seen <= 1'b0;
      end else begin
        same       <= seen == pointer;
        same_ahead <= seen == ahead;
        flush_seen <= overflow_q;
      end

    always_ff @(posedge clk or posedge lane_rst[k])
      if (lane_rst[k]) begin
        seen        <= '0;
        pointer     <= '0;
        ahead       <= CROP_PTR_W'(1);
        pixel       <= '0;
        load        <= '0;
        fetched     <= 1'b0;
        issued      <= 1'b0;
        head_place  <= SLOTS'(1);
        write_place <= '0;
        count       <= '0;
      end else if (overflow_q) begin
        seen        <= crop_write_pointer[k];
        pointer     <= seen;
        ahead       <= seen + 1'b1;
        pixel       <= seen;
        load        <= seen;
        fetched     <= 1'b0;
        issued      <= 1'b0;
        head_place  <= SLOTS'(1) << seen[1:0];
        write_place <= '0;
        count       <= '0;
      end else begin
        seen    <= crop_write_pointer[k];
        fetched <= fetch;
        if (fetch) begin
          pointer <= ahead;
          ahead   <= ahead + 1'b1;
        end
        if (crop_pop[k]) begin
          head_place <= {head_place[SLOTS-2:0], head_place[SLOTS-1]};
          pixel      <= pixel + 1'b1;
        end
        count <= count - 3'(crop_pop[k]) + 3'(fetched);

        issued      <= issue;
        write_place <= issue ? SLOTS'(1) << load[1:0] : '0;
        if (!staged[k]) load <= pixel;
        else if (issue) load <= load + 1'b1;
      end

    assign crop_read_pointer[k]  = load;
    assign crop_pixel_pointer[k] = pixel;
    assign reading[k]            = fetched;
    assign slot_count[k]         = count;
    assign loaded[k]             = issued;
    assign head_hot[k]           = head_place;
    assign load_hot[k]           = write_place;
    assign restart_hot[k]        = SLOTS'(1) << seen[1:0];
  end

  // KEY STAGES
  // A lane takes the stage of its number's parity, so the merger's lane and
  // the one after it never share one, and a stage selects among four lanes.
  // A lane that hands over its stage may still have one key on its way,
  // which lands a cycle before the first key of the lane that takes over.
  //
  // A lane staged at a lane step has at least three cycles before the merger
  // stands on it, and lane 0 has two after a frame is given up. Its first key
  // needs two, and the merger takes the keys after it no faster than one a
  // cycle, so every key that a count shows is in its place when it is read.
  //
  // Each lane registers its write place together with the load, zero when
  // nothing loads, so a stage's write enables are a single OR of four
  // registers.
  crop_key_t [1:0][SLOTS-1:0] stage;
  crop_key_t [1:0]            stage_key;
  logic      [1:0][SLOTS-1:0] stage_write;

  always_comb
    for (int s = 0; s < 2; s++) begin
      stage_key[s]   = '0;
      stage_write[s] = '0;
      for (int k = s; k < LANES; k += 2) begin
        stage_key[s]   = stage_key[s] | (loaded[k] ? crop_key[k] : '0);
        stage_write[s] = stage_write[s] | load_hot[k];
      end
    end

  always_ff @(posedge clk)
    for (int s = 0; s < 2; s++)
      for (int i = 0; i < SLOTS; i++)
        if (stage_write[s][i]) stage[s][i] <= stage_key[s];

  // HEAD FLAGS
  // The current lane's first three entries are selected into registers, then
  // compared and turned into one step each, into registers, and the decision
  // only selects one of them. The steps therefore show the state of two
  // cycles before, so the merger waits two cycles after every change. A site
  // taken with another entry behind it needs no wait, because that entry was
  // compared with the next column for this case. It is the second entry
  // after a wait and the third in a run of sites, where the head has moved
  // once more since the selection.
  // The step stage takes the merger's frame and ended from copies of its
  // own, because merge_frame and ended also feed the frame compares of the
  // record side, which sit with the frame controller. A shared register was
  // placed there, across the device from the step registers. In synthesis
  // each copy takes its input through a LUT, so yosys keeps it apart.
  logic [1:0] step_frame;
  logic       step_ended;

  typedef struct packed {
    logic stale;       // an earlier line or frame than the merger's
    logic beyond;      // a later line or frame
    logic current;
  } place_t;

  function automatic place_t place_of(logic [1:0] entry_frame, logic [9:0] entry_line);
    place_t     result;
    logic [1:0] difference;
    difference     = entry_frame - step_frame;
    result.stale   = difference == 2'd3 || (difference == 2'd0 && entry_line < merge_line);
    result.beyond  = difference == 2'd1 || difference == 2'd2
                     || (difference == 2'd0 && entry_line > merge_line);
    result.current = difference == 2'd0 && entry_line == merge_line;
    return result;
  endfunction

  typedef struct packed {
    logic valid, empty, stale, beyond, current, marker, has_site, low, high, same_held;
  } flags_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic flags_t flags_of(logic valid, logic empty, crop_key_t entry, logic [6:0] next_column);
  /* verilator lint_on UNUSEDSIGNAL */
    flags_t result;
    place_t place;
    place            = place_of(entry.frame, entry.line);
    result.valid     = valid;
    result.empty     = empty;
    result.stale     = valid && place.stale;
    result.beyond    = valid && place.beyond;
    result.current   = valid && place.current;
    result.marker    = entry.marker;
    result.has_site  = entry.has_site;
    result.low       = entry.column < next_column;
    result.high      = entry.column > next_column;
    result.same_held = entry.column == held_column;
    return result;
  endfunction

  // STEP CANDIDATES
  // The step is worked out in the flag stage for each of three entries, the
  // head, the second and the third, and the decision cycle only selects one
  // and applies merge_space. held_valid and ended are taken a cycle early.
  // held_valid never changes in the cycle before a step, and ended only
  // rises while the merger stays in a frame, so a late ended delays a step
  // by one cycle at most.
  typedef struct packed {
    logic site, hold, pops, emits, any, takes_key, takes_held, lane_step, column_step;
  } step_t;

  function automatic step_t step_of(flags_t flags, logic held, logic end_seen);
    step_t result;
    logic  same_site, place_next, discard, next_lane, zero, merge, held_part;
    same_site          = flags.current && !flags.marker && flags.same_held;
    place_next         = !held && !flags.stale && flags.current && flags.has_site && !flags.low;
    discard            = flags.stale || (!held && flags.current && (flags.has_site ? flags.low : !flags.marker));
    merge              = held && !flags.stale && same_site;
    held_part          = held && !flags.stale && !same_site && (flags.valid || (flags.empty && end_seen));
    next_lane          = !held && !flags.stale
                         && (flags.current ? !flags.has_site && flags.marker : flags.beyond || (flags.empty && end_seen));
    zero               = place_next && flags.high;
    result.hold        = place_next && !flags.high && flags.marker;
    result.site        = place_next && !flags.high && !flags.marker;
    result.pops        = discard || result.site || result.hold || merge || (next_lane && flags.current);
    result.emits       = zero || result.site || merge || held_part;
    result.any         = result.emits || discard || next_lane || result.hold;
    result.takes_key   = result.site || merge;
    result.takes_held  = merge || held_part;
    result.lane_step   = next_lane || result.hold;
    result.column_step = zero || result.site;
    return result;
  endfunction

  crop_key_t   head, follower, third, head_key, follower_key, third_key;
  logic        head_valid_q, head_empty_q, follower_valid_q, third_valid_q;
  logic [6:0]  key_column;      // entry that a step takes
  logic        key_first, key_last;
  step_t       head_step, follower_step, third_step;
  logic        settling, advanced, ended;
  logic        use_head, use_follower, use_third;

  // The merger's lane reads its keys from the stage of its parity, at the
  // places that follow the lane's head place. After lane 7 no lane is
  // selected and all three keys are zero.
  logic        [LANES-1:0]      lane_onehot;      // lane as one hot, none after lane 7
  logic        [6:0]            column_next;      // column + 1
  logic        [1:0][SLOTS-1:0] walk_hot;         // head place of the merger's lane in its stage

  function automatic crop_key_t slot_pick(crop_key_t [1:0][SLOTS-1:0] keys, logic [1:0][SLOTS-1:0] hot);
    crop_key_t result;
    result = '0;
    for (int s = 0; s < 2; s++)
      for (int i = 0; i < SLOTS; i++)
        result = result | (hot[s][i] ? keys[s][i] : '0);
    return result;
  endfunction

  function automatic logic [1:0][SLOTS-1:0] slot_turn(logic [1:0][SLOTS-1:0] hot);
    logic [1:0][SLOTS-1:0] result;
    for (int s = 0; s < 2; s++)
      result[s] = {hot[s][SLOTS-2:0], hot[s][SLOTS-1]};
    return result;
  endfunction

  assign head     = slot_pick(stage, walk_hot);
  assign follower = slot_pick(stage, slot_turn(walk_hot));
  assign third    = slot_pick(stage, slot_turn(slot_turn(walk_hot)));

  assign {key_column, key_first, key_last} = advanced ? {follower_key.column, follower_key.first, follower_key.last}
                                                     : {head_key.column, head_key.first, head_key.last};

  always_ff @(posedge clk) begin
    head_key         <= head;
    follower_key     <= follower;
    third_key        <= third;
    head_valid_q     <= slot_count[lane[2:0]] != '0;
    head_empty_q     <= lane_empty[lane[2:0]];
    follower_valid_q <= slot_count[lane[2:0]] >= 3'd2;
    third_valid_q    <= slot_count[lane[2:0]] >= 3'd3;
    head_step        <= step_of(flags_of(head_valid_q, head_empty_q, head_key, column), held_valid, step_ended);
    follower_step    <= step_of(flags_of(follower_valid_q, 1'b0, follower_key, column_next), held_valid, step_ended);
    third_step       <= step_of(flags_of(third_valid_q, 1'b0, third_key, column_next), held_valid, step_ended);
  end

  wire       ended_next = ended_any && $signed(ended_frame - merge_frame) >= 0;
  logic [2:0] step_feed;      // {ended, frame}

  for (genvar b = 0; b < 3; b++) begin : g_step_copy
    wire source = b == 2 ? ended_next : start_queue[0].frame[b];
`ifdef SYNTHESIS
    LUT4 #(.INIT(16'hAAAA)) u_feed (.A(source), .B(1'b0), .C(1'b0), .D(1'b0), .Z(step_feed[b]));
`else
    assign step_feed[b] = source;
`endif
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ended      <= 1'b0;
      step_ended <= 1'b0;
      step_frame <= 2'b11;
    end else begin
      ended      <= ended_next;
      step_ended <= step_feed[2];
      if (start_pop) step_frame <= step_feed[1:0];
    end

  // STEP DECISION
  // One bit per action or group of actions, so every consumer of the
  // decision takes a single bit. After lane 7 the missing columns are sent
  // as zeros, or the held part, without waiting. M_SITES is the only state
  // with bit 1 set.
  step_t chosen;
  logic  in_sites, end_branch;

  assign in_sites   = merge_state[1];
  assign end_branch = in_sites && lane[3] && merge_space;

  always_comb begin
    chosen = '0;
    if (in_sites && merge_space)
      chosen = (use_head ? head_step : '0) | (use_follower ? follower_step : '0) | (use_third ? third_step : '0);
  end

  wire action_emits = chosen.emits || (end_branch && (held_valid || !column_done));
  wire takes_key    = chosen.takes_key;
  wire takes_held   = chosen.takes_held || (end_branch && held_valid);
  wire column_step  = chosen.column_step || (end_branch && !held_valid && !column_done);
  wire line_done    = end_branch && !held_valid && column_done;
  wire line_start   = merge_state == M_LINE && line_go;

  always_comb
    case (merge_state)
      M_IDLE:  merge_emit = merge_space && start_count != '0 && !clearing;
      M_LINE:  merge_emit = line_go && !clearing;
      default: merge_emit = action_emits;
    endcase

  always_comb
    for (int k = 0; k < LANES; k++)
      crop_pop[k] = lane_onehot[k] && chosen.pops;

  // A lane step hands the stage of the lane left to the lane after next. A
  // frame given up may leave the merger on any lane, and its next line starts
  // at lane 0, so lanes 0 and 1 are staged again at once.
  always_ff @(posedge clk or posedge rst)
    if (rst)                    staged <= LANES'(3);
    else if (merge_abandon)     staged <= LANES'(3);
    else if (chosen.lane_step)  staged <= {staged[LANES-2:0], staged[LANES-1]};

  // MERGER'S HEAD PLACE
  // walk_hot follows the lane steps and pops of the merger's lane, so the
  // three key picks start at a register and not behind an eight-lane select
  // of the head places. It is reset with the record unit, whose reset
  // asserts together with every lane's, and lane 0 then keeps its first
  // place until its own reset ends.
  logic [1:0][SLOTS-1:0] walk_next, walk_step, walk_stay;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      walk_step[s] = '0;
      walk_stay[s] = '0;
      for (int k = 2 - s; k < LANES; k += 2)
        walk_step[s] = walk_step[s] | (lane_onehot[k-1] ? (overflow_q ? restart_hot[k] : head_hot[k]) : '0);
      for (int k = s; k < LANES; k += 2)
        walk_stay[s] = walk_stay[s] | (lane_onehot[k] ? restart_hot[k] : '0);
    end

    if (!overflow_q) walk_stay = chosen.pops ? slot_turn(walk_hot) : walk_hot;

    if (line_start)            walk_next = {SLOTS'(0), overflow_q ? restart_hot[0] : head_hot[0]};
    else if (chosen.lane_step) walk_next = walk_step;
    else                       walk_next = walk_stay;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) walk_hot <= {SLOTS'(0), SLOTS'(1)};
    else     walk_hot <= walk_next;

`ifndef SYNTHESIS
  // Simulation check against the select from the lanes' head places
  logic [SLOTS-1:0] lane_place;

  always_comb begin
    lane_place = '0;
    for (int k = 0; k < LANES; k++)
      lane_place = lane_place | (lane_onehot[k] ? head_hot[k] : '0);
  end

  always_ff @(posedge clk or posedge rst)
    if (!rst && walk_hot != (lane[0] ? {lane_place, SLOTS'(0)} : {SLOTS'(0), lane_place}))
      $fatal(1, "pix_record: walk_hot %b but lane %0d has head place %b", walk_hot, lane, lane_place);
`endif

  // A site, a step of any other kind and a new head each restart the count
  // of quiet cycles. A frame given up leaves M_SITES in the next cycle, and
  // in_sites blocks the decision then, so none of these needs merge_abandon.
  // The head is not used after lane 7, where end_branch decides. The other
  // two entries are only used after a site, which is never taken there.
  logic [LANES-1:0] head_arrives, two_queued;

  always_comb
    for (int k = 0; k < LANES; k++) begin
      head_arrives[k] = lane_onehot[k] && slot_count[k] == '0 && reading[k];
      two_queued[k]   = lane_onehot[k] && slot_count[k] >= 3'd2;
    end

  wire steady  = in_sites && !chosen.any && !end_branch && head_arrives == '0;
  wire advance = chosen.site && two_queued != '0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      settling     <= 1'b0;
      advanced     <= 1'b0;
      use_head     <= 1'b0;
      use_follower <= 1'b0;
      use_third    <= 1'b0;
    end else begin
      settling     <= steady;
      advanced     <= advance;
      use_head     <= steady && settling && !lane[3];
      use_follower <= advance && !advanced;
      use_third    <= advance && advanced;
    end

  // A frame is given up when it aborts, and also when a second frame start
  // waits behind it, which only a stream held for a whole frame causes.
  assign merge_abandon = merge_state != M_IDLE
                         && ((abandon_receive && receive_merge_match)
                             || (abandon_close && close_merge_match)
                             || (frame_start_q && start_count != '0));

  wire last_line = merge_crop_line == 3'd5 && merge_row == merge_rows - 7'd1;

  // CLEARING WALK
  // A frame that the merger leaves other than after its last crop line (no
  // rows, given up, or a band that ends early) gets one more crop line that
  // sends nothing, from lane 0 to lane 7. Entries compare by frame number
  // mod 4, so without it an entry left two or three frames back reads as a
  // later frame, and its lane is never taken from again. A merge_line of all
  // ones makes every entry of the frame an earlier line, so the walk
  // discards those and older ones and stops at later frames. Dropped starts
  // empty every lane FIFO, so they cancel the walk. No start is popped while
  // clearing is set, so a start that finds two waiting then drops them, and
  // the walk's condition names that case without start_pop, whose compares
  // would otherwise lie in front of the merger's enables (run D2: six LUT
  // levels into them, 0.02 ns to spare).

  // BAND ROWS
  // A band's length is known only at its end, so the crop lines of each of
  // its rows wait until the band has received the row's last window line,
  // and the merger leaves the band at the first row that it never completed.
  // The compares are three registers deep behind merge_row and merge_frame,
  // so the wait holds for four cycles after either changes.
  logic [7:0] band_available;
  logic       band_final, band_row_ready, band_row_gone;
  logic [2:0] band_settle;

  always_ff @(posedge clk) begin
    band_available <= ended ? info[merge_frame[1:0]].band_rows : band_rows;
    band_final     <= ended;
    band_row_ready <= band_available > 8'(merge_index);
    band_row_gone  <= band_final && band_available <= 8'(merge_index);
  end

  wire band_check = merge_band && merge_crop_line == '0 && band_settle == '0;

  assign band_hold = merge_band && merge_crop_line == '0 && !(band_settle == '0 && band_row_ready);
  assign band_gone = band_check && band_row_gone;
  assign line_go   = merge_space && !band_hold;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      merge_state     <= M_IDLE;
      merge_frame     <= 16'hFFFF;
      merge_rows      <= '0;
      merge_row       <= '0;
      merge_band      <= 1'b0;
      merge_index     <= '0;
      band_settle     <= '0;
      merge_crop_line <= '0;
      merge_line      <= '0;
      lane            <= '0;
      lane_onehot     <= LANES'(1);
      column          <= '0;
      column_next     <= 7'd1;
      column_done     <= 1'b0;
      held_valid      <= 1'b0;
      clearing        <= 1'b0;
      crop_drops      <= '0;
    end else begin
      if (band_settle != '0) band_settle <= band_settle - 3'd1;

      case (merge_state)
        M_IDLE:
          if (start_pop) begin
            merge_frame     <= start_queue[0].frame;
            merge_rows      <= start_queue[0].rows;
            merge_row       <= start_queue[0].first;
            merge_band      <= start_queue[0].band;
            merge_index     <= '0;
            merge_crop_line <= '0;
            merge_line      <= start_queue[0].line;
            band_settle     <= 3'd4;
            if (!start_queue[0].aborted && start_queue[0].rows != '0) merge_state <= M_LINE;
          end else if (clearing && !(frame_start_q && start_count == 2'd2)) begin
            merge_state <= M_LINE;
            merge_band  <= 1'b0;
            merge_line  <= '1;
          end
        M_LINE:
          if (line_go)        merge_state <= M_SITES;
          else if (band_gone) merge_state <= M_IDLE;
        default:
          if (line_done) begin
            merge_state <= last_line || clearing ? M_IDLE : M_LINE;
            merge_line  <= merge_line + 10'd1;
            if (merge_crop_line == 3'd5) begin
              merge_crop_line <= '0;
              merge_row       <= merge_row + 7'd1;
              merge_index     <= merge_index + 7'd1;
              band_settle     <= 3'd4;
            end else begin
              merge_crop_line <= merge_crop_line + 3'd1;
            end
          end
      endcase

      if (merge_abandon) merge_state <= M_IDLE;

      if (start_overflow)
        clearing <= 1'b0;
      else if (merge_abandon || (start_pop && (start_queue[0].aborted || start_queue[0].rows == '0))
               || (merge_state == M_LINE && band_gone))
        clearing <= 1'b1;
      else if (line_done)
        clearing <= 1'b0;

      // The steps below are exclusive, and each needs M_LINE or M_SITES.
      if (line_start) begin
        lane        <= '0;
        lane_onehot <= LANES'(1);
      end else if (chosen.lane_step) begin
        lane        <= lane + 4'd1;
        lane_onehot <= lane_onehot << 1;
      end

      if (line_start) begin
        column      <= '0;
        column_next <= 7'd1;
        column_done <= clearing;
      end else if (column_step) begin
        column      <= column_next;
        column_next <= column_next + 7'd1;
        column_done <= column == 7'd99;
      end else if (takes_held) begin
        column      <= held_column + 7'd1;
        column_next <= held_column + 7'd2;
        column_done <= held_column == 7'd99;
      end

      if (line_start || takes_held) held_valid <= 1'b0;
      else if (chosen.hold)         held_valid <= 1'b1;

      if (out_valid && out_crop && !out_complete && crop_drops != 16'hFFFF)
        crop_drops <= crop_drops + 16'd1;
    end

  // The pixels of a part come from the tap two cycles after it is held. Each
  // tap holds its pixels at zero unless crop_pixel_select picks it, and the
  // select is registered beside the note stage from the merger's lane, so
  // only the lane of the part in the out stage shows pixels. The OR is
  // written as a tree for the reason given at pick.
  logic              out_hold;
  logic [CROP_W-1:0] lane_pixels;

  assign lane_pixels = ((crop_pixels[0] | crop_pixels[1]) | (crop_pixels[2] | crop_pixels[3]))
                     | ((crop_pixels[4] | crop_pixels[5]) | (crop_pixels[6] | crop_pixels[7]));

  always_ff @(posedge clk) begin
    if (chosen.hold) begin
      held_column <= key_column;
      held_first  <= key_first;
      held_last   <= key_last;
    end
    if (out_hold) held_pixels <= lane_pixels;
  end

  // Start queue entries are marked when their frame aborts before it reaches the merger.
  assign start_pop = merge_state == M_IDLE && merge_space && start_count != '0 && !clearing;

  // A frame start that finds two waiting drops both of them, because the
  // lane FIFOs are emptied at the same time and their crops are gone.
  assign start_overflow = frame_start_q && start_count == 2'd2 && !start_pop;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      start_count <= '0;
    end else if (start_overflow) begin
      start_count <= 2'd1;
    end else begin
      case ({frame_start_q, start_pop})
        2'b10:   start_count <= start_count + 2'd1;
        2'b01:   start_count <= start_count - 2'd1;
        default: ;
      endcase
    end

  // Abort marks are decided on the entries as they stand and follow them
  // when the queue moves.
  start_entry_t start_next [2];
  logic [1:0]   start_mark, receive_next, close_next;

  function automatic start_entry_t start_of(logic [15:0] frame);
    start_entry_t entry;
    entry.frame   = frame;
    entry.open    = start_open_q;
    entry.band    = head_band;
    entry.first   = head_band ? head_q[10:4] : 7'd0;
    entry.rows    = !head_band ? rows_q : head_fits ? 7'(GRID) : 7'd0;
    entry.line    = head_line;
    entry.aborted = 1'b0;
    return entry;
  endfunction

  always_comb begin
    for (int e = 0; e < 2; e++)
      start_mark[e] = (abandon_receive && receive_start_match[e]) || (abandon_close && close_start_match[e]);

    start_next = start_queue;
    start_next[0].aborted = start_queue[0].aborted || start_mark[0];
    start_next[1].aborted = start_queue[1].aborted || start_mark[1];
    for (int e = 0; e < 2; e++) begin
      receive_next[e] = receive_frame == start_queue[e].frame;
      close_next[e]   = close_frame == start_queue[e].frame;
    end

    if (start_pop) begin
      start_next[0]   = start_next[1];
      receive_next[0] = receive_next[1];
      close_next[0]   = close_next[1];
    end
    if (frame_start_q) begin
      if (start_count == 2'd0 || (start_count == 2'd1 && start_pop) || start_overflow) begin
        start_next[0]   = start_of(start_frame_q);
        receive_next[0] = receive_frame == start_frame_q;
        close_next[0]   = close_frame == start_frame_q;
      end else begin
        start_next[1]   = start_of(start_frame_q);
        receive_next[1] = receive_frame == start_frame_q;
        close_next[1]   = close_frame == start_frame_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    start_queue         <= start_next;
    receive_start_match <= receive_next;
    close_start_match   <= close_next;
    receive_merge_match <= start_pop ? receive_frame == start_queue[0].frame : receive_frame == merge_frame;
    close_merge_match   <= start_pop ? close_frame == start_queue[0].frame : close_frame == merge_frame;
  end

  // FRAMES WITHOUT A RECORD
  // Rows and results of a dropped frame start are skipped and counted. The
  // two frames dropped last can still send rows or a result. Every queue
  // entry is compared with them into a register each cycle, and a match is
  // kept until the entry is replaced, so a later drop cannot clear it. The
  // compare of a new entry is ready two cycles after its push, when the
  // entry is first started, and that of a queued entry two cycles after the
  // starts are dropped. Neither queue takes a decision in the two cycles
  // before.
  logic [1:0]  drop_valid;
  logic [15:0] drop_frame [2];

  function automatic logic no_record(logic [15:0] frame);
    return (drop_valid[0] && frame == drop_frame[0]) || (drop_valid[1] && frame == drop_frame[1]);
  endfunction

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      drop_valid <= '0;
      overflow_q <= 1'b0;
    end else begin
      if (start_overflow) drop_valid <= 2'b11;
      overflow_q <= start_overflow;
    end

  always_ff @(posedge clk)
    if (start_overflow) begin
      drop_frame[0] <= start_queue[0].frame;
      drop_frame[1] <= start_queue[1].frame;
    end

  // MERGER OUTPUT STAGE
  // The merger only notes what it sends, and the entry is formed two cycles
  // later, when the head's pixels leave the register behind the tap's RAM.
  // A held part is not used or replaced within two cycles of its hold,
  // because the merger waits two cycles after every change of lane or held
  // part. The queue has room for both entries on their way.
  logic              note_valid, note_crop, note_head, note_held, note_hold, note_complete;
  pix_record_t       note_mark;
  logic              out_head, out_held;
  pix_record_t       out_mark;         // frame start or crop line
  pix_record_t       merge_entry;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      note_valid <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      note_valid <= merge_emit;
      out_valid  <= note_valid;
    end

  always_ff @(posedge clk) begin
    note_crop      <= merge_state == M_SITES;
    note_head      <= takes_key;
    note_held      <= takes_held;
    note_hold      <= chosen.hold;
    for (int k = 0; k < LANES; k++) crop_pixel_select[k] <= lane[2:0] == 3'(k);
    note_complete  <= (takes_key && key_first || takes_held && held_first)
                      && (takes_key && key_last || takes_held && held_last);
    note_mark.kind <= (merge_state == M_IDLE) ? PR_FRAME_START : PR_CROP_LINE;
    note_mark.data <= (merge_state == M_IDLE) ? {55'd0, start_queue[0].open, start_queue[0].frame}
                                              : {61'd0, merge_crop_line, 1'b0, merge_row};

    out_crop     <= note_crop;
    out_head     <= note_head;
    out_held     <= note_held;
    out_hold     <= note_hold;
    out_complete <= note_complete;
    out_mark     <= note_mark;
  end

  always_comb begin
    merge_entry = out_mark;
    if (out_crop) begin
      merge_entry.kind = PR_CROP;
      merge_entry.data = (out_head ? lane_pixels : '0) | (out_held ? held_pixels : '0);
    end
  end

  // MERGER QUEUE
  // Four entries, so the merger decides from its own registers alone and
  // still hands over one entry a cycle while the stream takes them. A ring
  // with its own pointers, so an entry is written once and never shifted.
  pix_record_t merge_queue [4];
  logic [1:0]  merge_write, merge_read;
  logic [2:0]  merge_count;
  logic        merge_take, merge_space_q;

  assign merge_space = merge_space_q;
  assign merge_take  = go && merge_count != '0;

  // The space is registered a cycle ahead. It counts no entry that the
  // stream may take meanwhile, and it counts an entry of this cycle's step
  // whether or not the step sends one, so the merger's decision stays off
  // this register. It is never more than the true space, and a step is
  // taken only with space, so no step ever waits for it halfway.
  wire [2:0] merge_count_next = merge_count + 3'(out_valid) - 3'(merge_take);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      merge_write   <= '0;
      merge_read    <= '0;
      merge_count   <= '0;
      merge_space_q <= 1'b0;
    end else begin
      if (out_valid)  merge_write <= merge_write + 2'd1;
      if (merge_take) merge_read  <= merge_read + 2'd1;
      merge_count   <= merge_count_next;
      merge_space_q <= merge_count_next + 3'(note_valid) < 3'd3;
    end

  always_ff @(posedge clk)
    if (out_valid) merge_queue[merge_write] <= merge_entry;

  // Words of a frame follow its frame start, and the frame end follows
  // everything of its frame.
  function automatic logic started(logic [15:0] frame);
    return $signed(merge_frame - frame) >= 0;
  endfunction

  function automatic logic crops_done(logic [15:0] frame);
    return $signed(merge_frame - frame) > 0 || (merge_frame == frame && merge_state == M_IDLE);
  endfunction

  // ROW QUEUE
  typedef struct packed {
    logic [6:0]      row;
    logic [GRID-1:0] bits;
  } row_entry_t;

  row_entry_t row_queue [4];
  logic [2:0] row_write, row_read;
  logic [1:0] row_word;
  row_entry_t row_head;
  logic       row_out, row_take, row_skip, row_drop, row_push;
  logic [3:0] row_no_record, row_started, row_finishing;

  wire [2:0] row_count = row_write - row_read;

  // Rows of a frame whose start was dropped have no record and are skipped.
  // The head is registered at the LUT RAM, and each entry's frame compares
  // are registered beside it. The arbiter decides at most every second
  // cycle, so both are current whenever it decides.
  assign row_out  = row_count != '0 && row_started[row_read[1:0]] && !row_no_record[row_read[1:0]];
  assign row_drop = row_valid_q && row_count == 3'd4;
  assign row_push = row_valid_q && row_count != 3'd4;

  always_ff @(posedge clk)
    if (row_push)
      row_queue[row_write[1:0]] <= '{row: row_index_q, bits: row_bits_q};

  always_ff @(posedge clk)
    row_head <= row_queue[row_read[1:0]];

  // The frame numbers are kept in registers, so that the queue itself
  // stays a LUT RAM with one read port.
  logic [15:0] row_frames [4];

  // An entry written in this cycle is not started yet, so a stale compare
  // of the entry before it is never used.
  always_ff @(posedge clk)
    for (int e = 0; e < 4; e++)
      row_started[e] <= !(row_push && row_write[1:0] == 2'(e)) && started(row_frames[e]);

  logic [3:0] row_fresh, row_match, row_dropped;
  logic       row_push_match;

  always_ff @(posedge clk) begin
    row_push_match <= no_record(row_frame_q);
    for (int e = 0; e < 4; e++) begin
      if (row_push && row_write[1:0] == 2'(e)) row_frames[e] <= row_frame_q;
      row_fresh[e]   <= row_push && row_write[1:0] == 2'(e);
      row_match[e]   <= no_record(row_frames[e]);
      row_dropped[e] <= row_fresh[e] ? row_push_match : row_dropped[e] || row_match[e];
    end
  end

  assign row_no_record = row_dropped | row_match;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      row_write <= '0;
      row_read  <= '0;
      row_word  <= '0;
    end else begin
      if (row_valid_q && row_count != 3'd4) row_write <= row_write + 3'd1;
      if (row_skip) begin
        row_word <= '0;
        row_read <= row_read + 3'd1;
      end else if (row_take) begin
        row_word <= row_word + 2'd1;
        if (row_word == 2'd3) row_read <= row_read + 3'd1;
      end
    end

  logic [127:0] row_padded;
  logic [31:0]  row_data;

  assign row_padded = {28'd0, row_head.bits};
  assign row_data   = row_padded[32*row_word +: 32];

  // RESULT QUEUE
  typedef struct packed {
    logic [15:0]        frame;
    logic [3:0]         status;
    logic               drift_valid;
    logic [DRIFT_W-1:0] drift_x;
    logic [DRIFT_W-1:0] drift_y;
  } result_entry_t;

  result_entry_t result_queue [4];
  logic [2:0]    result_write, result_read;
  logic          result_push;

  wire [2:0]     result_count = result_write - result_read;
  result_entry_t result_head;
  frame_info_t   result_info;
  logic [15:0]   result_frames [4];
  logic [3:0]    result_started;

  // The head's frame is registered, then its table entry and compares, and
  // the head is taken at most every third cycle, so all of them are current
  // when it is. A result comes once a frame.
  logic [15:0] head_frame;

  assign result_push = result_valid_q && result_count != 3'd4;

  always_ff @(posedge clk) begin
    head_frame  <= result_frames[result_read[1:0]];
    result_head <= result_queue[result_read[1:0]];
    result_info <= info[head_frame[1:0]];
    for (int e = 0; e < 4; e++)
      result_started[e] <= !(result_push && result_write[1:0] == 2'(e)) && started(result_frames[e]);
  end

  // Whether the frame table still holds a result's frame is compared on the
  // way in, with the entry as it stands and with a frame start that takes it
  // in the same cycle.
  logic result_known, known_old, known_new, known_taken;

  always_ff @(posedge clk) begin
    known_old   <= info_frame[result_frame[1:0]] == result_frame;
    known_new   <= start_frame_q == result_frame;
    known_taken <= frame_start_q && start_frame_q[1:0] == result_frame[1:0];
  end

  assign result_known = known_taken ? known_new : known_old;

  // A frame owes its result until the result is loaded or dropped. A frame
  // start that takes the table entry of a frame that still owes one loses
  // that result, because its words would need the entry.
  logic [3:0] owed, result_no_record;
  logic       result_pop, result_drop, result_stale, owed_lost;

  assign owed_lost = frame_start_q && owed[start_frame_q[1:0]]
                     && !(result_pop && head_frame[1:0] == start_frame_q[1:0])
                     && !(result_drop && result_frame_q[1:0] == start_frame_q[1:0]);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      owed <= '0;
    end else begin
      if (result_pop && !result_stale) owed[head_frame[1:0]] <= 1'b0;
      if (result_drop && result_known) owed[result_frame_q[1:0]] <= 1'b0;
      if (frame_start_q) owed[start_frame_q[1:0]] <= 1'b1;
    end

  logic [3:0] result_fresh, result_match, result_dropped;
  logic       result_push_match;

  always_ff @(posedge clk) begin
    result_push_match <= no_record(result_frame_q);
    for (int e = 0; e < 4; e++) begin
      if (result_push && result_write[1:0] == 2'(e)) result_frames[e] <= result_frame_q;
      result_fresh[e]   <= result_push && result_write[1:0] == 2'(e);
      result_match[e]   <= no_record(result_frames[e]);
      result_dropped[e] <= result_fresh[e] ? result_push_match : result_dropped[e] || result_match[e];
    end
  end

  assign result_no_record = result_dropped | result_match;

  always_ff @(posedge clk)
    if (result_push)
      result_queue[result_write[1:0]] <= '{frame: result_frame_q, status: result_status_q,
                                           drift_valid: drift_valid_q, drift_x: drift_x_q, drift_y: drift_y_q};

  // FRAME WORDS
  // After each result: the zero rows, the histogram, summary words 1, 3, 5
  // and 6, and the frame end.
  typedef enum logic [2:0] {W_IDLE, W_ROWS, W_HIST, W_SUMMARY, W_END} word_state_e;

  word_state_e   word_state;
  result_entry_t finishing;
  frame_info_t   finishing_info;
  logic [6:0]    zero_row;
  logic [1:0]    zero_word, summary_index;
  logic [7:0]    bin;
  logic          bin_ready, bin_read;
  logic          word_out, word_take;
  pix_record_t   word_entry;
  logic [HIST_COUNT_W-1:0] bin_count, bin_count_q;

  logic        hist_lost, export_ok;
  logic [15:0] export_frame;

  // The head result is checked a cycle before it is taken. A frame start
  // that takes its table entry, or drops starts, in that cycle defers it.
  // A result whose frame start was dropped is skipped and counted. One whose
  // table entry a later frame took is skipped without a count, because that
  // frame start counted it.
  logic result_ready, result_popped, result_no_record_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      result_ready  <= 1'b0;
      result_popped <= 1'b0;
    end else begin
      result_ready  <= word_state == W_IDLE && result_count != '0 && result_started[result_read[1:0]]
                       && !result_pop && !result_popped && !start_overflow && !overflow_q
                       && !(frame_start_q && start_frame_q[1:0] == head_frame[1:0]);
      result_popped <= result_pop;
    end

  always_ff @(posedge clk) begin
    result_stale       <= info_frame[head_frame[1:0]] != head_frame;
    result_no_record_q <= result_no_record[result_read[1:0]];
  end

  assign result_pop = result_ready && word_state == W_IDLE;
  assign result_drop  = result_valid_q && result_count == 3'd4;

  wire result_skip = result_pop && !result_stale && result_no_record_q;
  wire result_load = result_pop && !result_stale && !result_no_record_q;
  always_ff @(posedge clk)
    for (int e = 0; e < 4; e++)
      row_finishing[e] <= row_frames[e] == finishing.frame;

  wire row_pending = row_count != '0 && row_finishing[row_read[1:0]];

  // The record histogram holds the frame of the last close. Its bank swaps
  // two cycles after the close, and a count leaves it two cycles after its
  // read, so a word checked against the registered export frame is exact.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      export_frame <= '0;
      export_ok    <= 1'b0;
    end else begin
      if (close_q) export_frame <= close_frame_q;
      export_ok <= export_frame == finishing.frame && !close_q;
    end

  assign hist_lost = word_state == W_HIST && !finishing_info.open && bin_ready && !export_ok;

  // Both conditions of the frame end only turn true while it waits, so they
  // are registered.
  logic end_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) end_ready <= 1'b0;
    else     end_ready <= word_state == W_END && crops_done(finishing.frame) && !row_pending;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      result_write <= '0;
      result_read  <= '0;
      word_state   <= W_IDLE;
      bin_read     <= 1'b0;
      bin_ready    <= 1'b0;
    end else begin
      if (result_push) result_write <= result_write + 3'd1;
      if (result_pop) result_read <= result_read + 3'd1;

      // The count leaves its block RAM late in the cycle, so it is registered
      // once more and a bin takes three cycles.
      bin_read  <= word_state == W_HIST && !word_take;
      bin_ready <= word_state == W_HIST && !word_take && bin_read;

      case (word_state)
        W_IDLE:
          if (result_load) begin
            if (result_head.status == ST_ABORTED) word_state <= W_SUMMARY;
            else if (result_info.head[HDR_BAND_BIT] || (!result_info.open && result_info.rows == 7'(GRID)))
              word_state <= W_HIST;
            else
              word_state <= W_ROWS;
          end
        W_ROWS:
          if (word_take && zero_word == 2'd3 && zero_row == 7'(GRID - 1)) word_state <= W_HIST;
        W_HIST:
          if (hist_lost || (word_take && bin == 8'd255)) word_state <= W_SUMMARY;
        W_SUMMARY:
          if (word_take && summary_index == 2'd3) word_state <= W_END;
        default:
          if (word_take) word_state <= W_IDLE;
      endcase
    end

  always_ff @(posedge clk) begin
    if (result_load) begin
      finishing      <= result_head;
      finishing_info <= result_info;
      zero_row       <= result_info.open ? 7'd0 : result_info.rows;
      zero_word      <= '0;
      summary_index  <= '0;
      bin            <= '0;
    end

    if (word_take)
      case (word_state)
        W_ROWS: begin
          zero_word <= zero_word + 2'd1;
          if (zero_word == 2'd3) zero_row <= zero_row + 7'd1;
        end
        W_HIST:    bin <= bin + 8'd1;
        W_SUMMARY: summary_index <= summary_index + 2'd1;
        default: ;
      endcase
  end

  always_ff @(posedge clk)
    bin_count_q <= bin_count;

  // LOSSES
  // Entries dropped because the stream was held. Each occupancy word, result
  // and frame start counts once, and so do a frame whose crops the merger
  // gave up for the next frame start and a histogram overwritten before it
  // was sent. A frame that lost rows, crops or histogram words ends with
  // the entries lost flag, kept by frame number mod 4 until its result is
  // loaded and from then on beside the result.
  logic [3:0] lost;
  logic       finishing_lost, crops_lost;
  logic [3:0] loss_count;
  logic [7:0] loss_events;      // one register per kind, summed a cycle later

  assign crops_lost = merge_state != M_IDLE && !clearing && frame_start_q && start_count != '0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lost           <= '0;
      finishing_lost <= 1'b0;
      loss_events    <= '0;
      loss_count     <= '0;
      record_losses  <= '0;
    end else begin
      for (int f = 0; f < 4; f++)
        if (frame_start_q && start_frame_q[1:0] == 2'(f))
          lost[f] <= 1'b0;
        else if ((row_drop && row_frame_q[1:0] == 2'(f)) || (crops_lost && merge_frame[1:0] == 2'(f)))
          lost[f] <= 1'b1;

      if (result_load)
        finishing_lost <= lost[head_frame[1:0]]
                          || (crops_lost && merge_frame[1:0] == head_frame[1:0]);
      else if (hist_lost || (crops_lost && merge_frame[1:0] == finishing.frame[1:0]))
        finishing_lost <= 1'b1;

      loss_events <= {row_drop, row_skip, start_overflow, result_skip,
                      result_drop && result_known && owed[result_frame_q[1:0]], owed_lost, crops_lost, hist_lost};
      loss_count  <= (loss_events[7] ? 4'd4 : 4'd0) + (loss_events[6] ? 4'd4 : 4'd0) + (loss_events[5] ? 4'd2 : 4'd0)
                     + 4'(loss_events[4]) + 4'(loss_events[3]) + 4'(loss_events[2]) + 4'(loss_events[1])
                     + 4'(loss_events[0]);
      if (record_losses + 16'(loss_count) < record_losses) record_losses <= 16'hFFFF;
      else                                                  record_losses <= record_losses + 16'(loss_count);
    end

  pix_record_hist u_hist (
    .clk          (clk),
    .rst          (rst),
    .hist_shift   (hist_shift_q),
    .site_valid   (site_valid_q),
    .site_occ     (site_occ_q),
    .finish       (close_q),
    .frame_abort  (site_abort_q),
    .export_addr  (bin),
    .export_count (bin_count)
  );

  always_comb begin
    logic [31:0] summary;
    logic [19:0] summary_offset;

    case (summary_index)
      2'd0: begin
        summary        = finishing.drift_valid ? {finishing.drift_y, finishing.drift_x} : 32'd0;
        summary_offset = SUMMARY_AT + 20'h04;
      end
      2'd1: begin
        summary        = {11'd0, finishing_info.hist_shift, 1'b0, finishing_info.y0, 1'b0, finishing_info.x0};
        summary_offset = SUMMARY_AT + 20'h0C;
      end
      2'd2: begin
        summary        = {20'd0, finishing_info.head};
        summary_offset = SUMMARY_AT + 20'h14;
      end
      default: begin
        summary        = finishing_info.head[HDR_BAND_BIT]
                         ? {finishing_info.band_rows, 1'b0, finishing_info.head[10:4], 1'b1, 4'd0, finishing_info.lines}
                         : {21'd0, finishing_info.lines};
        summary_offset = SUMMARY_AT + 20'h18;
      end
    endcase

    word_out   = 1'b0;
    word_entry = '0;
    case (word_state)
      W_ROWS: begin
        word_out   = 1'b1;
        word_entry = record_word(finishing.frame, OCCUPANCY_AT + {9'd0, zero_row, 4'd0} + {16'd0, zero_word, 2'd0}, '0);
      end
      W_HIST: begin
        word_out   = finishing_info.open || (bin_ready && export_ok);
        word_entry = record_word(finishing.frame, HISTOGRAM_AT + {10'd0, bin, 2'd0},
                                 finishing_info.open ? 32'd0 : 32'(bin_count_q));
      end
      W_SUMMARY: begin
        word_out   = 1'b1;
        word_entry = record_word(finishing.frame, summary_offset, summary);
      end
      W_END: begin
        word_out   = end_ready;
        word_entry.kind = PR_FRAME_END;
        word_entry.data = {40'd0, finishing.frame, 1'b0, finishing_info.rows, 2'd0, finishing_lost,
                           finishing.drift_valid, finishing.status};
      end
      default: ;
    endcase
  end

  // ARBITER
  // Crops first, because a lane FIFO that overflows loses crops, then the
  // occupancy rows, whose queue is short, then the frame words. A row word or
  // frame word is chosen into its own register from flags registered a cycle
  // earlier, and only while the merger had no entry in flight then. Its frame
  // start has therefore left, and a frame end has all its crops behind it.
  // Entries that the merger adds meanwhile belong to later frames and may go
  // first. A choice is made at most every second cycle, which keeps each
  // flag current when it is used. No word is chosen in the cycle after a
  // close, because export_ok of a histogram count turns false one cycle
  // after close_q.
  wire merge_idle = merge_count == '0 && !out_valid && !note_valid;

  logic        row_ready, skip_ready, word_ready, skip_wait;
  logic        side_valid;
  pix_record_t side_entry;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      row_ready  <= 1'b0;
      skip_ready <= 1'b0;
      word_ready <= 1'b0;
      skip_wait  <= 1'b0;
    end else begin
      row_ready  <= merge_idle && row_out && !start_overflow && !overflow_q;
      skip_ready <= row_count != '0 && row_started[row_read[1:0]] && row_no_record[row_read[1:0]];
      word_ready <= merge_idle && word_out && !close_q;
      skip_wait  <= row_skip;
    end

  wire decide = !side_valid && !skip_wait;

  assign row_take  = decide && row_ready;
  assign row_skip  = decide && !row_ready && skip_ready;
  assign word_take = decide && !row_ready && !skip_ready && word_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      side_valid <= 1'b0;
    end else if (row_take || word_take) begin
      side_valid <= 1'b1;
    end else if (go && merge_count == '0) begin
      side_valid <= 1'b0;
    end

  always_ff @(posedge clk)
    if (row_take)
      side_entry <= record_word(row_frames[row_read[1:0]],
                                OCCUPANCY_AT + {9'd0, row_head.row, 4'd0} + {16'd0, row_word, 2'd0}, row_data);
    else if (word_take)
      side_entry <= word_entry;

  assign stream_push = go && (merge_count != '0 || side_valid);
  assign stream_pop  = rec_valid && rec_ready;

  wire [2:0] stream_count_next = stream_count + 3'(stream_push) - 3'(stream_pop);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stream_write <= '0;
      stream_read  <= '0;
      stream_count <= '0;
      rec_valid    <= 1'b0;
      go           <= 1'b0;
    end else begin
      if (stream_push) stream_write <= stream_write + 2'd1;
      if (stream_pop)  stream_read  <= stream_read + 2'd1;
      stream_count <= stream_count_next;
      rec_valid    <= stream_count_next != '0;
      go           <= stream_count <= 3'(STREAM_DEPTH - 2);
    end

  always_ff @(posedge clk)
    if (stream_push)
      stream_buffer[stream_write] <= (merge_count != '0) ? merge_queue[merge_read] : side_entry;

  assign rec_entry = stream_buffer[stream_read];
endmodule
