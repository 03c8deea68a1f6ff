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
        hold_repair {
            # Pad only the ends that miss the hold margin. By default the
            # repair also keeps slack in hand at ends that meet it, which at
            # the engine put back most of the hold cells that the extracted
            # wires did not need.
            return {-hold_missed_only}
        }
        quiet_warnings {
            # Once the clocks are propagated, the timer warns (STA-3792)
            # that the tile's timing model cannot tell which of its input
            # pins switch together. The warning names model pins, and no
            # constraint.
            return {STA-3792}
        }
        default {
            return {}
        }
    }
}

# Commands of laypnr's own that a flow step runs at a named point
proc layout_step {point} {
    switch $point {
        design_read {
            # Repair would otherwise sharpen every net into or over a
            # hardened block against crosstalk, which no limit asks for. At
            # the engine's global routing that took 32,000 buffers, and the
            # routes then overflowed.
            set_signoff_parts -noise_cures 0
        }
    }
}

# Layer range of named nets, which global and detailed routing and the
# repairs keep to, and which buffers inserted on them take over
proc layout_net_layers {nets layers} {
    if {[llength $nets]} {
        set_net_routing -layers $layers [get_nets $nets]
    }
}
