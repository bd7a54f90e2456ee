// Record writer that opens, fills and closes the frame records of the SDRAM ring.
module record_writer
  import fyne_pkg::*;
#(
  parameter int SLOT_COUNT = RECORD_SLOTS,
  parameter int LIST_WAIT_LOG2 = 24          // 126 ms without a list closes the record
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        queue_rst,        // both queues, released before rst
  input  logic        count_rst,        // issue counts, released a cycle after rst
  input  logic        ctrl_ready,

  // READ CAPTURE CALIBRATION
  input  logic        scan_allowed,     // the capture setting passed, the scan may run
  input  logic        frames_held,      // frame starts are dropped and counted
  output logic        scan_finished,
  output logic        records_idle,     // no record in flight or opening
  output logic        frame_dropped,

  // PIX STREAM
  input  logic        pix_valid,
  output logic        pix_take,
  input  pix_record_t pix_entry,
  input  logic        pix_flush,
  input  logic [STAGING_LOG2:0] pix_count,

  // LIST STREAM
  input  logic        list_valid,
  output logic        list_take,
  input  list_record_t list_entry,
  input  logic        list_flush,

  // SDRAM ACCESSES
  output logic        crop_valid,
  input  logic        crop_take,
  output logic [SDRAM_WORD_ADDR_W-1:0] crop_addr,
  output logic [31:0] crop_data,
  output logic        record_valid,
  input  logic        record_take,
  output logic [SDRAM_WORD_ADDR_W-1:0] record_addr,
  output logic [31:0] record_data,
  output logic        scan_valid,
  input  logic        scan_take,
  output logic [SDRAM_WORD_ADDR_W-1:0] scan_addr,
  output logic        scan_last,
  input  logic        scan_ret_valid,
  input  logic [31:0] scan_ret_data,
  input  logic        crop_issued,
  input  logic        record_issued,

  // REGISTERS
  output logic [31:0] reg_slot,
  output logic [31:0] reg_sequence,
  output logic [31:0] reg_closed,
  output logic [31:0] reg_peak
);
  localparam logic [31:0] MARK_OPEN   = 32'h4F50_454E;
  localparam logic [31:0] MARK_CLOSED = 32'h434C_5344;
  localparam logic [8:0]  SLOT_PAGES  = 9'd5;        // a slot is 5 pages of 2^15 words
  localparam logic [14:0] MOVES_WORD  = 15'h0400;
  localparam logic [17:0] CROPS_WORD  = 18'h0_4000;
  localparam int          ZERO_WORDS  = 657;     // occupancy, histogram, drift

  // FLUSH REGISTERS
  // The flush levels of both crossings are registered here, because they
  // reach most decisions of the writer. A flush therefore acts a cycle late,
  // and the entry that the writer holds may still be used in that cycle. The
  // FIFO hides its own entries at once. The held entries are dropped by the
  // unregistered levels, so a held entry never meets a registered flush and
  // the decisions on an entry need not test it.
  // The FIFO takes use inverted copies, which synthesis keeps apart from the
  // flush registers, so the takes have drivers of their own by the FIFOs.
  logic pix_flushing, list_flushing, pix_open, list_open;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pix_flushing  <= 1'b1;
      list_flushing <= 1'b1;
      pix_open      <= 1'b0;
      list_open     <= 1'b0;
    end else begin
      pix_flushing  <= pix_flush;
      list_flushing <= list_flush;
      pix_open      <= !pix_flush;
      list_open     <= !list_flush;
    end

  // The frame open takes a flush register of its own, which sits by the
  // record table and the slot counters that it gates. It takes its input
  // through a LUT in synthesis, so yosys keeps it apart from pix_flushing.
  logic open_flushing, open_flush_feed;

`ifdef SYNTHESIS
  LUT4 #(.INIT(16'hAAAA)) u_open_flush_feed (.A(pix_flush), .B(1'b0), .C(1'b0), .D(1'b0), .Z(open_flush_feed));
`else
  assign open_flush_feed = pix_flush;
