// Register and read command crossings alone, cut by a usb reset around their request level.
`timescale 1ps / 1ps
module tb_crossing_reset;
  import fyne_pkg::*;

  localparam int USB_HALF     = 5000;   // 100 MHz
  localparam int PLAN_HALF    = 5556;   // 90 MHz
  localparam int MEM_HALF     = 3750;   // 133 MHz
  localparam int PHASES       = 8;
  localparam int STEPS        = 81;
  localparam int RESET_CYCLES = 230;    // a soft reset, about 2.3 us
  localparam int TIMEOUT      = 1000;   // usb cycles
  localparam int QUIET        = 50;     // usb cycles watched after each answer
  localparam int MEM_LATENCY  = 6;
  localparam int SLOW_ANSWER  = 300;    // plan cycles, longer than the usb reset
  localparam int SHOWN        = 12;     // error lines printed, the rest only counted

  // The reset times run from 7.9 ns before the level to 48.1 ns after it.
  // The 0.7 ns steps never land on a usb edge, where the reset would race
  // the clock.
  localparam int FIRST_PS = -7900;
  localparam int STEP_PS  = 700;

  localparam reg_req_t CUT_WRITE  = '{write: 1'b1, addr: 24'h300003, wdata: 32'd33};   // TARGET_COLS
  localparam reg_req_t NEXT_WRITE = '{write: 1'b1, addr: 24'h300002, wdata: 32'd40};

  typedef struct packed {
    logic [23:0] word;
    logic [15:0] length;
  } command_t;

  localparam logic [31:0] CUT_ADDRESS  = 32'h0012_3400;
  localparam logic [15:0] CUT_LENGTH   = 16'd20;
  localparam logic [31:0] NEXT_ADDRESS = 32'h0045_6780;
  localparam logic [15:0] NEXT_LENGTH  = 16'd9;

  // CLOCKS
  // Before each trial a domain clock is parked low and restarted at a set
  // phase after a usb edge, so each reset time meets the same edges.
  logic usb_clk = 1'b0, plan_clk = 1'b0, mem_clk = 1'b0;
  int   plan_phase = 0, mem_phase = 0;
  bit   plan_park = 1'b0, mem_park = 1'b0;
  bit   plan_parked = 1'b0, mem_parked = 1'b0;

  always #(USB_HALF) usb_clk = ~usb_clk;

  initial
    forever begin
      plan_clk = 1'b1;
      #(PLAN_HALF);
      plan_clk = 1'b0;
      #(PLAN_HALF);
      if (plan_park) begin
        plan_parked = 1'b1;
        wait (!plan_park);
        plan_parked = 1'b0;
        #(plan_phase);
      end
    end

  initial
    forever begin
      mem_clk = 1'b1;
      #(MEM_HALF);
      mem_clk = 1'b0;
      #(MEM_HALF);
      if (mem_park) begin
        mem_parked = 1'b1;
        wait (!mem_park);
        mem_parked = 1'b0;
        #(mem_phase);
      end
    end

  task automatic align_plan(int phase);
    plan_phase = phase;
    plan_park  = 1'b1;
    wait (plan_parked);
    @(posedge usb_clk);
    plan_park = 1'b0;
  endtask

  task automatic align_mem(int phase);
    mem_phase = phase;
    mem_park  = 1'b1;
    wait (mem_parked);
    @(posedge usb_clk);
    mem_park = 1'b0;
  endtask

  // ERRORS
  int errors = 0;
  int shown = 0;
  bit trial_failed = 1'b0;
  bit took_unsent = 1'b0;

  function automatic void fail(string text);
    errors++;
    trial_failed = 1'b1;
    if (shown < SHOWN) $display("ERROR %0t ps: %s", $time, text);
    shown++;
  endfunction

  // REGISTER CROSSING
  logic     cdc_usb_rst = 1'b1, plan_rst = 1'b1;
  logic     cdc_start = 1'b0;
  reg_req_t cdc_request = '0;
  logic     cdc_free, cdc_domain_reset, cdc_response_valid;
  reg_rsp_t cdc_response;
  logic     plan_reg_valid;
  reg_req_t plan_reg_req;
  logic     plan_rsp_valid = 1'b0;
  reg_rsp_t plan_rsp = '0;

  regbus_cdc u_cdc (
    .usb_clk(usb_clk), .usb_rst(cdc_usb_rst), .start(cdc_start), .request(cdc_request), .abandon(1'b0),
    .free(cdc_free), .domain_reset(cdc_domain_reset), .response_valid(cdc_response_valid),
    .response(cdc_response),
    .dom_clk(plan_clk), .dom_rst(plan_rst), .dom_reg_valid(plan_reg_valid), .dom_reg_req(plan_reg_req),
    .dom_rsp_valid(plan_rsp_valid), .dom_rsp(plan_rsp)
  );

  function automatic logic [31:0] answer_of(reg_req_t request);
    return request.wdata ^ {request.addr[15:0], request.addr[23:16], 7'd0, request.write};
  endfunction

  function automatic string describe(reg_req_t request);
    return $sformatf("write %0d address 0x%06h data 0x%08h", request.write, request.addr, request.wdata);
  endfunction

  // PLAN REGISTER PORT
  // Each take must be a request started in this trial, and none is taken
  // twice. At every other reset time the port answers after SLOW_ANSWER
  // cycles, so an access cut by the reset answers while the next request is
  // up, and only its tag can turn that answer away.
  reg_req_t cdc_sent[$];
  int       cdc_takes[$];
  reg_req_t plan_held;
  int       plan_wait = 0;
  int       plan_latency = 2;

  function automatic void take_request(reg_req_t request);
    int found[$];
    found = cdc_sent.find_first_index(sent) with (sent == request);
    if (found.size() == 0) begin
      took_unsent = 1'b1;
      fail($sformatf("plan domain took %s, which was never sent", describe(request)));
    end else begin
      cdc_takes[found[0]]++;
      if (cdc_takes[found[0]] > 1) fail($sformatf("plan domain took %s a second time", describe(request)));
    end
  endfunction

  always @(posedge plan_clk) begin
    plan_rsp_valid <= 1'b0;
    if (plan_wait == 1) begin
      plan_rsp_valid <= 1'b1;
      plan_rsp       <= '{rdata: answer_of(plan_held), error: 1'b0};
    end
    if (plan_wait > 0) plan_wait--;
    if (plan_reg_valid) begin
      take_request(plan_reg_req);
      plan_held = plan_reg_req;
      plan_wait = plan_latency;
    end
  end

  // USB ANSWERS
  // An answer must belong to the request in flight, so one that was paired
  // with a stale or mixed tag shows as a wrong word.
  bit       cdc_waiting = 1'b0;
  reg_req_t cdc_flight;
  int       cdc_answers = 0;

  always @(posedge usb_clk)
    if (cdc_response_valid) begin
      if (!cdc_waiting)
        fail($sformatf("answer 0x%08h with no request in flight", cdc_response.rdata));
      else if (cdc_response.error || cdc_response.rdata != answer_of(cdc_flight))
        fail($sformatf("answer 0x%08h error %0d to %s", cdc_response.rdata, cdc_response.error,
                       describe(cdc_flight)));
      cdc_waiting = 1'b0;
      cdc_answers++;
    end

  task automatic cdc_wait_free(string when);
    int cycles = 0;
    while (!cdc_free && cycles < TIMEOUT) begin
      @(negedge usb_clk);
      cycles++;
    end
    if (!cdc_free) fail({"register crossing not free ", when});
  endtask

  // called at a negedge, start is taken at the next edge
  task automatic cdc_begin(reg_req_t request);
    cdc_start   = 1'b1;
    cdc_request = request;
    cdc_sent.push_back(request);
    cdc_takes.push_back(0);
    cdc_flight  = request;
    cdc_waiting = 1'b1;
    cdc_answers = 0;
  endtask

  task automatic cdc_wait_answer(reg_req_t request, string when);
    int cycles = 0;
    while (cdc_answers == 0 && cycles < TIMEOUT) begin
      @(negedge usb_clk);
      cycles++;
    end
    if (cdc_answers == 0) fail($sformatf("no answer to %s %s", describe(request), when));
    repeat (QUIET) @(negedge usb_clk);
    if (cdc_takes[cdc_takes.size() - 1] != 1)
      fail($sformatf("plan domain took %s %0d times %s", describe(request), cdc_takes[cdc_takes.size() - 1], when));
  endtask

  // The level is found once with no reset, and the sweep is timed from the start.
  int  cdc_level_delay = 0;

  task automatic cdc_measure();
    time started;
    cdc_sent.delete();
    cdc_takes.delete();
    cdc_wait_free("after power-up");
    @(negedge usb_clk);
    started = $time;
    cdc_begin(CUT_WRITE);
    fork
      begin
        @(negedge usb_clk);
        cdc_start = 1'b0;
      end
      begin
        @(posedge u_cdc.request_level);
        cdc_level_delay = int'($time - started);
      end
    join
    cdc_wait_answer(CUT_WRITE, "without a reset");
  endtask

  task automatic cdc_trial(int phase, int offset, bit slow);
    time started;
    cdc_sent.delete();
    cdc_takes.delete();

    cdc_wait_free("before the trial");
    plan_latency = slow ? SLOW_ANSWER : 2;
    align_plan(phase);
    @(negedge usb_clk);
    started = $time;
    cdc_begin(CUT_WRITE);
    fork
      begin
        @(negedge usb_clk);
        cdc_start = 1'b0;
      end
      begin
        #(cdc_level_delay + offset);
        cdc_usb_rst = 1'b1;
        cdc_waiting = 1'b0;
      end
    join
    repeat (RESET_CYCLES) @(posedge usb_clk);
    @(negedge usb_clk);
    cdc_usb_rst = 1'b0;

    cdc_wait_free("after the usb reset");
    @(negedge usb_clk);
    cdc_begin(NEXT_WRITE);
    @(negedge usb_clk);
    cdc_start = 1'b0;
    cdc_wait_answer(NEXT_WRITE, "after the usb reset");
  endtask

  // READ COMMAND CROSSING
  logic        read_usb_rst = 1'b1, mem_rst = 1'b1;
  logic        read_start = 1'b0;
  logic [31:0] read_address = '0;
  logic [15:0] read_length = '0;
  logic        host_idle, host_word_valid, host_word_lost;
  logic [31:0] host_word;
  logic        req_valid, req_last;
  logic        req_freed = 1'b0, ret_valid = 1'b0;
  logic [SDRAM_WORD_ADDR_W-1:0] req_addr;
  logic [31:0] ret_data = '0;

  host_read u_read (
    .usb_clk(usb_clk), .usb_rst(read_usb_rst), .host_start(read_start), .host_address(read_address),
    .host_length(read_length), .host_idle(host_idle), .host_word_valid(host_word_valid),
    .host_word_ready(1'b1), .host_word(host_word), .host_word_lost(host_word_lost),
    .clk(mem_clk), .rst(mem_rst), .rst_early(mem_rst), .req_valid(req_valid), .req_freed(req_freed),
    .req_addr(req_addr), .req_last(req_last), .ret_valid(ret_valid), .ret_data(ret_data),
    .burst_allowed(1'b1), .reads_quiet()
  );

  function automatic logic [31:0] word_at(logic [SDRAM_WORD_ADDR_W-1:0] address);
    return {address[23:0] ^ 24'h5A3C96, 8'hC5};
  endfunction

  function automatic command_t command_of(logic [31:0] address, logic [15:0] length);
    return '{word: address[25:2], length: length};
  endfunction

  function automatic string describe_command(command_t command);
    return $sformatf("word address 0x%06h length %0d", command.word, command.length);
  endfunction

  // MEM SIDE TAKE
  // The mem side loads the count of a command in the edge that raises its
  // acknowledge level and the address in the next edge, so each is checked
  // just after its edge.
  command_t    read_sent[$];
  int          read_takes[$];
  logic        ack_before = 1'b0;
  logic        address_due = 1'b0;
  logic [15:0] taken_length;

  function automatic void take_command(command_t command);
    int found[$];
    found = read_sent.find_first_index(sent) with (sent == command);
    if (found.size() == 0) begin
      took_unsent = 1'b1;
      fail($sformatf("mem domain took %s, which was never sent", describe_command(command)));
    end else begin
      read_takes[found[0]]++;
      if (read_takes[found[0]] > 1)
        fail($sformatf("mem domain took %s a second time", describe_command(command)));
    end
  endfunction

  always @(negedge mem_clk) begin
    if (address_due) take_command('{word: u_read.req_addr, length: taken_length});
    address_due = u_read.ack_level && !ack_before;
    if (address_due) taken_length = u_read.to_request;
    ack_before = u_read.ack_level;
  end

  // MEMORY
  // Each word frees its credit in the next cycle and returns MEM_LATENCY
  // cycles later, and it must lie in a command sent in this trial.
  logic [SDRAM_WORD_ADDR_W-1:0] mem_pipe[$];
  int                           mem_age[$];

  function automatic bit requested(logic [SDRAM_WORD_ADDR_W-1:0] address);
    foreach (read_sent[i])
      if (address - read_sent[i].word < SDRAM_WORD_ADDR_W'(read_sent[i].length)) return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge mem_clk) begin
    ret_valid <= 1'b0;
    req_freed <= 1'b0;
    foreach (mem_age[i]) mem_age[i]++;
    if (mem_age.size() != 0 && mem_age[0] >= MEM_LATENCY) begin
      ret_valid <= 1'b1;
      ret_data  <= word_at(mem_pipe.pop_front());
      void'(mem_age.pop_front());
    end
    if (req_valid) begin
      if (!requested(req_addr)) fail($sformatf("memory read of word 0x%06h, which no command asked for", req_addr));
      mem_pipe.push_back(req_addr);
      mem_age.push_back(0);
      req_freed <= 1'b1;
    end
  end

  // USB WORDS
  bit       read_waiting = 1'b0;
  command_t read_flight;
  int       read_words = 0;

  always @(posedge usb_clk)
    if (host_word_valid) begin
      if (!read_waiting)
        fail($sformatf("word 0x%08h with no read in flight", host_word));
      else if (host_word_lost || host_word != word_at(read_flight.word + SDRAM_WORD_ADDR_W'(read_words)))
        fail($sformatf("word %0d of %s is 0x%08h, lost %0d", read_words, describe_command(read_flight),
                       host_word, host_word_lost));
      read_words++;
      if (read_words == read_flight.length) read_waiting = 1'b0;
    end

  task automatic read_wait_idle(string when);
    int cycles = 0;
    while (!host_idle && cycles < TIMEOUT) begin
      @(negedge usb_clk);
      cycles++;
    end
    if (!host_idle) fail({"read engine not idle ", when});
  endtask

  // called at a negedge, start is taken at the next edge
  task automatic read_begin(logic [31:0] address, logic [15:0] length);
    read_start   = 1'b1;
    read_address = address;
    read_length  = length;
    read_sent.push_back(command_of(address, length));
    read_takes.push_back(0);
    read_flight  = command_of(address, length);
    read_waiting = 1'b1;
    read_words   = 0;
  endtask

  task automatic read_wait_words(string when);
    int cycles = 0;
    while (read_waiting && cycles < TIMEOUT) begin
      @(negedge usb_clk);
      cycles++;
    end
    if (read_waiting)
      fail($sformatf("%0d words of %s %s", read_words, describe_command(read_flight), when));
    repeat (QUIET) @(negedge usb_clk);
    if (read_takes[read_takes.size() - 1] != 1)
      fail($sformatf("mem domain took %s %0d times %s", describe_command(read_flight),
                     read_takes[read_takes.size() - 1], when));
  endtask

  int  read_level_delay = 0;

  task automatic read_measure();
    time started;
    read_sent.delete();
    read_takes.delete();
    read_wait_idle("after power-up");
    @(negedge usb_clk);
    started = $time;
    read_begin(CUT_ADDRESS, CUT_LENGTH);
    fork
      begin
        @(negedge usb_clk);
        read_start = 1'b0;
      end
      begin
        @(posedge u_read.command_level);
        read_level_delay = int'($time - started);
      end
    join
    read_wait_words("without a reset");
  endtask

  task automatic read_trial(int phase, int offset);
    time started;
    read_sent.delete();
    read_takes.delete();

    read_wait_idle("before the trial");
    align_mem(phase);
    @(negedge usb_clk);
    started = $time;
    read_begin(CUT_ADDRESS, CUT_LENGTH);
    fork
      begin
        @(negedge usb_clk);
        read_start = 1'b0;
      end
      begin
        #(read_level_delay + offset);
        read_usb_rst = 1'b1;
        read_waiting = 1'b0;
      end
    join
    repeat (RESET_CYCLES) @(posedge usb_clk);
    @(negedge usb_clk);
    read_usb_rst = 1'b0;

    read_wait_idle("after the usb reset");
    @(negedge usb_clk);
    read_begin(NEXT_ADDRESS, NEXT_LENGTH);
    @(negedge usb_clk);
    read_start = 1'b0;
    read_wait_words("after the usb reset");
  endtask

  // SWEEPS
  int faulty, unsent, faulty_all, unsent_all;
  int first_bad, last_bad;                   // reset times of the faulty trials, ps after the level

  function automatic void tally(int offset);
    faulty += int'(trial_failed);
    unsent += int'(took_unsent);
    if (trial_failed && faulty == 1) first_bad = offset;
    if (trial_failed) last_bad = offset;
  endfunction

  function automatic string window();
    return faulty == 0 ? "" : $sformatf(" at %0d to %0d ps", first_bad, last_bad);
  endfunction

  initial begin
    repeat (4) @(negedge usb_clk);
    plan_rst = 1'b0;
    mem_rst  = 1'b0;
    repeat (4) @(negedge usb_clk);
    cdc_usb_rst  = 1'b0;
    read_usb_rst = 1'b0;

    cdc_measure();
    $display("crossing: regbus_cdc request level %0d ps after start, plan 90 MHz, usb reset %0d to %0d ps after the level",
             cdc_level_delay, FIRST_PS, FIRST_PS + (STEPS - 1) * STEP_PS);
    faulty_all = 0;
    unsent_all = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      faulty = 0;
      unsent = 0;
      for (int step = 0; step < STEPS; step++) begin
        trial_failed = 1'b0;
        took_unsent  = 1'b0;
        cdc_trial(100 + phase * 2 * PLAN_HALF / PHASES, FIRST_PS + step * STEP_PS, step % 2 == 1);
        tally(FIRST_PS + step * STEP_PS);
      end
      $display("crossing: regbus_cdc plan edge %0d ps after usb, %0d of %0d reset times faulty%s, %0d took a request never sent",
               100 + phase * 2 * PLAN_HALF / PHASES, faulty, STEPS, window(), unsent);
      faulty_all += faulty;
      unsent_all += unsent;
    end
    $display("crossing: regbus_cdc %0d of %0d reset times faulty, %0d took a request never sent",
             faulty_all, PHASES * STEPS, unsent_all);

    read_measure();
    $display("crossing: host_read command level %0d ps after start, mem 133 MHz, usb reset %0d to %0d ps after the level",
             read_level_delay, FIRST_PS, FIRST_PS + (STEPS - 1) * STEP_PS);
    faulty_all = 0;
    unsent_all = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      faulty = 0;
      unsent = 0;
      for (int step = 0; step < STEPS; step++) begin
        trial_failed = 1'b0;
        took_unsent  = 1'b0;
        read_trial(100 + phase * 2 * MEM_HALF / PHASES, FIRST_PS + step * STEP_PS);
        tally(FIRST_PS + step * STEP_PS);
      end
      $display("crossing: host_read mem edge %0d ps after usb, %0d of %0d reset times faulty%s, %0d took a command never sent",
               100 + phase * 2 * MEM_HALF / PHASES, faulty, STEPS, window(), unsent);
      faulty_all += faulty;
      unsent_all += unsent;
    end
    $display("crossing: host_read %0d of %0d reset times faulty, %0d took a command never sent",
             faulty_all, PHASES * STEPS, unsent_all);

    if (errors != 0) $fatal(1, "crossing: FAIL, %0d errors", errors);
    $display("crossing: PASS");
    $finish;
  end

  initial begin
    #(20_000_000_000);
    $fatal(1, "crossing: FAIL, time-out");
  end
endmodule
