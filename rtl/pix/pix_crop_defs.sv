// Formats of the crop path between the lanes and the record stream.
package pix_crop_defs;

  localparam int CROP_PIXELS = 6;
  localparam int CROP_W      = 12 * CROP_PIXELS;
  localparam int CROP_PTR_W  = 10;    // lane crop FIFO of 512 entries, one block RAM wide

  // TAP POINT OF A LANE
  // One accepted word of a crop line, registered at the lane.
  typedef struct packed {
    logic        pixel;     // pixel with u in 5..10 of a site in the grid
    logic        line_end;  // end of a crop line
    logic [11:0] value;
    logic [6:0]  column;    // site column
    logic [2:0]  slot;      // u - 5
    logic [6:0]  row;       // site row
    logic [2:0]  line;      // v - 5
  } crop_tap_t;

  // LANE CROP ENTRY
  // A site entry holds the pixels of one site that the lane saw. The marker
  // closes the lane's crop line and may carry the left part of a site that
  // continues in the next stripe.
  typedef struct packed {
    logic              marker;
    logic              has_site;
    logic [1:0]        frame;     // frame number mod 4
    logic [9:0]        line;      // 6 * site row + crop line
    logic [6:0]        column;
    logic              first;     // holds u = 5
    logic              last;      // holds u = 10
    logic [CROP_W-1:0] pixels;    // u - 5 at bits 12(u-5) + 11 : 12(u-5)
  } crop_entry_t;

  // The merger's part of an entry, the same bits as the top of crop_entry_t.
  typedef struct packed {
    logic       marker;
    logic       has_site;
    logic [1:0] frame;
    logic [9:0] line;
    logic [6:0] column;
    logic       first;
    logic       last;
  } crop_key_t;

endpackage
