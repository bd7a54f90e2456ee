// Single-clock FIFO whose output register is the memory read register.
module bridge_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [WIDTH-1:0]    in_data,
  output logic                out_valid,
  input  logic                out_ready,
  output logic [WIDTH-1:0]    out_data,
  output logic [DEPTH_LOG2:0] used          // words in the memory, the output register not counted
);
  localparam int DEPTH = 1 << DEPTH_LOG2;

  // A write never meets a read on one address, because in_ready keeps one
  // entry free. Without the attribute synthesis cannot see this from the
  // registered ready and adds bypass registers around the block RAM.
  (* no_rw_check *)
  logic [WIDTH-1:0]    mem [DEPTH];
  logic [DEPTH_LOG2:0] wr_ptr, rd_ptr;
  logic                push, pop;

  assign used = wr_ptr - rd_ptr;
  assign push = in_valid && in_ready;
  assign pop  = (wr_ptr != rd_ptr) && (!out_valid || out_ready);

  always_ff @(posedge clk)
    if (push) mem[wr_ptr[DEPTH_LOG2-1:0]] <= in_data;

  always_ff @(posedge clk)
    if (pop) out_data <= mem[rd_ptr[DEPTH_LOG2-1:0]];

  // The ready flag is a register a cycle behind the count, so the writer's
  // handshake does not pass the pointer subtraction. One entry stays unused.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      wr_ptr    <= '0;
      rd_ptr    <= '0;
      out_valid <= 1'b0;
      in_ready  <= 1'b0;
    end else begin
      in_ready <= used < (DEPTH_LOG2 + 1)'(DEPTH - 1);
      if (push) wr_ptr <= wr_ptr + 1'b1;
      if (pop) begin
        rd_ptr    <= rd_ptr + 1'b1;
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
endmodule
