# Constraints of one mode, as the routed layout resolves them

if {[info exists ::env(TILE_LEF)]} {
    source flow/engine/setup.tcl
} else {
    source flow/common.tcl
    read_kit
}
read_stage

# The port budgets count from the mean clock arrival on the built tree. Read
# over the slow corner's parasitics, as sign-off reads them, that arrival is
# written out as a reference pin, so the file needs no helper of the
# sign-off command.
read_spef $::env(SPEF)

set ::clock_tree_built 1
foreach sdc $::env(MODE_SDCS) {
    read_constraints $sdc
}

# The mean arrival that the budgets count from, as a note for the top
set arrivals [lmap clock [all_clocks] {
    format "%s %.1f ps" [get_name $clock] [mean_clock_arrival [get_name $clock]]
}]

write_sdc -no_timestamp $::env(OUTPUT)
set stream [open $::env(OUTPUT) a]
puts $stream "# Mean clock arrival at the registers, slow corner: [join $arrivals {, }]"
close $stream
