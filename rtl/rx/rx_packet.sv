// Line packet parser of one pair: framing, CRC-12 and pixel hand-off.
module rx_packet import fyne_pkg::*; (
  input  logic        clk,
  input  logic        rst,
  input  logic        aligner_locked,
  input  logic        aligner_valid,
  input  logic [11:0] aligner_symbol,
  input  logic [3:0]  aligner_code,    // {TRAIN, EOL, SOL1, SOL0}
  input  logic        accepting,       // take the next packet into the stripe buffers
  input  logic        drop,            // stop handing off the current packet

  output logic        framing_error,
  output logic        crc_error,
  output logic        after_gap,       // current packet followed TRAIN symbols
  output logic        header_valid,
  output logic [23:0] header,          // {HDR1, HDR0}
  output logic        pixel_valid,
  output logic [11:0] pixel,
  output logic        line_done,       // packet ended with a good EOL
  output logic        line_good,       // with line_done: CRC matched
  output logic        line_failed,     // handed-off packet broke off
  output logic        frame_end,       // last line of a frame ended with a good CRC
  output logic        train_start      // first TRAIN where a packet may start
);
  typedef enum logic [2:0] {
    EXPECT_START,
    EXPECT_SOL1,
    EXPECT_HDR0,
    EXPECT_HDR1,
    TAKE_PIXELS,
    EXPECT_CRC,
    EXPECT_EOL
  } state_e;

  function automatic logic [11:0] crc12_six(logic [11:0] crc, logic [5:0] data);
    logic [11:0] next = crc;
    for (int i = 5; i >= 0; i--) begin
      logic feedback = next[11] ^ data[i];
      next = {next[10:0], 1'b0} ^ (feedback ? CRC12_POLY : 12'h000);
    end
    return next;
  endfunction

  // CRC bits that reach bit b of the CRC after one 6-bit step
  function automatic logic [11:0] step_mask(logic [3:0] b);
    logic [11:0] mask = '0;
    for (int k = 0; k < 12; k++) begin
      logic [11:0] stepped = crc12_six(12'(1) << k, 6'd0);
      mask[k] = stepped[b];
    end
    return mask;
  endfunction

  // ALIGNER STAGE
  // The aligner's outputs are registered once more on arrival, so the route
  // between the two units carries no logic when the placer pulls them apart.
  logic        locked, symbol_valid;
  logic [11:0] symbol;
  logic [3:0]  symbol_code;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      locked       <= 1'b0;
      symbol_valid <= 1'b0;
    end else begin
      locked       <= aligner_locked;
      symbol_valid <= aligner_valid;
    end

  always_ff @(posedge clk) begin
    symbol      <= aligner_symbol;
    symbol_code <= aligner_code;
  end

  state_e      state;
  logic [6:0]  pixel_count;
  logic        last_pixel;     // the next pixel ends the packet
  logic [11:0] crc;
  logic        crc_match;
  logic        gap_seen;
  logic        bad_symbol;
  logic        active;         // current packet is handed off

  // SYMBOL CHECK
  logic is_sol0, is_sol1, is_eol, is_train;

  assign {is_train, is_eol, is_sol1, is_sol0} = symbol_code;

  always_comb begin
    bad_symbol = 1'b0;
    unique case (state)
      EXPECT_START: bad_symbol = !is_sol0 && !is_train;
      EXPECT_SOL1:  bad_symbol = !is_sol1;
      EXPECT_EOL:   bad_symbol = !is_eol;
      default:      bad_symbol = 1'b0;
    endcase
  end

  // CRC
  // A symbol enters the CRC as two 6-bit steps in the two cycles after it
  // arrives, so the CRC is complete when the next symbol arrives three cycles
  // later. The data term of each step is registered a cycle ahead, because
  // the update is linear, which leaves the loop one 6-bit shift and an XOR.
  //
  // The covered states are decoded a cycle after the state changes, which is
  // early enough, because symbols come three cycles apart.
  logic        covered, covering;
  logic        step_first, stepping;
  logic [5:0]  low_bits;
  logic [11:0] data_term;

  always_ff @(posedge clk)
    covering <= state == EXPECT_HDR0 || state == EXPECT_HDR1 || state == TAKE_PIXELS;

  assign covered = symbol_valid && covering;

  // The selected bits are kept, so the select stays ahead of the XOR network
  // and the data term takes three LUT levels instead of four.
  (* keep *) logic [5:0] step_bits;

  assign step_bits = covered ? symbol[11:6] : low_bits;

  always_ff @(posedge clk) begin
    if (covered) low_bits <= symbol[5:0];
    data_term <= crc12_six(12'h000, step_bits);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      step_first <= 1'b0;
      stepping   <= 1'b0;
    end else begin
      step_first <= covered;
      stepping   <= covered || step_first;
    end

  // Each bit of the step is an XOR of up to seven CRC bits and its data
  // term. The terms from CRC bits 11:8 and from the rest are kept as separate
  // nets, which holds the loop to two LUT levels. Without them synthesis
  // shares terms between bits and chains four LUTs.
  logic [11:0] next_crc;

  for (genvar b = 0; b < 12; b++) begin : g_step
    localparam logic [11:0] MASK = step_mask(4'(b));

    (* keep *) logic upper_term, lower_term;

    assign upper_term = ^(crc & MASK & 12'hF00);
    assign lower_term = ^(crc & MASK & 12'h0FF) ^ data_term[b];
    assign next_crc[b] = upper_term ^ lower_term;
  end

  // The clear is a register one cycle behind the state and takes priority,
  // so the register's reset input sees no logic. It never meets a step,
  // because it ends two cycles before HDR0 arrives.
  logic clearing;

  always_ff @(posedge clk) begin
    clearing <= state == EXPECT_SOL1;

    if (clearing)
      crc <= '0;
    else if (stepping)
      crc <= next_crc;
  end

  // PACKET DATA
  // These registers are read only with a valid flag, so they have no reset.
  always_ff @(posedge clk)
    if (symbol_valid) begin
      unique case (state)
        EXPECT_HDR0: header[11:0] <= symbol;
        EXPECT_HDR1: begin
          header[23:12] <= symbol;
          pixel_count   <= '0;
          last_pixel    <= 1'b0;
        end
        TAKE_PIXELS: begin
          pixel       <= symbol;
          pixel_count <= pixel_count + 7'd1;
          last_pixel  <= pixel_count == 7'(PAIR_PIXELS - 2);
        end
        EXPECT_CRC:  crc_match <= symbol == crc;
        EXPECT_EOL:  line_good <= crc_match;
        default: ;
      endcase
    end

  // PACKET STATE
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state         <= EXPECT_START;
      gap_seen      <= 1'b0;
      active        <= 1'b0;
      after_gap     <= 1'b0;
      framing_error <= 1'b0;
      crc_error     <= 1'b0;
      header_valid  <= 1'b0;
      pixel_valid   <= 1'b0;
      line_done     <= 1'b0;
      line_failed   <= 1'b0;
      frame_end     <= 1'b0;
      train_start   <= 1'b0;
    end else begin
      framing_error <= 1'b0;
      crc_error     <= 1'b0;
      header_valid  <= 1'b0;
      pixel_valid   <= 1'b0;
      line_done     <= 1'b0;
      line_failed   <= 1'b0;
      frame_end     <= 1'b0;
      train_start   <= 1'b0;

      if (drop)
        active <= 1'b0;

      if (!locked) begin
        state    <= EXPECT_START;
        gap_seen <= 1'b1;
        if (active && !drop) line_failed <= 1'b1;
        active   <= 1'b0;
      end else if (symbol_valid && bad_symbol) begin
        framing_error <= 1'b1;
        if (active && !drop) line_failed <= 1'b1;
        active   <= 1'b0;
        state    <= EXPECT_START;
      end else if (symbol_valid) begin
        unique case (state)
          EXPECT_START:
            if (is_train) begin
              gap_seen    <= 1'b1;
              train_start <= !gap_seen;
            end else begin
              active    <= accepting && !drop;
              after_gap <= gap_seen;
              gap_seen  <= 1'b0;
              state     <= EXPECT_SOL1;
            end

          EXPECT_SOL1:
            state <= EXPECT_HDR0;

          EXPECT_HDR0:
            state <= EXPECT_HDR1;

          EXPECT_HDR1: begin
            header_valid <= active && !drop;
            state        <= TAKE_PIXELS;
          end

          TAKE_PIXELS: begin
            pixel_valid <= active && !drop;
            if (last_pixel) state <= EXPECT_CRC;
          end

          EXPECT_CRC: begin
            crc_error <= symbol != crc;
            state     <= EXPECT_EOL;
          end

          EXPECT_EOL: begin
            line_done <= active && !drop;
            frame_end <= crc_match && header[23];
            active    <= 1'b0;
            state     <= EXPECT_START;
          end

          default:
            state <= EXPECT_START;
        endcase
      end
    end
endmodule
