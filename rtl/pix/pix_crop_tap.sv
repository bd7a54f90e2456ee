// Crop tap of one lane: site entries of the central 6x6 pixels and the lane's crop FIFO.
module pix_crop_tap import pix_crop_defs::*; (
  input  logic                  clk,
  input  logic                  rst,

  input  crop_tap_t             tap,
  input  logic                  frame_start,   // same chain stage as the lane's own
  input  logic                  flush,

  output logic [CROP_PTR_W-1:0] write_pointer,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CROP_PTR_W-1:0] read_pointer,   // the merger's read ahead of its keys
  /* verilator lint_on UNUSEDSIGNAL */
  output crop_key_t             read_key,       // place read_pointer of the cycle before
  input  logic [CROP_PTR_W-1:0] pixel_pointer,  // the merger's head, which frees places
  input  logic                  pixel_select,   // the record unit takes this lane's pixels next
  output logic [CROP_W-1:0]     read_pixels     // place pixel_pointer of two cycles before, zero unless selected
);
  localparam int PTR_W = CROP_PTR_W;
  localparam int DEPTH = 2 ** (PTR_W - 1);

  // INPUT REGISTERS
  // The lane stops its crop words at the chain stage of flush, but its tap
  // register still brings the word of the cycle before, which reaches tap_q
  // a cycle after flush_q. The assembly is therefore cleared by flush_late,
  // so no pixel of an aborted frame is left for the next frame's first site.
  crop_tap_t  tap_q;
  logic       start_q, flush_q, flush_late;
  logic [1:0] frame;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tap_q      <= '0;
      start_q    <= 1'b0;
      flush_q    <= 1'b0;
      flush_late <= 1'b0;
      frame      <= 2'd3;      // the first frame is number 0
    end else begin
      tap_q      <= tap;
      start_q    <= frame_start;
      flush_q    <= flush;
      flush_late <= flush_q;
      if (start_q) frame <= frame + 2'd1;
    end

  // SITE ASSEMBLY
  // A site entry is written one cycle after its u = 10 pixel and the marker
  // one cycle after the line end. Neither can meet a crop pixel there, so the
  // assembly register is simply cleared after each write.
  logic [CROP_W-1:0] pixels;
  logic [6:0]        column;
  logic              pending, first, last;
  logic              emit_site, emit_marker;
  logic [9:0]        line_index;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pixels      <= '0;
      pending     <= 1'b0;
      first       <= 1'b0;
      last        <= 1'b0;
      emit_site   <= 1'b0;
      emit_marker <= 1'b0;
    end else if (flush_late) begin
      pixels      <= '0;
      pending     <= 1'b0;
      first       <= 1'b0;
      last        <= 1'b0;
      emit_site   <= 1'b0;
      emit_marker <= 1'b0;
    end else begin
      emit_site   <= tap_q.pixel && tap_q.slot == 3'd5;
      emit_marker <= tap_q.line_end;

      if (emit_site || emit_marker) begin
        pixels  <= '0;
        pending <= 1'b0;
        first   <= 1'b0;
        last    <= 1'b0;
      end

      if (tap_q.pixel) begin
        for (int u = 0; u < CROP_PIXELS; u++)
          if (tap_q.slot == 3'(u)) pixels[12*u +: 12] <= tap_q.value;
        pending <= 1'b1;
        if (tap_q.slot == 3'd0) first <= 1'b1;
        if (tap_q.slot == 3'd5) last  <= 1'b1;
      end
    end

  always_ff @(posedge clk) begin
    if (tap_q.pixel) column <= tap_q.column;
    if (tap_q.pixel || tap_q.line_end)
      line_index <= 10'({tap_q.row, 2'b00}) + 10'({tap_q.row, 1'b0}) + 10'(tap_q.line);
  end

  // LANE FIFO
  // Keys and pixels are kept in separate block RAMs, so the record side can
  // read the keys ahead and the pixels of its head only. Places are freed by
  // the head pointer, which is seen here a cycle late, so the free space seen
  // here is never more than the true one. A site entry needs two free
  // places, which keeps one for the marker of its line. Entries that find no
  // place are dropped, and the record side fills their crops with zeros.
  (* ram_style = "block", no_rw_check *)
  crop_key_t         key_mem [DEPTH];
  (* ram_style = "block", no_rw_check *)
  logic [CROP_W-1:0] pixel_mem [DEPTH];
  crop_entry_t       entry;

  // ROOM
  // The room checks are made a cycle ahead, once for a cycle without a write
  // and once for a cycle with one, and the write of that cycle picks the
  // result. The block RAM enables are then a LUT level after registers
  // instead of behind the pointer subtraction.
  wire [PTR_W-1:0] used_kept  = write_pointer - pixel_pointer;
  wire [PTR_W-1:0] used_moved = write_pointer + 1'b1 - pixel_pointer;

  logic site_room_kept, site_room_moved, marker_room_kept, marker_room_moved, wrote;
  logic write;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      site_room_kept    <= 1'b1;
      site_room_moved   <= 1'b1;
      marker_room_kept  <= 1'b1;
      marker_room_moved <= 1'b1;
      wrote             <= 1'b0;
    end else begin
      site_room_kept    <= used_kept <= PTR_W'(DEPTH - 2);
      site_room_moved   <= used_moved <= PTR_W'(DEPTH - 2);
      marker_room_kept  <= used_kept <= PTR_W'(DEPTH - 1);
      marker_room_moved <= used_moved <= PTR_W'(DEPTH - 1);
      wrote             <= write;
    end

  wire site_room   = wrote ? site_room_moved : site_room_kept;
  wire marker_room = wrote ? marker_room_moved : marker_room_kept;
  assign write     = (emit_site && site_room) || (emit_marker && marker_room);

  always_comb begin
    entry.marker   = emit_marker;
    entry.has_site = emit_site || pending;
    entry.frame    = frame;
    entry.line     = line_index;
    entry.column   = column;
    entry.first    = first;
    entry.last     = last;
    entry.pixels   = pixels;
  end

  // The record side reads a place only after it has seen the write pointer
  // pass it, so a read never meets the write of the same place.
  always_ff @(posedge clk)
    if (write) begin
      key_mem[write_pointer[PTR_W-2:0]]   <= entry[$bits(crop_entry_t)-1:CROP_W];
      pixel_mem[write_pointer[PTR_W-2:0]] <= entry.pixels;
    end

  // The pixels pass one more register, because the block RAM output is
  // late in the cycle. That register is held at zero unless the record unit
  // selects this lane, so the record unit combines the eight lanes with an
  // OR and no lane select reaches the 72 bits of every lane.
  logic [CROP_W-1:0] pixels_read;

  always_ff @(posedge clk) begin
    read_key    <= key_mem[read_pointer[PTR_W-2:0]];
    pixels_read <= pixel_mem[pixel_pointer[PTR_W-2:0]];
    read_pixels <= pixel_select ? pixels_read : '0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) write_pointer <= '0;
    else if (write) write_pointer <= write_pointer + 1'b1;
endmodule
