# The staging's output register clears on the domain's reset again, so at
# the edge at which mc_out_valid falls it still takes a beat that the reset
# drops
s/!output_rst_n/!rst_n/g
