// Proof harness for the crop FIFO write of one tap against the direct room compare.
module room_proof import pix_crop_defs::*; (
  input  logic                  clk,
  input  logic                  rst,
  input  crop_tap_t             tap,
  input  logic                  frame_start,
  input  logic                  flush,
  input  logic [CROP_PTR_W-1:0] read_pointer,
  input  logic [CROP_PTR_W-1:0] pixel_pointer,
  output logic                  room_match
);
  localparam int DEPTH = 2 ** (CROP_PTR_W - 1);

  logic [CROP_PTR_W-1:0] write_pointer, head;

  // verilator lint_off PINCONNECTEMPTY
  pix_crop_tap u_tap (
    .clk, .rst, .tap, .frame_start, .flush, .write_pointer, .read_pointer,
    .read_key(), .pixel_pointer, .pixel_select(1'b0), .read_pixels()
  );
  // verilator lint_on PINCONNECTEMPTY

  // DIRECT COMPARE
  // The free space is the write pointer less the head pointer of the cycle
  // before, both taken when the entry is written.
  always_ff @(posedge clk or posedge rst)
    if (rst) head <= '0;
    else     head <= pixel_pointer;

  wire [CROP_PTR_W-1:0] used = write_pointer - head;

  wire expected = (u_tap.emit_site && used <= CROP_PTR_W'(DEPTH - 2))
                  || (u_tap.emit_marker && used <= CROP_PTR_W'(DEPTH - 1));

  assign room_match = u_tap.write == expected;
endmodule
