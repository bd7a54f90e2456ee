// Camera head model: serializes the case's symbol streams on 16 DDR pairs.
`timescale 1ps / 1fs
module sensor_head #(
  parameter int PAIRS = 16
) (
  output logic             sensor_clk,
  output logic [PAIRS-1:0] sensor_data
);
  import tb_pkg::*;

  // SETTINGS
  string case_dir;
  int    frames = 0;
  real   bit_ps = 1666.6667;      // 600 Mb/s a pair
  real   drift_ppm = 300.0;       // peak frequency deviation
  real   drift_period_us = 170.0; // period of the frequency wander
  real   jitter_ps = 0.0;         // peak of the uniform jitter on each data edge
  real   skew_ps [PAIRS];         // lag of each pair behind the bit boundary

  // EVENTS
  case_event_t crc_events[$];
  case_event_t stop_events[$];

  // STATE SEEN BY THE TESTBENCH
  bit    go = 1'b0;
  int    held_item = -1;          // TRAIN goes on before this item until it is cleared
  bit    done = 1'b0;
  int    frame_now = -1;
  int    line_now = -1;
  event  line_start;              // frame_now and line_now are set first
  event  frame_end;               // after the frame's last symbol
  realtime frame_end_time [$];
  realtime line_zero_time [$];    // first symbol of line 0, per case item

  logic [11:0] symbols [PAIRS][$];
  logic [PAIRS-1:0] next_bits;
  logic [PAIRS-1:0] last_bits;
  event bit_tick;

  // SKEW AND JITTER
  // Each pair changes its bit its own skew after the common boundary, moved
  // by a fresh uniform draw within the jitter, so a sampler that sits near
  // an edge sees either bit. The draw lies in 0 to twice the jitter, and the
  // clock edge is held back by the jitter to keep it centred. Only changes
  // are scheduled, because every distinct edge time costs one evaluation of
  // the whole design.
  // An intra-assignment delay blocks the process in Verilator, so the edges
  // wait in a queue per pair instead, which lets a skew exceed one bit time.
  function automatic real edge_delay(int p);
    real draw = $urandom_range(20000) / 10000.0;
    return skew_ps[p] + jitter_ps * draw;
  endfunction

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    realtime edge_time [$];
    logic    edge_level [$];
    event    edge_added;

    always @(bit_tick)
      if (next_bits[p] !== last_bits[p]) begin
        last_bits[p] = next_bits[p];
        edge_time.push_back($realtime + edge_delay(p));
        edge_level.push_back(next_bits[p]);
        -> edge_added;
      end

    initial forever begin
      if (edge_time.size() == 0) @(edge_added);
      if (edge_time[0] > $realtime) #(edge_time[0] - $realtime);
      sensor_data[p] = edge_level.pop_front();
      void'(edge_time.pop_front());
    end
  end

  function automatic real bit_time();
    real phase = 2.0 * 3.14159265358979 * $realtime / (drift_period_us * 1.0e6);
    return bit_ps * (1.0 + drift_ppm * 1.0e-6 * $sin(phase));
  endfunction

  task automatic send_symbol(input logic [11:0] word [PAIRS]);
    for (int k = 11; k >= 0; k--) begin
      for (int p = 0; p < PAIRS; p++) next_bits[p] = word[p][k];
      -> bit_tick;
      #(bit_time() / 2.0 + jitter_ps);
      sensor_clk = ~sensor_clk;
      #(bit_time() / 2.0 - jitter_ps);
    end
  endtask

  task automatic send_train();
    logic [11:0] word [PAIRS];
    for (int p = 0; p < PAIRS; p++) word[p] = 12'hFC0;
    send_symbol(word);
  endtask

  // HEAD SETTINGS
  // The case gives every frame its sixteen skews and the jitter in
  // picoseconds. New skews take effect with the frame's first TRAIN symbol.
  function automatic bit load_skew(int frame);
    int  fd;
    real value;
    string path = $sformatf("%s/skew.txt", frame_dir(case_dir, frame));
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail("head", {"cannot open ", path});
      return 1'b0;
    end
    for (int p = 0; p < PAIRS; p++)
      if ($fscanf(fd, "%f", value) != 1) begin
        fail("head", $sformatf("%s: pair %0d has no skew", path, p));
        $fclose(fd);
        return 1'b0;
      end else begin
        skew_ps[p] = value;
      end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit load_jitter();
    int  fd;
    string path = {case_dir, "/jitter.txt"};
    fd = $fopen(path, "r");
    if (fd == 0 || $fscanf(fd, "%f", jitter_ps) != 1) begin
      fail("head", {"no jitter in ", path});
      if (fd != 0) $fclose(fd);
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  // FRAME LOADING
  // A crc_error event inverts bit 0 of the line's first pixel on one pair,
  // unless the stream already carries a bad CRC on that line.
  function automatic bit load_frame(int frame, output int gap);
    logic [127:0] values[$];
    gap = -1;
    for (int p = 0; p < PAIRS; p++) begin
      string path = $sformatf("%s/pair_%02d.sym", frame_dir(case_dir, frame), p);
      if (!read_hex(path, values)) return 1'b0;
      symbols[p].delete();
      foreach (values[n]) symbols[p].push_back(values[n][11:0]);
    end
    foreach (symbols[0][n])
      if (symbols[0][n] == 12'h5A5) begin
        gap = n;
        break;
      end
    if (gap < 0) begin
      fail("head", $sformatf("frame %0d has no line start", frame));
      return 1'b0;
    end

    foreach (crc_events[e])
      if (crc_events[e].frame == frame) begin
        int start = gap + 86 * crc_events[e].line;
        int p = crc_events[e].pair;
        logic [11:0] crc = '0;
        if (start + 85 >= symbols[p].size()) begin
          fail("head", $sformatf("crc_error beyond frame %0d", frame));
          return 1'b0;
        end
        for (int n = start + 2; n < start + 84; n++) crc = crc12_symbol(crc, symbols[p][n]);
        if (crc == symbols[p][start + 84])
          symbols[p][start + 4][0] = ~symbols[p][start + 4][0];
      end
    return load_skew(frame);
  endfunction

  // STREAM
  initial begin
    int gap;
    logic [11:0] word [PAIRS];

    sensor_clk = 1'b0;
    sensor_data = '0;
    next_bits = '0;
    last_bits = '0;
    foreach (skew_ps[p]) skew_ps[p] = 0.0;
    #1000;

    // the settings arrive with the plusargs at time 0
    if (frames > 0 && !(load_jitter() && load_skew(0))) frames = 0;
    while (!go) send_train();

    for (int frame = 0; frame < frames; frame++) begin
      while (held_item == frame) send_train();
      if (!load_frame(frame, gap)) break;
      for (int n = 0; n < symbols[0].size(); n++) begin
        if (n >= gap && (n - gap) % 86 == 0) begin
          frame_now = frame;
          line_now = (n - gap) / 86;
          if (line_now == 0) line_zero_time.push_back($realtime);
          -> line_start;
          foreach (stop_events[e])
            if (stop_events[e].frame == frame && stop_events[e].line == line_now) begin
              $display("head: clock stopped at frame %0d line %0d for %0.1f us", frame, line_now,
                       stop_events[e].us);
              #(stop_events[e].us * 1.0e6);
            end
        end
        for (int p = 0; p < PAIRS; p++) word[p] = symbols[p][n];
        send_symbol(word);
      end
      frame_end_time.push_back($realtime);
      -> frame_end;
    end

    done = 1'b1;
    forever send_train();
  end
endmodule
