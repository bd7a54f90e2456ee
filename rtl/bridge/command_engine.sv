// Command packet decoder and response writer of the USB bridge.
module command_engine (
  input  logic        usb_clk,
  input  logic        usb_rst,

  input  logic        command_valid,
  output logic        command_ready,
  input  logic [31:0] command_word,

  output logic        response_valid,
  input  logic        response_ready,
  output logic [31:0] response_word,

  output logic        access_start,
  output logic        access_write,
  output logic [23:0] access_address,
  output logic [31:0] access_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data,
  input  logic [4:0]  access_error,

  output logic        sdram_start,
  output logic [31:0] sdram_address,
  output logic [15:0] sdram_length,
  input  logic        sdram_idle,
  input  logic        sdram_word_valid,
  output logic        sdram_word_ready,
  input  logic [31:0] sdram_word,
  input  logic        sdram_word_lost
);
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ  = 8'h02;
  localparam logic [7:0] OP_SDRAM = 8'h03;

  localparam int ERR_ADDRESS = 3;
  localparam int ERR_SDRAM   = 4;

  typedef enum logic [3:0] {
    C_HEADER,
    C_ADDRESS,
    C_SDRAM_WAIT,
    C_RESPONSE_HEADER,
    C_WORD,
    C_WAIT,
    C_RESULT,
    C_SDRAM_WORD,
    C_STATUS
  } command_state_e;

  command_state_e state;
  logic [7:0]     opcode;
  logic [7:0]     sequence_number;
  logic [15:0]    length;
  logic [15:0]    index;
  logic [15:0]    completed;
  logic [15:0]    flags;
  logic [31:0]    address;
  logic [31:0]    result;
  logic [4:0]     result_error;
  logic           known;

  assign known = opcode == OP_WRITE || opcode == OP_READ || opcode == OP_SDRAM;

  // STREAM HANDSHAKES
  always_comb begin
    command_ready    = 1'b0;
    response_valid   = 1'b0;
    response_word    = '0;
    access_start     = 1'b0;
    sdram_word_ready = 1'b0;

    case (state)
      C_HEADER:
        command_ready = 1'b1;

      C_ADDRESS:
        command_ready = known;

      C_RESPONSE_HEADER: begin
        response_valid = 1'b1;
        response_word  = {opcode | 8'h80, sequence_number,
                          (opcode == OP_READ || opcode == OP_SDRAM) ? length : 16'd0};
      end

      C_WORD:
        if (opcode == OP_WRITE) begin
          command_ready = 1'b1;
          access_start  = command_valid;
        end else if (opcode == OP_READ) begin
          access_start = 1'b1;
        end

      C_RESULT:
        if (opcode != OP_WRITE) begin
          response_valid = 1'b1;
          response_word  = result;
        end

      // a word lost to a mem reset goes out as 0
      C_SDRAM_WORD: begin
        response_valid   = sdram_word_valid;
        response_word    = sdram_word_lost ? 32'd0 : sdram_word;
        sdram_word_ready = response_ready;
      end

      C_STATUS: begin
        response_valid = 1'b1;
        response_word  = {completed, flags};
      end

      default: ;
    endcase
  end

  assign access_write   = opcode == OP_WRITE;
  assign access_address = address[23:0] + 24'(index);
  assign sdram_address  = address;
  assign sdram_length   = length;
  assign access_data    = command_word;

  // PACKET SEQUENCE
  always_ff @(posedge usb_clk or posedge usb_rst)
    if (usb_rst) begin
      state           <= C_HEADER;
      opcode          <= '0;
      sequence_number <= '0;
      length          <= '0;
      index           <= '0;
      completed       <= '0;
      flags           <= '0;
      address         <= '0;
      result          <= '0;
      result_error    <= '0;
      sdram_start     <= 1'b0;
    end else begin
      sdram_start <= 1'b0;

      case (state)
        C_HEADER:
          if (command_valid) begin
            opcode          <= command_word[31:24];
            sequence_number <= command_word[23:16];
            length          <= command_word[15:0];
            index           <= '0;
            completed       <= '0;
            flags           <= '0;
            state           <= C_ADDRESS;
          end

        // an unknown opcode keeps the next word as the following header
        C_ADDRESS:
          if (!known) begin
            flags[ERR_ADDRESS] <= 1'b1;
            state <= C_RESPONSE_HEADER;
          end else if (command_valid) begin
            address <= command_word;
            if (length == 0) flags[ERR_ADDRESS] <= 1'b1;
            state <= opcode == OP_SDRAM && length != 0 ? C_SDRAM_WAIT : C_RESPONSE_HEADER;
          end

        // the read engine is idle only after it has dropped an abandoned read
        C_SDRAM_WAIT:
          if (sdram_idle) begin
            sdram_start <= 1'b1;
            state       <= C_RESPONSE_HEADER;
          end

        C_RESPONSE_HEADER:
          if (response_ready)
            state <= (!known || length == 0) ? C_STATUS : C_WORD;

        C_WORD:
          if (opcode == OP_SDRAM) begin
            state <= C_SDRAM_WORD;
          end else if (access_start) begin
            state <= C_WAIT;
          end

        C_WAIT:
          if (access_done) begin
            result       <= access_read_data;
            result_error <= access_error;
            state        <= C_RESULT;
          end

        C_RESULT:
          if (opcode == OP_WRITE || response_ready) begin
            flags[4:0] <= flags[4:0] | result_error;
            if (result_error == '0) completed <= completed + 1'b1;
            index <= index + 1'b1;
            state <= (index == length - 1'b1) ? C_STATUS : C_WORD;
          end

        C_SDRAM_WORD:
          if (sdram_word_valid && response_ready) begin
            if (sdram_word_lost) flags[ERR_SDRAM] <= 1'b1;
            else completed <= completed + 1'b1;
            index <= index + 1'b1;
            if (index == length - 1'b1) state <= C_STATUS;
          end

        C_STATUS:
          if (response_ready) state <= C_HEADER;

        default:
          state <= C_HEADER;
      endcase
    end
endmodule
