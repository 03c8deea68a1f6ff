# Cut the timing view at the cell's first pin, inside the open cell group
/^    pin(/,$d
