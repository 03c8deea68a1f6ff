# Bad input for the pin comparison: mc_in_valid one M3 track east
s/^mc_in_valid,input,south,M3,29\.889,/mc_in_valid,input,south,M3,29.925,/
