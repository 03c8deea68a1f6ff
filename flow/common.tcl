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

# Hold budgets of the ports
# The SDC counts port budgets from the register nearest the mean clock
# arrival, and with both corners loaded one register serves both. At FF it
# sat a few picoseconds off that corner's mean, so the flow read hold at the
# ports better than sign-off, which loads one corner at a time. The SDC
# takes this register, nearest the fast corner's mean, for its -min delays.
proc early_reference {clock fallback} {
    set scenes [lmap scene [sta::scenes] {$scene name}]
    if {"fast" ni $scenes || ![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return $fallback
    }
    set head "([get_name [get_clocks $clock]] ^) r "
    set latencies {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} {
            continue
        }
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
            continue
        }
        with_output_to_variable text {report_arrival -scene fast -digits 6 $pin}
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
            lappend latencies [list $pin [expr {($early + $late) / 2}]]
        }
    }
    if {![llength $latencies]} {
        error "no register of $clock has an arrival at the fast corner"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $latencies {lindex $entry 1}]] / [llength $latencies]}]
    set nearest [lindex [lsort -real -index 1 [lmap entry $latencies {
        list [lindex $entry 0] [expr {abs([lindex $entry 1] - $mean)}]
    }]] 0 0]
    return [list -clock $clock -reference_pin $nearest]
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

# Hold repair with the kit's delay cells alone
# Given every buffer, the repair takes the smallest RVT ones, which give
# about 10 ps each at FF, and strung eight or nine of them on each score
# input of the engine. An HB3 or HB4 delay cell gives about three times
# that for a similar area, so the plain buffers are barred while hold is
# repaired. The delay cells are freed for this repair alone, since slew
# repair once took an HB1 as a repeater on a long wire, at 200 ps.
proc repair_hold {} {
    set_dont_use [get_lib_cells */BUF*]
    unset_dont_use $::env(LAYOUT_HOLD_CELLS)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40 {*}[layout_options hold_repair]
    unset_dont_use [get_lib_cells */BUF*]
    bar_cells
}
