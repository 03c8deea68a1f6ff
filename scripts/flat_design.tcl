# Flat engine: both netlists linked, and for timing each level's parasitics
# with the engine's functional constraints at one corner

set_thread_count $::env(THREADS)

proc input_file {name} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        error "$name is missing: [expr {[info exists ::env($name)] ? $::env($name) : {not set}}]"
    }
    return $::env($name)
}

# Libraries of one corner, the tile as its netlist
set engine_netlist [input_file ENGINE_NETLIST]
set tile_netlist [input_file TILE_NETLIST]
foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_verilog $engine_netlist
read_verilog $tile_netlist

# A cell that no library or netlist defines would become an empty box and
# take its paths out of the timing, so it fails the link. The tool layer may
# give a link that refuses such a cell itself.
if {[info exists ::env(TIMING_HOOKS)] && $::env(TIMING_HOOKS) ne ""} {
    source $::env(TIMING_HOOKS)
}
if {[llength [info procs timing_link]]} {
    if {![timing_link abe_engine]} {
        error "the engine does not link: a cell has no library or netlist"
    }
} else {
    link_design abe_engine
    set empty_boxes {}
    foreach cell [get_cells -hierarchical *] {
        if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {{} NULL}} {
            lappend empty_boxes [get_full_name $cell]
        }
    }
    if {[llength $empty_boxes]} {
        error "the engine does not link: [llength $empty_boxes] cells have no library or netlist ([lrange $empty_boxes 0 4])"
    }
}

proc tile_instances {} {
    set tiles [lsort -dictionary [lmap tile [get_cells -filter "ref_name == abe_tile" *] {get_full_name $tile}]]
    if {[llength $tiles] != 8} {
        error "expected 8 abe_tile instances, found [llength $tiles]"
    }
    return $tiles
}

proc time_flat_design {} {
    set sdc [input_file SDC]
    set engine_spef [input_file ENGINE_SPEF]
    set tile_spef [input_file TILE_SPEF]

    # Constraints after the clock tree, so clocks are propagated
    set ::clock_tree_built 1
    read_sdc $sdc

    # OCV is set here as well, so that the check never times without it
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -net_delay 1.05

    # Parasitics of each level, read after set_load
    read_spef $engine_spef
    foreach tile [tile_instances] {
        read_spef -path $tile $tile_spef
    }

    # Every net with a load must have parasitics. Drivers without loads
    # (unused adder outputs, ports that nothing reads) are not extracted.
    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set annotation [utl::teeStringEnd]
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially} $annotation -> count listed partial]} {
        error "parasitic annotation was not reported"
    }
    set missing [lmap name [split [string trim $listed] \n] {
        set name [string trim $name]
        set driver [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
        if {[llength $driver] != 1} {
            error "unannotated driver $name not found"
        }
        if {![has_load $driver]} continue
        set name
    }]
    if {[llength $missing] || $partial} {
        error "nets without parasitics: [llength $missing] loaded nets unannotated ([lrange $missing 0 9]), $partial partly annotated"
    }
    puts "parasitics: $count unannotated drivers, none with a load"
}

proc has_load {driver} {
    set name [get_full_name $driver]
    set instance [expr {[get_property $driver is_port] ? "" : [get_full_name [get_property $driver instance]]}]
    foreach reached [get_fanout -from $driver -pin_levels 1] {
        set reached_name [get_full_name $reached]
        if {$reached_name ne $name && ($instance eq "" || [string first "$instance/" $reached_name] != 0)} {
            return 1
        }
    }
    return 0
}
