// Self-checking testbench of fyne_top, driven from one generated case.
`timescale 1ps / 1fs
module tb_top;
  import tb_pkg::*;
  import fyne_pkg::occ_token_t;
  import fyne_pkg::TK_FRAME_START;
  import fyne_pkg::TK_ROW;
  import fyne_pkg::TK_FRAME_END;
  import fyne_pkg::LR_WORD;
  import fyne_pkg::LR_LAST;
  import fyne_pkg::list_record_t;

  // PINS
  logic        osc_clk;
  wire         sensor_clk;
  wire  [15:0] sensor_data;
  wire         move_clk;
  wire  [1:0]  move_data;
  wire         move_stall;
  wire  [12:0] sdram_a;
  wire  [1:0]  sdram_ba;
  wire         sdram_ras_n;
  wire         sdram_cas_n;
  wire         sdram_we_n;
  wire         sdram_clk;
  wire  [31:0] sdram_dq;
  wire         usb_clk;
  wire  [31:0] usb_data;
  wire  [3:0]  usb_be;
  wire         usb_txe_n;
  wire         usb_rxf_n;
  wire         usb_wr_n;
  wire         usb_rd_n;
  wire         usb_oe_n;
  wire         usb_reset_n;
  wire         usb_wakeup_n;

  initial begin
    osc_clk = 1'b0;
    forever #20000 osc_clk = ~osc_clk;   // 25 MHz board oscillator
  end

  fyne_top dut (
    .osc_clk,
    .sensor_clk, .sensor_data,
    .move_clk, .move_data, .move_stall,
    .sdram_a, .sdram_ba, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_clk, .sdram_dq,
    .usb_clk, .usb_data, .usb_be, .usb_txe_n, .usb_rxf_n, .usb_wr_n, .usb_rd_n, .usb_oe_n,
    .usb_reset_n, .usb_wakeup_n
  );

  sensor_head head (.sensor_clk, .sensor_data);

  ft601_host host (
    .usb_clk, .usb_data, .usb_be, .usb_txe_n, .usb_rxf_n, .usb_wr_n, .usb_rd_n, .usb_oe_n,
    .usb_reset_n, .usb_wakeup_n
  );

  move_controller controller (.move_clk, .move_data, .move_stall);

  sdram_model memory (
    .sdram_clk, .sdram_a, .sdram_ba, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_dq
  );

  // RECORD READBACK
  // The host reads every frame's record through the bridge and compares it
  // with the model, and runs the case's directed record sequence.
  record_check records ();

  // BRING-UP CALIBRATION
  // The figures the image finds for the pads and the SDRAM, and the
  // calibration events of the case.
  cal_check calibration ();

  // CASE SETTINGS
  string case_dir;
  string case_name;
  string events_path;
  int    frames;
  int    rows;
  int    x0;
  int    y0;
  int    hist_shift;
  int    target [4];
  real   timeout_us;
  real   frame_us;
  bit    measure_latency;
  real   repair_latency_us;   // 1 ms, lowered only by the self-test

  case_event_t events [$];
  logic [31:0] expected_number [$];   // frame number of each case frame, from its header
  logic [31:0] expected_status [$];
  bit          has_occupancy [$];
  logic [99:0] occupancy [$][$];      // ROWS rows of a frame, all 100 rows of a band
  band_t       band_of [$];
  int          first_row [$];          // rows first_row to first_row + rows_due - 1 are sent
  int          rows_due [$];
  bit          table_row [GRID_ROWS];  // site rows whose classes and thresholds are loaded

  function automatic void read_settings();
    if (!$value$plusargs("case=%s", case_dir)) begin
      fail("setup", "no +case=<folder>");
      $fatal(1, "no case");
    end
    if (!$value$plusargs("name=%s", case_name)) case_name = case_dir;
    if (!$value$plusargs("events=%s", events_path)) events_path = "";
    if (!$value$plusargs("frames=%d", frames)) frames = 0;
    if (!$value$plusargs("rows=%d", rows)) rows = 100;
    if (!$value$plusargs("x0=%d", x0)) x0 = 0;
    if (!$value$plusargs("y0=%d", y0)) y0 = 0;
    if (!$value$plusargs("hist_shift=%d", hist_shift)) hist_shift = 8;
    if (!$value$plusargs("r0=%d", target[0])) target[0] = 20;
    if (!$value$plusargs("c0=%d", target[1])) target[1] = 20;
    if (!$value$plusargs("height=%d", target[2])) target[2] = 60;
    if (!$value$plusargs("width=%d", target[3])) target[3] = 60;
    if (!$value$plusargs("timeout_us=%f", timeout_us)) timeout_us = 5000.0;
    if (!$value$plusargs("frame_us=%f", frame_us)) frame_us = 200.0;
    measure_latency = $test$plusargs("latency");
    if (!$value$plusargs("repair_latency_us=%f", repair_latency_us)) repair_latency_us = 1000.0;
    if (!$value$plusargs("drift_ppm=%f", head.drift_ppm)) head.drift_ppm = 300.0;
    if (!$value$plusargs("bit_ps=%f", head.bit_ps)) head.bit_ps = 1666.6667;
    if (!$value$plusargs("stall_percent=%d", controller.random_stall_percent))
      controller.random_stall_percent = 20;
  endfunction

  // Each line: kind frame line pair us domain action r0 c0 height width thresholds
  // value site_row site_column
  function automatic void read_events();
    int fd;
    string kind, domain, action, thresholds;
    int frame, line, pair, r0, c0, height, width, value, site_row, site_column;
    real us;
    if (events_path == "") return;
    fd = $fopen(events_path, "r");
    if (fd == 0) begin
      fail("setup", {"cannot open ", events_path});
      return;
    end
    while ($fscanf(fd, "%s %d %d %d %f %s %s %d %d %d %d %s %d %d %d\n", kind, frame, line, pair,
                   us, domain, action, r0, c0, height, width, thresholds, value, site_row,
                   site_column) == 15) begin
      case_event_t item;
      item.frame = frame;
      item.line = line;
      item.pair = pair;
      item.us = us;
      item.domain = domain_index(domain);
      item.table_dir = thresholds;
      item.target = '{r0, c0, height, width};
      item.action = action;
      item.value = value;
      item.site = '{site_row, site_column};
      case (kind)
        "crc_error":  item.kind = EV_CRC_ERROR;
        "stop_clock": item.kind = EV_STOP_CLOCK;
        "reset":      item.kind = EV_RESET;
        "stall":      item.kind = EV_STALL;
        "tables":     item.kind = action == "open" ? EV_TABLES_OPEN : EV_TABLES_CLOSE;
        "list_reset": item.kind = EV_LIST_RESET;
        "record_hold": item.kind = EV_RECORD_HOLD;
        "test_mode":  item.kind = EV_TEST_MODE;
        "recalibrate": item.kind = EV_RECALIBRATE;
        "usb_stop":   item.kind = EV_USB_STOP;
        "capture":    item.kind = EV_CAPTURE;
        "grant":      item.kind = EV_GRANT;
        "poll":       item.kind = EV_POLL;
        default:      fail("setup", {"unknown event ", kind});
      endcase
      events.push_back(item);
      if (item.kind == EV_CRC_ERROR) head.crc_events.push_back(item);
      if (item.kind == EV_STOP_CLOCK) head.stop_events.push_back(item);
    end
    $fclose(fd);
    $display("tb: %0d events", events.size());
  endfunction

  // EXPECTED RESULTS
  function automatic void read_expected();
    logic [127:0] values[$];
    for (int f = 0; f < frames; f++) begin
      logic [31:0] words [$];
      logic [99:0] rows_of_frame [$];
      string folder = frame_dir(case_dir, f);

      words.delete();
      rows_of_frame.delete();
      void'(read_hex({folder, "/moves.hex"}, values));
      foreach (values[n]) words.push_back(values[n][31:0]);
      if (words.size() < 3) fail("setup", $sformatf("frame %0d has no expected list", f));
      cut_words.push_back(read_cut(f));
      plan_cut_words.push_back(read_word_count(f, "plan_cut.txt"));
      if (cut_words[f] > 0) controller.expected.push_back(no_list);
      else controller.expected.push_back(words);
      controller.overrun_list.push_back(read_overrun_list(f));
      controller.aborted_list.push_back(read_list(f, "aborted.hex"));
      controller.optional.push_back(file_exists({folder, "/may_drop.txt"}));
      controller.expected_frame.push_back(f);
      expected_number.push_back(words.size() != 0 ? words[0][15:0] : 32'hFFFF_FFFF);
      expected_status.push_back(words.size() != 0 ? words[0][29:26] : 32'hF);

      // A band's list header carries the repair bit and b whatever its status,
      // except an ABORTED list whose start a plan reset took, which has both clear.
      band_of.push_back(read_band(case_dir, f));
      first_row.push_back(band_of[f].band ? band_of[f].row : 0);
      rows_due.push_back(band_of[f].band ? band_of[f].recorded : rows);
      if (words.size() != 0 && (words[0][25] != band_of[f].band
                                || words[0][25] && words[0][22:16] != 7'(band_of[f].row))
          && !(band_of[f].band && words[0][29:26] == 4'd3 && words[0][25:16] == 10'd0))
        fail("setup", $sformatf("frame %0d: header %08x disagrees with band.txt", f, words[0]));

      has_occupancy.push_back(file_exists({folder, "/occ.hex"}));
      if (has_occupancy[f]) begin
        void'(read_hex({folder, "/occ.hex"}, values));
        foreach (values[n]) rows_of_frame.push_back(values[n][99:0]);
        if (rows_of_frame.size() != (band_of[f].band ? GRID_ROWS : rows))
          fail("setup", $sformatf("frame %0d occ.hex has %0d rows, not %0d", f,
                                  rows_of_frame.size(), band_of[f].band ? GRID_ROWS : rows));
      end
      occupancy.push_back(rows_of_frame);
    end

    // Rows of a band with a partial window still look up their tables, so the
    // row after the last one received is loaded too.
    for (int i = 0; i < GRID_ROWS; i++) table_row[i] = i < rows;
    foreach (band_of[f])
      if (band_of[f].band)
        for (int i = band_of[f].row; i <= band_of[f].row + band_of[f].received; i++)
          if (i < GRID_ROWS) table_row[i] = 1'b1;
    head.frames = frames;
    head.case_dir = case_dir;
    read_overrun_windows();
  endfunction

  // TABLE LOADING
  int table_write_errors = 0;

  task automatic write_checked(logic [23:0] address, logic [31:0] data[$]);
    logic [15:0] flags;
    host.write_words(address, data, flags);
    if (flags != 0) begin
      table_write_errors++;
      if (table_write_errors <= 5)
        $display("tb: write of %0d words at %06x flagged %04x", data.size(), address, flags);
    end
  endtask

  task automatic write_register(logic [23:0] address, logic [31:0] value);
    logic [31:0] data[$];
    data.push_back(value);
    write_checked(address, data);
  endtask

  task automatic write_file(string path, logic [23:0] base, int stride, int row_words,
                            int row_count, logic [31:0] mask);
    logic [127:0] values[$];
    if (!read_hex(path, values)) return;
    if (values.size() < row_words * row_count) begin
      fail("tables", $sformatf("%s has %0d values, %0d needed", path, values.size(),
                               row_words * row_count));
      return;
    end
    for (int row = 0; row < row_count; row++) begin
      logic [31:0] data[$];
      for (int n = 0; n < row_words; n++) data.push_back(values[row * row_words + n][31:0] & mask);
      write_checked(base + 24'(row * stride), data);
    end
  endtask

  // Site tables, one write per site row that a frame or band reads
  task automatic write_site_rows(string path, logic [23:0] base, logic [31:0] mask);
    logic [127:0] values[$];
    if (!read_hex(path, values)) return;
    if (values.size() < 100 * GRID_ROWS) begin
      fail("tables", $sformatf("%s has %0d values, %0d needed", path, values.size(),
                               100 * GRID_ROWS));
      return;
    end
    for (int row = 0; row < GRID_ROWS; row++)
      if (table_row[row]) begin
        logic [31:0] data[$];
        for (int n = 0; n < 100; n++) data.push_back(values[row * 100 + n][31:0] & mask);
        write_checked(base + 24'(row * 128), data);
      end
  endtask

  task automatic open_tables(output bit granted);
    logic [31:0] value;
    logic [15:0] flags;
    realtime limit = $realtime + 3.0e9;
    write_register(REG_TABLES, 32'd1);
    granted = 1'b0;
    while (!granted && $realtime < limit) begin
      host.read_word(REG_TABLES, value, flags);
      granted = flags == 0 && value[1];
      if (!granted) #(1.0e6);
    end
    check(granted, "tables_grant", $sformatf("at %0.1f us", $realtime / 1.0e6));
  endtask

  task automatic write_target(int values[4]);
    logic [31:0] data[$];
    foreach (values[n]) data.push_back(values[n]);
    write_checked(REG_TARGET_ROW0, data);
  endtask

  task automatic load_tables();
    bit granted;
    open_tables(granted);
    write_file({case_dir, "/kernel.hex"}, REG_KERNEL, 4096, 4096, 1, 32'h3FFFF);
    write_site_rows({case_dir, "/class.hex"}, REG_CLASS, 32'hF);
    write_site_rows({case_dir, "/threshold.hex"}, REG_THRESHOLD, 32'h7FF_FFFF);
    write_file({case_dir, "/offset.hex"}, REG_OFFSET, 1280, 1280, 1, 32'hFFF);
    write_register(REG_X0, x0);
    write_register(REG_Y0, y0);
    write_register(REG_ROWS, rows);
    write_register(REG_HIST_SHIFT, hist_shift);
    write_target(target);
    write_register(REG_TABLES, 32'd0);
    check(table_write_errors == 0, "tables_load",
          $sformatf("%0d refused writes, done at %0.1f us", table_write_errors,
                    $realtime / 1.0e6));
  endtask

  // BRING-UP
  task automatic wait_for_bridge();
    logic [31:0] value;
    logic [15:0] flags;
    realtime limit = $realtime + 2.0e9;
    bit alive = 1'b0;
    host.response_timeout = 2048;
    while (!alive && $realtime < limit) begin
      host.read_word(REG_ID, value, flags);
      alive = flags == 0 && value == ID_VALUE;
      if (!alive) begin
        host.to_device.delete();
        host.from_device.delete();
        #(2.0e6);
      end
    end
    host.response_timeout = 4096;
    check(alive, "bridge_id", $sformatf("ID %08x at %0.1f us", value, $realtime / 1.0e6));
    if (!alive) finish_case();

    alive = 1'b0;
    while (!alive && $realtime < limit) begin
      host.read_word(REG_DOMAIN_STATUS, value, flags);
      alive = flags == 0 && value[5:0] == 6'd0 && value[10:8] == 3'b111;
      if (!alive) #(2.0e6);
    end
    check(alive, "domains_up", $sformatf("DOMAIN_STATUS %08x", value));
  endtask

  // RESET EVENTS
  // After the reset pulse the host keeps reading a register of that domain,
  // so that one access lands in the first cycles after the reset ends. A read
  // refused with the in-reset flag is expected until then.
  string   reset_plant;       // self-test: reset_hold waits for the bit to show set
  realtime hold_line_start;   // start of the line of the last held reset

  initial if (!$value$plusargs("reset_plant=%s", reset_plant)) reset_plant = "";

  task automatic domain_reset(case_event_t item);
    logic [15:0] flags;

    $display("tb: reset of domain %0d at frame %0d line %0d, %0.1f us", item.domain,
             item.frame, item.line, $realtime / 1.0e6);
    if (item.domain == DOM_USB) begin
      usb_reset(item);
      return;
    end

    host.write_word(REG_SOFT_RESET, 32'(1 << item.domain), flags);
    if (item.us > 0.0 && item.frame < head.frame_end_time.size())
      $display("tb: SOFT_RESET write answered %0.2f us after the last pixel of case frame %0d",
               ($realtime - head.frame_end_time[item.frame]) / 1.0e6, item.frame);
    if (item.action == "hold")
      $display("tb: SOFT_RESET write answered %0.2f us after the start of frame %0d line %0d",
               ($realtime - hold_line_start) / 1.0e6, item.frame, item.line);
    if (item.domain == DOM_MEM) calibration.mem_reset_seen();
    if (item.domain inside {DOM_PIX, DOM_PLAN, DOM_TX}) reset_written(item.domain);
    check(flags == 0, "reset_write", $sformatf("domain %0d flags %04x", item.domain, flags));
    first_access(item.domain);
    if (item.action == "request") request_tables("after the pix reset");

    // A reset between two items must be over before the next line 0.
    if (item.us > 0.0)
      check(head.line_zero_time.size() <= item.frame + 1, "reset_in_gap",
            $sformatf("%s reset %0.1f us after frame %0d line %0d over at %0.1f us, %0d items started",
                      item.domain == DOM_PIX ? "pix" : item.domain == DOM_TX ? "tx" : "plan",
                      item.us, item.frame, item.line,
                      $realtime / 1.0e6, head.line_zero_time.size()));
    if (item.action == "hold") release_head(item);
  endtask

  // HEAD HELD BY A RESET
  // A reset with the action hold keeps the head in TRAIN after its item. The
  // host reads DOMAIN_STATUS once the domain answers again, and the head
  // starts the next item, with that item's gap, once the domain's bit shows
  // clear. The head is released after 50 us in any case, so that the rest of
  // the case still runs.
  task automatic release_head(case_event_t item);
    logic [31:0] value;
    logic [15:0] flags;
    bit over;
    int reads = 0;
    realtime limit = $realtime + 50.0e6;
    do begin
      host.read_word(REG_DOMAIN_STATUS, value, flags);
      reads++;
      over = flags == 0 && value[item.domain] == (reset_plant == "reset_hold");
    end while (!over && $realtime < limit);
    check(over, "reset_hold", $sformatf("DOMAIN_STATUS %08x flags %04x after %0d reads, domain %0d",
                                        value, flags, reads, item.domain));
    if (item.frame < head.frame_end_time.size())
      $display("tb: head released at %0.2f us, %0.2f us after the last pixel of case frame %0d",
               $realtime / 1.0e6, ($realtime - head.frame_end_time[item.frame]) / 1.0e6,
               item.frame);
    else
      $display("tb: head released at %0.2f us, before the last pixel of case frame %0d",
               $realtime / 1.0e6, item.frame);
    head.held_item = -1;
  endtask

  // LISTS A RESET MAY DROP
  // A list that a reset may drop is optional only once a pix, plan or tx
  // reset has been written after its frame started. LISTS restarts at a plan
  // reset, so the time its write was answered is kept for the grant checks.
  realtime plan_reset_answered = 0.0;

  function automatic void reset_written(int domain);
    for (int f = 0; f < head.line_zero_time.size() && f < frames; f++)
      controller.droppable[f] = 1'b1;
    if (domain == DOM_PLAN) plan_reset_answered = $realtime;
  endfunction

  task automatic first_access(int domain);
    logic [31:0] value;
    logic [31:0] data[$];
    logic [15:0] flags;
    int tries = 0;
    int refused = 0;
    realtime limit;
    limit = $realtime + 50.0e6;
    do begin
      tries++;
      if (domain == DOM_MEM) host.read_memory(32'h0, 4, data, flags);
      else host.read_word(domain_probe_register(domain), value, flags);
      if (flags[1] || flags[4]) refused++;

      // A poll of the tables keeps its turn on the bridge during the reset.
      if (polls_pending != 0) #1;
    end while (flags != 0 && (flags & ~16'h0012) == 0 && $realtime < limit);
    check(flags == 0, "reset_first_access",
          $sformatf("domain %0d: %0d accesses, %0d refused in reset, last flags %04x",
                    domain, tries, refused, flags));
  endtask

  // The usb reset also clears the bridge, so the write may be answered in
  // full, in part or not at all. Nothing else may be waiting, and the next
  // ID read must be the first response after the reset.
  task automatic usb_reset(case_event_t item);
    logic [31:0] value;
    logic [15:0] flags;
    host.lock.get(1);
    host.to_device.push_back({8'h01, 8'hE0, 16'd1});
    host.to_device.push_back({8'd0, REG_SOFT_RESET});
    host.to_device.push_back(32'(1 << DOM_USB));
    #(20.0e6);
    if (host.from_device.size() != 0 && host.from_device[0][31:16] == 16'h81E0) begin
      void'(host.from_device.pop_front());
      if (host.from_device.size() != 0) void'(host.from_device.pop_front());
    end
    check(host.from_device.size() == 0, "usb_reset_stale",
          $sformatf("%0d words waiting after the reset", host.from_device.size()));
    host.from_device.delete();
    host.to_device.delete();
    host.lock.put(1);
    host.read_word(REG_ID, value, flags);
    check(flags == 0 && value == ID_VALUE, "reset_first_access",
          $sformatf("usb: ID %08x flags %04x", value, flags));
  endtask

  // TABLE EVENTS
  bit tables_busy = 1'b0;

  task automatic tables_event(case_event_t item);
    bit granted;
    if (item.kind == EV_TABLES_OPEN) begin
      tables_busy = 1'b1;
      open_tables(granted);
      if (item.target[2] > 0) write_target(item.target);
      if (item.table_dir != "-") write_site_rows(item.table_dir, REG_THRESHOLD, 32'h7FF_FFFF);
      tables_busy = 1'b0;
      $display("tb: tables written at %0.1f us", $realtime / 1.0e6);
    end else begin
      wait (!tables_busy);
      write_register(REG_TABLES, 32'd0);
      $display("tb: tables closed at %0.1f us", $realtime / 1.0e6);
    end
  endtask

  task automatic stall_event(case_event_t item);
    $display("tb: stall for %0.1f us at frame %0d line %0d", item.us, item.frame, item.line);
    controller.event_stall = 1'b1;
    #(item.us * 1.0e6);
    controller.event_stall = 1'b0;
  endtask

  // TABLE GRANTS
  // The event's frame is the last that started closed, so LISTS, read after
  // the grant, must already count its list. LISTS restarts at a plan reset,
  // so the frame's list is placed at the end of the case among the lists
  // whose header came after that reset's write was answered. A grant is late
  // once grant_slack_us have passed after the frame's list header came on
  // the link, or 1 ms after its last pixel when none comes. The slack covers
  // a poll that waits behind a record read of 1,024 words.
  localparam real LIST_DEADLINE_US = 1000.0;

  typedef struct {
    int          frame;
    bit          granted;
    realtime     requested;
    realtime     seen;
    realtime     closed;
    realtime     barrier;
    logic [31:0] lists;
    logic [31:0] last_list;
  } grant_t;

  grant_t grants [$];
  int     grants_pending = 0;
  real    grant_slack_us;      // 50 us, changed only to test the check
  bit     grant_plant_early;   // self-test: the first TABLES answer is taken as the grant

  initial begin
    if (!$value$plusargs("grant_slack_us=%f", grant_slack_us)) grant_slack_us = 50.0;
    grant_plant_early = $test$plusargs("grant_plant_early");
  end

  // The header of case frame f's list, or -1 before it has come: the first
  // header with the frame's number after its line 0 and after the lists of
  // earlier case frames. Only a whole list is matched to its case frame, and
  // that comes a list's length later.
  function automatic int list_header(int f);
    int first = 0;
    if (controller.header_index_of.exists(f)) return controller.header_index_of[f];
    if (f >= head.line_zero_time.size()) return -1;
    foreach (controller.header_index_of[g])
      if (g < f && controller.header_index_of[g] >= first) first = controller.header_index_of[g] + 1;
    for (int n = first; n < controller.list_time.size(); n++)
      if (controller.list_time[n] > head.line_zero_time[f]
          && controller.list_frame[n][15:0] == expected_number[f][15:0])
        return n;
    return -1;
  endfunction

  function automatic string grant_overdue(int f);
    int header = list_header(f);
    if (header >= 0 && $realtime > controller.list_time[header] + grant_slack_us * 1.0e6)
      return $sformatf("%0.1f us after its list header at %0.1f us", grant_slack_us,
                       controller.list_time[header] / 1.0e6);
    if (f < head.frame_end_time.size()
        && $realtime > head.frame_end_time[f] + (LIST_DEADLINE_US + grant_slack_us) * 1.0e6)
      return $sformatf("%0.1f us after its last pixel at %0.1f us",
                       LIST_DEADLINE_US + grant_slack_us, head.frame_end_time[f] / 1.0e6);
    return "";
  endfunction

  task automatic grant_event(case_event_t item);
    grant_t      grant;
    logic [31:0] value;
    logic [31:0] data[$];
    logic [15:0] flags;
    logic [15:0] flags_all;
    logic [23:0] site_address = REG_THRESHOLD + 24'(128 * item.site[0] + item.site[1]);
    string       overdue = "";
    int          polls = 0;
    realtime     answered = 0.0;
    realtime     interval_max = 0.0;

    grants_pending++;
    grant.frame = item.frame;
    grant.granted = 1'b0;
    grant.lists = '0;
    grant.last_list = '0;
    host.write_word(REG_TABLES, 32'd1, flags_all);
    grant.requested = $realtime;

    // poll
    while (!grant.granted && overdue == "") begin
      host.read_word(REG_TABLES, value, flags);
      polls++;
      if (answered > 0.0 && $realtime - answered > interval_max) interval_max = $realtime - answered;
      answered = $realtime;
      grant.granted = flags == 0 && (value[1] || grant_plant_early);
      if (!grant.granted) begin
        overdue = grant_overdue(item.frame);
        if (overdue == "") #(item.us * 1.0e6);
      end
    end
    grant.seen = $realtime;
    grant.barrier = plan_reset_answered;
    check(grant.granted, "grant_bound",
          $sformatf("case frame %0d: TABLES %08x at %0.1f us, %0.1f us after the request, %0d polls at most %0.1f us apart%s",
                    item.frame, value, $realtime / 1.0e6, ($realtime - grant.requested) / 1.0e6,
                    polls, interval_max / 1.0e6, grant.granted ? "" : {", no grant ", overdue}));

    // threshold, lists and close
    if (grant.granted) begin
      host.write_word(site_address, 32'(item.value) & 32'h7FF_FFFF, flags);
      flags_all |= flags;
      host.read_words(REG_LISTS, 2, data, flags);
      flags_all |= flags;
      if (data.size() == 2) begin
        grant.lists = data[0];
        grant.last_list = data[1];
      end
    end
    host.write_word(REG_TABLES, 32'd0, flags);
    flags_all |= flags;
    grant.closed = $realtime;
    check(flags_all == 0, "grant_access",
          $sformatf("case frame %0d: request, THRESHOLD %06x, LISTS and close answered with flags %04x",
                    item.frame, site_address, flags_all));
    $display("tb: tables of case frame %0d requested at %0.1f us, closed at %0.1f us", item.frame,
             grant.requested / 1.0e6, grant.closed / 1.0e6);
    grants.push_back(grant);
    grants_pending--;
  endtask

  function automatic void check_grants();
    foreach (grants[g]) begin
      int f = grants[g].frame;
      int position = 0;
      int index;

      // the next frame must start closed, as the model has it
      if (f + 1 < head.line_zero_time.size())
        check(grants[g].closed < head.line_zero_time[f + 1], "grant_close",
              $sformatf("case frame %0d: tables closed at %0.1f us, next line 0 at %0.1f us", f,
                        grants[g].closed / 1.0e6, head.line_zero_time[f + 1] / 1.0e6));
      if (!grants[g].granted) continue;
      if (!controller.header_index_of.exists(f)) begin
        fail("grant_early", $sformatf("case frame %0d: granted at %0.1f us, but its list never came",
                                      f, grants[g].seen / 1.0e6));
        continue;
      end
      index = controller.header_index_of[f];
      for (int n = 0; n <= index; n++) position += controller.list_time[n] > grants[g].barrier;
      check(grants[g].lists >= 32'(position), "grant_early",
            $sformatf("case frame %0d: granted at %0.1f us, then LISTS %0d, LAST_LIST frame %0d status %0d. Its list is list %0d since %0.1f us, header at %0.1f us",
                      f, grants[g].seen / 1.0e6, grants[g].lists, grants[g].last_list[15:0],
                      grants[g].last_list[19:16], position, grants[g].barrier / 1.0e6,
                      controller.list_time[index] / 1.0e6));
    end
    if (grants_pending != 0) fail("grant_bound", $sformatf("%0d grant polls unfinished", grants_pending));
  endfunction

  // GRANT KEPT
  // While the tables stay requested every item starts open, so TABLES must
  // read 3 at every access and every table write must be taken. The host
  // writes the request after configuration, or after a pix reset, and reads
  // TABLES once. A poll event then alternates TABLES reads with writes of
  // the site's own threshold, each sent as the previous answer comes, until
  // after_us past the item's last pixel.
  bit          request_first;
  logic [31:0] kept_tables;        // 3, changed only to test the check
  logic [15:0] kept_write_flags;   // 0, changed only to test the check
  int          polls_pending = 0;
  int          polls_done = 0;

  initial begin
    string plant;
    request_first = $test$plusargs("request_first");
    if (!$value$plusargs("grant_plant=%s", plant)) plant = "";
    kept_tables = plant == "grant_kept" ? 32'd1 : 32'd3;
    kept_write_flags = plant == "grant_write" ? 16'h0001 : 16'h0000;
  end

  task automatic request_tables(string when);
    logic [31:0] value;
    logic [15:0] write_flags;
    logic [15:0] flags;
    host.write_word(REG_TABLES, 32'd1, write_flags);
    host.read_word(REG_TABLES, value, flags);
    check(write_flags == 0 && flags == 0 && value == kept_tables, "grant_kept",
          $sformatf("request %s at %0.1f us: write flags %04x, then TABLES %08x flags %04x",
                    when, $realtime / 1.0e6, write_flags, value, flags));
  endtask

  function automatic logic [31:0] site_threshold(int site [2]);
    logic [127:0] values[$];
    if (!read_hex({case_dir, "/threshold.hex"}, values) || values.size() < 100 * GRID_ROWS)
      return '0;
    return values[100 * site[0] + site[1]][31:0] & 32'h7FF_FFFF;
  endfunction

  task automatic poll_event(case_event_t item);
    logic [23:0] site_address = REG_THRESHOLD + 24'(128 * item.site[0] + item.site[1]);
    logic [31:0] threshold = site_threshold(item.site);
    logic [31:0] value;
    logic [15:0] flags;
    int          reads = 0;
    int          writes = 0;
    int          bad_reads = 0;
    int          bad_writes = 0;
    realtime     first_bad_read = 0.0;
    realtime     last_bad_read = 0.0;
    realtime     first_bad_write = 0.0;
    realtime     last_bad_write = 0.0;
    realtime     started = $realtime;
    realtime     answered = $realtime;
    realtime     interval_max = 0.0;
    realtime     last_pixel;
    string       first_read = "";
    string       first_write = "";

    // A process that waits for the bridge lock gets it only once this one has
    // let time pass, so each access is followed by 1 ps. Without it a reset
    // written during the poll waits for the poll's end.
    polls_pending++;
    while (!(item.frame < head.frame_end_time.size()
             && $realtime > head.frame_end_time[item.frame] + item.us * 1.0e6)) begin
      host.read_word(REG_TABLES, value, flags);
      #1;
      reads++;
      if (flags != 0 || value != kept_tables) begin
        if (bad_reads == 0) begin
          first_bad_read = $realtime;
          first_read = $sformatf("TABLES %08x flags %04x", value, flags);
        end
        last_bad_read = $realtime;
        bad_reads++;
      end

      host.write_word(site_address, threshold, flags);
      #1;
      writes++;
      if (flags != kept_write_flags) begin
        if (bad_writes == 0) begin
          first_bad_write = $realtime;
          first_write = $sformatf("flags %04x", flags);
        end
        last_bad_write = $realtime;
        bad_writes++;
      end
      if ($realtime - answered > interval_max) interval_max = $realtime - answered;
      answered = $realtime;
    end

    last_pixel = head.frame_end_time[item.frame];
    check(bad_reads == 0, "grant_kept",
          $sformatf("case frame %0d: %0d of %0d TABLES reads from %0.2f us before to %0.2f us after the last pixel differ from %0d%s",
                    item.frame, bad_reads, reads, (last_pixel - started) / 1.0e6,
                    (answered - last_pixel) / 1.0e6, kept_tables,
                    bad_reads == 0 ? "" : $sformatf(", first %s, seen %0.2f to %0.2f us after the last pixel",
                                                    first_read, (first_bad_read - last_pixel) / 1.0e6,
                                                    (last_bad_read - last_pixel) / 1.0e6)));
    check(bad_writes == 0, "grant_write",
          $sformatf("case frame %0d: %0d of %0d writes of %07x to THRESHOLD %06x answered with flags other than %04x, pairs of accesses at most %0.2f us apart%s",
                    item.frame, bad_writes, writes, threshold, site_address, kept_write_flags,
                    interval_max / 1.0e6,
                    bad_writes == 0 ? "" : $sformatf(", first %s, seen %0.2f to %0.2f us after the last pixel",
                                                     first_write, (first_bad_write - last_pixel) / 1.0e6,
                                                     (last_bad_write - last_pixel) / 1.0e6)));
    polls_done++;
    polls_pending--;
  endtask

  function automatic void check_polls();
    int expected = 0;
    foreach (events[e]) expected += events[e].kind == EV_POLL;
    if (expected != 0 || polls_pending != 0)
      check(polls_done == expected && polls_pending == 0, "grant_kept",
            $sformatf("%0d of %0d poll windows ran to their end", polls_done, expected));
  endfunction

  // Each handler gets its own copy of the event, taken before the fork.
  initial begin
    forever begin
      @(head.line_start);
      foreach (events[e])
        if (events[e].frame == head.frame_now && events[e].line == head.line_now) begin
          automatic case_event_t item;
          item = events[e];
          case (item.kind)
            EV_RESET: begin
              if (item.action == "hold") begin
                head.held_item = item.frame + 1;
                hold_line_start = $realtime;
              end
              if (item.us > 0.0)
                fork
                  begin
                    #(item.us * 1.0e6);
                    domain_reset(item);
                  end
                join_none
              else
                fork domain_reset(item); join_none
            end
            EV_GRANT: fork grant_event(item); join_none
            EV_POLL: fork poll_event(item); join_none
            EV_STALL: fork stall_event(item); join_none
            EV_TABLES_OPEN, EV_TABLES_CLOSE: fork tables_event(item); join_none
            EV_RECORD_HOLD: fork record_hold(item); join_none
            EV_TEST_MODE, EV_RECALIBRATE, EV_USB_STOP, EV_CAPTURE:
              fork calibration.handle(item); join_none
            default: ;
          endcase
        end
    end
  end

  // RECORD HOLD
  // The staging FIFO is forced full inside the image, so the pix side sees
  // rec_ready low and the mem side takes nothing. No pin can hold the stream.
  task automatic record_hold(case_event_t item);
    $display("tb: record stream held for %0.1f us at frame %0d line %0d", item.us, item.frame,
             item.line);
    force dut.u_mem.u_core.u_pix_fifo.wr_full = 1'b1;
    #(item.us * 1.0e6);
    release dut.u_mem.u_core.u_pix_fifo.wr_full;
    $display("tb: record stream released at %0.1f us", $realtime / 1.0e6);
  endtask

  // PLAN RESET IN A RECORD LIST
  // The list stream is counted where it enters the mem side. Once the
  // frame's header and the words after it have gone in, the list FIFO is
  // forced full, so the list stands still while the host writes SOFT_RESET
  // of the plan domain. The committed list must be on the wires first,
  // because a plan reset empties the move queue.
  bit list_reset_fired [int];

  function automatic int read_list_cut(int f);
    int fd;
    int words = 0;
    string path = {frame_dir(case_dir, f), "/list_cut.txt"};
    if (!file_exists(path)) return 0;
    fd = $fopen(path, "r");
    if ($fscanf(fd, "%d", words) != 1 || words < 2) begin
      fail("setup", {"no word count in ", path});
      words = 0;
    end
    $fclose(fd);
    return words;
  endfunction

  task automatic list_reset(int f, int words);
    case_event_t item;
    realtime     limit;
    int          count = 0;
    forever begin
      @(negedge dut.plan_clk);
      if (count == words) break;
      if (dut.list_rec_valid === 1'b1 && dut.list_rec_ready === 1'b1
          && dut.list_rec_entry.kind == LR_WORD) begin
        if (count > 0) count++;
        else if (dut.list_rec_entry.word[31:30] == 2'b01
                 && dut.list_rec_entry.word[15:0] == expected_number[f][15:0]) count = 1;
      end
    end
    force dut.u_mem.u_core.u_list_fifo.wr_full = 1'b1;
    $display("tb: list of case frame %0d held after %0d words at %0.1f us", f, words,
             $realtime / 1.0e6);
    list_reset_fired[f] = 1'b1;

    limit = $realtime + 500.0e6;
    while (controller.next_expected <= f && $realtime < limit) #(1.0e6);
    check(controller.next_expected > f, "list_reset_wires",
          $sformatf("case frame %0d: list on the wires before the plan reset", f));
    item.kind = EV_RESET;
    item.frame = f;
    item.line = -1;
    item.domain = DOM_PLAN;
    domain_reset(item);
    release dut.u_mem.u_core.u_list_fifo.wr_full;
  endtask

  task automatic start_list_resets();
    for (int f = 0; f < frames; f++) begin
      int words = read_list_cut(f);
      if (words > 0)
        fork
          automatic int frame = f;
          automatic int count = words;
          list_reset(frame, count);
        join_none
    end
  endtask

  function automatic void check_list_resets();
    for (int f = 0; f < frames; f++)
      if (read_list_cut(f) > 0)
        check(list_reset_fired.exists(f), "list_reset",
              $sformatf("case frame %0d: plan reset after %0d list words fired %0d", f,
                        read_list_cut(f), list_reset_fired.exists(f)));
  endfunction

  // OVERRUN AND CUT LISTS
  // overrun.txt holds, per stall that may overrun the queue, the first and
  // last case frame allowed to send OVERRUN and whether one is required. A
  // frame's cut.txt gives the list word after which a tx reset fires, and
  // that list is expected to be dropped without a trailer.
  int cut_words [$];                   // per case frame, 0 for none
  bit cut_fired [int];
  int overrun_first [$];
  int overrun_last [$];
  bit overrun_required [$];
  typedef logic [31:0] word_queue_t [$];
  word_queue_t no_list;

  function automatic int read_cut(int f);
    return read_word_count(f, "cut.txt");
  endfunction

  function automatic int read_word_count(int f, string name);
    int fd;
    int words = 0;
    string path = {frame_dir(case_dir, f), "/", name};
    if (!file_exists(path)) return 0;
    fd = $fopen(path, "r");
    if ($fscanf(fd, "%d", words) != 1 || words < 1) begin
      fail("setup", {"no word count in ", path});
      words = 0;
    end
    $fclose(fd);
    return words;
  endfunction

  function automatic word_queue_t read_list(int f, string name);
    logic [127:0] values[$];
    word_queue_t words;
    string path = {frame_dir(case_dir, f), "/", name};
    if (!file_exists(path)) return words;
    void'(read_hex(path, values));
    foreach (values[n]) words.push_back(values[n][31:0]);
    return words;
  endfunction

  function automatic word_queue_t read_overrun_list(int f);
    return read_list(f, "overrun.hex");
  endfunction

  function automatic void read_overrun_windows();
    int fd;
    int first, last, required;
    string path = {case_dir, "/overrun.txt"};
    if (!file_exists(path)) return;
    fd = $fopen(path, "r");
    while ($fscanf(fd, "%d %d %d\n", first, last, required) == 3) begin
      if (first < 0 || last < first || last >= frames || required > 1 || required < 0)
        fail("setup", $sformatf("%s: window %0d to %0d, required %0d", path, first, last,
                                required));
      overrun_first.push_back(first);
      overrun_last.push_back(last);
      overrun_required.push_back(required != 0);
    end
    if (!$feof(fd)) fail("setup", {"unparsed line in ", path});
    $fclose(fd);
  endfunction

  function automatic int lists_due();
    int count = 0;
    foreach (controller.expected[n])
      count += controller.expected[n].size() != 0 && !controller.optional[n];
    return count;
  endfunction

  task automatic cut_on_wires(int f, int words);
    case_event_t item;
    forever begin
      @(controller.word_taken);
      if (controller.list_open && controller.current.size() >= words
          && controller.current[0][15:0] == expected_number[f][15:0])
        break;
    end
    $display("tb: tx reset after %0d words of the list of case frame %0d", words, f);
    cut_fired[f] = 1'b1;
    item.kind = EV_RESET;
    item.frame = f;
    item.line = -1;
    item.domain = DOM_TX;

    // Stall is held until the reset is written, because the host may be busy
    // with a record read for longer than the rest of the list takes.
    controller.event_stall = 1'b1;
    domain_reset(item);
    controller.event_stall = 1'b0;
  endtask

  task automatic start_cuts();
    foreach (cut_words[f])
      if (cut_words[f] > 0)
        fork
          automatic int frame = f;
          cut_on_wires(frame, cut_words[frame]);
        join_none
    foreach (plan_cut_words[f])
      if (plan_cut_words[f] > 0)
        fork
          automatic int frame = f;
          plan_cut_on_wires(frame, plan_cut_words[frame]);
        join_none
  endtask

  // PLAN RESET ON THE WIRES
  // The plan reset fires once the record writer has taken the frame's list
  // up to its trailer 1 from the list FIFO, which the reset flushes, so that
  // the record keeps the whole list, and the controller has taken the given
  // number of its words. It is pulsed on the bridge's soft reset output,
  // where a SOFT_RESET write would put it, so that it lands without a stall
  // and without waiting for the host's bridge.
  int plan_cut_words [$];              // per case frame, 0 for none
  bit plan_cut_fired [int];

  task automatic plan_cut_on_wires(int f, int words);
    logic [15:0]  number = expected_number[f][15:0];
    bit           header_seen = 1'b0;
    list_record_t entry;

    forever begin
      @(negedge dut.u_mem.u_core.clk);
      if (dut.u_mem.u_core.list_out_valid === 1'b1 && dut.u_mem.u_core.list_out_take === 1'b1) begin
        entry = dut.u_mem.u_core.list_out;
        if (entry.kind == LR_WORD && entry.word[31:30] == 2'b01)
          header_seen = entry.word[15:0] == number;
        else if (entry.kind == LR_LAST && header_seen)
          break;
      end
    end

    while (!(controller.list_open && controller.current.size() >= words
             && controller.current[0][15:0] == number) && controller.next_expected <= f)
      @(controller.word_taken);
    if (!(controller.list_open && controller.current[0][15:0] == number)) begin
      $display("tb: list of case frame %0d ended before the plan reset", f);
      return;
    end

    $display("tb: plan reset after %0d words of the list of case frame %0d at %0.1f us",
             controller.current.size(), f, $realtime / 1.0e6);
    plan_cut_fired[f] = 1'b1;
    @(posedge usb_clk);
    force dut.soft_reset = 6'(1 << DOM_PLAN);
    @(posedge usb_clk);
    release dut.soft_reset;
    reset_written(DOM_PLAN);
    first_access(DOM_PLAN);
  endtask

  function automatic void check_plan_cuts();
    foreach (plan_cut_words[f])
      if (plan_cut_words[f] > 0)
        check(plan_cut_fired.exists(f), "plan_cut",
              $sformatf("case frame %0d: plan reset after at least %0d words of its list fired %0d",
                        f, plan_cut_words[f], plan_cut_fired.exists(f)));
  endfunction

  function automatic void check_stalls_and_cuts();
    foreach (overrun_first[w]) begin
      int count = 0;
      foreach (controller.overrun_frames[k])
        count += controller.overrun_frames[k] >= overrun_first[w]
                 && controller.overrun_frames[k] <= overrun_last[w];
      check(count > 0 || !overrun_required[w], "overrun",
            $sformatf("case frames %0d to %0d: %0d lists sent as OVERRUN, %0d required",
                      overrun_first[w], overrun_last[w], count, overrun_required[w]));
    end
    foreach (cut_words[f])
      if (cut_words[f] > 0) begin
        bit dropped = 1'b0;
        foreach (controller.cut_frames[k])
          dropped |= controller.cut_frames[k] == expected_number[f][15:0];
        check(cut_fired.exists(f) && dropped, "list_cut",
              $sformatf("case frame %0d: tx reset after %0d words fired %0d, list dropped %0d",
                        f, cut_words[f], cut_fired.exists(f), dropped));
      end
    check(delay_writes == 0, "delay_untouched",
          $sformatf("%0d DELAY writes seen on the bridge", delay_writes));
  endfunction

  // DELAY WRITES
  // Commands are parsed where they leave the FT601 model, so that a case can
  // show that the receiver found its taps without a DELAY write. The parser
  // starts over whenever the host has nothing queued, which also covers a
  // usb reset that drops part of a packet.
  int          delay_writes = 0;
  int          command_index = 0;
  logic [31:0] command_header;

  function automatic void take_command_word(logic [31:0] word);
    logic [23:0] first;
    logic [23:0] last;
    case (command_index)
      0: begin
        command_header = word;
        command_index = 1;
      end
      1: begin
        first = word[23:0];
        last = first + 24'(command_header[15:0]) - 24'd1;
        if (command_header[31:24] == 8'h01 && command_header[15:0] != 0) begin
          if (first <= 24'h10000F && last >= 24'h100000) delay_writes++;
          command_index = 2;
        end else begin
          command_index = 0;
        end
      end
      default: begin
        command_index++;
        if (command_index - 2 >= int'(command_header[15:0])) command_index = 0;
      end
    endcase
  endfunction

  always @(posedge usb_clk)
    if (usb_reset_n === 1'b1 && usb_rd_n === 1'b0 && usb_oe_n === 1'b0 && usb_rxf_n === 1'b0)
      take_command_word(usb_data);

  always @(negedge usb_clk)
    if (host.to_device.size() == 0) command_index = 0;

  // FRAME STATUS AND DRIFT
  // FRAME_STATUS and DRIFT hold the last frame, so they are polled from 20 us
  // after the frame's last pixel until its number shows, for one frame time.
  int drift_checked = 0;

  task automatic read_frame_results(int f);
    logic [31:0] data[$];
    logic [15:0] flags;
    int   drift_x, drift_y, valid;
    int   fd;
    bit   seen = 1'b0;
    realtime limit;
    string path = {frame_dir(case_dir, f), "/drift.txt"};

    if (!file_exists(path)) return;
    #(20.0e6);
    limit = $realtime + frame_us * 1.0e6;
    while (!seen && $realtime < limit) begin
      host.read_words(REG_DRIFT, 2, data, flags);
      seen = flags == 0 && data.size() == 2 && data[1][31:16] == expected_number[f][15:0];
      if (!seen) #(0.5e6);
    end
    if (!seen) begin
      fail("drift", $sformatf("case frame %0d: FRAME_STATUS never showed frame %0d", f,
                              expected_number[f]));
      return;
    end

    // a frame that may lose rows reports no drift when it did
    if (controller.aborted_list[f].size() != 0 && data[1][3:0] == 4'd3 && !data[1][4]) begin
      check(1'b1, "drift", $sformatf("case frame %0d: FRAME_STATUS %08x, ABORTED", f, data[1]));
      drift_checked++;
      return;
    end
    fd = $fopen(path, "r");
    void'($fscanf(fd, "%d %d %d", drift_x, drift_y, valid));
    $fclose(fd);
    check(data[0][15:0] == 16'(drift_x) && data[0][31:16] == 16'(drift_y) && data[1][4] == valid[0],
          "drift", $sformatf("case frame %0d: DRIFT %08x FRAME_STATUS %08x, expected x %0d y %0d valid %0d",
                             f, data[0], data[1], drift_x, drift_y, valid));
    drift_checked++;
  endtask

  initial begin
    int f = 0;
    if ($test$plusargs("no_frame_results")) begin
      $display("tb: FRAME_STATUS and DRIFT not read after each frame");
    end else begin
      forever begin
        @(head.frame_end);
        fork
          automatic int frame = f;
          read_frame_results(frame);
        join_none
        f++;
      end
    end
  end

  // OCCUPANCY PROBE
  // Rows are taken where they leave the detector, on the pix-to-plan token
  // stream of u_pix, and matched to case frames by their frame number.
  occ_token_t token;
  logic       token_fire;
  int         token_case_frame = -1;
  int         token_next = 0;
  int         rows_seen [$];
  int         rows_checked = 0;
  int         row_errors = 0;

  assign token      = dut.u_pix.tok;
  assign token_fire = dut.u_pix.tok_valid & dut.u_pix.tok_ready;

  bit trace_tokens;
  initial trace_tokens = $test$plusargs("trace_tokens");

  always @(posedge dut.u_pix.clk) begin
    if (token_fire === 1'b1) begin
      if (trace_tokens)
        $display("token %0d frame %0d row %0d status %0d bits %025x at %0.2f us", token.kind,
                 token.frame, token.row, token.status, token.bits, $realtime / 1.0e6);
      case (token.kind)
        TK_FRAME_START: begin
          token_case_frame = -1;
          for (int k = token_next; k < frames; k++)
            if (expected_number[k][15:0] == token.frame) begin
              token_case_frame = k;
              token_next = k + 1;
              break;
            end
          if (token_case_frame < 0)
            fail("occupancy", $sformatf("frame start %0d matches no case frame", token.frame));
        end
        TK_ROW: begin
          if (token_case_frame >= 0 && has_occupancy[token_case_frame]
              && token.frame == expected_number[token_case_frame][15:0]) begin
            int first;
            bit row_valid;
            first = first_row[token_case_frame];
            row_valid = token.row >= first && token.row < first + rows_due[token_case_frame];
            rows_seen[token_case_frame]++;
            rows_checked++;
            if (!row_valid || token.bits !== occupancy[token_case_frame][token.row]) begin
              row_errors++;
              fail("occupancy", $sformatf("case frame %0d row %0d: %025x, expected %025x",
                                          token_case_frame, token.row, token.bits,
                                          row_valid ? occupancy[token_case_frame][token.row] : '0));
            end
          end
        end
        TK_FRAME_END: ;
        default: fail("occupancy", $sformatf("token kind %0d", token.kind));
      endcase
    end
  end

  // LATENCY
  task automatic report_latency();
    logic [31:0] value;
    logic [15:0] flags;
    foreach (controller.list_time[n]) begin
      int k = -1;
      for (int f = 0; f < frames; f++)
        if (expected_number[f][15:0] == controller.list_frame[n][15:0]) k = f;
      if (k >= 0 && k < head.frame_end_time.size())
        $display("LATENCY frame %0d: header %0.1f us after the last pixel", k,
                 (controller.list_time[n] - head.frame_end_time[k]) / 1.0e6);
    end
    host.read_word(24'h300014, value, flags);
    $display("LATENCY last OK list: PLAN_CYCLES %0d (%0.1f us at 90 MHz), flags %04x", value,
             real'(value) / 90.0, flags);
    check(flags == 0 && value != 0 && real'(value) / 90.0 <= 1000.0, "latency",
          $sformatf("%0.1f us from the frame end token to commit", real'(value) / 90.0));
  endtask

  // BANDS ON THE LINK
  // Each band's list header is timed from the band's last pixel, and so is
  // the next item's line 0. A header that comes after the next item's first
  // rows (line y0 + 15 and on) shows that they reached the planner's crossing
  // before the repair list was out. With +latency an OK repair list must be
  // on the link within 1 ms.
  function automatic void report_bands();
    foreach (band_of[f]) begin
      realtime header = -1.0;
      realtime last_pixel;
      string   rows_text, header_text, next_text;
      if (!band_of[f].band) continue;
      if (f >= head.frame_end_time.size() || f >= head.line_zero_time.size()) begin
        fail("band_report", $sformatf("case frame %0d was not sent", f));
        continue;
      end
      last_pixel = head.frame_end_time[f];
      foreach (controller.list_time[n])
        if (header < 0.0 && controller.list_frame[n][15:0] == expected_number[f][15:0]
            && controller.list_time[n] >= head.line_zero_time[f])
          header = controller.list_time[n];
      rows_text = $sformatf("rows %0d to %0d, %0d of %0d recorded", band_of[f].row,
                            band_of[f].row + band_of[f].received - 1, band_of[f].recorded,
                            band_of[f].received);
      header_text = header >= 0.0 ? $sformatf("%0.1f us", (header - last_pixel) / 1.0e6) : "never";
      next_text = f + 1 < head.line_zero_time.size()
                  ? $sformatf("%0.1f us", (head.line_zero_time[f + 1] - last_pixel) / 1.0e6)
                  : "none";
      $display("BAND case frame %0d: %s, status %0d, header %s after its last pixel, %s",
               f, rows_text, expected_status[f], header_text,
               {"next line 0 ", next_text, " after it"});
      if (measure_latency && expected_status[f] == 0)
        check(header >= 0.0 && header - last_pixel <= repair_latency_us * 1.0e6, "latency_repair",
              $sformatf("case frame %0d: header %0.1f us after the band's last pixel", f,
                        (header - last_pixel) / 1.0e6));
    end
  endfunction

  // MAIN
  initial begin
    realtime limit;
    read_settings();
    read_events();
    read_expected();
    start_cuts();
    start_list_resets();
    for (int f = 0; f < frames; f++) rows_seen.push_back(0);
    $display("tb: case %s, %0d frames of %0d site rows", case_name, frames, rows);

    wait_for_bridge();
    calibration.power_up();
    load_tables();
    if (request_first) request_tables("after configuration");
    calibration.before_frames();
    head.go = 1'b1;

    // Every list is queued within 1 ms of its frame, so a link that sends no
    // list word for QUIET_US after the last item and the last stall event
    // will send no more, and the lists still due are reported as missing.
    limit = timeout_us * 1.0e6;
    while (!(head.done && controller.next_expected >= controller.expected.size()
             && !controller.list_open && grants_pending == 0 && polls_pending == 0)
           && $realtime <= limit && !(link_quiet() && grants_pending == 0 && polls_pending == 0))
      #(1.0e6);
    check($realtime <= limit, "timeout", $sformatf("%0.1f us simulated, limit %0.1f us",
                                                   $realtime / 1.0e6, timeout_us));
    if (link_quiet()) $display("tb: no list word for %0.0f us after the last item", QUIET_US);
    while (!records.done && $realtime <= limit) #(1.0e6);
    check(records.done, "record_timeout", "every record read back within the time limit");
    #(20.0e6);
    report_bands();
    if (measure_latency) report_latency();
    report_status();
    calibration.after_frames();
    finish_case();
  end

  localparam real QUIET_US = 2000.0;

  function automatic bit link_quiet();
    realtime last;
    if (!head.done || controller.event_stall || head.frame_end_time.size() == 0) return 1'b0;
    last = head.frame_end_time[head.frame_end_time.size() - 1];
    if (controller.last_word_time > last) last = controller.last_word_time;
    if (controller.event_stall_end > last) last = controller.event_stall_end;
    return $realtime - last > QUIET_US * 1.0e6;
  endfunction

  // STATUS REGISTERS
  // Printed for the log only; the checks above decide the verdict.
  task automatic report_status();
    logic [31:0] value;
    logic [15:0] flags;
    logic [23:0] names [8] = '{REG_DOMAIN_STATUS, REG_LOCK, REG_CRC_ERRORS, 24'h100012,
                               REG_FRAME_COUNT, REG_FRAME_STATUS, 24'h200013, REG_LISTS};
    foreach (names[n]) begin
      host.read_word(names[n], value, flags);
      $display("tb: register %06x = %08x, flags %04x", names[n], value, flags);
    end
  endtask

  // WATCHDOG
  initial begin
    real limit_us;
    if (!$value$plusargs("timeout_us=%f", limit_us)) limit_us = 5000.0;
    #((limit_us + 500.0) * 1.0e6);
    fail("timeout", "simulation did not reach the end of the case");
    finish_case();
  end

  bit finished = 1'b0;

  function automatic void finish_case();
    if (finished) return;
    finished = 1'b1;
    // A frame that lost rows must have come as ABORTED.
    for (int f = 0; f < frames; f++)
      if (has_occupancy[f] && controller.aborted_frames.exists(f))
        check(rows_seen[f] <= rows_due[f], "occupancy_rows",
              $sformatf("case frame %0d, ABORTED: %0d of %0d rows compared", f, rows_seen[f],
                        rows_due[f]));
      else if (has_occupancy[f])
        check(rows_seen[f] == rows_due[f], "occupancy_rows",
              $sformatf("case frame %0d: %0d of %0d rows compared", f, rows_seen[f],
                        rows_due[f]));
    check(row_errors == 0, "occupancy", $sformatf("%0d rows compared, %0d differ",
                                                  rows_checked, row_errors));
    for (int n = controller.next_expected; n < controller.expected.size(); n++)
      if (controller.expected[n].size() != 0 && !controller.optional[n])
        fail("list", $sformatf("case frame %0d: list never arrived", controller.expected_frame[n]));
      else if (controller.expected[n].size() != 0
               && !controller.droppable.exists(controller.expected_frame[n]))
        fail("list", $sformatf("case frame %0d: list never arrived, and no reset came after its start",
                               controller.expected_frame[n]));
    check_grants();
    check_polls();
    check(controller.lists_matched == lists_due(), "lists",
          $sformatf("%0d of %0d lists equal the model, %0d cut, %0d ABORTED, %0d optional sent whole",
                    controller.lists_matched, lists_due(), controller.lists_cut,
                    controller.aborted_frames.num(), controller.optional_matched));
    check_stalls_and_cuts();
    check_plan_cuts();
    check_list_resets();
    check(controller.words_after_stall_max <= STALL_WORDS_MAX, "stall_bound",
          $sformatf("at most %0d words after stall, skid level at most %0d",
                    controller.words_after_stall_max, controller.skid_level_max));
    check(host.protocol_errors == 0 && host.bus_fights == 0 && host.bad_byte_enables == 0,
          "bridge", $sformatf("%0d responses, %0d protocol errors, %0d bus fights, %0d bad BE",
                              host.responses, host.protocol_errors, host.bus_fights,
                              host.bad_byte_enables));
    records.final_checks();
    calibration.final_checks();
    memory.final_checks();
    check(memory.errors == 0, "sdram", $sformatf("%0d reads, %0d writes, %0d refreshes, %0d errors",
                                                 memory.reads, memory.writes, memory.refreshes,
                                                 memory.errors));
    $display("CASE %s %s: %0d checks passed, %0d failed", case_name,
             checks_failed == 0 ? "PASS" : "FAIL", checks_passed, checks_failed);
    if (checks_failed != 0) $fatal(1, "case %s failed", case_name);
    $finish;
  endfunction
endmodule
