// Pixel domain: register port, table broadcast, frame control, eight lanes and the site unit.
module pix_top import fyne_pkg::*, pix_defs::*; (
  input  logic              clk,            // pix 100 MHz
  input  logic              rst,
  input  logic [7:0]        stripe_valid,
  output logic [7:0]        stripe_ready,
  input  pix_word_t [7:0]   stripe_word,
  input  logic              link_lost,      // pix domain level
  input  logic              rx_in_reset,    // pix domain level
  output logic              tok_valid,      // into the pix-to-plan async FIFO (32 deep)
  input  logic              tok_ready,
  output occ_token_t        tok,
  input  logic [15:0]       lists_done,     // pix domain, binary, from the planner via a gray crossing
  input  logic              plan_reset,     // pix domain level, the crossing holds its write side
  input  logic              old_lists_due,  // pix domain level, lists of tokens from before a pix reset
  output logic              tables_granted, // pix domain level
  input  logic              reg_valid,      // register port: one request at a time, exactly one
  input  reg_req_t          reg_req,        //   rsp_valid pulse per reg_valid pulse;
  output logic              rsp_valid,      //   reg_req.addr[19:0] is the offset inside 0x2xxxxx
  output reg_rsp_t          rsp,

  output logic                      result_valid,   // last frame's results updated
  output logic signed [DRIFT_W-1:0] drift_x,
  output logic signed [DRIFT_W-1:0] drift_y,
  output logic                      drift_valid,
  input  logic [7:0]                hist_addr = '0,
  output logic [HIST_COUNT_W-1:0]   hist_count,     // one cycle after hist_addr
  output logic                      site_valid,
  output partial_t                  site_sum,

  output logic                      rec_valid,      // into the pix-to-mem staging FIFO
  input  logic                      rec_ready,
  output pix_record_t               rec_entry
);
  // TABLE REGISTERS
  // They keep their values through a pix reset, like the table memories.
  /* verilator lint_off PROCASSINIT */
  logic [6:0] x0         = '0;
  logic [6:0] y0         = '0;
  logic [6:0] rows       = 7'd100;
  logic [4:0] hist_shift = 5'd8;
  /* verilator lint_on PROCASSINIT */

  logic tables_request;

  // RESET TREE
  // rst sets every register of the tree at once, and the release travels down
  // a chain with one register per group, so no copy drives more than one
  // group. A chain is used because yosys merges parallel copies of a register
  // whatever their attributes. The frame controller leaves reset one cycle
  // after rst, the record writer and site unit follow, and lane k leaves it
  // k + 4 cycles after rst, so every lane is running before a frame start can
  // reach it through the control chain. The register port takes rst itself
  // and takes a request in the first cycle after it.
  //
  // The lanes' registers of the chain are set by a local copy of rst, two
  // registers that the placer can put between the clock unit and the lanes,
  // because rst reaches the lanes from the clock unit at the far edge (run
  // D2: 9.45 ns on one net into lane 3). The copy asserts with rst and
  // releases two cycles after it, before the chain's release reaches the
  // first lane register, so every group leaves reset in the same cycle as
  // before.
  logic [2:0]       reset_chain;    // control, record, site
  // Each register of the chain sets its lane and feeds the next one.
  /* verilator lint_off SYNCASYNCNET */
  logic [LANES-1:0] lane_chain;     // lanes 0 to 7
  /* verilator lint_on SYNCASYNCNET */
  logic             control_rst, record_rst, site_rst, lanes_rst;
  logic [LANES-1:0] lane_rst;

  reset_sync #(.STAGES(2)) u_lanes_reset (.clk(clk), .rst_in(rst), .rst_out(lanes_rst));

  always_ff @(posedge clk or posedge rst)
    if (rst) reset_chain <= '1;
    else     reset_chain <= {reset_chain[1:0], 1'b0};

  always_ff @(posedge clk or posedge lanes_rst)
    if (lanes_rst) lane_chain <= '1;
    else           lane_chain <= {lane_chain[LANES-2:0], reset_chain[2]};

  assign control_rst = reset_chain[0];
  assign record_rst  = reset_chain[1];
  assign site_rst    = reset_chain[2];
  assign lane_rst    = lane_chain;

  // FRAME STATE
  // The receiving frame owns the lanes. The closing frame has all its lines
  // and waits for the site unit to finish its rows. A frame can start on the
  // lanes while the one before is still closing or dividing its drift.
  typedef enum logic {F_IDLE, F_RECEIVE} frame_state_e;

  frame_state_e frame_state;
  logic [15:0]  frame_count;         // frames started
  logic [15:0]  frame_number;
  logic         frame_open, frame_bad;
  logic [LANES-1:0] lanes_done;
  logic [3:0]   count_delay;
  logic         frame_start, lane_flush, counting;
  logic         fault;               // link_lost or rx_in_reset, registered
  logic         restart_any, bad_any;
  logic         zero_waiting;        // lane 0 holds line 0, registered
  logic [7:0]   zero_band;           // HDR0 bits 11:4 of that line 0
  logic         frame_band;          // the receiving frame is a band
  logic [6:0]   frame_first;         // its first site row
  logic         close_band, close_band_bad;
  logic [LANES-1:0] done_event;
  logic         start_due, end_due;  // tokens of the receiving frame held behind the closing one
  logic         closing, close_open, close_bad;
  logic [15:0]  close_number;
  logic         site_active, site_open, frame_lost;
  logic [15:0]  site_number;
  logic [3:0]   final_status;
  logic [15:0]  final_frame;
  logic         result_pending;
  logic [3:0]   pending_status;
  logic [15:0]  pending_frame;
  logic [3:0]   last_status;
  logic [15:0]  last_frame;
  logic         last_drift_valid;
  logic signed [DRIFT_W-1:0] last_drift_x, last_drift_y;
  logic [15:0]  crop_drops;          // crops recorded with pixels missing
  logic [15:0]  record_losses;       // record entries dropped while the stream was held

  // REGISTER PORT
  // A request is registered as it comes, decoded into registers and acted
  // on in the third cycle, so neither the route from the bus nor the decode
  // reaches the answer, the table writes or the grant.
  logic     port_valid;
  reg_req_t port_request;

  always_ff @(posedge clk or posedge rst)
    if (rst) port_valid <= 1'b0;
    else     port_valid <= reg_valid;

  always_ff @(posedge clk)
    port_request <= reg_req;

  wire [19:0] address      = port_request.addr[19:0];
  wire [6:0]  table_row    = address[13:7];
  wire [6:0]  table_col    = address[6:0];
  wire        site_ok      = address[15:14] == 2'b00 && table_row < 7'(GRID) && table_col < 7'(GRID);
  wire        is_kernel    = address[19:12] == 8'h10;
  wire        is_class     = address[19:16] == 4'h2 && site_ok;
  wire        is_threshold = address[19:16] == 4'h3 && site_ok;
  wire        is_offset    = address[19:16] == 4'h4 && address[15:0] < 16'(FRAME_COLS);
  wire        is_table     = is_kernel || is_class || is_threshold || is_offset
                             || (address >= 20'h00001 && address <= 20'h00004);
  wire [31:0] wdata        = port_request.wdata;

  // kernel index {bank, class, v mod 8, u mod 8}
  wire [13:0] table_index  = is_kernel ? 14'({address[7], address[3], address[11:8], address[6:4], address[2:0]})
                           : is_offset ? 14'(address[10:0]) : {table_row, table_col};

  table_write_t            table_a;
  logic                    threshold_we;
  logic [13:0]             threshold_waddr;
  logic [THRESH_W-1:0]     threshold_wdata;

  logic                request_valid, request_write;
  logic                request_control, request_table, request_kernel, request_class, request_offset;
  logic                request_threshold;
  logic                request_in_range;     // write value inside the range of X0 to HIST_SHIFT
  logic [2:0]          request_setting;      // 1 to 4 for X0 to HIST_SHIFT, else 0
  logic [2:0]          request_read;         // register read, 7 for none
  logic [13:0]         request_index;
  logic [6:0]          request_row, request_col;
  logic [THRESH_W-1:0] request_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) request_valid <= 1'b0;
    else     request_valid <= port_valid;

  always_ff @(posedge clk) begin
    request_write     <= port_request.write;
    request_control   <= address == 20'h00000;
    request_table     <= is_table;
    request_kernel    <= is_kernel;
    request_class     <= is_class;
    request_offset    <= is_offset;
    request_threshold <= is_threshold;
    request_index     <= table_index;
    request_row       <= table_row;
    request_col       <= table_col;
    request_data      <= wdata[THRESH_W-1:0];

    case (address[2:0])
      3'd1, 3'd2: request_in_range <= wdata <= 32'(ORIGIN_MAX);
      3'd3:       request_in_range <= wdata >= 32'd1 && wdata <= 32'(GRID);
      default:    request_in_range <= wdata <= 32'(SUM_W - 1);
    endcase

    request_read    <= 3'd7;
    request_setting <= 3'd0;
    case (address)
      20'h00000: request_read    <= 3'd0;
      20'h00001: request_setting <= 3'd1;
      20'h00002: request_setting <= 3'd2;
      20'h00003: request_setting <= 3'd3;
      20'h00004: request_setting <= 3'd4;
      20'h00010: request_read    <= 3'd1;
      20'h00011: request_read    <= 3'd2;
      20'h00012: request_read    <= 3'd3;
      20'h00013: request_read    <= 3'd4;
      20'h00014: request_read    <= 3'd5;
      20'h00015: request_read    <= 3'd6;
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rsp_valid      <= 1'b0;
      rsp            <= '0;
      tables_request <= 1'b0;
      table_a        <= '0;
      threshold_we   <= 1'b0;
    end else begin
      rsp_valid    <= request_valid;
      rsp          <= '0;
      table_a.kind  <= TW_NONE;
      table_a.index <= request_index;
      table_a.data  <= request_data[17:0];
      threshold_we <= 1'b0;

      if (request_valid && request_write) begin
        if (request_control) begin
          tables_request <= request_data[0];
        end else if (!request_table) begin
          rsp.error <= 1'b1;
        end else if (!tables_granted) begin
          rsp.error <= 1'b1;
        end else if (request_kernel) begin
          table_a.kind <= TW_KERNEL;
        end else if (request_class) begin
          table_a.kind <= TW_CLASS;
        end else if (request_offset) begin
          table_a.kind <= TW_OFFSET;
        end else if (request_threshold) begin
          threshold_we <= 1'b1;
        end else begin
          rsp.error <= !request_in_range;
        end
      end else if (request_valid) begin
        case (request_read)
          3'd0:    rsp.rdata <= {30'd0, tables_granted, tables_request};
          3'd1:    rsp.rdata <= {16'd0, frame_count};
          3'd2:    rsp.rdata <= {last_drift_y, last_drift_x};
          3'd3:    rsp.rdata <= {last_frame, 11'd0, last_drift_valid, last_status};
          3'd4:    rsp.rdata <= {31'd0, link_lost};
          3'd5:    rsp.rdata <= {16'd0, crop_drops};
          3'd6:    rsp.rdata <= {16'd0, record_losses};
          default: rsp.error <= !request_table;
        endcase
      end
    end

  always_ff @(posedge clk)
    if (request_valid && request_write && tables_granted && request_in_range)
      case (request_setting)
        3'd1:    x0         <= request_data[6:0];
        3'd2:    y0         <= request_data[6:0];
        3'd3:    rows       <= request_data[6:0];
        3'd4:    hist_shift <= request_data[4:0];
        default: ;
      endcase

  // TABLE BROADCAST
  // Writes pass the lanes in a chain of registers, one stage per lane, so no
  // register drives more than one lane's banks and synthesis finds no copies
  // to merge. The frame start and flush take the same chain, so every lane
  // sees them in order with the writes, and a write accepted before a start
  // lands two cycles before the lane can read its tables for that frame.
  always_ff @(posedge clk)
    threshold_waddr <= ({7'd0, request_row} << 6) + ({7'd0, request_row} << 5) + ({7'd0, request_row} << 2)
                       + {7'd0, request_col};

  always_ff @(posedge clk)
    threshold_wdata <= request_data[THRESH_W-1:0];

  table_write_t table_chain [LANES];
  logic [2:0]   control_chain [LANES];   // {frame_start, flush, link fault}

  table_write_t table_feed [LANES];
  logic [2:0]   control_feed [LANES];

  // The frame start and the flush enter stage 0 through LUTs of their own
  // in synthesis. The packer puts a LUT that feeds only a register with that
  // register, so without them the decisions themselves were placed with
  // stage 0 at lane 0, away from the frame controller that also uses them.
  logic [1:0] control_entry;    // {start, flush}

  for (genvar b = 0; b < 2; b++) begin : g_control_entry
    wire decision = b == 1 ? frame_start : lane_flush;
`ifdef SYNTHESIS
    LUT4 #(.INIT(16'hAAAA)) u_entry (.A(decision), .B(1'b0), .C(1'b0), .D(1'b0), .Z(control_entry[b]));
`else
    assign control_entry[b] = decision;
`endif
  end

  always_comb begin
    table_feed[0]   = table_a;
    control_feed[0] = {control_entry, fault};
    for (int k = 1; k < LANES; k++) begin
      table_feed[k]   = table_chain[k-1];
      control_feed[k] = control_chain[k-1];
    end
  end

  // Stage k takes lane k's reset, because it sits with that lane.
  for (genvar k = 0; k < LANES; k++) begin : g_chain
    table_write_t table_stage;
    logic [2:0]   control_stage;

    always_ff @(posedge clk or posedge lane_rst[k])
      if (lane_rst[k]) begin
        table_stage   <= '0;
        control_stage <= '0;
      end else begin
        table_stage   <= table_feed[k];
        control_stage <= control_feed[k];
      end

    assign table_chain[k]   = table_stage;
    assign control_chain[k] = control_stage;
  end

  // GEOMETRY
  // x0, y0 and rows reach the lanes through the same kind of chain. They
  // change only while the tables are open, so a copy that is a few cycles
  // late is exact for every frame that starts closed.
  localparam logic [128*ROW_ENTRY_W-1:0] ROW_TABLE = row_table();

  typedef struct packed {
    logic [6:0]        x0;
    logic [6:0]        rows;
    logic signed [7:0] row_start;
    logic [3:0]        row_start_v;
  } geometry_t;

  logic signed [7:0] row_start;
  logic [3:0]        row_start_v;
  geometry_t         geometry_chain [LANES];

  always_ff @(posedge clk)
    {row_start, row_start_v} <= ROW_TABLE[y0*ROW_ENTRY_W +: ROW_ENTRY_W];

  always_ff @(posedge clk) begin
    geometry_chain[0] <= '{x0: x0, rows: rows, row_start: row_start, row_start_v: row_start_v};
    for (int k = 1; k < LANES; k++)
      geometry_chain[k] <= geometry_chain[k-1];
  end

  // LANES
  logic [LANES-1:0]                   lane_restart, lane_bad, lane_done;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]                   lane_waiting;    // frames start on stripe 0
  logic [LANES-1:0][7:0]              lane_band;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0][1:0]              slot_full;
  logic [1:0]                         slot_collect;
  logic [LANES-1:0]                   read_enable;
  logic                               read_slot;
  logic [LANES-1:0][3:0]              read_index;
  logic [LANES-1:0][PARTIAL_W-1:0]    read_data;
  pix_crop_defs::crop_tap_t [LANES-1:0] crop_tap;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    pix_lane #(.LANE(k)) u_lane (
      .clk          (clk),
      .rst          (lane_rst[k]),
      .stripe_valid (stripe_valid[k]),
      .stripe_ready (stripe_ready[k]),
      .stripe_word  (stripe_word[k]),
      .x0           (geometry_chain[k].x0),
      .rows         (geometry_chain[k].rows),
      .row_start    (geometry_chain[k].row_start),
      .row_start_v  (geometry_chain[k].row_start_v),
      .frame_start  (control_chain[k][2]),
      .flush_in     (control_chain[k][1]),
      .fault_in     (control_chain[k][0]),
      .waiting      (lane_waiting[k]),
      .waiting_band (lane_band[k]),
      .restart      (lane_restart[k]),
      .line_bad     (lane_bad[k]),
      .done         (lane_done[k]),
      .slot_full    (slot_full[k]),
      .slot_collect (slot_collect),
      .read_enable  (read_enable[k]),
      .read_slot    (read_slot),
      .read_index   (read_index[k]),
      .read_data    (read_data[k]),
      .table_write  (table_chain[k]),
      .crop_tap     (crop_tap[k])
    );
  end

  // SITE UNIT
  logic            site_begin, site_abort, site_finish, divide_start, divide_enable;
  logic            divide_start_q, divide_enable_q, divider_busy;
  logic            row_valid, site_idle, result_busy;
  logic [6:0]      row_index, rows_done;
  logic            rows_complete;
  logic [GRID-1:0] row_bits;

  pix_site u_site (
    .clk             (clk),
    .rst             (site_rst),
    .x0              (x0),
    .rows            (rows),
    .hist_shift      (hist_shift),
    .active          (site_active),
    .frame_begin     (site_begin),
    .band            (start_now ? zero_band[7] : frame_band),
    .band_row        (start_now ? zero_band[6:0] : frame_first),
    .detect          (!site_open),
    .abort           (site_abort),
    .finish          (site_finish),
    .divide_start    (divide_start_q),
    .divide_enable   (divide_enable_q),
    .slot_full       (slot_full),
    .slot_collect    (slot_collect),
    .read_enable     (read_enable),
    .read_slot       (read_slot),
    .read_index      (read_index),
    .read_data       (read_data),
    .row_valid       (row_valid),
    .row_index       (row_index),
    .rows_done       (rows_done),
    .row_bits        (row_bits),
    .idle            (site_idle),
    .rows_complete   (rows_complete),
    .threshold_we    (threshold_we),
    .threshold_waddr (threshold_waddr),
    .threshold_wdata (threshold_wdata),
    .result_busy     (result_busy),
    .result_valid    (result_valid),
    .drift_x         (drift_x),
    .drift_y         (drift_y),
    .drift_valid     (drift_valid),
    .hist_addr       (hist_addr),
    .hist_count      (hist_count),
    .site_valid      (site_valid),
    .site_sum        (site_sum)
  );

  // LINK AND LANE EVENTS
  // Registered before any decision, because the receiver's levels and the
  // lanes' flags arrive from across the die. The lane events keep their
  // relative order, so a bad last line still arrives with its done flag.
  always_ff @(posedge clk or posedge control_rst)
    if (control_rst) begin
      fault        <= 1'b0;
      zero_waiting <= 1'b0;
      zero_band    <= '0;
      restart_any  <= 1'b0;
      bad_any      <= 1'b0;
      done_event   <= '0;
    end else begin
      fault        <= link_lost || rx_in_reset;
      zero_waiting <= lane_waiting[0];
      zero_band    <= lane_band[0];
      restart_any  <= |lane_restart;
      bad_any      <= |lane_bad;
      done_event   <= lane_done;
    end

  // FRAME CONTROL
  // Lane events count only once COUNT_DELAY cycles have passed after the
  // start. By then every lane has been flushed of the frame before, whose
  // last events may still be on their way.
  wire start_now    = frame_state == F_IDLE && zero_waiting && !fault
                      && !start_due && !end_due && !result_pending;
  wire abort_now    = frame_state == F_RECEIVE && (fault || (counting && restart_any));
  wire all_done     = counting && &(lanes_done | done_event);
  wire hand_over    = frame_state == F_RECEIVE && !abort_now && all_done && !closing && !start_due;
  wire rows_missing = !rows_complete;
  wire close_drift  = !close_open && !frame_lost && !rows_missing;

  // A close that divides waits for the divider, and an end waits while a
  // result is already pending. Neither wait happens at the link's rates,
  // because a frame with rows takes at least 16 lines.
  wire close_now    = closing && site_idle && !result_pending && !(close_drift && divider_busy);

  // Token order: the closing frame's end, then the receiving frame's start,
  // then its end if it was aborted meanwhile.
  wire start_push   = (start_now || start_due) && !closing;
  wire end_push     = (abort_now || end_due) && !closing && !start_push && !start_due && !result_pending;

  logic [3:0] close_status;
  logic [6:0] close_rows;             // band rows recorded

  always_comb begin
    if (frame_lost || rows_missing) close_status = ST_ABORTED;
    else if (close_bad)             close_status = ST_POISONED;
    else if (close_open)            close_status = ST_TABLES_OPEN;
    else if (close_band_bad)        close_status = ST_BAD_BAND;
    else                            close_status = ST_OK;
  end

  assign close_rows = close_band ? rows_done : 7'd0;

  // BAND LENGTH
  // Stripe 0's line ends are counted as the lane takes them from the
  // receiver, in site rows Rb = (lines - 4) / 12 and a phase of
  // (lines + 8) mod 12. The band fits when its line count is exactly
  // 12 Rb + 4 with Rb of 1 or more and its rows end at row 100 or before.
  // The last line end is counted long before the last lane reports it.
  logic       line_end_taken, phase_wrapped, band_fits;
  logic [3:0] band_phase;
  logic [7:0] band_rows;

  always_ff @(posedge clk or posedge control_rst)
    if (control_rst) begin
      line_end_taken <= 1'b0;
      phase_wrapped  <= 1'b0;
      band_phase     <= '0;
      band_rows      <= '0;
      band_fits      <= 1'b0;
    end else begin
      line_end_taken <= stripe_valid[0] && stripe_ready[0] && stripe_word[0].kind == PW_LINE_END;

      if (start_now) begin
        phase_wrapped <= 1'b0;
        band_phase    <= 4'd8;
        band_rows     <= '0;
      end else if (line_end_taken && frame_state == F_RECEIVE) begin
        if (band_phase == 4'd11) begin
          band_phase    <= '0;
          phase_wrapped <= 1'b1;
          if (phase_wrapped) band_rows <= band_rows + 8'd1;
        end else begin
          band_phase <= band_phase + 4'd1;
        end
      end

      band_fits <= band_phase == '0 && band_rows != '0 && 9'(frame_first) + 9'(band_rows) <= 9'(GRID);
    end

  assign frame_start = start_now;
  assign lane_flush  = abort_now;
  assign site_begin  = start_push && !abort_now && !end_due;
  assign site_abort  = abort_now && site_active && !closing;
  assign site_finish = close_now;

  always_ff @(posedge clk or posedge control_rst)
    if (control_rst) begin
      frame_state  <= F_IDLE;
      counting     <= 1'b0;
      frame_count  <= '0;
      frame_number <= '0;
      frame_open   <= 1'b0;
      frame_bad    <= 1'b0;
      lanes_done   <= '0;
      count_delay  <= '0;
      start_due    <= 1'b0;
      end_due      <= 1'b0;
      closing      <= 1'b0;
      close_open   <= 1'b0;
      close_bad    <= 1'b0;
      frame_band   <= 1'b0;
      frame_first  <= '0;
      close_band   <= 1'b0;
      close_band_bad <= 1'b0;
      close_number <= '0;
      site_active  <= 1'b0;
      site_open    <= 1'b0;
      site_number  <= '0;
    end else begin
      if (count_delay != '0) count_delay <= count_delay - 4'd1;

      // Registered form of frame_state == F_RECEIVE && count_delay == 0
      counting <= frame_state == F_RECEIVE && !abort_now && !hand_over && count_delay <= 4'd1;

      if (counting && bad_any) frame_bad <= 1'b1;
      if (counting) lanes_done <= lanes_done | done_event;

      start_due <= (start_due || start_now) && !start_push;
      end_due   <= (end_due || abort_now) && !end_push;

      case (frame_state)
        F_IDLE:
          if (start_now) begin
            frame_state  <= F_RECEIVE;
            frame_number <= frame_count;
            frame_count  <= frame_count + 16'd1;
            frame_open   <= tables_request;
            frame_band   <= zero_band[7];
            frame_first  <= zero_band[7] ? zero_band[6:0] : 7'd0;
            frame_bad    <= 1'b0;
            lanes_done   <= '0;
            count_delay  <= 4'(COUNT_DELAY);
          end
        default:
          if (abort_now || hand_over) frame_state <= F_IDLE;
      endcase

      // The bad line of the last cycle is counted here as well.
      if (hand_over) begin
        closing      <= 1'b1;
        close_number <= frame_number;
        close_open   <= frame_open;
        close_bad    <= frame_bad || bad_any;
        close_band   <= frame_band;
        close_band_bad <= frame_band && !band_fits;
      end else if (close_now) begin
        closing <= 1'b0;
      end

      if (site_begin) begin
        site_active <= 1'b1;
        site_open   <= start_now ? tables_request : frame_open;
        site_number <= start_now ? frame_count : frame_number;
      end else if (close_now || site_abort) begin
        site_active <= 1'b0;
      end
    end

  // RESULT ORDER
  // Every frame end asks the divider for its result, with or without drift.
  // An end that meets a busy divider waits in one pending slot, so results
  // leave in frame order. The start reaches the divider a cycle later, and
  // the divider counts as busy in that cycle. The drift sums are still those
  // of the closed frame then, because the next frame cannot begin in the
  // site unit before the close has been registered.
  wire       result_request = close_now || end_push;
  wire [3:0] request_status = close_now ? close_status : ST_ABORTED;
  wire [15:0] request_frame = close_now ? close_number : frame_number;

  assign divider_busy  = result_busy || divide_start_q;
  assign divide_start  = (result_request || result_pending) && !divider_busy;
  assign divide_enable = close_now && close_drift;

  always_ff @(posedge clk or posedge control_rst)
    if (control_rst) begin
      divide_start_q  <= 1'b0;
      divide_enable_q <= 1'b0;
      final_status   <= ST_OK;
      final_frame    <= '0;
      result_pending <= 1'b0;
      pending_status <= ST_OK;
      pending_frame  <= '0;
    end else begin
      divide_start_q  <= divide_start;
      divide_enable_q <= divide_enable;

      if (divide_start) begin
        final_status <= result_pending ? pending_status : request_status;
        final_frame  <= result_pending ? pending_frame : request_frame;
      end

      if (result_request && divider_busy) begin
        result_pending <= 1'b1;
        pending_status <= request_status;
        pending_frame  <= request_frame;
      end else if (divide_start) begin
        result_pending <= 1'b0;
      end
    end

  // LAST FRAME
  always_ff @(posedge clk or posedge control_rst)
    if (control_rst) begin
      last_status      <= ST_OK;
      last_frame       <= '0;
      last_drift_valid <= 1'b0;
      last_drift_x     <= '0;
      last_drift_y     <= '0;
    end else if (result_valid) begin
      last_status      <= final_status;
      last_frame       <= final_frame;
      last_drift_valid <= drift_valid;
      last_drift_x     <= drift_x;
      last_drift_y     <= drift_y;
    end

  // TOKEN OUTPUT
  // Tokens wait in a two-entry queue, which a token enters one cycle after it
  // is chosen. Start and end tokens that find the queue full wait as owed
  // tokens behind it, and enter it in order as it frees. A row token is only
  // chosen when the queue, the register in front of it and the owed tokens
  // are all empty, otherwise the row is lost and the frame ends ABORTED.
  occ_token_t queue [2];
  logic [1:0] queue_count;
  logic       queue_head;     // entry that tok shows
  logic       push, pop, push_q;
  logic       frame_push, frame_push_q;
  occ_token_t frame_token;
  logic [15:0]     row_frame_q;
  logic [6:0]      row_index_q;
  logic [GRID-1:0] row_bits_q;
  occ_token_t queue_entry;
  logic        queue_write, queue_full;
  logic        owed_any, owed_start, owed_ends;
  logic [16:0] owed_more;         // ends owed less two, negative for the last
  logic [15:0] owed_frame;        // frame of the next owed token
  logic [1:0]  owed_start_flags;
  logic [6:0]  owed_start_row, owed_end_row;
  logic [3:0]  owed_end_status;

  // The row token is decided apart from the frame tokens, which win when both
  // come in one cycle. Its row and bits fields are registered unconditionally,
  // so they stay off the frame token choice.
  wire row_wanted = row_valid && site_active && !site_open && !site_abort;
  wire row_ready  = row_wanted && !frame_lost && queue_count == '0 && !push_q && !owed_any;

  assign frame_push = close_now || start_push || end_push;
  assign push       = frame_push || row_ready;

  // Every field of each frame token kind is registered unconditionally and
  // the kind is chosen after the registers, so close_now, which depends on
  // the site unit and the divider, reaches two select flip-flops instead of
  // every field of the token. An end token takes open_frame_q, which holds
  // frame_number whenever an end is pushed.
  logic        close_chosen, start_chosen;
  logic [15:0] close_frame_q, open_frame_q;
  logic [3:0]  close_status_q;
  logic [6:0]  close_rows_q, start_row_q;
  logic [1:0]  start_flags_q;         // {band, tables open}

  always_ff @(posedge clk) begin
    frame_push_q   <= frame_push;
    close_chosen   <= close_now;
    start_chosen   <= start_push;
    close_frame_q  <= close_number;
    close_status_q <= close_status;
    close_rows_q   <= close_rows;
    open_frame_q   <= start_now ? frame_count : frame_number;
    start_flags_q  <= start_now ? {zero_band[7], tables_request} : {frame_band, frame_open};
    start_row_q    <= start_now ? (zero_band[7] ? zero_band[6:0] : 7'd0) : frame_first;
    row_frame_q    <= site_number;
    row_index_q    <= row_index;
    row_bits_q     <= row_bits;
  end

  always_comb begin
    frame_token        = '0;
    frame_token.kind   = TK_FRAME_END;
    frame_token.frame  = open_frame_q;
    frame_token.status = ST_ABORTED;
    if (close_chosen) begin
      frame_token.frame  = close_frame_q;
      frame_token.status = close_status_q;
      frame_token.row    = close_rows_q;
    end else if (start_chosen) begin
      frame_token.kind   = TK_FRAME_START;
      frame_token.status = {2'd0, start_flags_q};
      frame_token.row    = start_row_q;
    end
  end

  always_comb begin
    queue_entry = frame_token;
    if (!push_q) begin
      queue_entry        = '0;
      queue_entry.kind   = owed_start ? TK_FRAME_START : TK_FRAME_END;
      queue_entry.frame  = owed_frame;
      queue_entry.status = owed_start ? {2'd0, owed_start_flags} : owed_end_status;
      queue_entry.row    = owed_start ? owed_start_row : owed_end_row;
    end else if (!frame_push_q) begin
      queue_entry.kind   = TK_ROW;
      queue_entry.frame  = row_frame_q;
      queue_entry.status = '0;
      queue_entry.row    = row_index_q;
      queue_entry.bits   = row_bits_q;
    end
  end

  assign pop       = tok_valid && tok_ready;
  assign tok_valid = queue_count != '0;
  assign tok       = queue[queue_head];

  // The queue is a ring of two entries, so a pop only moves queue_head and
  // the wide entries load on registers alone, not on tok_ready from the
  // crossing. A row always finds room, because it was chosen only with the
  // queue empty. Nothing enters a full queue.
  wire queue_slot  = queue_head ^ queue_count[0];
  wire frame_enter = !owed_any && !queue_full;
  wire start_hold  = push_q && frame_push_q && start_chosen && !owed_any && queue_full;
  wire end_owe     = push_q && frame_push_q && !start_chosen && !frame_enter;
  wire owed_send   = !push_q && owed_any && !queue_full;

  // A start meets the queue a cycle after site_begin, when owed_any has
  // taken owed_any_next, and is dropped if any token is owed then.
  wire owed_last       = owed_more[16];
  wire owed_final      = owed_start ? !owed_ends : owed_last;     // the token sent is the last owed
  wire owed_start_next = start_hold || (owed_start && !owed_send);
  wire owed_ends_next  = end_owe || (owed_ends && !(owed_send && !owed_start && owed_last));
  wire owed_any_next   = start_hold || end_owe || (owed_any && !(owed_send && owed_final));

  // queue_write is the write of the queue entry in this cycle, registered
  // from the next values of push_q, frame_push_q, owed_any and the count, so
  // the write enable of the wide entries comes straight from a flip-flop.
  wire [1:0] count_next = queue_count + 2'(queue_write) - 2'(pop);
  wire       full_next  = count_next == 2'd2;
  wire       write_next = frame_push ? !owed_any_next && !full_next
                                     : row_ready || (owed_any_next && !full_next);

  always_ff @(posedge clk or posedge control_rst)
    if (control_rst) begin
      push_q      <= 1'b0;
      queue_write <= 1'b0;
      queue_full  <= 1'b0;
      queue_count <= '0;
      queue_head  <= 1'b0;
      frame_lost  <= 1'b0;
    end else begin
      push_q      <= push;
      queue_write <= write_next;

      if (site_begin) frame_lost <= owed_any_next;
      else if (row_wanted && (!row_ready || frame_push)) frame_lost <= 1'b1;

      queue_count <= count_next;
      queue_full  <= full_next;

      if (pop) queue_head <= !queue_head;
    end

  always_ff @(posedge clk)
    if (queue_write) queue[queue_slot] <= queue_entry;

  // OWED TOKENS
  // At most one start is owed, that of the frame of the first owed end. A
  // start that comes while any token is owed is dropped, and its frame ends
  // ABORTED, so every owed end after the first is ABORTED and belongs to the
  // next frame.
  always_ff @(posedge clk or posedge control_rst)
    if (control_rst) begin
      owed_any   <= 1'b0;
      owed_start <= 1'b0;
      owed_ends  <= 1'b0;
    end else begin
      owed_any   <= owed_any_next;
      owed_start <= owed_start_next;
      owed_ends  <= owed_ends_next;
    end

  always_ff @(posedge clk or posedge control_rst)
    if (control_rst) begin
      owed_more        <= '1;
      owed_frame       <= '0;
      owed_start_flags <= '0;
      owed_start_row   <= '0;
      owed_end_row     <= '0;
      owed_end_status  <= ST_ABORTED;
    end else if (start_hold) begin
      owed_frame       <= frame_token.frame;
      owed_start_flags <= frame_token.status[1:0];
      owed_start_row   <= frame_token.row;
    end else if (end_owe && !owed_ends) begin
      owed_more       <= '1;
      owed_frame      <= frame_token.frame;
      owed_end_row    <= frame_token.row;
      owed_end_status <= frame_token.status;
    end else if (end_owe) begin
      owed_more <= owed_more + 17'd1;
    end else if (owed_send && !owed_start) begin
      owed_more       <= owed_more - 17'd1;
      owed_frame      <= owed_frame + 16'd1;
      owed_end_row    <= '0;
      owed_end_status <= ST_ABORTED;
    end

  // RECORD STREAM
  // Each lane's crop tap fills its FIFO, whose read side is in the record
  // unit. The tap takes the start and flush from the lane's own stage of the
  // control chain.
  pix_crop_defs::crop_key_t [LANES-1:0]            crop_key;
  logic [LANES-1:0][pix_crop_defs::CROP_W-1:0]     crop_pixels;
  logic [LANES-1:0][pix_crop_defs::CROP_PTR_W-1:0] crop_write_pointer, crop_read_pointer, crop_pixel_pointer;
  logic [LANES-1:0]                                crop_pixel_select;

  for (genvar k = 0; k < LANES; k++) begin : g_crop
    pix_crop_tap u_tap (
      .clk           (clk),
      .rst           (lane_rst[k]),
      .tap           (crop_tap[k]),
      .frame_start   (control_chain[k][2]),
      .flush         (control_chain[k][1]),
      .write_pointer (crop_write_pointer[k]),
      .read_pointer  (crop_read_pointer[k]),
      .read_key      (crop_key[k]),
      .pixel_pointer (crop_pixel_pointer[k]),
      .pixel_select  (crop_pixel_select[k]),
      .read_pixels   (crop_pixels[k])
    );
  end

  pix_record #(.LANES(LANES)) u_record (
    .clk           (clk),
    .rst           (record_rst),
    .lane_rst      (lane_rst),
    .crop_key      (crop_key),
    .crop_pixels   (crop_pixels),
    .crop_write_pointer(crop_write_pointer),
    .crop_read_pointer (crop_read_pointer),
    .crop_pixel_pointer(crop_pixel_pointer),
    .crop_pixel_select (crop_pixel_select),
    .frame_start   (start_now),
    .start_frame   (frame_count),
    .start_open    (tables_request),
    .x0            (x0),
    .y0            (y0),
    .rows          (rows),
    .hist_shift    (hist_shift),
    .head_seen     (stripe_valid[0] && stripe_word[0].kind == PW_LINE_START),
    .head_number   (stripe_word[0].data[11:0]),
    .line_end      (stripe_valid[0] && stripe_ready[0] && stripe_word[0].kind == PW_LINE_END),
    .receive_end   (hand_over || abort_now),
    .receive_abort (abort_now),
    .receive_frame (frame_number),
    .close         (close_now),
    .close_frame   (close_number),
    .close_status  (close_status),
    .close_band    (close_band),
    .close_rows    (close_rows),
    .site_abort    (site_abort),
    .row_valid     (row_valid && site_active && !site_open && !site_abort),
    .row_frame     (site_number),
    .row_index     (row_index),
    .row_bits      (row_bits),
    .site_valid    (site_valid),
    .site_occ      (site_sum.occ),
    .result_valid  (result_valid),
    .result_frame  (final_frame),
    .result_status (final_status),
    .drift_valid   (drift_valid),
    .drift_x       (drift_x),
    .drift_y       (drift_y),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_entry     (rec_entry),
    .crop_drops    (crop_drops),
    .record_losses (record_losses)
  );

  // TABLE GRANT
  // The grant waits for the end token of the last frame that started closed
  // to enter the crossing, and then for the planner's count of lists to
  // reach that token. The count of end tokens sent restarts while a plan
  // reset holds the crossing, because the planner then loses every token it
  // holds and restarts its own count. After a pix reset the grant also waits
  // for the lists that the planner still owes for tokens from before it.
  // The kept frame number is matched only while that frame is waited for, so
  // the end token of a frame that started open never moves the mark.
  logic [15:0] closed_frame, ends_sent, closed_mark;
  logic        closed_waiting, mark_reached;

  wire end_sent    = pop && tok.kind == TK_FRAME_END;
  wire closed_sent = end_sent && closed_waiting && tok.frame == closed_frame;

  always_ff @(posedge clk or posedge control_rst)
    if (control_rst) begin
      closed_frame   <= '0;
      closed_waiting <= 1'b0;
      ends_sent      <= '0;
      closed_mark    <= '0;
      mark_reached   <= 1'b1;
      tables_granted <= 1'b0;
    end else begin
      tables_granted <= tables_request && !closed_waiting && mark_reached && !old_lists_due;

      if (start_now && !tables_request) begin
        closed_frame   <= frame_count;
        closed_waiting <= 1'b1;
      end else if (closed_sent) begin
        closed_waiting <= 1'b0;
      end

      // nothing enters the crossing while plan_reset holds it
      if (plan_reset) begin
        ends_sent    <= '0;
        mark_reached <= 1'b1;
      end else begin
        if (end_sent) ends_sent <= ends_sent + 16'd1;
        if (closed_sent) begin
          closed_mark  <= ends_sent + 16'd1;
          mark_reached <= 1'b0;
        end else if ($signed(lists_done - closed_mark) >= 0) begin
          mark_reached <= 1'b1;
        end
      end

      if (request_valid && request_write && request_control && !request_data[0])
        tables_granted <= 1'b0;
    end
endmodule
