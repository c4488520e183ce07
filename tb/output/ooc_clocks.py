# Per-clock targets for the output unit out of context
ctx.addClock("core_clk", 100)
ctx.addClock("tx_clk", 165)
