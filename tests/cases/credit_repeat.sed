# The frozen tile output register is presented again in every stalled
# cycle, so the collection register takes its beat more than once
s/presented <= !shadow_stall \&\& shadow_valid\[N-1\];/presented <= shadow_valid[N-1];/
