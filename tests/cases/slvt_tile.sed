# Bad input for the SLVT share check: every LVT and RVT cell of the tile
# netlist becomes its SLVT twin
s/_ASAP7_75t_[LR]\b/_ASAP7_75t_SL/g
