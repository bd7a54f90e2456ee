// Word alignment of one pair: takes the bit phase from the start of TRAIN.
module rx_align import fyne_pkg::*; (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  nibble,        // bit 3 received first
  input  logic        unlock,
  input  logic        hold,          // tap training in progress, stay unlocked
  output logic        locked,
  output logic        symbol_valid,
  output logic [11:0] symbol,
  output logic [3:0]  symbol_code   // {TRAIN, EOL, SOL1, SOL0} decoded
);
  // BIT SLIP
  // The phase is a bit offset inside the nibble and a cycle slot out of three,
  // so twelve phases in all. The offset selects four bits from the last seven
  // received, and three such nibbles make the symbol.
  logic [3:0]  previous;
  logic [7:0]  recent;
  logic [3:0]  shifted;
  logic [7:0]  assembled;
  logic [11:0] candidate;
  logic [1:0]  slot, phase_slot, phase_offset;
  logic        at_phase;

  assign recent    = {previous, nibble};
  assign shifted   = recent[{1'b0, phase_offset} +: 4];
  assign candidate = {assembled, shifted};
  assign at_phase  = slot == phase_slot;

  always_ff @(posedge clk) begin
    previous  <= nibble;
    assembled <= {assembled[3:0], shifted};
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) slot <= '0;
    else     slot <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;

  // SYMBOL OUTPUT
  logic strobe;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      strobe       <= 1'b0;
      symbol_valid <= 1'b0;
    end else begin
      strobe       <= at_phase;
      symbol_valid <= at_phase && locked && !unlock;
    end

  // SYMBOL CODES
  // The bit slip's multiplexer is kept out of the 12-bit compare, which put
  // four LUT levels behind the landing register. Each nibble that the slip
  // can select is compared at all four offsets, and the offset then picks a
  // result. The top nibble of a code is compared as the symbol is assembled.
  localparam logic [3:0][11:0] CODES = {SYM_TRAIN, SYM_EOL, SYM_SOL1, SYM_SOL0};

  (* keep *) logic [3:0][3:0] middle_match, low_match;   // code, offset
  (* keep *) logic [3:0][1:0] middle_pick, low_pick;     // code, offset bit 1
  logic [3:0]                 top_match;                  // assembled[7:4] of the next symbol
  logic [3:0]                 upper_match;                // assembled matches bits 11:4

  // Each match is a LUT of its own in synthesis, because ABC shares terms
  // between the compares and puts two levels in front of some.
  for (genvar c = 0; c < 4; c++) begin : g_code
    for (genvar k = 0; k < 4; k++) begin : g_offset
`ifdef SYNTHESIS
      LUT4 #(.INIT(16'd1 << CODES[c][7:4])) u_middle (.A(recent[k]), .B(recent[k + 1]), .C(recent[k + 2]),
                                                       .D(recent[k + 3]), .Z(middle_match[c][k]));
      LUT4 #(.INIT(16'd1 << CODES[c][3:0])) u_low (.A(recent[k]), .B(recent[k + 1]), .C(recent[k + 2]),
                                                    .D(recent[k + 3]), .Z(low_match[c][k]));
`else
      assign middle_match[c][k] = recent[k +: 4] == CODES[c][7:4];
      assign low_match[c][k]    = recent[k +: 4] == CODES[c][3:0];
`endif
    end
  end

  always_comb
    for (int c = 0; c < 4; c++) begin
      for (int h = 0; h < 2; h++) begin
        middle_pick[c][h] = phase_offset[0] ? middle_match[c][2*h + 1] : middle_match[c][2*h];
        low_pick[c][h]    = phase_offset[0] ? low_match[c][2*h + 1] : low_match[c][2*h];
      end
      top_match[c] = assembled[3:0] == CODES[c][11:8];
    end

  always_ff @(posedge clk) begin
    symbol <= candidate;
    for (int c = 0; c < 4; c++) begin
      upper_match[c] <= top_match[c] && middle_pick[c][phase_offset[1]];
      symbol_code[c] <= upper_match[c] && low_pick[c][phase_offset[1]];
    end
  end

  // TRAIN START
  // TRAIN rises from 0 to 1 once a symbol, at its first bit. A rise at bit
  // 3 + k of the recent bits means the symbol starts at offset k, and it is
  // complete two slots later.
  logic       start_seen;
  logic [1:0] start_offset, start_slot;

  always_ff @(posedge clk) begin
    start_seen   <= 1'b0;
    start_offset <= '0;
    for (int k = 3; k >= 0; k--)
      if (recent[k + 3] && !recent[k + 4]) begin
        start_seen   <= 1'b1;
        start_offset <= 2'(k);
      end
    start_slot <= (slot == 2'd0) ? 2'd2 : slot - 2'd1;
  end

  // A start that disagrees with the phase is registered once more, to keep
  // the comparison off the enables of the phase registers.
  logic       start_differs;
  logic [1:0] new_offset, new_slot;

  always_ff @(posedge clk) begin
    start_differs <= start_seen && {start_slot, start_offset} != {phase_slot, phase_offset};
    new_offset    <= start_offset;
    new_slot      <= start_slot;
  end

  // TRAIN HUNT
  // While unlocked, the phase follows every TRAIN start that disagrees with
  // it. The next two symbols may mix the old and the new phase and are
  // skipped, and then 8 TRAIN symbols in a row lock the pair.
  logic [2:0] run;
  logic [1:0] settle;

  // The trainer's hold is registered on arrival, because the trainer is a
  // unit of its own and may be placed apart.
  logic held;

  always_ff @(posedge clk or posedge rst)
    if (rst) held <= 1'b0;
    else     held <= hold;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      locked       <= 1'b0;
      run          <= '0;
      settle       <= '0;
      phase_slot   <= '0;
      phase_offset <= '0;
    end else if (held) begin
      locked <= 1'b0;
      run    <= '0;
      settle <= 2'd2;
    end else if (locked) begin
      if (unlock) locked <= 1'b0;
    end else if (start_differs) begin
      phase_slot   <= new_slot;
      phase_offset <= new_offset;
      run          <= '0;
      settle       <= 2'd2;
    end else if (strobe) begin
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end else if (symbol_code[3]) begin
        run <= run + 3'd1;
        if (run == 3'(TRAIN_LOCK - 1)) begin
          locked <= 1'b1;
          run    <= '0;
        end
      end else begin
        run <= '0;
      end
    end
endmodule
