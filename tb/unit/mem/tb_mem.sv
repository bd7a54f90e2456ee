// Unit testbench of the mem domain against a checking SDRAM model.
`timescale 1ps / 1ps
module tb_mem;
  import fyne_pkg::*;

  localparam int SLOTS = 4;
  localparam logic [31:0] MARK_OPEN   = 32'h4F50_454E;
  localparam logic [31:0] MARK_CLOSED = 32'h434C_5344;
  localparam int SLOT_WORDS = 32'h28000;

  // CLOCKS AND RESETS
  logic clk = 0, pix_clk = 0, plan_clk = 0, usb_clk = 0;
  logic rst = 0, pix_rst = 0, plan_rst = 0, usb_rst = 0;

  initial begin
    #1;
    rst = 1; pix_rst = 1; plan_rst = 1; usb_rst = 1;
  end

  always #3750 clk = !clk;
  always #5000 pix_clk = !pix_clk;
  always #5555 plan_clk = !plan_clk;
  initial begin
    #1234;
    forever #5000 usb_clk = !usb_clk;
  end

  // DUT
  logic         reg_valid = 0, rsp_valid;
  reg_req_t     reg_req = '0;
  reg_rsp_t     rsp;
  logic         pix_valid, pix_ready, list_valid, list_ready;
  pix_record_t  pix_entry;
  list_record_t list_entry;
  logic         host_start = 0, host_idle, host_word_valid, host_word_ready = 1, host_word_lost;
  logic [31:0]  host_address = 0, host_word;
  logic [15:0]  host_length = 0;
  logic         sdram_clk, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [12:0]  sdram_a;
  logic [1:0]   sdram_ba;
  wire  [31:0]  sdram_dq;

  mem_top #(.SLOT_COUNT(SLOTS)) dut (
    .clk, .rst, .reg_valid, .reg_req, .rsp_valid, .rsp,
    .pix_clk, .pix_rst, .pix_valid, .pix_ready, .pix_entry,
    .plan_clk, .plan_rst, .list_valid, .list_ready, .list_entry,
    .usb_clk, .usb_rst, .host_start, .host_address, .host_length, .host_idle,
    .host_word_valid, .host_word_ready, .host_word, .host_word_lost,
    .sdram_clk, .sdram_a, .sdram_ba, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_dq
  );

  // BOARD
  // The clock, the commands and the write data reach the parts board_ps after
  // the image's clock edge, which stands for the whole loop delay (3 ns unless
  // +board_ps says otherwise). Read data comes back at once, because the parts
  // launch it from the late clock. Every change is carried by a process of
  // its own. An intra-assignment delay would suspend its process under the
  // simulator and lose or mix up changes closer than the delay, which is half
  // a clock period here.
  int board_ps = 3000;

  initial begin
    if (!$value$plusargs("board_ps=%d", board_ps)) board_ps = 3000;
    if (board_ps < 1) board_ps = 1;
  end

  logic        part_clk = 1'b0, part_ras_n = 1'b1, part_cas_n = 1'b1, part_we_n = 1'b1;
  logic [12:0] part_a = '0;
  logic [1:0]  part_ba = '0;
  logic [31:0] part_dq = '0;

  task automatic board_clock(input logic value);
    fork
      begin
        #(board_ps) part_clk = value;
      end
    join_none
  endtask

  task automatic board_command(input logic [17:0] value);
    fork
      begin
        #(board_ps) {part_ras_n, part_cas_n, part_we_n, part_ba, part_a} = value;
      end
    join_none
  endtask

  task automatic board_data(input logic [31:0] value);
    fork
      begin
        #(board_ps) part_dq = value;
      end
    join_none
  endtask

  always @(sdram_clk) board_clock(sdram_clk);
  always @(sdram_ras_n or sdram_cas_n or sdram_we_n or sdram_ba or sdram_a)
    board_command({sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a});
  always @(sdram_dq) board_data(sdram_dq);

  sdram_check u_sdram (
    .sdram_clk(part_clk), .sdram_a(part_a), .sdram_ba(part_ba),
    .sdram_ras_n(part_ras_n), .sdram_cas_n(part_cas_n), .sdram_we_n(part_we_n), .sdram_dq,
    .write_dq(part_dq)
  );

  int errors = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 30) $display("tb: ERROR at %0t ps: %s", $time, what);
  endtask

  // STREAM DRIVERS
  pix_record_t  pix_queue [$];
  list_record_t list_queue [$];

  // Inputs change and outputs are sampled on the falling edge, where the
  // ready flags already hold the value of the next rising edge.
  logic pix_fire = 0, list_fire = 0;

  initial begin
    pix_valid  = 0;
    pix_entry  = '0;
    list_valid = 0;
    list_entry = '0;
  end

  always @(negedge pix_clk) begin
    if (pix_fire && pix_queue.size() != 0) void'(pix_queue.pop_front());
    pix_valid = pix_queue.size() != 0 && !pix_rst;
    pix_entry = pix_queue.size() != 0 ? pix_queue[0] : '0;
    pix_fire  = pix_valid && pix_ready;
  end

  always @(negedge plan_clk) begin
    if (list_fire && list_queue.size() != 0) void'(list_queue.pop_front());
    list_valid = list_queue.size() != 0 && !plan_rst;
    list_entry = list_queue.size() != 0 ? list_queue[0] : '0;
    list_fire  = list_valid && list_ready;
  end

  // EXPECTED CONTENTS
  logic [31:0] expected [int];

  function automatic pix_record_t pix_rec(pix_record_kind_e kind, logic [71:0] data);
    pix_record_t entry;
    entry.kind = kind;
    entry.data = data;
    return entry;
  endfunction

  function automatic list_record_t list_rec(list_record_kind_e kind, logic [31:0] word);
    list_record_t entry;
    entry.kind = kind;
    entry.word = word;
    return entry;
  endfunction

  // Queues one frame's pix entries up to its crops, and returns the entries
  // that close it so the caller can interleave them with the next frame.
  task automatic frame_pix(int frame, int slot, int rows, bit tables_open, int status,
                           output pix_record_t tail [$]);
    int base = slot * SLOT_WORDS;
    foreach (expected[address])
      if (address >= base && address < base + SLOT_WORDS) expected.delete(address);
    pix_queue.push_back(pix_rec(PR_FRAME_START, 72'({tables_open, 16'(frame)})));
    for (int r = 0; r < rows; r++)
      for (int line = 0; line < 6; line++) begin
        logic [7199:0] bits;
        pix_queue.push_back(pix_rec(PR_CROP_LINE, 72'({3'(line), 1'b0, 7'(r)})));
        for (int c = 0; c < 100; c++) begin
          logic [71:0] crop = {$urandom, $urandom, $urandom};
          bits[72*c +: 72] = crop;
          pix_queue.push_back(pix_rec(PR_CROP, crop));
        end
        for (int w = 0; w < 225; w++)
          expected[base + 'h4000 + (r * 6 + line) * 225 + w] = bits[32*w +: 32];
      end

    tail = {};
    for (int r = 0; r < rows; r++)
      for (int w = 0; w < 4; w++) begin
        logic [31:0] value = $urandom;
        tail.push_back(pix_rec(PR_WORD, {4'd0, 16'(frame), 20'('h400 + 16 * r + 4 * w), value}));
        if (!tables_open) expected[base + 'h100 + 4 * r + w] = value;
      end
    foreach (tail[i]) if (tables_open) tail[i].data[31:0] = 0;
    for (int w = 1; w < 7; w += 2) begin
      logic [31:0] value = $urandom;
      tail.push_back(pix_rec(PR_WORD, {4'd0, 16'(frame), 20'('h20 + 4 * w), value}));
      expected[base + 8 + w] = value;
    end
    tail.push_back(pix_rec(PR_WORD, {4'd0, 16'(frame), 20'('h38), 32'(rows * 12)}));
    expected[base + 14] = rows * 12;
    tail.push_back(pix_rec(PR_FRAME_END, 72'({16'(frame), 1'b0, 7'(rows), 3'd0, 1'b1, 4'(status)})));
    if (tables_open) begin
      for (int w = 0; w < 400; w++) expected[base + 'h100 + w] = 0;
      for (int w = 0; w < 256; w++) expected[base + 'h300 + w] = 0;
    end
  endtask

  task automatic frame_list(int frame, int slot, int moves, int status, int rows);
    int base = slot * SLOT_WORDS;
    logic [31:0] target = {2'd0, 6'(60 - frame), 2'd0, 6'd60, 1'b0, 7'(20 + frame), 1'b0, 7'd20};
    logic [31:0] word;
    list_queue.push_back(list_rec(LR_TARGET, target));
    word = {2'b01, 4'(status), 10'd0, 16'(frame)};
    list_queue.push_back(list_rec(LR_WORD, word));
    expected[base + 'h400] = word;
    for (int m = 0; m < moves; m++) begin
      word = {2'b10, 23'($urandom), 7'd0};
      list_queue.push_back(list_rec(LR_WORD, word));
      expected[base + 'h401 + m] = word;
    end
    word = {3'b110, 13'(moves), 4'(status), 12'(7 * frame)};
    list_queue.push_back(list_rec(LR_WORD, word));
    expected[base + 'h401 + moves] = word;
    word = {3'b111, 13'd0, 16'($urandom)};
    list_queue.push_back(list_rec(LR_LAST, word));
    expected[base + 'h402 + moves] = word;
    expected[base + 8]  = {16'(frame), 1'b0, 7'(rows), 3'd0, 1'b1, 4'(status)};
    expected[base + 10] = {4'd0, 12'(7 * frame), 3'd0, 13'(moves)};
    expected[base + 12] = target;
    expected[base + 15] = 0;
  endtask

  task automatic expect_header(int frame, int slot, int seq, logic [31:0] mark);
    int base = slot * SLOT_WORDS;
    expected[base]     = mark;
    expected[base + 1] = {9'd0, 7'(slot), 16'(frame)};
    expected[base + 2] = seq;
    for (int w = 3; w < 8; w++) expected[base + w] = 0;
  endtask

  task automatic check_memory(string what);
    int bad = 0;
    foreach (expected[address])
      if (u_sdram.peek(address) !== expected[address]) begin
        bad++;
        if (bad <= 5)
          fail($sformatf("%s: word %h is %h, expected %h", what, address, u_sdram.peek(address),
                         expected[address]));
      end
    $display("tb: %s: %0d words compared, %0d wrong", what, expected.size(), bad);
  endtask

  // REGISTER ACCESS
  // Every access is answered two mem cycles after the request, reads and
  // writes alike.
  task automatic reg_access(bit write, int address, logic [31:0] value, output logic [31:0] data,
                            output logic error);
    int waited = 0;
    @(negedge clk);
    reg_valid = 1;
    reg_req   = '{write: write, addr: 24'(address), wdata: value};
    @(negedge clk);
    reg_valid = 0;
    while (!rsp_valid && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (waited != 1) fail($sformatf("register %h answered %0d cycles late", address, waited - 1));
    data  = rsp.rdata;
    error = rsp.error;
  endtask

  task automatic reg_read(int address, output logic [31:0] data, output logic error);
    reg_access(1'b0, address, 32'd0, data, error);
  endtask

  task automatic reg_write(int address, logic [31:0] value, output logic error);
    logic [31:0] data;
    reg_access(1'b1, address, value, data, error);
  endtask

  // HOST READS
  logic [31:0] host_data [$];
  logic        host_lost [$];

  always @(negedge usb_clk)
    if (host_word_valid && host_word_ready && !usb_rst) begin
      host_data.push_back(host_word);
      host_lost.push_back(host_word_lost);
    end

  task automatic host_read(int byte_address, int length);
    host_data = {};
    host_lost = {};
    @(negedge usb_clk);
    while (!host_idle) @(negedge usb_clk);
    host_start   = 1;
    host_address = byte_address;
    host_length  = 16'(length);
    @(negedge usb_clk);
    host_start = 0;
    while (host_data.size() < length) @(negedge usb_clk);
  endtask

  task automatic check_host(string what, int byte_address, int length, bit allow_lost);
    int bad = 0, lost = 0;
    for (int i = 0; i < length; i++)
      if (host_lost[i]) begin
        lost++;
        if (host_data[i] != 0) bad++;
        if (!allow_lost) bad++;
      end else if (lost != 0) begin
        bad++;
      end else if (host_data[i] !== u_sdram.peek(byte_address / 4 + i)) begin
        bad++;
        if (bad <= 3)
          fail($sformatf("%s: word %0d is %h, memory %h", what, i, host_data[i],
                         u_sdram.peek(byte_address / 4 + i)));
      end
    if (bad != 0) fail($sformatf("%s: %0d bad words", what, bad));
    $display("tb: %s: %0d words, %0d lost, %0d bad", what, length, lost, bad);
  endtask

  task automatic wait_closed(int count);
    logic [31:0] data;
    logic        error;
    int          waited = 0;
    do begin
      repeat (200) @(posedge clk);
      reg_read(32'h500002, data, error);
      waited++;
    end while (data < count && waited < 2000);
    if (data < count) fail($sformatf("only %0d records closed, expected %0d", data, count));
  endtask

  // TRACE
  // +trace prints the header and summary writes as they enter the record queue.
  bit trace = 0;
  initial trace = $test$plusargs("trace");

  always @(posedge clk)
    if (trace && dut.u_core.u_writer.rq_push && dut.u_core.u_writer.u_record_queue.wr_data[32 +: 24] % SLOT_WORDS < 16)
      $display("trace: %0t record word %h = %h", $time, dut.u_core.u_writer.u_record_queue.wr_data[32 +: 24],
               dut.u_core.u_writer.u_record_queue.wr_data[31:0]);

  always @(posedge pix_clk)
    if (trace && pix_valid && pix_ready && pix_entry.kind != PR_CROP)
      $display("trace: %0t pix port %s %h", $time, pix_entry.kind.name(), pix_entry.data);

  always @(posedge clk)
    if (trace && dut.u_core.u_writer.pix_take && dut.u_core.u_writer.pix_kind != PR_CROP)
      $display("trace: %0t pix %s %h", $time, dut.u_core.u_writer.pix_kind.name(), dut.u_core.u_writer.pix_entry.data);

  always @(posedge clk)
    if (trace && dut.u_core.u_calibration.state == dut.u_core.u_calibration.S_JUDGE)
      $display("trace: %0t sweep edge %0d tap %0d pass %b, pads edge %b", $time, dut.u_core.u_calibration.sweep_fall,
               dut.u_core.u_calibration.sweep_tap, dut.u_core.u_calibration.setting_ok, dut.u_pads.fall_q);

  // WRITER COPIES
  // The writer keeps the active flag of the current list in a register of its
  // own, which must equal the record table's entry except in the cycle after
  // a list starts or ends, when the table is written.
  always @(posedge clk)
    if (!rst && !dut.u_core.u_writer.list_started && !dut.u_core.u_writer.list_ended
        && !dut.u_core.u_writer.list_cut
        && dut.u_core.u_writer.list_active
           !== dut.u_core.u_writer.rec_list_active[dut.u_core.u_writer.list_current])
      fail("list_active differs from the record table");

  // The packer's idle flag is a cycle late. It may claim idle only when the
  // packer is idle, whenever an entry waits on it.
  always @(posedge clk)
    if (!rst && dut.u_core.u_writer.head_valid && dut.u_core.u_writer.packer_idle
        && !(dut.u_core.u_writer.pack_idle && !dut.u_core.u_writer.crop_full))
      fail("the late packer idle flag hid a busy packer");

  // An open is decided a cycle ahead and must meet its frame start in P_OPEN,
  // with no flush. The record table takes the open entry alone as its enable.
  localparam int WRITER_OPEN = 2;          // P_OPEN in the writer's pix states

  always @(posedge clk)
    if (!rst && dut.u_core.u_writer.open_now
        && !(dut.u_core.u_writer.pix_state == WRITER_OPEN && !dut.u_core.u_writer.open_flushing
             && dut.u_core.u_writer.head_valid
             && dut.u_core.u_writer.pix_kind == PR_FRAME_START && !dut.u_core.u_writer.rec_valid[dut.u_core.u_writer.free_entry]))
      fail("an open met no frame start or a used entry");

  // The record table's deferred writes take one-hot copies of their strobes,
  // which must name the entry that the strobe's index gives.
  always @(posedge clk)
    if (!rst && (dut.u_core.u_writer.frame_ended_entry
                   !== (dut.u_core.u_writer.frame_ended ? 2'b01 << dut.u_core.u_writer.match_q : 2'b00)
                 || dut.u_core.u_writer.list_started_entry
                   !== (dut.u_core.u_writer.list_started ? 2'b01 << dut.u_core.u_writer.list_current : 2'b00)
                 || dut.u_core.u_writer.list_ended_entry
                   !== (dut.u_core.u_writer.list_ended ? 2'b01 << dut.u_core.u_writer.list_current : 2'b00)))
      fail("a one-hot table strobe names another entry");

  // SCHEDULER COPIES
  // The scheduler keeps the tRCD flag of the current request's bank in a
  // register of its own. The reference keeps the flag of every bank: a bank's
  // timer at most 1 and no activate of the bank in the cycle before. The two
  // must agree whenever a request is held.
  logic [3:0] rcd_ref;

  always @(posedge clk)
    for (int b = 0; b < 4; b++)
      rcd_ref[b] <= rst || (dut.u_core.u_ctrl.rcd_count[b] <= 4'd1
                    && !(dut.u_core.u_ctrl.do_act && dut.u_core.u_ctrl.cur_bank == 2'(b)));

  always @(posedge clk)
    if (!rst && dut.u_core.u_ctrl.cur_valid
        && dut.u_core.u_ctrl.cur_rcd_ok !== rcd_ref[dut.u_core.u_ctrl.cur_bank])
      fail("cur_rcd_ok differs from the bank's tRCD flag");

  // HOST ENGINE COUNTS
  // The engine keeps flags of its burst and command counts beside them.
  always @(negedge clk)
    if (!dut.u_core.host_rst) begin
      if (dut.u_core.u_host.last_word !== (dut.u_core.u_host.burst_left == 7'd1)
          || dut.u_core.u_host.next_last !== (dut.u_core.u_host.burst_left == 7'd2))
        fail($sformatf("host burst flags %b%b with %0d words left", dut.u_core.u_host.last_word,
                       dut.u_core.u_host.next_last, dut.u_core.u_host.burst_left));
      if (dut.u_core.u_host.requests_left !== (dut.u_core.u_host.to_request != 0)
          || dut.u_core.u_host.beyond_burst !== (dut.u_core.u_host.to_request > 16'(HOST_BURST_MAX)))
        fail($sformatf("host command flags %b%b with %0d words to request", dut.u_core.u_host.requests_left,
                       dut.u_core.u_host.beyond_burst, dut.u_core.u_host.to_request));
    end

  // FIFO FLUSH
  // Each FIFO shows an entry exactly when its output buffer holds one and its
  // read side is not flushed, and the consumer never takes during a flush.
  task automatic check_fifo_valid(string name, logic valid, logic [2:0] buffered, logic flush, logic ready);
    if (valid !== (buffered != 0 && !flush))
      fail($sformatf("%s FIFO valid %b with %0d buffered and flush %b", name, valid, buffered, flush));
    if (flush && valid && ready) fail($sformatf("%s FIFO taken during a flush", name));
  endtask

  always @(negedge clk)
    if (!dut.u_core.pix_fifo_rst)
      check_fifo_valid("staging", dut.u_core.u_pix_fifo.rd_valid, dut.u_core.u_pix_fifo.buffered,
                       dut.u_core.u_pix_fifo.rd_peer_reset, dut.u_core.u_pix_fifo.rd_ready);

  always @(negedge clk)
    if (!dut.u_core.list_fifo_rst)
      check_fifo_valid("list", dut.u_core.u_list_fifo.rd_valid, dut.u_core.u_list_fifo.buffered,
                       dut.u_core.u_list_fifo.rd_peer_reset, dut.u_core.u_list_fifo.rd_ready);

  always @(negedge usb_clk)
    if (!usb_rst)
      check_fifo_valid("host return", dut.u_core.u_host.u_fifo.rd_valid, dut.u_core.u_host.u_fifo.buffered,
                       dut.u_core.u_host.u_fifo.rd_peer_reset, dut.u_core.u_host.u_fifo.rd_ready);

  // The writer registers the closing word a cycle before its grant, which
  // must then equal the word chosen in the granting cycle.
  always @(posedge clk)
    if (!rst && dut.u_core.u_writer.close_grant
        && dut.u_core.u_writer.close_pre !== {dut.u_core.u_writer.close_addr, dut.u_core.u_writer.close_data})
      fail("close_pre differs from the closing word at its grant");

  // Every word that holds an engine credit is on its way to the host request
  // slice, in its stage or ring, or being freed, the valid flag shows a word
  // exactly when the ring holds one, and no word enters a full ring.
  always @(posedge clk)
    if (!dut.u_core.host_rst) begin
      automatic int held = dut.u_core.hs_count;
      automatic int sent = dut.u_core.hreq_valid + dut.u_core.hs_in_valid;
      if (held + dut.u_core.hreq_freed + sent != 5 - dut.u_core.u_host.credits)
        fail($sformatf("host slice holds %0d words, freed %0d, sent %0d, with %0d credits left", held,
                       dut.u_core.hreq_freed, sent, dut.u_core.u_host.credits));
      if (dut.u_core.hs_valid !== (held != 0))
        fail($sformatf("host slice valid %b with %0d words held", dut.u_core.hs_valid, held));
      if (held == 8 && dut.u_core.hs_in_valid)
        fail("host slice ring written while full");
    end

  // RATE RUN
  // One frame of 100 site rows at the sensor's line time, crops pushed at the
  // pix clock at the start of each crop line, while the host reads 16,384-word
  // commands back to back. Efficiency is data cycles over all cycles.
  task automatic rate_run();
    longint start_ps, stop_ps;
    int     reads0, writes0, host_words = 0;
    bit     frame_done = 0;
    logic [31:0] data;
    logic        error;

    start_ps = $time;
    reads0   = u_sdram.reads;
    writes0  = u_sdram.writes;
    fork
      begin
        pix_queue.push_back(pix_rec(PR_FRAME_START, 72'd0));
        for (int r = 0; r < 100; r++)
          for (int line = 0; line < 12; line++) begin
            if (line < 6) begin
              pix_queue.push_back(pix_rec(PR_CROP_LINE, 72'({3'(line), 1'b0, 7'(r)})));
              for (int c = 0; c < 100; c++) pix_queue.push_back(pix_rec(PR_CROP, {$urandom, $urandom, $urandom}));
            end
            #1720000;
          end
        frame_done = 1;
      end
      while (!frame_done) begin
        host_read((host_words * 4) % 'h100000, 16384);
        host_words += 16384;
      end
    join
    stop_ps = $time;
    reg_read(32'h500003, data, error);
    $display("rate: %0d cycles, %0d data cycles, efficiency %.1f%%, host %.1f MB/s, staging peak %0d bytes",
             (stop_ps - start_ps) / 7500, u_sdram.reads - reads0 + u_sdram.writes - writes0,
             100.0 * (u_sdram.reads - reads0 + u_sdram.writes - writes0) / ((stop_ps - start_ps) / 7500.0),
             host_words * 4.0 / ((stop_ps - start_ps) / 1.0e6), data);
  endtask

  // READ CAPTURE CALIBRATION
  // The sequencer's kept setting and the delay lines of the pads model, part
  // 0 at DQ[0] and part 1 at DQ[16].
  localparam int REG_CAPTURE = 32'h500004;
  localparam int REG_CALIBRATION = 32'h500006;

  int tap_ps = 25;
  initial if (!$value$plusargs("delayf_tap_ps=%d", tap_ps)) tap_ps = 25;

  function automatic int model_taps(int part);
    return part == 0 ? dut.u_pads.g_dq[0].u_delay.taps : dut.u_pads.g_dq[16].u_delay.taps;
  endfunction

  // While a host word is in flight the capture setting must stay still and
  // no sweep may own it: no tap step, no load, no change of edge. A word in
  // flight when a setting is written is therefore read at the setting before.
  logic [1:0] fall_before = '0;

  always @(posedge clk) fall_before <= dut.u_pads.fall_q;

  always @(posedge clk)
    if (!dut.u_core.host_rst && dut.u_core.u_host.in_flight != 0)
      if (dut.u_core.u_calibration.owns_port || dut.u_core.u_calibration.move != 0
          || dut.u_pads.move_q != 0 || !(&dut.u_pads.loadn_q) || dut.u_pads.fall_q != fall_before)
        fail("a host read is in flight at a capture setting that is not final");

  // Window of one edge as the part and pad models give it, in taps: the word
  // is on the pins from 31.65 to 36.45 ns after the READ leaves the pin-side
  // stage, plus the loop delay, and the edges sample at 37.5 and 41.25 ns.
  function automatic int model_window(bit fall, output int first, output int last);
    int count = 0;
    real low = fall ? 4800.0 : 1050.0, high = fall ? 9600.0 : 5850.0;
    first = -1;
    last = -1;
    for (int t = 0; t < 128; t++)
      if (board_ps + t * tap_ps > low && board_ps + t * tap_ps <= high) begin
        if (first < 0) first = t;
        last = t;
        count++;
      end
    return count;
  endfunction

  // A part passes when its window lies within two taps of the model's on the
  // wider edge (either edge when the two are within two taps), and its tap is
  // the centre of its window.
  task automatic check_capture(string what, bit host_set);
    logic [31:0] value;
    logic        error;
    int first [2], last [2], width [2], found_first, found_last, found_edge, tap;
    width[0] = model_window(1'b0, first[0], last[0]);
    width[1] = model_window(1'b1, first[1], last[1]);
    for (int part = 0; part < 2; part++) begin
      reg_read(REG_CAPTURE + part, value, error);
      tap = value[6:0];
      found_first = value[22:16];
      found_last = value[30:24];
      found_edge = value[31];
      $display("tb: %s: part %0d CAPTURE %h, tap %0d edge %0d, window %0d to %0d on edge %0d (model %0d to %0d and %0d to %0d)",
               what, part, value, tap, value[8], found_first, found_last, found_edge, first[0], last[0],
               first[1], last[1]);
      if (error || !value[9] || value[10] != host_set)
        fail($sformatf("%s: part %0d CAPTURE %h", what, part, value));
      if (!host_set) begin
        if (value[8] != found_edge || tap != (found_first + found_last) / 2)
          fail($sformatf("%s: part %0d tap %0d is not the centre of %0d to %0d", what, part, tap, found_first,
                         found_last));
        if (width[found_edge] == 0 || found_first < first[found_edge] - 2 || found_first > first[found_edge] + 2
            || found_last < last[found_edge] - 2 || found_last > last[found_edge] + 2)
          fail($sformatf("%s: part %0d window %0d to %0d on edge %0d", what, part, found_first, found_last,
                         found_edge));
        if (width[!found_edge] > width[found_edge] + 2)
          fail($sformatf("%s: part %0d took edge %0d, %0d taps against %0d", what, part, found_edge,
                         width[found_edge], width[!found_edge]));
      end
      if (model_taps(part) != tap)
        fail($sformatf("%s: part %0d delay line at tap %0d, setting %0d", what, part, model_taps(part), tap));
      if (dut.u_pads.fall_q[part] != value[8]) fail($sformatf("%s: part %0d captures on the wrong edge", what, part));
    end
  endtask

  task automatic check_calibration(string what, logic [4:0] flags, int skipped);
    logic [31:0] value;
    logic        error;
    reg_read(REG_CALIBRATION, value, error);
    $display("tb: %s: CALIBRATION %h", what, value);
    if (error || value[4:0] != flags || value[31:16] != skipped)
      fail($sformatf("%s: CALIBRATION %h, expected flags %b and %0d frames skipped", what, value, flags, skipped));
  endtask

  // Waits for the power-up calibration and, when it passed, the header scan.
  task automatic wait_calibrated();
    while (!dut.u_core.u_calibration.cal_passed && !dut.u_core.u_calibration.cal_failed) @(posedge clk);
    if (dut.u_core.u_calibration.cal_passed) wait (dut.u_core.u_writer.scan_done);
    $display("tb: calibration ended at %0.1f us after %0d calibration reads", $time / 1.0e6,
             u_sdram.calibration_reads);
  endtask

  // One frame of one site row with its list, recorded and compared word for
  // word in the memory and through a host read of the record.
  task automatic record_frame(int frame, int slot, int seq, int moves);
    pix_record_t tail [$];
    logic [31:0] value;
    logic        error;
    reg_read(32'h500002, value, error);
    frame_pix(frame, slot, 1, 0, ST_OK, tail);
    foreach (tail[i]) pix_queue.push_back(tail[i]);
    frame_list(frame, slot, moves, ST_OK, 1);
    expect_header(frame, slot, seq, MARK_CLOSED);
    wait_closed(value + 1);
    check_memory($sformatf("record of frame %0d", frame));
    host_read(slot * SLOT_WORDS * 4, 'h4000 + 1350);
    check_host($sformatf("host read of frame %0d", frame), slot * SLOT_WORDS * 4, 'h4000 + 1350, 0);
  endtask

  task automatic run_calibration_case(string name);
    logic [31:0] value, setting_before [2];
    logic        error;
    bit          sense_reversed = $test$plusargs("delayf_reverse");
    int          reads, ring;
    pix_record_t tail [$];

    // the reset falls in the power-up sweep, where writes are refused
    if (name == "reset_sweep") begin
      while (u_sdram.calibration_reads < 600) @(posedge clk);
      reg_read(REG_CALIBRATION, value, error);
      if (!value[0]) fail($sformatf("CALIBRATION %h in the sweep", value));
      reg_write(REG_CAPTURE, 32'd20, error);
      if (!error) fail("a CAPTURE write was taken in the sweep");
      reg_write(REG_CALIBRATION, 32'd1, error);
      if (!error) fail("a request was taken in the sweep");
      rst = 1;
      u_sdram.mark_ps = $time;
      $display("tb: mem reset in the sweep after %0d calibration reads", u_sdram.calibration_reads);
      repeat (30) @(posedge clk);
      rst = 0;
    end

    wait_calibrated();
    case (name)
      // any loop delay: the sweep finds the wider window, frames are recorded
      // and read back, also while the host reads and frames stream together
      "loop", "reverse": begin
        check_calibration("after power-up", {1'b1, sense_reversed, 3'b010}, 0);
        check_capture("after power-up", 0);
        record_frame(0, 3, 43, 40);
        frame_pix(1, 0, 2, 0, ST_OK, tail);
        foreach (tail[i]) pix_queue.push_back(tail[i]);
        host_read(3 * SLOT_WORDS * 4, 'h4000 + 1350);
        check_host("read while a frame streams", 3 * SLOT_WORDS * 4, 'h4000 + 1350, 0);
        frame_list(1, 0, 30, ST_OK, 2);
        expect_header(1, 0, 44, MARK_CLOSED);
        wait_closed(2);
        check_memory("records 0 and 1");
      end

      // no setting passes: nothing is recorded until the host sets both parts
      "fail": begin
        check_calibration("after a failed sweep", {1'b1, sense_reversed, 3'b100}, 0);
        reg_read(REG_CAPTURE, value, error);
        if (value[9]) fail($sformatf("CAPTURE %h passes after a failed sweep", value));
        frame_pix(0, 3, 1, 0, ST_OK, tail);
        foreach (tail[i]) pix_queue.push_back(tail[i]);
        frame_list(0, 3, 5, ST_OK, 1);
        wait (pix_queue.size() == 0 && list_queue.size() == 0);
        repeat (5000) @(posedge clk);
        if (u_sdram.ring_writes != 0 || u_sdram.ring_reads != 0 || dut.u_core.u_writer.scan_done)
          fail($sformatf("%0d ring writes and %0d ring reads after a failed sweep", u_sdram.ring_writes,
                         u_sdram.ring_reads));
        check_calibration("frame during a failed calibration", {1'b1, sense_reversed, 3'b100}, 1);
        reg_write(REG_CAPTURE, 32'h0000_0028, error);
        if (error) fail("CAPTURE write of part 0 refused");
        repeat (200) @(posedge clk);
        if (dut.u_core.u_writer.scan_done) fail("the scan ran with one part set");
        reg_write(REG_CAPTURE + 1, 32'h0000_0028, error);
        if (error) fail("CAPTURE write of part 1 refused");
        wait (dut.u_core.u_writer.scan_done);
        check_capture("host setting", 1);
        check_calibration("after the host setting", {1'b1, sense_reversed, 3'b100}, 1);
        record_frame(1, 3, 43, 12);
      end

      // a mem reset in the sweep runs the whole sweep again before the scan
      "reset_sweep": begin
        check_calibration("after the repeated sweep", {1'b1, sense_reversed, 3'b010}, 0);
        check_capture("after the repeated sweep", 0);
        $display("tb: %0d calibration reads after the reset, the last at %0.2f us, the first ring read at %0.2f us",
                 u_sdram.calibration_reads_after_mark, u_sdram.last_calibration_read_ps / 1.0e6,
                 u_sdram.first_ring_read_after_mark_ps / 1.0e6);
        if (u_sdram.calibration_reads_after_mark < 256 * 8)
          fail($sformatf("only %0d calibration reads after the reset", u_sdram.calibration_reads_after_mark));
        if (u_sdram.first_ring_read_after_mark_ps < u_sdram.last_calibration_read_ps)
          fail("the header scan ran before the repeated sweep ended");
        record_frame(0, 3, 43, 20);
      end

      // a mem reset after a sweep returns to its setting without a new sweep
      "reset_kept": begin
        check_calibration("after power-up", {1'b1, sense_reversed, 3'b010}, 0);
        check_capture("after power-up", 0);
        for (int part = 0; part < 2; part++) reg_read(REG_CAPTURE + part, setting_before[part], error);
        record_frame(0, 3, 43, 20);
        record_frame(1, 0, 44, 20);
        rst = 1;
        u_sdram.mark_ps = $time;
        repeat (30) @(posedge clk);
        rst = 0;
        wait (dut.u_core.u_writer.scan_done);
        if (u_sdram.calibration_reads_after_mark != 0)
          fail($sformatf("%0d calibration reads after a mem reset", u_sdram.calibration_reads_after_mark));
        for (int part = 0; part < 2; part++) begin
          reg_read(REG_CAPTURE + part, value, error);
          if (value != setting_before[part]) fail($sformatf("part %0d CAPTURE %h after a mem reset, %h before", part, value,
                                                    setting_before[part]));
        end
        check_capture("after a mem reset", 0);
        check_calibration("after a mem reset", {1'b1, sense_reversed, 3'b010}, 0);
        record_frame(2, 1, 45, 20);
        host_read(3 * SLOT_WORDS * 4, 'h4000 + 1350);
        check_host("record of frame 0 after the reset", 3 * SLOT_WORDS * 4, 'h4000 + 1350, 0);
        expected.delete();
        expect_header(0, 3, 43, MARK_CLOSED);
        expect_header(1, 0, 44, MARK_CLOSED);
        expect_header(2, 1, 45, MARK_CLOSED);
        check_memory("headers after the reset");
      end

      // a rerun waits for the open record, pauses the host read between
      // bursts, drops the frames that start meanwhile and keeps the ring
      "rerun": begin
        check_calibration("after power-up", {1'b1, sense_reversed, 3'b010}, 0);
        record_frame(0, 3, 43, 20);
        record_frame(1, 0, 44, 20);
        frame_pix(2, 1, 1, 0, ST_OK, tail);
        foreach (tail[i]) pix_queue.push_back(tail[i]);
        expect_header(2, 1, 45, MARK_CLOSED);
        wait (pix_queue.size() == 0);
        repeat (2000) @(posedge clk);
        fork
          host_read(3 * SLOT_WORDS * 4, 16384);
          begin
            while (host_data.size() < 1000) @(posedge usb_clk);
            reads = u_sdram.calibration_reads;
            reg_write(REG_CALIBRATION, 32'd1, error);
            if (error) fail("CALIBRATION request refused");
            reg_read(REG_CALIBRATION, value, error);
            if (!value[0]) fail($sformatf("CALIBRATION %h after the request", value));
            reg_write(REG_CALIBRATION, 32'd1, error);
            if (!error) fail("a second request was taken while one runs");
            reg_write(REG_CAPTURE, 32'd20, error);
            if (!error) fail("a CAPTURE write was taken while a calibration runs");
            repeat (3000) @(posedge clk);
            if (u_sdram.calibration_reads != reads) fail("the sweep started while a record was open");
            frame_list(2, 1, 10, ST_OK, 1);
            while (!dut.u_core.u_calibration.owns_port) @(posedge clk);
            frame_pix(3, 2, 1, 0, ST_OK, tail);
            foreach (tail[i]) pix_queue.push_back(tail[i]);
            frame_list(3, 2, 10, ST_OK, 1);
            for (int address = 2 * SLOT_WORDS; address < 3 * SLOT_WORDS; address++) expected.delete(address);
            while (dut.u_core.u_calibration.running) @(posedge clk);
            reads = u_sdram.calibration_reads - reads;
            $display("tb: the sweep ended with %0d words of the host read in", host_data.size());
            if (host_data.size() >= 16384) fail("the host read ended before the sweep");
          end
        join
        check_host("read across a recalibration", 3 * SLOT_WORDS * 4, 16384, 0);
        if (reads < 256 * 8) fail($sformatf("%0d calibration reads during the host read", reads));
        $display("tb: %0d calibration reads during the host read", reads);
        wait (pix_queue.size() == 0 && list_queue.size() == 0);
        repeat (5000) @(posedge clk);
        check_calibration("after the rerun", {1'b1, sense_reversed, 3'b010}, 1);
        check_capture("after the rerun", 0);
        if (u_sdram.peek(2 * SLOT_WORDS) != MARK_OPEN || u_sdram.peek(2 * SLOT_WORDS + 2) != 42)
          fail("the frame that started in the rerun was recorded");
        check_memory("records around the rerun");
        record_frame(4, 2, 46, 20);
      end

      // host settings taken while the host reads, each walked to before a burst
      "host_write": begin
        check_calibration("after power-up", {1'b1, sense_reversed, 3'b010}, 0);
        record_frame(0, 3, 43, 20);
        for (int part = 0; part < 2; part++) reg_read(REG_CAPTURE + part, setting_before[part], error);
        fork
          host_read(3 * SLOT_WORDS * 4, 16384);
          begin
            while (host_data.size() < 1000) @(posedge usb_clk);
            reg_write(REG_CAPTURE, {23'd0, setting_before[0][8], 1'b0, 7'(setting_before[0][6:0] + 12)}, error);
            if (error) fail("CAPTURE write of part 0 refused");
            while (host_data.size() < 6000) @(posedge usb_clk);
            reg_write(REG_CAPTURE + 1, {23'd0, setting_before[1][8], 1'b0, 7'(setting_before[1][6:0] - 12)}, error);
            if (error) fail("CAPTURE write of part 1 refused");
          end
        join
        check_host("read across two host settings", 3 * SLOT_WORDS * 4, 16384, 0);
        for (int part = 0; part < 2; part++) begin
          reg_read(REG_CAPTURE + part, value, error);
          if (value[6:0] != 7'(setting_before[part][6:0] + (part == 0 ? 12 : -12)) || value[8] != setting_before[part][8]
              || !value[9] || !value[10] || value[31:16] != setting_before[part][31:16])
            fail($sformatf("part %0d CAPTURE %h after the host setting", part, value));
        end
        check_capture("host setting", 1);
        check_calibration("after the host settings", {1'b1, sense_reversed, 3'b010}, 0);
        record_frame(1, 0, 44, 20);
      end

      default: fail({"unknown calibration case ", name});
    endcase
  endtask

  // SEQUENCE
  initial begin
    pix_record_t tail0 [$], tail1 [$], tail2 [$], tail3 [$];
    logic [31:0] data;
    logic        error;
    int          bad_trcd, at;
    string       name;

    if ($value$plusargs("bad_trcd=%d", bad_trcd)) u_sdram.t_rcd = bad_trcd;

    // ring contents before power-up: slot 2 is the newest
    u_sdram.poke(0 * SLOT_WORDS, MARK_CLOSED);
    u_sdram.poke(0 * SLOT_WORDS + 2, 7);
    u_sdram.poke(1 * SLOT_WORDS, MARK_CLOSED);
    u_sdram.poke(1 * SLOT_WORDS + 2, 41);
    u_sdram.poke(2 * SLOT_WORDS, MARK_OPEN);
    u_sdram.poke(2 * SLOT_WORDS + 2, 42);
    u_sdram.poke(3 * SLOT_WORDS, 32'h1234_5678);
    u_sdram.poke(3 * SLOT_WORDS + 2, 99);

    if ($value$plusargs("bad_rows_from=%d", at)) u_sdram.bad_rows_from = at;

    #100000;
    rst = 0; pix_rst = 0; plan_rst = 0; usb_rst = 0;

    if ($value$plusargs("cal=%s", name)) begin
      run_calibration_case(name);
      finish_run();
    end

    wait (dut.u_core.u_writer.scan_done);

    if ($test$plusargs("rate")) begin
      rate_run();
      $finish;
    end

    // register map
    reg_read(32'h500007, data, error);
    if (!error) fail("unmapped mem register answered without error");
    reg_write(32'h500001, 32'd5, error);
    if (!error) fail("a write to RECORD_SEQUENCE answered without error");
    reg_write(32'h500007, 32'd5, error);
    if (!error) fail("a write to an unmapped mem register answered without error");
    reg_write(32'h500006, 32'd0, error);
    if (error) fail("a CALIBRATION write without the request bit was refused");
    check_calibration("after power-up", 5'b10010, 0);
    check_capture("after power-up", 0);
    reg_read(32'h500001, data, error);
    if (error || data != 0) fail("RECORD_SEQUENCE before any record");

    // frames 0 and 1 overlap: frame 0 closes while frame 1 is received
    frame_pix(0, 3, 2, 0, ST_OK, tail0);
    frame_pix(1, 0, 2, 0, ST_OK, tail1);
    at = pix_queue.size() - 12 * 101;
    foreach (tail0[i]) pix_queue.insert(at + i, tail0[i]);
    expect_header(0, 3, 43, MARK_CLOSED);
    expect_header(1, 0, 44, MARK_CLOSED);
    #300000000;
    frame_list(0, 3, 300, ST_OK, 2);
    foreach (tail1[i]) pix_queue.push_back(tail1[i]);
    frame_list(1, 0, 25, ST_OK, 2);
    wait_closed(2);

    // frame 2 starts with the tables open and its list is a status-only list
    frame_pix(2, 1, 1, 1, ST_TABLES_OPEN, tail2);
    foreach (tail2[i]) pix_queue.push_back(tail2[i]);
    frame_list(2, 1, 0, ST_TABLES_OPEN, 1);
    expect_header(2, 1, 45, MARK_CLOSED);

    wait_closed(3);
    check_memory("three records");

    reg_read(32'h500000, data, error);
    if (data != {16'd2, 7'd0, 1'b0, 1'b0, 7'd1}) fail($sformatf("RECORD_SLOT %h", data));
    reg_read(32'h500001, data, error);
    if (data != 45) fail($sformatf("RECORD_SEQUENCE %0d", data));
    reg_read(32'h500003, data, error);
    $display("tb: STAGING_PEAK %0d bytes", data);

    // host reads of a closed record
    host_read(3 * SLOT_WORDS * 4, 16);
    check_host("header and summary", 3 * SLOT_WORDS * 4, 16, 0);
    host_read(3 * SLOT_WORDS * 4 + 'h10000, 2700);
    check_host("crop area", 3 * SLOT_WORDS * 4 + 'h10000, 2700, 0);

    // host read while a frame streams
    frame_pix(3, 2, 2, 0, ST_OK, tail3);
    foreach (tail3[i]) pix_queue.push_back(tail3[i]);
    host_read(0 * SLOT_WORDS * 4 + 'h10000, 2700);
    check_host("crop area during a frame", 0 * SLOT_WORDS * 4 + 'h10000, 2700, 0);
    frame_list(3, 2, 100, ST_OK, 2);
    expect_header(3, 2, 46, MARK_CLOSED);
    wait_closed(4);
    check_memory("four records");

    // mem reset in the middle of a host read
    fork
      host_read(3 * SLOT_WORDS * 4 + 'h10000, 3000);
      begin
        while (host_data.size() < 500) @(posedge usb_clk);
        rst = 1;
        repeat (150) @(posedge clk);
        rst = 0;
      end
    join
    check_host("read across a mem reset", 3 * SLOT_WORDS * 4 + 'h10000, 3000, 1);
    if (host_lost.size() == 0 || !host_lost[2999]) fail("no lost words after the mem reset");

    // a read started while mem is in reset is lost at once
    rst = 1;
    host_read(0, 10);
    check_host("read during a mem reset", 0, 10, 1);

    // a register read in the first mem cycle after the reset, and a host read
    // as soon as the usb side sees the release, while the reset tree still
    // holds the host engine
    @(negedge clk);
    rst       = 0;
    reg_valid = 1;
    reg_req   = '{write: 1'b0, addr: 24'h500000, wdata: 32'd0};
    @(negedge clk);
    reg_valid = 0;
    if (!rsp_valid) @(negedge clk);
    if (!rsp_valid || rsp.error || rsp.rdata != 0) fail("no answer to a read in the first cycle after a mem reset");
    while (dut.u_core.u_host.mem_in_reset) @(negedge usb_clk);
    if (!dut.u_core.host_rst) fail("the host engine left reset before the usb side saw it");
    host_read(2 * SLOT_WORDS * 4, 16);
    check_host("read at the end of a mem reset", 2 * SLOT_WORDS * 4, 16, 0);

    // after the reset the writer resumes after slot 2, sequence 46
    wait (dut.u_core.u_writer.scan_done);
    frame_pix(4, 3, 1, 0, ST_OK, tail0);
    foreach (tail0[i]) pix_queue.push_back(tail0[i]);
    frame_list(4, 3, 10, ST_OK, 1);
    expect_header(4, 3, 47, MARK_CLOSED);
    wait_closed(1);
    check_memory("record after a mem reset");
    host_read(3 * SLOT_WORDS * 4, 16);
    check_host("header after a mem reset", 3 * SLOT_WORDS * 4, 16, 0);

    // usb reset in the middle of a host read, then a read at once
    fork
      host_read(0 * SLOT_WORDS * 4 + 'h10000, 3000);
    join_none
    while (host_data.size() < 700) @(posedge usb_clk);
    usb_rst = 1;
    repeat (20) @(posedge usb_clk);
    disable fork;
    host_start = 0;
    usb_rst = 0;
    host_read(0 * SLOT_WORDS * 4 + 'h10000, 600);
    check_host("read after a usb reset", 0 * SLOT_WORDS * 4 + 'h10000, 600, 0);

    // pix reset in the middle of a frame: the record closes as aborted
    frame_pix(5, 0, 2, 0, ST_OK, tail1);
    wait (pix_queue.size() < 800);
    pix_rst = 1;
    pix_queue = {};
    repeat (50) @(posedge pix_clk);
    pix_rst = 0;
    frame_list(5, 0, 0, ST_ABORTED, 0);
    wait_closed(2);
    data = u_sdram.peek(8);
    if (u_sdram.peek(0) != MARK_CLOSED || u_sdram.peek(1) != {9'd0, 7'd0, 16'd5} || data[3:0] != ST_ABORTED
        || data[5])
      fail($sformatf("record cut by a pix reset: summary %h", data));

    // a third frame start closes the oldest record, whose list never came
    frame_pix(6, 1, 1, 0, ST_OK, tail0);
    foreach (tail0[i]) pix_queue.push_back(tail0[i]);
    frame_pix(7, 2, 1, 0, ST_OK, tail1);
    foreach (tail1[i]) pix_queue.push_back(tail1[i]);
    frame_pix(8, 3, 1, 0, ST_OK, tail2);
    foreach (tail2[i]) pix_queue.push_back(tail2[i]);
    wait (pix_queue.size() == 0);
    repeat (2000) @(posedge clk);
    frame_list(7, 2, 5, ST_OK, 1);
    frame_list(8, 3, 6, ST_OK, 1);
    expect_header(7, 2, 50, MARK_CLOSED);
    expect_header(8, 3, 51, MARK_CLOSED);
    wait_closed(5);
    data = u_sdram.peek(SLOT_WORDS + 8);
    if (u_sdram.peek(SLOT_WORDS) != MARK_CLOSED || data != {16'd6, 1'b0, 7'd1, 3'd0, 1'b1, 4'(ST_ABORTED)}
        || u_sdram.peek(SLOT_WORDS + 10) != 0)
      fail($sformatf("record closed by a third frame start: summary %h", data));
    // slot 0 holds the frame cut by the pix reset and slot 1 the forced close
    for (int address = 0; address < 2 * SLOT_WORDS; address++) expected.delete(address);
    check_memory("records after a forced close");

    // incomplete flag from the frame end
    frame_pix(9, 0, 1, 0, ST_OK, tail0);
    foreach (tail0[i])
      if (tail0[i].kind == PR_FRAME_END) tail0[i].data[5] = 1'b1;
    foreach (tail0[i]) pix_queue.push_back(tail0[i]);
    frame_list(9, 0, 3, ST_OK, 1);
    expect_header(9, 0, 52, MARK_CLOSED);
    expected[8] = expected[8] | 32'h20;
    wait_closed(6);

    // incomplete flag of a forced close
    frame_pix(10, 1, 1, 0, ST_OK, tail1);
    frame_pix(11, 2, 1, 0, ST_OK, tail2);
    foreach (tail2[i]) pix_queue.push_back(tail2[i]);
    frame_pix(12, 3, 1, 0, ST_OK, tail3);
    foreach (tail3[i]) pix_queue.push_back(tail3[i]);
    wait (pix_queue.size() == 0);
    repeat (2000) @(posedge clk);
    frame_list(11, 2, 4, ST_OK, 1);
    frame_list(12, 3, 2, ST_OK, 1);
    expect_header(11, 2, 54, MARK_CLOSED);
    expect_header(12, 3, 55, MARK_CLOSED);
    wait_closed(9);
    for (int address = SLOT_WORDS; address < 2 * SLOT_WORDS; address++) expected.delete(address);
    expect_header(10, 1, 53, MARK_CLOSED);
    expected[SLOT_WORDS + 8]  = {16'd10, 1'b0, 7'd0, 2'd0, 1'b1, 1'b0, 4'(ST_ABORTED)};
    expected[SLOT_WORDS + 10] = 0;
    check_memory("records with the incomplete flag");

    // a read whose bursts leave exactly 128 and then 64 words to request
    host_read(3 * SLOT_WORDS * 4 + 'h10000, 192);
    check_host("read of three full bursts", 3 * SLOT_WORDS * 4 + 'h10000, 192, 0);

    finish_run();
  end

  task automatic finish_run();
    repeat (100) @(posedge clk);
    $display("tb: refresh rule: %0d refreshes, %0d forced between hits, at most %0d owed, %0d errors",
             dut.u_core.u_ctrl.u_check.refreshes, dut.u_core.u_ctrl.u_check.forced,
             dut.u_core.u_ctrl.u_check.owed_max, dut.u_core.u_ctrl.u_check.errors);
    $display("tb: sdram model: %0d writes, %0d reads, %0d activates, %0d refreshes, %0d timing errors",
             u_sdram.writes, u_sdram.reads, u_sdram.activates, u_sdram.refreshes, u_sdram.errors);
    if (errors == 0 && u_sdram.errors == 0 && dut.u_core.u_ctrl.u_check.errors == 0) $display("mem: PASS");
    else $display("mem: FAIL (%0d testbench, %0d sdram, %0d scheduler errors)", errors, u_sdram.errors,
                  dut.u_core.u_ctrl.u_check.errors);
    $finish;
  endtask

  initial begin
    #40_000_000_000;
    $display("mem: FAIL (time-out)");
    $finish;
  end
endmodule
