# abe_engine, functional mode for the timing views, without input drivers

set ::timing_view 1
source constraints/abe_engine.func.sdc
