// FT601 245 synchronous FIFO master with command and response buffers.
module ft601_port #(
  parameter int DEPTH_LOG2 = 9
) (
  input  logic        usb_clk,
  input  logic        usb_rst,
  inout  wire  [31:0] usb_data,
  inout  wire  [3:0]  usb_be,
  input  logic        usb_txe_n,
  input  logic        usb_rxf_n,
  output logic        usb_wr_n,
  output logic        usb_rd_n,
  output logic        usb_oe_n,

  output logic        command_valid,
  input  logic        command_ready,
  output logic [31:0] command_word,
  output logic        command_reset_taken,  // SOFT_RESET of this word already carried out
  output logic [2:0]  command_class,        // opcode decoded on the way in, for a header
  output logic [5:0]  early_reset,

  input  logic        response_valid,
  output logic        response_ready,
  input  logic [31:0] response_word
);
  // Reading stops this many words before the command buffer is full, which
  // covers the words already requested from the FT601, the input registers
  // and the cycle by which the room flag lags the buffer.
  localparam int READ_MARGIN = 8;

  typedef enum logic [2:0] {
    P_IDLE,
    P_READ_ENABLE,
    P_READ,
    P_READ_END,
    P_TURN,
    P_WRITE
  } port_state_e;

  port_state_e state;

  // PIN REGISTERS
  logic [31:0] data_out;
  logic        drive;
  logic        wr_n, rd_n, oe_n;
  logic [31:0] data_in;
  logic        rxf_in, txe_in, read_in;

  assign usb_data = drive ? data_out : 'z;
  assign usb_be   = drive ? 4'hF : 'z;
  assign usb_wr_n = wr_n;
  assign usb_rd_n = rd_n;
  assign usb_oe_n = oe_n;

  always_ff @(posedge usb_clk) data_in <= usb_data;

  always_ff @(posedge usb_clk or posedge usb_rst)
    if (usb_rst) begin
      rxf_in  <= 1'b1;
      txe_in  <= 1'b1;
      read_in <= 1'b0;
    end else begin
      rxf_in  <= usb_rxf_n;
      txe_in  <= usb_txe_n;
      read_in <= !rd_n;
    end

  // COMMAND BUFFER
  logic                command_push;
  logic [DEPTH_LOG2:0] command_used;
  logic                command_room;

  assign command_push = read_in && !rxf_in;

  // The room flag is a register, so the pin sequencer decides from flip-flops
  // only and the buffer's pointer compare stays off the pin paths.
  always_ff @(posedge usb_clk or posedge usb_rst)
    if (usb_rst)
      command_room <= 1'b0;
    else
      command_room <= command_used < (DEPTH_LOG2 + 1)'((1 << DEPTH_LOG2) - READ_MARGIN);

  // SOFT_RESET AHEAD OF THE ENGINE
  // A SOFT_RESET write is carried out as its data word enters the buffer, so
  // that a command stuck in the engine can be ended by a reset. The mark
  // travels in the spare width of the block RAM, and the engine's access
  // then leaves the reset alone. The opcode is decoded here as well, because
  // the block RAM output leaves little time for decoding after it.
  logic       reset_taken;
  logic [2:0] opcode_class;

  command_parser u_parser (
    .usb_clk(usb_clk), .usb_rst(usb_rst),
    .push(command_push), .word(data_in),
    .reset_taken(reset_taken), .opcode_class(opcode_class), .early_reset(early_reset)
  );

  // The command buffer always has room, because reading stops READ_MARGIN words early.
  /* verilator lint_off PINCONNECTEMPTY */
  bridge_fifo #(.WIDTH(36), .DEPTH_LOG2(DEPTH_LOG2)) u_command (
    .clk(usb_clk), .rst(usb_rst),
    .in_valid(command_push), .in_ready(), .in_data({opcode_class, reset_taken, data_in}),
    .out_valid(command_valid), .out_ready(command_ready),
    .out_data({command_class, command_reset_taken, command_word}),
    .used(command_used)
  );

  // RESPONSE BUFFER
  logic        next_valid, next_pop;
  logic [31:0] next_word;

  bridge_fifo #(.WIDTH(32), .DEPTH_LOG2(DEPTH_LOG2)) u_response (
    .clk(usb_clk), .rst(usb_rst),
    .in_valid(response_valid), .in_ready(response_ready), .in_data(response_word),
    .out_valid(next_valid), .out_ready(next_pop), .out_data(next_word),
    .used()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // WRITE HANDSHAKE
  // The FT601 takes the presented word at an edge where it drives TXE_N low.
  // The pin is used without a register so that the next word can follow at
  // once; a word that was not taken is held and presented again later.
  logic taken, held;

  assign taken = !wr_n && !usb_txe_n;

  always_comb begin
    next_pop = 1'b0;
    if (state == P_IDLE && !(!rxf_in && command_room) && !held && !txe_in)
      next_pop = next_valid;
    else if (state == P_WRITE && taken)
      next_pop = next_valid;
  end

  // PORT SEQUENCE
  always_ff @(posedge usb_clk or posedge usb_rst)
    if (usb_rst) begin
      state    <= P_IDLE;
      drive    <= 1'b0;
      wr_n     <= 1'b1;
      rd_n     <= 1'b1;
      oe_n     <= 1'b1;
      held     <= 1'b0;
      data_out <= '0;
    end else begin
      case (state)
        P_IDLE:
          if (!rxf_in && command_room) begin
            oe_n  <= 1'b0;
            state <= P_READ_ENABLE;
          end else if ((held || next_valid) && !txe_in) begin
            drive <= 1'b1;
            wr_n  <= 1'b0;
            held  <= 1'b0;
            if (!held) data_out <= next_word;
            state <= P_WRITE;
          end

        P_READ_ENABLE: begin
          rd_n  <= 1'b0;
          state <= P_READ;
        end

        P_READ:
          if (rxf_in || !command_room) begin
            rd_n  <= 1'b1;
            state <= P_READ_END;
          end

        P_READ_END: begin
          oe_n  <= 1'b1;
          state <= P_TURN;
        end

        P_TURN:
          state <= P_IDLE;

        P_WRITE:
          if (taken && next_valid) begin
            data_out <= next_word;
          end else begin
            held  <= !taken;
            wr_n  <= 1'b1;
            drive <= 1'b0;
            state <= P_IDLE;
          end

        default:
          state <= P_IDLE;
      endcase
    end
endmodule
