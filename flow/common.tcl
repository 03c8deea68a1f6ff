# Kit views and constraints shared by the layout stages

set_thread_count $::env(THREADS)

proc read_kit {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
    set_dont_use $::env(LAYOUT_DONT_USE)
}

# Any warning while the constraints are read fails the stage, so that a
# constraint that matches nothing stops the flow instead of timing less.
proc read_constraints {sdc} {
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "reading $sdc failed: $message"
    }
    set faults [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $log]
    if {[llength $faults]} {
        error "$sdc does not read cleanly:\n[join $faults \n]"
    }
}

proc load_wire_model {} {
    source $::env(KIT_DIR)/setRC.tcl
    set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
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
