# The tile's output registers load at the edge at which the reset acts,
# where the clock gates are open for the valid bits, so res_ds takes a new
# value with res_valid low
s/\.enable(output_advance \&\& /.enable(advance \&\& /
