# Bad input for the clock report: the clock port's net keeps its routes but
# connects to no cell
s/^\( *- clk ( PIN clk )\)\( ( [^()]* [^()]* )\)*/\1/
