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

  always_ff @(posedge clk) begin
    symbol      <= candidate;
    symbol_code <= {candidate == SYM_TRAIN, candidate == SYM_EOL,
                    candidate == SYM_SOL1, candidate == SYM_SOL0};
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
