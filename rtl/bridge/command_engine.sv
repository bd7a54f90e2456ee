// Command packet decoder and response writer of the USB bridge.
module command_engine (
  input  logic        usb_clk,
  input  logic        usb_rst,

  input  logic        command_valid,
  output logic        command_ready,
  input  logic [31:0] command_word,
  input  logic        command_reset_taken,
  input  logic [2:0]  command_class,     // {known, write, SDRAM read} of a header word

  output logic        response_valid,
  input  logic        response_ready,
  output logic [31:0] response_word,

  output logic        access_start,
  output logic        access_write,
  output logic [23:0] access_address,
  output logic [31:0] access_data,
  output logic        access_reset_taken,  // SOFT_RESET already carried out at the buffer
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
  logic           op_write, op_read, op_sdram, known, empty;   // from the header and its length
  logic [7:0]     sequence_number;
  logic [15:0]    length;
  logic [15:0]    index;
  logic [15:0]    remaining;       // words after this one, length - 1 - index
  logic           last;            // index is length - 1
  logic [15:0]    completed;
  logic [15:0]    flags;
  logic [31:0]    address;
  logic [31:0]    result;
  logic [4:0]     result_error;

  // SDRAM WORD INPUT
  // Words from the read engine enter a two-entry buffer, so the ready
  // returned to the mem side is a flip-flop and the response buffer's
  // handshake stays inside the bridge.
  logic        head_valid, spare_valid, head_lost, spare_lost, take_word, pop_word;
  logic [31:0] head_word, spare_word;

  assign sdram_word_ready = !spare_valid;
  assign take_word        = sdram_word_valid && !spare_valid;
  assign pop_word         = state == C_SDRAM_WORD && head_valid && response_ready;

  always_ff @(posedge usb_clk or posedge usb_rst)
    if (usb_rst) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      head_lost   <= 1'b0;
      spare_lost  <= 1'b0;
      head_word   <= '0;
      spare_word  <= '0;
    end else if (!head_valid || pop_word) begin
      head_valid  <= spare_valid || take_word;
      head_lost   <= spare_valid ? spare_lost : sdram_word_lost;
      head_word   <= spare_valid ? spare_word : sdram_word_lost ? 32'd0 : sdram_word;
      spare_valid <= 1'b0;
    end else if (take_word) begin
      spare_valid <= 1'b1;
      spare_lost  <= sdram_word_lost;
      spare_word  <= sdram_word_lost ? 32'd0 : sdram_word;
    end

  // RESPONSE STREAM
  always_comb begin
    command_ready  = 1'b0;
    response_valid = 1'b0;
    response_word  = '0;

    case (state)
      C_HEADER:
        command_ready = 1'b1;

      C_ADDRESS:
        command_ready = known;

      C_RESPONSE_HEADER: begin
        response_valid = 1'b1;
        response_word  = {opcode | 8'h80, sequence_number, op_read || op_sdram ? length : 16'd0};
      end

      C_WORD:
        command_ready = op_write;

      C_RESULT:
        if (!op_write) begin
          response_valid = 1'b1;
          response_word  = result;
        end

      C_SDRAM_WORD: begin
        response_valid = head_valid;
        response_word  = head_word;
      end

      C_STATUS: begin
        response_valid = 1'b1;
        response_word  = {completed, flags};
      end

      default: ;
    endcase
  end

  // SDRAM READ LENGTH
  // The read engine decodes the length into the enables of its own command
  // registers, so the length leaves through a copy that the placer can put
  // beside them. The copy is loaded from length in C_ADDRESS, a cycle or
  // more before sdram_start, because a copy loaded like length would be
  // merged into it by synthesis.
  assign sdram_address = address;

  always_ff @(posedge usb_clk or posedge usb_rst)
    if (usb_rst)
      sdram_length <= '0;
    else if (state == C_ADDRESS)
      sdram_length <= length;

  // PACKET SEQUENCE
  // Every output to the register master is a flip-flop, because the master
  // decodes the address and its crossings in the same cycle.
  always_ff @(posedge usb_clk or posedge usb_rst)
    if (usb_rst) begin
      state              <= C_HEADER;
      opcode             <= '0;
      op_write           <= 1'b0;
      op_read            <= 1'b0;
      op_sdram           <= 1'b0;
      known              <= 1'b0;
      empty              <= 1'b0;
      sequence_number    <= '0;
      length             <= '0;
      index              <= '0;
      remaining          <= '0;
      last               <= 1'b0;
      completed          <= '0;
      flags              <= '0;
      address            <= '0;
      result             <= '0;
      result_error       <= '0;
      sdram_start        <= 1'b0;
      access_start       <= 1'b0;
      access_write       <= 1'b0;
      access_address     <= '0;
      access_data        <= '0;
      access_reset_taken <= 1'b0;
    end else begin
      sdram_start  <= 1'b0;
      access_start <= 1'b0;

      case (state)
        C_HEADER:
          if (command_valid) begin
            opcode          <= command_word[31:24];
            known           <= command_class[2];
            op_write        <= command_class[1];
            op_sdram        <= command_class[0];
            op_read         <= command_class[2] && !command_class[1] && !command_class[0];
            sequence_number <= command_word[23:16];
            length          <= command_word[15:0];
            index           <= '0;
            completed       <= '0;
            flags           <= '0;
            state           <= C_ADDRESS;
          end

        // an unknown opcode keeps the next word as the following header
        C_ADDRESS: begin
          empty     <= length == 16'd0;
          last      <= length == 16'd1;
          remaining <= length - 16'd1;
          if (!known) begin
            flags[ERR_ADDRESS] <= 1'b1;
            state <= C_RESPONSE_HEADER;
          end else if (command_valid) begin
            address <= command_word;
            if (length == 16'd0) flags[ERR_ADDRESS] <= 1'b1;
            state <= op_sdram && length != 16'd0 ? C_SDRAM_WAIT : C_RESPONSE_HEADER;
          end
        end

        // the read engine is idle only after it has dropped an abandoned read
        C_SDRAM_WAIT:
          if (sdram_idle) begin
            sdram_start <= 1'b1;
            state       <= C_RESPONSE_HEADER;
          end

        C_RESPONSE_HEADER:
          if (response_ready)
            state <= !known || empty ? C_STATUS : op_sdram ? C_SDRAM_WORD : C_WORD;

        C_WORD:
          if (op_read || command_valid) begin
            access_start       <= 1'b1;
            access_write       <= op_write;
            access_address     <= address[23:0] + 24'(index);
            access_data        <= command_word;
            access_reset_taken <= op_write && command_reset_taken;
            state              <= C_WAIT;
          end

        C_WAIT:
          if (access_done) begin
            result       <= access_read_data;
            result_error <= access_error;
            state        <= C_RESULT;
          end

        C_RESULT:
          if (op_write || response_ready) begin
            flags[4:0] <= flags[4:0] | result_error;
            if (result_error == '0) completed <= completed + 1'b1;
            index     <= index + 1'b1;
            remaining <= remaining - 1'b1;
            last      <= remaining == 16'd1;
            state <= last ? C_STATUS : C_WORD;
          end

        // a word lost to a mem reset goes out as 0
        C_SDRAM_WORD:
          if (pop_word) begin
            if (head_lost) flags[ERR_SDRAM] <= 1'b1;
            else completed <= completed + 1'b1;
            index     <= index + 1'b1;
            remaining <= remaining - 1'b1;
            last      <= remaining == 16'd1;
            if (last) state <= C_STATUS;
          end

        C_STATUS:
          if (response_ready) state <= C_HEADER;

        default:
          state <= C_HEADER;
      endcase
    end
endmodule
