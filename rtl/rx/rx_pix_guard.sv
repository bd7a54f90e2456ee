// Pix-side end of a stripe: finishes a line cut off by an rx reset or a lost clock.
module rx_pix_guard import fyne_pkg::*; (
  input  logic      clk,
  input  logic      rst,
  input  logic      peer_reset,      // write side in reset
  input  logic      link_lost,       // sensor clock lost

  input  logic      fifo_valid,
  output logic      fifo_ready,
  input  pix_word_t fifo_word,

  output logic      stripe_valid,
  input  logic      stripe_ready,
  output pix_word_t stripe_word
);
  // A fault must stay away this long before the guard trusts the FIFO again,
  // because the write-side reset that flushes it follows the lost clock.
  localparam int QUIET_CYCLES = 16;

  typedef enum logic [1:0] {
    EXPECT_START,
    IN_LINE,
    PAD,
    SKIP
  } state_e;

  state_e     state;
  logic [7:0] column;
  logic [4:0] quiet;
  logic       take;

  // INPUT BUFFER
  // Two words are held between the FIFO and the guard. The FIFO's read
  // enable is then a register, and neither the lane's ready nor the word
  // kind reaches the FIFO's pointer logic.
  pix_word_t  first, second;
  logic [1:0] held;
  logic       space, push, pull, consume;
  logic       word_valid;
  pix_word_t  word;
  logic [1:0] held_next;

  assign fifo_ready = space;
  assign push       = fifo_valid && space;
  assign pull       = word_valid && consume;
  assign word_valid = held != 2'd0;
  assign word       = first;
  assign held_next  = held + 2'(push) - 2'(pull);

  always_ff @(posedge clk) begin
    if (pull && held == 2'd2) first <= second;
    else if (push && (held == 2'd0 || (held == 2'd1 && pull))) first <= fifo_word;
    if (push && held == 2'd1 && !pull) second <= fifo_word;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      held  <= '0;
      space <= 1'b0;
    end else begin
      held  <= held_next;
      space <= held_next != 2'd2;
    end

  // FAULT REGISTER
  // link_lost comes from one register for all eight stripes, far from most
  // of them, so it passes a register of its own first. The fault is then
  // taken a cycle late. The FIFO already stops on its own peer reset, and a
  // word passed in that cycle is a real word of the line.
  logic link_lost_seen, fault_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      link_lost_seen <= 1'b1;
      fault_seen     <= 1'b1;
    end else begin
      link_lost_seen <= link_lost;
      fault_seen     <= peer_reset || link_lost_seen;
    end

  // OUTPUT
  always_comb begin
    stripe_valid = 1'b0;
    stripe_word  = word;
    consume      = 1'b0;
    unique case (state)
      EXPECT_START: begin
        stripe_valid = word_valid && word.kind == PW_LINE_START && !fault_seen;
        consume      = stripe_ready || word.kind != PW_LINE_START;
      end
      IN_LINE: begin
        stripe_valid = word_valid && !fault_seen;
        consume      = stripe_ready && !fault_seen;
      end
      PAD: begin
        stripe_valid     = 1'b1;
        stripe_word.kind = PW_PIXEL;
        stripe_word.data = '0;
        if (column == 8'(STRIPE_COLS)) stripe_word.kind = PW_LINE_END;
      end
      SKIP:
        consume = 1'b1;
      default: ;
    endcase
  end

  assign take = stripe_valid && stripe_ready;

  // LINE POSITION
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state  <= SKIP;
      column <= '0;
      quiet  <= '0;
    end else begin
      unique case (state)
        EXPECT_START:
          if (fault_seen) begin
            state <= SKIP;
          end else if (take) begin
            column <= '0;
            state  <= IN_LINE;
          end

        IN_LINE:
          if (fault_seen) begin
            state <= PAD;
          end else if (take) begin
            if (word.kind == PW_PIXEL) column <= column + 8'd1;
            if (word.kind == PW_LINE_END) state <= EXPECT_START;
          end

        PAD:
          if (take) begin
            column <= column + 8'd1;
            if (column == 8'(STRIPE_COLS)) state <= SKIP;
          end

        SKIP:
          if (fault_seen) quiet <= '0;
          else if (quiet == 5'(QUIET_CYCLES - 1)) begin
            quiet <= '0;
            state <= EXPECT_START;
          end else quiet <= quiet + 5'd1;

        default:
          state <= SKIP;
      endcase
    end
endmodule
