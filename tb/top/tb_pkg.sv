// Shared helpers of the top-level testbench: files, checks and link codes.
package tb_pkg;

  // CHECK COUNTERS
  int unsigned checks_passed = 0;
  int unsigned checks_failed = 0;

  // Repeated failures of one check are counted but printed only ten times.
  int unsigned failures_of [string];

  function automatic void check(bit ok, string name, string detail = "");
    if (ok) begin
      checks_passed++;
      $display("PASS %s %s", name, detail);
      return;
    end
    checks_failed++;
    if (!failures_of.exists(name)) failures_of[name] = 0;
    failures_of[name]++;
    if (failures_of[name] <= 10) $display("FAIL %s %s", name, detail);
    else if (failures_of[name] == 11) $display("FAIL %s: further failures not printed", name);
  endfunction

  function automatic void fail(string name, string detail);
    check(1'b0, name, detail);
  endfunction

  // FILES
  // Reads one hex value a line. A missing file is a failed check, never an
  // empty result, so a case that lacks an expected file cannot pass.
  function automatic bit read_hex(string path, output logic [127:0] values[$]);
    int fd;
    int count;
    logic [127:0] value;
    values.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail("file", {"cannot open ", path});
      return 1'b0;
    end
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%h\n", value);
      if (count != 1) begin
        fail("file", $sformatf("%s: line %0d is not a hex value", path, values.size() + 1));
        $fclose(fd);
        return 1'b0;
      end
      values.push_back(value);
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit file_exists(string path);
    int fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic string frame_dir(string case_dir, int frame);
    return $sformatf("%s/frame_%03d", case_dir, frame);
  endfunction

  // BANDS
  // A case item is a band when its folder holds band.txt with the first site
  // row b, the rows received Rb and the rows recorded n.
  localparam int GRID_ROWS = 100;

  typedef struct {
    bit band;
    int row;
    int received;
    int recorded;
  } band_t;

  function automatic band_t read_band(string case_dir, int frame);
    band_t item = '{band: 1'b0, row: 0, received: 0, recorded: 0};
    int    fd;
    string path = {frame_dir(case_dir, frame), "/band.txt"};
    if (!file_exists(path)) return item;
    fd = $fopen(path, "r");
    if ($fscanf(fd, "%d %d %d", item.row, item.received, item.recorded) != 3
        || item.row < 0 || item.row > 127 || item.received < 0 || item.recorded < 0
        || item.recorded > item.received
        || item.recorded > 0 && item.row + item.recorded > GRID_ROWS)
      fail("file", {"no band row, rows received and rows recorded in ", path});
    $fclose(fd);
    item.band = 1'b1;
    return item;
  endfunction

  // LINK CODES
  localparam logic [31:0] LINK_IDLE  = 32'h3F00_3F00;
  localparam logic [15:0] IDLE_HALF  = 16'h3F00;
  localparam int STALL_WORDS_MAX     = 4;

  function automatic logic [15:0] crc16_word(logic [15:0] crc, logic [31:0] word);
    for (int k = 31; k >= 0; k--) begin
      logic feedback = crc[15] ^ word[k];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc ^= 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [11:0] crc12_symbol(logic [11:0] crc, logic [11:0] symbol);
    for (int k = 11; k >= 0; k--) begin
      logic feedback = crc[11] ^ symbol[k];
      crc = {crc[10:0], 1'b0};
      if (feedback) crc ^= 12'h80F;
    end
    return crc;
  endfunction

  // REGISTER MAP
  localparam logic [23:0] REG_ID            = 24'h000000;
  localparam logic [23:0] REG_DOMAIN_STATUS = 24'h000001;
  localparam logic [23:0] REG_SOFT_RESET    = 24'h000002;
  localparam logic [23:0] REG_SCRATCH       = 24'h000003;
  localparam logic [23:0] REG_LOCK          = 24'h100010;
  localparam logic [23:0] REG_CRC_ERRORS    = 24'h100011;
  localparam logic [23:0] REG_TABLES        = 24'h200000;
  localparam logic [23:0] REG_X0            = 24'h200001;
  localparam logic [23:0] REG_Y0            = 24'h200002;
  localparam logic [23:0] REG_ROWS          = 24'h200003;
  localparam logic [23:0] REG_HIST_SHIFT    = 24'h200004;
  localparam logic [23:0] REG_FRAME_COUNT   = 24'h200010;
  localparam logic [23:0] REG_DRIFT         = 24'h200011;
  localparam logic [23:0] REG_FRAME_STATUS  = 24'h200012;
  localparam logic [23:0] REG_KERNEL        = 24'h210000;
  localparam logic [23:0] REG_CLASS         = 24'h220000;
  localparam logic [23:0] REG_THRESHOLD     = 24'h230000;
  localparam logic [23:0] REG_OFFSET        = 24'h240000;
  localparam logic [23:0] REG_TARGET_ROW0   = 24'h300000;
  localparam logic [23:0] REG_LISTS         = 24'h300010;
  localparam logic [23:0] REG_LISTS_SENT    = 24'h400000;
  localparam logic [23:0] REG_CROP_DROPS    = 24'h200014;
  localparam logic [23:0] REG_RECORD_LOSSES = 24'h200015;
  localparam logic [23:0] REG_MEM_BASE      = 24'h500000;

  // BRING-UP CALIBRATION
  localparam logic [23:0] REG_DELAY         = 24'h100000;
  localparam logic [23:0] REG_BIT_ORDER     = 24'h100013;
  localparam logic [23:0] REG_DELAY_SENSE   = 24'h100014;
  localparam logic [23:0] REG_BIT_WIDTH     = 24'h100015;
  localparam logic [23:0] REG_ERROR_PAIRS   = 24'h100016;
  localparam logic [23:0] REG_EYE           = 24'h100020;
  localparam logic [23:0] REG_CLOCK_DELAY   = 24'h400003;
  localparam logic [23:0] REG_TEST_MODE     = 24'h400004;
  localparam logic [23:0] REG_CAPTURE       = 24'h500004;
  localparam logic [23:0] REG_CALIBRATION   = 24'h500006;
  localparam int          HOST_BIT_WIDTH    = 67;
  localparam int          CALIBRATION_ROW   = 7680;   // first SDRAM row outside the ring

  localparam logic [31:0] ID_VALUE = 32'h46A2_0001;

  // DOMAINS
  // Bit order of DOMAIN_STATUS and SOFT_RESET
  localparam int DOM_RX   = 0;
  localparam int DOM_PIX  = 1;
  localparam int DOM_PLAN = 2;
  localparam int DOM_TX   = 3;
  localparam int DOM_MEM  = 4;
  localparam int DOM_USB  = 5;

  function automatic int domain_index(string name);
    case (name)
      "rx":   return DOM_RX;
      "pix":  return DOM_PIX;
      "plan": return DOM_PLAN;
      "tx":   return DOM_TX;
      "mem":  return DOM_MEM;
      "usb":  return DOM_USB;
      default: return -1;
    endcase
  endfunction

  // A register in each domain that is always readable
  function automatic logic [23:0] domain_probe_register(int domain);
    case (domain)
      DOM_RX:   return REG_LOCK;
      DOM_PIX:  return REG_FRAME_COUNT;
      DOM_PLAN: return REG_LISTS;
      DOM_TX:   return REG_LISTS_SENT;
      DOM_MEM:  return REG_MEM_BASE;
      default:  return REG_SCRATCH;
    endcase
  endfunction

  // EVENTS
  typedef enum int {
    EV_CRC_ERROR,
    EV_STOP_CLOCK,
    EV_RESET,
    EV_STALL,
    EV_TABLES_OPEN,
    EV_TABLES_CLOSE,
    EV_LIST_RESET,
    EV_RECORD_HOLD,
    EV_TEST_MODE,
    EV_RECALIBRATE,
    EV_USB_STOP,
    EV_CAPTURE,
    EV_GRANT,
    EV_POLL
  } event_kind_e;

  typedef struct {
    event_kind_e kind;
    int          frame;
    int          line;
    int          pair;
    real         us;
    int          domain;
    int          target [4];  // new target of a tables event, height 0 for none
    string       table_dir;   // new threshold file of a tables event, or "-"
    string       action;
    int          value;       // {edge, tap} of a capture event, threshold of a grant
    int          site [2];    // site of a grant's or a poll's threshold write
  } case_event_t;

endpackage
