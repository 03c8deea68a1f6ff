# Libraries and helpers shared by the engine stages

source flow/common.tcl
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
read_kit $corners

# SRAM macros and the hardened tile. The macros have one typical view for
# every corner, and the tile has a view of its own at each.
set sram_masters {fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64}
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_lef $::env(TILE_LEF)
foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach lib $::env(SRAM_LIBS) {
        read_liberty {*}$option $lib
    }
    read_liberty {*}$option $::env(TILE_[string toupper $corner]_LIB)
}

# Hold margin of the core-clock inputs beyond the flow's own
# Sign-off read the score inputs' hold at FF up to 17 ps worse than the
# flow in trials at 1.000 ns (-0.4 ps against +10.1 ps on mc_in_data[100]),
# because its extraction and its register nearest the mean arrival differ
# from the flow's, so the repairs see those inputs' hold budget this much
# tighter. The committed constraints keep the specification's budget.
proc port_hold_margin {} {
    set reference [early_reference clk [list -clock clk]]
    set inputs [get_ports -filter "direction == input" {mc_in_* rs_valid rs_data[*] rs_tag[*] mc_out_credit}]
    set_input_delay {*}$reference -min [expr {-$::env(PORT_HOLD_MARGIN)}] -add_delay $inputs
}

# Spacing rule and upper layers for the trunk and branch of the tiles' clock
proc trunk_rules {} {
    set block [ord::get_db_block]
    if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
        create_ndr -name clock_trunk -width $::env(CLOCK_TRUNK_WIDTH) -spacing $::env(CLOCK_TRUNK_SPACING)
    }
    set nets {}
    foreach inst [$block getInsts] {
        if {[string match tile_clock* [$inst getName]]} {
            set net [[$inst findITerm Y] getNet]
            assign_ndr -ndr clock_trunk -net [$net getName]
            lappend nets [$net getName]
        }
    }
    layout_net_layers $nets $::env(CLOCK_TRUNK_LAYERS)
    puts "Trunk and branch: [llength $nets] nets on $::env(CLOCK_TRUNK_LAYERS) with the rule clock_trunk"
}

