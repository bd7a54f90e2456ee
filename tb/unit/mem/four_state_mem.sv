// Four-state bench of the mem domain netlist: every SDRAM output known from the first clocks of a reset.
`timescale 1ps / 1ps
module four_state_mem;
  reg         clk = 1'b0, pix_clk = 1'b0, plan_clk = 1'b0, usb_clk = 1'b0;
  reg         rst = 1'b0, pix_rst = 1'b0, plan_rst = 1'b0, usb_rst = 1'b0;
  wire        sdram_clk, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [12:0] sdram_a;
  wire [1:0]  sdram_ba;
  tri0 [31:0] sdram_dq;
  wire        rsp_valid, pix_ready, list_ready, host_idle, host_word_valid, host_word_lost;
  wire [32:0] rsp;
  wire [31:0] host_word;

  // All inputs idle. The netlist keeps the port widths of mem_top.
  mem_top_rtlnet dut (
    .clk(clk), .rst(rst),
    .reg_valid(1'b0), .reg_req(57'd0), .rsp_valid(rsp_valid), .rsp(rsp),
    .pix_clk(pix_clk), .pix_rst(pix_rst), .pix_valid(1'b0), .pix_ready(pix_ready), .pix_entry(75'd0),
    .plan_clk(plan_clk), .plan_rst(plan_rst), .list_valid(1'b0), .list_ready(list_ready),
    .list_entry(34'd0),
    .usb_clk(usb_clk), .usb_rst(usb_rst), .host_start(1'b0), .host_address(32'd0),
    .host_length(16'd0), .host_idle(host_idle), .host_word_valid(host_word_valid),
    .host_word_ready(1'b1), .host_word(host_word), .host_word_lost(host_word_lost),
    .sdram_clk(sdram_clk), .sdram_a(sdram_a), .sdram_ba(sdram_ba), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_dq(sdram_dq)
  );

  always #3750 clk = ~clk;
  always #5000 pix_clk = ~pix_clk;
  always #5555 plan_clk = ~plan_clk;
  always #5000 usb_clk = ~usb_clk;

  // CHECK
  // Three mem clocks after reset asserts, the pin-side stage and the output
  // cells have both been loaded, and from then on every output is checked.
  integer cycle = 0, unknown = 0, commands = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > 3) begin
      if (^{sdram_a, sdram_ba, sdram_ras_n, sdram_cas_n, sdram_we_n} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("four-state: cycle %0d a %b ba %b cmd %b%b%b", cycle, sdram_a, sdram_ba,
                   sdram_ras_n, sdram_cas_n, sdram_we_n);
      end
      if (^sdram_dq === 1'bx) unknown = unknown + 1;
      if ({sdram_ras_n, sdram_cas_n, sdram_we_n} !== 3'b111) commands = commands + 1;
    end
  end

  // The resets rise before the first clock, as the registers start in reset
  // from configuration on the device.
  initial begin
    #1;
    {rst, pix_rst, plan_rst, usb_rst} = 4'b1111;
    repeat (20) @(posedge clk);
    #100 rst = 1'b0;
    pix_rst = 1'b0;
    plan_rst = 1'b0;
    usb_rst = 1'b0;
    repeat (3000) @(posedge clk);
    $display("four-state: %0d cycles, %0d commands, %0d unknown samples", cycle, commands, unknown);
    if (unknown == 0 && commands >= 4) $display("four-state: PASS");
    else $display("four-state: FAIL");
    $finish;
  end
endmodule
