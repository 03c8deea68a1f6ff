# Spare cells of the base that no change has used yet, with their places
# and, for flip-flops, their clock

source flow/engine/setup.tcl
read_stage

set block [ord::get_db_block]

# Clock port behind a clock pin, through the tree's buffers and gates
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set next ""
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && ($next eq "" || [[$pin getMTerm] getSigType] eq "CLOCK")} {
                set next [$pin getNet]
            }
        }
        if {$next eq ""} {
            break
        }
        set net $next
    }
    error "no clock port behind net [$net getName]"
}

# A spare is unused while every input is still on its group's tie net
set stream [open $::env(OUTPUT) w]
puts $stream "instance\tmaster\tx_um\ty_um\tclock"
set count 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_tie [$inst getName]]} {
        continue
    }
    set used 0
    foreach pin [$inst getITerms] {
        if {![$pin isInputSignal] || [[$pin getMTerm] getSigType] eq "CLOCK" || [[$pin getMTerm] getName] in {SE SI}} {
            continue
        }
        set net [$pin getNet]
        if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
            set used 1
        }
    }
    if {$used} {
        continue
    }
    set clock -
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
        set clock [clock_port [$clock_pin getNet]]
    }
    lassign [$inst getLocation] x y
    puts $stream [format "%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] $clock]
    incr count
}
close $stream
puts "Unused spares: $count"
