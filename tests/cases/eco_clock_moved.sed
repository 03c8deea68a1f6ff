# Bad input for the ECO patch: a register of the new netlist moves from the
# core clock to the APB clock, which no rewiring of spares can serve
/\\staging\.credits\[0\]\$_SDFF_PP0_ /,/);/s/\.CLK(clk)/.CLK(apb_clk)/
