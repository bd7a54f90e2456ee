// Host readback of every frame's record, and the directed record sequences.
`timescale 1ps / 1fs
module record_check;
  import tb_pkg::*;

  localparam logic [31:0] MARK_OPEN    = 32'h4F50_454E;
  localparam logic [31:0] MARK_CLOSED  = 32'h434C_5344;
  localparam logic [31:0] SLOT_BYTES   = 32'h000A_0000;
  localparam logic [31:0] SUMMARY_AT   = 32'h0_0020;
  localparam logic [31:0] OCCUPANCY_AT = 32'h0_0400;
  localparam logic [31:0] HISTOGRAM_AT = 32'h0_0C00;
  localparam logic [31:0] MOVES_AT     = 32'h0_1000;
  localparam logic [31:0] CROPS_AT     = 32'h1_0000;
  localparam int CROP_LINE_WORDS = 225;          // 900 bytes, one crop line of a site row
  localparam int OCCUPANCY_ROW_BYTES = 16;
  localparam int CROP_ROW_BYTES = 5400;
  localparam logic [31:0] CROPS_END = CROPS_AT + 100 * CROP_ROW_BYTES;
  localparam logic [31:0] OCCUPANCY_END = OCCUPANCY_AT + 100 * OCCUPANCY_ROW_BYTES;
  localparam int BAND_SPACING_LINES = 52;
  localparam int READ_MAX = 65535;
  localparam int STAGING_ENTRIES = 512 + 4;      // block RAM, then the read side's four
  localparam int STAGING_BYTES_MAX = 9 * STAGING_ENTRIES;
  localparam int BAND_STAGING_BYTES = 2998;      // crop burst of a band row (record.rst, Bands)
  localparam int BAND_FRAME_ROWS_MIN = 69;       // frames from here on leave T at zero

  localparam logic [23:0] REG_RECORD_SLOT     = 24'h500000;
  localparam logic [23:0] REG_RECORD_SEQUENCE = 24'h500001;
  localparam logic [23:0] REG_RECORDS_CLOSED  = 24'h500002;
  localparam logic [23:0] REG_STAGING_PEAK    = 24'h500003;

  // SETTINGS
  bit      enabled;
  string   case_dir;
  string   scenario;
  string   report_path;
  int      frames;
  int      rows;
  int      y0;
  int      slots;
  int      gap;
  int      chunk_words;
  real     frame_us;
  real     close_us;
  logic [31:0] plant_offset;    // self-test: a word written past a band's slot, or none
  bit      plant = 1'b0;
  int      crop_drops_due;      // CROP_DROPS after the last item, when the case gives it
  bit      crop_drops_given;

  initial begin
    enabled = !$test$plusargs("no_record");
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "";
    if (!$value$plusargs("record_scenario=%s", scenario)) scenario = "";
    if (!$value$plusargs("record_report=%s", report_path)) report_path = "";
    if (!$value$plusargs("frames=%d", frames)) frames = 0;
    if (!$value$plusargs("rows=%d", rows)) rows = 100;
    if (!$value$plusargs("y0=%d", y0)) y0 = 0;
    if (!$value$plusargs("record_slots=%d", slots)) slots = 96;
    if (!$value$plusargs("gap=%d", gap)) gap = 86;
    if (!$value$plusargs("record_chunk=%d", chunk_words)) chunk_words = 1024;
    if (!$value$plusargs("frame_us=%f", frame_us)) frame_us = 200.0;
    plant = $value$plusargs("plant_record_word=%h", plant_offset);
    crop_drops_given = $value$plusargs("crop_drops=%d", crop_drops_due);
    // A record closes once its list is committed, which the planner may take
    // up to 1 ms after the frame, and host reads may hold the bridge before.
    close_us = frame_us + 3000.0;
  end

  // EXPECTED RECORDS
  string       state_of [$];                    // closed or open
  int          slot_of [$];
  logic [31:0] sequence_of [$];
  logic [31:0] header_of [$][$];
  logic [31:0] summary_of [$][$];
  logic [31:0] summary_mask_of [$][$];
  logic [31:0] occupancy_of [$][$];
  logic [31:0] histogram_of [$][$];
  logic [31:0] moves_of [$][$];
  logic [31:0] crops_of [$][$];
  logic [31:0] overrun_of [$][$];               // the OVERRUN list a frame may send instead
  logic [31:0] record_moves_of [$][$];          // a list cut in the record, else empty
  logic [31:0] aborted_of [$][$];               // the ABORTED list a fast item may send instead
  logic [31:0] aborted_summary_of [$][$];
  logic [31:0] aborted_mask_of [$][$];
  bit          has_areas [$];                   // occupancy and crops
  bit          has_histogram [$];
  bit          held [$];                        // entries may be lost to a record hold
  band_t       band_of [$];

  function automatic void words_of(string path, output logic [31:0] words[$]);
    logic [127:0] values[$];
    words.delete();
    void'(read_hex(path, values));
    foreach (values[n]) words.push_back(values[n][31:0]);
  endfunction

  function automatic void load_expected();
    for (int f = 0; f < frames; f++) begin
      string folder = frame_dir(case_dir, f);
      string state;
      int    fd, slot, sequence_value;
      logic [31:0] words[$];

      fd = $fopen({folder, "/record.txt"}, "r");
      if (fd == 0 || $fscanf(fd, "%s %d %d", state, slot, sequence_value) != 3) begin
        fail("file", {"no slot and sequence in ", folder, "/record.txt"});
        state = "none";
        slot = 0;
        sequence_value = 0;
      end
      if (fd != 0) $fclose(fd);
      state_of.push_back(state);
      slot_of.push_back(slot);
      sequence_of.push_back(32'(sequence_value));

      words_of({folder, "/header.hex"}, words);
      header_of.push_back(words);
      words_of({folder, "/summary.hex"}, words);
      summary_of.push_back(words);
      words_of({folder, "/mask.hex"}, words);
      summary_mask_of.push_back(words);
      words_of({folder, "/moves.hex"}, words);
      moves_of.push_back(words);
      words.delete();
      if (file_exists({folder, "/overrun.hex"})) words_of({folder, "/overrun.hex"}, words);
      overrun_of.push_back(words);
      words.delete();
      if (file_exists({folder, "/record_moves.hex"})) words_of({folder, "/record_moves.hex"}, words);
      record_moves_of.push_back(words);
      held.push_back(file_exists({folder, "/held.txt"}));
      words.delete();
      if (file_exists({folder, "/aborted.hex"})) words_of({folder, "/aborted.hex"}, words);
      aborted_of.push_back(words);
      words.delete();
      if (aborted_of[f].size() != 0) words_of({folder, "/aborted_summary.hex"}, words);
      aborted_summary_of.push_back(words);
      words.delete();
      if (aborted_of[f].size() != 0) words_of({folder, "/aborted_mask.hex"}, words);
      aborted_mask_of.push_back(words);

      // A band records rows b to b + n - 1 only, and one without rows has a
      // histogram alone.
      band_of.push_back(read_band(case_dir, f));
      has_areas.push_back(file_exists({folder, "/crops.hex"}));
      has_histogram.push_back(file_exists({folder, "/histogram.hex"}));
      if (has_areas[f] && !has_histogram[f]) fail("file", {"no histogram.hex in ", folder});
      words.delete();
      if (has_areas[f]) words_of({folder, "/occupancy.hex"}, words);
      occupancy_of.push_back(words);
      words.delete();
      if (has_histogram[f]) words_of({folder, "/histogram.hex"}, words);
      histogram_of.push_back(words);
      words.delete();
      if (has_areas[f]) words_of({folder, "/crops.hex"}, words);
      crops_of.push_back(words);
    end
  endfunction

  // HOST READS
  // An area is read in commands of at most chunk_words words, with a pause
  // after each so that the register polls of the testbench get the bridge in
  // between. Every flag of every command is kept, because the acceptance rule
  // needs all of them.
  longint host_words = 0;

  task automatic read_area(input logic [31:0] address, input int count,
                           output logic [31:0] data[$], output logic [15:0] flags);
    logic [31:0] part[$];
    logic [15:0] part_flags;
    data.delete();
    flags = 16'h0;
    while (count > 0) begin
      int length = count < chunk_words ? count : chunk_words;
      tb_top.host.read_memory(address, length, part, part_flags);
      flags |= part_flags;
      foreach (part[n]) data.push_back(part[n]);
      for (int n = part.size(); n < length; n++) data.push_back(32'h0);
      host_words += length;
      address += 32'(4 * length);
      count -= length;
      #(100.0e3);
    end
  endtask

  logic [31:0] no_mask[$];

  function automatic int compare(string name, int f, logic [31:0] got[$], logic [31:0] want[$],
                                 logic [31:0] mask[$]);
    int differ = 0;
    if (got.size() != want.size()) begin
      fail(name, $sformatf("case frame %0d: %0d words read, %0d expected", f, got.size(),
                           want.size()));
      return 1;
    end
    foreach (want[n]) begin
      logic [31:0] bits = mask.size() > n ? mask[n] : 32'hFFFF_FFFF;
      if (((got[n] ^ want[n]) & bits) != 0) begin
        differ++;
        if (differ <= 3)
          $display("tb: record %s case frame %0d word %0d: %08x, expected %08x", name, f, n,
                   got[n], want[n] & bits);
      end
    end
    check(differ == 0, name, $sformatf("case frame %0d: %0d words, %0d differ", f,
                                       want.size(), differ));
    return differ;
  endfunction

  // HELD FRAMES
  // A frame that lost entries to a record hold may read 0 where an
  // occupancy word was lost, and a crop pixel may read 0 where its lane
  // dropped the part. Anything else must equal the model. The losses seen
  // are summed and held against the counters at the end.
  int lost_words = 0;
  int zero_crops = 0;

  function automatic logic [11:0] pixel_of(logic [31:0] words[$], int q);
    int bit_index = 12 * q;
    logic [63:0] pair;
    pair[31:0]  = words[bit_index / 32];
    pair[63:32] = bit_index / 32 + 1 < words.size() ? words[bit_index / 32 + 1] : 32'h0;
    return 12'(pair >> (bit_index % 32));
  endfunction

  function automatic void compare_held_occupancy(int f, logic [31:0] got[$], logic [31:0] want[$]);
    int differ = 0;
    int lost = 0;
    if (got.size() != want.size()) begin
      fail("record_occupancy", $sformatf("case frame %0d: %0d words read, %0d expected", f,
                                         got.size(), want.size()));
      return;
    end
    foreach (want[n])
      if (got[n] != want[n]) begin
        if (got[n] == 32'h0) lost++;
        else differ++;
      end
    lost_words += lost;
    check(differ == 0, "record_occupancy",
          $sformatf("case frame %0d, held: %0d words, %0d lost, %0d differ", f, want.size(), lost,
                    differ));
  endfunction

  function automatic int compare_held_crops(int f, logic [31:0] got[$], logic [31:0] want[$]);
    int differ = 0;
    int zeroed = 0;
    int pixels = 32 * want.size() / 12;
    if (got.size() != want.size()) begin
      fail("record_crops", $sformatf("case frame %0d: %0d words read, %0d expected", f,
                                     got.size(), want.size()));
      return 1;
    end
    for (int crop = 0; crop < pixels / 6; crop++) begin
      bit zero = 1'b0;
      bit wrong = 1'b0;
      for (int u = 0; u < 6; u++) begin
        logic [11:0] value = pixel_of(got, 6 * crop + u);
        logic [11:0] model = pixel_of(want, 6 * crop + u);
        if (value != model) begin
          if (value == 12'h0) zero = 1'b1;
          else wrong = 1'b1;
        end
      end
      zeroed += zero && !wrong;
      if (wrong) begin
        differ++;
        if (differ <= 3)
          $display("tb: record crops case frame %0d crop line %0d site column %0d differs", f,
                   crop / 100, crop % 100);
      end
    end
    zero_crops += zeroed;
    check(differ == 0, "record_crops",
          $sformatf("case frame %0d, held: %0d crops, %0d with zeros, %0d differ", f, pixels / 6,
                    zeroed, differ));
    return differ;
  endfunction

  // The first words of a list, then zeros
  function automatic bit list_prefix(logic [31:0] got[$], logic [31:0] list[$]);
    int n = 0;
    while (n < got.size() && n < list.size() && got[n] == list[n]) n++;
    for (int k = n; k < got.size(); k++)
      if (got[k] != 32'h0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit same(logic [31:0] a[$], logic [31:0] b[$]);
    if (a.size() != b.size()) return 1'b0;
    foreach (a[n])
      if (a[n] !== b[n]) return 1'b0;
    return 1'b1;
  endfunction

  // ACCEPTANCE
  // Header, then the areas the frame wrote, then the header again. Both
  // headers must be closed and equal, and no response may carry a flag.
  int      accepted = 0;
  int      rejected = 0;
  int      crop_bytes [int];
  realtime stream_start = 0;
  realtime stream_end = 0;
  longint  stream_words = 0;
  longint  staging_peak = -1;

  task automatic read_record(int f);
    logic [31:0] base = 32'(slot_of[f]) * SLOT_BYTES;
    logic [31:0] first[$], second[$], summary[$], occupancy[$], histogram[$], moves[$];
    logic [31:0] crops[$];
    logic [15:0] flags, all_flags;
    realtime limit = $realtime + close_us * 1.0e6;
    bit done = 1'b0;
    bit areas_valid = 1'b1;
    int polls = 0;

    while (!done && $realtime < limit) begin
      read_area(base, 8, first, flags);
      polls++;
      if (flags == 0 && first.size() == 8 && (first[0] == MARK_OPEN || first[0] == MARK_CLOSED)
          && first[2] > sequence_of[f] && first[2] - sequence_of[f] < 32'h8000_0000) begin
        fail("record_accept", $sformatf("case frame %0d: slot %0d already holds sequence %0d",
                                        f, slot_of[f], first[2]));
        return;
      end
      if (flags != 0 || first[0] != MARK_CLOSED || first[2] != sequence_of[f]) begin
        #(10.0e6);
        continue;
      end

      all_flags = flags;
      read_area(base + SUMMARY_AT, 8, summary, flags);
      all_flags |= flags;
      read_area(base + MOVES_AT, moves_of[f].size() > overrun_of[f].size()
                                 ? moves_of[f].size() : overrun_of[f].size(), moves, flags);
      all_flags |= flags;
      if (has_areas[f]) begin
        read_area(base + OCCUPANCY_AT + 32'(OCCUPANCY_ROW_BYTES * band_of[f].row),
                  occupancy_of[f].size(), occupancy, flags);
        all_flags |= flags;
        read_area(base + CROPS_AT + 32'(CROP_ROW_BYTES * band_of[f].row), crops_of[f].size(),
                  crops, flags);
        all_flags |= flags;
      end
      if (has_histogram[f]) begin
        read_area(base + HISTOGRAM_AT, histogram_of[f].size(), histogram, flags);
        all_flags |= flags;
      end
      read_area(base, 8, second, flags);
      all_flags |= flags;

      if (all_flags == 0 && second[0] == MARK_CLOSED && same(first, second)) begin
        done = 1'b1;
      end else begin
        rejected++;
        $display("tb: record of case frame %0d rejected, flags %04x, headers %08x %08x", f,
                 all_flags, first[2], second[2]);
      end
    end

    check(done, "record_accept", $sformatf("case frame %0d: slot %0d sequence %0d, %0d header reads",
                                          f, slot_of[f], sequence_of[f], polls));
    crop_bytes[f] = 0;
    if (!done) return;
    accepted++;
    void'(compare("record_header", f, first, header_of[f], no_mask));

    // A frame sent as OVERRUN records that list, with status 4 and no counts.
    if (overrun_of[f].size() != 0 && moves.size() >= overrun_of[f].size()
        && moves[0] == overrun_of[f][0]) begin
      logic [31:0] expected[$] = summary_of[f];
      expected[0][3:0] = 4'd4;
      expected[2] = 32'h0;
      while (moves.size() > overrun_of[f].size()) void'(moves.pop_back());
      $display("tb: case frame %0d recorded as OVERRUN", f);
      void'(compare("record_summary", f, summary, expected, summary_mask_of[f]));
      void'(compare("record_moves", f, moves, overrun_of[f], no_mask));
    end else if (aborted_of[f].size() != 0 && summary.size() != 0 && summary[0][3:0] == 4'd3) begin
      // An item that may come ABORTED keeps only header, summary and moves
      // valid, and its moves area holds the part of a list that arrived.
      $display("tb: case frame %0d recorded as ABORTED", f);
      void'(compare("record_summary", f, summary, aborted_summary_of[f], aborted_mask_of[f]));
      check(list_prefix(moves, moves_of[f]) || list_prefix(moves, aborted_of[f]), "record_moves",
            $sformatf("case frame %0d, ABORTED: moves area %08x %08x, a part of a list and zeros",
                      f, moves.size() > 0 ? moves[0] : 32'h0, moves.size() > 1 ? moves[1] : 32'h0));
      areas_valid = 1'b0;
    end else if (record_moves_of[f].size() != 0) begin
      // a list cut by a plan reset, zeros after the words that arrived
      while (moves.size() > record_moves_of[f].size()) void'(moves.pop_back());
      void'(compare("record_summary", f, summary, summary_of[f], summary_mask_of[f]));
      void'(compare("record_moves", f, moves, record_moves_of[f], no_mask));
    end else begin
      while (moves.size() > moves_of[f].size()) void'(moves.pop_back());
      void'(compare("record_summary", f, summary, summary_of[f], summary_mask_of[f]));
      void'(compare("record_moves", f, moves, moves_of[f], no_mask));
    end
    if (!areas_valid) begin
      $display("tb: areas of case frame %0d not compared", f);
    end else if (has_areas[f] && held[f]) begin
      compare_held_occupancy(f, occupancy, occupancy_of[f]);
      void'(compare("record_histogram", f, histogram, histogram_of[f], no_mask));
      void'(compare_held_crops(f, crops, crops_of[f]));
    end else if (has_areas[f]) begin
      void'(compare("record_occupancy", f, occupancy, occupancy_of[f], no_mask));
      void'(compare("record_histogram", f, histogram, histogram_of[f], no_mask));
      if (compare("record_crops", f, crops, crops_of[f], no_mask) == 0)
        crop_bytes[f] = 4 * crops.size();
    end else if (has_histogram[f]) begin
      void'(compare("record_histogram", f, histogram, histogram_of[f], no_mask));
    end
    if (band_of[f].band && band_of[f].row + band_of[f].received > 100) check_past_grid(f);
  endtask

  // BANDS PAST ROW 99
  // Rows from 100 on are dropped before the record. At their absolute rows
  // they would land in the slot's unused space after the occupancy and crop
  // areas, and from row 106 on in the slot at the next address. The unused
  // space of a slot is never written, so it must read 0. The part of the
  // next slot that such rows could reach must read as the records written
  // there before left it, or as 0 past the end of the ring. While that slot
  // is in the ring the case can show this only when no item follows the band.
  task automatic check_past_grid(int f);
    logic [31:0] base = 32'(slot_of[f]) * SLOT_BYTES;
    logic [31:0] data[$], want[$], mask[$];
    logic [15:0] flags, all_flags;
    int reach = int'(CROPS_AT) + CROP_ROW_BYTES * (band_of[f].row + band_of[f].received)
                - int'(SLOT_BYTES);
    int next_slot = slot_of[f] + 1;

    if (plant) plant_word(base + plant_offset);
    read_area(base + OCCUPANCY_END, int'(HISTOGRAM_AT - OCCUPANCY_END) / 4, data, all_flags);
    read_area(base + CROPS_END, int'(SLOT_BYTES - CROPS_END) / 4, want, flags);
    all_flags |= flags;
    foreach (want[n]) data.push_back(want[n]);
    want = zeros(data.size());
    check(all_flags == 0, "record_past_grid",
          $sformatf("case frame %0d: flags %04x", f, all_flags));
    void'(compare("record_past_grid", f, data, want, no_mask));
    if (reach <= 0) return;

    if (next_slot < slots && f != frames - 1) begin
      fail("setup", $sformatf("case frame %0d reaches slot %0d and must be the last item", f,
                              next_slot));
      return;
    end
    slot_image(next_slot, f, (reach + 3) / 4, want, mask);
    read_area(base + SLOT_BYTES, want.size(), data, flags);
    check(flags == 0, "record_next_slot", $sformatf("case frame %0d: slot %0d flags %04x", f,
                                                    next_slot, flags));
    void'(compare("record_next_slot", f, data, want, mask));
  endtask

  // The self-test puts a word straight into the SDRAM model, as a band row
  // past 99 would have written it. Word address bits 8:0 are the column,
  // 10:9 the bank and 23:11 the row.
  function automatic void plant_word(logic [31:0] address);
    logic [23:0] word = address[25:2];
    tb_top.memory.memory[{word[10:9], word[23:11], word[8:0]}] = 32'hA5A5_5A5A;
    $display("tb: self-test word planted at byte %08x", address);
  endfunction

  // The first words of a slot as the items before item f left them. Every
  // area an item writes is laid over the ones before, and a word whose value
  // depends on timing, or that an item cut short may or may not have
  // written, is masked.
  typedef logic [31:0] word_list_t [$];

  function automatic word_list_t zeros(int count);
    word_list_t words;
    for (int n = 0; n < count; n++) words.push_back(32'h0);
    return words;
  endfunction

  // Words beyond the image are left out, and an empty mask compares every bit.
  function automatic void lay(ref logic [31:0] want[$], ref logic [31:0] mask[$], input int at,
                              input logic [31:0] words[$], input logic [31:0] bits[$]);
    foreach (words[n])
      if (at + n < want.size()) begin
        want[at + n] = words[n];
        mask[at + n] = bits.size() > n ? bits[n] : 32'hFFFF_FFFF;
      end
  endfunction

  function automatic void slot_image(int slot, int f, int count, ref logic [31:0] want[$],
                                     ref logic [31:0] mask[$]);
    want = zeros(count);
    mask.delete();
    for (int n = 0; n < count; n++) mask.push_back(32'hFFFF_FFFF);
    for (int g = 0; g < f; g++) begin
      int  first = band_of[g].row;
      int  rows_written = band_of[g].band ? band_of[g].received + 1 : rows;
      bit  plain = state_of[g] == "closed" && overrun_of[g].size() == 0
                   && record_moves_of[g].size() == 0;
      if (slot_of[g] != slot || state_of[g] == "none") continue;
      if (first + rows_written > 100) rows_written = 100 - first;

      lay(want, mask, 0, header_of[g], no_mask);
      lay(want, mask, int'(SUMMARY_AT) / 4, summary_of[g], plain ? summary_mask_of[g] : zeros(8));
      lay(want, mask, int'(MOVES_AT) / 4, moves_of[g], plain ? no_mask : zeros(moves_of[g].size()));

      // Whether an open band zeroes the other rows, and what a band of the
      // wrong length leaves of its partial row, is not modelled.
      if (band_of[g].band && summary_of[g][0][3:0] == 4'd1)
        lay(want, mask, int'(OCCUPANCY_AT) / 4, zeros(400), zeros(400));
      lay(want, mask, int'(OCCUPANCY_AT) / 4 + 4 * first,
          zeros(band_of[g].band ? 4 * rows_written : 400),
          zeros(band_of[g].band ? 4 * rows_written : 400));
      lay(want, mask, int'(CROPS_AT) / 4 + CROP_ROW_BYTES / 4 * first,
          zeros(CROP_ROW_BYTES / 4 * rows_written), zeros(CROP_ROW_BYTES / 4 * rows_written));
      if (has_areas[g] && !held[g]) begin
        lay(want, mask, int'(OCCUPANCY_AT) / 4 + 4 * first, occupancy_of[g], no_mask);
        lay(want, mask, int'(CROPS_AT) / 4 + CROP_ROW_BYTES / 4 * first, crops_of[g], no_mask);
        if (!band_of[g].band)
          lay(want, mask, int'(OCCUPANCY_AT) / 4 + occupancy_of[g].size(),
              zeros(400 - occupancy_of[g].size()), no_mask);
      end
      if (has_histogram[g]) lay(want, mask, int'(HISTOGRAM_AT) / 4, histogram_of[g], no_mask);
      else lay(want, mask, int'(HISTOGRAM_AT) / 4, zeros(256), zeros(256));
    end
  endfunction

  // An abandoned record keeps its open header.
  task automatic read_abandoned(int f);
    logic [31:0] words[$];
    logic [15:0] flags;
    crop_bytes[f] = 0;
    read_area(32'(slot_of[f]) * SLOT_BYTES, 8, words, flags);
    check(flags == 0 && same(words, header_of[f]), "record_abandoned",
          $sformatf("case frame %0d: slot %0d mark %08x sequence %0d, flags %04x", f, slot_of[f],
                    words.size() != 0 ? words[0] : 32'h0, words.size() > 2 ? words[2] : 32'h0,
                    flags));
  endtask

  // FRAME ORDER
  int frames_ended = 0;
  int next_record = 0;
  bit done = 1'b0;
  bit scenario_done = 1'b1;

  always @(tb_top.head.frame_end) frames_ended++;

  task automatic wait_line(int frame, int line);
    while (tb_top.head.frame_now < frame
           || (tb_top.head.frame_now == frame && tb_top.head.line_now < line))
      @(tb_top.head.line_start);
  endtask

  initial begin
    #1;
    if (enabled && frames > 0) begin
      load_expected();
      wait (tb_top.head.go);
      if (scenario != "") begin
        scenario_done = 1'b0;
        fork run_scenario(); join_none
      end
      for (int f = 0; f < frames; f++) begin
        wait (frames_ended > f);
        if (state_of[f] == "none") begin
          crop_bytes[f] = 0;
        end else if (state_of[f] == "closed") begin
          read_record(f);
        end else begin
          wait (frames_ended > f + 1 || tb_top.head.done);
          #(50.0e6);
          read_abandoned(f);
        end
        next_record = f + 1;
      end
      wait (scenario_done);
      read_registers();
    end
    done = 1'b1;
  end

  // The mem registers after the last frame. Records closed count from the
  // last mem reset, which is the last abandoned record or, in the sequence
  // that resets pix and mem together, the gap before frame 2.
  task automatic read_registers();
    logic [31:0] data[$];
    logic [15:0] flags;
    int last = -1;
    int first_counted = scenario == "reset_between" ? 2 : 0;
    int closed = 0;
    bit crops_due;
    foreach (state_of[f]) begin
      if (state_of[f] == "open") first_counted = f + 1;
      if (state_of[f] != "none") last = f;
    end
    for (int f = first_counted; f < frames; f++) closed += state_of[f] == "closed";

    #(20.0e6);
    tb_top.host.read_words(REG_RECORD_SLOT, 4, data, flags);
    if (flags != 0 || data.size() != 4) begin
      fail("record_registers", $sformatf("mem registers flagged %04x", flags));
      return;
    end
    $display("tb: RECORD_SLOT %08x RECORD_SEQUENCE %0d RECORDS_CLOSED %0d STAGING_PEAK %0d",
             data[0], data[1], data[2], data[3]);
    if (staging_peak < 0) staging_peak = data[3];

    // The staging RAM holds 512 entries of 9 crop bytes. The RAM read
    // register, the fabric register and the output buffer of the read side
    // hold at most four more between them, and the count includes them. Any
    // frame that records crops after the last mem reset passes some through.
    crops_due = 1'b0;
    for (int f = first_counted; f < frames; f++) crops_due |= has_areas[f] && state_of[f] != "none";
    check(data[3] <= STAGING_BYTES_MAX && (data[3] != 0 || !crops_due), "record_staging_peak",
          $sformatf("STAGING_PEAK %0d bytes, at most %0d, crops recorded %0d", data[3],
                    STAGING_BYTES_MAX, crops_due));
    check_band_staging(first_counted, data[3]);
    read_hold_counters();
    read_crop_drops();
    if (last < 0) begin
      check(data[0] == 32'h0 && data[1] == 32'h0 && data[2] == 32'h0, "record_registers",
            $sformatf("slot register %08x sequence %0d closed %0d, nothing recorded", data[0],
                      data[1], data[2]));
      return;
    end
    check(data[0][6:0] == 7'(slot_of[last]) && data[0][8] == (state_of[last] != "closed")
          && data[0][31:16] == header_of[last][1][15:0] && data[1] == sequence_of[last]
          && data[2] == 32'(closed), "record_registers",
          $sformatf("slot %0d open %0d frame %0d sequence %0d closed %0d, expected %0d %0d %0d %0d %0d",
                    data[0][6:0], data[0][8], data[0][31:16], data[1], data[2], slot_of[last],
                    state_of[last] != "closed", header_of[last][1][15:0], sequence_of[last],
                    closed));
  endtask

  // BAND STAGING
  // A band's crop bursts need at most the derived figure. It bounds the
  // run's peak only when no frame of the run needs more, that is when every
  // frame has enough rows to leave its crops no wait behind the record words
  // of the item before, and none started with the tables open.
  function automatic void check_band_staging(int first_counted, logic [31:0] peak);
    bit bands = 1'b0;
    bit frames_short = 1'b0;
    for (int f = first_counted; f < frames; f++) begin
      bands |= band_of[f].band;
      if (!band_of[f].band && (rows < BAND_FRAME_ROWS_MIN || !has_histogram[f]))
        frames_short = 1'b1;
    end
    if (!bands) return;
    if (frames_short) begin
      $display("tb: STAGING_PEAK %0d bytes, band figure %0d not applied, %s", peak,
               BAND_STAGING_BYTES, "a frame has too few rows or started with the tables open");
      return;
    end
    check(peak <= BAND_STAGING_BYTES, "record_staging_band",
          $sformatf("STAGING_PEAK %0d bytes, band figure %0d of %0d", peak, BAND_STAGING_BYTES,
                    STAGING_BYTES_MAX));
  endfunction

  // A held stream must have dropped crops, so that the merger met lanes
  // with lines missing, and every loss seen in the record must be counted.
  task automatic read_hold_counters();
    logic [31:0] drops, losses;
    logic [15:0] drop_flags, loss_flags;
    bit any_held = 1'b0;
    foreach (held[f]) any_held |= held[f];
    if (!any_held) return;
    tb_top.host.read_word(REG_CROP_DROPS, drops, drop_flags);
    tb_top.host.read_word(REG_RECORD_LOSSES, losses, loss_flags);
    $display("tb: CROP_DROPS %0d (flags %04x), RECORD_LOSSES %0d (flags %04x)", drops, drop_flags,
             losses, loss_flags);
    check(drop_flags == 0 && drops != 0 && drops >= 32'(zero_crops), "record_hold_drops",
          $sformatf("CROP_DROPS %0d, %0d crops read with zeros", drops, zero_crops));
    check(loss_flags == 0 && losses != 0 && losses >= 32'(lost_words), "record_losses",
          $sformatf("RECORD_LOSSES %0d, flags %04x, %0d occupancy words read as lost", losses,
                    loss_flags, lost_words));
  endtask

  task automatic read_crop_drops();
    logic [31:0] drops;
    logic [15:0] flags;
    if (!crop_drops_given) return;
    tb_top.host.read_word(REG_CROP_DROPS, drops, flags);
    check(flags == 0 && drops == 32'(crop_drops_due), "record_crop_drops",
          $sformatf("CROP_DROPS %0d, expected %0d, flags %04x", drops, crop_drops_due, flags));
  endtask

  // SCENARIOS
  task automatic run_scenario();
    $display("tb: record scenario %s", scenario);
    case (scenario)
      "reopen":         reopen();
      "reset_between":  reset_between();
      "longest_read":   longest_read();
      "host_load":      host_load();
      "usb_reset_read": usb_reset_read();
      "mem_reset_read": mem_reset_read();
      "stream":         stream();
      "usb_reset_pins": usb_reset_pins();
      "mem_reset_pins": mem_reset_pins();
      default:          fail("setup", {"unknown record scenario ", scenario});
    endcase
    scenario_done = 1'b1;
  endtask

  // Header reopened during a read. Slot 0 holds frame 0 when the first header
  // is read just before frame 2 starts. The second header, read after frame 2
  // has written its first crop line into slot 0, must be frame 2's open one.
  task automatic reopen();
    logic [31:0] first[$], crops[$], occupancy[$], second[$], expected[$];
    logic [15:0] flags, all_flags;
    realtime gap_time = gap * 12 * 1666.6667;
    realtime lead;

    wait (next_record >= 2);
    wait (frames_ended >= 2);
    lead = gap_time - 10.0e6 - ($realtime - tb_top.head.frame_end_time[1]);
    check(lead > 0.0, "record_r2_timing", $sformatf("%0.1f us left before frame 2", lead / 1.0e6));
    if (lead > 0.0) #(lead);
    read_area(0, 8, first, all_flags);
    check(all_flags == 0 && same(first, header_of[0]), "record_r2_first_header",
          $sformatf("slot 0 before frame 2: mark %08x frame %0d sequence %0d", first[0],
                    first[1][15:0], first[2]));

    wait_line(2, y0 + 5 + 6 + 12);
    read_area(CROPS_AT, CROP_LINE_WORDS, crops, flags);
    all_flags |= flags;
    read_area(OCCUPANCY_AT, 4 * rows, occupancy, flags);
    all_flags |= flags;
    read_area(0, 8, second, flags);
    all_flags |= flags;

    expected = header_of[2];
    expected[0] = MARK_OPEN;
    check(same(second, expected), "record_r2_second_header",
          $sformatf("slot 0 in frame 2: mark %08x frame %0d sequence %0d", second[0],
                    second[1][15:0], second[2]));
    check(!(all_flags == 0 && second[0] == MARK_CLOSED && same(first, second)),
          "record_r2_reject", "the host rejects the mixed read");
    if (has_areas[2]) begin
      expected.delete();
      for (int n = 0; n < CROP_LINE_WORDS; n++) expected.push_back(crops_of[2][n]);
      void'(compare("record_r2_new_crops", 2, crops, expected, no_mask));
    end
  endtask

  // Reset between header reads. Frames 0 and 1 are closed. The host reads
  // slot 0's header and summary, pix and mem are reset together, and after
  // frame 2 (numbered 0 again) has reopened slot 0 the host reads the crops
  // and the header, which must now carry sequence 3.
  task automatic reset_between();
    logic [31:0] first[$], summary[$], crops[$], second[$], value;
    logic [15:0] flags, all_flags;
    realtime limit;
    bit up = 1'b0;

    wait (next_record >= 2);
    read_area(0, 8, first, all_flags);
    read_area(SUMMARY_AT, 8, summary, flags);
    all_flags |= flags;
    check(all_flags == 0 && same(first, header_of[0]), "record_r2_first_header",
          $sformatf("slot 0 before the reset: mark %08x frame %0d sequence %0d", first[0],
                    first[1][15:0], first[2]));

    tb_top.host.write_word(REG_SOFT_RESET, 32'((1 << DOM_PIX) | (1 << DOM_MEM)), flags);
    check(flags == 0, "reset_write", $sformatf("pix and mem, flags %04x", flags));
    limit = $realtime + 50.0e6;
    while (!up && $realtime < limit) begin
      tb_top.host.read_word(REG_DOMAIN_STATUS, value, flags);
      up = flags == 0 && value[DOM_PIX] == 1'b0 && value[DOM_MEM] == 1'b0;
      if (!up) #(1.0e6);
    end
    check(up, "record_r2_reset", $sformatf("pix and mem out of reset at %0.1f us",
                                          $realtime / 1.0e6));
    check(tb_top.head.frame_now < 2, "record_r2_reset_timing",
          "the reset ended before frame 2 started");

    wait_line(2, y0 + 5 + 6 + 12);
    read_area(CROPS_AT, CROP_LINE_WORDS, crops, flags);
    all_flags |= flags;
    read_area(0, 8, second, flags);
    all_flags |= flags;
    check(flags == 0 && second.size() == 8 && second[1] == header_of[2][1]
          && second[2] == sequence_of[2] && sequence_of[2] == 3, "record_r2_second_header",
          $sformatf("slot 0 in frame 2: mark %08x frame %0d slot %0d sequence %0d", second[0],
                    second[1][15:0], second[1][22:16], second[2]));
    check(!(all_flags == 0 && second[0] == MARK_CLOSED && same(first, second)),
          "record_r2_reject", "the host rejects the read across the reset");
  endtask

  // Longest host read. Reads of 65,535 words start on frame 1's first crop
  // line and go on back to back until the frame has ended. The crops of
  // frame 1 are then compared by the readback like every other frame.
  task automatic longest_read();
    logic [31:0] data[$], peak;
    logic [15:0] flags;
    int reads = 0;
    realtime start;

    wait_line(1, y0 + 5);
    start = $realtime;
    while (frames_ended < 2) begin
      tb_top.host.read_memory(32'h0, READ_MAX, data, flags);
      check(flags == 0 && data.size() == READ_MAX, "record_long_read",
            $sformatf("read %0d of %0d words, flags %04x", reads, READ_MAX, flags));
      host_words += READ_MAX;
      reads++;
      #(200.0e3);
    end
    $display("tb: %0d reads of %0d words from %0.1f us, %0.1f MB/s", reads, READ_MAX,
             start / 1.0e6, 4.0 * reads * READ_MAX / (($realtime - start) / 1.0e6));
    tb_top.host.read_word(REG_STAGING_PEAK, peak, flags);
    $display("STAGING_PEAK %0d bytes, flags %04x", peak, flags);
    staging_peak = peak;
    check(flags == 0 && peak != 0 && peak <= STAGING_BYTES_MAX, "record_staging_peak",
          $sformatf("%0d bytes, at most %0d", peak, STAGING_BYTES_MAX));
  endtask

  // Host load. Batches of sixteen 64-word reads are queued at once, so the
  // controller sees host bursts back to back while frames stream.
  task automatic host_load();
    localparam int BATCH = 16;
    localparam int LENGTH = 64;
    logic [7:0]  first_sequence;
    logic [31:0] header, status;
    int reads = 0;
    int flagged = 0;
    int lost = 0;
    int malformed = 0;
    bit mem_reset = 1'b0;
    realtime limit;

    // Reads lost to a mem reset of the case carry bit 4 and are counted apart.
    foreach (state_of[f]) mem_reset |= state_of[f] != "closed";
    wait_line(0, 1);
    while (!tb_top.head.done) begin
      tb_top.host.lock.get(1);
      first_sequence = tb_top.host.sequence_number;
      tb_top.host.sequence_number += 8'(BATCH);
      for (int n = 0; n < BATCH; n++)
        send_command(8'h03, first_sequence + 8'(n), 16'(LENGTH),
                     32'((reads + n) * 4 * LENGTH) % 32'h0001_0000);
      limit = $realtime + 1.0e9;
      wait_received(BATCH * (LENGTH + 2), limit);
      for (int n = 0; n < BATCH; n++) begin
        if (tb_top.host.from_device.size() < LENGTH + 2) begin
          malformed++;
          break;
        end
        header = tb_top.host.from_device.pop_front();
        for (int k = 0; k < LENGTH; k++) void'(tb_top.host.from_device.pop_front());
        status = tb_top.host.from_device.pop_front();
        malformed += header != {8'h83, first_sequence + 8'(n), 16'(LENGTH)};
        if (mem_reset && status[15:0] == 16'h0010) lost++;
        else flagged += status != {16'(LENGTH), 16'h0};
      end
      tb_top.host.from_device.delete();
      tb_top.host.lock.put(1);
      reads += BATCH;
      host_words += BATCH * LENGTH;
      #(200.0e3);
    end
    check(flagged == 0 && malformed == 0, "record_host_load",
          $sformatf("%0d reads of %0d words, %0d flagged, %0d lost to the mem reset, %0d malformed",
                    reads, LENGTH, flagged, lost, malformed));
  endtask

  // RESET INJECTION
  // A SOFT_RESET write is decoded only after the bridge has answered the
  // command before it, so no host command can reset a domain while an SDRAM
  // read is being answered. The pulse is driven on the bridge's soft reset
  // output instead, where the write would have put it.
  task automatic pulse_soft_reset(int domain);
    @(posedge tb_top.usb_clk);
    force tb_top.dut.soft_reset = 6'(1 << domain);
    @(posedge tb_top.usb_clk);
    release tb_top.dut.soft_reset;
  endtask

  // A raw command with the host's lock held, so nothing else is in between.
  task automatic send_command(logic [7:0] opcode, logic [7:0] sequence_number,
                              logic [15:0] length, logic [31:0] address);
    tb_top.host.to_device.push_back({opcode, sequence_number, length});
    tb_top.host.to_device.push_back(address);
  endtask

  task automatic wait_received(int count, realtime limit);
    while (tb_top.host.from_device.size() < count && $realtime < limit) @(posedge tb_top.usb_clk);
  endtask

  // Mem reset in a 64 KB read. During frame 1 the host reads 16,384 words of
  // slot 0 with a register read queued behind, and the mem domain is reset
  // once 1,000 words have arrived.
  task automatic mem_reset_read();
    localparam int LENGTH = 16384;
    logic [7:0]  sequence_number;
    logic [31:0] words[$], status, header;
    logic [31:0] known[$];
    int          completed, nonzero_after, held_at;
    realtime     limit;

    wait (next_record >= 1);
    wait_line(1, 200);
    tb_top.host.lock.get(1);
    sequence_number = tb_top.host.sequence_number;
    tb_top.host.sequence_number += 2;
    send_command(8'h03, sequence_number, 16'(LENGTH), 32'h0);
    send_command(8'h02, sequence_number + 8'd1, 16'd1, {8'd0, REG_ID});

    limit = $realtime + 1.0e9;
    wait_received(1 + 1000, limit);
    $display("tb: mem reset after %0d words of the read at %0.1f us",
             tb_top.host.from_device.size() - 1, $realtime / 1.0e6);
    pulse_soft_reset(DOM_MEM);
    wait_received(1 + LENGTH + 1 + 3, limit);

    check(tb_top.host.from_device.size() == 1 + LENGTH + 1 + 3, "record_c4_length",
          $sformatf("%0d words received, %0d expected", tb_top.host.from_device.size(),
                    1 + LENGTH + 1 + 3));
    if (tb_top.host.from_device.size() == 1 + LENGTH + 1 + 3) begin
      header = tb_top.host.from_device.pop_front();
      check(header == {8'h83, sequence_number, 16'(LENGTH)}, "record_c4_length",
            $sformatf("response header %08x", header));
      for (int n = 0; n < LENGTH; n++) words.push_back(tb_top.host.from_device.pop_front());
      status = tb_top.host.from_device.pop_front();
      completed = int'(status[31:16]);
      nonzero_after = 0;
      for (int n = completed; n < LENGTH; n++) nonzero_after += words[n] != 0;
      check(status[4] && completed >= 1000 && completed < LENGTH && nonzero_after == 0,
            "record_c4_status", $sformatf("status %08x: %0d words completed, %0d nonzero after",
                                          status, completed, nonzero_after));

      // words before the reset point that the model knows
      for (int n = 0; n < 8; n++) known.push_back(n < completed ? words[n] : header_of[0][n]);
      void'(compare("record_c4_data", 0, known, header_of[0], no_mask));
      known.delete();
      for (int n = 0; n < moves_of[0].size(); n++)
        known.push_back(1024 + n < completed ? words[1024 + n] : moves_of[0][n]);
      void'(compare("record_c4_data", 0, known, moves_of[0], no_mask));

      header = tb_top.host.from_device.pop_front();
      status = tb_top.host.from_device.pop_front();
      words.delete();
      words.push_back(tb_top.host.from_device.pop_front());
      check(header == {8'h82, sequence_number + 8'd1, 16'd1} && status == ID_VALUE
            && words[0] == {16'd1, 16'd0}, "record_c4_next_command",
            $sformatf("register read behind the response: %08x %08x %08x", header, status,
                      words[0]));
    end
    tb_top.host.from_device.delete();
    tb_top.host.lock.put(1);
  endtask

  // Usb reset in a read. After frame 0's record is accepted the host reads
  // 16,384 words of it, and the usb domain is reset once 1,000 have arrived.
  // No word of that read may follow, and the next commands are answered.
  task automatic usb_reset_read();
    localparam int LENGTH = 16384;
    logic [7:0]  sequence_number;
    logic [31:0] value, words[$];
    logic [15:0] flags;
    realtime     limit;
    int          stale;

    wait (next_record >= 1);
    tb_top.host.lock.get(1);
    sequence_number = tb_top.host.sequence_number;
    tb_top.host.sequence_number += 1;
    send_command(8'h03, sequence_number, 16'(LENGTH), 32'h0);
    limit = $realtime + 1.0e9;
    wait_received(1 + 1000, limit);
    $display("tb: usb reset after %0d words of the read at %0.1f us",
             tb_top.host.from_device.size() - 1, $realtime / 1.0e6);
    pulse_soft_reset(DOM_USB);
    #(20.0e6);
    tb_top.host.from_device.delete();
    tb_top.host.to_device.delete();
    #(20.0e6);
    stale = tb_top.host.from_device.size();
    check(stale == 0, "record_r9_stale", $sformatf("%0d words after the reset", stale));
    tb_top.host.from_device.delete();
    tb_top.host.lock.put(1);

    tb_top.host.read_word(REG_ID, value, flags);
    check(flags == 0 && value == ID_VALUE, "record_r9_next_command",
          $sformatf("ID %08x flags %04x", value, flags));
    read_area(0, 8, words, flags);
    check(flags == 0 && same(words, header_of[0]), "record_r9_next_read",
          $sformatf("header of slot 0 after the reset, flags %04x", flags));
  endtask

  // RESETS THROUGH THE PINS
  // The host stops reading once 1,000 words of a long read have arrived, so
  // the response waits in the bridge, and then writes SOFT_RESET. The bridge
  // takes the write from its command buffer while the read is still owed.
  task automatic hold_and_reset(input logic [7:0] sequence_number, input int domain,
                                output int held_at);
    tb_top.host.hold_tx = 1'b1;
    #(2.0e6);
    held_at = tb_top.host.from_device.size();
    $display("tb: response held after %0d words, SOFT_RESET of domain %0d at %0.1f us",
             tb_top.host.from_device.size() - 1, domain, $realtime / 1.0e6);
    send_command(8'h01, sequence_number, 16'd1, {8'd0, REG_SOFT_RESET});
    tb_top.host.to_device.push_back(32'(1 << domain));
    #(20.0e6);
    tb_top.host.hold_tx = 1'b0;
  endtask

  // Usb reset with a read's response held. No word of that read may come
  // after the reset, and the next commands are answered.
  task automatic usb_reset_pins();
    localparam int LENGTH = 16384;
    logic [7:0]  sequence_number;
    logic [31:0] value, words[$], received[$];
    logic [15:0] flags;
    realtime     limit;
    int          held_at, stale;

    wait (next_record >= 1);
    tb_top.host.lock.get(1);
    sequence_number = tb_top.host.sequence_number;
    tb_top.host.sequence_number += 2;
    send_command(8'h03, sequence_number, 16'(LENGTH), 32'h0);
    limit = $realtime + 1.0e9;
    wait_received(1 + 1000, limit);
    hold_and_reset(sequence_number + 8'd1, DOM_USB, held_at);
    #(20.0e6);

    // Only the SOFT_RESET response may follow, and it may be lost.
    for (int n = held_at; n < tb_top.host.from_device.size(); n++)
      received.push_back(tb_top.host.from_device[n]);
    stale = received.size();
    if (received.size() == 2 && received[0] == {8'h81, sequence_number + 8'd1, 16'd0}) stale = 0;
    check(stale == 0, "record_r9_stale",
          $sformatf("%0d words after the reset, first %08x", received.size(),
                    received.size() != 0 ? received[0] : 32'h0));
    tb_top.host.from_device.delete();
    tb_top.host.to_device.delete();
    tb_top.host.lock.put(1);

    tb_top.host.read_word(REG_ID, value, flags);
    check(flags == 0 && value == ID_VALUE, "record_r9_next_command",
          $sformatf("ID %08x flags %04x", value, flags));
    read_area(0, 8, words, flags);
    check(flags == 0 && same(words, header_of[0]), "record_r9_next_read",
          $sformatf("header of slot 0 after the reset, flags %04x", flags));
  endtask

  // Mem reset with a read's response held. The read ends with exactly its
  // length, zeros after the completed count and bit 4, then the SOFT_RESET
  // is answered, and the next SDRAM read is correct.
  task automatic mem_reset_pins();
    localparam int LENGTH = 16384;
    localparam int EXPECTED = 1 + LENGTH + 1 + 2;
    logic [7:0]  sequence_number;
    logic [31:0] words[$], known[$], status, header;
    logic [15:0] flags;
    int          completed, nonzero_after, held_at;
    realtime     limit;

    wait (next_record >= 1);
    wait_line(1, 200);
    tb_top.host.lock.get(1);
    sequence_number = tb_top.host.sequence_number;
    tb_top.host.sequence_number += 2;
    send_command(8'h03, sequence_number, 16'(LENGTH), 32'h0);
    limit = $realtime + 1.0e9;
    wait_received(1 + 1000, limit);
    hold_and_reset(sequence_number + 8'd1, DOM_MEM, held_at);
    wait_received(EXPECTED, limit);
    #(5.0e6);

    check(tb_top.host.from_device.size() == EXPECTED, "record_c4_length",
          $sformatf("%0d words received, %0d expected", tb_top.host.from_device.size(), EXPECTED));
    if (tb_top.host.from_device.size() == EXPECTED) begin
      header = tb_top.host.from_device.pop_front();
      check(header == {8'h83, sequence_number, 16'(LENGTH)}, "record_c4_length",
            $sformatf("response header %08x", header));
      for (int n = 0; n < LENGTH; n++) words.push_back(tb_top.host.from_device.pop_front());
      status = tb_top.host.from_device.pop_front();
      completed = int'(status[31:16]);
      nonzero_after = 0;
      for (int n = completed; n < LENGTH; n++) nonzero_after += words[n] != 0;
      check(status[15:0] == 16'h0010 && completed >= 1000 && completed < LENGTH
            && nonzero_after == 0, "record_c4_status",
            $sformatf("status %08x: %0d words completed, %0d nonzero after", status, completed,
                      nonzero_after));

      for (int n = 0; n < 8; n++) known.push_back(n < completed ? words[n] : header_of[0][n]);
      void'(compare("record_c4_data", 0, known, header_of[0], no_mask));
      known.delete();
      for (int n = 0; n < moves_of[0].size(); n++)
        known.push_back(1024 + n < completed ? words[1024 + n] : moves_of[0][n]);
      void'(compare("record_c4_data", 0, known, moves_of[0], no_mask));

      header = tb_top.host.from_device.pop_front();
      status = tb_top.host.from_device.pop_front();
      check(header == {8'h81, sequence_number + 8'd1, 16'd0} && status == {16'd1, 16'd0},
            "record_c4_reset_response",
            $sformatf("SOFT_RESET answered %08x %08x after the read", header, status));
    end
    tb_top.host.from_device.delete();
    tb_top.host.lock.put(1);

    // The read after the reset may find mem still starting, which bit 4 shows.
    limit = $realtime + 100.0e6;
    do begin
      read_area(0, 8, words, flags);
      if (flags != 0) #(1.0e6);
    end while (flags == 16'h0010 && $realtime < limit);
    check(flags == 0 && same(words, header_of[0]), "record_c4_next_read",
          $sformatf("header of slot 0 after the reset, flags %04x", flags));
  endtask

  // Records read flat out. Besides the readback of each record, the host
  // keeps reading the newest accepted record while frames stream.

  task automatic stream();
    logic [31:0] data[$], peak;
    logic [15:0] flags;
    longint      words_at_start;

    wait_line(0, 0);
    stream_start = $realtime;
    words_at_start = host_words;
    tb_top.memory.window_open = 1'b1;
    fork
      begin
        wait (frames_ended >= frames);
        stream_end = $realtime;
        tb_top.memory.window_open = 1'b0;
        stream_words = host_words - words_at_start;
      end
    join_none
    while (frames_ended < frames) begin
      int newest = next_record > 0 ? next_record - 1 : 0;
      read_area(32'(slot_of[newest]) * SLOT_BYTES + CROPS_AT, 16384, data, flags);
      #(200.0e3);
    end
    wait (stream_end > 0);
    tb_top.host.read_word(REG_STAGING_PEAK, peak, flags);
    staging_peak = flags == 0 ? longint'(peak) : -1;
  endtask

  // VERDICT
  function automatic void final_checks();
    int expected_closed = 0;
    int fd;
    int bands = 0;
    bit spaced = 1'b1;
    real efficiency, host_rate;
    if (!enabled) return;
    foreach (state_of[f]) expected_closed += state_of[f] == "closed";
    check(accepted == expected_closed, "records",
          $sformatf("%0d of %0d records accepted, %0d reads rejected", accepted, expected_closed,
                    rejected));
    check(scenario_done, "record_scenario", scenario == "" ? "none" : scenario);

    if (scenario != "stream") return;
    efficiency = tb_top.memory.window_cycles != 0
                 ? real'(tb_top.memory.window_data) / real'(tb_top.memory.window_cycles) : 0.0;
    host_rate = stream_end > stream_start
                ? 4.0 * real'(stream_words) / ((stream_end - stream_start) / 1.0e6) : 0.0;
    $display("STREAM efficiency %0.1f%% (%0d data of %0d cycles, %0d busy), host %0.1f MB/s",
             100.0 * efficiency, tb_top.memory.window_data, tb_top.memory.window_cycles,
             tb_top.memory.window_busy, host_rate);

    // Bands closer than the spacing leave the host a smaller share, and the
    // specification sets no figure for it.
    foreach (band_of[f]) begin
      bands += band_of[f].band;
      if (band_of[f].band && f + 1 < frames && gap < 86 * BAND_SPACING_LINES) spaced = 1'b0;
    end
    if (spaced)
      check(host_rate >= 125.0, "record_host_rate", $sformatf("%0.1f MB/s while frames stream",
                                                             host_rate));
    else
      check(host_rate > 0.0, "record_host_rate",
            $sformatf("%0.1f MB/s with bands %0.1f line times apart, no limit", host_rate,
                      gap / 86.0));
    if (report_path != "") begin
      fd = $fopen(report_path, "w");
      $fdisplay(fd, "frames %0d", frames);
      $fdisplay(fd, "bands %0d", bands);
      $fdisplay(fd, "gap_lines %0.1f", gap / 86.0);
      $fdisplay(fd, "stream_us %0.1f", (stream_end - stream_start) / 1.0e6);
      $fdisplay(fd, "sdram_cycles %0d", tb_top.memory.window_cycles);
      $fdisplay(fd, "sdram_data_cycles %0d", tb_top.memory.window_data);
      $fdisplay(fd, "sdram_busy_cycles %0d", tb_top.memory.window_busy);
      $fdisplay(fd, "sdram_efficiency %0.4f", efficiency);
      $fdisplay(fd, "host_words %0d", stream_words);
      $fdisplay(fd, "host_mb_per_s %0.1f", host_rate);
      foreach (crop_bytes[f]) $fdisplay(fd, "crop_bytes frame %0d %0d", f, crop_bytes[f]);
      $fdisplay(fd, "staging_peak_bytes %0d", staging_peak);
      $fclose(fd);
    end
  endfunction
endmodule
