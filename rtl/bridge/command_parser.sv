// Packet tracker at the command buffer input that carries out SOFT_RESET writes early.
module command_parser (
  input  logic        usb_clk,
  input  logic        usb_rst,
  input  logic        push,
  input  logic [31:0] word,
  output logic        reset_taken,      // the word being pushed is carried out now
  output logic [2:0]  opcode_class,     // {known, write, SDRAM read} if the word is a header
  output logic [5:0]  early_reset       // one-cycle pulses, a cycle after the push
);
  localparam logic [7:0]  OP_WRITE = 8'h01;
  localparam logic [7:0]  OP_READ  = 8'h02;
  localparam logic [7:0]  OP_SDRAM = 8'h03;
  localparam logic [23:0] SOFT_RESET_ADDRESS = 24'h000002;

  // The packet rules must stay those of command_engine. An unknown opcode is
  // one word, a known opcode always has its address word, and only a write
  // with a nonzero length has data words.
  typedef enum logic [1:0] { S_HEADER, S_ADDRESS, S_DATA } parse_state_e;

  parse_state_e state;
  logic         write_data;     // the packet carries data words
  logic [15:0]  data_left;
  logic         data_last;
  logic         first_word;
  logic         reset_target;

  logic [7:0]   opcode;
  logic         known;

  assign opcode       = word[31:24];
  assign known        = opcode == OP_WRITE || opcode == OP_READ || opcode == OP_SDRAM;
  assign reset_taken  = push && state == S_DATA && first_word && reset_target;
  assign opcode_class = {known, opcode == OP_WRITE, opcode == OP_SDRAM};

  always_ff @(posedge usb_clk or posedge usb_rst)
    if (usb_rst) begin
      state        <= S_HEADER;
      write_data   <= 1'b0;
      data_left    <= '0;
      data_last    <= 1'b0;
      first_word   <= 1'b0;
      reset_target <= 1'b0;
      early_reset  <= '0;
    end else begin
      early_reset <= reset_taken ? word[5:0] : 6'd0;

      if (push)
        case (state)
          // The packet fields load on every header, known or not, so that
          // the opcode compare on the input register reaches only the state.
          S_HEADER: begin
            write_data <= opcode == OP_WRITE && word[15:0] != 16'd0;
            data_left  <= word[15:0];
            data_last  <= word[15:0] == 16'd1;
            if (known) state <= S_ADDRESS;
          end

          S_ADDRESS: begin
            reset_target <= word[23:0] == SOFT_RESET_ADDRESS;
            first_word   <= 1'b1;
            state        <= write_data ? S_DATA : S_HEADER;
          end

          S_DATA: begin
            first_word <= 1'b0;
            data_left  <= data_left - 1'b1;
            data_last  <= data_left == 16'd2;
            if (data_last) state <= S_HEADER;
          end

          default:
            state <= S_HEADER;
        endcase
    end
endmodule
