# Scan flip-flops in place of the plain ones, synchronizers aside

source flow/engine/setup.tcl
read_stage

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The two stages of every synchronizer stay plain flip-flops, so that no
# chain passes through a synchronizer
proc synchronizer_stage {name} {
    return [regexp {_sync\.(meta_q|sync_q|q)(\$|\[|$)} $name]
}

# The replacement keeps the instance name. The scan input stays open until
# the chains are stitched.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq "" || [synchronizer_stage $name]} {
        if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
            lappend kept $name
        }
        continue
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan flip-flops: $swapped"
puts "Plain flip-flops: [llength $kept]"

set unexpected [lmap name $kept { if {[synchronizer_stage $name]} continue else { set name } }]
if {[llength $unexpected]} {
    error "flip-flops outside a synchronizer without a scan twin: [lrange $unexpected 0 9]"
}

save_stage scan
