// Admits each line on all stripes at once, or drops it everywhere.
module rx_line_control import fyne_pkg::*; (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [PAIRS-1:0]       locked,
  input  logic [PAIRS-1:0]       framing_error,
  input  logic [PAIRS-1:0]       overflow,
  input  logic [PAIRS-1:0]       after_gap,
  input  logic [PAIRS-1:0]       header_valid,
  input  logic [PAIRS-1:0][23:0] header,
  input  logic [STRIPES-1:0]     writer_idle,
  input  logic [STRIPES-1:0]     fifo_peer_reset,

  output logic                   accepting,
  output logic                   flush,
  output logic                   start,
  output logic [23:0]            line_header,     // header of the last admitted line
  output logic                   header_mismatch
);
  // Headers of one line may arrive this many cycles apart, which covers a
  // pair skew of up to four symbols.
  localparam int WINDOW_CYCLES = 12;

  // STATUS REGISTERS
  // Every wide reduction is registered once, because its inputs come from
  // all sixteen pairs and all eight stripes across the device.
  logic armed;
  logic all_locked, writers_ready, fault;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      all_locked    <= 1'b0;
      writers_ready <= 1'b0;
      fault         <= 1'b0;
      accepting     <= 1'b0;
    end else begin
      all_locked    <= &locked;
      writers_ready <= &writer_idle && !(|fifo_peer_reset);
      fault         <= |framing_error || |overflow || |fifo_peer_reset;
      // Without a line in flight the receiver only takes a packet that may
      // start a frame, which needs every pair locked and every writer free.
      accepting     <= armed || (all_locked && writers_ready);
    end

  // HEADER COLLECTION
  // Arrivals are counted a cycle late, to match the two-stage header check.
  logic [PAIRS-1:0] arrived, header_seen;
  logic [3:0]       wait_count;
  logic             decide;

  assign decide = |arrived && (&arrived || wait_count == 4'(WINDOW_CYCLES - 1));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      header_seen <= '0;
      arrived     <= '0;
      wait_count  <= '0;
    end else if (decide) begin
      header_seen <= header_valid;
      arrived     <= '0;
      wait_count  <= '0;
    end else begin
      header_seen <= header_valid;
      arrived <= arrived | header_seen;
      if (|arrived) wait_count <= wait_count + 4'd1;
    end

  // HEADER CHECK
  // Each header is compared with pair 0 in six 4-bit pieces a cycle after it
  // changes, and the pieces are combined in the next cycle. The result is
  // ready when its arrival bit is, because arrival is delayed as much.
  logic                  checking;
  logic [23:0]           start_header;
  logic                  all_arrived, agree, frame_start;
  logic [PAIRS-1:0][5:0] piece_same;
  logic [PAIRS-1:0]      same;

  always_ff @(posedge clk)
    for (int p = 0; p < PAIRS; p++) begin
      for (int i = 0; i < 6; i++) piece_same[p][i] <= header[p][4*i +: 4] == header[0][4*i +: 4];
      same[p] <= &piece_same[p];
    end

  always_ff @(posedge clk)
    if (decide) begin
      all_arrived  <= &arrived;
      agree        <= &same;
      frame_start  <= header[0][22:12] == 11'd0 && &after_gap;
      start_header <= header[0];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) checking <= 1'b0;
    else     checking <= decide;

  // LINE HEADER
  // One register serves every writer's LINE_START. It changes only at the
  // next start, when every writer is idle and its LINE_START has left.
  always_ff @(posedge clk)
    if (start) line_header <= start_header;

  // DECISION
  // The writers usually still hold the tail of the previous line when the
  // next headers agree, because two pairs deliver exactly what a lane takes.
  // The decision therefore waits for them, for as long as the pair buffers
  // can hold the new line's first pixels.
  localparam int WAIT_CYCLES = 32;

  logic                           admit, waiting;
  logic [$clog2(WAIT_CYCLES)-1:0] wait_cycles;

  assign admit = all_arrived && agree && !fault && (armed || frame_start);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      armed           <= 1'b0;
      flush           <= 1'b0;
      start           <= 1'b0;
      header_mismatch <= 1'b0;
      waiting         <= 1'b0;
      wait_cycles     <= '0;
    end else begin
      flush           <= 1'b0;
      start           <= 1'b0;
      header_mismatch <= 1'b0;

      if (fault) armed <= 1'b0;

      if (checking) wait_cycles <= '0;
      else if (waiting) wait_cycles <= wait_cycles + 1'b1;

      if (checking || waiting) begin
        if (admit && writers_ready) begin
          armed   <= 1'b1;
          start   <= 1'b1;
          waiting <= 1'b0;
        end else if (admit && (checking || wait_cycles != $bits(wait_cycles)'(WAIT_CYCLES - 1))) begin
          waiting <= 1'b1;
        end else begin
          armed           <= 1'b0;
          flush           <= 1'b1;
          waiting         <= 1'b0;
          header_mismatch <= checking && all_arrived && !agree;
        end
      end
    end
endmodule
