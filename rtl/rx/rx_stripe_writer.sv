// Merges the even and odd pairs of one stripe into its line stream.
module rx_stripe_writer import fyne_pkg::*; (
  input  logic              clk,
  input  logic              rst,
  input  logic              flush,
  input  logic              reader_reset,           // reader in reset, the FIFO is flushed
  input  logic              start,
  input  logic [23:0]       header,          // of the line being written, held until the next start
  input  logic [1:0]        pair_locked,
  input  logic [1:0]        framing_error,
  input  logic [1:0]        after_gap,
  input  logic [1:0]        header_valid,
  output logic              stripe_locked,    // both pairs word-locked
  output logic              stripe_free,      // idle, the FIFO took every word and its reader is out of reset
  output logic              stripe_fault,     // framing error, overflow or FIFO flush
  output logic              stripe_after_gap, // both packets followed TRAIN

  input  logic [1:0]        pixel_valid,     // index 0 even pair, 1 odd pair
  input  logic [1:0][11:0]  pixel,
  input  logic [1:0]        line_done,
  input  logic [1:0]        line_good,
  input  logic [1:0]        line_failed,
  output logic [1:0]        overflow,
  output logic              discard,          // drop the pairs' packets, the reader is in reset

  output logic              fifo_valid,
  input  logic              fifo_ready,
  output pix_word_t         fifo_word
);
  typedef enum logic [1:0] {
    IDLE,
    WRITE_START,
    WRITE_PIXELS,
    WRITE_END
  } state_e;

  state_e      state;
  logic [7:0]  column;
  logic        last_column;      // column is the last pixel of the line
  logic        idle;

  // READER RESET
  // While the FIFO's reader is in reset the pair buffers are held clear and
  // the parsers drop the packets they are handing off, so no pixel of a line
  // cut by the reset reaches a later line, including the ones that arrive
  // after the reset has ended.
  always_ff @(posedge clk or posedge rst)
    if (rst) discard <= 1'b1;
    else     discard <= reader_reset;

  // PAIR BUFFERS
  logic [1:0]       empty, pop;
  logic [1:0][11:0] head;

  for (genvar e = 0; e < 2; e++) begin : g_buffer
    rx_pair_buffer u_buffer (
      .clk       (clk),
      .rst       (rst),
      .clear     (flush || discard),
      .push      (pixel_valid[e]),
      .push_data (pixel[e]),
      .overflow  (overflow[e]),
      .pop       (pop[e]),
      .empty     (empty[e]),
      .head      (head[e])
    );
  end

  // PAIR STATUS
  // A pair that broke off, overflowed or was flushed is dead for the rest of
  // the line. Its buffered pixels still go out, then zeros take their place.
  //
  // The flags follow the packets, not the starts. While the writer is idle
  // they belong to the packet being taken, which can fail after the admission
  // has decided and before the start. Once a pair's part of the line is done,
  // a failure belongs to its next packet and waits in pending until the cycle
  // after the LINE_END has left. A header clears what a packet that never
  // reached the admission left behind.
  logic [1:0] done, good, dead, pending;
  logic       writing;
  logic       line_ended;    // first idle cycle after a LINE_END has left

  assign writing = state != IDLE;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      done    <= '0;
      good    <= '0;
      dead    <= '0;
      pending <= '0;
    end else if (discard || (flush && !writing)) begin
      done    <= '0;
      good    <= '0;
      dead    <= '0;
      pending <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (line_ended) begin
          done[e]    <= (pending[e] && !header_valid[e]) || line_failed[e] || overflow[e];
          good[e]    <= 1'b0;
          dead[e]    <= (pending[e] && !header_valid[e]) || line_failed[e] || overflow[e];
          pending[e] <= 1'b0;
        end else if (writing && flush) begin
          done[e]    <= 1'b1;
          good[e]    <= 1'b0;
          dead[e]    <= 1'b1;
          pending[e] <= 1'b0;
        end else if (writing && done[e]) begin
          if (header_valid[e])                pending[e] <= 1'b0;
          if (line_failed[e] || overflow[e]) pending[e] <= 1'b1;
        end else begin
          if (!writing && header_valid[e]) begin
            done[e] <= 1'b0;
            good[e] <= 1'b0;
            dead[e] <= 1'b0;
          end
          if (line_done[e]) begin
            done[e] <= 1'b1;
            good[e] <= line_good[e];
          end
          if (line_failed[e] || overflow[e]) begin
            done[e] <= 1'b1;
            good[e] <= 1'b0;
            dead[e] <= 1'b1;
          end
        end
      end
    end

  // WORD SOURCE
  // A queue entry keeps the word kind and twelve data bits. LINE_START takes
  // its data from the line controller's header on the way out, which cannot
  // change before the queue has passed the LINE_END of that line.
  typedef struct packed {
    pix_kind_e   kind;
    logic [11:0] value;
    logic        blank;     // zero pixel of a dead pair
  } entry_t;

  logic   source;
  logic   word_valid, take, spare_valid;
  entry_t word, spare;

  assign source = column[0];
  assign idle   = state == IDLE && !spare_valid;
  assign take   = word_valid && !spare_valid;

  always_comb begin
    word_valid = 1'b0;
    word       = '{kind: PW_PIXEL, value: head[source], blank: empty[source]};
    pop        = '0;
    unique case (state)
      WRITE_START: begin
        word_valid = 1'b1;
        word.kind  = PW_LINE_START;
      end
      WRITE_PIXELS: begin
        word_valid  = !empty[source] || dead[source];
        pop[source] = !spare_valid && !empty[source];
      end
      WRITE_END: begin
        word_valid = &done;
        word       = '{kind: PW_LINE_END, value: {11'd0, &good}, blank: 1'b0};
      end
      default: ;
    endcase
  end

  // OUTPUT QUEUE
  // Two registers sit between the writer and the FIFO. The FIFO's ready
  // signal only moves words between them and never reaches the pair buffers.
  // The data registers ignore reader_reset, and the spare loads whenever it
  // is empty, to keep the enables short. Only the valid bits decide.
  logic unload;

  assign unload = !fifo_valid || fifo_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fifo_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      fifo_valid  <= !reader_reset && (!unload || spare_valid || take);
      spare_valid <= !reader_reset && !unload && (spare_valid || take);
    end

  // The word is formed as it enters the register in front of the FIFO, so
  // that register feeds the FIFO's write data without logic between (run D2
  // missed rx on two LUTs after it). The header is that of the word's line
  // here too: the next start waits for an empty spare register, and the
  // start word has then left both.
  function automatic pix_word_t fifo_form(entry_t entry, logic [23:0] line_header);
    fifo_form.kind = entry.kind;
    fifo_form.data = {12'd0, entry.blank ? 12'd0 : entry.value};
    if (entry.kind == PW_LINE_START) fifo_form.data = line_header;
  endfunction

  pix_word_t held_word;

  always_ff @(posedge clk) begin
    if (unload) held_word <= fifo_form(spare_valid ? spare : word, header);
    if (!spare_valid) spare <= word;
  end

  assign fifo_word = held_word;

  // STRIPE STATUS
  // The flags of the stripe and its two pairs are combined here and
  // registered, so every route to the line controller starts at a register.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stripe_locked    <= 1'b0;
      stripe_free      <= 1'b0;
      stripe_fault     <= 1'b0;
      stripe_after_gap <= 1'b0;
    end else begin
      stripe_locked    <= &pair_locked;
      stripe_free      <= idle && !reader_reset;
      stripe_fault     <= |framing_error || |overflow || reader_reset;
      stripe_after_gap <= &after_gap;
    end

  // LINE POSITION
  always_ff @(posedge clk) begin
    if (state == WRITE_START) begin
      column      <= '0;
      last_column <= 1'b0;
    end else if (take) begin
      column      <= column + 8'd1;
      last_column <= column == 8'(STRIPE_COLS - 2);
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state      <= IDLE;
      line_ended <= 1'b0;
    end else if (reader_reset) begin
      state      <= IDLE;
      line_ended <= 1'b0;
    end else begin
      line_ended <= state == WRITE_END && take;

      unique case (state)
        IDLE:
          if (start) state <= WRITE_START;
        WRITE_START:
          if (take) state <= WRITE_PIXELS;
        WRITE_PIXELS:
          if (take && last_column) state <= WRITE_END;
        WRITE_END:
          if (take) state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
endmodule
