# Bad input for the flat timing check: the engine's functional constraints
# with 400 ps of hold uncertainty, so that hold misses at FF
source constraints/abe_engine.func.sdc
set_clock_uncertainty -hold 400 [get_clocks clk]
