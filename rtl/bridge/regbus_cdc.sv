// Register bus crossing from the usb domain to one clock domain and back.
module regbus_cdc import fyne_pkg::*; #(
  parameter int TAG_W = 4
) (
  input  logic     usb_clk,
  input  logic     usb_rst,
  input  logic     start,           // only while free
  input  reg_req_t request,         // with start
  input  logic     abandon,
  output logic     free,            // a cycle old, like every output here
  output logic     domain_reset,    // target reset level, seen in usb_clk
  output logic     response_valid,
  output reg_rsp_t response,

  input  logic     dom_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic     dom_rst,         // also sampled as a level in usb_clk
  /* verilator lint_on SYNCASYNCNET */
  output logic     dom_reg_valid,
  output reg_req_t dom_reg_req,
  input  logic     dom_rsp_valid,
  input  reg_rsp_t dom_rsp
);
  // The request travels as a level with its payload held still, and the
  // answer as a second level. Both return to zero before the next request,
  // so a side that comes out of reset never mistakes a stale level for a new
  // request, and a late answer is never taken for a later one.

  // MASTER STAGE
  // The crossings sit near their domains, far from the master, so every
  // signal between the master and a crossing passes one register here. A
  // start that meets a crossing no longer free waits as pending, and a reset
  // or an abandon drops it.
  logic     start_q, abandon_q, pending;
  reg_req_t request_q;
  logic     free_now, reset_now, valid_now;
  reg_rsp_t response_now;

  always_ff @(posedge usb_clk or posedge usb_rst)
    if (usb_rst) begin
      start_q        <= 1'b0;
      abandon_q      <= 1'b0;
      request_q      <= '0;
      free           <= 1'b0;
      domain_reset   <= 1'b1;
      response_valid <= 1'b0;
      response       <= '0;
    end else begin
      start_q        <= start;
      abandon_q      <= abandon;
      request_q      <= request;
      free           <= free_now;
      domain_reset   <= reset_now;
      response_valid <= valid_now;
      response       <= response_now;
    end

  // USB SIDE
  typedef enum logic [1:0] { U_IDLE, U_SETUP, U_REQUEST, U_RETURN } usb_state_e;

  usb_state_e       usb_state;
  logic             request_level;
  reg_req_t         request_hold;
  logic [TAG_W-1:0] request_tag;
  logic             abandoned;
  logic             retry;
  logic             answer_seen;

  logic             answer_level;
  reg_rsp_t         answer_hold;
  logic [TAG_W-1:0] answer_tag;

  sync_bit #(.RESET_VALUE(1'b1)) u_domain_reset (.clk(usb_clk), .rst(usb_rst), .d(dom_rst), .q(reset_now));
  sync_bit u_answer (.clk(usb_clk), .rst(usb_rst), .d(answer_level), .q(answer_seen));

  assign free_now = usb_state == U_IDLE && !pending && !answer_seen && !reset_now;

  // The tag keeps counting through a usb reset. An access that the domain
  // still holds from before the reset then answers with a tag that differs
  // from the next one, and that request is sent again.
  // verilator lint_off PROCASSINIT
  logic [TAG_W-1:0] next_tag = '0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge usb_clk)
    if (usb_state == U_IDLE && (start_q || pending) && !answer_seen && !reset_now && !abandon_q)
      next_tag <= next_tag + 1'b1;

  always_ff @(posedge usb_clk or posedge usb_rst)
    if (usb_rst) begin
      usb_state     <= U_IDLE;
      pending       <= 1'b0;
      request_level <= 1'b0;
      abandoned     <= 1'b0;
      retry         <= 1'b0;
      valid_now     <= 1'b0;
      response_now  <= '0;
    end else begin
      valid_now <= 1'b0;

      case (usb_state)
        U_IDLE: begin
          if (start_q) pending <= 1'b1;
          if (reset_now || abandon_q) begin
            pending <= 1'b0;
          end else if ((start_q || pending) && !answer_seen) begin
            pending      <= 1'b0;
            abandoned    <= 1'b0;
            retry        <= 1'b0;
            usb_state    <= U_SETUP;
          end
        end

        // payload settles one cycle ahead of the level
        U_SETUP: begin
          request_level <= 1'b1;
          usb_state     <= U_REQUEST;
        end

        U_REQUEST:
          if (reset_now) begin
            request_level <= 1'b0;
            usb_state     <= U_RETURN;
          end else if (answer_seen) begin
            if (answer_tag != request_tag) begin
              retry <= !abandoned && !abandon_q;
            end else if (!abandoned && !abandon_q) begin
              valid_now    <= 1'b1;
              response_now <= answer_hold;
            end
            request_level <= 1'b0;
            usb_state     <= U_RETURN;
          end

        U_RETURN:
          if (!answer_seen) begin
            retry     <= 1'b0;
            usb_state <= retry && !reset_now && !abandoned && !abandon_q ? U_SETUP : U_IDLE;
          end

        default:
          usb_state <= U_IDLE;
      endcase

      if (abandon_q && usb_state != U_IDLE) abandoned <= 1'b1;
    end

  // The payload and its tag take no reset. A usb reset drops the level at
  // once, but the domain can still take the request until its synchronizer
  // shows the level low, so the payload must stay as sent. It then stays
  // until the next start, which the reset's hold puts far beyond that.
  always_ff @(posedge usb_clk)
    if (usb_state == U_IDLE && !reset_now && !abandon_q && (start_q || pending) && !answer_seen) begin
      request_hold <= request_q;
      request_tag  <= next_tag;
    end

  // DOMAIN SIDE
  typedef enum logic [1:0] { D_WAIT_LOW, D_IDLE, D_BUSY, D_ANSWER } dom_state_e;

  dom_state_e dom_state;
  logic       request_seen;
  logic       usb_in_reset;

  sync_bit u_request (.clk(dom_clk), .rst(dom_rst), .d(request_level), .q(request_seen));
  sync_bit #(.RESET_VALUE(1'b1)) u_usb_reset (.clk(dom_clk), .rst(dom_rst), .d(usb_rst), .q(usb_in_reset));

  always_ff @(posedge dom_clk or posedge dom_rst)
    if (dom_rst) begin
      dom_state     <= D_WAIT_LOW;
      dom_reg_valid <= 1'b0;
      answer_level  <= 1'b0;
    end else begin
      dom_reg_valid <= 1'b0;

      case (dom_state)
        D_WAIT_LOW:
          if (!request_seen) dom_state <= D_IDLE;

        D_IDLE:
          if (request_seen && !usb_in_reset) begin
            dom_reg_valid <= 1'b1;
            dom_state     <= D_BUSY;
          end

        D_BUSY:
          if (dom_rsp_valid) dom_state <= D_ANSWER;

        D_ANSWER: begin
          answer_level <= request_seen;
          if (!request_seen) dom_state <= D_IDLE;
        end

        default:
          dom_state <= D_WAIT_LOW;
      endcase
    end

  // The payload registers take no reset, because each is read only behind
  // its valid flag or answer level. On the reset net they were loads at the
  // bridge end of a domain reset that crosses the device, and the reset's
  // recovery path to them missed the rx clock.
  always_ff @(posedge dom_clk) begin
    if (dom_state == D_IDLE && request_seen && !usb_in_reset) begin
      dom_reg_req <= request_hold;
      answer_tag  <= request_tag;
    end
    if (dom_state == D_BUSY && dom_rsp_valid) answer_hold <= dom_rsp;
  end
endmodule
