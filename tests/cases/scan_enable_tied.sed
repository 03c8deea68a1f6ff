# Bad input for the scan shift check: the scan enable of every scan
# flip-flop is tied low, so the chains trace but do not shift
/^ *SDFH/,/;/s/\.SE([^)]*)/.SE(1'b0)/
