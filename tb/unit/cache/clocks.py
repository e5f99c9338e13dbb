ctx.addClock("clk", 120)
