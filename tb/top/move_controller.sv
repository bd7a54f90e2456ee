// Tweezer controller model: deserializes the move link, checks lists and stalls.
`timescale 1ps / 1fs
module move_controller (
  input  wire       move_clk,
  input  wire [1:0] move_data,
  output logic      move_stall
);
  import tb_pkg::*;

  // SETTINGS
  int  skid_mark = 8;             // buffer level that raises stall
  int  pipeline_words = 1;        // own input pipeline above the skid words
  real sweep_pause_max_us = 2.0;  // time to carry out one sweep, drawn per sweep
  int  random_stall_percent = 20; // share of 1 us slots with a random stall
  real long_stall_us = 0.0;       // one long random stall, 0 for none

  // EXPECTED LISTS
  // A stalled frame may send its OVERRUN list instead of the model's list,
  // and a fast frame its ABORTED list. A list cut by a tx reset on the wires
  // is expected as an empty entry. A list that a plan reset may drop is
  // optional: it may be lost, but when it closes with a valid trailer it must
  // be the model's, word for word.
  logic [31:0] expected [$][$];
  logic [31:0] overrun_list [$][$];  // per case frame, empty when not allowed
  logic [31:0] aborted_list [$][$];  // per case frame, empty when not allowed
  bit          optional [$];
  int          expected_frame [$];
  int          next_expected = 0;
  bit          droppable [int];   // case frames whose optional list a reset may have dropped

  // RESULTS
  int lists_received = 0;
  int lists_matched = 0;
  int optional_matched = 0;
  int lists_cut = 0;
  int realignments = 0;
  int words_after_stall_max = 0;
  int skid_level_max = 0;
  realtime list_time [$];         // header arrival, per received list
  int      list_frame [$];
  int      overrun_frames [$];    // case frames that came as OVERRUN
  bit      aborted_frames [int];  // case frames that came as their ABORTED list
  int      header_index_of [int]; // case frame to its entry in list_time
  int      cut_frames [$];        // header frames of lists dropped without a trailer
  event    word_taken;            // after every list word
  realtime last_word_time = 0;

  // DESERIALIZER
  logic [15:0] shift0 = '0;
  logic [15:0] shift1 = '0;
  longint unsigned bit_count = 0;
  int   phase = -1;
  int   idle_seen = 0;
  int   candidate = -1;
  realtime word_start = 0;

  // STALL SOURCES
  bit   event_stall = 1'b0;
  bit   random_stall = 1'b0;
  bit   skid_stall = 1'b0;
  realtime stall_rise = 0;
  int   words_after_stall = 0;

  always_comb move_stall = event_stall | random_stall | skid_stall;

  realtime event_stall_end = 0;
  always @(negedge event_stall) event_stall_end = $realtime;

  always @(posedge move_stall) begin
    stall_rise = $realtime;
    words_after_stall = 0;
  end

  // SKID BUFFER
  // Words are taken into the buffer as they arrive and carried out one
  // sweep at a time, each sweep taking a random time.
  logic [31:0] skid [$];
  event        skid_push;

  function automatic void skid_level();
    if (skid.size() > skid_level_max) skid_level_max = skid.size();
    skid_stall = skid.size() >= skid_mark;
  endfunction

  initial begin
    forever begin
      logic [31:0] word;
      if (skid.size() == 0) @(skid_push);
      word = skid.pop_front();
      skid_level();
      if (word[31:30] == 2'b10 && word[29])
        #($urandom_range(1000) * sweep_pause_max_us * 1.0e3);
      else
        #(26667.0);
    end
  end

  // RANDOM STALLS
  initial begin
    #(5.0e6);
    if (long_stall_us > 0.0) begin
      #($urandom_range(200) * 1.0e6);
      random_stall = 1'b1;
      #(long_stall_us * 1.0e6);
      random_stall = 1'b0;
    end
    forever begin
      #(1.0e6);
      random_stall = $urandom_range(99) < random_stall_percent;
    end
  end

  // LIST DECODER
  logic [31:0] current [$];
  bit          list_open = 1'b0;

  function automatic bit header_of(logic [31:0] list [$], logic [31:0] header);
    return list.size() != 0 && list[0] == header;
  endfunction

  function automatic void compare_list(logic [31:0] words [$], bit framing_ok);
    int    frame = words[0][15:0];
    int    found = -1;
    string where;
    logic [31:0] reference [$];

    for (int n = next_expected; n < expected.size(); n++)
      if (header_of(expected[n], words[0])
          || n < overrun_list.size() && header_of(overrun_list[n], words[0])
          || n < aborted_list.size() && header_of(aborted_list[n], words[0])) begin
        found = n;
        break;
      end
    if (found < 0) begin
      fail("list", $sformatf("frame %0d header %08x matches no expected list after list %0d",
                             frame, words[0], next_expected));
      return;
    end
    for (int n = next_expected; n < found; n++)
      if (expected[n].size() != 0 && !(n < optional.size() && optional[n]))
        fail("list", $sformatf("case frame %0d: expected list never arrived",
                               expected_frame[n]));
      else if (expected[n].size() != 0 && !droppable.exists(expected_frame[n]))
        fail("list", $sformatf("case frame %0d: list lost before any reset that may drop it",
                               expected_frame[n]));
    next_expected = found + 1;
    header_index_of[expected_frame[found]] = list_time.size() - 1;

    if (header_of(expected[found], words[0])) begin
      reference = expected[found];
    end else if (found < overrun_list.size() && header_of(overrun_list[found], words[0])) begin
      reference = overrun_list[found];
      overrun_frames.push_back(expected_frame[found]);
    end else begin
      reference = aborted_list[found];
      aborted_frames[expected_frame[found]] = 1'b1;
    end

    where = "";
    if (words.size() != reference.size())
      where = $sformatf("length %0d, expected %0d", words.size(), reference.size());
    foreach (words[n]) begin
      if (n >= reference.size()) break;
      if (words[n] != reference[n]) begin
        where = $sformatf("word %0d is %08x, expected %08x", n, words[n], reference[n]);
        break;
      end
    end
    // A list that differs is rejected even when its trailer and CRC-16 are
    // valid, as the controller would carry out moves of another frame.
    if (where != "" && framing_ok) where = {where, ", rejected with a valid trailer and CRC"};
    check(where == "", "list", $sformatf("case frame %0d frame %0d status %0d, %0d words %s",
                                         expected_frame[found], frame, words[0][29:26],
                                         words.size(), where));
    if (where == "" && found < optional.size() && optional[found]) optional_matched++;
    else if (where == "") lists_matched++;
  endfunction

  function automatic void close_list();
    logic [15:0] crc = 16'hFFFF;
    int moves = 0;
    logic [31:0] trailer0;
    logic [31:0] trailer1;
    bit framing_ok;

    for (int n = 0; n + 1 < current.size(); n++) crc = crc16_word(crc, current[n]);
    for (int n = 1; n + 2 < current.size(); n++) moves++;
    trailer0 = current[current.size() - 2];
    trailer1 = current[current.size() - 1];
    framing_ok = current.size() >= 3 && trailer0[31:29] == 3'b110
                 && trailer0[28:16] == moves[12:0] && trailer0[15:12] == current[0][29:26]
                 && trailer1[28:16] == '0;
    for (int n = 1; n + 2 < current.size(); n++)
      if (current[n][31:30] != 2'b10 || current[n][6:0] != '0) framing_ok = 1'b0;
    check(framing_ok && crc == trailer1[15:0], "list_framing",
          $sformatf("frame %0d: %0d moves, CRC %04x, trailer CRC %04x", current[0][15:0], moves,
                    crc, trailer1[15:0]));
    lists_received++;
    compare_list(current, framing_ok && crc == trailer1[15:0]);
  endfunction

  // TEST WORDS
  // Test word n is {2'b00, n, 2'b00, ~n} with a 14-bit n that starts at 0 on
  // every entry of test mode. The testbench clears test_next when it asks
  // for the mode, so a repeated, dropped or restarted word fails.
  int test_next = 0;
  int test_words = 0;
  int test_runs = 0;

  function automatic bit is_test_word(logic [31:0] word);
    return word[31:30] == 2'b00 && word[15:14] == 2'b00 && word[29:16] == ~word[13:0];
  endfunction

  function automatic void take_test_word(logic [31:0] word);
    int n = int'(word[29:16]);
    if (n == 0 && test_next == 0) test_runs++;
    if (list_open)
      fail("test_sequence", $sformatf("test word %08x inside the list of frame %0d", word,
                                      current[0][15:0]));
    if (n != test_next % 16384)
      fail("test_sequence", $sformatf("test word %0d after %0d words, expected %0d", n,
                                      test_words, test_next % 16384));
    test_next = n + 1;
    test_words++;
  endfunction

  function automatic void take_word(logic [31:0] word);
    if (word == LINK_IDLE) return;

    if (move_stall && word_start > stall_rise) begin
      words_after_stall++;
      if (words_after_stall > words_after_stall_max) words_after_stall_max = words_after_stall;
      if (words_after_stall == STALL_WORDS_MAX + 1)
        fail("stall_bound", $sformatf("word %0d after stall raised at %0.3f us",
                                      words_after_stall, stall_rise / 1.0e6));
    end
    skid.push_back(word);
    skid_level();
    -> skid_push;

    if (is_test_word(word)) begin
      take_test_word(word);
      return;
    end
    if (skid.size() > skid_mark + STALL_WORDS_MAX + pipeline_words)
      fail("skid_overflow", $sformatf("%0d words in a buffer of %0d", skid.size(),
                                      skid_mark + STALL_WORDS_MAX + pipeline_words));

    if (word[31:30] != 2'b00) last_word_time = $realtime;
    case (word[31:30])
      2'b01: begin
        if (list_open) begin
          lists_cut++;
          cut_frames.push_back(current[0][15:0]);
          $display("controller: list of frame %0d dropped without a trailer", current[0][15:0]);
        end
        current.delete();
        current.push_back(word);
        list_open = 1'b1;
        list_time.push_back($realtime);
        list_frame.push_back(word[15:0]);
        -> word_taken;
      end
      2'b10, 2'b11: begin
        if (!list_open) begin
          fail("list_framing", $sformatf("word %08x outside a list", word));
          return;
        end
        current.push_back(word);
        if (word[31:29] == 3'b111) begin
          list_open = 1'b0;
          close_list();
        end
        -> word_taken;
      end
      default: begin
        fail("link_word", $sformatf("word %08x is neither idle nor a list word", word));
        realignments++;
        phase = -1;
        idle_seen = 0;
        if (list_open) begin
          lists_cut++;
          cut_frames.push_back(current[0][15:0]);
        end
        list_open = 1'b0;
      end
    endcase
  endfunction

  // ALIGNMENT
  // Lock needs two idle words 16 bit times apart at the same phase.
  function automatic void take_bit();
    shift0 = {shift0[14:0], move_data[0]};
    shift1 = {shift1[14:0], move_data[1]};
    bit_count++;

    if (phase < 0) begin
      if (shift0 == IDLE_HALF && shift1 == IDLE_HALF) begin
        if (candidate >= 0 && bit_count % 16 == candidate) idle_seen++;
        else idle_seen = 1;
        candidate = bit_count % 16;
        if (idle_seen >= 2) phase = candidate;
      end
      return;
    end

    if (bit_count % 16 == (phase + 1) % 16) word_start = $realtime;
    if (bit_count % 16 == phase) take_word({shift0, shift1});
  endfunction

  always @(move_clk) take_bit();
endmodule
