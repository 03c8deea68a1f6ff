# Options of laypnr beyond OpenROAD's for the project's own timing checks,
# sourced by scripts/flat_design.tcl through TIMING_HOOKS

# Link the flat engine from Liberty alone, with no LEF read
proc timing_link {top} {
    # Without -no_black_boxes, a cell that no Liberty file or netlist
    # defines becomes an empty box with only a warning, and every path
    # through it drops out of the timing
    return [link_design -no_black_boxes $top]
}
