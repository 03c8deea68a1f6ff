# Bad input for the flat timing check: the engine's functional constraints
# with 2 ns of setup uncertainty, so that every path misses
source constraints/abe_engine.func.sdc
set_clock_uncertainty -setup 2000 [get_clocks clk]
