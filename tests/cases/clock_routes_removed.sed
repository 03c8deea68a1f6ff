# Bad input for the clock report: every clock net of the routed DEF loses
# its wires and keeps only its connections
/USE CLOCK/,/;/{
/^ *\(+ ROUTED\|NEW\) [^;]*$/d
s/^ *\(+ ROUTED\|NEW\) .*;$/      ;/
}