# Hold cells that the parasitics in hand no longer need: each is taken out
# where the path through it keeps the hold margin and HOLD_REMOVAL_GUARD
# more at every corner without the cell's delay. The earlier stages repaired
# hold on estimates whose clock came later than the extracted one, so some
# paths carry far more delay than they need.
proc remove_spare_hold_cells {} {
    global corners
    set block [ord::get_db_block]
    set names [lsort -dictionary [lmap inst [$block getInsts] {
        expr {[string match hold* [$inst getName]] ? [$inst getName] : [continue]}
    }]]
    set removed 0
    foreach name $names {
        set inst [$block findInst $name]
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm Y] getNet]
        # A cell at a port stays, since it may be the port's only buffer
        if {[llength [$output_net getBTerms]] || [llength [$input_net getBTerms]]} {
            continue
        }
        set spare 1
        foreach corner $corners {
            with_output_to_variable paths {
                report_checks -through [get_pins $name/Y] -path_delay min -corner $corner -format end -digits 3
            }
            with_output_to_variable arcs {
                report_dcalc -from [get_pins $name/A] -to [get_pins $name/Y] -corner $corner -min -digits 3
            }
            set delays [lmap {-> delay} [regexp -all -inline {Delay = (-?[0-9.]+)} $arcs] {set delay}]
            if {![regexp {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $paths -> slack] || ![llength $delays]} {
                set spare 0
                break
            }
            # Late derate on the cell's delay, since it leaves an early path
            set delay [expr {1.05 * [tcl::mathfunc::max {*}$delays]}]
            if {$slack - $delay < $::env(HOLD_MARGIN) + $::env(HOLD_REMOVAL_GUARD)} {
                set spare 0
                break
            }
        }
        if {!$spare} {
            continue
        }
        foreach pin [$output_net getITerms] {
            if {[$pin getInst] ne $inst} {
                $pin disconnect
                $pin connect $input_net
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        incr removed
    }
    puts "Hold cells taken out: $removed of [llength $names]"
}

# Input ports whose net reaches logic directly get a buffer for that logic.
# Port buffers go in at placement, but setup repair can hang a gate on the
# port's net again, which sign-off's port check fails.
proc buffer_bare_ports {} {
    set block [ord::get_db_block]
    set added 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set loads {}
        foreach pin [$net getITerms] {
            set master [[$pin getInst] getMaster]
            if {[$pin isInputSignal] && ![$master isBlock] && ![regexp {^(BUF|INV|HB)} [$master getName]]} {
                lappend loads {*}[get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
            }
        }
        if {![llength $loads]} {
            continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -load_pins $loads \
            -location [list [um [$box xCenter]] [um [$box yCenter]]] -buffer_name port_buffer -net_name port_buffer
        incr added
    }
    puts "Port buffers added: $added"
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

# Instances of one master, in the natural order of their names
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Bit index of the nearest port of a bus behind (or ahead of) an instance
# pin, found by walking the netlist at most a few cells deep
proc nearest_port_bit {iterm bus direction {depth 6}} {
    set frontier [list [$iterm getNet]]
    set visited {}
    for {set level 0} {$level <= $depth} {incr level} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
                continue
            }
            dict set visited [$net getName] 1
            foreach bterm [$net getBTerms] {
                if {[regexp "^${bus}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> bit]} {
                    return $bit
                }
            }
            if {[llength [$net getITerms]] > 64} {
                continue
            }
            foreach pin [$net getITerms] {
                set ahead [expr {$direction eq "input" ? [$pin isOutputSignal] : [$pin isInputSignal]}]
                if {!$ahead} {
                    continue
                }
                foreach other [[$pin getInst] getITerms] {
                    set behind [expr {$direction eq "input" ? [$other isInputSignal] : [$other isOutputSignal]}]
                    if {$behind && [$other getNet] ne "NULL"} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    error "no $bus port within $depth cells of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Insertion delay of a tile at the given slew of its clock pin, from its
# timing view's max_clock_tree_path table
proc tile_insertion {liberty slew} {
    set stream [open $liberty]
    set text [read $stream]
    close $stream
    set arc {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}
    if {![regexp $arc $text -> template values]} {
        error "$liberty has no max_clock_tree_path"
    }
    set table [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    if {![regexp $table $text -> index]} {
        error "$liberty has no index of template $template"
    }
    set index [split $index ,]
    set values [split $values ,]
    for {set k 1} {$k < [llength $index] - 1 && $slew > [lindex $index $k]} {incr k} {}
    set x0 [lindex $index $k-1]
    set x1 [lindex $index $k]
    set y0 [lindex $values $k-1]
    set y1 [lindex $values $k]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Mean late arrival at SS over the top's registers, and over the tiles'
# registers as their clock pins' arrival and insertion delay
proc mean_arrivals {} {
    set top {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        if {[string match *_ASAP7_75t_* [get_property [get_property $pin instance] ref_name]]} {
            lappend top [get_property $pin arrival_max_rise]
        }
    }
    set tiles {}
    foreach tile [instances_of abe_tile] {
        set pin [get_pins [$tile getName]/clk]
        lappend tiles [expr {[get_property $pin arrival_max_rise] \
            + [tile_insertion $::env(TILE_SLOW_LIB) [get_property $pin slew_max_rise]]}]
    }
    return [list [expr {[tcl::mathop::+ {*}$top] / [llength $top]}] [expr {[tcl::mathop::+ {*}$tiles] / [llength $tiles]}]]
}

# The chain of buffers ahead of the top's clock tree, lengthened or
# shortened until the top's registers meet the tiles' at SS on the
# parasitics in hand, as the option given (-placement or -global_routing)
# estimates them. The chain stands at the root of the top's tree, on the
# clock port's net.
proc chain_root {} {
    foreach pin [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
        if {![string match tile_clock* [[$pin getInst] getName]]} {
            return $pin
        }
    }
    error "the clock port drives no tree of the top"
}

# The chain's buffers from the clock port on
proc chain_buffers {} {
    set buffers {}
    set inst [[chain_root] getInst]
    while {[string match clock_chain* [$inst getName]]} {
        lappend buffers $inst
        set next ""
        foreach pin [[[$inst findITerm Y] getNet] getITerms] {
            if {[$pin isInputSignal]} {
                set next [$pin getInst]
            }
        }
        set inst $next
    }
    return $buffers
}

proc lengthen_chain {} {
    set root [chain_root]
    lassign [$root getAvgXY] found x y
    insert_buffer -buffer_cell $::env(CLOCK_CHAIN_BUFFER) -net [[$root getNet] getName] \
        -load_pins [get_pins [[$root getInst] getName]/[[$root getMTerm] getName]] \
        -location [list [um $x] [um $y]] -buffer_name clock_chain -net_name clock_chain
}

proc shorten_chain {} {
    set first [[chain_root] getInst]
    if {![string match clock_chain* [$first getName]]} {
        return 0
    }
    set port_net [[[ord::get_db_block] findBTerm clk] getNet]
    set next [[$first findITerm Y] getNet]
    set loads [lmap pin [$next getITerms] {if {[$pin isInputSignal]} {set pin} else continue}]
    odb::dbInst_destroy $first
    odb::dbNet_destroy $next
    foreach pin $loads {
        $pin connect $port_net
    }
    return 1
}

# Parasitics extracted from the routed wires, for every corner loaded. The
# timer takes them from a SPEF file.
proc read_extracted_parasitics {} {
    global corners
    set spef $::env(STAGE_DIR)/reports/extracted.spef
    file mkdir [file dirname $spef]
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
    write_spef $spef
    foreach corner $corners {
        if {[llength $corners] > 1} {
            read_spef -corner $corner $spef
        } else {
            read_spef $spef
        }
    }
}

proc chain_gap {parasitics} {
    if {$parasitics eq "-extracted"} {
        read_extracted_parasitics
    } else {
        estimate_parasitics $parasitics
    }
    lassign [mean_arrivals] top tile
    puts [format "Mean register arrival at SS: top %.1f ps, tiles %.1f ps" $top $tile]
    return [expr {$top - $tile}]
}

proc balance_clock_chain {parasitics} {
    set gap [chain_gap $parasitics]
    while {$gap > 0 && [shorten_chain]} {
        set gap [chain_gap $parasitics]
    }
    set before ""
    while {$gap < 0} {
        set before $gap
        lengthen_chain
        set gap [chain_gap $parasitics]
    }
    if {$before ne "" && -$before < $gap} {
        shorten_chain
        set gap [chain_gap $parasitics]
    }
    puts [format "Chain of %d buffers, top %.1f ps from the tiles" [llength [chain_buffers]] $gap]
}
