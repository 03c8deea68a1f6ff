# Hand-off views of one level, read back

set design $::env(DESIGN)
set faults {}

proc fault {message} {
    global faults
    lappend faults $message
    puts "view check: $message"
}

proc present {path} {
    if {![file isfile $path]} {
        fault "$path is missing"
        return 0
    }
    if {[file size $path] == 0} {
        fault "$path is empty"
        return 0
    }
    return 1
}

# Abstract
read_lef $::env(TECH_LEF)
set lef $::env(VIEW_LEF)
set lef_ports {}
if {[present $lef]} {
    if {[catch {read_lef $lef} message]} {
        fault "$lef does not load: $message"
    } else {
        set master [[ord::get_db] findMaster $design]
        if {$master eq "NULL"} {
            fault "$lef has no macro $design"
        } elseif {[$master getWidth] <= 0 || [$master getHeight] <= 0} {
            fault "$lef gives $design no size"
        } else {
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    lappend lef_ports [$mterm getName]
                }
            }
            set lef_ports [lsort $lef_ports]
            puts [format "%s: %s, %.3f x %.3f um, %d signal pins" $lef $design \
                [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [llength $lef_ports]]
            if {![llength $lef_ports]} {
                fault "$lef gives $design no signal pins"
            }
        }
    }
}

# Timing views, each its own library
foreach liberty $::env(VIEW_LIBS) {
    if {![present $liberty]} {
        continue
    }
    set before [lmap library [get_libs -quiet *] {get_name $library}]
    if {[catch {read_liberty $liberty} message]} {
        fault "$liberty does not load: $message"
        continue
    }
    set added [lmap library [get_libs -quiet *] {
        if {[get_name $library] ni $before} { get_name $library } else continue
    }]
    set cell [get_lib_cells -quiet [lindex $added 0]/$design]
    if {[llength $added] != 1 || $cell eq ""} {
        fault "$liberty has no cell $design"
        continue
    }
    set ports [lsort [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]]
    puts [format "%s: library %s, cell %s, %d pins" $liberty [lindex $added 0] $design [llength $ports]]
    if {[llength $lef_ports] && $ports ne $lef_ports} {
        set missing [lmap port $lef_ports {if {$port ni $ports} { set port } else continue}]
        set extra [lmap port $ports {if {$port ni $lef_ports} { set port } else continue}]
        fault "$liberty and $lef differ in their ports: only in the abstract [lrange $missing 0 4],\
            only in the timing view [lrange $extra 0 4]"
    }
}

# Netlist, parasitics and constraints, each of which must name the level
proc names_design {path pattern} {
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        if {[regexp $pattern $line]} {
            close $stream
            return 1
        }
    }
    close $stream
    return 0
}

foreach path $::env(VIEW_FILES) {
    if {![present $path]} {
        continue
    }
    switch [file extension $path] {
        .v { set pattern "^\\s*module\\s+$design\\M" }
        .spef { set pattern "^\\*DESIGN\\s+\"$design\"" }
        .sdc { set pattern "^current_design\\s+$design\\M" }
        default {
            fault "$path is of no known kind"
            continue
        }
    }
    if {[names_design $path $pattern]} {
        puts "$path: names $design"
    } else {
        fault "$path does not name $design"
    }
}

if {[llength $faults]} {
    error "view check of $design: [llength $faults] faults"
}
puts "view check of $design: the abstract, [llength $::env(VIEW_LIBS)] timing views and\
    [llength $::env(VIEW_FILES)] other views load"
