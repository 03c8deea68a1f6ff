# Options of laypnr beyond OpenROAD's, by flow step, sourced by
# flow/common.tcl through LAYOUT_HOOKS

proc layout_options {step} {
    switch $step {
        clock_tree {
            # The skew bound keeps the tree builder from spending skew on
            # timing, which would move the registers at the ports away from
            # the mean arrival that the port budgets count from
            return [list -max_skew $::env(CLOCK_MAX_SKEW)]
        }
        default {
            return {}
        }
    }
}
