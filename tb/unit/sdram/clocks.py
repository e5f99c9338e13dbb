ctx.addClock("clk_core", 120)
