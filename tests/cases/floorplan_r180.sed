# The first dS staging macro turned to R180, which the floorplan check must refuse
0,/\(fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) FN/s//\1 S/
