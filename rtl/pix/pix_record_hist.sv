// Histogram of the site sums kept for the record, counted beside the site unit's own.
module pix_record_hist import fyne_pkg::*; (
  input  logic                    clk,
  input  logic                    rst,

  input  logic [4:0]              hist_shift,
  input  logic                    site_valid,
  input  logic signed [SUM_W-1:0] site_occ,
  input  logic                    finish,        // frame closed, banks swap
  input  logic                    frame_abort,

  input  logic [7:0]              export_addr,
  output logic [HIST_COUNT_W-1:0] export_count   // one cycle after export_addr
);
  // BANKS
  // One bank counts the frame in progress and the other holds the last
  // closed frame for the record. The new counting bank is cleared in 256
  // cycles after every swap or abort, long before the next frame's first row.
  // The swap waits two cycles, so the last site of the frame, which can come
  // just before the finish, is counted before the banks change over.
  logic       active;
  logic       clearing;
  logic [7:0] clear_addr;
  logic [1:0] finish_delay;

  always_ff @(posedge clk or posedge rst)
    if (rst) finish_delay <= '0;
    else     finish_delay <= {finish_delay[0], finish};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      active     <= 1'b0;
      clearing   <= 1'b1;
      clear_addr <= '0;
    end else if (finish_delay[1] || frame_abort) begin
      if (finish_delay[1]) active <= !active;
      clearing   <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'd255) clearing <= 1'b0;
    end

  // BIN
  // The shift and the clamp take a stage each. A count is then read,
  // registered once more, incremented and written back. The
  // two sites ahead have not yet written their counts when the read is made,
  // so their new counts are taken instead when the bins match.
  logic                    shift_valid, bin_valid, read_valid, count_valid, write_valid;
  logic [7:0]              bin, read_bin, count_bin, write_bin;
  logic                    match_write, match_count;
  logic [HIST_COUNT_W-1:0] bank_q [2];
  logic [HIST_COUNT_W-1:0] count_r, write_count, last_count, new_count;
  logic signed [SUM_W-1:0] shifted;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      shift_valid <= 1'b0;
      bin_valid   <= 1'b0;
      read_valid  <= 1'b0;
      count_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      shift_valid <= site_valid && !frame_abort;
      bin_valid   <= shift_valid && !frame_abort;
      read_valid  <= bin_valid && !frame_abort;
      count_valid <= read_valid && !frame_abort;
      write_valid <= count_valid && !frame_abort;
    end

  always_ff @(posedge clk) begin
    shifted     <= site_occ >>> hist_shift;
    bin         <= (shifted < 0) ? 8'd0 : (shifted > 255) ? 8'd255 : shifted[7:0];
    read_bin    <= bin;
    count_bin   <= read_bin;
    write_bin   <= count_bin;
    count_r     <= bank_q[active];
    match_count <= count_valid && count_bin == read_bin;
    match_write <= write_valid && write_bin == read_bin;
    write_count <= new_count;
    last_count  <= write_count;
  end

  assign new_count = (match_count ? write_count : match_write ? last_count : count_r) + 1'b1;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    (* ram_style = "block" *) logic [HIST_COUNT_W-1:0] count_mem [256];
    wire mine = active == b[0];

    always_ff @(posedge clk)
      if (mine && clearing)         count_mem[clear_addr] <= '0;
      else if (mine && count_valid) count_mem[count_bin] <= new_count;

    logic [HIST_COUNT_W-1:0] count_q;

    always_ff @(posedge clk)
      count_q <= count_mem[mine ? bin : export_addr];

    assign bank_q[b] = count_q;
  end

  assign export_count = bank_q[!active];
endmodule
