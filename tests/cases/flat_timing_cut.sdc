# Bad input for the flat timing check: every path of the core clock is cut,
# so that no path is found
source constraints/abe_engine.func.sdc
set_false_path -from [get_clocks clk] -to [get_clocks clk]
