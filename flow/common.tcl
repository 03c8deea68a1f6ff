# Kit views and constraints shared by the layout stages

set_thread_count $::env(THREADS)

# Options and steps of the router in use beyond OpenROAD's come from the
# tool layer's hook file, if the make include names one
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}
if {![llength [info procs layout_options]]} {
    proc layout_options {step} {
        return {}
    }
}
if {![llength [info procs layout_step]]} {
    proc layout_step {point} {
    }
}
# Without the router's own layer range, such nets take the signal layers
if {![llength [info procs layout_net_layers]]} {
    proc layout_net_layers {nets layers} {
    }
}

# Kit views at one corner, or at several for the steps that repair hold.
# The Liberty files of a corner are named by the variable CORNER_LIBS, in
# capitals.
proc read_kit {{corners slow}} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib $::env([string toupper $corner]_LIBS) {
                read_liberty -corner $corner $lib
            }
        }
    } else {
        foreach lib $::env([string toupper $corners]_LIBS) {
            read_liberty $lib
        }
    }
}

# The design of a stage, from the database of the stage before. Cells are
# barred only once a design is linked, since OpenROAD refuses it earlier.
proc read_stage {} {
    read_db $::env(INPUT_DB)
    bar_cells
}

# The synthesized netlist, for a floorplan
proc read_netlist {} {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
    bar_cells
}

proc bar_cells {} {
    set_dont_use $::env(LAYOUT_DONT_USE)
    layout_step design_read
}

# Any warning while the constraints are read fails the stage, so that a
# constraint that matches nothing stops the flow instead of timing less.
# The tool layer may name warnings of its router that say nothing of the
# constraints.
proc read_constraints {sdc} {
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "reading $sdc failed: $message"
    }
    set faults [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $log]
    # The fast RVT library has an extra unconditional arc on some XOR and
    # XNOR cells that the slow one lacks. The timer skips it when the port
    # budgets first time the design, which is no fault of the constraints.
    set faults [lsearch -all -inline -not $faults {*STA-1122*}]
    foreach message [layout_options quiet_warnings] {
        set faults [lsearch -all -inline -not $faults "*$message*"]
    }
    if {[llength $faults]} {
        error "$sdc does not read cleanly:\n[join $faults \n]"
    }
}

# The kit's clock wire estimate is for its lowest layers. Our tree is routed
# on M4 and M5, at about a third of that resistance, so clock wires are
# estimated on the upper layer.
proc load_wire_model {} {
    source $::env(KIT_DIR)/setRC.tcl
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
}

# Taps, fillers and decaps
proc is_physical {master_name} {
    foreach pattern $::env(PHYSICAL_CELLS) {
        if {[string match $pattern $master_name]} {
            return 1
        }
    }
    return 0
}

# The scan enable and the test mode are held by case analysis in the
# constraints, which repair passes over, so their nets are repaired with the
# case lifted and get their buffer trees
proc repair_design_with_scan_enable {} {
    set ports [get_ports {scan_en test_mode}]
    unset_case_analysis $ports
    repair_design
    set_case_analysis 0 $ports
}

proc save_stage {name} {
    write_db $::env(STAGE_DIR)/$name.odb
}

# Scan twin of a plain flip-flop master, or "" for any other master
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
        return SDFHx${size}_ASAP7_75t_$vt
    }
    return ""
}
