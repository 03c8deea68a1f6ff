# Bad input for the clock skew check: the cells of tile 3 are twice as slow
# on clock paths, so its flip-flops are clocked late by its own insertion
# delay
source constraints/abe_engine.func.sdc
set_timing_derate -late -clock -cell_delay 2.0 [get_cells {g_tile\[3\].tile/*}]
