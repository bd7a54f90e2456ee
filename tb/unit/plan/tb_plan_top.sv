// Planner testbench: whole frames as tokens, lists checked on the link and the record stream.
`timescale 1ns / 1ps

module tb_plan_top;
  import fyne_pkg::*;

  localparam int CROSSING_DEPTH = 32;
  localparam int BUDGET = 90000;

  logic clk = 1'b0;
  logic tx_clk = 1'b0;
  logic rst = 1'b1;
  logic tx_rst = 1'b1;

  always #5.555 clk = !clk;
  always #3.333 tx_clk = !tx_clk;

  logic        tok_valid, tok_ready, up_reset;
  occ_token_t  tok;
  logic        desc_valid, desc_ready, word_valid, word_ready, plan_reset_tx;
  list_desc_t  desc;
  logic [31:0] word;
  logic [15:0] lists_done;
  logic        old_lists_due;
  logic        rec_valid, rec_ready;
  list_record_t rec_entry;
  logic        reg_valid, rsp_valid;
  reg_req_t    reg_req;
  reg_rsp_t    rsp;

  plan_top dut (.*);

  // CRC
  function automatic logic [15:0] crc16_word(logic [15:0] crc, logic [31:0] data);
    for (int b = 31; b >= 0; b--)
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ data[b]) ? CRC16_POLY : 16'h0000);
    return crc;
  endfunction

  // EXPECTED LISTS
  typedef logic [31:0] words_t [$];

  words_t      expected [$];
  words_t      alternate [$];
  logic [31:0] targets [$];
  int          errors;

  task automatic load_expected(string path);
    int fd, count, alternates;
    string keyword;
    logic [31:0] value, target;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    forever begin
      words_t list, other;
      void'($fscanf(fd, "%s", keyword));
      if (keyword != "list") break;
      void'($fscanf(fd, "%d %d %h", count, alternates, target));
      for (int k = 0; k < count; k++) begin
        void'($fscanf(fd, "%h", value));
        list.push_back(value);
      end
      for (int k = 0; k < alternates; k++) begin
        void'($fscanf(fd, "%h", value));
        other.push_back(value);
      end
      expected.push_back(list);
      alternate.push_back(other);
      targets.push_back(target);
    end
    $fclose(fd);
  endtask

  function automatic bit same(words_t a, words_t b);
    if (a.size() != b.size()) return 1'b0;
    foreach (a[k]) if (a[k] !== b[k]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string describe(words_t list);
    return $sformatf("frame %0d status %0d, %0d words", list[0][15:0], list[0][29:26], list.size());
  endfunction

  // CROSSING
  // The pix to plan crossing is modelled as a 32-token queue that must never fill.
  occ_token_t crossing [$];
  int         crossing_high;
  logic       handshake;
  int         stalled, stalled_longest;
  int         end_times [$];
  int         cycle;

  // LISTS SINCE THE CROSSING RESTARTED
  // Only an end token, or a start that finds a frame open, begins a list, so
  // lists_done never passes the count of those handed over since the last
  // up_reset or plan reset.
  int list_tokens;
  bit list_count_reported;

  always @(negedge clk) begin
    if (rst || up_reset) list_tokens = 0;
    if (!rst && !up_reset && int'(lists_done) > list_tokens && !list_count_reported) begin
      list_count_reported = 1'b1;
      $display("lists_done %0d counts more than the %0d end and start tokens since the crossing restarted (cycle %0d)",
               lists_done, list_tokens, cycle);
      errors++;
    end
  end

  always @(negedge clk) begin
    cycle++;
    if (handshake) begin
      if (crossing[0].kind == TK_FRAME_END) end_times.push_back(cycle);
      if (crossing[0].kind != TK_ROW) list_tokens++;
      void'(crossing.pop_front());
    end
    tok_valid = crossing.size() != 0 && !rst && !up_reset;
    tok       = crossing.size() != 0 ? crossing[0] : '0;
    #1;
    handshake = tok_valid && tok_ready;
    if (tok_valid && !tok_ready) stalled++;
    else stalled = 0;
    if (stalled > stalled_longest) stalled_longest = stalled;
  end

  // REPAIR PLAN TIME
  // A band's list is queued when the merge commits it. The time counts from
  // the cycle that its end token entered the crossing.
  int arrival [int];
  int repair_lists, repair_worst, repair_time;

  always @(posedge clk)
    if (!rst && dut.u_merge.commit && dut.u_merge.axis) begin
      if (!arrival.exists(int'(dut.u_merge.frame))) begin
        $display("repair list of frame %0d committed without an end token", dut.u_merge.frame);
        errors++;
      end else begin
        repair_time = cycle - arrival[int'(dut.u_merge.frame)];
        $display("repair list of frame %0d: %0d moves, %0d holes, queued %0d cycles after its end token",
                 dut.u_merge.frame, dut.u_merge.move_count, dut.u_merge.holes, repair_time);
        repair_lists++;
        if (repair_time > repair_worst) repair_worst = repair_time;
        if (repair_time > BUDGET) begin
          $display("repair list of frame %0d queued after %0d cycles", dut.u_merge.frame, repair_time);
          errors++;
        end
      end
    end

  // RECORD STREAM
  // rec_ready is set at the falling edge, and an entry counts as taken when
  // it is valid and ready at that edge.
  words_t      rec_list;
  logic [31:0] rec_target;
  bit          rec_target_seen;
  int          rec_index;
  int          rec_hold, rec_busy, rec_held_cycles;
  int          latency, latency_worst;
  bit          overrun_seen;
  bit          check_budget = 1'b1;

  task automatic check_record_list();
    if (rec_index >= expected.size()) begin
      $display("record: unexpected list %s", describe(rec_list));
      errors++;
    end else if (same(rec_list, expected[rec_index])) begin
      if (end_times.size() != 0 && rec_list[0][29:26] == ST_OK) begin
        latency = cycle - end_times[0];
        if (latency > latency_worst) latency_worst = latency;
        if (check_budget && latency > BUDGET) begin
          $display("record: list of frame %0d took %0d cycles", rec_list[0][15:0], latency);
          errors++;
        end
      end
    end else if (alternate[rec_index].size() != 0 && same(rec_list, alternate[rec_index])) begin
      overrun_seen = 1'b1;
    end else begin
      $display("record: list %0d is %s, expected %s", rec_index, describe(rec_list),
               describe(expected[rec_index]));
      foreach (rec_list[k])
        if (k < expected[rec_index].size() && rec_list[k] !== expected[rec_index][k]) begin
          $display("  first difference at word %0d: %08x, expected %08x", k, rec_list[k],
                   expected[rec_index][k]);
          break;
        end
      errors++;
    end
    if (rec_index < expected.size() && rec_target !== targets[rec_index]) begin
      $display("record: list %0d has target %08x, expected %08x", rec_index, rec_target,
               targets[rec_index]);
      errors++;
    end
    if (end_times.size() != 0) void'(end_times.pop_front());
    rec_index++;
  endtask

  always @(negedge clk) begin
    if (rec_hold > 0) rec_hold--;
    rec_ready = rec_hold == 0 && $urandom_range(99) >= rec_busy;
    if (!rec_ready) rec_held_cycles++;
    if (rec_valid && rec_ready) begin
      case (rec_entry.kind)
        LR_TARGET: begin
          if (rec_target_seen) begin
            $display("record: two target entries in a row");
            errors++;
          end
          rec_target      = rec_entry.word;
          rec_target_seen = 1'b1;
          rec_list        = {};
        end
        LR_WORD: begin
          if (rec_entry.word[31:30] == WT_HEADER) begin
            if (!rec_target_seen) begin
              $display("record: header of frame %0d without a target entry", rec_entry.word[15:0]);
              errors++;
            end
            rec_target_seen = 1'b0;
            rec_list = {};
          end
          if (rec_entry.word[31:29] == {WT_TRAILER, 1'b1}) begin
            $display("record: trailer 1 not marked last");
            errors++;
          end
          rec_list.push_back(rec_entry.word);
        end
        LR_LAST: begin
          if (rec_entry.word[31:29] != {WT_TRAILER, 1'b1}) begin
            $display("record: last entry %08x is not trailer 1", rec_entry.word);
            errors++;
          end
          rec_list.push_back(rec_entry.word);
          check_record_list();
        end
        default: begin
          $display("record: entry kind %0d", rec_entry.kind);
          errors++;
        end
      endcase
    end
  end

  // MOVE LINK
  // The words of a descriptor are framed here as the transmitter frames them,
  // and a plan reset drops the list in progress as the transmitter does.
  bit     stall;
  bit     link_reset_seen;
  int     link_index, link_match;
  int     words_left;
  words_t link_list;
  logic   desc_take, word_take;
  list_desc_t current, desc_seen;
  logic [31:0] word_seen;

  task automatic finish_link_list();
    logic [15:0] crc;
    logic [31:0] trailer0;
    int j;
    trailer0 = {WT_TRAILER, 1'b0, current.count, current.status, current.holes};
    link_list.push_back(trailer0);
    crc = CRC16_INIT;
    foreach (link_list[k]) crc = crc16_word(crc, link_list[k]);
    link_list.push_back({WT_TRAILER, 1'b1, 13'd0, crc});

    // lists lost to a tx or plan reset may be skipped
    j = link_match;
    while (j < expected.size() && !same(link_list, expected[j]) && !same(link_list, alternate[j])
           && link_reset_seen)
      j++;
    if (j >= expected.size() || !(same(link_list, expected[j]) || same(link_list, alternate[j]))) begin
      $display("link: list %0d (%s) matches no expected list", link_index, describe(link_list));
      errors++;
    end else begin
      link_match = j + 1;
    end
    link_index++;
  endtask

  // READ ADDRESS COPIES
  // Every copy of the tx read address must equal the read pointer of the
  // cycle before whenever a read is in flight, because its clear lags the
  // hold by a cycle.
  logic [13:0] read_before;
  int          copy_reads;

  always @(posedge tx_clk) begin
    if (!tx_rst && dut.u_queue.read_pending)
      for (int c = 0; c < 4; c++)
        if (dut.u_queue.read_copy[c] != read_before[$bits(dut.u_queue.read_copy[c])-1:0]) begin
          $display("queue: read copy %0d is %0d, read pointer a cycle before %0d", c,
                   dut.u_queue.read_copy[c], read_before);
          errors++;
        end
    if (!tx_rst && dut.u_queue.read_pending) copy_reads++;
    read_before <= 14'(dut.u_queue.tx_read);
  end

  always @(negedge tx_clk) begin
    if (tx_rst || plan_reset_tx) begin
      words_left = 0;
    end else begin
      if (desc_take) begin
        current = desc_seen;
        link_list = {};
        link_list.push_back(list_header(desc_seen.status, desc_seen.repair, desc_seen.band_row,
                                        desc_seen.frame));
        words_left = desc_seen.count;
        if (words_left == 0) finish_link_list();
      end
      if (word_take) begin
        link_list.push_back(word_seen);
        words_left--;
        if (words_left == 0) finish_link_list();
      end
    end
    desc_ready = !stall && words_left == 0 && !desc_take;
    word_ready = !stall && words_left != 0 && $urandom_range(3) != 0;
    #1;
    desc_take = desc_valid && desc_ready;
    word_take = word_valid && word_ready;
    desc_seen = desc;
    word_seen = word;
  end

  // REGISTER PORT
  task automatic reg_access(input logic write, input logic [19:0] address, input logic [31:0] data,
                            output logic [31:0] value, output logic error);
    @(negedge clk);
    reg_valid = 1'b1;
    reg_req   = '{write: write, addr: {DOM_PLAN, address}, wdata: data};
    @(negedge clk);
    reg_valid = 1'b0;
    while (!rsp_valid) @(negedge clk);
    value = rsp.rdata;
    error = rsp.error;
  endtask

  // COMMANDS
  string path, name;
  int    fd;
  string command;
  int    kind, frame, row, status, count, address, value;
  logic [99:0] bits;
  logic [31:0] read_value;
  logic        read_error;
  bit          want_overrun;

  initial begin
    if (!$value$plusargs("case=%s", path)) $fatal(1, "no +case=");
    load_expected({path, ".exp"});
    fd = $fopen({path, ".cmd"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s.cmd", path);
    if ($test$plusargs("no_budget")) check_budget = 1'b0;

    up_reset  = 1'b0;
    reg_valid = 1'b0;
    reg_req   = '0;
    repeat (5) @(negedge clk);
    rst = 1'b0;
    tx_rst = 1'b0;
    repeat (20) @(negedge clk);

    // first access after reset
    reg_access(1'b0, 20'h00002, 32'd0, read_value, read_error);
    if (read_value != 32'd60 || read_error) begin
      $display("TARGET_ROWS reads %0d after reset", read_value);
      errors++;
    end

    forever begin
      void'($fscanf(fd, "%s", command));
      if (command == "end") break;
      case (command)
        "tok": begin
          void'($fscanf(fd, "%d %d %d %d %h", kind, frame, row, status, bits));
          crossing.push_back('{kind: token_kind_e'(kind), frame: 16'(frame), row: 7'(row),
                               status: 4'(status), bits: bits});
          if (token_kind_e'(kind) == TK_FRAME_END) arrival[frame] = cycle;
          if (crossing.size() > crossing_high) crossing_high = crossing.size();
          if (crossing.size() > CROSSING_DEPTH) begin
            $display("crossing overflows at cycle %0d", cycle);
            errors++;
          end
        end
        "wait": begin
          void'($fscanf(fd, "%d", count));
          repeat (count) @(negedge clk);
        end
        "reg": begin
          void'($fscanf(fd, "%d %d", address, value));
          reg_access(1'b1, 20'(address), 32'(value), read_value, read_error);
          if (read_error) begin
            $display("write of register %0d refused", address);
            errors++;
          end
        end
        "stall": void'($fscanf(fd, "%d", stall));
        "idle": begin
          void'($fscanf(fd, "%d", value));
          count = 0;
          while (rec_index < value && count < 400000) begin
            @(negedge clk);
            count++;
          end
        end
        "require_overrun": want_overrun = 1'b1;
        "rec_hold": void'($fscanf(fd, "%d", rec_hold));
        "rec_busy": void'($fscanf(fd, "%d", rec_busy));
        "budget": void'($fscanf(fd, "%d", check_budget));
        "up_reset": begin
          void'($fscanf(fd, "%d", count));
          up_reset = 1'b1;
          crossing = {};
          repeat (count) @(negedge clk);
          up_reset = 1'b0;
        end
        "plan_reset": begin
          void'($fscanf(fd, "%d", count));
          rst = 1'b1;
          link_reset_seen = 1'b1;
          crossing = {};
          end_times = {};
          rec_target_seen = 1'b0;
          repeat (count) @(negedge clk);
          rst = 1'b0;

          // access in the first cycle after the reset
          reg_access(1'b0, 20'h00010, 32'd0, read_value, read_error);
          if (read_value != 32'd0 || read_error) begin
            $display("LISTS reads %0d after a plan reset", read_value);
            errors++;
          end
        end
        "tx_reset": begin
          void'($fscanf(fd, "%d", count));
          link_reset_seen = 1'b1;
          @(negedge tx_clk);
          tx_rst = 1'b1;
          repeat (count) @(negedge tx_clk);
          tx_rst = 1'b0;
        end
        default: $fatal(1, "unknown command %s", command);
      endcase
    end

    // drain
    count = 0;
    while ((rec_index < expected.size() || link_match < expected.size()) && count < 400000) begin
      @(negedge clk);
      count++;
    end
    repeat (2000) @(negedge clk);

    if (rec_index != expected.size()) begin
      $display("record: %0d lists, expected %0d", rec_index, expected.size());
      errors++;
    end
    if (link_match != expected.size()) begin
      $display("link: %0d lists, last match %0d of %0d", link_index, link_match, expected.size());
      errors++;
    end
    if (want_overrun && !overrun_seen) begin
      $display("no list was sent as OVERRUN");
      errors++;
    end

    if (copy_reads == 0) begin
      $display("queue: no read was in flight, so the read copies were never checked");
      errors++;
    end

    if (old_lists_due) begin
      $display("old_lists_due still set after the last list");
      errors++;
    end

    reg_access(1'b0, 20'h00014, 32'd0, read_value, read_error);
    $display("queue: read copies checked on %0d reads", copy_reads);
    if (repair_lists != 0)
      $display("%s: %0d repair lists queued, worst %0d cycles after the end token", path, repair_lists,
               repair_worst);
    $display("%s: %0d lists on the record stream, %0d on the link, worst %0d cycles from frame end token to the end of its record list (PLAN_CYCLES %0d), crossing high %0d, longest stall %0d, lists_done %0d, rec_ready low %0d cycles, %0d errors",
             path, rec_index, link_index, latency_worst, read_value, crossing_high,
             stalled_longest, lists_done, rec_held_cycles, errors);
    if (errors != 0) $fatal(1, "plan_top test FAILED");
    $display("plan_top test PASSED");
    $finish;
  end
endmodule
