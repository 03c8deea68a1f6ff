# Pin placement

source flow/engine/setup.tcl
read_stage
source flow/engine/outline.tcl

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Pins spread evenly from one point to another along an edge, alternating
# over the given layers, each centred on a track of its layer
proc pin_row {edge layers from to pins} {
    global die_h
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set step [expr {($to - $from) / [llength $pins]}]
    set index 0
    foreach pin $pins {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set grid [$block findTrackGrid [$tech findLayer $layer]]
        if {$edge eq "left"} {
            lassign [$grid getGridPatternY 0] origin lines pitch
        } else {
            lassign [$grid getGridPatternX 0] origin lines pitch
        }
        set along [dbu [expr {$from + ($index + 0.5) * $step}]]
        set along [um [expr {$origin + round(double($along - $origin) / $pitch) * $pitch}]]
        set width [um [[$tech findLayer $layer] getWidth]]
        # Each pin runs along its layer's direction, into the die
        switch $edge {
            left {
                set location [list 0 $along]
                set size [list 0.192 $width]
            }
            bottom {
                set location [list $along 0]
                set size [list $width 0.192]
            }
            top {
                set location [list $along $die_h]
                set size [list $width 0.192]
            }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# West edge, below the macro stack: clocks, resets, scan, then APB
set west_top [expr {[north_y $rowstat_h] - $sink_h - $stack_gap - $halo}]
pin_row left [list M4] [expr {$core_margin + 1.0}] $west_top [concat \
    clk rst_n core_ready scan_en test_mode [bus scan_in 5] [bus scan_out 5] \
    apb_clk apb_rst_n apb_psel apb_penable apb_pwrite [bus apb_paddr 12] \
    [bus apb_pwdata 32] [bus apb_prdata 32] apb_pready apb_pslverr]

# North edge, over the row-statistics macro's pin channel
set channel_x0 [expr {$stack_x + $rowstat_w + $halo}]
pin_row top [list M3 M5] $channel_x0 [expr {$west_end - $halo}] [concat \
    rs_valid rs_ready [bus rs_tag 8] [bus rs_data 64]]

# South edge under the staging, in bit order
pin_row bottom [list M3 M5] $staging_x $staging_end [concat \
    mc_out_credit mc_out_valid mc_out_last [bus mc_out_data 256]]

# South edge under the input buffer: the handshake and row fields, then
# S and dP of key columns 0 to 15, so that column m's 256 bits lie under
# macro column m
set score_pins [concat mc_in_valid mc_in_ready [bus mc_in_tag 8] [bus mc_in_head 7] \
    mc_in_last mc_in_sink mc_in_release]
for {set column 0} {$column < 16} {incr column} {
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend score_pins "mc_in_data\[[expr {32 * $column + $bit}]\]"
    }
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend score_pins "mc_in_data\[[expr {512 + 32 * $column + $bit}]\]"
    }
}
pin_row bottom [list M3 M5] $buffer_x $buffer_end $score_pins

set unplaced [lmap bterm [[ord::get_db_block] getBTerms] {
    if {![llength [$bterm getBPins]] && [$bterm getSigType] ni {POWER GROUND}} { $bterm getName } else continue
}]
if {[llength $unplaced]} {
    error "ports without a pin: [lrange $unplaced 0 9]"
}

save_stage pins
