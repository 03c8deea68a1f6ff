# Scan chains stitched by location

source flow/common.tcl
read_kit
read_stage

set block [ord::get_db_block]

# The net on a port or pin, made if the pin has none
proc pin_net {block pin name} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $pin connect $net
    }
    return $net
}

# A net that nothing reads goes, with the ties, buffers and inverters that
# drive only it
proc remove_driver_cone {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            return
        }
        if {[$pin isOutputSignal]} {
            lappend drivers [$pin getInst]
        }
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
            continue
        }
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_driver_cone $input
        }
    }
}

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set flops [lsort -integer -index 1 $flops]

# Each chain takes an equal share of the flip-flops by x, which fills the
# quarter of the width between its own scan pins. Inside a chain the
# flip-flops are cut into columns, and the chain runs north in one column
# and south in the next, so an even column count starts and ends it at the
# south edge next to its pins.
set chains [llength [get_ports scan_in[*]]]
set chain_list {}
set columns $::env(SCAN_COLUMNS)
set count [llength $flops]
for {set k 0} {$k < $chains} {incr k} {
    set share [lrange $flops [expr {$k * $count / $chains}] [expr {($k + 1) * $count / $chains - 1}]]
    set order {}
    for {set c 0} {$c < $columns} {incr c} {
        set column [lrange $share [expr {$c * [llength $share] / $columns}] [expr {($c + 1) * [llength $share] / $columns - 1}]]
        set direction [expr {$c % 2 ? "-decreasing" : "-increasing"}]
        lappend order {*}[lsort -integer -index 2 $direction $column]
    }

    set previous [pin_net $block [$block findBTerm scan_in\[$k\]] scan_in\[$k\]]
    set names {}
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set previous [pin_net $block [$inst findITerm QN] [$inst getName]_scan]
        lappend names [$inst getName]
    }
    lappend chain_list [list $k $names]

    # The last output drives the scan port in place of the constant that
    # held it low until now
    set port [$block findBTerm scan_out\[$k\]]
    set constant [$port getNet]
    $port disconnect
    $port connect $previous
    if {$constant ne "NULL"} {
        remove_driver_cone $constant
    }
    puts "Chain $k: [llength $order] flip-flops"
}

# Chain order, for the shift test
file mkdir $::env(STAGE_DIR)/reports
set report [open $::env(STAGE_DIR)/reports/scan_chains.txt w]
foreach chain $chain_list {
    lassign $chain k names
    puts $report "chain $k from scan_in\[$k\] to scan_out\[$k\], [llength $names] flip-flops, each inverting"
    foreach name $names {
        puts $report "  [string map {\\ {}} $name]"
    }
}
close $report

save_stage stitched
