# Abstract of the routed tile for the engine
#
# Every layer that the tile uses is blocked whole, apart from the pins, so
# the engine routes over the tile on M6 and M7 alone.

source flow/common.tcl
read_kit
read_stage
write_abstract_lef -bloat_occupied_layers $::env(LEF)
