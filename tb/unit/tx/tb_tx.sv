// Move link transmitter testbench with a tweezer controller model on the pins.
`timescale 1ps / 1ps
module tb_tx;
  import fyne_pkg::*;

  localparam int  BIT_PS       = 1667;
  localparam int  CLOCK_LAG_PS = 825;
  localparam int  RESUME_WORDS = 8;
  localparam int  STALL_MARK   = 4;
  localparam int  SKID_WORDS   = STALL_MARK + STALL_WORDS_MAX + 1;   // one word in the deserializer
  localparam time WORD_PS      = 16 * BIT_PS;

  // CLOCKS AND DUT
  logic        eclk = 1'b0;
  logic        clk  = 1'b0;
  logic        rst  = 1'b1;
  logic        desc_valid = 1'b0, word_valid = 1'b0;
  logic        desc_ready, word_ready;
  list_desc_t  desc = '0;
  logic [31:0] word = '0;
  logic        move_clk;
  logic [1:0]  move_data;
  logic        move_stall = 1'b0;
  logic        plan_reset = 1'b0;
  logic        sense_reversed = 1'b0, sense_known = 1'b1;
  logic        reg_valid = 1'b0;
  reg_req_t    reg_req = '0;
  logic        rsp_valid;
  reg_rsp_t    rsp;

  always #(BIT_PS) eclk = ~eclk;
  always @(posedge eclk) clk <= ~clk;

  tx_top dut (
    .eclk(eclk), .clk(clk), .rst(rst),
    .desc_valid(desc_valid), .desc_ready(desc_ready), .desc(desc),
    .word_valid(word_valid), .word_ready(word_ready), .word(word),
    .move_clk(move_clk), .move_data(move_data), .move_stall(move_stall), .plan_reset(plan_reset),
    .capture_sense_reversed(sense_reversed), .capture_sense_known(sense_known),
    .reg_valid(reg_valid), .reg_req(reg_req), .rsp_valid(rsp_valid), .rsp(rsp)
  );

  int errors = 0;

  function automatic void fail(string text);
    $display("ERROR %0t ps: %s", $time, text);
    errors++;
  endfunction

  function automatic logic [15:0] crc_word(logic [15:0] crc, logic [31:0] data);
    logic feedback;
    for (int i = 31; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc      = {crc[14:0], 1'b0} ^ (feedback ? CRC16_POLY : 16'h0000);
    end
    return crc;
  endfunction

  // LIST SOURCE
  // Every list is kept as the words expected on the link, header to trailer 1.
  typedef logic [31:0] words_t[$];

  words_t     expected[$];
  bit         lost[$];
  list_desc_t desc_queue[$];
  logic [31:0] word_queue[$];
  int         word_gap = 0;
  int         lists_made = 0;

  function automatic void make_list(int count, logic [3:0] status);
    list_desc_t  d;
    words_t      link;
    logic [15:0] crc;
    logic [31:0] w;

    d.frame    = 16'(lists_made);
    d.status   = status;
    d.repair   = 1'($urandom_range(0, 1));
    d.band_row = d.repair ? 7'($urandom_range(0, 99)) : 7'd0;
    d.count    = 13'(count);
    d.holes    = 12'($urandom_range(0, 4095));
    lists_made++;

    w = list_header(d.status, d.repair, d.band_row, d.frame);
    link.push_back(w);
    crc = crc_word(CRC16_INIT, w);
    for (int i = 0; i < count; i++) begin
      w = move_word(i == count - 1, 1'($urandom_range(0, 1)), 7'($urandom_range(0, 99)),
                    7'($urandom_range(0, 99)), 7'($urandom_range(0, 99)));
      link.push_back(w);
      word_queue.push_back(w);
      crc = crc_word(crc, w);
    end
    w = {WT_TRAILER, 1'b0, d.count, d.status, d.holes};
    link.push_back(w);
    crc = crc_word(crc, w);
    link.push_back({WT_TRAILER, 1'b1, 13'd0, crc});

    expected.push_back(link);
    lost.push_back(1'b0);
    desc_queue.push_back(d);
  endfunction

  function automatic void make_random_list();
    if ($urandom_range(0, 3) == 0)
      make_list(0, 4'($urandom_range(1, 5)));
    else
      make_list($urandom_range(0, 40), ST_OK);
  endfunction

  // The queue hands out words with random gaps, like the dual-clock FIFO.
  // A transfer in the cycle that a reset empties the queue takes a word that
  // is no longer listed.
  always @(posedge clk) begin
    if (desc_valid && desc_ready && desc_queue.size() != 0) void'(desc_queue.pop_front());
    if (word_valid && word_ready && word_queue.size() != 0) void'(word_queue.pop_front());
    desc_valid <= !rst && !plan_reset && desc_queue.size() != 0;
    if (desc_queue.size() != 0) desc <= desc_queue[0];
    word_valid <= !rst && !plan_reset && word_queue.size() != 0 && $urandom_range(0, 99) >= word_gap;
    if (word_queue.size() != 0) word <= word_queue[0];
  end

  // No transfer is accepted while the transmitter is in reset, nor from the
  // third cycle of a plan reset, which reaches the framer through a register.
  int plan_reset_cycles = 0;

  always @(posedge clk) begin
    if (rst && (desc_ready || word_ready)) fail("ready asserted in reset");
    plan_reset_cycles = plan_reset ? plan_reset_cycles + 1 : 0;
    if (plan_reset_cycles > 2 && (desc_ready || word_ready)) fail("ready asserted in a plan reset");
  end

  // CONTROLLER DESERIALIZER
  logic [15:0] shift_high = '0, shift_low = '0;
  logic        locked = 1'b0;
  int          bit_count = 0;
  time         word_start = 0;

  // CONTROLLER STATE
  typedef enum { D_OUT, D_BODY, D_TRAIL } decoder_e;

  decoder_e    decoder = D_OUT;
  words_t      received;
  int          next_list = 0;
  int          accepted = 0;
  int          discarded = 0;
  int          framing_errors = 0;
  int          skid = 0;
  int          skid_peak = 0;
  bit          hold = 1'b0;
  bit          stall_on_header = 1'b0;
  time         stall_time = 0;
  time         release_time = 0;
  int          after_stall = 0;
  int          after_stall_peak = 0;
  int          idle_after_release = 0;
  int          resume_peak = 0;
  int          idle_in_list = 0;

  function automatic void set_stall(bit level);
    if (level && !move_stall) begin
      stall_time  = $time;
      after_stall = 0;
    end else if (!level && move_stall) begin
      release_time       = $time;
      idle_after_release = 0;
    end
    move_stall = level;
  endfunction

  function automatic void update_stall();
    set_stall(hold || skid >= STALL_MARK);
  endfunction

  function automatic void close_list(bit counted);
    if (decoder != D_OUT && counted) discarded++;
    decoder = D_OUT;
    received.delete();
  endfunction

  function automatic bit same_words(words_t a, words_t b);
    if (a.size() != b.size()) return 1'b0;
    for (int i = 0; i < a.size(); i++) if (a[i] != b[i]) return 1'b0;
    return 1'b1;
  endfunction

  // A list is accepted only whole: its words must equal the next list that
  // was not cut, and no list that was sent whole may be skipped.
  function automatic void accept();
    logic [15:0] crc;
    crc = CRC16_INIT;
    for (int i = 0; i < received.size() - 1; i++) crc = crc_word(crc, received[i]);
    if (received[received.size() - 1][15:0] != crc) begin
      close_list(1'b1);
      return;
    end
    while (next_list < expected.size() && lost[next_list] && !same_words(expected[next_list], received))
      next_list++;
    if (next_list >= expected.size() || !same_words(expected[next_list], received))
      fail($sformatf("list accepted that was not sent whole (frame %0d)", received[0][15:0]));
    else
      next_list++;
    accepted++;
    decoder = D_OUT;
    received.delete();
  endfunction

  // TEST WORDS
  // Test words must follow each other without a gap in the count, start at 0
  // after every entry, and never appear inside a list or while the test
  // sequence is not allowed.
  bit          test_allowed = 1'b0;
  bit          test_active_seen = 1'b0;   // TEST_MODE read active, so no header may come
  int          test_expect = 0;
  int          test_words = 0;
  int          test_words_total = 0;

  function automatic bit is_test_word(logic [31:0] w);
    return w[31:30] == 2'b00 && w[15:14] == 2'b00 && w[13:0] == ~w[29:16];
  endfunction

  function automatic void take_test_word(logic [31:0] w);
    if (decoder != D_OUT) fail($sformatf("test word %0d inside a list", w[29:16]));
    if (!test_allowed) fail($sformatf("test word %0d while test mode is off", w[29:16]));
    if (int'(w[29:16]) != test_expect % 16384)
      fail($sformatf("test word %0d, expected %0d", w[29:16], test_expect % 16384));
    test_expect = int'(w[29:16]) + 1;
    test_words++;
    test_words_total++;
  endfunction

  function automatic void decode(logic [31:0] w);
    logic [1:0] kind;
    kind = w[31:30];
    case (kind)
      WT_IDLE:
        if (w == LINK_IDLE) begin
          if (decoder != D_OUT) idle_in_list++;
        end else if (is_test_word(w)) begin
          take_test_word(w);
        end else begin
          framing_errors++;
          locked = 1'b0;
          close_list(1'b1);
        end
      WT_HEADER: begin
        if (test_active_seen) fail("header while test mode is active");
        close_list(1'b1);
        decoder = D_BODY;
        received.push_back(w);
      end
      WT_MOVE:
        if (decoder == D_BODY) received.push_back(w);
        else close_list(1'b1);
      default:
        if (!w[29] && decoder == D_BODY && w[28:16] == 13'(received.size() - 1)) begin
          received.push_back(w);
          decoder = D_TRAIL;
        end else if (w[29] && decoder == D_TRAIL) begin
          received.push_back(w);
          accept();
        end else begin
          close_list(1'b1);
        end
    endcase
  endfunction

  function automatic void word_done(logic [31:0] w, time start);
    if (w != LINK_IDLE) begin
      skid++;
      if (skid > skid_peak) skid_peak = skid;
      if (skid > SKID_WORDS) fail($sformatf("skid buffer overflow, %0d words", skid));
      if (move_stall && start > stall_time) begin
        after_stall++;
        if (after_stall > after_stall_peak) after_stall_peak = after_stall;
        if (after_stall > STALL_WORDS_MAX) fail($sformatf("%0d words after stall", after_stall));
      end
      idle_after_release = 0;
    end else if (!move_stall && start > release_time && desc_queue.size() + word_queue.size() != 0) begin
      idle_after_release++;
      if (idle_after_release > resume_peak) resume_peak = idle_after_release;
      if (idle_after_release > RESUME_WORDS) fail("no resume within 8 words of release");
    end
    decode(w);
    update_stall();
  endfunction

  always @(posedge move_clk or negedge move_clk) begin
    shift_high = {shift_high[14:0], move_data[0]};
    shift_low  = {shift_low[14:0], move_data[1]};
    if (bit_count == 0) word_start = $time - CLOCK_LAG_PS;
    bit_count++;

    if (!locked) begin
      if ({shift_high, shift_low} == LINK_IDLE) begin
        locked    = 1'b1;
        bit_count = 0;
      end
    end else begin
      if (bit_count == 2 && stall_on_header && shift_high[1:0] == WT_HEADER) begin
        stall_on_header = 1'b0;
        hold = 1'b1;
        update_stall();
      end
      if (bit_count == 16) begin
        bit_count = 0;
        word_done({shift_high, shift_low}, word_start);
      end
    end
  end

  // CONTROLLER DRAIN
  int drain_percent = 50;
  bit random_holds = 1'b0;

  always #4000 begin
    if (skid > 0 && $urandom_range(0, 99) < drain_percent) skid--;
    if (random_holds && $urandom_range(0, 999) < 8) hold = !hold;
    update_stall();
  end

  // REGISTER ACCESS
  logic last_error;

  task automatic access_register(input bit write, input logic [19:0] offset, input logic [31:0] data,
                                 output logic [31:0] value);
    @(posedge clk);
    reg_valid <= 1'b1;
    reg_req   <= '{write: write, addr: {DOM_TX, offset}, wdata: data};
    @(posedge clk);
    reg_valid <= 1'b0;
    while (!rsp_valid) @(posedge clk);
    value      = rsp.rdata;
    last_error = rsp.error;
  endtask

  task automatic read_register(input logic [19:0] offset, output logic [31:0] value);
    access_register(1'b0, offset, 32'd0, value);
  endtask

  task automatic write_register(input logic [19:0] offset, input logic [31:0] data);
    logic [31:0] unused;
    access_register(1'b1, offset, data, unused);
  endtask

  // CLOCK DELAY MONITORS
  // MOVE pulses must be at least two cycles apart and never come while the
  // sense is unknown. The lag of the forwarded clock behind the gearing
  // output must be the model's tap count times its tap.
  int  moves = 0, moves_unknown = 0, move_gap_short = 0;
  int  cycles_since_move = 100;
  time clock_source = 0;
  time clock_lag = 0;

  logic move_before = 1'b0;

  always @(posedge clk) begin
    cycles_since_move++;
    move_before <= dut.clock_move;
    if (dut.clock_move && !move_before) begin
      moves++;
      if (!dut.u_link.sense_known) moves_unknown++;
      if (cycles_since_move < 2) move_gap_short++;
      cycles_since_move = 0;
    end
  end

  always @(posedge dut.geared[2]) clock_source = $time;
  always @(posedge move_clk) clock_lag = $time - clock_source;

  // Walks the forwarded clock to a tap and checks register, model and lag.
  task automatic walk_clock(int tap, string what);
    logic [31:0] v;
    int          guard = 0;
    write_register(20'h00003, 32'(tap));
    do begin
      read_register(20'h00003, v);
      guard++;
    end while (v[8] && guard < 200);
    repeat (8) @(posedge clk);
    read_register(20'h00003, v);
    if (v[6:0] != 7'(tap) || v[8] || !v[9])
      fail($sformatf("%s: CLOCK_DELAY reads %h after a walk to %0d", what, v, tap));
    if (dut.u_delay_clock.taps != tap)
      fail($sformatf("%s: DELAYF at tap %0d, CLOCK_DELAY %0d", what, dut.u_delay_clock.taps, tap));
    if (clock_lag != time'(tap * 25))
      fail($sformatf("%s: clock %0d ps behind the gearing, expected %0d", what, clock_lag, tap * 25));
    $display("tx: %s, tap %0d, clock lag %0d ps", what, v[6:0], clock_lag);
  endtask

  // SEQUENCES
  task automatic run_for(int words);
    repeat (words) #(WORD_PS);
  endtask

  task automatic wait_sent();
    int guard = 0;
    while ((desc_queue.size() != 0 || word_queue.size() != 0 || next_list < expected.size()) && guard < 20000) begin
      run_for(1);
      guard++;
    end
    run_for(16);
    if (next_list < expected.size()) fail($sformatf("lists not delivered: %0d of %0d", next_list, expected.size()));
  endtask

  // Lists taken by the transmitter or still queued when its reset arrives are
  // lost, and the queue is flushed as the planner side would be.
  task automatic pulse_reset(int cycles);
    @(posedge clk);
    #1;
    rst = 1'b1;
    for (int i = 0; i < expected.size(); i++) if (i >= next_list) lost[i] = 1'b1;
    desc_queue.delete();
    word_queue.delete();
    repeat (cycles) @(posedge clk);
    #1;
    rst = 1'b0;
  endtask

  // A plan reset empties the queue and the descriptor FIFO. Lists not yet
  // sent whole are lost, and so is the list that the framer holds.
  task automatic pulse_plan_reset(int cycles);
    @(posedge clk);
    #1;
    plan_reset = 1'b1;
    for (int i = next_list; i < expected.size(); i++) lost[i] = 1'b1;
    desc_queue.delete();
    word_queue.delete();
    repeat (cycles) @(posedge clk);
    #1;
    plan_reset = 1'b0;
  endtask

  logic [31:0] value;
  int          sent_before, discarded_before, cut_lists;

  initial begin
    if ($test$plusargs("sense_reversed")) sense_reversed = 1'b1;
    $display("tx: start, DELAYF sense reversed %0d", sense_reversed);
    repeat (8) @(posedge clk);
    #1;
    rst = 1'b0;
    run_for(8);
    if (!locked) fail("controller did not lock on idle");

    // normal traffic with random stalls
    drain_percent = 3;
    random_holds = 1'b1;
    for (int i = 0; i < 40; i++) make_random_list();
    wait_sent();
    random_holds = 1'b0;
    hold = 1'b0;
    drain_percent = 50;
    $display("tx: random traffic, %0d lists, peak %0d words after stall", accepted, after_stall_peak);

    // long stalls with a slow controller
    word_gap = 40;
    for (int i = 0; i < 10; i++) make_list(60, ST_OK);
    for (int i = 0; i < 6; i++) begin
      run_for($urandom_range(2, 30));
      hold = 1'b1;
      update_stall();
      run_for($urandom_range(50, 400));
      hold = 1'b0;
      update_stall();
    end
    wait_sent();
    word_gap = 0;

    // full rate: with words waiting and no stall, a list has no idle word
    drain_percent = 100;
    make_list(200, ST_OK);
    make_list(1, ST_OK);
    make_list(7, ST_OK);
    idle_in_list = 0;
    wait_sent();
    if (idle_in_list != 0) fail($sformatf("%0d idle words inside lists at full rate", idle_in_list));
    $display("tx: full rate, %0d idle words inside lists", idle_in_list);

    // stall raised as a header starts, the finish_list counterexample
    drain_percent = 100;
    make_list(50, ST_OK);
    stall_on_header = 1'b1;
    run_for(100);
    if (after_stall > STALL_WORDS_MAX || after_stall == 0)
      fail($sformatf("stall at header: %0d words after stall", after_stall));
    $display("tx: stall at header start, %0d words after stall", after_stall);
    hold = 1'b0;
    update_stall();
    wait_sent();

    // reset in mid list, then a whole list, the keep_open_on_header counterexample
    make_list(30, ST_OK);
    make_list(5, ST_OK);
    run_for(10);
    sent_before = accepted;
    pulse_reset(5);
    make_list(3, ST_OK);
    make_list(0, ST_ABORTED);
    wait_sent();
    if (accepted != sent_before + 2) fail($sformatf("after reset %0d lists accepted, expected 2", accepted - sent_before));
    $display("tx: reset in mid list, %0d discarded so far", discarded);

    // stall held across a reset: no word may follow it
    hold = 1'b1;
    update_stall();
    run_for(4);
    make_list(4, ST_OK);
    pulse_reset(3);
    make_list(4, ST_OK);
    after_stall = 0;
    run_for(50);
    if (after_stall != 0) fail($sformatf("%0d words sent under a stall held through reset", after_stall));
    hold = 1'b0;
    update_stall();
    wait_sent();

    // PLAN RESET
    // A list held by the framer under stall is dropped, and the lists
    // planned after the reset go out with their own words.
    drain_percent = 100;
    hold = 1'b1;
    update_stall();
    run_for(4);
    make_list(78, ST_OK);
    run_for(20);
    if (!dut.u_link.desc_full) fail("no list held under stall");
    sent_before = accepted;
    pulse_plan_reset(150);
    make_list(200, ST_OK);
    make_list(0, ST_ABORTED);
    make_list(50, ST_OK);
    run_for(10);
    hold = 1'b0;
    update_stall();
    wait_sent();
    if (accepted != sent_before + 3)
      fail($sformatf("after a plan reset under a held list %0d lists accepted, expected 3", accepted - sent_before));
    $display("tx: plan reset under a held list, %0d lists after it", accepted - sent_before);

    // A list cut after 100 of its 400 moves has no trailer 1.
    make_list(400, ST_OK);
    while (decoder != D_BODY || received.size() < 101) run_for(1);
    sent_before = accepted;
    discarded_before = discarded;
    pulse_plan_reset(225);
    for (int i = 0; i < 3; i++) make_list(200, ST_OK);
    wait_sent();
    if (accepted != sent_before + 3)
      fail($sformatf("after a plan reset in mid list %0d lists accepted, expected 3", accepted - sent_before));
    if (discarded != discarded_before + 1) fail("the list cut by a plan reset was not discarded");
    $display("tx: plan reset in mid list, %0d lists after it", accepted - sent_before);

    // plan resets at random points of short lists under random stalls
    drain_percent = 50;
    random_holds = 1'b1;
    cut_lists = discarded;
    for (int i = 0; i < 40; i++) begin
      make_random_list();
      make_random_list();
      run_for($urandom_range(0, 40));
      sent_before = accepted;
      pulse_plan_reset($urandom_range(2, 300));
      make_random_list();
      make_random_list();
      wait_sent();
      if (accepted < sent_before + 2)
        fail($sformatf("plan reset %0d: %0d lists accepted after it, expected 2", i, accepted - sent_before));
    end
    random_holds = 1'b0;
    hold = 1'b0;
    update_stall();
    drain_percent = 50;
    $display("tx: 40 plan resets at random points, %0d lists cut", discarded - cut_lists);

    // access in the first cycle after a reset ends
    @(posedge clk);
    #1;
    rst = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    rst = 1'b0;
    make_list(2, ST_OK);
    read_register(20'h00000, value);
    if (value != 0) fail($sformatf("LISTS_SENT after reset %0d", value));
    wait_sent();

    // registers
    read_register(20'h00000, value);
    if (value != 1) fail($sformatf("LISTS_SENT %0d, expected 1", value));
    read_register(20'h00002, value);
    if (value != 0) fail("TX_STATUS shows stall");
    hold = 1'b1;
    update_stall();
    run_for(2);
    read_register(20'h00002, value);
    if (value != 1) fail("TX_STATUS misses stall");
    read_register(20'h00001, value);
    if (value == 0) fail("STALL_CYCLES did not count");
    hold = 1'b0;
    update_stall();

    // TEST MODE
    // Requested while a list is on the wires: the list ends whole, the
    // sequence then runs under random stalls while new lists wait, and the
    // lists follow once the request is cleared.
    drain_percent = 3;
    random_holds = 1'b1;
    make_list(60, ST_OK);
    sent_before = accepted;
    while (decoder != D_BODY) run_for(1);
    test_expect  = 0;
    test_words   = 0;
    test_allowed = 1'b1;
    write_register(20'h00004, 32'd1);
    for (int i = 0; i < 5; i++) make_list($urandom_range(0, 20), ST_OK);
    do read_register(20'h00004, value); while (!value[1]);
    if (value[0] != 1'b1) fail($sformatf("TEST_MODE reads %h while active", value));
    test_active_seen = 1'b1;

    // The register can read active while trailer 1 is still on the wires.
    run_for(2);
    if (accepted != sent_before + 1) fail("the list on the wires was not finished before test mode");
    run_for(400);
    if (accepted != sent_before + 1) fail($sformatf("%0d lists sent in test mode", accepted - sent_before - 1));
    if (test_words < 20) fail($sformatf("only %0d test words in 400 word times", test_words));
    $display("tx: test mode under random stalls, %0d test words, peak %0d words after stall",
             test_words, after_stall_peak);
    test_active_seen = 1'b0;
    write_register(20'h00004, 32'd0);
    do read_register(20'h00004, value); while (value[1]);
    if (value != 0) fail($sformatf("TEST_MODE reads %h after the request was cleared", value));
    run_for(4);
    test_allowed = 1'b0;
    random_holds = 1'b0;
    hold = 1'b0;
    drain_percent = 50;
    update_stall();
    wait_sent();
    if (accepted != sent_before + 6) fail($sformatf("%0d of 5 lists after test mode", accepted - sent_before - 1));

    // entered again with nothing queued, the count restarts at 0
    test_expect  = 0;
    test_words   = 0;
    test_allowed = 1'b1;
    write_register(20'h00004, 32'd1);
    run_for(60);
    if (test_words < 40) fail($sformatf("only %0d test words after the second entry", test_words));

    // a tx reset clears the request
    pulse_reset(3);
    run_for(4);
    test_allowed = 1'b0;
    read_register(20'h00004, value);
    if (value != 0) fail($sformatf("TEST_MODE reads %h after a tx reset", value));
    make_list(3, ST_OK);
    wait_sent();
    $display("tx: test mode, %0d test words in all", test_words_total);

    // CLOCK_DELAY
    read_register(20'h00003, value);
    if (value != 32'h0000_0221) fail($sformatf("CLOCK_DELAY reads %h after configuration", value));

    // no step before the sense is known
    sense_known = 1'b0;
    repeat (4) @(posedge clk);
    sent_before = moves;
    write_register(20'h00003, 32'd45);
    repeat (100) @(posedge clk);
    read_register(20'h00003, value);
    if (value != 32'h0000_0121) fail($sformatf("CLOCK_DELAY reads %h with the sense unknown", value));
    if (moves != sent_before) fail($sformatf("%0d steps with the sense unknown", moves - sent_before));
    sense_known = 1'b1;
    walk_clock(45, "walk once the sense is known");

    // walks under traffic stay inside the bit, so every list must arrive
    drain_percent = 50;
    for (int i = 0; i < 6; i++) make_list($urandom_range(10, 40), ST_OK);
    walk_clock(20, "walk under traffic");
    walk_clock(60, "walk under traffic");
    walk_clock(33, "walk under traffic");
    wait_sent();

    // both ends of the range, then traffic at the middle again
    walk_clock(0, "walk to the low end");
    walk_clock(127, "walk to the high end");
    walk_clock(33, "walk back to 33");
    run_for(8);
    make_list(4, ST_OK);
    wait_sent();

    // a tx reset in the middle of a walk keeps the tap and the target
    write_register(20'h00003, 32'd50);
    repeat (9) @(posedge clk);
    pulse_reset(6);
    repeat (40) @(posedge clk);
    read_register(20'h00003, value);
    if (value[6:0] != 7'd50 || dut.u_delay_clock.taps != 50)
      fail($sformatf("after a reset in a walk CLOCK_DELAY %h, DELAYF tap %0d", value, dut.u_delay_clock.taps));
    walk_clock(33, "walk after a reset");
    if (moves_unknown != 0) fail($sformatf("%0d steps while the sense was unknown", moves_unknown));
    if (move_gap_short != 0) fail($sformatf("%0d steps less than two cycles apart", move_gap_short));
    $display("tx: CLOCK_DELAY, %0d steps, sense reversed %0d", moves, sense_reversed);

    // writes: read-only registers ignore them, an unknown address is flagged
    access_register(1'b1, 20'h00000, 32'd5, value);
    if (last_error) fail("write to LISTS_SENT flagged");
    access_register(1'b1, 20'h00005, 32'd5, value);
    if (!last_error) fail("write to an unknown tx address not flagged");

    $display("tx: %0d lists accepted, %0d discarded, %0d framing errors", accepted, discarded, framing_errors);
    $display("tx: peak %0d words after stall (limit %0d), peak %0d idle words after release (limit %0d), skid peak %0d of %0d",
             after_stall_peak, STALL_WORDS_MAX, resume_peak, RESUME_WORDS, skid_peak, SKID_WORDS);
    if (errors != 0) $fatal(1, "tx: FAIL, %0d errors", errors);
    $display("tx: PASS");
    $finish;
  end

  initial begin
    #(20_000_000_000);
    $fatal(1, "tx: FAIL, time-out");
  end
endmodule
