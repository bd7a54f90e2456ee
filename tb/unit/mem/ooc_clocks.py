ctx.addClock("clk", 177)
ctx.addClock("pix_clk", 133)
ctx.addClock("plan_clk", 120)
ctx.addClock("usb_clk", 133)
