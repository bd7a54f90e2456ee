// Host read engine, split between the usb and mem domains.
module host_read
  import fyne_pkg::*;
(
  // USB SIDE
  input  logic        usb_clk,
  input  logic        usb_rst,
  input  logic        host_start,
  input  logic [31:0] host_address,
  input  logic [15:0] host_length,
  output logic        host_idle,
  output logic        host_word_valid,
  input  logic        host_word_ready,
  output logic [31:0] host_word,
  output logic        host_word_lost,

  // MEM SIDE
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_early,           // rst as the usb side sees it, released first
  output logic        req_valid,           // a word sent to the request slice
  input  logic        req_freed,           // a word left the request slice
  output logic [SDRAM_WORD_ADDR_W-1:0] req_addr,
  output logic        req_last,            // last word of a burst
  input  logic        ret_valid,
  input  logic [31:0] ret_data,
  input  logic        burst_allowed,       // the capture setting is final
  output logic        reads_quiet          // no burst under way and nothing in flight
);
  localparam int FIFO_LOG2 = 7;
  localparam int FIFO_DEPTH = 1 << FIFO_LOG2;

  // RETURN FIFO
  logic                 fifo_wr_valid, fifo_wr_ready, fifo_rd_valid, fifo_rd_ready;
  logic [31:0]          fifo_rd_data;
  logic [FIFO_LOG2:0]   fifo_wr_count;
  logic [FIFO_LOG2:0]   unused_rd_count;  // the usb side counts words itself
  logic                 mem_in_reset, unused_wr_peer_reset;

  // After a usb reset the usb side takes a command as soon as its acknowledge
  // synchronizer shows the mem side idle. The flush falls in that same cycle
  // only when it comes straight from its own synchronizer, so this FIFO keeps
  // the direct flush.
  mem_fifo #(.WIDTH(32), .DEPTH_LOG2(FIFO_LOG2), .FLUSH_REGISTER(1'b0)) u_fifo (
    .wr_clk(clk), .wr_rst(rst), .wr_rst_early(rst_early),
    .wr_valid(fifo_wr_valid), .wr_ready(fifo_wr_ready), .wr_data(ret_data), .wr_count(fifo_wr_count),
    .rd_clk(usb_clk), .rd_rst(usb_rst), .rd_rst_early(usb_rst),
    .rd_valid(fifo_rd_valid), .rd_ready(fifo_rd_ready), .rd_data(fifo_rd_data), .rd_count(unused_rd_count),
    .wr_peer_reset(unused_wr_peer_reset), .rd_peer_reset(mem_in_reset)
  );

  // USB SIDE
  // The command travels as a level with address and length held still, and
  // the mem side answers with a level that stays up until its requests have
  // all returned. Words are counted here, so a mem reset only changes where
  // the padding starts.
  typedef enum logic [2:0] { U_IDLE, U_SETUP, U_RUN, U_PAD, U_FINISH } usb_state_e;

  usb_state_e  usb_state;
  logic        command_level, ack_level, ack_seen;
  logic [23:0] command_addr;
  logic [15:0] command_length, words_left;

  sync_bit #(.RESET_VALUE(1'b1)) u_ack (.clk(usb_clk), .rst(usb_rst), .d(ack_level), .q(ack_seen));

  assign host_idle       = usb_state == U_IDLE && !ack_seen;
  assign host_word_valid = (usb_state == U_RUN && fifo_rd_valid) || usb_state == U_PAD;
  assign host_word       = usb_state == U_RUN ? fifo_rd_data : 32'd0;
  assign host_word_lost  = usb_state == U_PAD;
  assign fifo_rd_ready   = usb_state == U_RUN && host_word_ready;

  always_ff @(posedge usb_clk or posedge usb_rst)
    if (usb_rst) begin
      usb_state      <= U_IDLE;
      command_level  <= 1'b0;
      words_left     <= '0;
    end else
      case (usb_state)
        U_IDLE:
          if (host_start && host_idle && host_length != 0) begin
            words_left     <= host_length;
            usb_state      <= mem_in_reset ? U_PAD : U_SETUP;
          end

        // payload settles one cycle ahead of the level
        U_SETUP: begin
          command_level <= 1'b1;
          usb_state     <= U_RUN;
        end

        U_RUN:
          if (mem_in_reset) begin
            command_level <= 1'b0;
            usb_state     <= U_PAD;
          end else if (fifo_rd_valid && host_word_ready) begin
            words_left <= words_left - 1'b1;
            if (words_left == 16'd1) begin
              command_level <= 1'b0;
              usb_state     <= U_FINISH;
            end
          end

        U_PAD:
          if (host_word_ready) begin
            words_left <= words_left - 1'b1;
            if (words_left == 16'd1) usb_state <= U_FINISH;
          end

        U_FINISH:
          if (!ack_seen) usb_state <= U_IDLE;

        default:
          usb_state <= U_IDLE;
      endcase

  // Address and length take no reset, like the payload of a register
  // crossing, so a usb reset that meets the mem side's take leaves them as
  // sent.
  always_ff @(posedge usb_clk)
    if (usb_state == U_IDLE && host_start && host_idle && host_length != 0) begin
      command_addr   <= host_address[25:2];
      command_length <= host_length;
    end

  // MEM SIDE
  typedef enum logic [1:0] { M_IDLE, M_RUN, M_DRAIN } mem_state_e;

  mem_state_e  mem_state;
  logic        command_seen;
  logic        want;                         // a burst has a word to send
  logic        addr_load;                    // the command was taken a cycle ago
  logic [15:0] to_request;
  logic        requests_left;                // to_request is not zero
  logic        beyond_burst;                 // to_request is above HOST_BURST_MAX
  logic [6:0]  burst_left;
  logic        last_word;                    // burst_left is 1
  logic        next_last;                    // burst_left is 2
  logic [7:0]  in_flight, in_flight_up, in_flight_down;   // count, count + 1, count - 1
  logic [FIFO_LOG2+1:0] used;
  logic                 room_ok;

  // The synchronizer is placed by the bridge, where its level comes from,
  // so its output is registered once more by the engine before any logic
  // uses it. The payload is held for the whole command, so the extra cycle
  // only adds to its margin.
  logic command_synced;

  sync_bit u_command (.clk(clk), .rst(rst), .d(command_level), .q(command_synced));

  always_ff @(posedge clk or posedge rst)
    if (rst) command_seen <= 1'b0;
    else     command_seen <= command_synced;

  assign fifo_wr_valid = ret_valid && mem_state == M_RUN;

  // BURST HOLD
  // A burst starts only while the capture setting is final. The permission is
  // registered beside the engine, and a burst already started runs to its
  // end, so the calibration waits for reads_quiet before it moves a tap.
  logic burst_ok;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      burst_ok    <= 1'b0;
      reads_quiet <= 1'b1;
    end else begin
      burst_ok    <= burst_allowed;
      reads_quiet <= !want && in_flight == 8'd0;
    end

  // REQUEST CREDITS
  // Words go to the request slice by the arbiter against credits, one for
  // each place the slice keeps for this engine, and a credit comes back a
  // registered cycle after its word leaves the slice. The take is therefore
  // decided from this engine's own registers. A word returns its credit five
  // cycles after its take at the earliest, because it passes a stage of the
  // slice on the way, so five credits keep a burst at a word a cycle.
  localparam logic [2:0] CREDITS = 3'd5;

  logic [2:0] credits;
  logic       credit_ok;                     // credits is not zero
  logic       take;

  assign take = want && credit_ok;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      credits   <= CREDITS;
      credit_ok <= 1'b1;
      req_valid <= 1'b0;
    end else begin
      case ({take, req_freed})
        2'b10: begin
          credits   <= credits - 1'b1;
          credit_ok <= credits > 3'd1;
        end
        2'b01: begin
          credits   <= credits + 1'b1;
          credit_ok <= 1'b1;
        end
        default: ;
      endcase
      req_valid <= take;
    end

  // REQUEST ADDRESS
  // req_addr counts the words sent. It loads the command's address a cycle
  // after the engine takes the command, a cycle in which no word can be
  // taken, and steps a cycle after each take, with req_valid, so a word sent
  // carries the address of its take. The counter's enables are thus two
  // registers of one load each, which sit beside it wherever the placer
  // puts it, by the slice or by the engine (run D2: 7.43 ns of routing from
  // the engine's state into the enables of an address register by the
  // slice). The slice reads the address only with req_valid, so it has no
  // reset, and req_last loads in every cycle.
  /* verilator lint_off PROCASSINIT */
  logic [SDRAM_WORD_ADDR_W-1:0] address_count = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or posedge rst)
    if (rst) addr_load <= 1'b0;
    else     addr_load <= mem_state == M_IDLE && command_seen;

  always_ff @(posedge clk) begin
    if (addr_load)      address_count <= command_addr;
    else if (req_valid) address_count <= address_count + 1'b1;
    req_last <= last_word;
  end

  assign req_addr = address_count;

  // room was reserved before each burst, so the FIFO never refuses a word
  logic unused;
  assign unused = ^{fifo_wr_ready, unused_rd_count, unused_wr_peer_reset,
                    host_address[31:26], host_address[1:0]};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mem_state      <= M_IDLE;
      want           <= 1'b0;
      used           <= '0;
      room_ok        <= 1'b0;
      ack_level      <= 1'b0;
      to_request     <= '0;
      requests_left  <= 1'b0;
      beyond_burst   <= 1'b0;
      burst_left     <= '0;
      last_word      <= 1'b0;
      next_last      <= 1'b0;
      in_flight      <= '0;
      in_flight_up   <= 8'd1;
      in_flight_down <= 8'hFF;
    end else begin
      // the take only selects among counts kept ready in registers
      case ({take, ret_valid})
        2'b10: begin
          in_flight      <= in_flight_up;
          in_flight_up   <= in_flight_up + 1'b1;
          in_flight_down <= in_flight;
        end
        2'b01: begin
          in_flight      <= in_flight_down;
          in_flight_up   <= in_flight;
          in_flight_down <= in_flight_down - 1'b1;
        end
        default: ;
      endcase

      // Room is judged from the counts of two cycles before. The takes of
      // those two cycles are not yet counted, so two more words than a burst
      // must be free.
      used    <= (FIFO_LOG2+2)'(fifo_wr_count) + (FIFO_LOG2+2)'(in_flight);
      room_ok <= used <= (FIFO_LOG2+2)'(FIFO_DEPTH - HOST_BURST_MAX - 2);

      case (mem_state)
        M_IDLE:
          if (command_seen) begin
            to_request    <= command_length;
            requests_left <= command_length != 0;
            beyond_burst  <= command_length > 16'(HOST_BURST_MAX);
            ack_level     <= 1'b1;
            mem_state     <= M_RUN;
          end

        M_RUN:
          if (!command_seen) begin
            want          <= 1'b0;
            burst_left    <= '0;
            last_word     <= 1'b0;
            next_last     <= 1'b0;
            to_request    <= '0;
            requests_left <= 1'b0;
            beyond_burst  <= 1'b0;
            mem_state     <= M_DRAIN;
          end else begin
            // the take only selects, the count compares are a word ahead
            if (take) begin
              burst_left <= burst_left - 1'b1;
              last_word  <= next_last;
              next_last  <= burst_left == 7'd3;
              want       <= !last_word;
            end else if (!want && requests_left && room_ok && burst_ok) begin
              burst_left    <= beyond_burst ? 7'(HOST_BURST_MAX) : 7'(to_request);
              last_word     <= to_request == 16'd1;
              next_last     <= to_request == 16'd2;
              to_request    <= beyond_burst ? to_request - 16'(HOST_BURST_MAX) : 16'd0;
              requests_left <= beyond_burst;
              beyond_burst  <= to_request > 16'(2 * HOST_BURST_MAX);
              want          <= 1'b1;
            end
          end

        // returns of an abandoned command are dropped before the level falls
        default:
          if (in_flight == 0 || (in_flight == 1 && ret_valid)) begin
            if (!command_seen) begin
              ack_level <= 1'b0;
              mem_state <= M_IDLE;
            end
          end
      endcase
    end
endmodule
