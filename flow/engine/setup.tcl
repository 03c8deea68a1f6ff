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