`endif

  always_ff @(posedge clk or posedge rst)
    if (rst) open_flushing <= 1'b1;
    else     open_flushing <= open_flush_feed;

  // CALIBRATION HOLD
  // The hold comes from the calibration sequencer and is registered here by
  // the frame start decision. A frame start dropped under the hold also
  // drops the crop lines behind it, which would otherwise go to the newest
  // record while its pix side is still open.
  logic frame_hold, skipping;

  always_ff @(posedge clk or posedge rst)
    if (rst) frame_hold <= 1'b0;
    else     frame_hold <= frames_held;

  // INPUT REGISTERS
  // Each stream is taken into a register only while that register is empty,
  // so the FIFO pops from a flop and every decision below starts from flops.
  // One entry every two cycles is enough for crops, which need 2.25 cycles
  // of word output each.
  pix_record_t  head;
  list_record_t lhead;
  logic         head_valid, head_take, lhead_valid, lhead_take;
  logic         lhead_trailer;          // the entry is trailer 0 of a list

  assign pix_take  = pix_valid && !head_valid && pix_open;
  assign list_take = list_valid && !lhead_valid && list_open;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_valid  <= 1'b0;
      lhead_valid <= 1'b0;
    end else begin
      if (pix_flush) head_valid <= 1'b0;
      else if (pix_take) head_valid <= 1'b1;
      else if (head_take) head_valid <= 1'b0;

      if (list_flush) lhead_valid <= 1'b0;
      else if (list_take) lhead_valid <= 1'b1;
      else if (lhead_take) lhead_valid <= 1'b0;
    end

  // The offset and line checks and the kind of a pix entry are taken with it.
  logic        head_offset_ok, head_line_ok;
  logic [4:0]  head_is;                     // kind of the entry, one-hot
  logic        head_matched;                // a word or a frame end

  always_ff @(posedge clk) begin
    if (pix_take) begin
      head           <= pix_entry;
      head_offset_ok <= pix_entry.data[51:32] < 20'(SLOT_BYTES);
      head_line_ok   <= pix_entry.data[6:0] < 7'd100 && pix_entry.data[10:8] < 3'd6;
      head_is        <= 5'(8'd1 << pix_entry.kind);
      head_matched   <= pix_entry.kind == PR_WORD || pix_entry.kind == PR_FRAME_END;
    end
    if (list_take) begin
      lhead         <= list_entry;
      lhead_trailer <= list_entry.kind == LR_WORD && list_entry.word[31:29] == 3'b110;
    end
  end

  // ISSUE COUNTS
  // A mark is the push count of a path after the last write it must cover.
  // The write is done once the issue count has reached the mark. The counts
  // have a reset of their own, released a cycle after the writer's, when
  // nothing has been pushed or issued yet. The record queue's push comes from
  // the holding flags and the queue's ready, so it enables its count and
  // does not enter the adder.
  logic [15:0] crop_pushed, crop_done, record_pushed, record_done;
  logic        cq_push, rq_push;

  always_ff @(posedge clk or posedge count_rst)
    if (count_rst) begin
      crop_pushed   <= '0;
      crop_done     <= '0;
      record_pushed <= '0;
      record_done   <= '0;
    end else begin
      crop_pushed   <= crop_pushed + 16'(cq_push);
      crop_done     <= crop_done + 16'(crop_issued);
      record_done   <= record_done + 16'(record_issued);
      if (rq_push) record_pushed <= record_pushed + 1'b1;
    end

  function automatic logic reached(logic [15:0] done, logic [15:0] mark);
    return !(done - mark >= 16'h8000);
  endfunction

  // RECORDS IN FLIGHT
  logic [1:0]  rec_valid, rec_pix_done, rec_list_done, rec_list_active, rec_list_ok;
  logic [15:0] rec_frame [2];
  logic [6:0]  rec_slot [2];
  logic [8:0]  rec_page [2];                // slot base in units of 2^15 words
  logic [31:0] rec_seq [2];
  logic [3:0]  rec_status [2];
  logic [1:0]  rec_drift_valid, rec_incomplete;
  logic [6:0]  rec_rows [2];
  logic [12:0] rec_count [2];
  logic [11:0] rec_holes [2];
  logic [31:0] rec_target [2];
  logic [15:0] rec_crop_mark [2];
  logic        newest;

  // The open header of the newest record is done once the record queue has
  // issued up to this mark.
  logic [15:0] header_mark;
  logic        header_reached, pix_held_q;

  // RING POSITION
  logic [6:0]  next_slot;
  logic [8:0]  next_page, next_page_step;
  logic        next_wraps;
  logic        slot_taken;          // the open of the last cycle took next_slot
  logic [31:0] next_seq;
  logic        scan_done;

  // RECORD QUEUE PUSH
  // Each source fills its own holding register, and one holding register a
  // cycle enters the queue. Closing wins over the pix stream, which wins over
  // lists. A grant below means taken into the holding register. A closing
  // word is taken only into an empty register, which keeps the queue's ready
  // out of the closing step at two cycles a word.
  logic        rq_ready;
  logic        close_want, pix_fill, pix_word, list_want;
  logic [23:0] close_addr, pix_addr, list_addr;
  logic [31:0] close_data, pix_data, list_data;
  logic        close_grant, pix_grant, list_grant;
  logic        close_held, pix_held, list_held, pix_hold_mark;
  logic [55:0] close_hold, pix_hold, list_hold;
  logic [55:0] close_pre;             // the closing word, a cycle before its grant
  logic        close_fresh;           // close_word and close_index held for a cycle
  logic        close_issue, pix_issue, list_issue;

  assign close_issue = close_held && rq_ready;
  assign pix_issue   = pix_held && rq_ready && !close_held;
  assign list_issue  = list_held && rq_ready && !close_held && !pix_held;
  assign rq_push     = close_issue || pix_issue || list_issue;

  assign close_grant = close_want && !close_held;
  assign pix_grant   = pix_fill && (!pix_held || pix_issue) || pix_word && !pix_held;
  assign list_grant  = list_want && !list_held;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      close_held <= 1'b0;
      pix_held   <= 1'b0;
      list_held  <= 1'b0;
    end else begin
      close_held <= close_grant || (close_held && !close_issue);
      pix_held   <= pix_grant || (pix_held && !pix_issue);
      list_held  <= list_grant || (list_held && !list_issue);
    end

  mem_queue #(.WIDTH(56), .DEPTH_LOG2(5)) u_record_queue (
    .clk, .rst(queue_rst),
    .wr_valid(close_held || pix_held || list_held), .wr_ready(rq_ready),
    .wr_data(close_held ? close_hold : pix_held ? pix_hold : list_hold),
    .rd_valid(record_valid), .rd_ready(record_take), .rd_data({record_addr, record_data})
  );

  // CROP PACKER
  // Every crop adds 72 bits to the little-endian bit stream of its crop line,
  // and a full 32-bit word leaves each cycle. Because 72 = 2 x 32 + 8, the
  // fill before crop k of a line is 8 (k mod 4), so a crop is shifted into
  // place when it is loaded rather than when it is packed.
  logic         cq_ready;
  logic [103:0] pack_bits;
  logic [6:0]   pack_fill;
  logic [23:0]  pack_addr;
  logic         pack_emit, pack_accept, crop_offer, pack_idle;

  // A crop waits in its own register, so the packer decides from flops. The
  // register takes the head whenever it is free and only crop_full says
  // whether it holds a crop, which keeps the wide enable short. It is free
  // only when empty, not when being emptied, which keeps the packer out of
  // the head's take. A crop every two cycles still outruns the 2.25 cycles
  // of words it makes.
  logic        crop_full, crop_free, crop_load, packer_idle;
  logic [95:0] crop_bits;
  logic [6:0]  line_column;

  assign pack_idle   = pack_fill[6:5] == 2'd0;
  assign pack_emit   = !pack_idle && cq_ready;
  assign pack_accept = crop_full && (pack_idle || (pack_emit && !pack_fill[6]));
  assign crop_free   = !crop_full;
  assign crop_load   = crop_offer && crop_free;

  // packer_idle lags the packer by a cycle, so that the crop path stays out
  // of every step that waits for it. The packer turns busy only by a crop
  // load, which empties the head register, so no entry can see the stale
  // value in the cycle after.
  always_ff @(posedge clk or posedge rst)
    if (rst) packer_idle <= 1'b1;
    else     packer_idle <= pack_idle && !crop_full;

  always_ff @(posedge clk)
    if (crop_free) crop_bits <= 96'(head.data) << {line_column[1:0], 3'd0};
  assign cq_push     = pack_emit;

  mem_queue #(.WIDTH(56), .DEPTH_LOG2(5)) u_crop_queue (
    .clk, .rst(queue_rst),
    .wr_valid(cq_push), .wr_ready(cq_ready), .wr_data({pack_addr, pack_bits[31:0]}),
    .rd_valid(crop_valid), .rd_ready(crop_take), .rd_data({crop_addr, crop_data})
  );

  // PIX STREAM
  typedef enum logic [3:0] {
    P_SCAN, P_IDLE, P_OPEN, P_MATCH, P_HEADER, P_ZERO, P_INDEX, P_LINE, P_BASE, P_GATE
  } pix_state_e;

  pix_state_e       pix_state;
  pix_record_kind_e pix_kind;
  logic             pix_match_found, pix_match, match_found_q, match_q, word_want_q;
  logic [14:0]      zero_offset;
  logic [23:0]      word_addr [2];      // the word's address in either record
  logic             line_live;         // a line is open and has had fewer than 100 crops
  logic             line_open, line_clear, column_last;
  logic [6:0]       line_row;
  logic [2:0]       line_sub;
  logic [9:0]       line_index;
  logic [17:0]      line_offset;
  logic [23:0]      line_base;
  logic [3:0]       header_word;
  logic             header_last;       // header_word is 7
  logic             line_ok;           // the line taken last has an open record
  logic [9:0]       zero_count;
  logic [2:0]       zero_step;         // zero_count is 399, 655 or the last, one-hot
  logic             opening, open_tables;
  logic             force_old, force_close, force_index;
  logic             frame_ended, end_drift, end_lost;
  logic [1:0]       frame_ended_entry;  // frame_ended by entry, one-hot
  logic [6:0]       end_rows;
  logic [15:0]      end_mark;

  assign pix_kind = head.kind;

  // FRAME MATCH
  // A pix entry's frame is compared with the record table as it is taken,
  // in both places that a word and a frame end carry it. The table's frames
  // change only when a record opens, and that step holds its frame start in
  // the head register, so no compare goes stale. A list header is compared a
  // cycle ahead and matched once it has been held for a cycle, and not in the
  // cycle after a record opens.
  logic [1:0] word_frame_eq, end_frame_eq, head_frame_eq, list_frame_eq;
  logic       lhead_aged, frame_written;

  // Each compare is registered in two halves of 8 bits, because the entry
  // arrives from the FIFO's LUT RAM late in the cycle.
  logic [1:0][1:0] word_frame_half, end_frame_half;

  always_ff @(posedge clk)
    if (pix_take)
      for (int k = 0; k < 2; k++)
        for (int h = 0; h < 2; h++) begin
          word_frame_half[k][h] <= rec_frame[k][8*h +: 8] == pix_entry.data[52 + 8*h +: 8];
          end_frame_half[k][h]  <= rec_frame[k][8*h +: 8] == pix_entry.data[16 + 8*h +: 8];
        end

  always_comb
    for (int k = 0; k < 2; k++) begin
      word_frame_eq[k] = &word_frame_half[k];
      end_frame_eq[k]  = &end_frame_half[k];
    end

  assign head_frame_eq = head_is[PR_WORD] ? word_frame_eq : end_frame_eq;

  always_comb begin
    pix_match_found = 1'b0;
    pix_match       = 1'b0;
    for (int k = 1; k >= 0; k--)
      if (rec_valid[k] && !rec_pix_done[k] && head_frame_eq[k]) begin
        pix_match_found = 1'b1;
        pix_match       = 1'(k);
      end
  end

  assign crop_offer = pix_state == P_IDLE && head_valid && head_is[PR_CROP] && line_live;

  // Header and zero words go one a cycle. A pix word waits for an empty
  // holding register, which keeps the grant off the queue's ready flag.
  assign pix_fill = pix_state == P_HEADER || pix_state == P_ZERO;
  assign pix_word = pix_state == P_MATCH && word_want_q && !pix_flushing;

  // Header and zero words take their offset from zero_offset and their data
  // from fill_data, both set a cycle ahead. The holding register then loads
  // no constant, because a constant became a synchronous reset with a long
  // net to every address bit. The header is pushed mark first, so a reader
  // never sees the old closed mark over new data.
  logic [8:0]  newest_page;                 // rec_page[newest]
  logic [31:0] fill_data;

  assign pix_addr = pix_state == P_MATCH ? word_addr[match_q] : {newest_page, zero_offset};
  assign pix_data = pix_state == P_MATCH ? head.data[31:0] : fill_data;

  always_comb begin
    head_take = 1'b0;
    if (head_valid)
      case (pix_state)
        P_SCAN: head_take = 1'b1;
        P_IDLE:
          case (pix_kind)
            PR_FRAME_START: head_take = frame_hold && packer_idle;
            PR_CROP_LINE: head_take = packer_idle;
            PR_CROP:      head_take = crop_offer ? crop_free : 1'b1;
            PR_WORD:      head_take = 1'b0;
            PR_FRAME_END: head_take = 1'b0;
            default:      head_take = 1'b1;
          endcase
        P_OPEN: head_take = 1'b1;
        P_MATCH:
          if (head_is[PR_WORD]) head_take = !word_want_q || !pix_held;
          else head_take = packer_idle;
        default: ;
      endcase
  end

  // Each state acts on its own take, which leaves the crop path's longer
  // take out of the record table's enables.
  logic line_take, open_now, match_take, match_load;
  logic free_entry;
  logic [1:0] open_entry;                  // one-hot, the entry that opens in P_OPEN

  assign open_now   = |open_entry;
  assign free_entry = open_entry[1];

  assign line_take  = pix_state == P_IDLE && head_valid && head_is[PR_CROP_LINE]
                      && packer_idle;
  assign match_load = pix_state == P_IDLE && head_valid && head_matched;
  assign match_take = pix_state == P_MATCH && head_valid
                      && (head_is[PR_WORD] ? !word_want_q || !pix_held : packer_idle);

  assign opening  = pix_state == P_IDLE && head_valid && head_is[PR_FRAME_START]
                    && packer_idle && !(&rec_valid) && !frame_hold;

  // The line flag has one set and a few clear terms. Crop loads come at
  // least two cycles apart, so the column compare can be a register. A frame
  // end clears the line a cycle after its take, from the registered step,
  // while the head register is still empty.
  assign line_open  = pix_state == P_GATE && !pix_held && !pix_held_q && header_reached;
  assign line_clear = line_take || open_now || (crop_load && column_last)
                      || (frame_ended && match_q == newest);

  // a word or frame end is matched to its record in one cycle and used in the next

  // a frame start with two records in flight closes the older one first
  assign force_old = pix_state == P_IDLE && head_valid && head_is[PR_FRAME_START]
                     && packer_idle && &rec_valid && !frame_hold;

  // holding registers of the record queue
  // Each one loads whenever it is free or being emptied, and its held flag
  // alone says whether it holds a word, so no grant drives the wide enables.
  always_ff @(posedge clk) begin
    if (!close_held) close_hold <= close_pre;
    if (!pix_held || pix_issue) begin
      pix_hold      <= {pix_addr, pix_data};
      pix_hold_mark <= pix_state == P_HEADER && header_last;
    end
    if (!list_held) list_hold <= {list_addr, list_data};
  end

  // LIST STREAM
  typedef enum logic [1:0] { L_HEADER, L_MATCH, L_BODY, L_DROP } list_state_e;

  list_state_e  list_state;
  logic         list_current;
  logic         list_active;      // copy of rec_list_active[list_current]
  logic [31:0]  pending_target;
  logic [8:0]   list_page;
  logic [13:0]  move_index;
  logic         list_match_found, list_match, list_found_q, list_match_q, list_found_ok;
  logic         trailer_seen, list_started, list_ended, list_cut, drop_older;
  logic [1:0]   list_started_entry, list_ended_entry;   // by entry, one-hot
  logic [28:0]  trailer_word;
  logic [31:0]  list_word;
  logic [LIST_WAIT_LOG2:0] list_wait;
  logic         pix_pending, list_wait_clear;
  logic         target_load, target_drop;

  assign target_load = lhead_valid && list_state == L_HEADER && lhead.kind == LR_TARGET;
  assign target_drop = list_state == L_MATCH && !list_found_q && !pix_pending;

  // A list word is written from flags decoded in the cycle before, so each
  // entry is held a cycle before it is used, and a list goes at one word
  // every three cycles.
  logic         body_write, body_step;

  assign list_word     = lhead.word;
  assign list_found_ok = list_found_q && rec_valid[list_match_q] && !rec_list_done[list_match_q]
                         && !rec_list_active[list_match_q] && !force_close;

  // A matched list starts from the match as judged in the cycle before,
  // provided that no step changed the record table at that edge, so the
  // start does not wait on the table's own logic.
  logic list_ok_q, table_changed, list_start_ok;

  assign list_start_ok = list_ok_q && !table_changed;


  always_comb begin
    list_match_found = 1'b0;
    list_match       = 1'b0;
    for (int k = 1; k >= 0; k--)
      if (rec_valid[k] && !rec_list_done[k] && !rec_list_active[k] && list_frame_eq[k]) begin
        list_match_found = 1'b1;
        list_match       = 1'(k);
      end
  end

  // The address has no zero default, which would become a synchronous reset
  // of the holding register.
  assign list_addr = list_state == L_MATCH ? {rec_page[list_match_q], MOVES_WORD}
                                           : {list_page, MOVES_WORD + 15'(move_index)};
  assign list_data = list_word;

  always_comb begin
    list_want = 1'b0;
    if (lhead_valid)
      case (list_state)
        L_MATCH: list_want = list_start_ok;
        L_BODY:  list_want = list_active && body_write;
        default: ;
      endcase
  end

  // the grants are written out here, because a take reaches the FIFO
  always_comb begin
    lhead_take = 1'b0;
    if (lhead_valid)
      case (list_state)
        L_HEADER: lhead_take = lhead.kind != LR_WORD;
        L_MATCH:  lhead_take = list_start_ok ? !list_held : !list_found_q && !pix_pending;
        L_BODY:
          if (!list_active || lhead.kind == LR_TARGET) lhead_take = 1'b0;
          else lhead_take = body_write ? !list_held : lhead_aged;
        default:
          lhead_take = lhead.kind != LR_TARGET;
      endcase
  end

  // CLOSING
  logic       close_busy, close_index;
  logic [2:0] close_word;
  logic [1:0] closable;

  // The crop marks are compared a cycle ahead. A mark is final once the pix
  // side is done, so the comparison is trusted only a cycle after that. Once
  // reached, the mark stays reached until the record reopens, because the
  // issue count wraps while a record waits a long time for its list.
  logic [1:0] crop_reached, pix_settled;

  always_comb
    for (int k = 0; k < 2; k++)
      closable[k] = rec_valid[k] && rec_pix_done[k] && pix_settled[k] && rec_list_done[k]
                    && crop_reached[k];

  // The closing word is chosen from the record table a cycle before it is
  // taken: close_pre registers it every cycle, and a word is granted only
  // when close_word and close_index have not changed in the cycle before
  // (close_fresh), so close_pre then holds the word being granted. The grant
  // already waits a cycle after each word for the holding register, so only
  // the first word of a close waits a cycle more. The record table entry
  // being closed takes no writes once it is closable; the unit testbench
  // compares close_pre with the word in every granting cycle.
  always_ff @(posedge clk)
    close_pre <= {close_addr, close_data};

  always_ff @(posedge clk or posedge rst)
    if (rst) close_fresh <= 1'b0;
    else     close_fresh <= close_busy && !close_grant;

  assign close_want = close_busy && close_fresh;

  // slot bases are multiples of 0x28000, so header and summary words need no adder
  logic [8:0] close_page;
  assign close_page = rec_page[close_index];

  always_comb begin
    close_addr = {close_page, 15'd0};
    close_data = '0;
    case (close_word)
      3'd0: begin
        close_addr = {close_page, 15'd8};
        close_data = {rec_frame[close_index], 1'b0, rec_rows[close_index], 2'd0,
                      rec_incomplete[close_index], rec_drift_valid[close_index],
                      rec_list_ok[close_index] ? rec_status[close_index] : ST_ABORTED};
      end
      3'd1: begin
        close_addr = {close_page, 15'd10};
        close_data = rec_list_ok[close_index]
                     ? {4'd0, rec_holes[close_index], 3'd0, rec_count[close_index]} : 32'd0;
      end
      3'd2: begin
        close_addr = {close_page, 15'd12};
        close_data = rec_target[close_index];
      end
      3'd3: close_addr = {close_page, 15'd15};
      default: begin
        close_addr = {close_page, 15'd0};
        close_data = MARK_CLOSED;
      end
    endcase
  end

  // HEADER SCAN
  logic [7:0]  scan_issue_count, scan_ret_count;
  logic [8:0]  scan_issue_page;
  logic [6:0]  scan_ret_slot;
  logic        scan_mark_ok, scan_found, scan_more, scan_all_back, scan_best_last;
  logic [6:0]  scan_best_slot;
  logic [8:0]  scan_ret_page, scan_best_page;
  logic [31:0] scan_best_seq, scan_seq;
  logic        scan_seq_back, scan_seq_newer;
  logic [6:0]  scan_seq_slot;
  logic [8:0]  scan_seq_page;

  assign scan_addr     = {scan_issue_page, 13'd0, scan_issue_count[0], 1'b0};
  assign scan_last     = scan_issue_count[0];
  assign scan_finished = scan_done;

  // The returns are registered here before they are compared, because they
  // come from the scheduler by the pins.
  logic        scan_word_valid;
  logic [31:0] scan_word;

  always_ff @(posedge clk)
    scan_word <= scan_ret_data;

  // STATE
  logic        list_wait_over;
  logic [STAGING_LOG2:0] staging_most;       // entries
  logic [12:0] staging_peak;                  // at most 512 entries of 9 bytes

  assign reg_peak = 32'(staging_peak);
  assign list_wait_over = list_wait[LIST_WAIT_LOG2];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      header_mark      <= '0;
      header_reached   <= 1'b0;
      pix_held_q       <= 1'b0;
      pix_settled      <= '0;
      crop_reached     <= '0;
      rec_valid        <= '0;
      rec_pix_done     <= '0;
      rec_list_done    <= '0;
      rec_list_active  <= '0;
      rec_list_ok      <= '0;
      rec_drift_valid  <= '0;
      rec_incomplete   <= '0;
      newest           <= 1'b0;
      next_slot        <= '0;
      next_page        <= '0;
      next_page_step   <= SLOT_PAGES;
      next_wraps       <= 1'b0;
      next_seq         <= 32'd1;
      slot_taken       <= 1'b0;
      scan_done        <= 1'b0;
      skipping         <= 1'b0;
      frame_dropped    <= 1'b0;
      records_idle     <= 1'b0;
      pack_fill        <= '0;
      crop_full        <= 1'b0;
      pix_state        <= P_SCAN;
      match_found_q    <= 1'b0;
      list_frame_eq    <= '0;
      lhead_aged       <= 1'b0;
      body_write       <= 1'b0;
      body_step        <= 1'b0;
      frame_written    <= 1'b0;
      open_entry       <= '0;
      match_q          <= 1'b0;
      word_want_q      <= 1'b0;
      line_live        <= 1'b0;
      column_last      <= 1'b0;
      line_column      <= '0;
      header_word      <= '0;
      header_last      <= 1'b0;
      line_ok          <= 1'b0;
      zero_count       <= '0;
      zero_step        <= '0;
      open_tables      <= 1'b0;
      frame_ended      <= 1'b0;
      frame_ended_entry <= '0;
      force_close      <= 1'b0;
      force_index      <= 1'b0;
      end_drift        <= 1'b0;
      end_lost         <= 1'b0;
      list_state       <= L_HEADER;
      list_found_q     <= 1'b0;
      list_ok_q        <= 1'b0;
      table_changed    <= 1'b0;
      list_match_q     <= 1'b0;
      list_current     <= 1'b0;
      list_active      <= 1'b0;
      pending_target   <= '0;
      move_index        <= '0;
      trailer_seen     <= 1'b0;
      list_started     <= 1'b0;
      list_ended       <= 1'b0;
      list_started_entry <= '0;
      list_ended_entry  <= '0;
      list_cut         <= 1'b0;
      drop_older       <= 1'b0;
      list_wait        <= '0;
      list_wait_clear  <= 1'b1;
      pix_pending      <= 1'b0;
      close_busy       <= 1'b0;
      close_index      <= 1'b0;
      close_word       <= '0;
      scan_issue_count <= '0;
      scan_ret_count   <= '0;
      scan_more        <= 1'b1;
      scan_valid       <= 1'b0;
      scan_all_back    <= 1'b0;
      scan_best_last   <= 1'b0;
      scan_issue_page  <= '0;
      scan_ret_slot    <= '0;
      scan_mark_ok     <= 1'b0;
      scan_found       <= 1'b0;
      scan_ret_page    <= '0;
      scan_seq_back    <= 1'b0;
      scan_word_valid  <= 1'b0;
      reg_slot         <= '0;
      reg_sequence     <= '0;
      reg_closed       <= '0;
      staging_peak     <= '0;
      staging_most     <= '0;
    end else begin
      // the step of the ring is ready a cycle after each move, well before the next frame start
      next_page_step <= next_page + SLOT_PAGES;
      next_wraps     <= next_slot == 7'(SLOT_COUNT - 1);

      // The ring moves on a cycle after the open took its slot, so the open
      // decision reaches one register here instead of the 48 of the ring.
      // The next open is many cycles away, behind the header words.
      slot_taken <= 1'b0;
      if (slot_taken) begin
        next_seq <= next_seq + 1'b1;
        if (next_wraps) begin
          next_slot <= '0;
          next_page <= '0;
        end else begin
          next_slot <= next_slot + 1'b1;
          next_page <= next_page_step;
        end
      end

      // frame starts dropped under the calibration hold
      frame_dropped <= head_valid && head_is[PR_FRAME_START] && frame_hold
                       && (pix_state == P_SCAN || (pix_state == P_IDLE && packer_idle));
      if (open_now) skipping <= 1'b0;
      else if (pix_state == P_IDLE && head_valid && head_is[PR_FRAME_START] && frame_hold && packer_idle)
        skipping <= 1'b1;
      records_idle <= rec_valid == 2'b00 && (pix_state == P_IDLE || pix_state == P_SCAN);

      // the open header is done once its last word has been issued
      if (pix_issue && pix_hold_mark) header_mark <= record_pushed + 1'b1;

      // marks compared a cycle ahead
      header_reached <= reached(record_done, header_mark);
      pix_held_q     <= pix_held;
      pix_settled    <= rec_pix_done;
      for (int k = 0; k < 2; k++)
        crop_reached[k] <= rec_pix_done[k] && (crop_reached[k] || reached(crop_done, rec_crop_mark[k]));


      // header scan
      // The scan request is a register that follows scan_more. It rises a
      // cycle after the controller's ready, which only ever rises after a
      // reset, and scan_done comes long after the last request.
      if (scan_valid && scan_take) begin
        scan_issue_count <= scan_issue_count + 1'b1;
        scan_more        <= scan_issue_count < 8'(2 * SLOT_COUNT - 1);
        if (scan_issue_count[0]) scan_issue_page <= scan_issue_page + SLOT_PAGES;
      end
      scan_valid <= ctrl_ready && scan_allowed && !scan_done
                    && (scan_valid && scan_take ? scan_issue_count < 8'(2 * SLOT_COUNT - 1) : scan_more);

      scan_word_valid <= scan_ret_valid;
      if (scan_word_valid && !scan_done) begin
        scan_ret_count <= scan_ret_count + 1'b1;
        if (!scan_ret_count[0]) begin
          scan_mark_ok <= scan_word == MARK_OPEN || scan_word == MARK_CLOSED;
        end else begin
          scan_ret_slot <= scan_ret_slot + 1'b1;
          scan_ret_page <= scan_ret_page + SLOT_PAGES;
        end
      end

      // A sequence is registered as it returns, compared in the next cycle
      // and taken as the newest a cycle after that. The next slot's sequence returns two cycles after it at the
      // earliest, and the ring position is set a cycle after that.
      scan_seq_back  <= scan_word_valid && !scan_done && scan_ret_count[0] && scan_mark_ok;
      if (scan_seq_back && scan_seq_newer) begin
        scan_found     <= 1'b1;
        scan_best_last <= scan_seq_slot == 7'(SLOT_COUNT - 1);
      end

      // the ring position is set a cycle after the last scan word was taken
      scan_all_back <= scan_ret_count == 8'(2 * SLOT_COUNT);
      if (!scan_done && scan_all_back) begin
        scan_done <= 1'b1;
        if (scan_found) begin
          next_seq <= scan_best_seq + 1'b1;
          if (scan_best_last) begin
            next_slot <= '0;
            next_page <= '0;
          end else begin
            next_slot <= scan_best_slot + 1'b1;
            next_page <= scan_best_page + SLOT_PAGES;
          end
        end
      end

      // crop packer
      if (pack_emit || pack_accept) begin
        case ({pack_emit, pack_accept})
          2'b10:   pack_fill <= pack_fill - 7'd32;
          2'b01:   pack_fill <= pack_fill + 7'd72;
          default: pack_fill <= pack_fill + 7'd40;
        endcase
      end
      if (crop_load) line_column <= line_column + 1'b1;
      column_last <= line_column == 7'd99;
      line_live   <= !pix_flushing && (line_open || (line_live && !line_clear));

      if (crop_load) crop_full <= 1'b1;
      else if (pack_accept) crop_full <= 1'b0;

      // list frame compare
      for (int k = 0; k < 2; k++) list_frame_eq[k] <= rec_frame[k] == list_word[15:0];
      lhead_aged    <= lhead_valid;
      body_write    <= list_state == L_BODY && lhead_valid && lhead.kind != LR_TARGET && !move_index[13];
      frame_written <= open_now;

      // P_OPEN always follows an opening step by one cycle, and the frame
      // start is still held then unless a flush came, so the open and its
      // entry are decided here. The free entry stays free, because only an
      // open sets rec_valid.
      open_entry[0] <= opening && !pix_flush && !rec_valid[0];
      open_entry[1] <= opening && !pix_flush && rec_valid[0];

      // pix stream
      frame_ended       <= 1'b0;
      frame_ended_entry <= '0;

      // A word or frame end is matched from P_IDLE. Its kind rules out a line
      // take and an open, so the match registers need not wait for them.
      if (match_load) begin
        match_found_q <= pix_match_found;
        match_q       <= pix_match;
        word_want_q   <= head_is[PR_WORD] && pix_match_found && head_offset_ok;
      end

      // An open entry is set only in P_OPEN and never beside a flush, so the
      // table writes of an open take it alone as their enable.
      if (open_now) begin
        for (int k = 0; k < 2; k++)
          if (open_entry[k]) begin
            rec_valid[k]       <= 1'b1;
            rec_pix_done[k]    <= 1'b0;
            rec_list_done[k]   <= 1'b0;
            rec_list_active[k] <= 1'b0;
            rec_list_ok[k]     <= 1'b0;
            rec_drift_valid[k] <= 1'b0;
            rec_incomplete[k]  <= 1'b0;
          end
        newest <= free_entry;
        if (free_entry == list_current) list_active <= 1'b0;

        reg_slot     <= {head.data[15:0], 7'd0, 1'b1, 1'b0, next_slot};
        reg_sequence <= next_seq;
        slot_taken   <= 1'b1;
      end

      case (pix_state)
        P_SCAN:
          if (scan_done) pix_state <= P_IDLE;

        P_IDLE:
          if (line_take) begin
            line_column <= '0;
            pack_fill   <= '0;
            line_ok     <= rec_valid[newest] && !rec_pix_done[newest] && head_line_ok && !skipping;
            pix_state   <= P_INDEX;
          end else if (opening)
            pix_state <= P_OPEN;
          else if (match_load)
            pix_state <= P_MATCH;

        // a frame start is decided in P_IDLE and applied here from a flop
        P_OPEN:
          if (open_flushing) pix_state <= P_IDLE;
          else if (open_now) begin
            open_tables <= head.data[16];
            header_word <= '0;
            header_last <= 1'b0;
            pix_state   <= P_HEADER;
          end

        P_MATCH:
          if (pix_flushing) pix_state <= P_IDLE;
          else if (match_take) begin
            pix_state <= P_IDLE;
            if (head_is[PR_FRAME_END] && match_found_q) begin
              frame_ended <= 1'b1;
              frame_ended_entry[match_q] <= 1'b1;
              end_drift   <= head.data[4];
              end_lost    <= head.data[5];
            end
          end

        P_HEADER:
          if (pix_grant) begin
            header_word <= header_word + 1'b1;
            header_last <= header_word == 4'd6;
            if (header_last) begin
              zero_count              <= '0;
              zero_step               <= '0;
              pix_state               <= open_tables ? P_ZERO : P_IDLE;
            end
          end

        // occupancy from word 0x100, histogram from 0x300, then summary word 1
        P_ZERO:
          if (pix_grant) begin
            zero_count  <= zero_count + 1'b1;
            zero_step   <= {zero_count == 10'(ZERO_WORDS - 2), zero_count == 10'd654, zero_count == 10'd398};
            if (zero_step[2]) pix_state <= P_IDLE;
          end

        // crop line address in three steps: line index, offset, base
        // A line without an open record, or outside the crop area, is dropped
        // here, from the check registered with its take.
        P_INDEX: begin
          pix_state  <= line_ok ? P_LINE : P_IDLE;
        end

        P_LINE: begin
          pix_state   <= P_BASE;
        end

        P_BASE: begin
          pix_state <= P_GATE;
        end

        // crops wait until the open header has been issued
        default:
          if (!pix_held && !pix_held_q && header_reached) begin
            pix_state <= P_IDLE;
          end
      endcase

      // DEFERRED TABLE WRITES
      // A frame end, a forced close, the start and end of a list and the loss
      // of an older record's list reach the record table a cycle after the
      // step that decides them, which keeps the table's enables short. No
      // step reads the entries involved in that cycle, a list start waits for
      // a forced close, and a record closes two cycles later at the earliest.
      if (frame_ended) begin
        rec_pix_done[match_q]    <= 1'b1;
        rec_drift_valid[match_q] <= end_drift;
        rec_incomplete[match_q]  <= end_lost;
      end

      if (force_close) begin
        rec_pix_done[force_index]    <= 1'b1;
        rec_list_done[force_index]   <= 1'b1;
        rec_list_active[force_index] <= 1'b0;
        if (!rec_pix_done[force_index]) begin
          rec_incomplete[force_index] <= 1'b1;
        end
      end

      if (list_started) begin
        rec_list_active[list_current] <= 1'b1;
      end

      if (list_ended || list_cut) begin
        rec_list_done[list_current]   <= 1'b1;
        rec_list_active[list_current] <= 1'b0;
      end

      if (list_ended) begin
        rec_list_ok[list_current] <= trailer_seen;
      end

      if (drop_older) begin
        rec_list_done[!list_current]   <= 1'b1;
        rec_list_active[!list_current] <= 1'b0;
      end

      force_close <= force_old;
      force_index <= !newest;
      if (force_close && list_current == force_index) list_active <= 1'b0;

      // a pix reset ends the pix side of every record in flight
      if (pix_flushing) begin
        pack_fill  <= '0;
        crop_full  <= 1'b0;
        if (pix_state == P_INDEX || pix_state == P_LINE || pix_state == P_BASE || pix_state == P_GATE)
          pix_state <= P_IDLE;
        for (int k = 0; k < 2; k++)
          if (rec_valid[k] && !rec_pix_done[k]) begin
            rec_pix_done[k]  <= 1'b1;
          end
      end

      // list stream
      list_started       <= 1'b0;
      list_ended         <= 1'b0;
      list_started_entry <= '0;
      list_ended_entry   <= '0;
      list_cut     <= 1'b0;
      drop_older   <= 1'b0;

      list_ok_q     <= list_state == L_MATCH && list_found_ok;
      table_changed <= open_now || force_close || list_started || list_ended || list_cut || drop_older
                       || list_wait_over
                       || (close_grant && close_word == 3'd4);

      // an unmatched header waits while the pix stream holds entries, seen a cycle late
      // The scan state drops every entry and opens no record, so it does not
      // count as pending. A list would otherwise wait through a failed
      // calibration, which can last, and hold the planner.
      pix_pending <= (head_valid || pix_valid || (pix_state != P_IDLE && pix_state != P_SCAN))
                     && !pix_flushing;

      if (list_flushing) begin
        if (list_state == L_BODY) begin
          rec_list_done[list_current]   <= 1'b1;
          rec_list_active[list_current] <= 1'b0;
          list_active                   <= 1'b0;
        end
        list_state     <= L_HEADER;
      end else if (lhead_valid)
        case (list_state)
          L_HEADER:
            case (lhead.kind)
              LR_WORD:
                if (lhead_aged && !frame_written) begin
                  list_found_q <= list_match_found;
                  list_match_q <= list_match;
                  list_state   <= L_MATCH;
                end
              default: ;
            endcase

          // an unmatched header waits while the pix side may still open its record
          L_MATCH:
            if (list_grant) begin
              list_active                   <= 1'b1;
              list_current                  <= list_match_q;
              move_index                    <= 14'd1;
              trailer_seen                  <= 1'b0;
              list_state                    <= L_BODY;
              list_started                  <= 1'b1;
              list_started_entry[list_match_q] <= 1'b1;
              // lists come in frame order, so an older record's list is lost
              drop_older <= rec_valid[!list_match_q] && !rec_list_done[!list_match_q]
                            && list_match_q == newest;
            end else if (!list_found_q && !pix_pending) begin
              list_state <= L_DROP;
            end else if (!list_found_ok) begin
              list_state <= L_HEADER;
            end

          L_BODY:
            if (!list_active) list_state <= L_DROP;
            else if (lhead.kind == LR_TARGET) begin
              list_active <= 1'b0;
              list_cut    <= 1'b1;
              list_state  <= L_HEADER;
            end

          default:
            if (lhead.kind == LR_TARGET || lhead.kind == LR_LAST) list_state <= L_HEADER;
        endcase

      // A target waits for the next header. Its clear and load come straight
      // from registers, because an unmatched header never has list_ok_q set
      // and so never meets a grant.
      if (list_flushing || list_started || target_drop) pending_target <= '0;
      else if (target_load) pending_target <= list_word;

      // A list word is counted in the cycle after its take, while lhead still
      // holds it and before the next entry can be taken, which keeps the take
      // out of the enables of the count and the trailer.
      body_step <= lhead_take && list_state == L_BODY;

      if (body_step && !list_flushing) begin
        if (!move_index[13]) move_index <= move_index + 1'b1;
        if (lhead_trailer) begin
          trailer_seen <= 1'b1;
        end
        if (lhead.kind == LR_LAST) begin
          list_active <= 1'b0;
          list_ended  <= 1'b1;
          list_ended_entry[list_current] <= 1'b1;
          list_state  <= L_HEADER;
        end
      end

      // a record whose list does not come is closed without it
      // the wait restarts a cycle after each list entry, which is immaterial at 2^24 cycles
      list_wait_clear <= lhead_take || !(|(rec_valid & rec_pix_done & ~rec_list_done & ~rec_list_active));
      if (list_wait_clear)
        list_wait <= '0;
      else if (!list_wait_over)
        list_wait <= list_wait + 1'b1;

      if (list_wait_over)
        for (int k = 0; k < 2; k++)
          if (rec_valid[k] && rec_pix_done[k] && !rec_list_active[k]) rec_list_done[k] <= 1'b1;

      // closing: summary words 0, 2, 4 and 7, then the closed mark
      // words still held for the queue must enter it before the summary
      if (!close_busy && !pix_held && !list_held) begin
        if (closable[!newest]) begin
          close_busy  <= 1'b1;
          close_index <= !newest;
          close_word  <= '0;
        end else if (closable[newest]) begin
          close_busy  <= 1'b1;
          close_index <= newest;
          close_word  <= '0;
        end
      end else if (close_grant) begin
        close_word <= close_word + 1'b1;
        if (close_word == 3'd4) begin
          close_busy             <= 1'b0;
          rec_valid[close_index] <= 1'b0;
          reg_closed             <= reg_closed + 1'b1;
          if (close_index == newest && !open_now) reg_slot[8] <= 1'b0;
        end
      end

      // staging high-water mark, 9 bytes of crops an entry
      if (pix_count > staging_most) staging_most <= pix_count;
      staging_peak <= {staging_most, 3'd0} + 13'(staging_most);
    end

  // DATA REGISTERS
  // The record table, the addresses and the crop bits take no reset, which
  // keeps the writer's reset net to its control state. Each is loaded before
  // the flag that guards it is set, and the loads follow the control block's
  // conditions in the same order.
  always_ff @(posedge clk) begin
    // header scan
    scan_seq_newer <= !scan_found || scan_word > scan_best_seq;
    scan_seq       <= scan_word;
    scan_seq_slot  <= scan_ret_slot;
    scan_seq_page  <= scan_ret_page;
    if (scan_seq_back && scan_seq_newer) begin
      scan_best_slot <= scan_seq_slot;
      scan_best_page <= scan_seq_page;
      scan_best_seq  <= scan_seq;
    end

    // crop packer
    if (pack_emit || pack_accept)
      pack_bits <= (pack_emit ? pack_bits >> 32 : pack_bits)
                   | (pack_accept ? 104'(crop_bits) : 104'd0);
    if (pack_emit) pack_addr <= pack_addr + 1'b1;

    // pix stream
    if (match_load) begin
      word_addr[0] <= {rec_page[0] + 9'(head.data[51:49]), head.data[48:34]};
      word_addr[1] <= {rec_page[1] + 9'(head.data[51:49]), head.data[48:34]};
    end

    for (int k = 0; k < 2; k++)
      if (open_entry[k]) begin
        rec_frame[k]  <= head.data[15:0];
        rec_slot[k]   <= next_slot;
        rec_page[k]   <= next_page;
        rec_seq[k]    <= next_seq;
        rec_status[k] <= ST_ABORTED;
        rec_rows[k]   <= '0;
        rec_count[k]  <= '0;
        rec_holes[k]  <= '0;
        rec_target[k] <= '0;
      end
    if (open_now) newest_page <= next_page;

    case (pix_state)
      P_SCAN: ;

      P_IDLE:
        if (line_take) begin
          pack_bits <= '0;
          line_row  <= head.data[6:0];
          line_sub  <= head.data[10:8];
        end

      P_OPEN: ;

      P_MATCH:
        if (!pix_flushing && match_take && head_is[PR_FRAME_END] && match_found_q) begin
          end_rows <= head.data[14:8];
          end_mark <= crop_pushed;
        end

      P_INDEX: line_index  <= {1'b0, line_row, 2'd0} + {2'd0, line_row, 1'b0} + 10'(line_sub);
      P_LINE:  line_offset <= {line_index, 8'd0} - {3'd0, line_index, 5'd0} + 18'(line_index) + CROPS_WORD;
      P_BASE:  line_base   <= {newest_page + 9'(line_offset[17:15]), line_offset[14:0]};

      default:
        if (!pix_held && !pix_held_q && header_reached) pack_addr <= line_base;
    endcase

    // deferred table writes
    // These take one-hot copies of their strobes, so the index compares stay
    // out of the table's enables.
    for (int k = 0; k < 2; k++)
      if (frame_ended_entry[k]) begin
        rec_rows[k]      <= end_rows;
        rec_crop_mark[k] <= end_mark;
      end

    if (force_close && !rec_pix_done[force_index]) rec_crop_mark[force_index] <= crop_pushed;

    for (int k = 0; k < 2; k++) begin
      if (list_started_entry[k]) rec_target[k] <= pending_target;

      if (list_ended_entry[k]) begin
        rec_count[k]  <= trailer_word[28:16];
        rec_status[k] <= trailer_word[15:12];
        rec_holes[k]  <= trailer_word[11:0];
      end
    end

    if (pix_flushing) begin
      pack_bits <= '0;
      for (int k = 0; k < 2; k++)
        if (rec_valid[k] && !rec_pix_done[k]) rec_crop_mark[k] <= crop_pushed;
    end

    // list stream
    if (!list_flushing && lhead_valid && list_state == L_MATCH && list_grant)
      list_page <= rec_page[list_match_q];

    if (body_step && !list_flushing && lhead_trailer) trailer_word <= list_word[28:0];
  end

  // HEADER WORDS
  // The offset and data of header and zero words keep the reset. Without it
  // synthesis turned their zero loads into a synchronous reset driven by the
  // grant, which runs through the queue's ready flag.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fill_data   <= '0;
      zero_offset <= '0;
    end else
      case (pix_state)
        P_OPEN: begin
          fill_data   <= MARK_OPEN;
          zero_offset <= '0;
        end

        P_HEADER:
          if (pix_grant) begin
            zero_offset <= zero_offset + 1'b1;
            case (header_word)
              4'd0:    fill_data <= {9'd0, rec_slot[newest], rec_frame[newest]};
              4'd1:    fill_data <= rec_seq[newest];
              default: fill_data <= '0;
            endcase
            if (header_last) zero_offset <= 15'h0100;
          end

        P_ZERO:
          if (pix_grant) begin
            zero_offset <= zero_offset + 1'b1;
            if (zero_step[0]) zero_offset <= 15'h0300;
            if (zero_step[1]) zero_offset <= 15'd9;
          end

        default: ;
      endcase
endmodule
